Memory BIST on the final netlist
================================

Memory BIST runs March C- with a solid and then a checkerboard background on
three groups of macros in turn: the four descriptor banks, then the mask and
range tables, then the four presence macros. ``scripts/bist_gate.sh`` (``make
bist-gate``) runs it on the final netlist in Icarus 13.0, once as built and
once with a stuck bit forced on one macro's read data. The standard cells are
modelled from the kit's Liberty functions (``scripts/cell_models.tcl``), and
the clock gate and the three SRAM types from ``sim/``. The simulation has no
delays, and core_clk runs at 10 ns. The testbench reads ``BIST_STATUS`` and
``STATUS`` over AXI4-Lite after ``bist_done`` and counts the reads and writes
at every macro's enable pins while ``bist_mode`` is high.

The run below is on the r07 final netlist, built at commit ade9f1a. Both runs
passed, and the script took 44 s with compilation.

.. code-block:: text

   run pass: no fault forced
   BIST done after 12805 core cycles, bist_fail 0
   BIST_STATUS 00010000, STATUS 0000000c
   group 1 done: 4 macros, cycles 3 to 5122 after bist_mode rose, 5120 operations each, pass
   group 2 done: 3 macros, cycles 5123 to 10242 after bist_mode rose, 5120 operations each, pass
   group 3 done: 4 macros, cycles 10243 to 12802 after bist_mode rose, 2560 operations each, pass
   PASS  pass: bist_fail 0, all 3 groups pass, after 12805 cycles
   run fault: u_range_a.u_macro rd_out[100] stuck at 1
   BIST done after 12805 core cycles, bist_fail 1
   BIST_STATUS 00010020, STATUS 0000001c
   group 1 done: 4 macros, cycles 3 to 5122 after bist_mode rose, 5120 operations each, pass
   group 2 u_range_a: fail bit set
   group 2 done: 3 macros, cycles 5123 to 10242 after bist_mode rose, 5120 operations each, FAIL
   group 3 done: 4 macros, cycles 10243 to 12802 after bist_mode rose, 2560 operations each, pass
   PASS  fault: bist_fail 1, group 2 fails on u_range_a alone, after 12805 cycles
   BIST GATE PASS

Every macro saw exactly 10 operations a word on each background, half of them
reads, and the groups ran in the specified order without overlap. BIST ended
12,805 cycles after the rise of ``bist_mode``, within the specification's
16,384. In the faulted run, ``bist_fail`` and ``STATUS`` bit 4 were set and
``BIST_STATUS`` held the fail bit of ``range_a`` (bit 5) alone. In both runs
``bist_done`` and ``bist_fail`` fell with ``bist_mode``, and ``BIST_STATUS``
kept its value.

The first attempt started every register unknown, as the four-state reset
check does. Group 1 then stopped after its solid background, and every enable
was unknown from there on. The checkerboard register of the BIST engine has no
reset and is loaded with 0 when BIST starts. Its gate logic gives 0 for either
old value but passes an unknown one on, so the register stayed unknown from
the first cycle. The script now starts every register from a random value, as
the sign-off's gate simulation does. Copies started from all zeros and from
all ones gave the same lines as above.

Each outcome was seen to fail once, in copies of the script and testbench.
With the force left out, the faulted run ended ``BIST GATE FAIL: run fault``
(``bist_fail 0``, ``BIST_STATUS 00010000``). With the fault expected on
``range_b``, it ended the same way on the fail bits. With a netlist path that
does not exist, the script stopped at once. Each exited with 1.

Bench runs and mutants
----------------------

One bench run (``+test=forced``) was written for the mutants that the
``--seed 4`` draw leaves. It forced a stuck read-data bit on each macro in
turn under BIST, and deposited every counter two counts below bit 24 and then
near saturation. On the RTL, in a scratch build, every macro's fault set
``bist_fail`` and its own fail bit alone, and every counter carried into bit
24 and saturated. The run was not added to the bench, because the sign-off
refuses a bench that names signals inside the design, and the mutant
simulation, which runs on a flattened netlist, cannot build it:

.. code-block:: text

   FAIL  design       fail bench/inside: 30 places where the bench reaches inside the design
   ERROR mutants      the bench does not build: %Error: tb/mcv_tb.sv:1783:14: Can't find
                      definition of 'u_counters' in dotted scope/variable: 'dut.u_counters'

The netlists of the gate simulation hold none of those names either. The
register interface only clears a counter, and nothing at the ports can corrupt
a macro's read data in BIST mode, so no bench run can reach these paths within
the bench's time. The bench stayed at its eleven runs, and the draws on it
(``signoff run --only lock,design,bench,coverage,mutants``) gave:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - verdict
   * - default
     - 30 of 30 caught (100%, at least 85)
     - 20 of 20 caught
     - pass
   * - ``--seed 4``
     - 25 of 30 caught (83.3%, at least 85)
     - 20 of 20 caught
     - fail

The five survivors of ``--seed 4`` are the OR of the fail bit of
``presence_even`` into ``bist_fail``, the compare enable of ``presence_even``,
bit 36 of the ``range_b`` comparison, bit 24 of the utf8 counter and the
capture flag of the table sequencer. The first four need a memory fault or
2^24 chunks. The last also captures table read data after a write, but
``TABLE_DATA0`` to ``TABLE_DATA7`` load that data only on a read command,
which captures again first, so no port shows it.

