#!/usr/bin/env python3
"""Design figures against the targets that sign-off and the floorplan check leave to the project.

Usage: python3 scripts/design_figures.py [FIGURES_REPORT]
The report defaults to that of the latest stage with a clock tree (final, route, then cts). The spare
cells are counted in that stage's database, which must lie beside the reports (STAGE.odb).
"""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

REPORTS = Path(os.environ.get("BUILD_DIR", "build/mcv")) / "reports"
STAGES = ("final", "route", "cts")
CLOCKS = ("core_clk", "cfg_clk")
CORNERS = ("slow", "fast")
SCAN_CHAINS = 16

SLVT_LIMIT_PCT = 32.0
# the balance that the specification asks of the port registers, 5% of the core period
TREE_BALANCE_PS = 44.0
SCAN_BALANCE = 1

# instances, spare cells and their area, read from the stage's database
SPARE_QUERY = """
import odb, sys
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
groups = {inst.getName().split("_")[1] for inst in spares}
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / dbu / dbu
print(f"SPARES {len(block.getInsts())} {len(spares)} {len(groups)} {area:.3f} {core.dx() * core.dy() / dbu / dbu:.3f}")
"""


def fail(text):
    print(f"FIGURES FAIL: {text}")
    sys.exit(1)


def read_figures(path):
    text = path.read_text()
    clocks = {}
    for clock, corner, registers, mean, low, high, skew in re.findall(
            r"^clock (\S+) (\S+): (\d+) registers, insertion mean ([\d.-]+) ps, min ([\d.-]+), max ([\d.-]+), "
            r"skew ([\d.-]+) ps$", text, re.M):
        clocks[clock, corner] = (int(registers), float(mean), float(low), float(high), float(skew))
    missing = [f"{clock} {corner}" for clock in CLOCKS for corner in CORNERS if (clock, corner) not in clocks]
    if missing:
        fail(f"{path} gives no clock arrivals for {', '.join(missing)}")
    instances = re.search(r"^instances (\d+) \(fill (\d+), taps (\d+)\), SLVT (\d+),", text, re.M)
    area = re.search(r"^Design area ([\d.]+) um\^2 ([\d.]+)% utilization\.$", text, re.M)
    if not instances or not area:
        fail(f"{path} gives no {'instance count' if not instances else 'design area'}")
    return clocks, [int(value) for value in instances.groups()], float(area[2])


def read_chains(path):
    if not path.exists():
        fail(f"{path} does not exist")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit():
            fail(f"{path} line {number} cannot be read: {line}")
        chains.setdefault(int(words[0]), []).append((words[1], words[3]))
    return chains


def read_spares(database):
    if not database.exists():
        fail(f"{database} does not exist")
    with tempfile.NamedTemporaryFile("w", suffix=".py") as query:
        query.write(SPARE_QUERY)
        query.flush()
        try:
            done = subprocess.run(["openroad", "-python", "-exit", query.name, str(database)],
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"cannot count the spares of {database}: {error}")
    found = re.search(r"^SPARES (\d+) (\d+) (\d+) ([\d.]+) ([\d.]+)$", done.stdout, re.M)
    if done.returncode or not found:
        fail(f"cannot count the spares of {database} (openroad exits {done.returncode})")
    return int(found[1]), int(found[2]), int(found[3]), float(found[4]), float(found[5])


def main():
    if len(sys.argv) > 1:
        figures = Path(sys.argv[1])
    else:
        figures = next((REPORTS / f"{stage}_figures.txt" for stage in STAGES
                        if (REPORTS / f"{stage}_figures.txt").exists()), None)
        if figures is None:
            fail(f"no clock tree yet: none of {', '.join(f'{stage}_figures.txt' for stage in STAGES)} in {REPORTS}")
    if not figures.exists():
        fail(f"{figures} does not exist")
    clocks, (instances, fill, taps, slvt), utilization = read_figures(figures)
    chains = read_chains(REPORTS / "scan_chains.txt")
    database = figures.parent.parent / f"{figures.name.removesuffix('_figures.txt')}.odb"
    counted, spares, groups, spare_area, core_area = read_spares(database)
    if counted != instances:
        fail(f"{database} holds {counted} instances, {figures} gives {instances}")

    rows = []

    def row(target, figure, limit, passed=None):
        rows.append((target, figure, limit, "" if passed is None else "PASS" if passed else "FAIL"))

    row("utilization", f"{utilization:.0f}%", "")
    cells = instances - fill - taps
    row("instances (no fill, taps)", f"{cells}", "")
    row("instances without spares", f"{cells - spares}", "")
    row("spare cells", f"{spares} in {groups} groups" if spares else "0 (none in the database)", "")
    row("spare cell area", f"{spare_area:.1f} um2, {100.0 * spare_area / core_area:.2f}% of core", "")
    share = 100.0 * slvt / max(1, instances - fill - taps)
    row("SLVT share of instances", f"{share:.1f}%", f"{SLVT_LIMIT_PCT:.0f}%", share <= SLVT_LIMIT_PCT)

    for corner in CORNERS:
        for clock in CLOCKS:
            registers, mean, low, high, skew = clocks[clock, corner]
            row(f"{clock} {corner} insertion", f"{mean:.1f} ps, {low:.1f} to {high:.1f}", "")
            row(f"{clock} {corner} skew", f"{skew:.1f} ps at {registers} registers", "")
        difference = abs(clocks["core_clk", corner][1] - clocks["cfg_clk", corner][1])
        row(f"tree balance {corner}", f"{difference:.1f} ps", f"{TREE_BALANCE_PS:.0f} ps", difference <= TREE_BALANCE_PS)

    lengths = [sum(position != "-" for position, _ in chains.get(chain, [])) for chain in range(SCAN_CHAINS)]
    extra = sorted(set(chains) - set(range(SCAN_CHAINS)))
    row("scan chains", f"{sum(1 for length in lengths if length)}", f"{SCAN_CHAINS}",
        all(lengths) and not extra)
    row("scan chain balance", f"{min(lengths)} to {max(lengths)}", f"{SCAN_BALANCE} flop",
        max(lengths) - min(lengths) <= SCAN_BALANCE)

    # a chain that passes between clock trees does so through a lockup latch
    unlatched = 0
    for rows_of_chain in chains.values():
        for (position, clock), (next_position, next_clock) in zip(rows_of_chain, rows_of_chain[1:]):
            if position != "-" and next_position != "-" and clock != next_clock:
                unlatched += 1
    latches = sum(position == "-" for rows_of_chain in chains.values() for position, _ in rows_of_chain)
    row("crossings without lockup", f"{unlatched} ({latches} latches)", "0", unlatched == 0)

    print(f"Figures from {figures}, {REPORTS / 'scan_chains.txt'} and {database}")
    print()
    print(f"{'target':<28}{'figure':>30}{'limit':>10}  result")
    for target, figure, limit, result in rows:
        print(f"{target:<28}{figure:>30}{limit:>10}  {result}")
    failed = [target for target, _, _, result in rows if result == "FAIL"]
    print()
    print(f"FIGURES FAIL: {', '.join(failed)}" if failed else "FIGURES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
