"""Shows that the floorplan check catches a lost spare and a moved spare.

Run inside OpenROAD: openroad -python -exit tests/spare_faults.py [--before-scan] PLACED.odb
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import odb

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_floorplan.py"
MOVE_SITES = 4
TIMEOUT_S = 900

failures = []


def result(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<14} {text}")
    if not passed:
        failures.append(item)


def check(arguments, log):
    """The check's exit code and the items that it failed, or None if it gave no verdict."""
    command = ["openroad", "-python", "-exit", str(CHECK), *arguments]
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        Path(log).write_text(f"{' '.join(command)}\n{error}\n")
        return None, None
    Path(log).write_text(f"{' '.join(command)}\n{done.stdout}")
    verdict = re.search(r"^FLOORPLAN CHECK (PASS|FAIL: (.*))$", done.stdout, re.M)
    if verdict is None:
        return done.returncode, None
    return done.returncode, set() if verdict[1] == "PASS" else set(verdict[2].split(", "))


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        return None, None
    return db, db.getChip().getBlock()


def victim(block):
    """A combinational spare, the first by name, so that a rerun picks the same one."""
    spares = sorted((inst for inst in block.getInsts()
                     if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("NAND2")),
                    key=lambda inst: inst.getName())
    return spares[0] if spares else None


def expect_failure(name, arguments, item, work):
    log = work / f"{name.replace(' ', '_')}.log"
    code, failed = check(arguments, log)
    caught = code not in (0, None) and failed is not None and item in failed
    result(caught, name, f"check exits {code}, fails {', '.join(sorted(failed)) if failed else 'nothing'} "
           f"(must fail {item})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--before-scan", action="store_true", help="passed on to the check")
    parser.add_argument("--keep", action="store_true", help="keep the altered databases and logs")
    args = parser.parse_args()
    database = os.path.abspath(args.database)
    if not os.path.isfile(database):
        result(False, "database", f"{database} does not exist")
        return 1
    scan = ["--before-scan"] if args.before_scan else []
    work = Path(tempfile.mkdtemp(prefix="spare_faults_"))

    # the database as built must pass, in both modes
    log = work / "unaltered.log"
    code, failed = check([*scan, "--reference", database, database], log)
    result(code == 0 and failed == set(), "unaltered",
           f"check exits {code}, fails {', '.join(sorted(failed)) if failed else 'nothing'}")

    # one spare removed
    db, block = load(database)
    inst = victim(block) if block else None
    if inst is None:
        result(False, "spare removed", f"no NAND2 spare in {database}")
    else:
        name = inst.getName()
        # odb refuses to remove a dont_touch cell or unhook it from a dont_touch tie net
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        odb.dbInst.destroy(inst)
        odb.write_db(db, str(work / "removed.odb"))
        print(f"note: {name} removed")
        expect_failure("spare removed", [*scan, str(work / "removed.odb")], "spare cells", work)

    # one spare moved along its row, on a fresh copy
    db, block = load(database)
    inst = victim(block) if block else None
    if inst is None:
        result(False, "spare moved", f"no NAND2 spare in {database}")
    else:
        site = block.getRows()[0].getSite().getWidth()
        box = inst.getBBox()
        status = inst.getPlacementStatus()
        orient = inst.getOrient()
        untouchable = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        inst.setPlacementStatus("PLACED")
        inst.setLocation(box.xMin() + MOVE_SITES * site, box.yMin())
        inst.setOrient(orient)
        inst.setPlacementStatus(status)
        inst.setDoNotTouch(untouchable)
        odb.write_db(db, str(work / "moved.odb"))
        print(f"note: {inst.getName()} moved {MOVE_SITES} sites east")
        expect_failure("spare moved", [*scan, "--reference", database, str(work / "moved.odb")], "spare keep", work)

    if args.keep or failures:
        print(f"note: databases and logs kept in {work}")
    else:
        shutil.rmtree(work)
    print(f"SPARE FAULTS {'FAIL: ' + ', '.join(failures) if failures else 'PASS'}")
    return 1 if failures else 0


sys.exit(main())
