r08: estimated against extracted parasitics
============================================

Every miss of r07 appeared after routing, where the repairs of the
global-route stage met their targets on estimated wires. This run measures
how far those estimates are from extraction on one routed database, the r07
route stage's output (before its ECO), and sets the layer RC and the repair
margins of the flow from that.

The same database was read twice. ``scripts/correlate.tcl`` with
``CORRELATE_SIDE=extracted`` read the r07 route SPEF and chose the 200 worst
setup paths per path group at SS (400 in all, core_clk and cfg_clk), the 200
worst hold paths per group at FF and the 100 pins of highest slew. With
``CORRELATE_SIDE=estimate`` the block was routed globally again with the
stage's own settings and its parasitics estimated as the global-route stage
estimates them, and the same paths were timed through the same pins.
``scripts/net_layers.py`` wrote the routed length of every net by layer, and
``scripts/correlate.py`` compared the two sides and fitted resistance and
capacitance per layer to the extracted nets, with vias as a term of their
own.

.. code-block:: text

   openroad -python -exit scripts/net_layers.py route.odb net_layers.txt
   CORRELATE_SIDE=extracted CORRELATE_DB=route.odb CORRELATE_SPEF=route.spef openroad scripts/correlate.tcl
   CORRELATE_SIDE=estimate CORRELATE_DB=route.odb openroad scripts/correlate.tcl
   python3 scripts/correlate.py OUT route.spef net_layers.txt --rc-out flow/layer_rc.tcl

Nets and layers
---------------

Against extraction, the estimate with the kit's stock RC gave every net's
wire capacitance 31% too much on average and its resistance 25% too much.
The fit (48,007 nets, 412,727 um of signal wire and 499,562 vias) gives
capacitance within 15% of the stock figures but wire resistance 3% to 35%
lower, once the vias, at 17.5 ohm each as the kit states, are counted apart.
Clock nets fit the same values within a few percent.

.. code-block:: text

   Layer fit to the extracted nets (per um: resistance kohm, capacitance fF; vias apart)
     signal M2:     65836 um  c 0.1700  r 0.02996
     signal M3:    117291 um  c 0.1696  r 0.03133
     signal M4:     84472 um  c 0.2117  r 0.01753
     signal M5:     59983 um  c 0.1820  r 0.01825
     signal M6:     73297 um  c 0.1792  r 0.01135
     signal M7:     11848 um  c 0.1892  r 0.01110
     signal via:    499562 cuts  r 0.01749 each

.. list-table:: Layer RC, stock against fitted (signal wires)
   :header-rows: 1

   * - layer
     - stock r (ohm/um)
     - fitted r (ohm/um)
     - stock c (fF/um)
     - fitted c (fF/um)
   * - M2
     - 46.2
     - 30.0
     - 0.185
     - 0.170
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.170
   * - M4
     - 20.3
     - 17.5
     - 0.189
     - 0.212
   * - M5
     - 19.3
     - 18.2
     - 0.172
     - 0.182
   * - M6
     - 11.9
     - 11.4
     - 0.176
     - 0.179
   * - M7
     - 12.5
     - 11.1
     - 0.147
     - 0.189

The fitted values are now ``flow/layer_rc.tcl``, which ``set_flow_rc``
reads after the kit's figures, so placement, the clock tree and global
routing estimate with them. Clock wires keep the stock M5 figure as the
clock tree's estimate, because the clock arrival differs from extraction by
a near constant (below), which leaves skew within about 3 ps.

Paths and pins
--------------

Estimate minus extraction, in ps, for the same paths, with the stock RC and
with the fitted RC:

.. code-block:: text

   stock RC
   Setup paths at SS
     slack        400 mean    -2.76 sd   22.50 p5   -40.05 p95   +29.30 min   -70.32 max   +77.44
     pin slew    6286 mean    +0.14 sd   10.16 p5   -15.90 p95   +15.01 min   -86.40 max   +74.58
     net delay   3143 mean    -0.47 sd    4.19 p5   -10.30 p95    +6.80 min   -29.10 max   +30.10
     launch clock arrival    400 mean   +24.53 sd    3.42
     capture clock arrival   400 mean   +21.05 sd    2.78
   Hold paths at FF
     slack        400 mean    -1.48 sd    2.89 p5    -5.91 p95    +2.19 min    -7.80 max   +14.34
   Worst slew pins
     slew         100 mean   -53.37 sd   31.12 p5  -107.40 p95    -7.89 min  -137.09 max    +0.78
     extraction over estimate: mean 1.15 p95 1.29 max 1.34

   fitted RC
   Setup paths at SS
     slack        400 mean    +2.82 sd   19.79 p5   -29.62 p95   +35.44 min   -58.06 max   +63.34
     pin slew    6286 mean    -0.38 sd   10.12 p5   -18.38 p95   +11.57 min  -107.20 max   +53.78
     net delay   3143 mean    -1.88 sd    5.07 p5   -13.60 p95    +2.10 min   -41.60 max   +23.10
     launch clock arrival    400 mean   +27.51 sd    2.25
     capture clock arrival   400 mean   +23.90 sd    2.03
   Hold paths at FF
     slack        400 mean    +0.90 sd    2.59 p5    -2.20 p95    +6.46 min    -3.60 max   +13.40
   Worst slew pins
     slew         100 mean   -61.97 sd   33.86 p5  -111.83 p95   -17.68 min  -147.29 max   -11.11
     extraction over estimate: mean 1.18 p95 1.36 max 1.37
     over 320 ps: 100 extracted, 85 estimated

The fitted RC narrows the setup spread (sd 22.5 to 19.8 ps, worst
optimism 77 to 63 ps) and brings resistance within 7% on average, but moves
the mean and the upper tail toward optimism. The global-route margins are
taken from the fitted spread: 35 ps of setup (its 95th percentile), 15 ps of
hold (above its worst, 13.4 ps) and a slew margin of 27%, so that a slew at
the estimate's target stays under 320 ps at 1.37 times.

The slew figures show a flow fault as well. 85 of the 100 worst pins were
over 320 ps on the estimate itself, yet the stage's repair had found only 15
slew violations: the hold repair and the legalisation that followed it left
weak hold buffers and moved cells on long nets, and nothing repaired slew
after them. The stage now repairs in rounds (slew, setup, hold, slew again,
legalisation and incremental global routing, new estimates) until a round
ends within the margins, at most four.

What failed or went unchecked
-----------------------------

- The first estimate run timed each path with one ``-through`` list, which
  OpenSTA reads as any of its pins: 6 setup paths came out through other
  pins and ``correlate.py`` failed, and two-pin hold paths gave an empty list
  (STA-0511) on 68 of 400 paths, which it also failed on. The script now
  gives one ``-through`` per pin, and in the runs above every path ran
  through the same pins on both sides.
- The correlation is of one database, with the r07 placement. Whether the
  margins hold is shown only by the next routed run.
- Capacitance stays about 30% high in the estimate after the fit, because
  global routes run longer than detailed ones; the fit counts routed length.
