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
the bench's time. The bench stays at its eleven runs, and the draws on it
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
