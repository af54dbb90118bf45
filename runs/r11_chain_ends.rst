r11: scan chain ends as port registers
======================================

A clean ``make signoff`` of commit cf9ec00 was started to run the three
fixes that followed r10 through layout: the flow's port set with the
registers on ``scan_in`` and ``scan_out``, new ECO nets made after
incremental global routing started, and the ECO's hold margin (below). With
the scan ports now counted, the clock-tree stage showed the r10 miss again
before routing:

.. code-block:: text

   port registers core_clk slow: 1463, farthest 51.4 ps from the mean (u_utf8.g_group[1].u_group.map[50]_reg), 1 beyond 44.5 ps
   cts: 4 delay buffers ahead of early port registers, 0 leaves still early

The tree stage only delays early leaves, so the run could not meet the
window and was stopped. The first stop missed the stage's processes, and the
run was ended in detailed routing after its router and the ECO trial's
router had together run the machine out of memory (the kernel ended the
trial's).

Cause
-----

``map[50]_reg`` is a port register only because it is the first cell of scan
chain 7, so ``scan_in[7]`` reaches its SI pin. It sits behind the clock gate
``u_utf8.g_group[1].u_group.u_map_gate``, whose branch the tree builder
balanced late: at the tree stage (placement estimate, SS) the gate's output
arrives at 367 ps and the register's clock pin at 430.5 ps, after the gate
and two buffers of the gated subtree. The other registers of that subtree
are not port registers, so no other test sees the branch.

Fix
---

The scan stage (fba3c51) now gives each end of a chain to the nearest
ungated register of the same clock in that chain, swapping the two places,
where the chain has one. Six ends moved. Chains made only of gated rank data
keep their ends, which met the window in r10.

.. code-block:: text

   scan: u_utf8.g_group\[0\].u_group.operand_enable_reg takes the chain end from gated u_utf8.g_group\[1\].u_group.map\[50\]_reg
   scan: u_table_seq.read_select_q\[0\]_reg takes the chain end from gated u_stream.g_rank\[3\].g_word\[0\].u_gate.enable_reg
   scan: command_error_reg takes the chain end from gated rank_data\[1014\]_reg
   scan: command_ack_reg takes the chain end from gated rank_user\[240\]_reg
   scan: counter_clear\[2\]_reg takes the chain end from gated u_utf8.g_group\[3\].u_group.data_r4\[35\]_reg
   scan: counter_clear\[0\]_reg takes the chain end from gated rank_data\[1521\]_reg

.. list-table:: core_clk port registers at SS, farthest from the mean
   :header-rows: 1

   * - point
     - r11 (cf9ec00)
     - r12 (fba3c51)
   * - port registers
     - 1,463
     - 1,458
   * - clock tree, placement estimate
     - 51.4 ps (``map[50]_reg``), 1 over
     - 38.0 ps (``rank_data[79]_reg``), 0 over
   * - global route
     - not reached
     - 39.6 ps (``rank_data[3]_reg``), 0 over

The ends were first moved with a search that could take back the register
that the other end had just received, which left chain 7 with a gated head
again. That trial gave 38.0 ps as well. The committed search stops short of
the other end.

ECO trial on the r10 route database
-----------------------------------

The ECO of cf9ec00, with hold repaired to 10 ps, ran on a copy of r10's
route database outside make, at 4 threads and 6 for routing. Its first try
was ended by the kernel for want of memory while the stopped run above was
still routing. The second gave:

.. code-block:: text

   round 1, before: setup worst 16.3 ps (slow), hold worst 2.4 ps (fast), slew and capacitance violations 0, clock nets to buffer 3
   clock net clknet_1_1__leaf_u_stream.u_valid_gate.gated_clk: 5 register clock pins moved to a buffer at (150.2, 81.5)
   round 1: new, resized or moved cells 26, their nets 52, wires cleared 0
   round 1: router violations 0, wires cleared before routing 46445
   round 2, before: setup worst 14.8 ps (slow), hold worst -11.7 ps (fast), slew and capacitance violations 0, clock nets to buffer 0

The repair had raised 21 endpoints to 10 ps, but the worst hold endpoint
after routing is r10's own, now at -11.7 ps. Its capture clock runs through
the new clock-slew buffer:

.. code-block:: text

   round 1 before (r10 route)                       round 2 before (after the ECO)
   clkbuf_1_1__f_..u_valid_gate.gated_clk/Y  206.4  clkbuf_1_1__f_..u_valid_gate.gated_clk/Y  206.4
                                                    clock_slew_buffer15590/Y                  235.2
   ..g_rank[5].g_word[0].u_gate.enable_reg/CLK 213.3 ..g_rank[5].g_word[0].u_gate.enable_reg/CLK 244.6
   slack                                       18.9 slack                                     -11.7

All five registers of that leaf drive clock-gate enables and count as port
registers, so the ECO's rule of keeping port registers on the leaf left none
there and moved all five behind the buffer. In the repair the buffer's new
nets had no parasitics, and the 29 ps that the buffer and its wire add once
routed were not seen. r10's ECO placed the same buffer, and the same endpoint
ended there at -3.6 ps. Round 2 was stopped.

Fix
---

A slow leaf is now split by a copy of its driver on the driver's own input
net, which takes the half of the clock pins that lies farther from the
driver (29a8c79). No register becomes deeper in the tree, so arrivals move
only by the change in load. Leaving a leaf of port registers alone was
tried first (309a66a), but on r12's route that leaf reads 59.3 ps at TT in
the project's own analysis with the kit's TT Liberty and the flow's
extraction, against the 60 ps limit.
