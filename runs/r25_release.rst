r25 to r27: release 1.2 signed off
===================================

r25 is one ``make signoff`` of commit 36efa5d, release 1.2's RTL (commit
b7e26e9) with the flow changes that r23 and its trials asked for:

- the ECO's held route finds held nets with bracketed names (91e0fdf) and
  goes to its last pass once a pass finds violations among the routed
  nets alone (b2b0c71)
- the tree stage gives each SRAM's clock pins a buffer of their own and
  lets a port delay buffer take at most four clock pins within 20 um
  (fde9942)
- detailed routing and the ECO's routes run at 12 threads instead of 8
  (36efa5d), since the other seven cores sat idle through them

r25's clone reused a build folder whose stages from synthesis to global
route had been made from the same inputs (those through the scan stage by
r23, the tree stage and global route by the third tree-stage trial in
runs/r23_release.rst), and make found them unchanged. r26, a fresh clone of
36efa5d with an empty build folder, built the same stages beside it and
gave the same digest for every one of them (``scripts/compare_builds.sh``).
r26 then took r25's detailed route, whose inputs are the same, and ran the
ECO of commit 62b77dd from it, with the finish, views and sign-off stages
after it.

Stages to the detailed route
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s), r26
     - result
   * - synth, floorplan, pdn, place, scan
     - 63, 6, 5, 142, 75
     - 35,675 cells in synthesis
   * - cts
     - 888
     - worst register clock pin 57.0 ps at SS on estimated wires, one pin
       over 50 ps; core_clk port windows 23.7 ps at SS and 12.1 ps at FF
   * - global_route
     - 972
     - two repair rounds, setup +35.6 ps, hold +14.0 ps, no overflow,
       50,015 instances with taps, 13,773 um2
   * - route (r25, 12 threads)
     - 2,795
     - 0 router violations

r25's folder lacked the reports that synthesis, placement and the scan
stage write (``scan_chains.txt``, ``power_sources.toml`` among them), as
the trial had not kept them. Its ``make signoff`` therefore failed the
power-source comparison and the scan shift for a missing file. Both were
run again with r26's reports of the same stages and passed (``SCAN CHECK
PASS: 16 chains, 6442 cells, 806 shifts``).

r25's ECO: a clock split that would not route
---------------------------------------------

On the routed database the ECO read:

.. code-block:: text

   round 1, before: setup worst -9.7 ps (slow), hold worst 3.6 ps (fast), slew and capacitance violations 0, clock nets to buffer 2, data nets to buffer 3, largest capacitance 54.0% of its limit
   clock net clknet_2_3__leaf_u_stream.g_rank\[5\].u_user_gate.gated_clk: 4 of 7 clock pins moved to a copy of clkbuf_2_3__f_u_stream.g_rank\[5\].u_user_gate.gated_clk at (82.9, 70.2)
   round 1: new, resized, moved or removed cells 112, their nets and nets with changed pins 253, wires cleared 0

