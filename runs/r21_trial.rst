r21 and r22: clock gates judged pass by pass, two builds stopped in the ECO
===========================================================================

The runs are two ``make signoff`` of commit 7ae5735, each in a fresh clone
with an empty build folder, at the Makefile's 4 threads and 8 for routing,
started together on one machine. Commit 7ae5735 is r19's flow (commit
2856002) with one change, in the tree stage, taken to close the core_clk
port windows at TT and FF, which r19 left at 24.5 ps against r14's 20.4
and 14.7 ps.

In r19 the tree stage judged each clock gate once, in turn: a gate whose
port registers arrived more than the window after the register mean was
moved from its leaf net to the net ahead of its leaf buffer, with delay
buffers at its clock pin while each helped. Moving a gate loads the net
ahead of its leaf buffer and delays the other branches there, so gates
that stood within their window when the step reached them ended outside
it once later gates had moved (``u_stream.g_rank[8].g_word[4]``, left on
its leaf at 1.13 windows, set the FF figure).

In 7ae5735 (``flow/cts.tcl``) a clock gate whose port registers stand
outside the window at SS (18 ps) or FF (12 ps), late or early, takes the
best of six places: its leaf, or the net ahead of its leaf buffer with none
to four BUFx4 delay buffers at its clock pin. The step then judges every
gate again, pass by pass, until a pass moves none, at most four passes.
The trials showed that the first delay buffer can make the registers
earlier than none, since it drives the gate's clock pin with a sharper
edge than the long net ahead of the leaf buffer; from the second on each
makes them later, and the search stops there.

The builds
----------

r21 and r22 gave the same digest for every stage from synthesis through
detailed route; through scan they equal r19's, since those stages did not
change.

.. code-block:: text

   scripts/compare_builds.sh <r21>/build/mcv <r22>/build/mcv
   synth: same (a93a92330bf4b7f43d39dda158593a4c)
   floorplan: same (b826ba805827b00ef198e572a349e8a0)
   pdn: same (68069ce980a0d67e3dcf510c960e1a14)
   place: same (a360290af0e8ee7e9c3640b6d2271f70)
   scan: same (2a48932ca77e1a647abe3a8927a76e77)
   cts: same (017c12c96c042f856914060edf16e51d)
   global_route: same (85f627ab472d5c4b7404e5389d13ff9e)
   route: same (bbe4a61b4305f513ad6b6c1b4e095554)

The tree stage took 2,326 s against r19's 768: the gate step judged 20
gates in its first pass and 9, 9 and 8 in the next three, each place by
a fresh estimate of parasitics and a timing update (about 10 s each). It
ended at its limit of four passes with 37 moves, 29 gates ahead of their
leaf buffer with 20 delay buffers at their clock pins, and 7 delay buffers
ahead of early port registers (r19: 12 gates, 6 and 28). Global route
took 1,132 s and detailed route 5,491 s, with no router violation.

