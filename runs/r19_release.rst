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

r19 and r20 gave the same digest for every stage through detailed route;
through scan they equal r16's, since those stages did not change.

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

The tree stage took 20 minutes against r16's 6, most of it in the gate
step, and ended as the trial did. Global route ended its repair in two
rounds with +32.5 ps of setup at SS and +14.5 ps of hold at FF (r16: +31.5
and +10.3). At global route the worst register clock pin read 74.3 ps on
estimated wires (``rank_keep[177]_reg``, a leaf 68 um wide that the tree
builder made), against 47.9 ps in r16. The two detailed routes ran side by
side in 86 minutes each with no violation.

ECO round 1 found three clock leaves over 50 ps at SS and five data nets
over 280 ps, changed 82 cells and routed 193 nets in five passes, 27 held
nets released where they blocked a pin:

.. code-block:: text

   round 1, before: setup worst 14.5 ps (slow), hold worst 0.6 ps (fast), slew and capacitance violations 1, clock nets to buffer 3, data nets to buffer 5, largest capacitance 69.9% of its limit
   round 1: new, resized, moved or removed cells 82, their nets and nets with changed pins 166, wires cleared 0
   round 1: router violations 0, nets routed 193 (166 changed, 27 held nets released where they blocked a pin, pass 5), every other net held
   round 2, before: setup worst 5.0 ps (slow), hold worst -7.7 ps (fast), slew and capacitance violations 0, clock nets to buffer 1, data nets to buffer 0, largest capacitance 57.6% of its limit
   round 1, paths it did not touch: setup at SS on 19604 endpoints, 1100 moved over 1 ps, largest change +13.1 ps (rank_data[1196]_reg/D); hold at FF on 19929 endpoints, 346 moved over 1 ps, largest change -8.7 ps (rank_data[1196]_reg/D)

The held route of round 1 moved far more untouched paths than r16's (1,100
setup endpoints over 1 ps, up to 13.1 ps, against 145 and 7.2 ps), since it
released 27 held nets in five passes against 8 in two.
