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
in [doc/interface.rst](doc/interface.rst), and the run records are in
[runs/](runs/runs.rst).

## Targets and results

The flow and sign-off figures come from run r07, `make signoff` in a clean
checkout, which started at commit 063755f and ended at ade9f1a with the same
scripts up to routing (see the run record). The bench figures are from the
same sign-off run. The block is **not signed off**: the clean run gave
SIGNOFF FAIL (it had no pending list yet), and the same sign-off on those
results with `signoff/pending` gives SIGNOFF OPEN, with three misses listed
there.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, every mode | slack >= 0 at 889 ps | +7.7 ps | r07 |
| hold at SS, TT and FF, every mode | slack >= 0 | -3.4 ps at FF on one endpoint (SRAM write data); met at SS and TT | r07 |
| slew | Liberty's 320 ps | 41 to 45 data pins over (worst 510 ps at SS) | r07 |
| port registers at core_clk | within 5% of the period (44.45 ps) of the mean | 49.9 ps at SS on 4 of 1,463; 38.2 ps at TT, 31.4 ps at FF | r07 |
| clock-pin slew at TT | at most 60 ps | 42.4 ps | r07 |
| router violations, DRC, LVS | none | 0, DRC (on sign-off's sample of 50 of 247 windows) and LVS pass | r07 |
| latency, ingress pin to egress pin | at most 9 cycles | 9 | bench, workload |
| chunk rate at full load | 1.0 | 1.000 | bench, workload |
| enum values per cycle | at least 4 | 8.000 (`CHECK_LANES` 8) | bench, workload |
| starting utilization | 53% | 53.0% (55.8% placed after scan, 60.3% routed with taps and buffers) | r07 |
| placed instances | about 50,000 | 50,620 without fill (taps included), 46,867 without taps | r07 |
| SLVT share | at most 32% of instances | 0.4% | r07 |
| core_clk and cfg_clk insertion at SS | balanced to each other | 326.6 and 327.6 ps mean; skew 103.1 and 71.5 ps | r07 |
| static IR drop at full load | at most 2.4% (3% at 1.25 times) | 1.85% VDD, 2.00% VSS fed at the bump pads | r07 |
| idle standard-cell power | at most 15% of full load | 9.9% (2.35 of 23.77 mW) | r07 |
| quarter-load standard-cell power | at most 40% of full load | 34.2% (8.12 mW) | r07 |
| BIST power | below full load | 62.1% of full load, cells and SRAM | r07 |
| memory BIST on the final netlist | passes | passes (sign-off gatesim) | r07 |
| mutants | 85% of 30, 70% of 20 in control | pass | r07 |
| coverage | 90% of lines and branches | pass, no exclusions | r07 |

Power figures are at TT with extracted parasitics. SRAM power is an
estimate: the project's script scales the specification's per-macro figures
by the access rates of the full-load workload (9.92 mW), while sign-off's
power and IR take the kit SRAM Liberty's own figure (46.9 mW), so its drop is
pessimistic. Every path that touches an SRAM is timed with typical-only SRAM
views and is an estimate.

## What is closed and what is open

Closed: the specification with both design reviews' findings, the reference
model and its cases, the full and frozen RTL, the self-checking bench with
mutants and coverage in CI, the constraints of all four modes, the flow from
synthesis through scan, both clock trees, routing, a timing ECO, fill, GDS
and the hand-off views, and one whole `make signoff` from a clean checkout.
Sign-off passes for every check but slack, clocks and electrical, among
them bench, gatesim (BIST on the final netlist), equivalence, crossings,
structure, DRC, LVS, routing, power and IR. The project's own floorplan,
four-state reset, scan shift, power-ratio and design-figure checks pass on
the final netlist.

Open, each in `signoff/pending` with its figure:

- Hold: -3.4 ps at FF on `u_range_a` write data, one endpoint.
- Slew: 41 to 45 data pins over Liberty's 320 ps.
- Port-register window: 4 core_clk port registers 5 ps outside it at SS.

All three appeared in the ECO stage, which repairs on the first route's
extracted wires and then routes the block again from its guides, because the
router lost pin access on a routed database (DRT-1231). The next step is a second ECO round on the extracted
wires of the final database.

Known weaknesses: one more mutant draw (`--seed 4`) falls one short on BIST
fail paths and counter bit 24, because no bench run injects a memory fault or
counts to 2^24. The two 1RW SRAM wrappers are near copies, and the reset and
scan shift testbenches share their DUT instantiation.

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
| `make signoff` | every stage from synthesis, the whole sign-off run and the project's own checks (floorplan, four-state reset, scan shift, power ratios, design figures) |
| `make power`, `make ir-placed`, `make reset-check`, `make scan-check`, `make figures` | the project's own checks one at a time |
| `make picture` | reduced pictures of the placed and routed block for `runs/` |
| `python3 model/gen_cases.py --out tests/cases` | regenerates the bench cases |

Detailed routing and the ECO's routing take about 80 minutes each at 8
threads, and a whole `make signoff` about three and a half hours (r07).
