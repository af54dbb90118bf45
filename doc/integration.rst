Gunnera-MCV integration notes
=============================

The MCV is one flat hard block, ``mcv``, placed once for each 200G port. It
abuts the field parser on its west edge and faces the DMA writer across a
channel on its east edge. The chip provides its clocks, resets, a 50 um bump
array over it and an AXI4-Lite fabric port. Ports and registers are given in
:doc:`interface`, and their behaviour in the specification.

Figures below name the run that made them. They come from run r14, a clean
``make signoff`` of commit 75e83fc, which built the block from synthesis to
GDS, ran two ECO rounds and kept the database of the second, built the
hand-off views from it and ran the sign-off and the project's own checks.
Release 1.1 adds spare cells to the same function (`Spare cells`_), and
release 1.2 mends two faults of the register block and lays the block out
again. Release 1.2's build r26 (commit 62b77dd) gives the clock
insertion, the clock crossings, the clock means from the pin, the
``egr_valid`` path and the SDC readback, which its ``make signoff``
measures, and the figures of the spare cells. Those figures are labelled
r26. Figures labelled r14 were not measured again on release 1.2's layout.

Sign-off of r26 with ``--record`` and ``--release``, run in the project's
own folder where the lock check applies, gave SIGNOFF PASS (28 and 29
checks passed). Every one of the project's checks in its ``make signoff``
passed. What remains open is listed at the end.

Outline and pins
----------------

The die is 187.33 by 125.28 um (23,468 um2), with the core 1.08 um inside
every edge. The abstract LEF gives it as 187.326 by 125.28 um. The outline was
sized for 53% utilization from the synthesized area of the frozen RTL and is
fixed. The derivation is in the specification's :ref:`spec-floorplan`.

Signals use M1 to M7 inside the block. M8 and M9 carry the block's power
grid, which takes VDD and VSS from the bumps above it. Every signal pin sits
on the die edge. West and east pins are 0.096 um deep and alternate between
M4 (0.024 um wide) and M6 (0.032 um) at a pitch of about 0.34 um. Both edges
carry the chunk in the same order, so each bit leaves the east edge at nearly
the height at which it enters the west edge. North and south pins are 0.024 by 0.084 um on M5 at a pitch of
0.096 um, except ``cfg_clk``, ``cfg_rst_n`` and ``core_rst_n``, which are
0.032 by 0.069 um on M7.

The tables give the centre of each pin along its edge, measured from the die
origin at the lower-left corner, as in the abstract LEF built from the r14
database. The pins have not moved since r07. The LEF holds every pin's
exact shape.

.. list-table:: West edge (x = 0), neighbour: field parser, abutting
   :header-rows: 1

   * - ports
     - pins
     - y (um)
     - order
   * - ``ing_data[127:0]``, ``ing_keep[15:0]``
     - 144
     - 5.100 to 53.904
     - byte 0 first, each byte's eight data bits from bit 0 up, then its
       keep bit
   * - ``ing_valid``
     - 1
     - 54.252
     - 
   * - ``crd_return``
     - 1
     - 54.608
     - 
   * - ``ing_user[47:0]``
     - 48
     - 54.972 to 70.992
     - bit 0 first
   * - ``ing_data[255:128]``, ``ing_keep[31:16]``
     - 144
     - 71.340 to 120.208
     - byte 16 first, as above

.. list-table:: East edge (x = 187.326), neighbour: DMA writer, across a channel
   :header-rows: 1

   * - ports
     - pins
     - y (um)
     - order
   * - ``egr_data[127:0]``, ``egr_keep[15:0]``
     - 144
     - 5.100 to 54.096
     - as on the west edge
   * - ``egr_valid``
     - 1
     - 54.396
     - 
   * - ``egr_user[47:0]``
     - 48
     - 54.736 to 70.860
     - bit 0 first
   * - ``egr_data[255:128]``, ``egr_keep[31:16]``
     - 144
     - 71.184 to 120.204
     - as on the west edge

