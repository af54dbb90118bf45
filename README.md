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

## Release and sign-off state

Release 1.0 is the block that commit 7241dd9 builds (run r10, not signed
off, runs/r10_release.rst).

The signed-off layout is r14 (runs/r14_clean_signoff.rst): one `make
signoff` of commit 75e83fc in a fresh clone with an empty build folder, from
synthesis through the ECO's two rounds, the GDS, the views, the sign-off and
the project's checks, without a stop or a hand step. On its database:

- `make signoff` in the clone: **SIGNOFF PASS**, 28 passed, and every project
  check passed (`make signoff: every step passed`).
  The lock check does not apply outside the project folder.
- `signoff run signoff/mcv.toml -D build=<clone>/build/mcv --record` from
  the project, with `signoff/pending` empty: **SIGNOFF PASS**, 28 passed.
  It wrote `runs/signoff.csv` from this database.
- `signoff run ... --release` on the same database, which allows nothing
  open and compares the record: **SIGNOFF PASS**, 29 passed.

`signoff/pending` is empty.

## Targets and results

Figures are from r14 (commit 75e83fc) unless the row says otherwise. Timing is at SS, TT and
FF with extracted parasitics and 5% OCV, in all four modes.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, every mode | slack >= 0 at 889 ps | +16.1 ps at SS (r12: +1.1 ps) | r14 |
| hold, every mode | slack >= 0 | +8.7 ps at FF, +16.5 ps at TT, +27.6 ps at SS | r14 |
| slew and capacitance | Liberty's 320 ps and 23.04 fF | 0 pins over at every corner; worst 287 ps (SS) and 15.6 fF (FF) | r14 |
| port registers at core_clk | within 44.45 ps of the mean | 30.0 ps at SS, 20.4 ps at TT, 14.7 ps at FF (1,458 registers) | r14 |
| port registers at cfg_clk | within 88.9 ps of the mean | 25.3 ps at SS | r14 |
| clock-pin slew at TT | at most 60 ps | 43.0 ps | r14 |
| router violations, DRC, LVS | none | 0 violations, DRC passes (sign-off's sample of 50 of the die's 247 windows), LVS passes, no open net | r14 |
| latency, ingress pin to egress pin | at most 9 cycles | 9 | bench, r14 |
| chunk rate at full load | 1.0 | 1.000 | bench, r14 |
| enum values per cycle | at least 4 | 8.000 (`CHECK_LANES` 8) | bench, r14 |
| die area | at most 23,470 um2 | 23,468 um2 (187.33 by 125.28 um) | r14 |
| starting utilization | 53% | 53.0% (55.8% placed, 59.6% routed with taps and buffers) | r14 |
| placed instances | about 50,000 | 48,304 without fill, taps included (flow report after the ECO) | r14 |
| SLVT share | at most 32% of instances | 0.2% (75 of 48,304 instances after the ECO); the project's figure check gives 0.6%, because it counts 174 SLVT fill cells beside them | r14 |
| core_clk and cfg_clk insertion at SS | balanced to each other | 335.5 and 343.4 ps mean; skew 95.8 ps among core_clk registers, 114.7 ps with the SRAM clock pins | r14 |
| static IR drop at full load | at most 2.4% (3% at 1.25 times) | 1.85% VDD and 1.99% VSS, fed at the bump pads (sign-off) | r14 |
| idle standard-cell power | at most 15% of full load | 10.4% (2.37 of 22.83 mW) | r14 |
| quarter-load standard-cell power | at most 40% of full load | 34.6% (7.90 mW) | r14 |
| SRAM enables in the idle window | none | 0 | r14 |
| BIST power | below full load | 63.8% of full load, cells and SRAM | r14 |
| static IR drop, project's analysis | 2.4% (3% at 1.25 times) | full load 0.93% VDD, 1.15% VSS; 1.25 times 1.17%, 1.43% | r14 |
| memory BIST on the final netlist | passes, and a forced fault is reported | passes (sign-off gatesim, and the project's gate-level run with a fault on `u_range_a`) | r14, runs/bist_gate.rst |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (default draw, r14), 28 of 30 with `--seed 4` (r10) | r14 |
| coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | r14 |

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
(runs/r08), an ECO stage that repairs on extracted wires, routes again and
keeps the best of its rounds, the hand-off views with their readback, power
and IR reports of three workloads, gate-level BIST with a forced fault, and
the integration notes. r14 met every sign-off class from a clean checkout
in one `make signoff`, with setup at +16.1 ps, hold at +8.7 ps, the port
windows at every corner, no slew or capacitance violation and no open net,
and every project check passed on its results.

Open: nothing of the sign-off. `doc/integration.rst` gives the r14
figures, except those that no make build measures (the crossing slack with
coincident edges and its tolerance, the clock means without the input
driver, the derated `egr_valid` path and the SDC readback), which stay
labelled r07.

Known weaknesses: the counter bit-24 mutant of the `--seed 4` draw and the
table sequencer's capture flag after a write survive, because no short run
reaches them. The global-route estimate still overstates wire capacitance by
about 30% (runs/r08). Sign-off's DRC runs on its own sample of 50 of the
die's 247 windows. The ECO routes every net again from its guides, because
an incremental route lost pin access across router worker boundaries
(runs/r09), which costs over an hour a round, and the route from guides
moves the worst slack by up to 11 ps either way after the repair. Hold at FF
ended at +8.7 ps, under the ECO's 10 ps margin. Sign-off's lock check runs
only in the project folder, so the `--record` and `--release` verdicts were
taken there on the clone's build folder. Every path that touches an SRAM is
timed and powered with the kit's typical-only estimates.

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

Detailed routing and each ECO round's routing take 70 to 85 minutes at 8
threads, and a whole `make signoff` about four and three quarter hours
(r14: global route 15 minutes, route 70, ECO 160 in two rounds, sign-off
and the project's checks 30).
