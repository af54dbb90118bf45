Clock skew and insertion of r07, with the SRAM clocks apart
===========================================================

``make clock-skew`` (``scripts/clock_skew.tcl``) ran at 2 threads on a copy
of the final database and SPEF of run r07 (commit ade9f1a). It times the
block in func mode at SS, TT and FF with 5% OCV, every corner on the one
extracted SPEF, and takes each clock arrival midway between the early and
the late arrival, as the flow's design figures do. Registers and SRAM clock
pins are counted apart, and clock gates are left out. It took about 70 s.

.. code-block:: text

   clock     corner registers   mean    min    max   skew SRAM pins earliest  latest        from mean with SRAMs  added
   core_clk  SS          6072  326.6  281.6  384.7  103.1        15    266.1   321.2    -60.4 to -5.4      118.5   15.5
   core_clk  TT          6072  243.0  207.9  286.7   78.8        15    196.7   249.4    -46.4 to +6.4       90.1   11.3
   core_clk  FF          6072  196.1  166.6  231.3   64.7        15    156.1   214.0   -40.0 to +17.9       75.3   10.6
   cfg_clk   SS           371  327.6  298.6  370.1   71.5         0        -       -                -       71.5    0.0
   cfg_clk   TT           371  246.1  220.7  286.1   65.4         0        -       -                -       65.4    0.0
   cfg_clk   FF           371  198.2  174.4  237.2   62.7         0        -       -                -       62.7    0.0

The register figures at SS and FF equal those of r07's design figures, and
the TT means equal sign-off's TT clock arrivals. The 103.1 ps that sign-off
gives as r07's clock skew is therefore the skew among ``core_clk`` registers,
and none of it comes from the SRAMs. With the 15 SRAM clock pins counted, the
``core_clk`` spread grows by 15.5 ps at SS, 11.3 ps at TT and 10.6 ps at FF,
all at the early end. The earliest, descriptor banks 2 and 1, arrive 15.5 and
12.8 ps before the earliest register at SS, and no SRAM pin arrives after the latest
register. ``cfg_clk`` clocks no SRAM.

.. code-block:: text

   pin                                  clock          SS  offset    late      TT  offset    late      FF  offset    late
   g_desc[0].u_desc.u_macro/clk         core_clk    299.3   -27.3    -7.4   227.2   -15.8    -0.7   187.3    -8.8    +3.5
   g_desc[1].u_desc.u_macro/clk         core_clk    268.8   -57.8   -41.5   196.7   -46.4   -34.5   156.1   -40.0   -30.7
   g_desc[2].u_desc.u_macro/clk         core_clk    266.1   -60.4   -43.2   197.4   -45.7   -33.0   158.6   -37.5   -27.4
   g_desc[3].u_desc.u_macro/clk         core_clk    289.1   -37.5   -18.7   213.9   -29.1   -15.3   171.4   -24.7   -13.8
   g_stack[0].u_stack.u_macro/rclk      core_clk    311.7   -14.9    +4.1   248.9    +5.8   +20.8   213.5   +17.4   +30.1
   g_stack[0].u_stack.u_macro/wclk      core_clk    312.2   -14.4    +4.7   249.4    +6.4   +21.4   214.0   +17.9   +30.6
   g_stack[1].u_stack.u_macro/rclk      core_clk    321.2    -5.4   +14.8   246.5    +3.5   +18.7   205.2    +9.2   +21.7
   g_stack[1].u_stack.u_macro/wclk      core_clk    321.1    -5.5   +14.7   246.4    +3.4   +18.6   205.1    +9.1   +21.6
   g_stack[2].u_stack.u_macro/rclk      core_clk    309.9   -16.7    +2.5   233.3    -9.7    +4.6   190.5    -5.5    +6.0
   g_stack[2].u_stack.u_macro/wclk      core_clk    310.4   -16.2    +3.1   233.8    -9.2    +5.1   191.1    -5.0    +6.5
   g_stack[3].u_stack.u_macro/rclk      core_clk    281.6   -45.0   -27.5   205.7   -37.3   -24.5   162.9   -33.2   -23.2
   g_stack[3].u_stack.u_macro/wclk      core_clk    281.0   -45.6   -28.2   205.1   -37.9   -25.2   162.3   -33.8   -23.8
   u_mask.u_macro/clk                   core_clk    306.7   -19.9    -1.1   244.1    +1.1   +15.8   208.8   +12.8   +25.2
   u_range_a.u_macro/clk                core_clk    307.8   -18.8    +0.3   225.1   -17.9    -4.0   178.9   -17.2    -6.1
   u_range_b.u_macro/clk                core_clk    284.7   -41.9   -23.5   213.9   -29.1   -15.3   174.1   -21.9   -10.7

The SRAM lead is the one the tree stage intends. It hangs the SRAM clocks on
leaves of the ungated tree and delays a pin whose late arrival leads the
register mean by more than 45 ps. In the final database no late arrival
leads it by more than 43.2 ps at SS (``g_desc[2]``). Midway, as the
registers are measured, the leads are 16 to 20 ps larger, half the spread
between early and late on each pin's clock path. Five pins carry one
``BUFx4_ASAP7_75t_L`` delay buffer each from the tree stage (``g_desc[1]``,
both ``g_stack[3]`` pins, ``u_range_a`` and ``u_range_b``), and the other ten
have none.

The script fails when its database or SPEF is missing, when the SPEF leaves
any driver with a load unannotated, when a clock has no register arrival at
a corner, or when any of the 15 SRAM clock pins has no arrival. It was seen
to fail twice. With a build folder that held ``final.odb`` alone it printed
``CLOCK SKEW FAIL: .../final.spef does not exist``, and with r07's SPEF of
the route before the ECO in place of ``final.spef`` it printed ``CLOCK SKEW
FAIL: 106 drivers are partly annotated by .../final.spef``. Both times make
stopped with an error. The eight drivers without parasitics in r07 are the
inputs ``ing_user[47:40]``, which nothing reads.

Not covered: the SRAM clock pin loads come from the typical-only SRAM views at
every corner, so the SRAM arrivals are estimates. The script gives figures
and holds them to no limit, since the port-register window is sign-off's.
How the SRAM lead enters the setup and hold of the SRAM input paths was not
traced here.