.. list-table:: North edge (y = 125.28), neighbours: clock and reset distribution, AXI4-Lite fabric
   :header-rows: 1

   * - ports
     - pins
     - x (um)
   * - ``cfg_clk``, ``cfg_rst_n``, ``core_rst_n``, ``core_clk``
     - 4
     - 60.432, 60.560, 60.688, 60.780
   * - ``axil_araddr[11:1]``
     - 11
     - 112.044 to 113.004
   * - ``axil_arready``, ``axil_arvalid``
     - 2
     - 113.100, 113.196
   * - ``axil_awaddr[11:0]``
     - 12
     - 113.292 to 114.348
   * - ``axil_awready``, ``axil_awvalid``, ``axil_bready``
     - 3
     - 114.444, 114.540, 114.636
   * - ``axil_bresp[1:0]``, ``axil_bvalid``
     - 3
     - 114.732 to 114.924
   * - ``axil_rdata[31:0]``
     - 32
     - 115.020 to 117.996
   * - ``axil_rready``, ``axil_rresp[1:0]``, ``axil_rvalid``
     - 4
     - 118.092 to 118.380
   * - ``axil_wdata[31:0]``
     - 32
     - 118.476 to 121.452
   * - ``axil_wready``, ``axil_wstrb[3:0]``, ``axil_wvalid``
     - 6
     - 121.548 to 122.028
   * - ``irq``
     - 1
     - 122.124
   * - ``axil_araddr[0]``
     - 1
     - 122.220

.. list-table:: South edge (y = 0), neighbour: test controller
   :header-rows: 1

   * - ports
     - pins
     - x (um)
   * - ``scan_in[15:0]``
     - 16
     - 48.684 to 50.124
   * - ``bist_done``, ``test_mode``
     - 2
     - 87.564, 87.660
   * - ``scan_out[15:0]``
     - 16
     - 87.756 to 89.196
   * - ``scan_en``, ``bist_mode``, ``bist_fail``
     - 3
     - 89.292, 89.388, 89.484

On the north and south edges the pins of a bus are placed in the order of
their names as text (bit 10 follows bit 1), and ``axil_araddr[0]`` sits apart
from the other address bits. The edges hold 338, 337, 111 and 37 pins, as the
specification's pin table requires.

Clocks
------

``core_clk`` runs at 889 ps and ``cfg_clk`` at 1778 ps. ``cfg_clk`` is divided
from ``core_clk`` outside the block, and its rising edges must reach the
``cfg_clk`` pin together with every other rising edge of ``core_clk`` at the
``core_clk`` pin. No clock is asynchronous, and every path between the two
domains is timed as a synchronous path of one core period. In shift and
capture both clocks run at 10 ns with the same edges, and BIST runs on the
functional clocks.

The block balances its two trees to one insertion delay. The means below
are taken over the registers, midway between early and late arrival, with 5%
OCV and the specified input driver on each clock pin. They are the flow's
figures on the final database, and sign-off's clock arrivals in r26 give
the same means.

.. list-table:: Clock insertion behind the pins (r26)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean (ps)
     - earliest to latest (ps)
     - skew (ps)
   * - ``core_clk``
     - SS
     - 6,072
     - 365.5
     - 311.1 to 411.4
     - 100.3
   * - ``cfg_clk``
     - SS
     - 371
     - 355.8
     - 332.0 to 395.9
     - 63.8
   * - ``core_clk``
     - FF
     - 6,072
     - 217.8
     - 188.5 to 249.1
     - 60.6
   * - ``cfg_clk``
     - FF
     - 371
     - 214.7
     - 191.7 to 253.1
     - 61.5

In r26 the ``cfg_clk`` mean lies 9.7 ps before the ``core_clk`` mean at SS
and 3.1 ps before it at FF. From the pin without the input driver the means
are 28.3 ps (``core_clk``) and 24.8 ps (``cfg_clk``) below the means with the
driver at SS, and 10.5 and 9.3 ps below them at FF (r26,
``scripts/integration_figures.tcl`` in ``make signoff``).

The crossings leave little room for skew between the two pins. A skew
between the pins moves the slack of each crossing path by its full amount.
The slack of each crossing alone, register to register, is measured by
``scripts/integration_figures.tcl`` in ``make signoff``.

