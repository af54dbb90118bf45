Gunnera-MCV specification
=========================

The message conformance validator (MCV) checks the stream of decoded protocol
fields of one 200G port against descriptor tables and marks every chunk with a
verdict. It is one flat block, ``mcv``, clocked by ``core_clk`` at 889 ps
(1.125 GHz) with a register interface on ``cfg_clk`` at 1778 ps. Chunks enter
from the field parser on the west edge at up to one chunk per cycle and leave
to the DMA writer on the east edge exactly 9 core cycles later, with the
verdict in their sideband. Nothing is dropped and nothing stalls. The block
has no ready signal, and the parser sends only against credits that the block
returns.

Ports and registers are tabulated in :doc:`interface`. This is the
specification of release 1.2, which has the function of release 1.0 and the
spare cells (`Spare cells`_) of release 1.1. The run records are in the runs
folder.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit
     - run
     - sign-off
   * - 1.0
     - 7241dd9
     - r10
     - not signed off
   * - 1.0, first signed-off build
     - 75e83fc
     - r14
     - SIGNOFF PASS
   * - 1.1, spare cells, first build
     - 5851bc4
     - r16
     - SIGNOFF PASS; two project checks failed on a fault of their own
   * - 1.1
     - 2856002
     - r19, repeated by r20
     - SIGNOFF PASS in both builds, --record and --release SIGNOFF PASS; see the README for what stays open
   * - 1.2
     - 62b77dd (RTL of b7e26e9)
     - r26, repeated by r27 through the final database
     - SIGNOFF PASS, --record and --release SIGNOFF PASS; see the README for what stays open

.. _spec-chunks:

Chunks and sideband
-------------------

A chunk is 32 data bytes (``ing_data``, byte 0 in bits 7:0), a keep mask
(``ing_keep``, one bit per byte) and a 48-bit sideband (``ing_user``).

.. list-table:: Ingress sideband
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 3:0
     - ``ctx``
     - connection context, 0 to 15
   * - 13:4
     - ``desc``
     - descriptor index, 0 to 1023; the descriptor bank is ``desc[9:8]``
   * - 17:14
     - ``level``
     - nesting level, 0 to 15
   * - 18
     - ``sof``
     - first chunk of a field
   * - 19
     - ``eof``
     - last chunk of a field
   * - 20
     - ``som``
     - start of a message at ``level``
   * - 21
     - ``eom``
     - end of the message at ``level``
   * - 39:22
     - ``tag``
     - carried to egress unchanged
   * - 47:40
     - reserved
     - ignored on ingress, replaced by the verdict on egress

A field occupies one or more chunks from ``sof`` to ``eof`` at the level of
the message that contains it, and ``desc`` names the field's descriptor. A
``som`` chunk at level L opens the message at L. Its ``desc`` names the
descriptor of the field that holds the message, and the message type is that
descriptor's child type. For L of 1 or more the same chunk also counts as one
occurrence of that field at level L-1. A ``som`` at level 0 opens a top-level
message, and its descriptor serves only to give the message type. An ``eom``
chunk closes level L, and its ``desc`` is ignored. ``som`` and ``eom`` chunks
carry no payload.

The parser decodes enum values into 32-bit little-endian words in the data.
Word w occupies bytes 4w to 4w+3. A packed-enum chunk carries at most
``CHECK_LANES`` words, and an enum field is a single chunk of one word.

The egress chunk equals the ingress chunk, except that ``egr_user[47:40]``
holds the verdict.

.. list-table:: Verdict, ``egr_user[47:40]``
   :header-rows: 1

   * - bit
     - name
     - set on
   * - 40
     - ``missing``
     - an ``eom`` chunk whose level still has a required field outstanding
   * - 41
     - ``oneof``
     - the ``sof`` chunk (or the ``som`` chunk of a message field) of the
       second occurrence of any member of a oneof group in one message
   * - 42
     - ``enum``
     - an enum or packed-enum chunk with a checked word outside every range
       of its enum
   * - 43
     - ``utf8``
     - the string chunk in which the UTF-8 automaton enters the reject state,
       or the ``eof`` chunk of a string that ends inside a sequence
   * - 44
     - ``framing``
     - a chunk that breaks a framing rule
   * - 45
     - ``unchecked``
     - every chunk that was not checked; bits 40 to 44 are then clear
   * - 47:46
     - reserved
     - always 0

Each of bits 40 to 44 is decided on its own. A chunk can carry several, and a
framing error does not stop the other checks on that chunk.

Descriptor and table formats
----------------------------