.. list-table:: Figures of r21 against r19 at each stage (estimated wires up to global route, extracted after detailed route; flow's own measure)
   :header-rows: 1

   * - figure
     - r19
     - r21
   * - core_clk port window at SS, FF, end of the tree step (before repair)
     - 26.7, 24.3 ps
     - 18.3, 14.2 ps
   * - the same after the tree stage's repair
     - 25.2, 23.5 ps
     - 17.8, 14.0 ps
   * - the same at global route
     - 28.4, 27.1 ps
     - 21.5, 17.0 ps
   * - the same after detailed route (extracted)
     - 28.4, 24.7 ps
     - 22.0, 16.2 ps
   * - setup at SS, hold at FF, end of the tree stage
     - +10.4, +1.3 ps
     - -1.9, +1.8 ps
   * - setup at SS, hold at FF, global route
     - +32.5, +14.5 ps
     - +38.2, +14.7 ps
   * - setup at SS, hold at FF, detailed route (extracted)
     - +14.5, +0.6 ps
     - +9.2, +2.5 ps
   * - core_clk skew among registers at SS, global route and detailed route (extracted)
     - 101.6, 92.3 ps
     - 116.2, 98.5 ps
   * - core_clk and cfg_clk means at SS, detailed route (extracted)
     - 328.7 and 318.4 ps (10.3 ps apart)
     - 341.1 and 318.6 ps (22.5 ps apart)
   * - worst register clock-pin slew, detailed route (extracted, SS)
     - 82.9 ps, 18 pins over 50 ps
     - 59.0 ps, 4 pins over 50 ps
   * - instances (no fill or taps, with spares), design area at global route
     - 45,387, 13,720 um2
     - 46,327, 13,782 um2

Judging every gate again closed most of the gap at FF: after detailed
route the worst core_clk port register stood 16.2 ps from the mean at FF
and 22.0 ps at SS, against r19's 24.7 and 28.4 ps at the same point, which
ended at 24.5 and 28.7 ps at sign-off. The FF figure is still above
r14's 14.7 ps. What is left is the step between places: the FF figure
was set by ``egr_data[224]_reg``, behind the clock gate
``u_stream.g_rank[8].g_word[7]``, whose last trials read 3.23 windows on
its leaf, 1.20 ahead of its leaf buffer with no delay buffer and 3.26 with
one (``g_word[6]``: 3.22, 1.13 and 3.20), so no place of the six brings
its registers within 12 ps at FF. A finer delay (a smaller delay
cell, or the gate placed along the net ahead of its leaf buffer) was not
tried. The gate moves cost 940 instances and 62 um2 against r19 at global
route, and they put the core_clk mean 22.5 ps after the cfg_clk mean,
since the cfg_clk tree was balanced to core_clk before the gate step
(r19: 10.3 ps at the same point and 9.1 ps at sign-off; the project's tree-balance target is 44 ps).

The ECO
-------

Round 1 found 9.2 ps of setup at SS and 2.5 ps of hold at FF on the
extracted route, split three clock leaves and four data nets, and changed
128 cells and 254 nets. Its held route did not finish in five passes:

.. code-block:: text

   eco route: pass 1, 17 held nets in the way: net14400 u_presence.r4_read_oneof ...
   eco route: pass 2, 7 held nets in the way: _22669_ net6002 _23034_ net5202 net4706 _22946_ net4729
   eco route: pass 3, 4 held nets in the way: _22318_ _26315_ _22916_ _25295_
   eco route: pass 4 left violations among the routed nets alone
   eco route: pass 5, 1 held nets in the way: _13973_
   round 1: full route from guides, because the held route failed: pass 5: pass 5, 1 held nets in the way: _13973_

Passes 1 to 4 took about 9 minutes each. Pass 5, which routes to the end,
held one short on M2 between the held net ``_13973_`` and the new net
``net15910`` through 60 iterations (19 minutes). The ECO then began the
route of every net from its guides, the fallback that release 1.1 keeps
and that moved untouched paths by up to 11 ps in r10 and r14. At that
point r22 was stopped, since the two builds had the same digest at every
stage so far, and its cores went to the trial below. r21 was stopped in
its route from guides after 45 minutes, with one iteration done (20,631
violations), to end the session's runs in time. Neither build reached the
end of the ECO, the finish, the views or sign-off: r21 gives no sign-off
figure, and its port windows at TT are not measured.

A sixth pass, as a trial
------------------------

To see whether more passes would have served, the last pass was run once
more, by itself, on a copy of r21's ``eco_1_placed.odb`` with the release
list that the five passes had written (29 held nets, ``_13973_`` among
them), with the flow files of 7ae5735 (``ECO_ROUND=1 ECO_PASS=5``). It
routed with no violation after four iterations and no held net in the
way, in 26 minutes beside r21's route from guides:

.. code-block:: text

   round 1: router violations 0, nets routed 283 (254 changed, 29 held nets released where they blocked a pin, pass 5), every other net held
   round 2, before: setup worst -12.6 ps (slow), hold worst 0.4 ps (fast), slew and capacitance violations 0, clock nets to buffer 2, data nets to buffer 0, largest capacitance 59.2% of its limit
   round 1, paths it did not touch: setup at SS on 20087 endpoints, 398 moved over 1 ps, largest change +15.0 ps (rank_user[320]_reg/D); hold at FF on 20330 endpoints, 90 moved over 1 ps, largest change -7.1 ps (rank_user[320]_reg/D)

The measure after it (extraction and the ECO's report of round 2, run by
hand in the trial folder) read core_clk port windows of 22.1 ps at SS and
16.1 ps at FF. Setup at SS stood at -12.6 ps, so a second round would have
had to repair it, as r19's second round repaired hold (-7.7 ps). No round
after the first was run.

What follows
------------

The change to the tree stage was taken out again in the next commit, so
that the flow at the project's head is release 1.1's (2856002) and its
``make signoff`` rebuilds r19. Release 1.1 stays r19. Before the change
comes back, the held route needs more passes than five (six served here),
and the gate step a finer delay than one BUFx4 for the egress word gates,
whose registers set the FF figure. r21 ran for four hours and 25
minutes before it was stopped; a whole build of the change to sign-off
would take about five hours (tree stage 39 minutes).