.. list-table:: Crossing slack with coincident edges at the two pins (r26)
   :header-rows: 1

   * - crossing
     - setup at SS (ps)
     - hold at FF (ps)
     - a late ``cfg_clk`` edge
   * - ``core_clk`` to ``cfg_clk``
     - +352.6
     - +24.1
     - eats the hold slack
   * - ``cfg_clk`` to ``core_clk``
     - +280.1
     - +13.5
     - eats the setup slack

A ``cfg_clk`` edge that arrives early eats the other two figures. The
block tolerates a ``cfg_clk`` edge up to 24.1 ps after the ``core_clk``
edge at FF and up to 13.5 ps before it (r26). The r07 method is not on
record, so its figures (+4.5 and -3.4 ps of hold) are not compared with
these.
The chip must drive both pins from one balanced point.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own
clocks, so the chip synchronizes each before the block. Each is timed as an
input of its own clock with a 300 ps external delay. Either can be asserted
alone or both together, and SRAM contents, the tables among them, survive
both.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``core_rst_n``
     - 8 core cycles
     - Clears the pipeline, so the chunks in flight are lost and
       ``egr_valid`` is low. No chunk is sampled, ``crd_return`` stays low
       and the parser must reset its credit count with this reset. Clears the
       open and armed bits, UTF-8 states, counters, ``IRQ_STATUS``, the BIST
       controller and its results, and the table sequencer. An AXI4-Lite
       access caught by the reset completes with SLVERR.
       ``CONTROL.check_en`` is kept, so checking resumes at each context's
       next level-0 message start. A ``bist_mode`` still high when the reset
       ends starts BIST again. ``irq`` is low from the second cfg edge.
   * - ``cfg_rst_n``
     - 4 cfg cycles (8 core cycles)
     - Clears the AXI4-Lite slave, ``CONTROL``, ``IRQ_ENABLE`` and the table
       registers, and the table sequencer abandons a waiting table write. A
       transaction in the slave gets no response, so the master must be
       reset with it. Chunk traffic and credits go on, with checking
       disabled until software sets ``CONTROL.check_en`` again. ``irq`` is
       low from the second cfg edge.

No AXI4-Lite transfer is accepted while either reset is low. After
``core_rst_n`` ends the block returns 16 credits, one a cycle, and an access
offered in the first cfg cycle after the resets end is accepted, although
the slave may hold its ready signals low for a few cycles first. The
behaviour at every pin is tabulated in :doc:`interface`, Resets at the pins.

Credits and the parser
----------------------

The parser sends a chunk only while it holds a credit. After ``core_rst_n``
the block returns 16 credits, and then one for each chunk that it samples.
Credits stop for a short time while a table command waits for a memory slot.

The parser is configured from ``CAPABILITY.CHECK_LANES``, which is fixed at
synthesis between 4 and 8 (8 in r14). A packed-enum chunk must carry at most
that many 32-bit words, with a kept byte count that is a multiple of 4. A
chunk that breaks either rule is flagged as a framing error. ``CAPABILITY``
also gives the credit count and the number of contexts.

Bring-up
--------

After both resets, software loads the descriptor, mask and enum tables
through ``TABLE_SELECT``, ``TABLE_ADDRESS``, ``TABLE_DATA0`` to
``TABLE_DATA7`` and ``TABLE_COMMAND``, then sets ``CONTROL.check_en``. Until
then chunks pass with the "not checked" verdict, and each context is checked
from its next level-0 message start. The tables survive both resets.

Timing at the boundary
----------------------

The block is closed against the external delays, input drivers and output
loads stated in the specification's :ref:`spec-timing`. Every input is
driven by ``BUFx4_ASAP7_75t_L``, every output is loaded with 4 fF, and every
minimum external delay is 0. An external delay counts from the mean clock
arrival at the block's registers of its clock, not from the clock pin. The
parser, the DMA writer and the fabric must meet those delays on their side.

