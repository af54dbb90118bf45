Gunnera-MCV interface
=====================

Seen from outside, the block takes a stream of chunks from the field parser
on the west edge and gives the same chunks, each with its verdict, to the DMA
writer on the east edge 9 core cycles later. It returns credits to the parser,
and it is configured through an AXI4-Lite slave on the north edge. Test
controls are on the south edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - direction
     - width
     - clock
     - meaning
   * - north
     - ``core_clk``
     - in
     - 1
     - 
     - core clock, 889 ps
   * - north
     - ``cfg_clk``
     - in
     - 1
     - 
     - configuration clock, 1778 ps, divided from ``core_clk`` outside the
       block, rising edges on every other rising edge of ``core_clk``
   * - north
     - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous reset of the core side, active low
   * - north
     - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - synchronous reset of the configuration side, active low
   * - west
     - ``ing_valid``
     - in
     - 1
     - ``core_clk``
     - a chunk is present
   * - west
     - ``ing_data``
     - in
     - 256
     - ``core_clk``
     - 32 data bytes, byte 0 in bits 7:0
   * - west
     - ``ing_keep``
     - in
     - 32
     - ``core_clk``
     - one bit per byte
   * - west
     - ``ing_user``
     - in
     - 48
     - ``core_clk``
     - sideband
   * - west
     - ``crd_return``
     - out
     - 1
     - ``core_clk``
     - one credit returned in each cycle in which it is high
   * - east
     - ``egr_valid``
     - out
     - 1
     - ``core_clk``
     - a chunk is present
   * - east
     - ``egr_data``
     - out
     - 256
     - ``core_clk``
     - the chunk's data, as on ingress
   * - east
     - ``egr_keep``
     - out
     - 32
     - ``core_clk``
     - the chunk's keep, as on ingress
   * - east
     - ``egr_user``
     - out
     - 48
     - ``core_clk``
     - the chunk's sideband, with the verdict in bits 47:40
   * - north
     - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - write address handshake
   * - north
     - ``axil_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - write byte address
   * - north
     - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - write data handshake
   * - north
     - ``axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - north
     - ``axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte strobes, all ones
   * - north
     - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - write response handshake
   * - north
     - ``axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - 0 OKAY, 2 SLVERR
   * - north
     - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - read address handshake
   * - north
     - ``axil_araddr``
     - in
     - 12
     - ``cfg_clk``
     - read byte address
   * - north
     - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - read data handshake
   * - north
     - ``axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data
   * - north
     - ``axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - 0 OKAY, 2 SLVERR
   * - north
     - ``irq``
     - out
     - 1
     - ``cfg_clk``
     - level interrupt
   * - south
     - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable and test enable of every clock gate, constant in
       each mode
   * - south
     - ``test_mode``
     - in
     - 1
     - 
     - high in shift and capture, constant in each mode
   * - south
     - ``scan_in``
     - in
     - 16
     - shift mode
     - scan chain inputs
   * - south
     - ``scan_out``
     - out
     - 16
     - shift mode
     - scan chain outputs, 0 until the chains are stitched
   * - south
     - ``bist_mode``
     - in
     - 1
     - ``core_clk``
     - memory BIST runs while high
   * - south
     - ``bist_done``
     - out
     - 1
     - ``core_clk``
     - BIST has finished, held until ``bist_mode`` falls
   * - south
     - ``bist_fail``
     - out
     - 1
     - ``core_clk``
     - a macro failed, valid while ``bist_done`` is high

Every port is sampled or driven on the rising edge of its clock, except as
stated in `Timing at the pins`_. The sideband fields, the framing rules and
the verdict bits are given in the specification, :ref:`spec-chunks` and
:ref:`spec-checks`. Apart from ``egr_user[47:40]``, every egress chunk equals
the ingress chunk that it came from.

Streams and credits
-------------------

The block samples ``ing_*`` at every rising edge of ``core_clk`` at which
``ing_valid`` and ``core_rst_n`` are high, and drives the chunk on ``egr_*``
with ``egr_valid`` high exactly 9 cycles later. There is no ready signal in
either direction.

The parser counts one credit at every rising edge of ``core_clk`` at which
``crd_return`` is high, and spends one for each chunk that it drives. It must
drive ``ing_valid`` high only while it holds a credit. Its count is 0 while
``core_rst_n`` is low. Once the reset ends, the block returns 16 credits, one
in each cycle, and afterwards one for each chunk that it samples. The credits
held by the parser, the chunks driven whose credits are not yet owed, and the
credits that the block owes always add up to 16. A table command that waits
for a memory slot holds ``crd_return`` low, so the parser then stops within 16
cycles. The rules are those of the specification's :ref:`spec-credits`.

Registers
---------

