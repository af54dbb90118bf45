r06: first full sign-off run, on the r05 database
=================================================

``signoff run signoff/mcv.toml`` ran in full on the r05 results (commit
345dbd0, judged with the configuration of commit 063755f minus its power
sources and allowances) and gave SIGNOFF FAIL. It took about 8 minutes.

.. code-block:: text

   ERROR rtl          yosys exited with 1: ... Cannot add cell `\cfg_clk_delay6758' because a
                      signal with the same name was already created
   FAIL  parasitics   6 of 44431 loaded nets have no or partial parasitics: scan_lockup_0,
                      cfg_clk_delay6758, ...
   FAIL  electrical   slew/func/SS: 20 pins over; worst _40326_/A1 0.3241 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.03879 ns, bist_active_reg/QN to u_range_b.u_macro/addr_in[6]
                      hold/func/SS: -0.003431 ns, rank_data[878]_reg/QN to u_enum.g_lane[3].operand[14]_reg/D
                      hold/func/FF: -0.001125 ns, scan_in[11] to rank_data[163]_reg/SI
   FAIL  clocks       port_skew/func/SS/core_clk: 0.05999 ns (at most 0.04445),
                      u_enum.g_lane[3].operand[15]_reg/CLK at 0.39, mean 0.33; 2 of 1463 port registers over
                      slew/func/TT: 83.829 ps (at most 60), u_bist.partial_q[54]_reg/CLK; 5 of 6443 pins over
   ERROR record       runs/signoff.csv has no row for mcv
   PASS  lock, design, bench, coverage, mutants, size, placement, grid, routing, macros, drc,
         lvs, corners, exceptions, constrained, sdc, goals

The netlist errors (rtl, structure, crossings, equiv, gatesim, power, ir) all
came from one cause: the scan stage named the lockup latch's output net like
the latch, and the tree stage named the cfg_clk delay buffers' nets like the
buffers. With those eight nets renamed in a copy of the database, the same
checks were run again (``--only rtl,structure,crossings,equiv,power,ir,gatesim``).

.. code-block:: text

   FAIL  structure    constant_output: axil_bresp[0], axil_rresp[0], egr_user[46], egr_user[47]
                      unread_input: ing_user[40] ... ing_user[47]
   PASS  crossings, equiv, rtl
   PASS  gatesim      22 of 22 items passed
   PASS  power        57.2 mW on the run test=workload, mode func, corner TT
   PASS  ir           drop/VSS: 1.0741 % (at most 2.4), fed over the 29 M9 strap pins

The constant outputs and unread inputs are the specification's: response bit 0
is 0 for OKAY and SLVERR, ``egr_user[47:46]`` are reserved, and the verdict
replaces the ingress sideband's bits 47:40. They are now listed under
``[[allow]]`` with that reason. The drop was fed over the whole length of the
M9 straps, which the specification does not allow, so ``power.sources`` now
names the bump pad footprints (``signoff/mcv.power.toml``, a copy of what the
pdn stage writes). Of the 57.2 mW, 46.9 mW is the SRAMs' own Liberty power,
which is far above the specification's SRAM figures, so the drop is
pessimistic. The project's power script on the same database, with the
extracted parasitics, gave idle 10.3% and quarter load 34.5% of full-load
standard-cell power (22.4 mW).

The setup miss has a clear cause in the clock tree. The SRAM clock pins hang
on leaves of the ungated tree and arrive before the gated registers that drive
their address and write data. A query of the routed database gave:

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock arrival at SS (ps)
     - worst setup slack into the SRAM (ps)
     - worst setup slack out of the SRAM (ps)
   * - ``u_range_b``
     - 258
     - -38.8
     - 487.8
   * - ``g_desc[1]``
     - 243
     - -9.4
     - 515.8
   * - ``g_desc[0]``
     - 310
     - -6.1
     - 446.1
   * - ``u_range_a``
     - 277
     - 9.4
     - 410.6
   * - ``g_stack[2]``
     - 351
     - 214.7
     - 224.4

Every SRAM's read paths keep over 200 ps, so the clock of an early SRAM can
move later. The tree stage now delays each SRAM clock pin that arrives more
than 45 ps before the core_clk register mean. The clock slew and port-skew
misses come from long leaf wires that placement estimates did not show (the
same pins read under 48 ps at SS after the tree). The tree now places buffers
at most 40 um apart, and the new eco stage buffers every register clock pin
that is over 50 ps at SS on the extracted wires. That stage also repairs slew,
setup and hold on the extracted parasitics and routes the touched nets again
before fill. Global-route repair now aims 25 ps above zero for setup and 20 ps
for hold, because r05 lost 34 ps and 11 ps to detailed routing.

Not run here: the record check, which needs ``runs/signoff.csv`` from a run
with ``--record``.
