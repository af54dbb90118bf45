Power and IR reports of the r07 database
========================================

``make power`` and ``make ir`` measured the routed r07 database (built at
commit ade9f1a) at TT (0.7 V, 25 C) with its extracted parasitics and the
gate-level activity of the bench's own workload, quarter, idle and bist runs
on the netlist written from that database. The database, SPEF, netlist,
reports and power folder were copied from /var/cache/mcv-r07 into
/var/cache/mcv-h2/mcv, and the commands ran in an export of commit 8fbac54
with the new scripts copied in, so the testbench was that of the commit:

.. code-block:: text

   make -o finish power BUILD_DIR=/var/cache/mcv-h2/mcv
   make -o finish ir BUILD_DIR=/var/cache/mcv-h2/mcv

``-o finish`` keeps make from running the flow again, because the copy holds
no stage stamps. ``make power`` took 2.7 minutes (the simulator was already
built for this netlist) and ``make ir`` 4.6 minutes, both at 4 threads.

Standard-cell power
-------------------

Every pin of the design took its activity from the trace of each run.

.. code-block:: text

   run                    window ns  cells mW  SRAM mW  Liberty  annotated  unannotated
   workload        1766.0 to 3148.4    23.765     9.92    46.83     159527            0
   quarter         1766.0 to 7268.9     8.119     3.32    46.82     159527            0
   idle            1912.7 to 4579.7     2.351     1.10    46.81     159527            0
   bist           3452.0 to 14842.3     7.117    13.80    46.86     159527            0

   target                                     figure    limit  result
   idle / full load                             9.9%      15%  PASS
   quarter / full load                         34.2%      40%  PASS
   BIST peak / full load, cells and SRAM       62.1%     100%  PASS
   SRAM enables in the idle window                 0        0  PASS

The ratios equal those of the sign-off run r07. The split by class shows
that the idle power is almost all clock: the clock tree and the clock gates
draw 1.85 of the 2.35 mW, and the combinational cells less than 1 uW of
internal and switching power.

.. list-table:: Standard-cell power by class (mW)
   :header-rows: 1

   * - class
     - workload
     - quarter
     - idle
     - bist
   * - clock network
     - 7.686
     - 3.298
     - 1.777
     - 2.484
   * - clock gates
     - 0.275
     - 0.181
     - 0.074
     - 0.104
   * - registers
     - 8.738
     - 2.598
     - 0.423
     - 1.032
   * - combinational
     - 7.003
     - 1.976
     - 0.000
     - 3.415
   * - leakage
     - 0.063
     - 0.066
     - 0.077
     - 0.075
   * - total
     - 23.765
     - 8.119
     - 2.351
     - 7.117

Units are found from the netlist's names. Of the 46,867 standard cells,
6,871 carry their unit in their name (``u_stream``, ``u_enum``, or a
register named after a unit's port such as ``rank_data``), and 35,584 others
take the unit of the named cells that they drive, or else of those that drive
them, where these lie in one unit. The 75 clock buffers that serve several
units are counted as the clock trunk, and 4,337 cells that serve several
units stay unassigned.

.. list-table:: Standard-cell power by unit (mW)
   :header-rows: 1

   * - unit
     - workload
     - quarter
     - idle
     - bist
   * - stream ranks
     - 14.873
     - 4.167
     - 0.264
     - 0.392
   * - classifier
     - 0.208
     - 0.086
     - 0.002
     - 0.011
   * - presence
     - 0.722
     - 0.322
     - 0.271
     - 1.230
   * - enum checker
     - 2.771
     - 0.790
     - 0.056
     - 0.083
   * - UTF-8 checker
     - 1.921
     - 0.537
     - 0.055
     - 0.059
   * - counters and registers
     - 0.769
     - 0.687
     - 0.641
     - 0.659
   * - BIST
     - 0.022
     - 0.016
     - 0.004
     - 0.433
   * - SRAM wrappers
     - 0.224
     - 0.136
     - 0.083
     - 1.784
   * - clock trunk
     - 1.104
     - 1.019
     - 0.968
     - 0.969
   * - unassigned
     - 1.153
     - 0.361
     - 0.007
     - 1.491

The stream ranks draw 63% of the full-load power. In the idle window the
clock trunk (0.97 mW) and the counters and registers (0.64 mW) draw most of
what remains.

SRAM estimate
-------------

SRAM power is an estimate: the specification's per-macro figures (3 mW for a
256x64 or 128x64 macro and 5 mW for a 256x128 macro accessed in every cycle,
0.1 mW disabled) scaled by the share of cycles in which each macro is enabled
in the run's window. The idle column counts enabled cycles, which the idle
rule requires to be zero.

