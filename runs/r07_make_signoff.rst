r07: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit 063755f with an empty build
folder, at 4 threads and 8 for routing. It rebuilt every stage from
synthesis and stopped after 112 minutes at the new eco stage, whose
extraction script set layer RC before any Liberty had set the units:

.. code-block:: text

   route: done in 4696 s
   eco: running, log in build/mcv/logs/eco.log
   [ERROR ORD-0013] Command units uninitialized. Use the read_liberty or set_cmd_units command to set units.
   eco: failed

The clone was brought to the fix (cbc172d) with ``git pull`` and ``make
signoff`` was started again in it. Every stage up to routing found its inputs
unchanged and was kept. The ECO's router then stopped in its first attempt
with ``DRT-1231`` (``Pin rank_data\[981\]_reg/SI does not have access
point``), as it had twice on the r05 database, each time on pins of nets
that the ECO had not touched. The run was stopped by hand during its second
attempt, the stage was changed to route every net again from the guides
(ade9f1a), and the clone was pulled and ``make signoff`` started a third
time. From there it ran to the end in 96 minutes (eco 4718 s, finish 75 s,
views 55 s, then the sign-off and the project's own checks).

.. code-block:: text

   FAIL  electrical   slew/func/SS: 45 pins over; worst rank_data[1209]_reg/D 0.51 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.003449 ns, command_wdata[110]_reg/QN to u_range_a.u_macro/wd_in[110];
                      1 of 14024 endpoints miss
   FAIL  clocks       port_skew/func/SS/core_clk: 0.049914 ns (at most 0.04445),
                      u_stream.g_rank[6].g_word[0].u_gate.enable_reg/CLK at 0.3765, mean 0.3266; 4 of 1463 port registers over
   ERROR record       runs/signoff.csv has no row for mcv
   PASS  placement, size, structure, grid, design, equiv, bench, coverage, crossings, macros, lvs,
         parasitics, corners, power, ir, routing, mutants, gatesim, drc, exceptions, constrained,
         sdc, rtl, goals
   SIGNOFF FAIL mcv (not signed off): 24 passed; failed: slack, clocks, electrical, record
   FLOORPLAN CHECK PASS
   RESET CHECK PASS
   SCAN CHECK PASS: 16 chains, 6442 cells, 806 shifts, every bit at scan_out and in every cell as the report gives
   POWER PASS (on build/mcv/final.odb)
   FIGURES PASS
   make signoff: failed: signoff

The same slack, electrical and port-skew items fail in every mode, since the
four modes share one layout. The clone had no ``signoff/pending`` and no
``runs/signoff.csv`` yet, so the verdict is FAIL rather than OPEN.

.. list-table:: Flow figures (SS setup, FF hold, flow extraction)
   :header-rows: 1

   * - figure
     - global route
     - routed, before the ECO
     - after the ECO
   * - setup WNS / TNS (ps)
     - -4.9 / -7.0
     - -29.7 / -46.6
     - 0 (worst +7.7) / 0
   * - hold worst slack at FF (ps)
     - -11.7
     - -11.0
     - -3.4
   * - register clock pin slew, worst at SS (ps)
     - 106.3
     - 85.1 (26 pins over 50)
     - 48.6
   * - port registers farthest from the mean, core_clk SS (ps)
     - 31.0
     - 30.2
     - 49.9
   * - instances without fill, taps included
     - 50,511
     - 50,511
     - 50,620

The SRAM clock delays did what r06 asked: the range and descriptor inputs no
longer bind. The routed worst path before the ECO ran from the BIST engine
into descriptor bank 0's write data (-29.7 ps), and five Vt swaps closed
setup. The ECO then buffered four clock leaf nets (26 pins) and added 65 hold
buffers and 40 slew buffers, so 115 cells were new, resized or moved.

Because the block was routed again after those repairs, the repair no longer
matched the wires: hold is 3.4 ps short on one SRAM write-data pin at FF, and
41 to 45 data pins exceed Liberty's 320 ps slew. Four port registers also
sit 5 ps outside the 44.45 ps window at SS (they are inside it at TT and FF).
They were within 30.2 ps before the ECO, and whether its clock buffers or the
second route moved them was not traced. A second ECO round on the extracted wires of this database
is the next step. It was not run here, since each full route takes about 75
minutes.

Sign-off's figures: setup slack +7.7 ps, hold slack -3.4 ps, clock skew
103.1 ps, mean clock latency 327.6 ps, clock-pin slew 42.4 ps at TT, power
57.7 mW on the workload at TT (46.9 mW of it the SRAMs' Liberty power), IR
drop 2.00% on the worse rail fed at the bump pads, 428,178 um of signal wire
and no router violation. The project's power script on the same database
gave idle 9.9% and quarter load 34.2% of the full-load standard-cell power
(23.8 mW), and BIST at 62.1% of full load.

The sign-off was then run once more on these results, in the working
checkout with ``signoff/pending`` listing the three misses and with
``--record``, which wrote ``runs/signoff.csv``. Its figures equal the clean
run's:

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mcv (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not covered: sign-off's DRC ran on 50 of the die's 247 windows (its sample),
and its 44,091 markers in the 17 rules that stock blocks also break were not
judged. LVS traced the GDS's metal to the cells' pins, since the kit has no
LVS deck, and the SRAMs are black boxes taken as their LEF pins.

.. image:: final.png
