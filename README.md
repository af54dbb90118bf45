# Gunnera-MCV

Gunnera-MCV is the message conformance validator of one 200G port of an RPC
offload chip. It checks a stream of decoded protocol fields (32-byte chunks
with a 48-bit sideband, one per cycle) against descriptor, required-mask and
enum-range tables, tracks message nesting and required and oneof fields for
16 connection contexts, validates UTF-8 strings and packed enums, and writes a
verdict into each chunk's egress sideband exactly 9 cycles after it entered.
It is one flat ASAP7 block (`mcv`) at 1.125 GHz with 11 SRAM macros, an
AXI4-Lite register interface at half the core clock, and a memory BIST
controller.

![routed layout](runs/final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), what chip integration needs is in
[doc/integration.rst](doc/integration.rst), and the run records are in
[runs/](runs/runs.rst).

## Release 1.0

Release 1.0 is the block that commit 7241dd9 builds. Run r10 built it with
`make views` and `make signoff` from a clean checkout (started at 73c0921
and brought to 7241dd9 before the ECO stage, see the run record), and its
figures are in the table below. The block is **not signed off**:

- `make signoff` (r10): SIGNOFF FAIL, with routing, lvs, parasitics,
  electrical and record failed and slack and clocks open. Of the project's
  own checks the floorplan, four-state reset, scan shift, power, IR,
  design-figure, view-readback and gate-level BIST checks passed, and the
  clock-skew report failed, because one of the open nets is a clock net
  without parasitics.
- The same sign-off on the r10 results with the pending list below and
  `--record`: SIGNOFF OPEN, 23 passed, open routing, lvs, parasitics, slack
  and clocks.
- `signoff run signoff/mcv.toml --release` on the r10 results: SIGNOFF FAIL, 24 passed, failed routing, lvs, parasitics, slack and clocks, since a release allows nothing open.

Open items, each in `signoff/pending` with its figure and cause:

| item | figure (r10) | cause |
|---|---|---|
| hold at FF, every mode | -3.6 ps on one endpoint, a scan shift path into `u_stream.g_rank[5].g_word[0].u_gate.enable_reg/SI` | the ECO repaired hold to 5 ps, likely without parasitics on its new clock nets (not shown), and its route from guides moved the endpoint by 6 ps |
| core_clk port registers at SS | 46.3 ps against 44.45 ps, 1 of 1,463 (`u_utf8.g_group[1].u_group.map[50]_reg`, first cell of scan chain 7) | the flow's port set left out `scan_in` and `scan_out`; fixed in `flow/corners.tcl` after r10, not yet run |
| two open nets (routing, lvs, parasitics) | `clock_slew_net15589`, `net15590` | the ECO made them before incremental global routing started, so the router had no guides for them; fixed in `flow/eco.tcl` after r10, with a check that fails on unrouted nets, not yet run through a whole `make signoff` |

The record check failed because the wire length fell by 4% against the r07
row of `runs/signoff.csv`, which was then recorded again from r10.

## Targets and results