.. code-block:: text

   macro                       master                 full    mW  quarter    mW  idle    mW   BIST    mW
   g_desc[0].u_desc.u_macro    fakeram_256x64         2.1%  0.16     0.5%  0.11     0  0.10   0.0%  0.10
   g_desc[1].u_desc.u_macro    fakeram_256x64        21.0%  0.71     5.3%  0.25     0  0.10   0.0%  0.10
   g_desc[2].u_desc.u_macro    fakeram_256x64        57.2%  1.76    14.4%  0.52     0  0.10   0.0%  0.10
   g_desc[3].u_desc.u_macro    fakeram_256x64        19.2%  0.66     4.8%  0.24     0  0.10   0.0%  0.10
   g_stack[0].u_stack.u_macro  fakeregfile_128x64     9.5%  0.37     2.6%  0.17     0  0.10   0.0%  0.10
   g_stack[1].u_stack.u_macro  fakeregfile_128x64     1.0%  0.13     0.3%  0.11     0  0.10   0.0%  0.10
   g_stack[2].u_stack.u_macro  fakeregfile_128x64     0.0%  0.10     0.0%  0.10     0  0.10   0.0%  0.10
   g_stack[3].u_stack.u_macro  fakeregfile_128x64     0.0%  0.10     0.0%  0.10     0  0.10   0.0%  0.10
   u_mask.u_macro              fakeram_256x64         1.0%  0.13     0.3%  0.11     0  0.10 100.0%  3.00
   u_range_a.u_macro           fakeram_256x128       57.2%  2.90    14.4%  0.80     0  0.10 100.0%  5.00
   u_range_b.u_macro           fakeram_256x128       57.2%  2.90    14.4%  0.80     0  0.10 100.0%  5.00
   total                                                    9.92           3.32     0  1.10        13.80

The idle rule was seen to fail once on a doctored copy of the idle trace, in
which ``ce_in`` of ``u_mask.u_macro`` was held high from 3,000 to 3,002 ns,
inside the window. The script counts the enables in a given trace with
``--idle-trace``:

.. code-block:: text

   $ python3 scripts/power_ratios.py --idle-trace .../idle_forced.vcd
   u_mask.u_macro enabled in 2 cycles
   POWER FAIL: 2 SRAM enables in .../idle_forced.vcd          (exit code 1)
   $ python3 scripts/power_ratios.py --idle-trace .../power/final/idle.vcd
   POWER PASS: no SRAM enable in .../power/final/idle.vcd     (exit code 0)

Static IR drop
--------------

The grid was analysed for each rail and load with OpenROAD's
``analyze_power_grid``, fed only at the 42 VDD and 42 VSS points of
``signoff/mcv.power.toml`` (1.6 um squares on the M9 straps under the 6 VDD
and 6 VSS bump pads of 16 um), and with each SRAM at its estimate for that
load. M8, V8 and M9 had the resistance that ``set_flow_rc`` gives them.

.. code-block:: text

   case       cells mW  SRAM mW  total mW  net   drop mV       %  limit  result
   idle          2.351    1.100     3.451  VDD      3.66    0.52    2.4  PASS
   idle          2.351    1.100     3.451  VSS      3.80    0.54    2.4  PASS
   quarter       8.119    3.321    11.440  VDD      4.12    0.59    2.4  PASS
   quarter       8.119    3.321    11.440  VSS      4.61    0.66    2.4  PASS
   full         23.765    9.920    33.684  VDD      7.67    1.10    2.4  PASS
   full         23.765    9.920    33.684  VSS     10.78    1.54    2.4  PASS
   full_125     29.706   12.400    42.106  VDD      9.58    1.37    3.0  PASS
   full_125     29.706   12.400    42.106  VSS     13.48    1.93    3.0  PASS

   idle      VDD  3.66 mV at (84.2, 99.1) on M1
   idle      VSS  3.80 mV at (84.2, 98.8) on M1
   quarter   VDD  4.12 mV at (160.6, 22.4) on M1
   quarter   VSS  4.61 mV at (4.3, 98.3) on M1
   full      VDD  7.67 mV at (4.3, 98.5) on M1
   full      VSS  10.78 mV at (4.3, 98.3) on M1
   full_125  VDD  9.58 mV at (4.3, 98.5) on M1
   full_125  VSS  13.48 mV at (4.3, 98.3) on M1