.. list-table:: Port budgets and slack (r14, func mode, sign-off's parasitics)
   :header-rows: 1

   * - ports
     - clock
     - external delay, max (ps)
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - ``ing_*``
     - ``core_clk``
     - 355
     - +86.0
     - +18.1
   * - ``crd_return``
     - ``core_clk``
     - 400
     - +251.8
     - +85.2
   * - ``egr_*``
     - ``core_clk``
     - 445
     - +167.4
     - +33.4
   * - ``axil_*`` inputs
     - ``cfg_clk``
     - 980
     - +477.4
     - +17.9
   * - ``axil_*`` outputs, ``irq``
     - ``cfg_clk``
     - 980
     - +321.3
     - +34.2
   * - ``core_rst_n``
     - ``core_clk``
     - 300
     - +38.0
     - +20.3
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 300
     - +39.9
     - +16.8
   * - ``bist_mode``
     - ``core_clk``
     - 300
     - +379.0
     - +25.6
   * - ``bist_done``, ``bist_fail``
     - ``core_clk``
     - 300
     - +390.1
     - +73.5

Each figure is the worst path that starts or ends at the ports of its row,
reported from those ports in OpenSTA with sign-off's own timing setup (its
libraries, parasitics and SDC) on the r14 database. Sign-off's list of the
worst path of each endpoint gives the same figures except on ``cfg_rst_n``
and ``bist_mode``, whose worst paths end where another path is worse. The
worst ``cfg_rst_n`` setup path ends at the enable of ``u_range_a``, which
``core_clk`` captures, since either reset resets the table sequencer.
Ingress hold has 18.1 ps to spare at
FF in r14, against 0.2 ps in r07. ``scan_in`` and
``scan_out`` have 2 ns each way in shift mode. ``scan_en`` and ``test_mode``
are constant in each mode and are not timed.

The Liberty models (``mcv_ss.lib`` at 0.63 V and 100 C, ``mcv_ff.lib`` at
0.77 V and 0 C) describe the block in func mode from its pins. They are used
as follows:

#. Every arc counts from the clock pin and includes the block's own clock
   tree. The tree's shortest and longest paths are given on each clock pin as
   ``min_clock_tree_path`` and ``max_clock_tree_path`` (``core_clk`` 249.5 to
   365.6 ps at SS and 154.1 to 233.7 ps at FF, rising, in r14). The chip's tree
   treats each clock pin as a sink with the block's mean insertion from the
   pin without an input driver (see `Clocks`_), so the block's registers and
   their neighbours see one edge.
   The budgets then apply as the block was closed against them.
#. The models carry no input driver, because a driving cell in the
   constraints would be counted into every arc. The chip times its own
   drivers and loads.
#. The models carry no OCV derate. In r26 the derated path at SS from
   ``core_clk`` to ``egr_valid`` is 694.1 ps and the same path without derate
   661.1 ps, against the model's 655.9 to 661.7 ps between 2.9 and 5.8 fF. The
   chip applies its own 5% to them, as the block's sign-off does, and 10%
   where an arc ends at an SRAM pin (``cfg_rst_n`` reaches the enables of the
   range tables).
#. ``test_mode`` and ``scan_en`` are held at 0 in the models, so shift and
   capture are timed with the block's own SDC of that mode or with its
   netlist and parasitics.
#. The models give the setup and hold of each input as one value,
   independent of the input slew. Hold across the boundary is therefore best
   checked flat, with the block's netlist and SPEF.

The SDC views give each mode at each corner as the tool wrote it from the
committed constraints on the routed database, with propagated clocks. Each
external delay names its reference register with ``-reference_pin``, picked
at that corner as the register nearest the mean arrival (in r14 at SS in func
mode ``u_enum.bound[73]_reg/CLK`` for ``core_clk`` and
``command_wdata[10]_reg/CLK`` for ``cfg_clk``). Read back on the hand-off
database and SPEF of r26, the func and bist views give that run's sign-off
figures (setup +16.0 ps at SS, hold +13.1 ps at FF). In shift mode OpenSTA
passes no rising edge through a clock gate whose test enable is held at 1,
so it leaves the paths of the registers behind the gates untimed (11,085
unconstrained endpoints with the r26 shift view at SS). Sign-off times them,
and gives 21.4 ps of hold at SS in shift in r26 against 40.2 ps in OpenSTA
with the shift view.

