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

| release | commit | run | sign-off |
|---|---|---|---|
| 1.0 | 7241dd9 | r10 (runs/r10_release.rst) | not signed off |
| 1.0, first signed-off build | 75e83fc | r14 (runs/r14_clean_signoff.rst) | SIGNOFF PASS, `--record` 28 passed, `--release` 29 passed |
| 1.1, spare cells, first build | 5851bc4 | r16 (runs/r16_release.rst) | SIGNOFF PASS; two project checks failed on a fault of their own |
| 1.1 | 2856002 | r19, repeated by r20 (runs/r19_release.rst) | SIGNOFF PASS in both builds' `make signoff`; `--record` SIGNOFF PASS (28 passed), `--release` SIGNOFF PASS (29 passed) |
| 1.2, two register-block faults mended, first builds | b7e26e9 to e71737a | r23, r24 (runs/r23_release.rst) | not signed off: stopped in the ECO |
| 1.2, first signed-off build | 36efa5d | r25 (runs/r25_release.rst) | SIGNOFF PASS with `--record` (28 passed) and `--release` (29 passed); hold +3.6 ps at FF |
| 1.2 | 62b77dd | r26, repeated by r27 through the final database (runs/r25_release.rst) | SIGNOFF PASS with `--record` (28 passed) and `--release` (29 passed); every project check passed |

