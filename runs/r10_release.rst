r10: make signoff from a clean checkout (release 1.0)
=====================================================

The flow ran in a fresh clone of commit 73c0921 with an empty build folder,
at 4 threads and 8 for routing, as ``make views`` and then ``make signoff``.
It is the first run with the layer RC and margins of r08, the repair rounds
of the global-route stage and the new ECO stage.

The first attempt stopped by hand when the global route started, because
the clock tree had left the 32 egress keep registers 50 ps ahead of the
core_clk mean at SS, outside the 44.45 ps port window:

.. code-block:: text

   port registers core_clk slow: 1445, farthest 50.5 ps from the mean (egr_keep[17]_reg), 32 beyond 44.5 ps

The clock-tree stage now puts a delay buffer ahead of every leaf of port
registers more than 30 ps ahead of the mean (fc5a7e2). The clone was pulled
to that commit, every stage before the tree was kept as its inputs were
unchanged, and the run went on from the tree. The ECO stage was changed twice
while routing ran and before the stage started (0065830, 7241dd9: reports,
one round by default, routing from guides as r09 found), so the ECO,
finish, views and sign-off ran at 7241dd9.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synth, floorplan, pdn, place, scan
     - 66, 6, 5, 131, 76
     - as r07
   * - cts
     - 265
     - 4 port delay buffers, port registers within 38.0 ps of the mean at SS (estimate)
   * - global_route
     - 923
     - two repair rounds: setup 21.3, hold -36.9, 2 slew violations; then setup +32.8, hold +12.6, none
   * - route
     - 3847
     - 0 router violations
   * - eco
     - about 4000
     - extracted before the ECO: setup +16.3, hold +2.4 ps, no slew or capacitance violation, 8 clock pins over 50 ps at SS; 3 clock-slew buffers and 4 other cells, then every net routed again (0 violations); extracted after: setup +21.5, hold -3.6 ps
   * - finish, views
     - 75, 245
     -

The correlation held: from the global-route estimate to the first route's
extraction setup fell by 16.5 ps and hold by 10.2 ps, both inside the 35 and
15 ps margins, and no pin was over its slew limit, where r07 had 178 slew and
capacitance violations at the same point.

Sign-off
--------