Scan
----

The block is full scan with 16 chains of ``SDFH`` flip-flops, 6,442 in all,
shifting at 100 MHz with both clocks at 10 ns and on the same edges.
``scan_en`` high makes every flip-flop take its scan input and opens the test
enable of every clock gate. ``test_mode`` high disables every SRAM and
bypasses its read data, so the registers after a macro capture values that
scan controls. Both are constant within a mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
   * - func, bist
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - 0

Chains 0 to 9 hold 403 flip-flops and chains 10 to 15 hold 402. Chain 0
holds the 370 ``cfg_clk`` registers of the register block and then 33
``core_clk`` registers beside them, behind the lockup latch
``scan_lockup_0`` (``DLLx1_ASAP7_75t_L`` on ``cfg_clk``). The latch is
transparent while ``cfg_clk`` is low, so a ``core_clk`` register clocked late
still takes the value from before the ``cfg_clk`` edge. It adds no stage.
The other chains hold ``core_clk`` registers only. They cut the block into
three bands from south to north, each cut into five chains from west to east,
and each chain runs east and west in turn through strips about 4 um high.

.. list-table:: Chains (r14)
   :header-rows: 1

   * - chains
     - band (y, um)
     - x extent, west to east (um)
   * - 0
     - 42 to 124
     - 65 to 175, around the register block
   * - 1 to 5
     - 6 to 52
     - 1 to 51, 51 to 70, 70 to 119, 119 to 177, 176 to 185
   * - 6 to 10
     - 52 to 81
     - 2 to 33, 33 to 62, 62 to 89, 90 to 162, 162 to 184
   * - 11 to 15
     - 81 to 119
     - 1 to 50, 51 to 113, 113 to 138, 138 to 171, 171 to 184

The scan stage writes the order of every chain, register by register with
its clock and cell, to ``reports/scan_chains.txt`` in the build folder,
which is the chain order for pattern generation. Every ``SDFH`` flip-flop holds the
inverse of its scan input at ``QN``, so data inverts at each stage and
``scan_out`` shows the inverse of the last stage. In r14 the project's scan
shift simulation of the final netlist shifted through all 16 chains (6,442
cells, 806 shifts) and found every bit at ``scan_out`` and in every cell as
the report gives it.

Memory BIST
-----------

The test controller raises ``bist_mode`` with the functional clocks running.
The rise clears ``CONTROL.check_en`` and disarms every context.
Chunks already in the pipeline leave before the first BIST access, and later
chunks pass with the "not checked" verdict, so traffic may go on throughout.
BIST runs March C- with a solid and then a checkerboard background on three
groups of macros in turn: the four descriptor banks, then the mask and range
tables, then the four presence macros. Its operations take 12,800 cycles,
and ``bist_done`` rises within 16,384 core cycles of the rise of ``bist_mode``,
with ``bist_fail`` beside it. Both are held until ``bist_mode`` falls.
``BIST_STATUS`` keeps the done bit and one fail bit for each macro until the
next BIST start or ``core_rst_n``. The controller lowers ``bist_mode`` after
reading the result. BIST overwrites the tables, so software must load them
again and set ``CONTROL.check_en``. A fall of ``bist_mode`` before the end
stops the test.

.. list-table:: BIST results (r14)
   :header-rows: 1

   * - result
     - figure
     - run
   * - sign-off's gate-level simulation of the final netlist, bench test
       ``bist``, without delays
     - passes, from three random initial states and from all ones
     - r14
   * - the same, bench test ``memory_fault`` (four BIST runs with a stuck
       bit in a descriptor bank, in ``range_b``, in ``presence_even`` and
       with none)
     - passes, from three random initial states and from all ones
     - r14
   * - the project's own gate-level BIST run on the final netlist, without
       delays
     - ``bist_done`` 12,805 cycles after the rise of ``bist_mode``, with
       ``bist_fail`` low
     - r14
   * - the same with read-data bit 100 of ``u_range_a`` stuck at 1
     - ``bist_fail`` high and ``BIST_STATUS`` 0x00010020, the fail bit of
       ``range_a`` alone
     - r14
   * - BIST power, cells and SRAMs over the heaviest 256 cycles
     - 63.8% of full load
     - r14