Release 1.2 is r26. It has the RTL of commit b7e26e9, which mends two
register-block faults of the frozen RTL (see RTL freeze below), a tree
stage that gives each SRAM's clock pins a buffer of their own and limits
a port delay buffer to four nearby clock pins (fde9942), and an ECO that
no longer splits clock nets (62b77dd). r26 is a fresh clone whose stages
from synthesis to global route gave the same digests as r25's; it took
r25's detailed route, made from the same inputs at 36efa5d, and ran the
ECO of 62b77dd from it. The ECO took two rounds (57 and 5 cells, each
routing only its own nets and holding every other net's wiring), and its
third round found nothing to repair. r27, a third clone, ran the
detailed route, the ECO and the finish stage again from r26's global
route and gave the same digest at every stage, so r26's layout is what
one `make` of the release commit builds from an empty folder. Every check of r26's `make signoff`
passed except sign-off's `record`, since the wire length had moved by
more than 2% from release 1.1's; `signoff run --record` and `--release`
from the project folder on r26's build folder then gave SIGNOFF PASS. The
figures below come from r26 and from `runs/signoff.csv`, which it wrote.

r25, the same flow with the ECO of 36efa5d, signed off as well, but with
hold at +3.6 ps at FF: its ECO split a slow clock leaf, the held route
could not route the split (a short against the grid), the route from
guides after it put hold at -28.0 ps, and the ECO kept the detailed route
as its best database. The same r25 database showed that the ECO had judged
setup by a path from `test_mode` (-9.7 ps) that no sign-off mode times
(sign-off: +15.7 ps). Commit 62b77dd took out the ECO's clock split and
set paths from `scan_en` and `test_mode` false in the ECO alone.

## Targets and results

Figures are from r26 (commit 62b77dd), release 1.2. Timing is at SS, TT and
FF with extracted parasitics and 5% OCV, in all four modes.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, every mode | slack >= 0 at 889 ps; at least 11 ps since release 1.1 | +16.0 ps at SS (r19: +21.0 ps) | r26 |
| hold, every mode | slack >= 0; at least 11 ps at FF since release 1.1 | +13.1 ps at FF, +15.4 ps at TT, +21.4 ps at SS (r19: +13.0 at FF) | r26 |
| slew and capacitance | Liberty's 320 ps and 23.04 fF | 0 pins over at every corner; worst 272.3 ps (SS) and 12.4 fF (FF) (r19: 275.8 ps, 13.3 fF) | r26 |
| port registers at core_clk | within 44.45 ps of the mean | 23.3 ps at SS, 23.1 ps at TT, 22.1 ps at FF (1,460 registers; r19: 28.7, 24.5, 24.5; r14: 30.0, 20.4, 14.7) | r26 |
| port registers at cfg_clk | within 88.9 ps of the mean | 40.1 ps at SS (r19: 17.8) | r26 |
| clock-pin slew at TT | at most 60 ps | 58.8 ps, `rank_user[242]_reg/CLK` (r19: 41.6) | r26 |
| router violations, DRC, LVS | none | 0 violations, DRC passes (sign-off's sample of 50 of the die's 247 windows), LVS passes, no open net | r26 |
| latency, ingress pin to egress pin | at most 9 cycles | 9 | bench, r26 |
| chunk rate at full load | 1.0 | 1.000 | bench, r26 |
| enum values per cycle | at least 4 | 8.000 (`CHECK_LANES` 8) | bench, r26 |
| die area | at most 23,470 um2 | 23,468 um2 (187.33 by 125.28 um) | r26 |
| starting utilization | 53% | 53.0% (56.4% placed, 60% routed with taps, buffers and spares) | r26 |
| placed instances | about 50,000 | 46,332 by the figure script (no fill or taps; 930 of them spares, 45,402 without); 50,015 with taps at global route | r26 |
| spare cells | 60 to 80 groups, 900 to 1,200 cells, every row point within 15 um | 62 groups, 930 cells, farthest row point 13.02 um; every spare kept to the final database | r26 |
| SLVT share | at most 32% of instances | 0.5% by the figure script | r26 |
| core_clk and cfg_clk insertion at SS | balanced to each other | 365.5 and 355.8 ps mean (tree balance 9.7 ps); skew 100.3 ps among core_clk registers | r26 |
| static IR drop at full load | at most 2.4% (3% at 1.25 times) | 1.85% VDD and 2.00% VSS, fed at the bump pads (sign-off) | r26 |
| idle standard-cell power | at most 15% of full load | 10.9% (2.56 of 23.53 mW); spare leakage 1.28 uW | r26 |
| quarter-load standard-cell power | at most 40% of full load | 34.8% (8.20 mW) | r26 |
| SRAM enables in the idle window | none | 0 | r26 |
| BIST power | below full load | 63.0% of full load, cells and SRAM | r26 |
| static IR drop, project's analysis | 2.4% (3% at 1.25 times) | full load 0.99% VDD, 1.22% VSS; 1.25 times 1.24%, 1.53% | r26 |
| memory BIST on the final netlist | passes, and a forced fault is reported | passes (sign-off gatesim, and the project's gate-level run with a fault on `u_range_a`) | r26, runs/bist_gate.rst |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (default draw), 28 of 30 with `--seed 4` (r10) | r26 |
| coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | r26 |

Power figures are at TT with extracted parasitics. SRAM power is an
estimate: the project's script scales the specification's per-macro figures
by the access rates of each workload, while sign-off's power and IR take the
kit SRAM Liberty's own figure (46.9 of 57.8 mW), so its drop is pessimistic.
Every path that touches an SRAM is timed with typical-only SRAM views and is
an estimate.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full and
frozen RTL, the self-checking bench with a memory-fault run, mutants and
coverage in CI, the constraints of all four modes, the flow from synthesis
to GDS with layer RC and repair margins taken from a routed correlation
(runs/r08), the hand-off views with their readback, power and IR reports of
three workloads, gate-level BIST with a forced fault, and the integration
notes. From release 1.1: spare cells created after global placement and
held by the floorplan check from placement to the final database (with a
fault test in CI), an ECO that routes only the nets it changes and holds
the rest, the 11 ps margins of setup at SS and hold at FF, stage digests
with `scripts/compare_builds.sh`, and WNS, TNS and the worst paths of every
mode and corner (`reports/timing_table.txt`). For release 1.2: the two
faults that the bench's `reset_core` and `memory_fault` runs find on the
frozen RTL, mended at commit b7e26e9 (the runs fail on the frozen RTL and
pass on b7e26e9); a signed-off layout of that RTL (r26) with the 11 ps
margins, every project check passing and the ECO's held route converging
in both its rounds (four passes and one); the held route's release of
bracketed net names (91e0fdf, with a test in `make ci`); and the tree
stage's SRAM clock buffers and smaller port delay groups (fde9942), which
brought the worst register clock pin on estimated wires from 85.1 to 57.0
ps.

Open: the worst register clock pin, `rank_user[242]_reg/CLK` on a
`g_rank[5]` user-gate leaf, reads 58.8 ps at TT against sign-off's 60 ps
(r19: 41.6 ps), so a change that moves that leaf's wire may break the
limit; the ECO no longer splits clock nets, so only the tree stage and a
new route can mend it. The cfg_clk port windows (40.1 ps at SS, limit 88.9)
are wider than release 1.1's (17.8 ps), from one second-level cfg_clk net
whose global route to its far leaf gave a 145.6 ps edge
(runs/r25_release.rst). The core_clk port windows at TT and FF (23.1 and
22.1 ps) stay above r14's 20.4 and 14.7 ps. A tree stage that
judges every clock gate again, pass by pass (commit 7ae5735, r21 and r22,
runs/r21_trial.rst), was not taken into the flow.

Known weaknesses: the counter bit-24 mutant of the `--seed 4` draw and the
table sequencer's capture flag after a write survive, because no short run
reaches them. The global-route estimate still overstates wire capacitance by
about 30% (runs/r08). Sign-off's DRC runs on its own sample of 50 of the
die's 247 windows. The held route moves paths that a round did not touch:
in r26's rounds by up to 6.5 and 12.6 ps of setup, in r19's first round by
up to 13.1 ps with hold at FF down to -7.7 ps before later rounds repaired
it; a metal-only change must allow for that. It cannot clear a short
against the power grid by releasing held nets: r25's first round stood at
one such short through its last pass and fell back to the route from
guides (45 minutes at 12 threads), which moved untouched paths by up to 44
ps. The held route's passes take three to ten minutes each. The ECO always
starts again from its first round. Its measure still times paths that
sign-off times only at 10 ns, through logic that the case values of func
and bist mode block (r26's round 1: 3.6 ps here, +323.6 ps in sign-off at
the same endpoint); after repair the two agreed to 0.01 ps in r14, r16,
r19 and r26. The ECO takes RSZ-0074 from its repair after the hold buffers
as a logged stop (a fault of OpenROAD's global router; r19's round 3 met
it), so that round's slew and capacitance repair can end early and the
next round measures again. The tree stage's leaf selection and the ECO's
count of slow clock nets share six lines of the same shape (`duplicates`).
r25's build folder came from earlier builds of
the same inputs and lacked the reports of synthesis, placement and scan,
so its `make signoff` failed two project checks for a missing file until
r26's reports were copied in (runs/r25_release.rst). Sign-off's lock check
runs only in the project folder, so the `--record` and `--release` verdicts
were taken there on the clone's build folder. Every path that touches an
SRAM is timed and powered with the kit's typical-only estimates.

## RTL freeze and outline

The RTL was frozen at commit df1f305, and from the freeze on an RTL change
needs a reason from a report, a review finding or a failing test. One change
has been made since, at commit b7e26e9 for release 1.2, for two faults that
the bench's `reset_core` and `memory_fault` runs show on the frozen RTL: a
read of a core-side register caught by `core_rst_n` answered OKAY with the
reset value, and a fall of `bist_mode` sampled at the edge before the one at
which `bist_done` would rise set `BIST_STATUS.done` without `bist_done` or
the BIST done cause. The outline follows from the frozen RTL's synthesized
area (4,637.8 um2 of standard cells and 7,443.7 um2 of macros at 53%) and is
kept for release 1.2: core 185.17 by 123.12 um, die 187.33 by 125.28 um
(23,468 um2). Coverage (90% of lines and branches, no exclusions) is part of
`make ci`.

## Use

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, ImageMagick
(`convert`, for `make picture` only) and Python 3, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and may be a link to
a cache folder.

| command | does |
|---|---|
| `make ci` | the test command: model self-test, the ECO route's held-net parse (`tests/eco_markers.tcl`), sign-off lock, design, bench, coverage and mutants checks, flow through placement, floorplan check and early sign-off |
| `make synth`, `make floorplan`, `make pdn`, `make place` | one flow stage each, rerun only when its inputs' contents change |
| `make check-floorplan` | holds the placed design to the floorplan and spare-cell targets, and shows the spare checks fail on a database with one spare removed and one moved (`tests/spare_faults.py`) |
| `scripts/compare_builds.sh A B` | compares the stage digests of two build folders and names the first stage that differs |
| `scripts/timing_table.py OUT` | WNS, TNS and the worst paths of every mode and corner from a sign-off run's folder (part of `make signoff`) |
| `make early` | `signoff run --early` on the placed database |
| `make scan cts global_route route eco finish views` | the later flow stages (`eco` repairs timing on extracted wires and fills) and the hand-off views |
| `make signoff` | every stage from synthesis, the whole sign-off run and the project's own checks (floorplan, four-state reset, scan shift, power by workload and idle SRAM enables, IR by workload, design figures, clock skew, view readback, gate-level BIST) |
| `make power`, `make ir`, `make ir-placed`, `make reset-check`, `make scan-check`, `make figures`, `make clock-skew`, `make check-views`, `make bist-gate` | the project's own checks one at a time |
| `scripts/correlate.tcl`, `scripts/net_layers.py`, `scripts/correlate.py` | estimated against extracted parasitics on a routed database, and the layer RC fit (`flow/layer_rc.tcl`), as in runs/r08 |
| `make picture` | reduced pictures of the placed and routed block for `runs/` |
| `python3 model/gen_cases.py --out tests/cases` | regenerates the bench cases |

Detailed routing takes 47 minutes at 12 threads (r25), and a whole `make
signoff` of release 1.2 about two and a half hours from an empty folder:
in r26, synthesis to scan 5 minutes, tree 15, global route 16 (beside
r25's ECO), then r25's route of 47, an ECO of 31 minutes in two rounds,
finish and views 6, and sign-off with the project's checks 29. A round that falls back to the
route from guides adds about 45 minutes. A route at 12 threads peaks at about 21 GB of memory.