.. code-block:: text

   FAIL  lvs          fail opens: 2 of 46488 nets open: clock_slew_net15589 (u_bist.partial_q[0]_reg/CLK ...
                      does not reach clock_slew_buffer15591/Y), net15590 (_34553_/A1 ... does not reach _34637_/A)
   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row mcv:electrical:slew/*: remove the row
   FAIL  parasitics   SS, TT, FF: 2 of 46478 loaded nets have no or partial parasitics: clock_slew_net15589, net15590
   OPEN  slack        hold/func/FF: -0.003588 ns, rank_user[146]_reg/QN to u_stream.g_rank[5].g_word[0].u_gate.enable_reg/SI;
                      1 of 14024 endpoints miss (the same in bist, shift and capture)
   FAIL  routing      opens: the same 2 nets
   OPEN  clocks       port_skew/func/SS/core_clk: 0.046321 ns (at most 0.04445),
                      u_utf8.g_group[1].u_group.map[50]_reg/CLK at 0.3856, mean 0.3393; 1 of 1463 port registers over
   FAIL  record       wire_length_um: 4.1105e+05, recorded as 4.2818e+05
   SIGNOFF FAIL mcv (not signed off): 21 passed; failed: routing, lvs, parasitics, electrical, record; open: slack, clocks
   FLOORPLAN CHECK PASS
   RESET CHECK PASS
   SCAN CHECK PASS: 16 chains, 6442 cells, 806 shifts, every bit at scan_out and in every cell as the report gives

The same sign-off on these results from the project's folder, with the
pending list brought up to date (the stale slew row removed, the three
misses above added) and ``--record``:

.. code-block:: text

   SIGNOFF OPEN mcv (not signed off): 23 passed; open: routing, lvs, parasitics, slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

and with ``--release``:

.. code-block:: text

   SIGNOFF FAIL mcv (not signed off): 24 passed; failed: routing, lvs, parasitics, slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same ``make signoff``:

.. code-block:: text

   idle / full load                            10.4%      15%  PASS
   quarter / full load                         34.6%      40%  PASS
   BIST peak / full load, cells and SRAM       63.7%     100%  PASS
   SRAM enables in the idle window                 0        0  PASS
   POWER PASS (on build/mcv/final.odb)
   full         22.849    9.920    32.768  VDD      6.53    0.93    2.4  PASS
   full         22.849    9.920    32.768  VSS      8.11    1.16    2.4  PASS
   full_125     28.561   12.400    40.960  VDD      8.17    1.17    3.0  PASS
   full_125     28.561   12.400    40.960  VSS     10.14    1.45    3.0  PASS
   IR PASS
   FIGURES PASS
   CLOCK SKEW FAIL: clock_slew_buffer15591/Y drives a load but has no parasitics in build/mcv/final.spef
   VIEWS CHECK PASS: 38 ports in the LEF and both Liberty models, outline and pin edges as specified
   PASS  fault: bist_fail 1, group 2 fails on u_range_a alone, after 12805 cycles
   BIST GATE PASS
   make signoff: failed: signoff clock_skew

Every pin took its activity from the traces (156,251 annotated, 0
unannotated) in each workload.

Passed in the clean run: size, placement, structure, design, grid, equiv, bench, macros,
coverage, crossings, corners, power, mutants, drc, gatesim, ir, rtl,
exceptions, constrained, sdc, goals. The clone lies outside the project's
folder, so the lock check found no locked copy there and did not run; it
passes in the project.

.. list-table:: Figures, r07 against r10
   :header-rows: 1

   * - figure
     - r07
     - r10
   * - setup at SS, func and bist
     - +7.7 ps
     - +23.4 ps
   * - hold at FF
     - -3.4 ps, 1 endpoint
     - -3.6 ps, 1 endpoint
   * - data pins over 320 ps
     - 41 to 45 (worst 510 ps)
     - 0 (worst 285 ps at SS)
   * - core_clk port registers at SS
     - 49.9 ps, 4 over
     - 46.3 ps, 1 over (29.9 at TT, 20.5 at FF)
   * - clock-pin slew at TT
     - 42.4 ps
     - 43.9 ps
   * - IR drop, VDD and VSS
     - 1.85%, 2.00%
     - 1.85%, 1.99%
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - open nets
     - 0
     - 2

Power and IR by workload
------------------------

``make signoff`` ran the project's power and IR scripts on the r10 database
at TT with its extracted parasitics and the gate-level traces of the bench's
workload, quarter, idle and bist runs on the final netlist. Standard-cell
power in mW by class and by unit:

.. code-block:: text

                               workload   quarter      idle      bist
   clock network                  7.703     3.323     1.803     2.508
   clock gates                    0.275     0.180     0.074     0.104
   registers                      8.791     2.608     0.423     1.033
   combinational                  6.017     1.733     0.000     3.362
   leakage                        0.063     0.065     0.075     0.073
   total                         22.849     7.909     2.375     7.084

   stream ranks                  14.089     4.000     0.299     0.421
   classifier                     0.206     0.083     0.002     0.011
   presence                       0.702     0.303     0.253     1.211
   enum checker                   2.771     0.799     0.067     0.094
   UTF-8 checker                  1.924     0.557     0.081     0.085
   counters and registers         0.760     0.680     0.636     0.655
   BIST                           0.019     0.016     0.004     0.431
   SRAM wrappers                  0.236     0.152     0.102     1.736
   clock trunk                    1.059     0.975     0.924     0.925
   unassigned                     1.083     0.344     0.008     1.512

SRAM power is an estimate, the specification's per-macro figures at the
access rates of each run (total 9.92, 3.32, 1.10 and 13.80 mW; idle 0
enabled cycles on every macro). The split and the per-macro lines are in
``reports/power_split.txt`` and ``reports/power_sram.txt`` of the build.

The static drop, fed only at the bump pad footprints, is worst on M1 at
(171.2, 22.4) um on VDD and (4.0, 97.2) um on VSS at full load, 6.53 and
8.11 mV (0.93% and 1.16%), and 1.17% and 1.45% at 1.25 times full load
against 3%. The grid is M1 and M2 rails (0.018 um at 0.54 um pitch), M5
(0.12 um at 5.4 um), M6 (0.288 um at 5.4 um), M7 (0.544 um at 12.5 um), and
M8 and M9 (1.6 um at 6.25 um), with V6 and V7 arrays of 32 nm cuts at 78 nm
pitch and V8 arrays of 14 by 14 cuts of 40 nm. The drop map of the full
case is ``runs/r10_ir_full.png``.

.. image:: r10_ir_full.png

Causes
------

The two open nets were made by the ECO's clock-slew buffer and by a repair
buffer before incremental global routing had started, so they had no
guides, and the router leaves a net without guides unrouted and reports no
violation. ``flow/eco.tcl`` now starts incremental global routing before its
first edit, as r07's did, and ``flow/eco_route.tcl`` fails when any net of
two or more pins has no wire. That check names exactly these two nets on the
r10 database.

The hold miss is a scan shift path, from ``rank_user[146]_reg`` to the
rank-valid register of rank 5. It held +2.4 ps on the first route's
extraction and the ECO repaired hold to 5 ps, and the route from guides
moved the endpoint by 6 ps. The repair ran before its new clock nets had any
parasitics, which is the likely cause; that was not shown.

The late port register is the first cell of scan chain 7, which sign-off
counts at the ports through ``scan_in[7]``. The flow's own port set left out
``scan_in`` and ``scan_out``, so the tree stage never saw it. It now counts
them (flow/corners.tcl), which also keeps the ECO's clock buffers off those
cells.

The record figure moved because the block's wire length fell by 4%.

What was not done
-----------------

The fixes to the ECO and the port set landed after this run. A second run
from the tree on this commit's scripts was started but could not end before
this record. The electrical pending row was stale and is removed, since no
data pin is over its slew limit in any corner.
