r23 and r24: release 1.2, two register-block faults mended, new layout
=====================================================================

The runs are two ``make signoff`` of commit b7e26e9, each in a fresh clone
with an empty build folder, at the Makefile's 4 threads and 8 for routing,
started together on one machine (r24 at a lower priority from the ECO on).
Commit b7e26e9 is release 1.1 (commit 2856002) with two RTL changes and
one flow change:

- ``mcv_regs``: a read of ``STATUS``, ``IRQ_STATUS``, ``BIST_STATUS`` or a
  counter that takes its value at a cfg edge with ``core_rst_n`` low
  completes with SLVERR. The read path used to ignore ``core_rst_n``, so a
  read accepted on the first cfg edge that samples the reset low, or one
  whose value was taken after the core reset had cleared it, answered OKAY
  with the reset value.
- ``mcv_bist``: ``BIST_STATUS``'s done and fail bits take nothing at the
  engine edge with ``mode_q`` low, as the engine itself does. A fall of
  ``bist_mode`` sampled at the edge before the one at which ``bist_done``
  would rise used to set ``BIST_STATUS.done`` without ``bist_done`` or the
  BIST done cause.
- ``flow/eco.sh``: the held route has eight passes instead of five, since
  r21's first round needed six.

The bench's ``reset_core`` and ``memory_fault`` runs gained the tests of
both faults at commit efe3632 (``reset_reads`` and ``bist_stops``). On the
RTL before b7e26e9 they fail:

.. code-block:: text

   MISMATCH cycle 10139: STATUS read taken at the cfg edge of cycle 10133 with core_rst_n low from cycle 10132: response 0 data 00000001, expected SLVERR
   MISMATCH cycle 14661: COUNTER7 read with core_rst_n first low 1 core edges after its acceptance: response 0 data 00000000, expected SLVERR, or OKAY with 0000000b
   MISMATCH cycle 118144: bist_mode first low 12804 cycles after its rise, BIST length 12805: bist_done seen 0, BIST_STATUS 00010000, IRQ_STATUS 00000000, STATUS 00000008, expected the test to stop

and on b7e26e9 they pass (every core-side read register answers SLVERR when
caught, and each of the six falls from T-4 to T+1 gives a stopped or a
completed test with all four results in agreement).

The first ECO round stopped
---------------------------

Both builds stopped at the start of the ECO, in round 1's repair:

.. code-block:: text

   round 1, before: setup worst -8.1 ps (slow), hold worst 5.9 ps (fast), slew and capacitance violations 1, clock nets to buffer 8, data nets to buffer 1, largest capacitance 53.3% of its limit
   Error: eco.tcl, 257 clock net port_clk_delay_net6508 is not driven by a leaf buffer

The new netlist gave the tree stage 46 delay buffers ahead of early port
registers (28 in r19), and on extracted wires three of those BUFx4 nets
reached over 50 ps of clock-pin slew at SS (ten egress registers at 75.8
ps, eight at 71.4 ps, four at 58.7 ps). The ECO splits such a net only
behind a BUFx12 leaf buffer. Commit 134deb4 lets it split a net behind a
port delay buffer as it splits a leaf, and puts both halves back to
BUFx4, so the registers keep most of the delay that the tree stage gave
them. The change is in ``flow/eco.tcl`` alone, so each clone was moved to
134deb4 and its ``make signoff`` started again: make found the inputs of
every stage through the detailed route unchanged and began at the ECO.

Stages to the detailed route
----------------------------

r23 and r24 gave the same digest for every stage from synthesis through
the detailed route (``scripts/compare_builds.sh``). Figures are r23's.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synth, floorplan, pdn, place, scan
     - 88, 9, 5, 157, 105
     - 35,686 cells in synthesis
   * - cts
     - 1,118
     - 13 leaves split, 22 clock gates moved ahead of their leaf buffer
       (r19: 12), 46 delay buffers ahead of early port registers (r19:
       28); port windows 19.1 ps at SS and 10.5 ps at FF on estimated
       wires (r19: 25.2 and 23.5)
   * - global_route
     - 1,402
     - two repair rounds (210 hold buffers), setup +35.2 ps, hold +14.7 ps
       (r19: +32.5, +14.5), port windows 20.3 and 21.5 ps (r19: 28.4 and
       27.1), no overflow, 50,195 instances with taps, 13,779 um2
   * - route
     - 5,599
     - 0 router violations; on extracted wires setup -8.1 ps and hold
       +5.9 ps (r19: +14.5 and +0.6), port windows 22.7 ps at SS and
       18.6 ps at FF (r19: 28.4 and 24.7), worst register clock pin 91.6
       ps at SS (``counter_clear[0]_reg``), 38 pins over 50 ps