Not run: ``make bist-gate`` itself, which rebuilds through the finish stage,
and the script on a fresh ``build/mcv/final.v``. The BIST lines above carry no
timing, and BIST mode timing is left to the sign-off.

Memory faults in the bench
--------------------------

The three SRAM models in ``sim/`` now take a stuck read-data bit from the
testbench package ``mcv_fault_pkg``: an enable, the macro (numbered as the
fail bits of ``BIST_STATUS``), the bit and its value. Each model finds its own
number from its instance path once at time 0, so the same model serves the
RTL and both netlists. With the enable low they behave as before, with the
same pins and one-cycle read. The sign-off now uses them for all three macro
types. For the two fakeram types it used the kit's model with corrected writes
until now, which differs from these only in clearing the whole array on an
unknown address or write enable, a case that two-state Verilator never has.
The models include the package themselves, because ``scan_shift.sh``,
``reset_4state.sh``, ``bist_gate.sh`` and the power script compile
``sim/*.v`` without listing it.

The twelfth bench run, ``+test=memory_fault``, loads no table and sends no
chunk. It runs BIST four times through ``bist_mode`` and the registers, with
the faults below, and checks ``bist_done`` within 16,384 cycles, ``bist_fail``,
``STATUS``, the exact fail bits in ``BIST_STATUS``, that both outputs hold
until ``bist_mode`` falls and then fall, and that ``BIST_STATUS`` keeps its
value after the fall and clears at the next BIST start. On the RTL it took
0.9 s of the bench's 4.8 s.

.. list-table::
   :header-rows: 1

   * - BIST group
     - fault
     - ``BIST_STATUS``
   * - 1, descriptor banks
     - bank 1, bit 5 stuck at 1
     - ``00010002``
   * - 2, mask and range tables
     - ``range_b``, bit 36 stuck at 0
     - ``00010040``
   * - 3, presence stack
     - ``presence_even``, bit 63 stuck at 1
     - ``00010080``
   * - none
     - no fault
     - ``00010000``

Every BIST ended 12,805 cycles after the rise of ``bist_mode``. The draws, on
the working tree at commit 8fbac54 with these changes, gave:

.. list-table::
   :header-rows: 1

   * - draw
     - eleven runs
     - twelve runs
   * - default
     - 30 of 30, control 20 of 20, pass
     - 30 of 30, control 20 of 20, pass
   * - ``--seed 4``
     - 25 of 30, control 20 of 20, fail
     - 28 of 30, control 20 of 20, pass

.. code-block:: text

   PASS  bench        16 of 16 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 233 s
           note: survivor 10 (all): rtl/mcv_table_seq.sv:109: the value after 'ack_q <= 1'b1;' stuck at 1 in 'end else if (access) begin', in the logic of u_table_seq.capture_q
           note: survivor 11 (all): rtl/mcv_counters.sv:57: bit 24 of 'value + {31'b0, ~saturated}' stuck at 0 in 'value <= '0;', in the logic of u_counters.g_counter[3].value (Yosys's $mux, pin A, bit 24 of 32)

The memory fault run catches the OR of the ``presence_even`` fail bit into
``bist_fail``, the compare enable of ``presence_even`` and bit 36 of the
``range_b`` comparison. The capture flag of the table sequencer and bit 24 of
the UTF-8 counter still survive, for the reasons given above. Coverage is 664
of 664 lines and 263 of 266 branches in both runs.

The gate simulation (``signoff run --only gatesim``) was run on the r07
synthesized netlist and final database, and passed 24 of 24 items, every run
from three random starts and from all ones. Its first attempt failed on
``memory_fault`` alone, because the sign-off's flattening prefixes each macro
instance (``u_g_desc[0].u_desc.u_macro``) and the package then matched no
macro:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 262 s
           fail synth/test=memory_fault: fails from seed1, seed2, seed3, ones: BENCH FAIL: too many mismatches (cycle 27625, 8 mismatches), after: BIST done at cycle 14605, fail 0
           fail final/test=memory_fault: fails from seed1, seed2, seed3, ones: BENCH FAIL: too many mismatches (cycle 27625, 8 mismatches), after: BIST done at cycle 14605, fail 0

The package now matches the name without its leading separator. After the
change, ``scan_shift.sh``, ``reset_4state.sh`` and ``bist_gate.sh`` passed on
the r07 ``final.v`` as before. A copy of ``tests/bist_gate_tb.v`` that set the
fault through the package instead of a force gave ``BIST_STATUS 00010020`` for
``range_a`` bit 100 and ``00010080`` for ``presence_even`` bit 63 on that
netlist in Icarus.

The new checks were seen to fail in two scratch copies of the testbench. With
the ``range_b`` fault sent to ``presence_even`` while ``range_b`` was
expected, the run ended ``BENCH FAIL: mismatches seen`` on ``BIST_STATUS reads
00010080, expected fail bits 040``. With the enable left low, it ended
``BENCH FAIL: too many mismatches`` from ``bist_fail 0, expected 1``.

Not run: the power script on the changed models (only a Verilator lint of its
source list), ``make bist-gate``, the gate simulation on a fresh build, and
the sign-off's macros check, which compares each model's pins with its LEF
and Liberty.
