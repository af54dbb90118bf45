views: hand-off views from the r07 database
============================================

The hand-off views were built by ``make views`` from the r07 database (the
routed database, SPEF and GDS of run r07, copied into a build folder of their
own) with the views script of this change, and read back by ``make
check-views``. Nothing before the views stage was run again.

.. code-block:: text

   make -o finish views check-views BUILD_DIR=<copy of r07> THREADS=4 \
     PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 FLOW_HOME=/opt/orfs/flow

``-o finish`` keeps make from rebuilding the stages behind the copied
database. The stage ran ten OpenROAD sessions at 4 threads, one for each
Liberty corner and one for each mode and corner of the SDC, and took 248 s.

Cause and fix
-------------

The r07 views wrote the Liberty models after ``set_drive 0`` on every input,
meant to remove the driving cell of the constraints. It does not remove it.
In the SS session the path from ``core_clk`` to ``egr_valid`` still began with
30.1 ps at the ``core_clk`` port, and the model counted it into every arc and
into the clock tree paths. The Liberty sessions now read the func constraints
with ``set_driving_cell`` made a no-op, so the model starts at the pin.

``write_timing_model`` also gave ``VDD`` and ``VSS`` as signal inputs without
arcs. The script turns them into supply pins at the corner's voltage, since a
chip netlist would otherwise leave two inputs of every ``mcv`` unconnected.

The r07 views held one SDC, func at SS. The views now hold every mode at SS
and FF, each written in a session of one corner. A first build wrote each
mode once with both corners loaded, so that one reference register served
both corners. With both corners loaded the func constraints gave -0.3 ps of
ingress hold at FF, and with FF alone, as sign-off reads them, +0.2 ps.

.. list-table:: Liberty models, r07 views against these
   :header-rows: 1

   * - figure
     - r07 views
     - these views
   * - ``core_clk`` to ``egr_valid`` at 2.88 fF, SS (ps)
     - 572.2
     - 544.2
   * - ``core_clk`` to ``egr_valid`` at 2.88 fF, FF (ps)
     - 327.1
     - 316.3
   * - ``core_clk`` ``max_clock_tree_path``, rise, SS / FF (ps)
     - 391.2 / 234.8
     - 363.1 / 224.1
   * - ``ing_data[0]`` hold, rise, SS / FF (ps)
     - 232.8 / 139.3
     - 209.3 / 130.7
   * - supply pins
     - signal inputs
     - ``pg_pin``
   * - SDC files
     - func at SS
     - 4 modes at SS and FF
   * - netlists
     - flow netlist with fill and taps as empty instances
     - without physical-only cells, and with them and their supplies

Readback
--------

``make check-views`` read the LEF and both Liberty models in a fresh
OpenROAD session. Its lines (38 port lines, of which three are shown):

.. code-block:: text

   specification: die 187.33 by 125.28 um, 38 ports in the interface
   specification: west edge, 338 pins on M4, M6
   specification: east edge, 337 pins on M4, M6
   specification: north edge, 111 pins on M5, M7
   specification: south edge, 37 pins on M5, M7
   PASS  lef: SIZE 187.326 BY 125.28 against the die 187.33 by 125.28 um
   PASS  lef: supply pins VDD POWER, VSS GROUND
   PASS  liberty: .../views/mcv_ss.lib, library mcv_ss, cell mcv, 38 signal ports, supply pins VDD, VSS
   PASS  liberty: .../views/mcv_ff.lib, library mcv_ff, cell mcv, 38 signal ports, supply pins VDD, VSS
   PASS  core_clk input north: lef 1 input on north (M5) at 60.780 to 60.780 um; mcv_ss input 1; mcv_ff input 1
   PASS  ing_data[255:0] input west: lef 256 input on west (M4,M6) at 5.100 to 119.868 um; mcv_ss input 256; mcv_ff input 256
   PASS  scan_out[15:0] output south: lef 16 output on south (M5) at 87.756 to 89.196 um; mcv_ss output 16; mcv_ff output 16
   PASS  lef: west edge, 338 pins on M4, M6 (specification 338)
   PASS  lef: east edge, 337 pins on M4, M6 (specification 337)
   PASS  lef: north edge, 111 pins on M5, M7 (specification 111)
   PASS  lef: south edge, 37 pins on M5 (specification 37)
   VIEWS CHECK PASS: 38 ports in the LEF and both Liberty models, outline and pin edges as specified

The check takes the ports, directions, widths and edges from the interface's
port table, and the die and the pins of each edge from the specification.
It was seen to fail twice, run with ``VIEWS_DIR`` set to a folder of
doctored copies. With ``egr_valid`` moved in a copy of the LEF from the east
edge (M4) to the north edge (M5 at x = 100.044 um), it gave:

.. code-block:: text

   FAIL  egr_valid output east: lef 1 output on north (M5) at 100.044 to 100.044 um; mcv_ss output 1; mcv_ff output 1
   FAIL  lef: east edge, 336 pins on M4, M6 (specification 337)
   FAIL  lef: north edge, 112 pins on M5, M7 (specification 111)
   VIEWS CHECK FAIL: 3 mismatches in .../bad

With the FF model cut off after its first 300,000 bytes, it gave
``FAIL liberty .../mcv_ff.lib unreadable: STA-0164`` and failed every port
line with ``mcv_ff not read`` (39 mismatches). Both runs exited with status 1.

The SDC views were read back, each in a session of its corner on the
hand-off database and SPEF, and compared with sign-off's figures of r07:

.. list-table:: Worst slack from the SDC views (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - sign-off, r07
   * - func, bist
     - +7.7
     - +17.4
     - +225.7
     - -3.4
     - the same
   * - shift
     - +4,749.8
     - +43.8
     - +4,869.1
     - -3.4
     - hold at SS +17.4, the rest the same
   * - capture
     - +4,749.8
     - +17.4
     - +4,869.1
     - -3.4
     - the same

In shift mode OpenSTA passes no rising edge through a clock gate whose test
enable is held at 1, and it left 11,085 endpoints unconstrained with the
shift view. Sign-off's 17.4 ps equals the func path into
``u_bist.partial_q[29]_reg/SI``, which has no path in that session. The
integration notes say so.

Not checked
-----------

The LEF is identical to the one of the r07 views, and the func SDC at SS to
the r07 SDC. The GDS, the SPEF and the database are copies of the r07 files.
The database and SPEF were read back for the SDC figures above, and KLayout
read the GDS (top cell ``mcv``, 187.326 by 125.28 um, with the three SRAM
cells empty, since the kit has no layout for them). Nothing more of them was
checked. Neither netlist was simulated or compared with the flow's netlist
here. The Liberty models were not compared with flat timing at a chip level,
and ``make signoff`` does not run ``check-views`` yet. The figures are those
of r07 and will change with the next routed database.
