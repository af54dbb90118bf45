#!/usr/bin/env python3
"""WNS, TNS and the worst paths of every mode and corner, read from the
endpoint slacks that a sign-off run leaves in timing/MODE/CORNER/sta.tsv.

Usage: scripts/timing_table.py SIGNOFF_OUT [--paths N] [--out FILE]
"""
import argparse
import sys
from pathlib import Path

MODES = ("func", "bist", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
SIDES = {"max": "setup", "min": "hold"}


def fail(text):
    print(f"TIMING TABLE FAIL: {text}")
    sys.exit(1)


def read_slacks(path):
    slacks = {"max": [], "min": []}
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        if fields[0] != "slack":
            continue
        side = fields[1]
        check = SIDES.get(side)
        # the check field reads setup, hold, or "output setup" and the like
        found = [index for index, field in enumerate(fields) if check and field.split(" ")[-1] == check]
        if not found:
            fail(f"{path}:{number}: no {SIDES.get(side, 'setup or hold')} in a slack line")
        at = found[0]
        try:
            value = float(fields[at + 2])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: slack line not read: {line}")
        endpoint = fields[at + 3] if len(fields) > at + 3 else "?"
        startpoint = fields[at + 4] if len(fields) > at + 4 else ""
        slacks[side].append((value * 1e3, endpoint, startpoint))
    for side in SIDES:
        if not slacks[side]:
            fail(f"{path}: no {SIDES[side]} slacks")
        if side not in worst:
            fail(f"{path}: no worst {SIDES[side]} line")
        least = min(value for value, _, _ in slacks[side])
        if abs(least - worst[side] * 1e3) > 0.01:
            fail(f"{path}: worst {SIDES[side]} {worst[side] * 1e3:.2f} ps is not the least endpoint slack {least:.2f} ps")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--out")
    args = parser.parse_args()

    summary = ["mode     corner check  WNS (ps)  TNS (ps)  endpoints listed"]
    details = []
    for mode in MODES:
        for corner in CORNERS:
            path = Path(args.signoff_out) / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                fail(f"{path} does not exist")
            slacks = read_slacks(path)
            for side, check in SIDES.items():
                ordered = sorted(slacks[side])
                wns = ordered[0][0]
                tns = sum(value for value, _, _ in ordered if value < 0)
                summary.append(f"{mode:8} {corner:6} {check:5} {wns:+9.1f} {tns:9.1f} {len(ordered):10d}")
                details.append(f"\n{mode} {corner} {check}, worst {args.paths}")
                for value, endpoint, startpoint in ordered[:args.paths]:
                    details.append(f"  {value:+8.1f}  {endpoint}  from {startpoint}")
    text = "\n".join(summary + details) + "\n"
    if args.out:
        Path(args.out).write_text(text)
        print(f"TIMING TABLE: {len(summary) - 1} rows and their worst paths in {args.out}")
    else:
        print(text, end="")


if __name__ == "__main__":
    main()
