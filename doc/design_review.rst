Gunnera-MCV design review
=========================

Each row is a case in which the architecture failed, with its fix and the
bench run, or the flow or sign-off report, that covers it. Rows DR1 to DR12
are faults of the plan, rows S1 to S5 faults of the spare-cell plan of
release 1.1, and rows R1 to R4 faults of the specification. Every
fix is part of the specification, and no requirement was eased.

A bench test named as passing passed on the RTL in ``signoff run --only
bench`` at commit 6173170 and again in the full sign-off of run r14, the
clean ``make signoff`` of commit 75e83fc. In r14 the sign-off's gate-level
simulation ran every
bench test, twelve runs including the memory-fault run, on the synthesized
netlist and on the final routed netlist, each from three random initial
states and from all ones, and every run passed. It uses functional cell
models, so it shows no timing. The same sign-off proved the final netlist
equal to the RTL and to the synthesized netlist (outputs, register next
states, clocks, resets and macro inputs), with ``scan_en`` and ``test_mode``
at 0. "Both netlists" below means these two gate-level runs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Ten register ranks between the pins gave a latency of 10 core cycles,
       against at most 9, because edges had been counted instead of ranks.
     - high
     - Nine ranks, R0 to R8, with the verdict merged at the input of the
       egress register and the counters one cycle behind it. Latency is the
       number of ranks from pin to pin.
     - ``workload`` (``latency_cycles`` = 9), passes on the RTL and both
       netlists (run r14). The bench fails a chunk that does not leave
       exactly 9 cycles after it entered, and the final netlist gives 9 from
       every initial state.
   * - DR2
     - Presence forwarding matched on the chunk's level, while a ``som`` at
       L reads L-1 and writes L-1 and L. A required field at level 0 followed
       by a ``som`` at level 1 read a stale word, and every later ``eom`` at
       level 0 flagged a false missing field.
     - high
     - The read address is compared with every held write address, two for
       a ``som``, and the newest match is taken.
     - ``errors``, passes on the RTL and both netlists (run r14)
   * - DR3
     - After BIST the tables and the presence stack held test patterns, and
       checking resumed against them at once.
     - high
     - A check-enable bit, cleared by reset and by BIST start and set by
       software after reloading. BIST start also clears every open bit and
       UTF-8 state, and a context is checked again from its next level-0
       ``som``.
     - ``bist``, passes on the RTL and both netlists (run r14)
   * - DR4
     - A table write waiting for a slot lived on the core side, which only
       ``core_rst_n`` reset. A minimum ``cfg_rst_n`` ended before the write
       committed, which then wrote stale data or completed the next command
       early.
     - high
     - Either reset resets the table sequencer, which abandons a waiting
       access. The slave accepts nothing until the sequencer is idle.
     - ``reset_cfg``, ``reset_core``, ``reset_both`` (a reset at every
       core-cycle offset of a table write under full load), pass on the RTL
       and both netlists (run r14)
   * - DR5
     - Counters and causes on ``cfg_clk`` missed errors that were high for
       one core cycle between two cfg edges, and a one-cycle command was seen
       on two core edges.
     - medium
     - Counters, sticky causes and interrupt status live on ``core_clk`` and
       are read as levels. Commands and completions between the domains are
       levels held until acknowledged.
     - ``errors``, passes on the RTL and both netlists, and sign-off's
       crossings check passes with the two clocks related and timed
       together (run r14)
   * - DR6
     - With 4 lanes, words 4 to 7 of a packed-enum chunk went unchecked, a
       half-kept word was neither checked nor flagged, and the parser could
       not learn the lane count.
     - medium
     - A packed-enum chunk carries at most ``CHECK_LANES`` words and a kept
       byte count that is a multiple of 4, else it is a framing error.
       ``CHECK_LANES`` is readable in ``CAPABILITY``.
     - ``errors``, passes on the RTL and both netlists (run r14), at
       ``CHECK_LANES`` 8. Every recorded run is at 8 lanes, where no chunk
       can carry more words than lanes, so that case is not exercised.
   * - DR7
     - Framing checks at R2 read open bits set at R5, so a field right after
       its ``som``, or a ``som`` right after an ``eom`` at the same level, was
       flagged.
     - medium
     - The open bits and every check that reads them sit in the presence
       unit's R5 loop. The classifier checks only rules that depend on the
       chunk alone.
     - ``errors``, passes on the RTL and both netlists (run r14)
   * - DR8
     - An enum entry spans both range macros, and a command wrote only one.
       Between the two commits a live enum held a mixed entry and flagged
       valid values.
     - medium
     - Eight data words, and both range macros written in one slot by one
       command.
     - ``table_live``, passes on the RTL and both netlists (run r14). Hold
       on this write path (``command_wdata[110]_reg`` to ``u_range_a`` write
       data), which the gate-level runs cannot show, missed by 3.4 ps at FF
       in r07 and holds by +26.4 ps at FF in r14, where the worst hold into
       the ``u_range_a`` write data is +20.5 ps.
   * - DR9
     - Port registers at different gating depths on edges about 200 um apart
       could not meet the port-register window of 5% of the period (44 ps).
     - medium
     - Every register on a port path sits behind gates of one depth and is
       balanced as one group.
     - post-CTS clock arrival report at SS and FF, and sign-off's
       ``port_skew_ns`` on the routed design. In r10, 46.3 ps at SS against
       44.45 ps on 1 of 1,463 port registers (the first cell of scan chain
       7, behind a clock gate). Each chain end is now an ungated register
       where the chain has one, and r14 is within the window at SS
       (30.0 ps), TT (20.4 ps) and FF (14.7 ps)
   * - DR10
     - At about 1.3 W/mm2 the grid is near the 2.4% limit, and the presence
       macros clustered on one edge reached 2.7 to 4.7 W/mm2 locally.
     - medium
     - Bumps feed the M9 straps at their pad footprint, the presence banks
       are split between the north and south edges, and IR is analysed on the
       first placed design before the outline is frozen.
     - IR analysis of the placed design with bump sources, 0.66% VDD and 0.84% VSS against 2.4% (run r03); sign-off's drop on the routed design fed at the 42 pad-footprint points of each rail, 1.85% VDD and 1.99% VSS, passes (run r14)
   * - DR11
     - BIST on all 11 macros at once drew about 2.5 times the full-load SRAM
       power, above the power at which the grid is signed off.
     - medium
     - BIST tests three groups of macros in turn, keeping its SRAM power
       below full load.
     - ``bist`` passes on the RTL and both netlists (run r14). BIST
       standard-cell and SRAM power is 63.8% of full load (project power
       script, run r14).
   * - DR12
     - ``enum_values_per_cycle`` over the mixed workload reported the traffic
       mix, not the checker's capacity.
     - low
     - The figure is counted over a phase of back-to-back packed-enum
       chunks.
     - ``workload`` (``enum_values_per_cycle`` = 8), passes on the RTL and
       both netlists (run r14)
   * - S1
     - A spare plain flip-flop (``DFFHQN``) would be swapped and stitched by
       the scan stage like any register, and a dont_touch spare flip-flop
       stops the clock tree builder (ODB-0370).
     - high
     - Spare flip-flops are ``SDFHx1`` and are not dont_touch. The scan
       stage, the chains and the chain checks leave ``spare_*`` out by name,
       and the tied clock pins keep them out of the tree.
     - the clean release runs r16, r19 (r20 repeating r19) and r26, and the
       floorplan check's spare and chain counts on their scan and final
       databases
   * - S2
     - A metal-only fix adds no buffer, and a route of every net from its
       guides moved slack by up to 11 ps (r10, r14), so the +8.7 ps of hold
       at FF of r14 would fail after such a fix.
     - high
     - The ECO routes only the nets that a round changes and holds every
       other net's wiring, and release 1.1 is closed with at least 11 ps of
       setup at SS and of hold at FF.
     - the ECO's held-net route and the margins of r16 (+20.5 ps setup at SS, +12.9 ps hold at FF) and of release 1.1, r19 (+21.0 and +13.0 ps) and of release 1.2, r26 (+16.0 and +13.1 ps); r19's first round moved untouched setup paths by up to 13.1 ps, r26's rounds by up to 6.5 and 12.6 ps
   * - S3
     - A spare flip-flop used on the nearest leaf can sit behind a stream
       rank's clock gate and miss a register write's clear in idle cycles,
       or on an early SRAM leaf and add hold demand.
     - medium
     - The specification's rule for using a spare flip-flop: a leaf whose
       gate matches the new register's enable, or an ungated leaf with the
       enable built from spares, with hold checked on the base's parasitics
       before a group is chosen.
     - the rule in the specification (Spare cells), and the bench and the
       hold of the new paths in the release that makes the first fix
   * - S4
     - A plain spare flip-flop can never join a chain, so a fix that uses
       one leaves the block short of full scan.
     - medium
     - Spare flip-flops are scan flip-flops (``SDFHx1``), stitched into a
       chain through ``SI`` and ``SE`` when a fix uses them.
     - the spare masters held by the floorplan check, and the scan shift
       check through a stitched spare in the release that makes the first
       fix
   * - S5
     - Groups fixed before global placement cannot know where the units
       land, so the extra groups would miss the units they serve.
     - low
     - Groups are created after global placement, at the centroids of the
       units' cells found by instance name.
     - the floorplan check's places of the four unit groups (within 5 um
       of the row point nearest each unit's centroid), r16 and r19
   * - R1
     - ``bist_mode`` was held by case analysis in func as well as bist, so
       its path into the block was never timed.
     - medium
     - ``bist_mode`` is not held in func. It has an input delay and is
       captured in one register whose output feeds every user.
     - func-mode timing of the ``bist_mode`` input register. ``signoff run
       --early`` finds it constrained at placement, and on the routed design
       its setup at SS and hold at every corner are met, with every input
       constrained (sign-off, run r14).
   * - R2
     - Enum bounds had no stated signedness and no encoding for an unused
       pair, so the model and the RTL could differ.
     - medium
     - Bounds are signed 32-bit and inclusive. A pair with lo greater than
       hi admits nothing.
     - ``errors``, passes on the RTL and both netlists (run r14)
   * - R3
     - The effect of a framing error on the level state was not stated.
     - medium
     - A ``som`` always reloads its level and closes deeper levels, and an
       ``eom`` closes its own and deeper levels, even when the chunk is
       flagged.
     - ``errors``, passes on the RTL and both netlists (run r14)
   * - R4
     - The grid plan gave each rail its own 50 um bump array, twice the bumps
       that the chip provides, so the IR analysis was optimistic.
     - high
     - One shared 50 um array with VDD and VSS alternating. IR analysis is
       fed only there, and the straps are sized on that basis before the
       outline is frozen.
     - IR analysis fed only at the shared bump array, run r03 on the placed design and sign-off's IR check on the routed design (run r14), both pass

Sign-off of run r10 left three misses open: hold by 3.6 ps at FF on a scan
shift path into ``u_stream.g_rank[5].g_word[0].u_gate.enable_reg/SI``,
which no row of this review concerns, the port register of DR9, and two
unrouted nets from the ECO stage. All three are met in r14, whose sign-off
gives SIGNOFF PASS with nothing pending. The figures of DR10 and R4 from
the placed design are from r03, and every other figure of this review is
from r14.
