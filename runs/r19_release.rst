r19 and r20: release 1.1, port windows and slews, two builds
============================================================

The runs are two ``make signoff`` of commit 2856002, each in a fresh clone
with an empty build folder, at the Makefile's 4 threads and 8 for routing,
started together on one machine. Commit 2856002 is release 1.1 of r16 (commit
5851bc4) with four changes to the flow, all taken to close the figures that
r16 left worse than r14's:

- The tree stage (``flow/cts.tcl``) splits clock leaves whose register
  clock pins reach over 44 ps of estimated slew at SS (three leaves, among
  them the one that gave r16's worst clock pin). A clock gate whose port
  registers arrive more than the port window after the register mean is
  moved from its leaf net to the net ahead of the leaf buffer, with delay
  buffers at its clock pin while each brings the registers nearer the mean;
  a gate that gains nothing stays on its leaf. Port windows are 18 ps at SS
  and 12 ps at FF for these gates and for the early leaves, which get delay
  buffers as before (30 ps at SS only before).
- The ECO (``flow/eco.tcl``) gives data nets whose loads reach over 280 ps
  of slew at either corner a BUFx4 for the farther half of their loads
  (r16's 306.9 ps net had a BUFx10 with 16 ps of its own slew, which
  repair_design counted and left), and repairs capacitance to 67% of each
  pin's limit ahead of the timing repair.
- The held route runs in up to five passes (three before).
- The slew and capacitance repair after the ECO's timing repair takes
  RSZ-0074 as a logged stop and leaves the next round to measure again.
  In a trial of round 2 on r16's route it stopped so at a 67% and at a 90%
  limit alike, on a net that a hold buffer had split; the error comes from
  the global router, which loses the via of a net with pins on two layers in
  one gcell (OpenROAD issue 9919).

Three pairs of builds of the earlier commits of this change (c7454e7,
4eedd00, df10c19) were stopped before their tree stage ended, each time for
a fault that a trial running beside them found: the ECO trial on r16's
route that needed a third held pass, and the two stops with RSZ-0074. A build of the old flow, r18 (commit dec8d82), ran beside them
until its detailed route ended and gave r16's digest for every stage
through the route (``a3242e297e55e8ac264cc1c8fd594efa``); it was stopped
there to leave the memory to r19 and r20.

Trials on r16's databases
-------------------------

The tree stage with these changes, run on r16's ``scan.odb`` (which r19
repeats, with the same digest), gave these figures on estimated wires at the
end of the stage:

.. list-table::
   :header-rows: 1

   * - figure, end of the tree stage
     - r16
     - trial (and r19)
   * - core_clk port window at SS, FF
     - 39.7, 26.6 ps
     - 25.2, 23.5 ps
   * - clock-pin slew, worst register at SS
     - 46.5 ps
     - 44.0 ps
   * - setup at SS, hold at FF
     - -1.8, +1.3 ps
     - +10.4, +1.3 ps
   * - core_clk skew among registers at SS
     - 91.0 ps
     - 97.7 ps

The ECO with these changes, run on r16's ``route.odb``, split eight data
nets in round 1 (86 cells changed, 170 nets) and routed them with 13
released held nets in three passes. Round 1 moved 447 setup endpoints that
it did not touch by more than 1 ps, at most -13.4 ps, which left -13.3 ps
of setup; round 2 resized two cells, took the RSZ-0074 stop above, and
routed 10 nets in two passes. After round 2 the trial read +20.8 ps of setup
at SS, +13.0 ps of hold at FF, no data net over 280 ps and 57% as the
largest share of a capacitance limit.

The builds
----------

r19 and r20 gave the same digest for every stage from synthesis through the
ECO and finish; through scan they equal r16's, since those stages did not
change. Both ``make signoff`` runs reached sign-off with SIGNOFF PASS.

.. code-block:: text

   scripts/compare_builds.sh <r19>/build/mcv <r20>/build/mcv
   synth: same (a93a92330bf4b7f43d39dda158593a4c)
   floorplan: same (b826ba805827b00ef198e572a349e8a0)
   pdn: same (68069ce980a0d67e3dcf510c960e1a14)
   place: same (a360290af0e8ee7e9c3640b6d2271f70)
   scan: same (2a48932ca77e1a647abe3a8927a76e77)
   cts: same (681f17f5c6ee252652111f34b90d5f28)
   global_route: same (88228facc1a0b1cc7431a52169d1d22e)
   route: same (ec5949c7d75aa3c21c25e52bf09b493a)
   eco: same (5595553b31cf574f7c247c56571e0ecf)
   finish: same (5595553b31cf574f7c247c56571e0ecf)