The AXI4-Lite slave on ``cfg_clk`` decodes a 12-bit byte address. Every
register is 32 bits wide at an aligned address, and ``axil_wstrb`` must be
all ones. A write with another strobe, or to an address not listed, completes
with SLVERR and changes nothing. A write to a read-only register completes
with OKAY and changes nothing. A read of an address not listed returns 0 with
SLVERR. Unused bits read as 0 and are ignored when written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 31:0 constant ``0x4D435601``
   * - 0x004
     - ``CAPABILITY``
     - RO
     - 3:0 ``CHECK_LANES``; 12:8 ``CREDITS`` (16); 20:16 contexts (16)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0 ``check_en``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0 ``check_en`` as the core sees it; 1 table command waiting;
       2 BIST running; 3 BIST done (``BIST_STATUS.done``); 4 BIST failed
       (any fail bit of ``BIST_STATUS``)
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0 missing; 1 oneof; 2 enum; 3 utf8; 4 framing; 5 BIST done
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 5:0, as ``IRQ_STATUS``
   * - 0x018
     - ``BIST_STATUS``
     - RO
     - 10:0 fail bit per macro (0 to 3 descriptor banks 0 to 3, 4 mask,
       5 ``range_a``, 6 ``range_b``, 7 ``presence_even``, 8 ``oneof_even``,
       9 ``presence_odd``, 10 ``oneof_odd``); 16 done
   * - 0x020
     - ``TABLE_SELECT``
     - RW
     - 1:0 table: 0 descriptor, 1 required mask, 2 enum ranges
   * - 0x024
     - ``TABLE_ADDRESS``
     - RW
     - 9:0 entry; descriptor 0 to 1023, mask and enum 0 to 255
   * - 0x028
     - ``TABLE_COMMAND``
     - WO
     - 0 write; 1 read (exactly one set, else SLVERR); reads as 0
   * - 0x040 to 0x05C
     - ``TABLE_DATA0`` to ``TABLE_DATA7``
     - RW
     - entry bits, 32 a word, ``TABLE_DATA0`` lowest
   * - 0x080 to 0x09C
     - ``COUNTER0`` to ``COUNTER7``
     - RW
     - 0 missing, 1 oneof, 2 enum, 3 utf8, 4 framing, 5 unchecked, 6 chunks
       with any error, 7 all chunks; a write of any value clears

``ID`` and ``CAPABILITY`` are constant. ``CONTROL``, ``IRQ_ENABLE``,
``TABLE_SELECT``, ``TABLE_ADDRESS`` and ``TABLE_DATA0`` to ``TABLE_DATA7``
read 0 after ``cfg_rst_n``. ``IRQ_STATUS``, ``BIST_STATUS`` and the counters
read 0 after ``core_rst_n``. ``STATUS`` shows the present state. Table
commands, counters and interrupt causes behave as the specification states in
:ref:`spec-table-access` and :ref:`spec-counters`.

AXI4-Lite behaviour
-------------------

The slave serves one transaction at a time, and takes no new address until
the response of the last one has been accepted. It takes a write when both
``axil_awvalid`` and ``axil_wvalid`` are high, raising ``axil_awready`` and
``axil_wready`` together for one cycle, and a read by raising
``axil_arready`` for one cycle. When a read and a write are both offered in
one cycle, the write is served first. ``axil_bvalid`` and ``axil_rvalid``
stay high, with their response, until ``axil_bready`` or ``axil_rready`` is
seen high. ``axil_bresp`` and ``axil_rresp`` are 0 (OKAY) or 2 (SLVERR).

Writes to ``IRQ_STATUS``, the counters and ``TABLE_COMMAND`` act on the core
side, and their response comes after the core side has acted. A table command
may wait for a memory slot. The wait is bounded because ``crd_return`` is held
low meanwhile. Reads of ``STATUS``, ``IRQ_STATUS``, ``BIST_STATUS`` and the
counters return core-side values, all bits taken in one core cycle between the
read's acceptance and its response. An access caught by ``core_rst_n``
completes as the specification's :ref:`spec-resets` states. Where requests
meet on one register or table entry, the outcome is that of the
specification's :ref:`spec-hazards`.

Resets at the pins
------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - ports
     - while ``core_rst_n`` is low
     - while ``cfg_rst_n`` is low
   * - ``ing_*``
     - not sampled
     - sampled as usual
   * - ``crd_return``
     - low
     - as usual
   * - ``egr_valid``
     - low from the first edge of the reset, and the chunks in flight are
       lost
     - as usual, with checking disabled
   * - ``egr_data``, ``egr_keep``, ``egr_user``
     - hold, undefined until the first chunk after the reset
     - as usual
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - low, and an access caught by the reset completes as the
       specification's :ref:`spec-resets` states
     - low
   * - ``axil_bvalid``, ``axil_rvalid``
     - as usual
     - low; a transaction in progress gets no response
   * - ``irq``
     - low from the second cfg edge
     - low from the second cfg edge
   * - ``bist_mode``
     - ignored; a level still high when the reset ends starts BIST
     - as usual
   * - ``bist_done``, ``bist_fail``
     - low
     - as usual

An access offered in the first cfg cycle after the resets end is accepted and
served normally, although the slave may hold its ready signals low for a few
cycles first. ``core_rst_n`` must be held low for at least 8 core cycles and
``cfg_rst_n`` for at least 4 cfg cycles. Their effects inside the block are
listed in the specification's :ref:`spec-resets`.

Timing at the pins
------------------

Every input is timed from its external delay to the first register, and every
output from its register to the pin, except that ``axil_awready``,
``axil_wready`` and ``axil_arready`` are also gated by ``cfg_rst_n`` and fall
in the cycle in which it falls. The external delays, the driver of every input
and the load of every output are stated once, in the specification's
:ref:`spec-timing`. The port registers of ``core_clk`` sit within 44 ps of
their mean clock arrival at every corner. ``scan_en`` and ``test_mode`` are
constant in each mode and are not timed. ``scan_in`` and ``scan_out`` are
timed in shift mode only.
