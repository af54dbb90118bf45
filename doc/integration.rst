Gunnera-MCV integration notes
=============================

The MCV is one flat hard block, ``mcv``, placed once for each 200G port. It
abuts the field parser on its west edge and faces the DMA writer across a
channel on its east edge. The chip provides its clocks, resets, a 50 um bump
array over it and an AXI4-Lite fabric port. Ports and registers are given in
:doc:`interface`.

Outline and pins
----------------

The die is 187.33 by 125.28 um (23,468 um2), with the core 1.08 um inside
every edge. It was sized for 53% utilization from the synthesized area of the
frozen RTL and is fixed. The derivation is in the specification's
:ref:`spec-floorplan`.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - neighbour
   * - west
     - ``ing_*``, ``crd_return``
     - field parser, abutting
   * - east
     - ``egr_*``
     - DMA writer, across a channel
   * - north
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``axil_*``,
       ``irq``
     - clock and reset distribution, AXI4-Lite fabric
   * - south
     - ``scan_*``, ``test_mode``, ``bist_*``
     - test controller

Signals use M1 to M7 inside the block. M8 and M9 carry the block's power
grid, which takes VDD and VSS from the bumps above it.

Clocks
------

``core_clk`` runs at 889 ps. ``cfg_clk`` runs at 1778 ps, divided from
``core_clk`` outside the block, and must arrive at the block pins with its
rising edges on every other rising edge of ``core_clk``. The block balances
its two trees to one insertion delay, reported after clock tree synthesis,
and times every crossing between them as a synchronous path of one core
period. No clock is asynchronous. In shift and capture both clocks run at
10 ns with the same edges.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own
clocks, so the chip synchronizes each before the block. ``core_rst_n`` must be
held low for at least 8 core cycles and ``cfg_rst_n`` for at least 4 cfg
cycles. Either can be asserted alone or both together. A core reset loses
the chunks in flight and resets the credits, so the parser must reset its
credit count with ``core_rst_n``. A cfg reset leaves traffic running and
disables checking until software enables it again.

Credits and the parser
----------------------

The parser sends a chunk only while it holds a credit. After ``core_rst_n``
the block returns 16 credits, and then one for each chunk that it samples.
Credits stop for a short time while a table command waits for a memory slot.

The parser is configured from ``CAPABILITY.CHECK_LANES``, which is fixed at
synthesis between 4 and 8. A packed-enum chunk must carry at most that many
32-bit words, with a kept byte count that is a multiple of 4. A chunk that
breaks either rule is flagged as a framing error. ``CAPABILITY`` also gives
the credit count and the number of contexts.

Bring-up
--------

After both resets, software loads the descriptor, mask and enum tables
through ``TABLE_SELECT``, ``TABLE_ADDRESS``, ``TABLE_DATA0`` to
``TABLE_DATA7`` and ``TABLE_COMMAND``, then sets ``CONTROL.check_en``. Until
then chunks pass with the "not checked" verdict, and each context is checked
from its next level-0 message start. The tables survive both resets.

Memory BIST and scan
--------------------

The test controller raises ``bist_mode`` with the functional clocks running.
BIST ends within 16,384 core cycles, when ``bist_done`` rises with
``bist_fail`` beside it, and ``BIST_STATUS`` then names any failing macro.
The controller lowers ``bist_mode`` after reading the result. Traffic may go
on throughout and is passed as "not checked". BIST overwrites the tables, so
software must load them again and set ``CONTROL.check_en``.

Scan uses 16 chains on ``scan_in`` and ``scan_out``, with ``scan_en`` and
``test_mode``, shifting at 100 MHz.

Power and IR drop
-----------------

Full load is estimated at about 34 mW, including the SRAMs. The block feeds
its grid only from the chip's 50 um bump array, shared by VDD and VSS on
alternating sites. The block's own static drop, from the bumps to its cells,
is held to 3% of the supply at 1.25 times full-load power. The drops of the
package, the bumps and the chip's distribution above them add to the
block's, so the chip budgets its own share so that the sum stays within its
limit. The block's analysis assumes the bump array position stated in the
specification's :ref:`spec-floorplan`, and is repeated when the chip fixes
the block's position.

Timing at the boundary
----------------------

The block is closed against the external delays, input drivers and output
loads stated in the specification's :ref:`spec-timing`. The parser, the DMA
writer and the fabric must meet those delays on their side. The
``core_clk`` port registers are balanced to within 44 ps of their mean clock
arrival.

Hand-off views
--------------

The block delivers these views, each built by ``make`` from its routed
database:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed layout
   * - LEF
     - abstract with the pins on their edges, obstructions on M1 to M7, and
       the M8 and M9 grid
   * - Liberty
     - timing model, one file for each corner (SS, TT, FF), without the
       driver of the clock ports
   * - netlist
     - gate-level Verilog with scan chains stitched
   * - SPEF
     - extracted parasitics, one file for each corner
   * - SDC
     - constraints by mode (func, bist, shift, capture)

With them come power and IR reports for the idle, quarter-load and full-load
workloads with their activity. SRAM figures in these reports rest on the
kit's abstract memory models and are estimates.