The ECO
-------

After the resumption both builds ran the ECO's first round alike (the
same ``eco.txt`` line for line). Round 1 changed 167 cells: eight clock
nets over 50 ps of clock-pin slew split (five leaves and the three port
delay nets above), one data net split, and the setup repair. Its held
route needed all eight passes of commit b7e26e9:

.. code-block:: text

   round 1, before: setup worst -8.1 ps (slow), hold worst 5.9 ps (fast), slew and capacitance violations 1, clock nets to buffer 8, data nets to buffer 1, largest capacitance 53.3% of its limit
   round 1: new, resized, moved or removed cells 167, their nets and nets with changed pins 369, wires cleared 0
   round 1: router violations 0, nets routed 430 (369 changed, 61 held nets released where they blocked a pin, pass 8), every other net held
   round 2, before: setup worst 9.9 ps (slow), hold worst -38.8 ps (fast), slew and capacitance violations 0, clock nets to buffer 4, data nets to buffer 1, largest capacitance 53.2% of its limit
   round 1, paths it did not touch: setup at SS on 830 endpoints, 353 moved over 1 ps, largest change -9.1 ps (command_wdata[66]_reg/SI); hold at FF on 949 endpoints, 349 moved over 1 ps, largest change +3.2 ps (command_wdata[66]_reg/SI)

Passes 1 to 7 found 36, 10, 3, 3, 4, 4 and 1 held nets in the way, among
them ``clknet_0_core_clk``, the root net of the core_clk tree, so few
paths stayed untouched (830 setup endpoints). Each pass took about ten
minutes. With the earlier limit of five passes the round would have fallen
back to the route from guides.

The worst hold paths after round 1 end at ``rank_user`` registers of
``g_rank[5]`` (``rank_user[267]_reg/SI``, -38.8 ps at FF): round 1 split
their leaf, whose copy of the leaf buffer stands at the far half's
centroid, and the hold repair of the same round sees the new clock wire
only as an estimate. The second round is there to repair such paths, but
both builds stopped in its repair:

.. code-block:: text

   Error: eco.tcl, 278 clock net clock_split_net_1_3 is not driven by a leaf buffer

``clock_split_net_1_3`` is the far half of a port delay net that round 1
split, still over 50 ps. The test in 134deb4 knew a port delay buffer by
its name, which the half's BUFx4 copy does not carry. Commit 062186c knows
it by its master instead: BUFx4 is the size of every delay buffer that the
tree stage puts ahead of registers, and of the halves the ECO makes of
one.

A trial of round 2's repair with 062186c, on a copy of r23's round-1
database, passed the split (``clock_split_net_1_3``: 2 of 4 clock pins
moved, both halves at BUFx4) and changed 404 cells and 659 nets, most of
them hold buffers. Its held route's first pass found 69 held nets in the
way (round 1's found 36) and left 152 violations after its five
iterations, so round 2 is likely to need all eight passes as well. The
trial was stopped there.

What the runs leave open
------------------------

Release 1.2 is not signed off: neither build reached the end of the ECO,
so no sign-off run, no project check after the route and no hand-off view
was made of the new layout. The stages through the detailed route repeat
(same digests in r23 and r24), and the route's port windows (22.7 ps at SS
and 18.6 ps at FF after the detailed route) are better than r19's at that
point.

Three things seen here bear on the next build:

- The ECO's clock split does not always bring a net under 50 ps. A copy
  of the leaf buffer stands at the far half's centroid and takes its
  input from the leaf buffer's own input net, so a far copy gets a slow
  input edge: ``clock_split_net_1_1`` still held 3 clock pins over 50 ps
  after round 1, and ``counter_clear[0]_reg/CLK``, 91.6 ps at SS after
  the route, read 80.4 ps after round 1 (sign-off allows 60 ps at TT).
- The held route's passes take about ten minutes each, and the first
  round needed eight of them, so the ECO of this layout is expected to
  take two hours or more and a whole ``make signoff`` five to six hours.
- The ECO always starts again from its first round.