Power
-----

Power is measured at TT (0.7 V, 25 C) on the final routed netlist with
extracted parasitics and the activity of the bench's workload, quarter-load,
idle and BIST runs. Standard-cell power includes the clock gates and the
clock tree. SRAM power is an estimate, the specification's figure for each
macro scaled by its access rate.

.. list-table:: Power by workload (r26)
   :header-rows: 1

   * - workload
     - standard cells (mW)
     - SRAMs, estimate (mW)
     - ratio
     - limit
   * - full load
     - 23.53
     - 9.92
     - reference
     - 
   * - quarter load
     - 8.20
     - 3.32
     - 34.8% of full-load cells
     - 40%
   * - idle
     - 2.56
     - 1.10 (no SRAM enabled)
     - 10.9% of full-load cells
     - 15%
   * - BIST
     - 7.29
     - 13.80 (heaviest 256 cycles)
     - 63.0% of full load with SRAMs
     - 100%

Full load is thus about 33 mW. Sign-off's own power figure for the workload
is 57.8 mW, because it takes the kit SRAM Liberty's power (46.9 mW) rather
than the estimate.

Power grid, bumps and IR drop
-----------------------------

The block feeds its grid only from the chip's bump array above it, at 50 um
pitch with VDD and VSS on alternating sites. Until the chip fixes
the block's position the analysis takes the array with its first site 25 um
from the lower-left die corner in both directions, and VDD on the sites whose
row and column indices add to an even number. The outline then holds 12
sites, 6 for each rail.

.. list-table:: Bump sites over the block (um from the die origin)
   :header-rows: 1

   * - y
     - x = 25
     - x = 75
     - x = 125
     - x = 175
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS

Each bump is taken as a 16 um pad on the M9 straps. The grid has M1 and M2
rails, M5 and M6 straps at 5.4 um pitch, M7 straps, and M8 (horizontal) and
M9 (vertical) straps 1.6 um wide at 6.25 um pitch over the whole block, VDD
and VSS alternating, so that each pad covers two straps of its own net on M9
and on M8. The LEF gives VDD and VSS as these M9 straps (30 and 29). The
macros connect to the grid from M4 to M5.

The block's own static drop, from the bumps to its cells, must stay within
3% of the supply on each rail at 1.25 times full-load power, which is 2.4%
(16.8 mV at 0.7 V) at full load. That is the block's share of the chip's IR
budget. The drops of the package, the bumps and the chip's distribution
above them add to it, so the chip's own share, from the package to the
bumps, must stay within the chip's limit less these 3%. In r26 sign-off
measured 1.85% on VDD (12.9 mV) and 2.00% on VSS (14.0 mV), fed at the
bump pads, at the workload's power as sign-off takes it (57.8 mW, with the
kit SRAM Liberty's figure), so the drop is pessimistic. The project's own
analysis of r26 feeds the same points at TT with the SRAMs at the estimate.

.. list-table:: Static IR drop by workload (r26, SRAMs estimated)
   :header-rows: 1

   * - workload
     - power (mW)
     - VDD drop
     - VSS drop
     - limit
   * - idle
     - 3.66
     - 0.47%
     - 0.51%
     - 2.4%
   * - quarter load
     - 11.52
     - 0.49%
     - 0.56%
     - 2.4%
   * - full load
     - 33.45
     - 0.99%
     - 1.22%
     - 2.4%
   * - full load at 1.25 times
     - 41.81
     - 1.24%
     - 1.53%
     - 3%

The analysis is repeated when the chip fixes the block's position.

Hand-off views
--------------

