r16: release 1.1, spare cells and the held-net ECO
==================================================

The run is ``make signoff`` in a fresh clone of commit 5851bc4 with an empty
build folder, at the Makefile's 4 threads and 8 for routing, started once.
Commit 5851bc4 adds the spare cells (62 groups, 930 cells), moves the
mirroring onto databases as read (runs/r15), records a digest of every
stage's result, and gives the ECO the route that holds every net it did not
change. A second clone of the same commit was built as r17.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synth, floorplan, pdn
     - 75, 7, 6
     - synthesis as r14 (same netlist digest)
   * - place
     - 150
     - 62 spare groups legalised and set FIRM, farthest row point 13.1 um from a group
   * - scan, cts
     - 78, 347
     - 16 chains of 402 and 403 registers, as r14; no spare in a chain or in the tree
   * - global_route
     - 1026
     - two repair rounds, setup +31.5 ps, hold +10.3 ps, no slew or capacitance violation
   * - route
     - 5341
     - 0 router violations (a second route ran beside it)
   * - eco
     - 1268
     - one round: 81 cells, 168 nets routed, every other net held; round 2 found nothing to repair
   * - finish, views
     - 101, 285
     - the round 1 database, filled
   * - sign-off, then the project's checks
     - 1065, then about 1000
     - SIGNOFF PASS; two project checks failed on a fault of their own (below)

The ECO's own lines (``build/mcv/reports/eco.txt``):

.. code-block:: text

   round 1, before: setup worst 6.8 ps (slow), hold worst 3.7 ps (fast), slew and capacitance violations 13, clock nets to buffer 0
   round 1: new, resized, moved or removed cells 81, their nets and nets with changed pins 160, wires cleared 0
   round 1: router violations 0, nets routed 168 (160 changed, 8 held nets released where they blocked a pin, pass 2), every other net held
   round 2, before: setup worst 20.5 ps (slow), hold worst 12.9 ps (fast), slew and capacitance violations 0, clock nets to buffer 0
   round 1, paths it did not touch: setup at SS on 20473 endpoints, 145 moved over 1 ps, largest change -7.2 ps (rank_user[51]_reg/D); hold at FF on 20649 endpoints, 20 moved over 1 ps, largest change +3.2 ps (rank_user[51]_reg/D)
   round 2: stop, nothing left to repair
   eco: final database from round 1 of rounds 0 to 1

The held route ran in two passes of about seven minutes each. The first
found 8 held nets over pins of the new cells, and the second routed them
with the 160 changed nets. The route from guides did not run. The round took
21 minutes, against about 75 for each round of r14. Of the 20,473 setup
endpoints whose worst path crosses no changed pin or cell, 145 moved by more
than 1 ps, at most 7.2 ps. That is coupling to the new wires and the 8
released nets, which the report does not count as touched; it was not
broken down further.

The ECO's measure of the database it kept (setup +20.5 ps at SS, hold
+12.9 ps at FF) equals sign-off's (0.020478 and 0.012929 ns).

Sign-off
--------

.. code-block:: text

   PASS  slack        72 of 72 items passed, 731 s
   PASS  routing      6 of 6 items passed, 925 s
   PASS  ir           2 of 2 items passed, 935 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mcv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

From the project folder, on r16's build folder, ``--record`` passed with
the lock check and wrote ``runs/signoff.csv`` from r16:

.. code-block:: text

   signoff run signoff/mcv.toml -D build=<r16>/build/mcv --record
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS mcv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/mcv.toml -D build=<r16>/build/mcv --release
   SIGNOFF PASS mcv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read the spares as follows. Structure passed with no new entry,
equivalence compared outputs, register next states and macro inputs and
passed (the spare flip-flops drive nothing), gate-level simulation ran the
bench on the final netlist with the spares in it, crossings found no new
crossing, and electrical found no pin over its limits. No ``[[allow]]``
entry was added.

The project's checks all ran. Floorplan with the spare checks (930 cells,
row reach 13.06 um, unit groups within 0.41 um of their centroids, tie nets
whole, no spare in a chain), the spare keep check on the final database
against ``place.odb`` (930 spares, none missing, moved or changed), the
four-state reset, scan shift through the 16 chains, power ratios, IR by
workload, design figures, views readback, gate-level BIST and the timing
table passed. ``clock_skew`` and ``integration_figures`` failed:

.. code-block:: text

   CLOCK SKEW FAIL: spare_counters_aoi22_1/Y drives a load but has no parasitics in build/mcv/final.spef
   INTEGRATION FIGURES FAIL: spare_counters_aoi22_1/Y drives a load but has no parasitics in build/mcv/final.spef
   make signoff: failed: clock_skew integration_figures