.. list-table:: Descriptor entry (64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``type``
     - 0 other, 1 string, 2 packed enum, 3 enum, 4 message; 5 to 7 are
       treated as other
   * - 3
     - ``required_valid``
     - the field is required
   * - 9:4
     - ``required_index``
     - its bit in the required-outstanding bitmap
   * - 10
     - ``oneof_valid``
     - the field is a member of a oneof group
   * - 16:11
     - ``oneof_group``
     - its bit in the oneof-seen bitmap
   * - 24:17
     - ``enum_table``
     - enum table index for types 2 and 3
   * - 32:25
     - ``child_type``
     - message type opened by a ``som`` that names this descriptor
   * - 63:33
     - reserved
     - written as 0, ignored

The required-mask table holds one 64-bit word for each of the 256 message
types. Bit i set means that the field with required index i must occur at
least once in a message of that type.

An enum table entry holds four ranges of signed 32-bit bounds, each
inclusive. Pair k is ``lo_k`` and ``hi_k``, and a value v is in range when
``lo_k <= v <= hi_k`` in two's complement for some k. A pair with ``lo_k``
greater than ``hi_k`` admits nothing, so an unused pair is written as
``lo = 1, hi = 0``. An enum with no usable pair rejects every value.

.. list-table:: Enum table entry (256 bits)
   :header-rows: 1

   * - macro
     - bits
     - field
   * - ``range_a``
     - 31:0, 63:32, 95:64, 127:96
     - ``lo_0``, ``hi_0``, ``lo_1``, ``hi_1``
   * - ``range_b``
     - 31:0, 63:32, 95:64, 127:96
     - ``lo_2``, ``hi_2``, ``lo_3``, ``hi_3``

.. _spec-checks:

Checks
------

A chunk is checked when checking is enabled and its context is armed (see
`Check enable`_). The checks below then apply, and their result is as if the
block handled chunks one at a time in arrival order. Back-to-back chunks of
one context see each other's effects exactly as chunks far apart do. Every
check of a chunk reads the open bits and bitmaps as the chunks before it left
them.

A string, enum or packed-enum chunk is a chunk without ``som`` and ``eom``
whose descriptor has that type. A ``som`` or ``eom`` chunk takes no UTF-8 or
enum check, whatever its descriptor, and leaves the UTF-8 state as it is.

Each context holds, for each level, an open bit, a 64-bit required-outstanding
bitmap and a 64-bit oneof-seen bitmap.

**Message start.** A ``som`` at level L loads the outstanding bitmap of L from
the required mask of its child type, clears the oneof-seen bitmap of L, sets
the open bit of L and clears the open bits of every level above L. It does so
even when the chunk carries a framing error.

**Field occurrence.** A ``sof`` chunk at level L, and a ``som`` at level L+1,
is one occurrence of its descriptor's field at level L, provided level L is
open. A required field clears its bit in the outstanding bitmap of L. A oneof
member sets its group's bit in the oneof-seen bitmap of L and, if the bit was
already set, the chunk carries ``oneof``. A second occurrence of the same
member is also flagged, because the bitmap holds one bit per group. A chunk
at a level that is not open changes no bitmap. A chunk with ``som`` or
``eom`` is never a field occurrence at its own level, whatever its ``sof``
bit.

**Message end.** An ``eom`` at level L carries ``missing`` if level L is open
and its outstanding bitmap is not zero. It clears the open bits of L and of
every level above L, even when it carries a framing error. Open levels above
L that it closes are not checked for missing fields.

A chunk with both ``som`` and ``eom`` carries ``missing`` if level L was open
with a non-zero outstanding bitmap, then acts as a ``som`` followed by an
``eom``: it loads the bitmaps of L and leaves level L closed.

**Enum range.** An enum or packed-enum chunk checks each word w below
``CHECK_LANES`` whose four bytes are all kept, against the entry of its
descriptor's enum table. Any word out of range sets ``enum``.

**UTF-8.** Each context carries the state of a UTF-8 automaton between the
chunks of a string field. A string chunk with ``sof`` starts from the accept
state, and other string chunks continue from the carried state. Every kept
byte is applied in order.

.. list-table:: UTF-8 automaton (next state by byte)
   :header-rows: 1

   * - state
     - transitions, every other byte goes to reject
   * - accept (0)
     - 00-7F accept; C2-DF need1; E0 e0; E1-EC, EE-EF need2; ED ed; F0 f0;
       F1-F3 need3; F4 f4
   * - need1 (1)
     - 80-BF accept
   * - need2 (2)
     - 80-BF need1
   * - need3 (3)
     - 80-BF need2
   * - e0 (4)
     - A0-BF need1
   * - ed (5)
     - 80-9F need1
   * - f0 (6)
     - 90-BF need2
   * - f4 (7)
     - 80-8F need2
   * - reject (8)
     - reject

A string chunk whose bytes take the automaton from a state other than reject
into reject carries ``utf8``. An ``eof`` string chunk that ends in a state
other than accept and reject also carries ``utf8``. Later chunks of a field
already in reject carry no further ``utf8``. While checking is enabled the
state is carried for every string chunk, whether its context is armed or not.

**Framing.** A checked chunk carries ``framing`` when any of these holds:

#. ``som`` and ``eom`` are both set.
#. ``som`` or ``eom`` is set together with ``sof``, ``eof`` or a non-zero keep.
#. The keep mask is not contiguous from byte 0 (all-zero is contiguous).
#. A packed-enum chunk keeps a byte count that is not a multiple of 4, or
   more than ``CHECK_LANES`` words.
#. An enum chunk does not keep exactly bytes 0 to 3, or lacks ``sof`` or
   ``eof``.
#. A ``som`` names a descriptor whose type is not message, or a chunk without
   ``som`` or ``eom`` names a descriptor of type message.
#. A chunk without ``som`` or ``eom`` is at a level that is not open.
#. A ``som`` at level L is at an open level, or, for L of 1 or more, level
   L-1 is not open.
#. An ``eom`` is at a level that is not open.
#. Any chunk at level L below 15 finds level L+1 open.

Rules 1 to 6 depend on the chunk alone. Rules 7 to 10 use the open bits,
which every checked chunk updates in arrival order. Every checked chunk at
level L clears the open bits of all levels above L, a ``som`` then sets the
open bit of L and an ``eom`` clears it.

.. _spec-check-enable:

Check enable
------------

Checking is enabled by ``CONTROL.check_en``, which software sets after it has
loaded the tables. ``cfg_rst_n`` clears it, and so does the start of BIST.
While BIST runs, ``check_en`` is held at 0, and a write to ``CONTROL``
completes with OKAY and is ignored. While checking is disabled every context
is disarmed, its open bits are cleared and its UTF-8 state returns to accept. A disarmed context is armed by
its next ``som`` at level 0 that arrives while checking is enabled, and that
chunk is checked. Every chunk of a disarmed context, and every chunk while
checking is disabled, carries only ``unchecked``. ``core_rst_n`` disarms
every context and leaves ``CONTROL.check_en`` as it is, so a level-0 ``som``
sampled in the first cycle after that reset arms its context. The start of
BIST clears ``CONTROL.check_en``, which then reads as 0.

A change of ``check_en`` applies to every chunk sampled after the write
response, and to no chunk sampled before the write was accepted. A chunk
sampled in between is checked under either setting.

.. _spec-pipeline:

Pipeline and latency
--------------------

A chunk driven on the ingress pins in core cycle c is driven on the egress
pins in cycle c+9, whatever its content and whatever other traffic,
table accesses or BIST do. ``egr_valid`` is high exactly in the cycles that
carry a chunk. While it is low, ``egr_data``, ``egr_keep`` and ``egr_user``
hold the last chunk's values, and they are undefined after reset until the
first chunk leaves.

Latency is the number of register ranks from pin to pin. The chunk (valid,
256 data bits, 32 keep bits and 48 sideband bits, 337 in all) passes through
nine ranks, R0 to R8. The edge that ends cycle c loads R0, and the chunk is in
Rk during cycle c+1+k, so R8 drives it on the egress pins in cycle c+9. The
data of a rank is loaded only when the rank before it holds a chunk, and
otherwise keeps its old value.

.. list-table:: Work at each rank
   :header-rows: 1

   * - rank
     - work
   * - R0
     - ingress register at the west pins; descriptor bank enable
       (``desc[9:8]``) and address (``desc[7:0]``) driven from it
   * - R1
     - descriptor word valid in this cycle only, selected by bank and
       registered
   * - R2
     - decoded descriptor; framing rules 1 to 6; mask, range and presence
       stack enables and addresses driven
   * - R3
     - mask, range and presence words valid in this cycle only, registered
       at its end
   * - R4
     - enum comparisons (eight bounds for each lane) and UTF-8 byte
       transitions, on operands loaded only for their field types
   * - R5
     - presence update, oneof and required checks, open bits and framing
       rules 7 to 10 in one loop; enum lane reduction; UTF-8 group maps
   * - R6
     - presence writes of both banks; UTF-8 chunk map
   * - R7
     - UTF-8 state of the context applied and written back; every unit's
       result valid; verdict merged into the R8 input
   * - R8
     - egress register at the east pins

A unit may move work between its own ranks, provided its results describe
the chunk in R7. The counters and interrupt causes take the verdict from R8,
one cycle after the chunk leaves.

The presence stack is banked by level parity. Levels 0, 2, ..., 14 of every
context are held in ``presence_even`` (required-outstanding bitmap) and
``oneof_even`` (oneof-seen bitmap), and levels 1, 3, ..., 15 in
``presence_odd`` and ``oneof_odd``. Each macro is addressed by
``{ctx, level[3:1]}``. A field chunk at level L reads and writes the entry of
L. A ``som`` at level L writes the new entry of L and, for L of 1 or more,
reads and writes the parent's entry of L-1. The two are always in opposite
banks, so no chunk writes one macro twice. An ``eom`` reads the outstanding
bitmap of its level and writes nothing. The open and armed bits are held in
flip-flops.

Every check that reads the presence stack or the open bits gives the result
of handling chunks one at a time in arrival order. A chunk sees the effect of
every earlier chunk, at any distance, the chunk right before it included.
A chunk's stack write reaches the macro only after the next few chunks have
read it, and a read and a write of one address at one edge return the old
word. The presence unit therefore compares each chunk's read address with
every write address held between its update register and the macro write
(two for a ``som``) and takes the word of the newest match. The open bits and the framing rules that read them sit in the
same R5 loop. No SRAM output lies in this loop, because the mask and presence
reads end in registers.

The UTF-8 state of each context is held in a 16-entry register. In R7 the
chunk's map (9 states to 9 states) is applied to its context's state and the
result written back in the same cycle, so back-to-back chunks of one context
chain correctly.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - estimate (cells)
   * - stream and credit
     - R0 to R8, gated per rank by the valid bit before it, and the credit
       counter
     - 3,200
   * - classifier
     - descriptor banks, type decode, framing rules 1 to 6
     - 1,000
   * - presence
     - forwarding, update, oneof, required, open bits, framing rules 7 to 10
     - 4,000
   * - enum check
     - ``CHECK_LANES`` lanes, each comparing its word with eight bounds
     - 7,000 at 8 lanes
   * - UTF-8 check
     - four groups of eight bytes run from every start state, group maps
       composed, per-context state
     - 12,000
   * - counters
     - eight saturating counters and sticky causes on ``core_clk``
     - 1,500
   * - table sequencer and register block
     - AXI4-Lite slave on ``cfg_clk``, indirect table access, status
     - 2,500
   * - BIST
     - March C- controller and comparators
     - 3,500
   * - total
     - synthesized, before scan and clock tree
     - about 35,000

About 50,000 instances are expected after placement, with scan, clock tree,
repair and hold buffers. ``CHECK_LANES`` is chosen between 4 and 8 from the
first synthesis, to come nearest that count. Enum throughput is
``CHECK_LANES`` values per cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro (kit)
     - count
     - organisation
     - instances
     - contents
     - pipeline access per chunk
   * - ``fakeram_256x64``
     - 4
     - 1RW, 256 x 64
     - ``g_desc[0..3]``
     - descriptor banks 0 to 3, entry ``desc[7:0]`` of bank ``desc[9:8]``
     - one read of the chunk's bank, every valid chunk
   * - ``fakeram_256x64``
     - 1
     - 1RW, 256 x 64
     - ``u_mask``
     - required mask per message type
     - one read at the child type, on a ``som``
   * - ``fakeram_256x128``
     - 2
     - 1RW, 256 x 128
     - ``u_range_a``, ``u_range_b``
     - enum ranges, pairs 0 and 1 and pairs 2 and 3
     - both read at the enum table, on an enum or packed-enum chunk
   * - ``fakeregfile_128x64``
     - 4
     - 1R1W, 128 x 64
     - ``g_stack[0..3]``
     - ``presence_even``, ``oneof_even``, ``presence_odd``, ``oneof_odd``
     - at most one read and one write of each, only of bitmaps that the
       chunk's checks use

Every macro sits behind a wrapper that holds the BIST multiplexer, the
test-mode bypass of its read data and its enable. The enable is asserted only
in a cycle in which the pipeline, a table access or BIST uses the macro. No
macro is enabled in an idle cycle, and the pipeline enables none while BIST
owns them. Read data is valid only in the cycle after the enable and is
registered in that cycle. Only the pipeline and BIST use the presence stack.
SRAM contents survive both resets.

.. _spec-credits:

Credits
-------

The parser may send a chunk only while it holds a credit. The block owes the
parser 16 credits (``CREDITS``) when ``core_rst_n`` is released, and one more
for each chunk that it samples. A sampled chunk's credit is owed from the
second cycle after the edge that samples it. The block returns one owed credit
in each cycle in which ``crd_return`` is high. ``crd_return`` is high in every
cycle in which a credit is owed, except that it is low in the cycle after each
cycle in which a table command waits for its memory slot or takes it. The
parser therefore runs out of credits and leaves a gap within 16 cycles. Credits
held by the parser, chunks on the way and owed credits always add up to 16.
The parser's count is reset with ``core_rst_n``. While ``core_rst_n`` is low
the block samples no chunk, returns no credit and drives ``egr_valid`` low.

.. _spec-table-access:

Register access to tables
-------------------------

Tables are written and read indirectly. Software writes ``TABLE_SELECT``,
``TABLE_ADDRESS`` and, for a write, ``TABLE_DATA0`` to ``TABLE_DATA7``, then
writes ``TABLE_COMMAND``. The descriptor and mask tables use ``TABLE_DATA0``
(bits 31:0) and ``TABLE_DATA1`` (bits 63:32). The enum table uses all eight
words, ``TABLE_DATA0`` to ``TABLE_DATA3`` for ``range_a`` and ``TABLE_DATA4``
to ``TABLE_DATA7`` for ``range_b``, low word first, and both macros are
written in the same cycle.

The command waits for a cycle in which the pipeline does not use the macro.
A write command's response comes only after the entry has been written, so
every chunk sampled after the response uses the new entry, every chunk sampled
before the write was accepted uses the old one, and a chunk in between uses
the whole old or the whole new entry. A read command's response comes after
the entry has been copied to ``TABLE_DATA0`` to ``TABLE_DATA7``. A read of a
descriptor or mask entry sets ``TABLE_DATA2`` to ``TABLE_DATA7`` to 0. A
command holds ``crd_return`` low as given in `Credits`_.

A command during BIST, with an address beyond the table, or to an unknown
table completes with SLVERR and accesses nothing.

.. _spec-counters:

Counters and interrupt
----------------------

Eight 32-bit counters count egress chunks: one for each of verdict bits 40 to
45, one for chunks with any of bits 40 to 44, and one for all chunks. They
saturate at ``0xFFFFFFFF`` and a write to a counter clears it. A chunk that
leaves in the cycle in which the clear takes effect is not counted.
``IRQ_STATUS`` holds a sticky bit for each of verdict bits 40 to 44 and one
for BIST completion. A write of 1 clears a bit, and an event in the same cycle
wins over the clear. ``irq`` is high while any bit of ``IRQ_STATUS`` is set
together with its bit in ``IRQ_ENABLE``. It is driven by a ``cfg_clk``
register.

.. _spec-clocking:

Clocking
--------

``core_clk`` (889 ps, 1.125 GHz) clocks the stream, the units, the counters,
the table sequencer and BIST. ``cfg_clk`` (1778 ps) clocks the AXI4-Lite slave
and the configuration registers. ``cfg_clk`` is divided from ``core_clk``
outside the block and enters on its own pin, and its rising edges coincide
with every other rising edge of ``core_clk``. The two trees are balanced to
the same insertion delay.

Every path between the domains is therefore a synchronous path of one core
period, timed with the capturing clock's uncertainty, and needs neither a
synchronizer nor a timing exception. Such a path does not keep a pulse of one
core cycle. For that reason the counters, sticky causes and interrupt status
live on ``core_clk`` and the register block reads them as levels, and every
command from the register block to the core side, and its completion, is a
level held until it is acknowledged. ``CONTROL`` and ``IRQ_ENABLE`` are read
by the core side as levels.

Each SRAM's clock pins hang on a buffer of their own beside them, at the
depth of the nearest leaf of the ungated ``core_clk`` tree, and arrive
ahead of the gated registers on purpose, and the clock-tree stage
delays a pin whose late arrival leads the register mean by more than 45 ps.
In the routed database of run r07 at SS, ``core_clk`` has 103.1 ps of skew
among its 6,072 registers (clock gates and SRAMs apart) about a mean
insertion of 326.6 ps, and no SRAM pin's late arrival leads that mean by more
than 43.2 ps. Measured midway between early and late, as the registers are,
the 15 SRAM clock pins lead the mean by 5.4 to 60.4 ps, and with them
included the skew is 118.5 ps, of which 15.5 ps is the SRAM clock offset.
``cfg_clk`` clocks no SRAM, and its 71.5 ps is skew among its 371 registers
alone.

.. _spec-resets:

Resets
------

Both resets are synchronous and active low, and each is timed as an input of
its own clock. ``core_rst_n`` must be held low for at least 8 core cycles and
``cfg_rst_n`` for at least 4 cfg cycles (also 8 core cycles). Shorter resets
are not supported. SRAM contents survive both resets.

.. list-table:: What each reset clears
   :header-rows: 1

   * - reset
     - clears
   * - ``core_rst_n``
     - pipeline valid bits, credits, open and armed bits, UTF-8 states,
       counters, interrupt status, BIST controller and results, table
       sequencer
   * - ``cfg_rst_n``
     - AXI4-Lite slave, ``CONTROL``, ``IRQ_ENABLE``, table registers, and the
       table sequencer, which abandons a waiting access without writing

The minimum lengths are twice the longest clearing time below.

.. list-table:: Clearing time
   :header-rows: 1

   * - state
     - cleared by
   * - valid bits of R0 to R8, credit counter, open and armed bits, UTF-8
       states, counters, interrupt status, BIST controller
     - the first core edge of ``core_rst_n``
   * - AXI4-Lite slave and configuration registers
     - the first cfg edge of ``cfg_rst_n``
   * - table sequencer under ``cfg_rst_n``
     - the first core edge at which ``cfg_rst_n`` is low
   * - levels between the domains (commands, completions, sequencer idle)
       and ``irq``
     - 2 cfg cycles (4 core cycles), because the far side must see the reset
       at one of its edges and its own level must then settle

While either reset is low, and until the table sequencer is idle, the
AXI4-Lite slave accepts no transfer. The ready outputs follow ``core_rst_n``
through a register and ``cfg_rst_n`` through logic. The register is needed
because the input delay on ``core_rst_n`` and the output delay on ``axil_*``
leave no time for a combinational path, and a transfer accepted on the first
cfg edge that samples ``core_rst_n`` low is therefore served as one caught by
the reset. A read of a core-side register (``STATUS``, ``IRQ_STATUS``,
``BIST_STATUS`` and the counters) that takes its value while ``core_rst_n`` is
low, and any other access waiting for the core side when ``core_rst_n`` falls,
completes with SLVERR, and so can a command that the core side completed in
the same cycle. A table read caught so may still have updated ``TABLE_DATA0``
to ``TABLE_DATA7``. If ``bist_mode`` stays high through ``core_rst_n``, BIST
starts again when the reset ends. A transaction in the slave when
``cfg_rst_n`` falls gets no response, and the master must be reset with it.
Chunk traffic goes on through a ``cfg_rst_n``, but checking is then disabled.

.. _spec-bist:

Memory BIST
-----------

BIST runs while ``bist_mode`` is high. Its rise disables checking, disarms
every context and clears every open bit and UTF-8 state. Chunks sampled after
the rise pass with ``unchecked``. A chunk sampled at the edge that first
samples ``bist_mode`` high counts as sampled after the rise. Chunks sampled
before it leave the pipeline before the first BIST access, each either checked
or with ``unchecked``. BIST then runs March C- with a solid background and
then a checkerboard background on three groups of macros in turn: the four
descriptor banks, then the mask and range tables, then the four presence
macros. Testing in groups keeps its SRAM power below that of full load.
March C- makes 10 operations on each word for each background. At one
operation a cycle the two backgrounds take 5,120 cycles for each of the first
two groups (256 words) and 2,560 cycles for the presence macros (128 words),
12,800 in all, and ``bist_done`` rises within 16,384 core cycles of the rise
of ``bist_mode``.

BIST raises ``bist_done`` at the end, with ``bist_fail`` high if any macro
failed, and holds both until ``bist_mode`` falls. ``BIST_STATUS`` keeps the
done bit and one fail bit for each macro until the next BIST start or
``core_rst_n``. The test completes if ``bist_mode`` is still sampled high at
the edge before the one at which ``bist_done`` rises. An earlier fall stops it
and sets none of ``bist_done``, ``BIST_STATUS.done`` and the BIST done cause
(``IRQ_STATUS`` bit 5). A ``core_rst_n`` stops BIST and clears its results,
and a ``bist_mode`` still high when that reset ends starts BIST again. The
tables must be loaded again after BIST.

.. _spec-hazards:

Hazards
-------

Wherever two requests can meet on one address or resource, the outcome is
fixed as below. Chunks of different contexts share no state, and their order
is free.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - table access and pipeline use of one macro
     - The pipeline is served. The access waits for a cycle in which the
       pipeline leaves the macro unused, and ``crd_return`` is held low as
       given in `Credits`_. Chunks sampled before the write was accepted use the old
       entry, chunks sampled after its response the new one, and chunks in
       between the whole old or the whole new entry.
   * - enum range write and enum traffic
     - ``range_a`` and ``range_b`` are written at one edge, so no chunk sees
       pairs from two versions of an entry.
   * - two table commands, or a table read and write of one entry
     - One command is served at a time, in the order accepted.
   * - AXI4-Lite access and either reset
     - No transfer is accepted while either reset is low or the sequencer is
       not idle. An access caught by ``core_rst_n`` completes as in
       `Resets`_, and a table write waiting for a slot when either reset
       falls is abandoned without a write. A transaction in the slave when
       ``cfg_rst_n`` falls gets no response.
   * - table access and BIST
     - A command accepted while BIST runs, or still waiting for a slot when
       BIST starts, completes with SLVERR and accesses nothing. A write
       committed before the start completes with OKAY, and BIST then
       overwrites the entry. A ``CONTROL`` write or table command accepted in
       the 2 core cycles before the first edge that samples ``bist_mode`` low
       is served either as during BIST or as after it.
   * - ``CONTROL`` write and BIST
     - ``check_en`` is held at 0 while BIST runs, and a write to ``CONTROL``
       then completes with OKAY and is ignored. The end of BIST is as in the
       row above.
   * - BIST start and chunks in flight
     - Chunks sampled before the rise of ``bist_mode`` leave before the first
       BIST access. Later chunks carry ``unchecked``, and no chunk uses a
       macro while BIST owns it.
   * - ``check_en`` change and chunk traffic
     - As in `Check enable`_: chunks sampled between the write's acceptance
       and its response are checked under either setting.
   * - two chunks of one context and level, at any distance
     - The later chunk sees every effect of the earlier one on the bitmaps,
       open bits and UTF-8 state, as if they were handled one at a time.
   * - the two stack writes of one ``som``
     - Levels L and L-1 are in opposite banks, and both are written in the
       same cycle.
   * - ``core_rst_n`` and chunks in flight
     - Chunks in R0 to R8 at the first edge of the reset never leave, and a
       chunk on the ingress pins at that edge is not sampled.
   * - ``cfg_rst_n`` and chunk traffic
     - Traffic and credits go on. Chunks sampled at or after the first cfg
       edge that samples ``cfg_rst_n`` low are not checked until ``check_en``
       is set again.
   * - ``core_rst_n`` and BIST
     - BIST stops and its results clear. A ``bist_mode`` still high when the
       reset ends starts BIST again.
   * - counter clear and increment in one cycle
     - The clear wins, and the chunk is not counted.
   * - counter read and increment
     - The read returns all 32 bits of the count at one core cycle between
       its acceptance and its response.
   * - ``IRQ_STATUS`` clear and event in one cycle
     - The event wins, and the bit stays set.
   * - AXI4-Lite read and write offered in one cycle
     - The write is served first, so a read of the same register returns the
       written value.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - func
     - core 889 ps, cfg 1778 ps
     - ``test_mode`` 0, ``scan_en`` 0
   * - bist
     - as func
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
   * - shift
     - both 10 ns, same edges
     - ``test_mode`` 1, ``scan_en`` 1
   * - capture
     - both 10 ns, same edges
     - ``test_mode`` 1, ``scan_en`` 0

``bist_mode`` is not held in func mode. It is captured in one register on
``core_clk`` and every user reads that register, so its input path is timed.

.. _spec-scan:

Scan
----

The block is full scan with 16 chains, balanced to within one flip-flop and
ordered by placement. Scan shifts at 100 MHz. A lockup latch is inserted
where a chain passes from one clock tree to another. Every clock gate takes
``scan_en`` on its test enable, so every flip-flop shifts. In ``test_mode``
each SRAM wrapper bypasses the macro's read data, so the registers after a
macro capture values that scan controls. ``scan_in``, ``scan_out``,
``scan_en`` and ``test_mode`` are ports of the RTL, and ``scan_out`` is tied
low until the chains are stitched after placement.

The first and last flip-flop of a chain are port registers through
``scan_in`` and ``scan_out``, so they must lie within the port window of
their clock. Each chain end is therefore an ungated flip-flop wherever the
chain holds one, because a gated branch of the tree can arrive late.

.. _spec-spares:

Spare cells
-----------

From release 1.1 the base layers carry spare cells, so that a later change
of the function can be made in the metal layers alone. Spares are
physical-only and are not in the RTL. They stand in groups of 15 cells, all
LVT cells that synthesis already uses.

.. list-table:: Spare group
   :header-rows: 1

   * - cell
     - count
     - name
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
     - ``nand2``, ``nor2``, ``inv``
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``XNOR2x2``, ``BUFx4``
     - 1 each
     - ``aoi22``, ``oai22``, ``xor2``, ``xnor2``, ``buf``
   * - ``SDFHx1`` (scan flip-flop)
     - 2
     - ``sdfh``
   * - ``ICGx1`` (clock gate)
     - 1
     - ``icg``
   * - ``TIELOx1``
     - 1
     - ``tielo``

An instance is named ``spare_<group>_<cell>_<n>`` and its group's tie net
``spare_<group>_low``. Every input of a group, clock and scan pins included,
is on the tie net and every output is open, so a spare has no timing path,
no clock load and no place in a chain, and costs only leakage.

There are 62 groups and 930 cells. 58 groups (``g0`` to ``g57``) stand on a
grid of 10 by 7 cells over the core, one at the row point nearest each cell's
centre where that point lies outside the macro halos, so that no point of a
row is more than 15 um from a group. Four more stand at the cell centroids
of the units that a control fix is most likely to touch: ``regs`` (register
block, ``u_regs`` and the ``axil_`` registers), ``egress`` (verdict merge and
egress registers), ``counters`` (``u_counters``, ``counter_value`` and
``irq_status``) and ``update`` (presence update). The groups are created
after global placement, when those centroids are known, and are legalised
with the logic. From there they keep their cells and places to the final
database, which the floorplan check holds.

The combinational spares, the tie cells and the tie nets are dont_touch, so
no repair resizes or removes them. The flip-flops and clock gates are not,
because a dont_touch register stops the clock tree builder. Their clock pins
are tied, so they are not in the tree. The scan stage, the chains and the
chain checks leave every ``spare_*`` instance out.

A change in metal alone keeps every cell, tap and fill in place and changes
only wires and vias. It reconnects spares and tie nets and routes only the
nets that it changes, with every other net held as it is. A spare flip-flop
that a change uses must be stitched into a chain through ``SI`` and ``SE``,
so the block stays full scan. Its clock comes from a leaf whose clock gate
matches the new register's enable, or from an ungated leaf with the enable
built from spare gates. A leaf behind a stream rank's gate must not be used
for a register that must clear in idle cycles, and an SRAM leaf arrives
early, so the hold of the new paths is checked on the base's parasitics
before a group is chosen.

.. _spec-power:

Power plan
----------

Clock gates (the ASAP7 integrated clock gate behind ``mcv_clock_gate``) sit at
unit level and at register-group level. Each rank of the delay line and each
unit's pipeline registers are gated by a valid bit of the rank before. One
enable register drives at most 16 gates and is replicated where more are
needed. Every register on a port path (R0 and R8 data, their valid bits and
the credit register) sits behind gates of one depth and is balanced as one
group, to hold the port registers within 5% of the period (44 ps) of their
mean clock arrival.

Operands are isolated where logic is idle for most field types. The enum
lanes load their operands only on enum and packed-enum chunks, and the UTF-8
lanes only on string chunks, so the comparators and automaton lanes do not
toggle on other chunks. The SRAM enables follow `Memories`_. In an idle cycle
(no chunk anywhere in the block) only the valid bits, the per-context state,
the clock trunk and the register block may be clocked.

.. list-table:: Workloads
   :header-rows: 1

   * - load
     - traffic
     - target for standard-cell power
   * - full
     - every chunk a string or packed-enum chunk, contexts interleaved, one
       chunk every cycle
     - reference
   * - quarter
     - the full-load chunk sequence in one cycle of four
     - at most 40% of full load
   * - idle
     - link up, tables loaded, checking enabled, no chunk
     - at most 15% of full load

Standard-cell power excludes the macros. The ratios are measured by the
project's power scripts on the final routed netlist with extracted parasitics
at the typical corner, with the activity of the bench's workload, quarter and
idle runs.

.. _spec-floorplan:

Floorplan
---------

Data flows west to east, and the macros sit in the order in which the
pipeline uses them. The outline is a rectangle about 1.5 wide by 1 high,
sized for 53% starting utilization, where utilization counts standard cells
and macros over the core area. The macro area is

   5 x 16.72 x 42 + 2 x 16.72 x 84 + 4 x 8.36 x 33.6
   = 3,511.2 + 2,809.0 + 1,123.6 = 7,443.7, about 7,444 um2.

With A the standard-cell area, the core height is
H = sqrt((A + 7,444) / (0.53 x 1.5)), rounded to the nearest even number of
rows (0.54 um), and the width is the core area over H, rounded to the nearest
placement site (0.054 um). The die adds 1.08 um on every side.

The RTL is frozen, and A is the synthesized area of the frozen RTL, 4,637.8
um2 (about 35,400 cells at ``CHECK_LANES`` 8). The core area is
(4,637.8 + 7,443.7) / 0.53 = 22,795 um2, H = 123.12 um (228 row pairs) and
W = 185.17 um, which is 53.0% utilization. The die is 187.33 by 125.28 um
(23,468 um2), and this outline is fixed. It is also a limit of the block:
the die area must not exceed 23,470 um2 (``die_area_um2``), which only the
187.33 by 125.28 um outline meets. From the freeze on, an RTL change needs a
reason from a report, a review finding or a failing test.

.. list-table:: Macro placement
   :header-rows: 1

   * - instances
     - place
     - pins face
     - reason
   * - ``g_desc[0]``, ``g_desc[1]``
     - west third, flush with the north edge, in that order from the west
     - west, east
     - first read, addressed from R0 beside the ingress strip
   * - ``g_desc[2]``, ``g_desc[3]``
     - west third, flush with the south edge, in that order from the west
     - west, east
     - as above
   * - ``g_stack[0]``, ``g_stack[1]``, ``u_mask``
     - centre, flush with the north edge
     - west, east, east
     - read at R2, update logic in the band below
   * - ``g_stack[2]``, ``g_stack[3]``
     - centre, flush with the south edge
     - west, east
     - spreads the presence power over two bump rows
   * - ``u_range_a``, ``u_range_b``
     - centre-east, flush with the south edge
     - west, east
     - each side's lanes compare against the pairs beside them
   * - standard cells: delay line, presence update, enum and UTF-8 lanes
     - central band between the macro rows
     - 
     - the stream crosses on M5 to M7 over cells only
   * - standard cells: ingress, credit, descriptor address
     - west strip
     - 
     - under 500 ps of wire after the input and credit delays
   * - standard cells: verdict merge and egress
     - east strip
     - 
     - 445 ps output delay
   * - standard cells: register block and BIST controller
     - north centre, and south between the macros
     - 
     - beside their pins

Macros are flush with the core edge, because short rows beside a macro get
no taps, and keep a halo of 2 um.

.. list-table:: Pin edges
   :header-rows: 1

   * - edge
     - ports
     - count
     - layers
   * - west
     - ``ing_*``, ``crd_return``
     - 338
     - M4, M6
   * - east
     - ``egr_*``
     - 337
     - M4, M6
   * - north
     - ``core_clk``, ``cfg_clk`` and the resets between the descriptor
       banks and the mask table, ``axil_*`` and ``irq`` east of the
       presence macros
     - 111
     - M5, M7
   * - south
     - ``scan_*``, ``test_mode``, ``bist_*``
     - 37
     - M5, M7

Signals route on M1 to M7. The power grid runs M1 and M2 rails, M5 and M6
straps, and M8 and M9 straps over the whole block, and macros connect to it
from M4 to M5. The chip provides one bump array of 50 um pitch, shared by VDD
and VSS, with the two rails alternating on neighbouring sites. Each rail thus
has a bump every 100 um along a row and column, one per 5,000 um2. Until the
chip fixes the block's position, the array is taken with its first site 25 um
from the lower-left die corner in both directions, and VDD on sites whose
row and column indices add to an even number. The IR analysis is fed only at
these sites, each over its pad footprint on the M9 straps. The frozen
outline holds 4 by 3 sites, 6 for each rail, and the M8 and M9 straps are
sized on that basis.

The static drop on each rail is at most 3% at 1.25 times full-load power,
which is 2.4% (16.8 mV at 0.7 V) at the full-load workload's power. Full load
is about 34 mW on about 0.026 mm2 (an estimate), so the margin is small and
the drop is analysed on the first placed design. SRAM power for the analysis
is 3 mW for each 256x64 or 128x64 macro and 5 mW for each 256x128 macro
accessed every cycle, and 0.1 mW for one that is disabled, scaled by the
access rate that the full-load workload measures. Every macro accessed every
cycle would draw 37 mW. These SRAM figures are estimates.

.. _spec-timing:

Timing budgets
--------------

Setup is met at SS (0.63 V, 100 C) with 5% OCV on cells and nets and 10% on
the macros, which have a typical view only. Hold is met at FF with 8 ps
uncertainty, with every external minimum delay at 0. Both corners use the
kit's one set of extraction rules. The setup uncertainty is 27 ps on
``core_clk`` and 53 ps on ``cfg_clk``. SLVT cells make up at most 32% of
instances, and LVT is used first.

.. list-table::
   :header-rows: 1

   * - path
     - external delay
     - budget inside the block
   * - ``ing_*`` to R0
     - 355 ps input
     - 889 - 355 - 27 = 507 ps, less setup
   * - credit register to ``crd_return``
     - 400 ps output
     - 889 - 400 - 27 = 462 ps
   * - R8 to ``egr_*``
     - 445 ps output
     - 889 - 445 - 27 = 417 ps
   * - ``axil_*`` inputs
     - 980 ps input on ``cfg_clk``
     - 1778 - 980 - 53 = 745 ps, less setup
   * - ``axil_*`` outputs and ``irq``
     - 980 ps output on ``cfg_clk``
     - 1778 - 980 - 53 = 745 ps
   * - ``core_rst_n``
     - 300 ps input on ``core_clk``
     - 889 - 300 - 27 = 562 ps to core registers, 889 - 300 - 53 = 536 ps
       to cfg registers, less setup
   * - ``bist_mode``
     - 300 ps input on ``core_clk``
     - 562 ps to its one register, less setup
   * - ``cfg_rst_n``
     - 300 ps input on ``cfg_clk``
     - 562 ps to core registers, 1778 - 300 - 53 = 1,425 ps to cfg
       registers, less setup
   * - ``cfg_rst_n`` to ``axil_awready``, ``axil_wready`` and
       ``axil_arready``
     - 300 ps input and 980 ps output on ``cfg_clk``
     - 1778 - 300 - 980 - 53 = 445 ps
   * - ``bist_done``, ``bist_fail``
     - 300 ps output on ``core_clk``
     - 562 ps
   * - ``core_clk`` to ``cfg_clk`` register
     - 
     - 889 - 53 = 836 ps, less setup
   * - ``cfg_clk`` to ``core_clk`` register
     - 
     - 889 - 27 = 862 ps, less setup
   * - SRAM read to register
     - 
     - 218 ps clock to output plus 10% is 240 ps, which leaves 622 ps, less
       setup, for wire and at most a 4:1 multiplexer
   * - ``scan_in``, ``scan_out`` in shift mode
     - a fifth of the 10 ns period, 2 ns each way
     - 8 ns less uncertainty

``crd_return``, ``egr_*``, ``bist_done``, ``bist_fail`` and ``irq`` are driven
directly by registers, and ``ing_*`` and ``bist_mode`` go straight to their
first registers.

.. _spec-ports-electrical:

Port drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L`` of the
LVT library, and every output is loaded with 4 fF. The constraints and the
sign-off configuration take these values from here, and a change is made here
first.
