r14: clean make signoff, ECO keeping its best round
===================================================

The run is ``make signoff`` in a fresh clone of commit 75e83fc with an empty
build folder, at 4 threads and 8 for routing, started once and not touched
until it ended. Commit 75e83fc differs from r12's flow in the ECO stage only:
the setup margin is 10 ps like the hold margin, clock splits carry the round
in their names, and the stage keeps the best database of its rounds instead
of the last one. Every round writes the figures of the database it reads,
and the stage ranks rounds 0 (the route) to the last by slew and capacitance
violations, then negative slack, then clock nets over 50 ps, then the later
round.

An earlier start of the same commit (r13) reached the first ECO round and
was ended by a machine restart. Its stages up to the ECO gave the same
figures as r12's and r14's, and none of its results is used here.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synth, floorplan, pdn, place
     - 86, 8, 6, 146
     - as r12
   * - scan, cts
     - 88, 290
     - as r12
   * - global_route
     - 874
     - setup +35.6, hold +14.9 ps, no slew or capacitance violation, as r12
   * - route
     - 4188
     - 0 router violations
   * - eco, round 1
     - about 4400
     - 3 driver copies on slow clock leaves, 1 slew buffer, 1 cell sized for setup, 73 hold buffers (78 cells, 154 nets), every net routed again from its guides, 0 violations
   * - eco, round 2
     - about 5000
     - 1 driver copy, 1 Vt swap for setup, 15 hold buffers (17 cells, 35 nets), every net routed again, 0 violations
   * - finish
     - 80
     - the round 2 database, filled
   * - views
     - 245
     - views written
   * - sign-off, then the project's checks
     - 858, then about 950
     - SIGNOFF PASS, every check passed

The ECO's own lines (``build/mcv/reports/eco.txt``):

.. code-block:: text

   round 1, before: setup worst 7.1 ps (slow), hold worst 0.5 ps (fast), slew and capacitance violations 0, clock nets to buffer 3
   round 1: new, resized or moved cells 78, their nets 154, wires cleared 0
   round 1: router violations 0, wires cleared before routing 45627
   round 2, before: setup worst 3.3 ps (slow), hold worst 7.3 ps (fast), slew and capacitance violations 0, clock nets to buffer 1
   clock net clknet_1_1__leaf_u_stream.u_valid_gate.gated_clk: 1 of 2 clock pins moved to a copy of clkbuf_1_1__f_u_stream.u_valid_gate.gated_clk at (160.3, 81.1)
   round 2: new, resized or moved cells 17, their nets 35, wires cleared 0
   round 2: router violations 0, wires cleared before routing 45764
   round 3, before: setup worst 16.1 ps (slow), hold worst 8.7 ps (fast), slew and capacitance violations 0, clock nets to buffer 0
   eco: final database from round 2 of rounds 0 to 2

Round 1 ended at +3.3 ps of setup where r12's round 1 ended at +1.1 ps. Its
repair differs from r12's by one cell, sized up for the setup path into
``u_range_a.u_macro/ce_in`` at +7.1 ps, because the setup margin is now 10 ps
where r12's round 1 ran with 5 ps. The route from guides then took that path
from +14.0 ps after the repair to +3.3 ps. Round 2 repaired the four
setup endpoints under 10 ps (the ``ce_in`` and ``we_in`` pins of
``u_range_a``, ``u_range_b`` and two descriptor banks) and the 15 hold
endpoints under 10 ps. After its route the worst setup path, into
``u_range_a.u_macro/ce_in``, holds by +16.1 ps. Hold at FF came out at
+8.7 ps, under the 10 ps margin but met, and the ranking kept round 2,
which has no violation and no clock leaf over 50 ps.

Sign-off
--------

The clone's ``make signoff`` ended with SIGNOFF PASS and every project
check passed. The lock check does not apply outside the project folder, and
the record check compared r14's figures with r12's ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 210 s
   PASS  routing      6 of 6 items passed, 509 s
   PASS  gatesim      24 of 24 items passed, 675 s
   PASS  drc          3 of 3 items passed, 684 s
   PASS  clocks       32 of 32 items passed, 856 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mcv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FLOORPLAN CHECK PASS
   RESET CHECK PASS
   SCAN CHECK PASS: 16 chains, 6442 cells, 806 shifts, every bit at scan_out and in every cell as the report gives
   POWER PASS (on build/mcv/final.odb)
   IR PASS
   FIGURES PASS
   VIEWS CHECK PASS: 38 ports in the LEF and both Liberty models, outline and pin edges as specified
   BIST GATE PASS
   make signoff: every step passed

From the project folder, on the clone's build folder, ``--record`` wrote
``runs/signoff.csv`` from r14, and ``--release`` then compared it:

.. code-block:: text

   signoff run signoff/mcv.toml -D build=<clone>/build/mcv --record
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS mcv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/mcv.toml -D build=<clone>/build/mcv --release
   SIGNOFF PASS mcv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Figures, r12 (round 1 database, completed by hand) against r14
   :header-rows: 1

   * - figure
     - r12
     - r14
   * - setup at SS, func and bist
     - +1.1 ps
     - +16.1 ps
   * - hold at FF, TT and SS
     - +6.6, +17.0, +26.1 ps
     - +8.7, +16.5, +27.6 ps
   * - core_clk port registers, SS, TT, FF
     - 29.5, 19.9, 14.3 ps
     - 30.0, 20.4, 14.7 ps
   * - cfg_clk port registers at SS
     - 25.5 ps
     - 25.3 ps
   * - clock-pin slew at TT
     - 47.1 ps
     - 43.0 ps
   * - worst data-pin slew, capacitance
     - 294 ps, 16.0 fF
     - 287 ps, 15.6 fF
   * - open nets, router violations, DRC
     - 0, 0, pass
     - 0, 0, pass
   * - IR drop (sign-off), VDD and VSS
     - 1.99% worst
     - 1.85%, 1.99%
   * - idle, quarter and BIST power against full load
     - 10.4%, 34.6%, 63.8%
     - 10.4%, 34.6%, 63.8%
   * - wire length, cell area
     - 407,575 um, 6,032.6 um2
     - 407,515 um, 6,033.9 um2

The stage runs two rounds at most, so the ``round 3, before`` line is only
the measurement of the round 2 database, and no third repair was tried. Hold at FF ended at
+8.7 ps, under the 10 ps margin that the ECO repairs to, since the route from
guides moved it after the repair. The DRC deck ran on sign-off's sample of
50 of the die's 247 windows.