At 1.25 times full-load power the worse rail, VSS, drops 1.93% against the
specification's 3%, and both rails' drops are 1.25 times those of the full
case, as the script requires to 1%. Under load the worst pin lies on the M1
rail in the ingress strip west of descriptor bank 0, about 31 um from the
nearest VSS bump centre and 34 um from the nearest VDD bump centre. In the
idle case it lies in the channel between ``u_mask`` and ``g_stack[0]``. The
drop is the solver's worst node, taken from its metrics (the printed report
has three digits), and the location is the worst cell pin of its voltage
file. In every case the two agree to 0.01 mV.

.. list-table:: Grid on VDD (database)
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - straps
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - 228 each
   * - M5
     - vertical
     - 0.120
     - 5.40
     - 35
   * - M6
     - horizontal
     - 0.288
     - 5.40
     - 23
   * - M7
     - vertical
     - 0.544
     - 12.50
     - 15
   * - M8
     - horizontal
     - 1.600
     - 6.25
     - 20
   * - M9
     - vertical
     - 1.600
     - 6.25
     - 30

.. code-block:: text

   cut   cut size nm    cuts per via           cut pitch nm    vias
   V1    18 x 18        1 x 220 to 1 x 3313    36               765
   V2    18 x 18        1 x 1, 1 x 3           36              4863
   V3    18 x 24        1 x 1, 1 x 2           52              4863
   V4    24 x 24        1 x 1, 1 x 2           58              6694
   V5    24 x 288       1 x 2                  58               805
   V6    32 x 32        4 x 7                  78               345
   V7    32 x 32        21 x 7                 78               300
   V8    40 x 40        14 x 14                114              600

.. figure:: ir_full.png

   Static drop at full load, VDD above and VSS below, on one scale from
   0 mV (blue) to 10.78 mV (red), 3 pixels per um. Grey areas hold no cell
   pin (the macros), white squares are the feed points and a black cross
   marks the worst pin of each rail. Drawn by ``scripts/ir_picture.py``
   from ``make ir``.

The script's limits were seen to fail once on a doctored copy of its inputs,
in which every full-load SRAM estimate was multiplied by 20 (198 mW in all),
by running ``scripts/ir_workloads.tcl`` with ``BUILD_DIR`` set to that copy:

.. code-block:: text

   full         23.765  198.394   222.159  VDD     40.03    5.72    2.4  FAIL
   full         23.765  198.394   222.159  VSS     61.79    8.83    2.4  FAIL
   full_125     29.706  247.993   277.698  VDD     50.04    7.15    3.0  FAIL
   full_125     29.706  247.993   277.698  VSS     77.24   11.03    3.0  FAIL
   IR FAIL: full VDD, full VSS, full_125 VDD, full_125 VSS over the limit   (exit code 1)

Notes
-----

The sign-off's own IR analysis, with the kit SRAM Liberty's 46.9 mW and its
2.4% limit, stays the sign-off figure (2.00% on VSS in r07) and was not run
here. The 1.25 times case adds a quarter of each cell's own power and scales
each SRAM estimate, and the script checks that both rails' drops scale by
1.25. The unit split is only as fine as the names and the connections allow:
the 4,337 unassigned cells (1.15 mW at full load) are synthesis logic and
buffers on nets that reach several units, such as the rank data that feeds
the next rank and the enum and UTF-8 lanes. ``make signoff`` was not run.
``make ir-placed``, whose activity step now traces three runs, was run once
on the r07 placement and gave r03's 4.59 and 5.91 mV again.