``make views`` builds the views from the routed database into ``views/`` of
the build folder, and ``make check-views`` reads the LEF and both Liberty
models back and holds them to the interface's port table and to the
specification's outline and pin edges. It passes on the r26 views.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mcv.gds``
     - the routed layout with the kit's cells, in which the SRAM macros are
       empty cells, because the kit's memory models have no layout
   * - ``mcv.lef``
     - abstract, 187.326 by 125.28 um, with the signal pins on their edges,
       VDD and VSS on the M9 straps, and obstructions over the used layers
   * - ``mcv_ss.lib``, ``mcv_ff.lib``
     - timing models at SS and FF, written one corner a session, with VDD
       and VSS as supply pins
   * - ``mcv.v``
     - gate-level netlist with the scan chains stitched, without fill, taps
       and supply pins, for simulation and timing
   * - ``mcv_physical.v``
     - the same with every fill cell and tap and the VDD and VSS connections
   * - ``mcv.spef``
     - extracted parasitics, one file for both corners, because the kit has
       one set of extraction rules
   * - ``mcv_MODE_CORNER.sdc``
     - constraints of each mode (func, bist, shift, capture) at SS and FF,
       with propagated clocks
   * - ``mcv.odb``
     - the routed OpenROAD database

With them come power and IR reports for the idle, quarter-load and full-load
workloads with their activity. SRAM figures in these reports rest on the
kit's abstract memory models and are estimates.

Spare cells
-----------

From release 1.1 the block carries 930 spare cells in 62 groups of 15
(two each of ``NAND2x1``, ``NOR2x1``, ``INVx1`` and ``SDFHx1``, one each of
``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``XNOR2x2``, ``BUFx4``, ``ICGx1`` and
``TIELOx1``) for a later change in metal alone. 58 groups stand on a 10 by 7
grid over the core (cells of 18.5 by 17.6 um, none under a macro), so that
no point of a row lies more than 13.1 um from a group (13.0 um in r26). Four more
stand at the units that a control fix most likely touches:

.. list-table:: Unit groups (r26, group centre in um)
   :header-rows: 1

   * - group
     - unit
     - centre
   * - ``regs``
     - register block
     - (119.1, 106.5)
   * - ``egress``
     - verdict merge and egress registers
     - (180.8, 63.1)
   * - ``counters``
     - counters and interrupt status
     - (153.0, 92.8)
   * - ``update``
     - presence update
     - (87.3, 37.4)

Every group centre is listed in ``reports/spares.txt`` of the build. The
spares' inputs are tied low, their outputs are open and their clock pins
are tied, so they add no timing path and no clock load. They leak 1.28 uW
at TT, 0.05% of the idle cell power (r26). They are in the netlist views, and a
chip-level check that flags unloaded cells should skip ``spare_*``.

Open items
----------

The hand-off views are those of r26, release 1.2. Its sign-off holds
setup at SS by +16.0 ps and hold at FF by +13.1 ps in every mode, the
``core_clk`` port registers lie within 23.3 ps of the mean at SS (limit
44.45 ps), and no net is open.

The following remain open:

- Figures labelled r14 (clock tree paths, port budgets, chains and BIST)
  are of release 1.0's layout and were not
  measured again for these notes; the README gives r26's slack and port
  windows.
- The worst register clock pin of r26 reads 58.8 ps at TT against
  sign-off's 60 ps, so a change in metal alone near ``g_rank[5]``'s
  user-gate leaf must keep its wire.
- DRC was run on sign-off's sample of 50 of the die's 247 windows, and LVS
  traced the layout's metal to the cells' pins, with the SRAMs as black boxes
  taken as their LEF pins, because the kit has no LVS deck.
- Every path that touches an SRAM is timed with the kit's typical-only SRAM
  views and 10% derate, and every SRAM power figure is an estimate.
- The IR analysis assumes the bump array position above, which the chip has
  not fixed.
- Wire RC spread is not analysed, so the margins of the wire-dominated paths
  (the stream's west-to-east crossing, the presence read-modify-write loop,
  and the hold at FF of the core/cfg crossings given in `Clocks`_, on which
  the alignment of the clock pins rests) are at nominal RC.
- A failing macro has been simulated only without delays, in the
  project's own gate-level run and in the sign-off bench's memory-fault run
  (``+test=memory_fault``), both on the r26 netlist.
- The Liberty models cover func mode only (see `Timing at the boundary`_).