Two clock nets over 50 ps took a split (r23's first round split eight).
The held route's passes 1 to 3 found 30, 16 and 2 held nets in the way,
bracketed names among them, and pass 4 found violations among the routed
nets alone, so the last pass followed at once. That pass stood at one
violation from its fifth iteration to its end, an M4 short between the
split's input net and a VSS via stack of the grid:

.. code-block:: text

   violation type: Short
   	srcs: net:clknet_0_u_stream.g_rank\[5\].u_user_gate.gated_clk net:VSS
   	bbox = (93.1280, 68.5670) - (93.2320, 68.5690) on Layer M4

The round fell back to the route from guides (45 minutes at 12 threads),
after which the ECO read:

.. code-block:: text

   round 2, before: setup worst -9.5 ps (slow), hold worst -28.0 ps (fast), slew and capacitance violations 0, clock nets to buffer 1, data nets to buffer 3, largest capacitance 56.6% of its limit
   round 2: stop, no gain on round 1
   eco: final database from round 0 of rounds 0 to 1

The split made the slow leaf worse: its worst pin, ``rank_user[242]_reg``,
read 66.0 ps at SS before the round and 77.1 ps after it, and hold at FF
fell to -28.0 ps on the same rank's registers (``rank_user[265]_reg/SI``).
The ECO kept round 0, the detailed route itself, which sign-off passed
(below). The stage took 92 minutes.

Sign-off also showed that the ECO judged setup by a path that no sign-off
mode times: its -9.7 ps path starts at the ``test_mode`` port, which the
flow's constraints leave free and every sign-off mode holds constant.
Sign-off's worst setup on the same database was +15.7 ps.

Commit 62b77dd changes the ECO in two ways. It splits no clock net, and
only counts the pins over 50 ps, since in r23 and in r25 every leaf it
split stayed over 50 ps or put its registers behind a hold miss after the
next route. It also sets paths from ``scan_en`` and ``test_mode`` false in
its own measure and repair, as sign-off holds both ports constant.

r25 signed off
--------------

``make signoff`` ran every check on round 0's database. Sign-off failed
only ``record``: the wire length (406,777 um) lay more than 2% from
release 1.1's recorded 415,562 um. ``signoff run --record``, from the
project folder on r25's build folder, wrote the new figures to
``runs/signoff.csv`` and gave ``SIGNOFF PASS mcv: 28 passed``.

.. list-table:: r25 at sign-off
   :header-rows: 1

   * - figure
     - r25
     - r19 (release 1.1)
   * - setup, SS
     - +15.7 ps
     - +21.0 ps
   * - hold, FF, TT, SS
     - +3.6, +7.1, +17.2 ps
     - +13.0, +18.2, +27.2 ps
   * - clock-pin slew at TT (limit 60)
     - 58.7 ps (``rank_user[242]_reg/CLK``)
     - 41.6 ps
   * - core_clk port window at SS, TT, FF (limit 44.45)
     - 23.4, 23.1, 22.1 ps
     - 28.7, 24.5, 24.5 ps
   * - cfg_clk port window at SS (limit 88.9)
     - 40.1 ps
     - 17.8 ps
   * - wire length
     - 406,777 um
     - 415,562 um
   * - static IR drop (sign-off)
     - 2.00%
     - 2.00%

The hold at FF (+3.6 ps, ``egr_user[10]_reg/SI``) is under the 11 ps that
release 1.1 holds for a later change in metal alone, which is why r26's
ECO was run.

r26's ECO
---------

The ECO of 62b77dd, on the same detailed route, took 31 minutes:

.. code-block:: text

   round 1, before: setup worst 3.6 ps (slow), hold worst 3.6 ps (fast), slew and capacitance violations 0, clock nets over 50 ps 2, data nets to buffer 3, largest capacitance 54.0% of its limit
   round 1: new, resized, moved or removed cells 57, their nets and nets with changed pins 116, wires cleared 0
   round 1: router violations 0, nets routed 128 (116 changed, 12 held nets released where they blocked a pin, pass 4), every other net held
   round 2: new, resized, moved or removed cells 5, their nets and nets with changed pins 10, wires cleared 0
   round 2: router violations 0, nets routed 10 (10 changed, 0 held nets released where they blocked a pin, pass 1), every other net held
   round 3, before: setup worst 16.0 ps (slow), hold worst 13.1 ps (fast), slew and capacitance violations 0, clock nets over 50 ps 3, data nets to buffer 0, largest capacitance 53.7% of its limit
   round 3: stop, nothing left to repair
   eco: final database from round 2 of rounds 0 to 2

Round 1's held route found 10, 1 and 1 held nets in the way and routed
clean in its fourth pass. The paths that round 1 did not touch moved by at
most 6.5 ps (``egr_valid``), and those of round 2 by at most 12.6 ps of
setup (``command_rdata[123]_reg/SI``, still over the target). The ECO's
round-1 setup of 3.6 ps still lay on a path that sign-off does not time at
the core period, from ``u_bist.phase_q_reg`` to
``u_bist.partial_q[37]_reg/D``. Sign-off's worst path to that endpoint in
func and bist mode at SS has +323.6 ps, so the case values of those modes
block this one, and shift and capture run at 10 ns. Its repair cost
little, and after round 2 the ECO's figures equal sign-off's (16.037 and
13.053 ps).

r26 signed off
--------------

r26's ``make signoff`` failed only ``record``, on the wire length again
(406,826 um). ``signoff run --record`` from the project folder on r26's
build folder gave ``SIGNOFF PASS mcv: 28 passed`` and wrote
``runs/signoff.csv``, and ``--release`` gave ``SIGNOFF PASS mcv: 29
passed``. Every project check of its ``make signoff`` passed.

.. list-table:: Release 1.2 at sign-off
   :header-rows: 1

   * - figure
     - r26
     - r25
     - r19 (release 1.1)
   * - setup, SS
     - +16.0 ps
     - +15.7 ps
     - +21.0 ps
   * - hold, FF, TT, SS
     - +13.1, +15.4, +21.4 ps
     - +3.6, +7.1, +17.2 ps
     - +13.0, +18.2, +27.2 ps
   * - clock-pin slew at TT (limit 60)
     - 58.8 ps
     - 58.7 ps
     - 41.6 ps
   * - core_clk port window at SS, TT, FF (limit 44.45)
     - 23.3, 23.1, 22.1 ps
     - 23.4, 23.1, 22.1 ps
     - 28.7, 24.5, 24.5 ps
   * - cfg_clk port window at SS (limit 88.9)
     - 40.1 ps
     - 40.1 ps
     - 17.8 ps
   * - wire length
     - 406,826 um
     - 406,777 um
     - 415,562 um

What the runs leave open
------------------------

- The worst register clock pin, ``rank_user[242]_reg/CLK``, reads 58.8
  ps at TT against sign-off's 60 (r19: 41.6). It sits on a ``g_rank[5]``
  user-gate leaf of seven registers, whose buffer drives its far pins
  over a long wire (37.9 ps at the buffer's output, 66.0 ps at the pin at
  SS on r25's route). The ECO no longer splits such a leaf, so a clock
  pin that the route takes over the limit can only be mended in the tree
  stage and a new route.
- The cfg_clk port windows (40.1 ps at SS, limit 88.9) are wider than
  r23's (25.6 ps). On the global-route database, the second-level
  buffer ``clkbuf_2_3_0_cfg_clk`` drives 12 leaf buffers, and its wire to
  the far one, ``clkbuf_leaf_27_cfg_clk``, which clocks ten
  ``command_wdata`` registers, gave a 145.6 ps edge and 42.4 ps of delay
  at SS (r23: 111.4 and 31.5 ps), for the same tree.
- r25's ECO ran the held route of the mended script once more through
  its last pass: the one short left there was against the grid, which no
  held net's release can clear. Since 62b77dd no round routes a clock
  net's input, but a short against the grid would still send a round to
  the route from guides.
- r26 is not one build of one commit from an empty folder: its detailed
  route is r25's. r27 (below) repeated that route and the stages after it.
- The GDS files of r26 and r27 differ byte for byte while their final
  databases give one digest; the stream's own header was not compared.

r27: the route and the ECO repeated
-----------------------------------

r27, a third clone at commit 447d413 (the flow of 62b77dd), took the
stages from synthesis to global route that r26 had built from an empty
folder and ran ``make finish``: the detailed route at 12 threads (2,928 s),
the ECO (1,530 s) and the finish stage. Every stage digest equals r26's
(route ``61e274e2``, also r25's; ECO and finish ``23738046``), and its
``eco.txt`` is r26's line for line. So r26's result is what one ``make``
of the release commit gives from an empty folder at the Makefile's thread
counts. r27 ran no sign-off of its own.