Figures are from r10 unless the row says otherwise. Timing is at SS, TT and
FF with extracted parasitics and 5% OCV, in all four modes.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, every mode | slack >= 0 at 889 ps | +23.4 ps at SS | r10 |
| hold, every mode | slack >= 0 | -3.6 ps at FF on one endpoint; +13.6 ps at SS, +1.4 ps at TT | r10 |
| slew and capacitance | Liberty's 320 ps and 23.04 fF | 0 pins over; worst 285 ps and 16.1 fF | r10 |
| port registers at core_clk | within 44.45 ps of the mean | 46.3 ps at SS (1 of 1,463), 29.9 ps at TT, 20.5 ps at FF | r10 |
| port registers at cfg_clk | within 88.9 ps of the mean | 56.2 ps at SS | r10 |
| clock-pin slew at TT | at most 60 ps | 43.9 ps | r10 |
| router violations, DRC, LVS | none | 0 violations, DRC passes (sign-off's sample of the die's windows); LVS fails on the 2 open nets | r10 |
| latency, ingress pin to egress pin | at most 9 cycles | 9 | bench, r10 |
| chunk rate at full load | 1.0 | 1.000 | bench, r10 |
| enum values per cycle | at least 4 | 8.000 (`CHECK_LANES` 8) | bench, r10 |
| die area | at most 23,470 um2 | 23,468 um2 (187.33 by 125.28 um) | r10 |
| starting utilization | 53% | 53.0% (55.8% placed, 59.8% routed with taps and buffers) | r10 |
| placed instances | about 50,000 | 48,982 without fill, taps included (flow report) | r10 |
| SLVT share | at most 32% of instances | 0.2% | r10 |
| core_clk and cfg_clk insertion at SS | balanced to each other | 339.3 and 362.2 ps mean; skew 94.8 ps among registers | r10 |
| static IR drop at full load | at most 2.4% (3% at 1.25 times) | 1.85% VDD, 1.99% VSS fed at the bump pads | r10 |
| idle standard-cell power | at most 15% of full load | 10.4% (2.38 of 22.85 mW) | r10 |
| quarter-load standard-cell power | at most 40% of full load | 34.6% (7.91 mW) | r10 |
| SRAM enables in the idle window | none | 0 | r10 |
| BIST power | below full load | 63.7% of full load, cells and SRAM | r10 |
| static IR drop, project's analysis | 2.4% (3% at 1.25 times) | full load 0.93% VDD, 1.16% VSS; 1.25 times 1.17%, 1.45%; idle and quarter under 0.53% | r10 |
| memory BIST on the final netlist | passes, and a forced fault is reported | passes (sign-off gatesim, and the project's gate-level run with a fault on `u_range_a`) | r10, runs/bist_gate.rst |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (default draw), 28 of 30 with `--seed 4` | r10 |
| coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | r10 |

Power figures are at TT with extracted parasitics. SRAM power is an
estimate: the project's script scales the specification's per-macro figures
by the access rates of each workload, while sign-off's power and IR take the
kit SRAM Liberty's own figure (46.9 of 57.4 mW), so its drop is pessimistic.
Every path that touches an SRAM is timed with typical-only SRAM views and is
an estimate.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full and
frozen RTL, the self-checking bench with a memory-fault run, mutants and
coverage in CI, the constraints of all four modes, the flow from synthesis
to GDS with layer RC and repair margins taken from a routed correlation
(runs/r08), the hand-off views with their readback, power and IR reports of
three workloads, gate-level BIST with a forced fault, and the integration
notes. In r10 every data pin is within its slew limit and setup holds by
23.4 ps, both of which missed in r07.

Open: the three items above. The next run goes from the clock tree with the
two fixes that landed after r10. The ECO routes every net again from its
guides, because an incremental route lost pin access across router worker
boundaries (runs/r09); that costs about an hour a round.

Known weaknesses: the counter bit-24 mutant of the `--seed 4` draw and the
table sequencer's capture flag after a write survive, because no short run
reaches them. The global-route estimate still overstates wire capacitance by
about 30% (runs/r08). Sign-off's DRC runs on its own sample of the die's
windows.

## RTL freeze and outline

The RTL is frozen. Its files have not changed since commit df1f305, and from
the freeze on an RTL change needs a reason from a report, a review finding or
a failing test. The outline follows from the frozen RTL's synthesized area
(4,637.8 um2 of standard cells and 7,443.7 um2 of macros at 53%): core
185.17 by 123.12 um, die 187.33 by 125.28 um (23,468 um2). Coverage (90% of
lines and branches, no exclusions) is part of `make ci`.

## Use

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, ImageMagick
(`convert`, for `make picture` only) and Python 3, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and may be a link to
a cache folder.

| command | does |
|---|---|
| `make ci` | the test command: model self-test, sign-off lock, design, bench, coverage and mutants checks, flow through placement, floorplan check and early sign-off |
| `make synth`, `make floorplan`, `make pdn`, `make place` | one flow stage each, rerun only when its inputs' contents change |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make early` | `signoff run --early` on the placed database |
| `make scan cts global_route route eco finish views` | the later flow stages (`eco` repairs timing on extracted wires and fills) and the hand-off views |
| `make signoff` | every stage from synthesis, the whole sign-off run and the project's own checks (floorplan, four-state reset, scan shift, power by workload and idle SRAM enables, IR by workload, design figures, clock skew, view readback, gate-level BIST) |
| `make power`, `make ir`, `make ir-placed`, `make reset-check`, `make scan-check`, `make figures`, `make clock-skew`, `make check-views`, `make bist-gate` | the project's own checks one at a time |
| `scripts/correlate.tcl`, `scripts/net_layers.py`, `scripts/correlate.py` | estimated against extracted parasitics on a routed database, and the layer RC fit (`flow/layer_rc.tcl`), as in runs/r08 |
| `make picture` | reduced pictures of the placed and routed block for `runs/` |
| `python3 model/gen_cases.py --out tests/cases` | regenerates the bench cases |

Detailed routing and the ECO's routing take about 80 minutes each at 8
threads, and a whole `make signoff` about three and a half hours (r10:
global route 15 minutes, route 64, ECO about 67).