.. list-table:: Stages of r19 (r20 ran beside it, at a lower priority from the ECO on)
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synth, floorplan, pdn, place, scan
     - 85, 7, 7, 155, 88
     - as r16 (same digests)
   * - cts
     - 768
     - 3 leaves split, 12 clock gates moved ahead of their leaf buffer with 6 delay buffers, 28 delay buffers ahead of early port registers
   * - global_route
     - 1,060
     - two repair rounds, setup +32.5 ps, hold +14.5 ps (r16: +31.5, +10.3)
   * - route
     - 5,152
     - 0 router violations, the two routes side by side
   * - eco
     - 5,395
     - three rounds, every one a held route (5, 3 and 2 passes); +21.0 ps setup, +13.0 ps hold
   * - finish, views
     - 97, 316
     - the round 3 database, filled
   * - sign-off, then the project's checks
     - about 1,900, then about 1,000
     - SIGNOFF PASS; see below

The tree stage took 13 minutes against r16's 6, most of it in the gate
step, and ended as the trial did. At global route the worst register
clock pin read 74.3 ps on estimated wires (``rank_keep[177]_reg``, on a
leaf 68 um wide that the tree builder made), against 47.9 ps in r16; the
ECO split that leaf twice.

The ECO's own lines (``build/mcv/reports/eco.txt``):

.. code-block:: text

   round 1, before: setup worst 14.5 ps (slow), hold worst 0.6 ps (fast), slew and capacitance violations 1, clock nets to buffer 3, data nets to buffer 5, largest capacitance 69.9% of its limit
   round 1: new, resized, moved or removed cells 82, their nets and nets with changed pins 166, wires cleared 0
   round 1: router violations 0, nets routed 193 (166 changed, 27 held nets released where they blocked a pin, pass 5), every other net held
   round 2, before: setup worst 5.0 ps (slow), hold worst -7.7 ps (fast), slew and capacitance violations 0, clock nets to buffer 1, data nets to buffer 0, largest capacitance 57.6% of its limit
   round 1, paths it did not touch: setup at SS on 19604 endpoints, 1100 moved over 1 ps, largest change +13.1 ps (rank_data[1196]_reg/D); hold at FF on 19929 endpoints, 346 moved over 1 ps, largest change -8.7 ps (rank_data[1196]_reg/D)
   round 2: new, resized, moved or removed cells 63, their nets and nets with changed pins 116, wires cleared 0
   round 2: router violations 0, nets routed 123 (116 changed, 7 held nets released where they blocked a pin, pass 3), every other net held
   round 3, before: setup worst 12.9 ps (slow), hold worst 9.1 ps (fast), slew and capacitance violations 0, clock nets to buffer 0, data nets to buffer 0, largest capacitance 57.5% of its limit
   round 2, paths it did not touch: setup at SS on 20625 endpoints, 19 moved over 1 ps, largest change -4.3 ps (command_wdata[52]_reg/D); hold at FF on 20848 endpoints, 1 moved over 1 ps, largest change -1.0 ps (rank_data[1179]_reg/D)
   round 3: repair_design after the timing repair stopped with RSZ-0074; the next round measures slew and capacitance again
   round 3: new, resized, moved or removed cells 10, their nets and nets with changed pins 20, wires cleared 0
   round 3: router violations 0, nets routed 21 (20 changed, 1 held nets released where they blocked a pin, pass 2), every other net held
   round 4, before: setup worst 21.0 ps (slow), hold worst 13.0 ps (fast), slew and capacitance violations 0, clock nets to buffer 0, data nets to buffer 0, largest capacitance 57.5% of its limit
   round 3, paths it did not touch: setup at SS on 20635 endpoints, 2 moved over 1 ps, largest change -1.4 ps (command_wdata[56]_reg/D); hold at FF on 20847 endpoints, 0 moved over 1 ps, largest change +0.5 ps (command_rdata[62]_reg/SI)
   after round 3: figures above
   eco: final database from round 3 of rounds 0 to 3

The route from guides never ran. Round 1 needed all five passes of the
held route: the first four each found held nets over pins of the new cells
(17, 3, 5 and 2), and the fifth routed them with the changed nets. It then
moved far more untouched paths than r16's round (1,100 setup endpoints over
1 ps, up to 13.1 ps, against 145 and 7.2 ps), since it released 27 held
nets against 8; hold at FF fell to -7.7 ps, and rounds 2 and 3 repaired it.
Round 3 met the RSZ-0074 stop in its repair after the hold buffers; the
measure after it found no slew or capacitance violation. The ECO took 90
minutes against r16's 21. The ECO's measure of the database it kept
(+21.0 ps setup at SS, +13.0 ps hold at FF) equals sign-off's (0.020997 and
0.013012 ns).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mcv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

r20's ``make signoff`` gave the same line, its log also ends ``make
signoff: every step passed``, and its ECO log, final figures, power report,
integration figures and timing table are byte for byte r19's. From the project folder, on
r19's build folder, ``--record`` and ``--release`` gave the verdicts below
and ``--record`` wrote ``runs/signoff.csv``.