Their check of the SPEF allowed only unread inputs among the drivers
without parasitics, and took the 868 open spare outputs for drivers that
had lost their wires. The check now also allows an output pin whose net has
no other pin (``scripts/annotation.tcl``). Run again with it on r16's build
folder, both passed; with r14's SPEF on r16's database the check failed as
it should. The flow's own copy of the old check in ``flow/corners.tcl`` is
left as it was, unused, because that file is an input of every stage from
the tree on and the release's stage inputs stay as built.

Figures against r14
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r16
   * - setup at SS, every mode
     - +16.1 ps
     - +20.5 ps (limit of the release 11 ps)
   * - hold at FF, TT and SS, every mode
     - +8.7, +16.5, +27.6 ps
     - +12.9, +18.5, +22.9 ps (limit of the release 11 ps at FF)
   * - TNS, every mode and corner
     - 0
     - 0
   * - core_clk port registers, SS, TT, FF
     - 30.0, 20.4, 14.7 ps
     - 39.1, 31.7, 27.9 ps (limit 44.45), worse
   * - cfg_clk port registers at SS
     - 25.3 ps
     - 20.1 ps
   * - clock-pin slew at TT
     - 43.0 ps
     - 45.2 ps (limit 60), worse
   * - worst data-pin slew, capacitance
     - 287 ps, 15.6 fF
     - 306.9 ps, 15.8 fF (limits 320 ps, 23.04 fF), worse
   * - open nets, router violations, DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass
   * - instances without fill (figure script)
     - 44,562
     - 44,931, of which 930 spares
   * - design area, utilization after routing
     - 13,587 um2
     - 13,683 um2, 60%
   * - wire length, cell area
     - 407,515 um, 6,033.9 um2
     - 411,850 um, 6,130 um2 (spares 135.6 um2)
   * - idle, quarter and BIST power against full load
     - 10.4%, 34.6%, 63.8%
     - 10.2%, 34.5%, 63.9%; spare leakage 1.28 uW at TT
   * - IR drop (sign-off), VDD and VSS
     - 1.85%, 1.99%
     - 1.85%, 1.99%
   * - core_clk skew among registers at SS
     - 95.8 ps
     - 82.4 ps
   * - ECO time, whole run
     - about 160 min, 4 h 48 min
     - 21 min, 3 h 5 min

The worst 10 paths of every mode and corner, with WNS and TNS, are in
``build/mcv/reports/timing_table.txt`` (``scripts/timing_table.py`` on
sign-off's endpoint slacks). The worst setup path at SS is
``u_range_b.u_macro/ce_in`` from ``bist_active_reg`` (+20.5 ps) and the
worst hold path at FF is ``u_presence.r3_forward_presence_word[20]_reg/D``
(+12.9 ps), in func and bist alike.

The margins cost little. Hold repair took 81 ECO cells against r14's 95 in
two rounds, and cell area grew by 96 um2, less than the spares' 136 um2.
The port windows, the clock-pin slew and the worst data slew are within
their limits but worse than r14's, since the spares and the mirroring
change moved placement and the tree. Nothing in this run repaired them
toward r14's figures.

Repeat
------

A trial build of the same flow before commit 323c7f1 (its place and scan
scripts held the spare pin checks inline, which write nothing) gave the same
digest as r16 for every stage from synthesis through detailed route. Its ECO
round 1 read the same figures before the repair (+6.8 and +3.7 ps) and
changed the same 81 cells before it was stopped to free memory.

r17, a second clone of 5851bc4 started 14 minutes after r16, gave r16's
digests for every stage from synthesis through global route. Its detailed
route did not finish. It was stopped once by hand and once by the kernel's
out-of-memory killer, each time while three routes (r16's, r17's and a
test of the ECO route) held about 45 GB of the machine's 47, and it was not
started a third time, since it could not end before this record was
closed. So no second build of 5851bc4 reached the route, the ECO or
sign-off, and the repeat of those stages rests on the trial build through
the route and its ECO's first measurement.

.. code-block:: text

   scripts/compare_builds.sh <r16>/build/mcv <r17>/build/mcv
   synth: same (a93a92330bf4b7f43d39dda158593a4c)
   floorplan: same (b826ba805827b00ef198e572a349e8a0)
   pdn: same (68069ce980a0d67e3dcf510c960e1a14)
   place: same (a360290af0e8ee7e9c3640b6d2271f70)
   scan: same (2a48932ca77e1a647abe3a8927a76e77)
   cts: same (0ba80a6b9ee596cbaa0bf9e014a4363b)
   global_route: same (2ee3fe9ab39b20c62f746a281a76fdc6)
   route: no digest in <r17>/build/mcv

   scripts/compare_builds.sh <r16>/build/mcv <trial>/build/mcv
   ... every stage same through route (a3242e297e55e8ac264cc1c8fd594efa)
   eco: no digest in <trial>/build/mcv

r16's eco and finish digests are both ``cd46cdd2803ac827c30cc87ba68b82ad``
(the finish stage writes the ECO's database as it is), for the next build of
5851bc4 to compare.