.. code-block:: text

   signoff run signoff/mcv.toml -D build=<r19>/build/mcv --record
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS mcv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/mcv.toml -D build=<r19>/build/mcv --release
   SIGNOFF PASS mcv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read the spares as in r16: structure passed with no new entry,
equivalence passed, gate-level simulation ran the bench on the final
netlist with the spares in it, crossings found no new crossing, electrical
found no pin over its limits, and no ``[[allow]]`` entry was added.

The project's checks all ran after sign-off in r19's ``make signoff`` and
all passed; its log ends ``make signoff: every step passed``. They are the
floorplan and spare checks on the scan and final databases (930 spares,
row reach 13.06 um, unit groups within 0.41 um of their centroids, tie nets
whole, no spare in a chain, every spare kept from ``place.odb``), the
four-state reset, scan shift through the 16 chains, power by workload
(idle 10.2%, quarter 34.4%, BIST 63.6% of full load, no SRAM enable in the
idle window), IR by workload (full load 0.94% VDD and 1.20% VSS, 1.18% and
1.50% at 1.25 times), the design figures (45,537 instances without fill or
taps, 44,607 without the spares, SLVT 0.2%, tree balance 9.1 ps at SS),
clock skew, the view readback, gate-level BIST with its forced fault, the
integration figures and the timing table.

Figures against r14 and r16
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r16
     - r19
   * - setup at SS, every mode
     - +16.1 ps
     - +20.5 ps
     - +21.0 ps (release limit 11 ps)
   * - hold at FF, TT and SS, every mode
     - +8.7, +16.5, +27.6 ps
     - +12.9, +18.5, +22.9 ps
     - +13.0, +18.2, +27.2 ps (release limit 11 ps at FF)
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - core_clk port registers, SS, TT, FF (limit 44.45)
     - 30.0, 20.4, 14.7 ps
     - 39.1, 31.7, 27.9 ps
     - 28.7, 24.5, 24.5 ps: better than r14 at SS, worse at TT and FF
   * - cfg_clk port registers, SS, TT, FF (limit 88.9)
     - 25.3, 23.4, 22.6 ps
     - 20.1, 19.2, 19.0 ps
     - 17.8, 17.3, 17.3 ps
   * - clock-pin slew at TT (limit 60)
     - 43.0 ps
     - 45.2 ps
     - 41.6 ps
   * - worst data-pin slew (limit 320 ps)
     - 287.4 ps (SS)
     - 306.9 ps (FF)
     - 275.8 ps (SS)
   * - worst capacitance (limit 23.04 fF)
     - 15.6 fF (FF)
     - 15.8 fF (FF)
     - 13.3 fF (FF)
   * - open nets, router violations, DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass
     - 0, 0, pass, pass
   * - design area, utilization after routing
     - 13,587 um2
     - 13,683 um2, 60%
     - 13,732 um2, 60%
   * - idle, quarter and BIST power against full load
     - 10.4%, 34.6%, 63.8%
     - 10.2%, 34.5%, 63.9%
     - 10.2%, 34.4%, 63.6%; spare leakage 1.28 uW
   * - IR drop (sign-off), VDD and VSS
     - 1.85%, 1.99%
     - 1.85%, 1.99%
     - 1.85%, 2.00%
   * - core_clk skew among registers at SS (flow's measure)
     - 95.8 ps
     - 82.4 ps
     - 92.2 ps
   * - ECO time, whole run
     - about 160 min, 4 h 48 min
     - 21 min, 3 h 5 min
     - 90 min, about 4 h 10 min (two builds side by side)

The worst 10 paths of every mode and corner, with WNS and TNS, are in
``build/mcv/reports/timing_table.txt``. The worst setup path at SS is
``g_desc[2].u_desc.u_macro/we_in`` from ``bist_active_reg`` (+21.0 ps) and
the worst hold path at FF is
``u_utf8.g_group[0].u_group.data_r4[24]_reg/D`` (+13.0 ps), in func and
bist alike.

What the changes gained and what they did not
---------------------------------------------

The clock-pin slew, the worst data slew and the worst capacitance are now
better than r14's, and the core_clk port window at SS is too. The port
windows at TT and FF (24.5 ps at both) are better than r16's but not as
good as r14's (20.4 and 14.7 ps). The registers that set them
(``egr_data[143]_reg`` at TT and FF, ``rank_data[755]_reg`` at SS) lie
behind clock gates that the gate step judged one at a time: moving one gate
onto the net ahead of its leaf buffer loads that net and delays its other
branches, so gates that stood within the window when the step reached them
(``u_stream.g_rank[8].g_word[4]``, left on its leaf at 1.13 windows) ended
outside it after later gates moved. A second pass over the gates, or a
window judged at TT as well, was not tried. The changes cost 49 um2 of
design area against r16 and the ECO 69 more minutes, since its first round
released 27 held nets and moved many untouched paths.
