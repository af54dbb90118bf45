#!/usr/bin/env python3
"""Standard-cell power of the idle and quarter loads against full load, from gate-level activity,
split by cell class and by unit, with the SRAM estimates and the idle rule for SRAM enables.

Usage: python3 scripts/power_ratios.py [--odb DATABASE] [--spef SPEF] [--activity-only] [--idle-trace TRACE]
                                      [--leakage-only]
"""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

BUILD = Path(os.environ.get("BUILD_DIR", "build/mcv"))
REPORTS = BUILD / "reports"
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4"]

IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
RUNS = ("workload", "quarter", "idle", "bist")
LOADS = ("workload", "quarter", "idle")
SEGMENT_CYCLES = 256

# SRAM power for IR in mW, accessed in every cycle and disabled, and the pins
# that show an access
SRAM_ACCESS_MW = {"fakeram_256x64": 3.0, "fakeregfile_128x64": 3.0, "fakeram_256x128": 5.0}
SRAM_DISABLED_MW = 0.1
SRAM_PINS = {
    "fakeram_256x64": ("clk", ("ce_in",)),
    "fakeram_256x128": ("clk", ("ce_in",)),
    "fakeregfile_128x64": ("rclk", ("ren_in", "wen_in")),
}

# Units by the first part of a cell's name: the RTL instance, or for a
# register named after a port of that instance, the port's prefix.
UNITS = (
    ("stream ranks", ("u_stream", "u_credit", "rank_", "egr_", "crd_")),
    ("classifier", ("u_classifier", "desc_", "framing_local_")),
    ("presence", ("u_presence", "stack_", "mask_", "framing_sequence_", "missing_", "oneof_")),
    ("enum checker", ("u_enum", "range_", "enum_")),
    ("UTF-8 checker", ("u_utf8",)),
    ("counters and registers", ("u_counters", "u_regs", "u_table_seq", "counter_", "irq_", "command_",
                                "table_", "axil_", "check_", "sequencer_")),
    ("BIST", ("u_bist", "bist_")),
    ("SRAM wrappers", ("g_desc", "g_stack", "u_mask", "u_range_a", "u_range_b")),
    ("spare cells", ("spare_",)),
)
CLASSES = ("clock network", "clock gates", "registers", "combinational", "leakage")


def fail(text):
    print(f"POWER FAIL: {text}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    if done.returncode:
        fail(f"{Path(command[0]).name} stopped with code {done.returncode}, see {log}")


def tool_env(**settings):
    env = dict(os.environ)
    env.setdefault("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    env.setdefault("BUILD_DIR", str(BUILD))
    env.update({key: str(value) for key, value in settings.items()})
    return env


def export_netlist(database, work):
    netlist = work / "netlist.v"
    run(OPENROAD + ["scripts/write_netlist.tcl"], work / "netlist.log", tool_env(NETLIST_DB=database, NETLIST_OUT=netlist))
    return netlist


def macro_instances(netlist):
    found = re.findall(r"^\s*(fakeram_256x64|fakeram_256x128|fakeregfile_128x64)\s+\\?(\S+)\s*\(",
                       netlist.read_text(), re.M)
    if len(found) != 11:
        fail(f"{len(found)} SRAM macros in {netlist}, expected 11")
    return {name: master for master, name in found}


def build_simulator(netlist, work):
    run(["yosys", "-q", "-c", "scripts/cell_models.tcl"], work / "cell_models.log", tool_env(MODEL_DIR=work))
    sources = [str(work / "cells.v"), *sorted(glob.glob("sim/*.v")), str(netlist),
               "tb/mcv_tb.sv", "scripts/power_window.sv"]
    digest = hashlib.md5(b"".join(Path(source).read_bytes() for source in sources)).hexdigest()
    stamp = work / "obj" / "sources.md5"
    if stamp.exists() and stamp.read_text() == digest:
        return
    # The netlist's cells are named _N_, which a trace leaves out unless told.
    run(["verilator", "--binary", "--timing", "-j", "4", "-O1", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--trace", "--trace-underscore", "--trace-max-array", "1",
         "--Mdir", str(work / "obj"), "--top-module", "power_window", "-o", "sim", *sources],
        work / "verilator.log")
    stamp.write_text(digest)


def figures(log):
    found = {}
    for line in log.read_text().splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
        if match:
            found[match[1]] = float(match[2])
    return found


def trace(name, work):
    simulator = str(work / "obj" / "sim")
    log = work / f"{name}.log"
    run([simulator, f"+test={name}", "+period_ns=0.889"], log)
    text = log.read_text()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the {name} run does not pass on the netlist, see {log}")

    values = figures(log)
    start, end = ("bist_start_ns", "bist_end_ns") if name == "bist" else ("window_start_ns", "window_end_ns")
    if start not in values or end not in values or values[end] <= values[start]:
        fail(f"the {name} run printed no window, see {log}")

    vcd = work / f"{name}.vcd"
    run([simulator, f"+test={name}", "+period_ns=0.889", f"+trace={vcd}",
         f"+from_ns={values[start]}", f"+to_ns={values[end]}"], work / f"{name}.trace.log")
    return vcd, values[start], values[end]


def access_counts(vcd, macros):
    """Core cycles in which each macro has a port enabled, sampled at its clock's rising edge,
    in stretches of SEGMENT_CYCLES: a list of [cycles, {macro: enabled cycles}]."""
    pins = {}
    scope = []
    with open(vcd) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) > 3 and scope[-2] == "dut" and scope[-1] in macros:
                pins.setdefault(words[3], []).append((scope[-1], words[4]))
            elif words[0] == "$var" and scope[-1:] == ["dut"] and words[4] == "core_clk":
                pins.setdefault(words[3], []).append(("", "core_clk"))
            elif words[0] == "$enddefinitions":
                break

        ports = {}
        for code, uses in pins.items():
            for instance, pin in uses:
                ports[instance, pin] = code
        wanted = [("", "core_clk")]
        for instance, master in macros.items():
            clock, enables = SRAM_PINS[master]
            wanted += [(instance, clock)] + [(instance, enable) for enable in enables]
        missing = [f"{instance}/{pin}" for instance, pin in wanted if (instance, pin) not in ports]
        if missing:
            fail(f"{vcd} has no trace of {', '.join(missing[:4])}")

        values = {code: "x" for code in pins}
        segments = []

        def settle(before):
            clock = ports["", "core_clk"]
            if before[clock] == "0" and values[clock] == "1":
                if not segments or segments[-1][0] == SEGMENT_CYCLES:
                    segments.append([0, dict.fromkeys(macros, 0)])
                segments[-1][0] += 1
            if not segments:
                return
            for instance, master in macros.items():
                clock, enables = SRAM_PINS[master]
                code = ports[instance, clock]
                if before[code] == "0" and values[code] == "1":
                    segments[-1][1][instance] += any(before[ports[instance, enable]] == "1" for enable in enables)

        before = dict(values)
        for line in lines:
            if line[0] == "#":
                settle(before)
                before = dict(values)
            elif line[0] in "01xz" and line[1:].strip() in values:
                values[line[1:].strip()] = line[0]
        settle(before)

    if not segments:
        fail(f"{vcd} holds no core clock cycle")
    return segments


def enabled_cycles(segments, macros):
    return {instance: sum(counts[instance] for _, counts in segments) for instance in macros}


def access_rates(segments, macros):
    cycles = sum(length for length, _ in segments)
    return {instance: count / cycles for instance, count in enabled_cycles(segments, macros).items()}


def sram_estimate(rates, macros):
    return {instance: SRAM_DISABLED_MW + (SRAM_ACCESS_MW[macros[instance]] - SRAM_DISABLED_MW) * rate
            for instance, rate in rates.items()}


def annotation(path):
    pins = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^(\w+)\s+(\d+)\s*$", line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        pins[match[1]] = int(match[2])
    if "vcd" not in pins:
        fail(f"no activity annotation reported in {path}")
    unannotated = pins.pop("unannotated", 0)
    return sum(pins.values()), unannotated


def read_cells(work):
    cells = {}
    for line in (work / "cells.txt").read_text().splitlines():
        name, master, outputs, inputs = line.split()
        cells[name] = (master, [] if outputs == "-" else outputs.split(","), [] if inputs == "-" else inputs.split(","))
    return cells


def cell_class(master, outputs, clock_nets):
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "registers"
    if outputs and all(net in clock_nets for net in outputs):
        return "clock network"
    return "combinational"


def unit_by_name(name):
    head = re.split(r"[.\[]", name)[0]
    for unit, prefixes in UNITS:
        if any(head == prefix or (prefix.endswith("_") and head.startswith(prefix)) for prefix in prefixes):
            return unit
    return None


def assign_units(cells, classes):
    """A cell without a unit in its name (synthesis logic, repair and clock buffers) takes the unit
    of the named cells it drives, through other such cells, or else of those that drive it, when
    they all lie in one unit. Clock buffers left over are the trunk."""
    drivers, loads = {}, {}
    for name, (_, outputs, inputs) in cells.items():
        for net in outputs:
            drivers.setdefault(net, []).append(name)
        for net in inputs:
            loads.setdefault(net, []).append(name)
    named = {name: unit_by_name(name) for name in cells}

    def reached(name, neighbours, memo):
        if name not in memo:
            memo[name] = frozenset()
            found = set()
            for other in neighbours(name):
                found |= {named[other]} if named[other] else reached(other, neighbours, memo)
            memo[name] = frozenset(found)
        return memo[name]

    def driven(name):
        return [load for net in cells[name][1] for load in loads.get(net, ())]

    def driving(name):
        return [driver for net in cells[name][2] for driver in drivers.get(net, ())]

    sys.setrecursionlimit(100000)
    forward, backward = {}, {}
    units, how = {}, {"name": 0, "connection": 0, "clock trunk": 0, "unassigned": 0}
    for name in classes:
        if named[name]:
            units[name] = named[name]
            how["name"] += 1
            continue
        found = reached(name, driven, forward) or reached(name, driving, backward)
        if len(found) == 1:
            units[name] = next(iter(found))
            how["connection"] += 1
        elif classes[name] == "clock network":
            units[name] = "clock trunk"
            how["clock trunk"] += 1
        else:
            units[name] = "unassigned"
            how["unassigned"] += 1
    return units, how


def spare_leakage(work, instances):
    """The spare cells' names and their summed leakage in mW from one instance report."""
    spares = (work / "spare_cells.txt").read_text().split()
    leakage = 0.0
    for line in instances.read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            fail(f"unparsed line in {instances}: {line}")
        if words[0].startswith("spare_"):
            leakage += 1e3 * float(words[3])
    return spares, leakage


def leakage_only(database, spef, work):
    run(OPENROAD + ["scripts/power.tcl"], work / "power.log",
        tool_env(POWER_DB=database, POWER_SPEF=spef or "", POWER_DIR=work, POWER_TRACES=""))
    instances = work / "leakage.instances.txt"
    if not instances.exists() or not (work / "spare_cells.txt").exists():
        fail(f"power.tcl wrote no leakage report, see {work / 'power.log'}")
    cells = {name for name, (master, _, _) in read_cells(work).items() if not master.startswith("fake")}
    total = 0.0
    for line in instances.read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            fail(f"unparsed line in {instances}: {line}")
        if words[0] in cells:
            total += 1e3 * float(words[3])
    if not total:
        fail(f"no standard-cell leakage in {instances}")
    spares, leakage = spare_leakage(work, instances)
    lines = [f"Standard-cell leakage at TT (0.7 V, 25 C) of {database}, without activity", "",
             f"{'cells':<28}{'count':>8}{'leakage uW':>12}{'share':>8}",
             f"{'standard cells':<28}{len(cells):>8}{1e3 * total:>12.3f}{1:>8.1%}",
             f"{'spare cells':<28}{len(spares):>8}{1e3 * leakage:>12.3f}{leakage / total:>8.1%}"]
    if not spares:
        lines.append("The database holds no spare cells, so their leakage is 0.")
    (REPORTS / "power_leakage.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def table(rows, columns, width=10, label=26):
    lines = [f"{'':<{label}}" + "".join(f"{column:>{width}}" for column in columns)]
    for name, values in rows:
        lines.append(f"{name:<{label}}" + "".join(f"{value:>{width}.3f}" for value in values))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="database to measure; default final.odb with final.spef, else place.odb")
    parser.add_argument("--spef", help="extracted parasitics; without them, estimated from placement")
    parser.add_argument("--activity-only", action="store_true",
                        help="stop after the activity of the loads and the SRAM estimates, for the IR analysis")
    parser.add_argument("--idle-trace", help="count the SRAM enables in this trace of an idle window and stop")
    parser.add_argument("--leakage-only", action="store_true",
                        help="report the leakage of every cell and of the spares, without simulation")
    args = parser.parse_args()

    if args.odb is None:
        final, final_spef = BUILD / "final.odb", BUILD / "final.spef"
        args.odb = str(final if final.exists() else BUILD / "place.odb")
        if final.exists() and final_spef.exists():
            args.spef = str(final_spef)
    for path in (args.odb, args.spef, args.idle_trace):
        if path and not Path(path).is_file():
            fail(f"{path} does not exist")
    stage = Path(args.odb).stem
    work = BUILD / "power" / stage
    work.mkdir(parents=True, exist_ok=True)
    REPORTS.mkdir(parents=True, exist_ok=True)

    if args.leakage_only:
        return leakage_only(args.odb, args.spef, work)

    netlist = export_netlist(args.odb, work)
    macros = macro_instances(netlist)

    # no SRAM may be enabled in an idle cycle
    if args.idle_trace:
        enables = enabled_cycles(access_counts(args.idle_trace, macros), macros)
        for instance in sorted(macros):
            if enables[instance]:
                print(f"{instance} enabled in {enables[instance]} cycles")
        total = sum(enables.values())
        print(f"POWER FAIL: {total} SRAM enables in {args.idle_trace}" if total
              else f"POWER PASS: no SRAM enable in {args.idle_trace}")
        return 1 if total else 0

    # activity of each run over its window
    estimates = work / "sram_mw.txt"
    for old in [estimates, *work.glob("sram_mw.*.txt")]:
        old.unlink(missing_ok=True)
    build_simulator(netlist, work)
    runs = LOADS if args.activity_only else RUNS
    windows = {name: trace(name, work) for name in runs}

    # SRAM estimates from measured access rates
    segments = {name: access_counts(windows[name][0], macros) for name in runs}
    rates = {name: access_rates(segments[name], macros) for name in runs}
    sram = {name: sram_estimate(rates[name], macros) for name in runs}
    for name in LOADS:
        (work / f"sram_mw.{name}.txt").write_text(
            "".join(f"{instance} {sram[name][instance]:.4f}\n" for instance in sorted(macros)))
    estimates.write_text((work / "sram_mw.workload.txt").read_text())
    if args.activity_only:
        print(f"activity of {', '.join(LOADS)} and SRAM estimates of {args.odb} in {work}")
        return 0
    idle_enables = enabled_cycles(segments["idle"], macros)

    # power of every window in one session
    run(OPENROAD + ["scripts/power.tcl"], work / "power.log",
        tool_env(POWER_DB=args.odb, POWER_SPEF=args.spef or "", POWER_DIR=work,
                 POWER_TRACES=" ".join(f"{name} {windows[name][0]}" for name in RUNS)))
    cells, liberty_macros, pins = {}, {}, {}
    for name in RUNS:
        try:
            groups = json.loads((work / f"{name}.power.json").read_text())
            cells[name] = 1e3 * (groups["Total"]["total"] - groups["Macro"]["total"])
            liberty_macros[name] = 1e3 * groups["Macro"]["total"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"no power report of the {name} run ({error})")
        pins[name] = annotation(work / f"{name}.annotation.txt")

    # split by class and by unit
    every_cell = read_cells(work)
    netlist_cells = {name: cell for name, cell in every_cell.items() if not cell[0].startswith("fake")}
    clock_nets = set((work / "clock_nets.txt").read_text().split())
    classes = {name: cell_class(master, outputs, clock_nets) for name, (master, outputs, _) in netlist_cells.items()}
    units, how = assign_units(every_cell, classes)
    unit_names = [unit for unit, _ in UNITS] + ["clock trunk", "unassigned"]
    by_class = {name: dict.fromkeys(CLASSES, 0.0) for name in RUNS}
    by_unit = {name: dict.fromkeys(unit_names, 0.0) for name in RUNS}
    for name in RUNS:
        for line in (work / f"{name}.instances.txt").read_text().splitlines():
            instance, internal, switching, leakage = line.split()
            if instance not in netlist_cells:
                continue
            internal, switching, leakage = 1e3 * float(internal), 1e3 * float(switching), 1e3 * float(leakage)
            by_class[name][classes[instance]] += internal + switching
            by_class[name]["leakage"] += leakage
            by_unit[name][units[instance]] += internal + switching + leakage
        total = sum(by_class[name].values())
        if abs(total - cells[name]) > 1e-3 * cells[name]:
            fail(f"the cells of the {name} run add up to {total:.3f} mW, the design's report gives {cells[name]:.3f} mW")

    # BIST runs its groups in turn, so its heaviest stretch is compared
    bist_rates = max(({instance: counts[instance] / length for instance in macros} for length, counts in segments["bist"]),
                     key=lambda stretch: sum(sram_estimate(stretch, macros).values()))
    bist_sram = sram_estimate(bist_rates, macros)

    checks = [
        ("idle / full load", cells["idle"] / cells["workload"], IDLE_LIMIT),
        ("quarter / full load", cells["quarter"] / cells["workload"], QUARTER_LIMIT),
        ("BIST peak / full load, cells and SRAM", (cells["bist"] + sum(bist_sram.values()))
         / (cells["workload"] + sum(sram["workload"].values())), 1.0),
    ]
    failed = [name for name, value, limit in checks if value > limit]
    idle_total = sum(idle_enables.values())
    if idle_total:
        failed.append(f"{idle_total} SRAM enables in the idle window")

    parasitics = f"parasitics from {args.spef}" if args.spef else "parasitics estimated from placement"
    lines = [f"Power at TT (0.7 V, 25 C) of {args.odb}, {parasitics}, activity from gate-level runs of the bench", ""]
    lines.append(f"{'run':<10}{'window ns':>22}{'cells mW':>10}{'SRAM mW':>9}{'Liberty':>9}"
                 f"{'annotated':>11}{'unannotated':>13}")
    for name in RUNS:
        window = f"{windows[name][1]:.1f} to {windows[name][2]:.1f}"
        sram_mw = sum((bist_sram if name == "bist" else sram[name]).values())
        lines.append(f"{name:<10}{window:>22}{cells[name]:>10.3f}{sram_mw:>9.2f}{liberty_macros[name]:>9.2f}"
                     f"{pins[name][0]:>11}{pins[name][1]:>13}")
    lines += ["", "Cells are every standard cell including clock gates and the clock tree. SRAM is the estimate",
              "of the specification's per-macro figures at the measured access rates (BIST: its heaviest",
              f"{SEGMENT_CYCLES} cycles). Liberty is the kit SRAM models' own figure, reported apart and not used.",
              "Annotated and unannotated count the pins whose activity came from the trace and those without."]
    if not args.spef:
        lines.append("The ratios count for sign-off only on the routed design with extracted parasitics.")
    lines += ["", f"{'target':<40}{'figure':>9}{'limit':>9}  result"]
    for name, value, limit in checks:
        lines.append(f"{name:<40}{value:>9.1%}{limit:>9.0%}  {'FAIL' if value > limit else 'PASS'}")
    lines.append(f"{'SRAM enables in the idle window':<40}{idle_total:>9}{0:>9}  {'FAIL' if idle_total else 'PASS'}")

    # spares are in the cells column; they draw leakage only, so they weigh most on the idle ratio
    lines += ["", f"{'spare cells':<12}{'count':>6}" + "".join(f"{name + ' uW':>14}" for name in RUNS)]
    spare_names, _ = spare_leakage(work, work / "workload.instances.txt")
    spare_uw = {name: 1e3 * spare_leakage(work, work / f"{name}.instances.txt")[1] for name in RUNS}
    lines.append(f"{'leakage':<12}{len(spare_names):>6}" + "".join(f"{spare_uw[name]:>14.3f}" for name in RUNS))
    if spare_names:
        lines.append(f"Spare leakage is {spare_uw['idle'] / (1e3 * cells['idle']):.2%} of the idle cell power "
                     f"and {spare_uw['workload'] / (1e3 * cells['workload']):.2%} of full load.")
    else:
        lines.append("The database holds no spare cells, so their leakage is 0.")

    # signoff takes one figure per master, so each master gets its mean
    toml = ["[power]", "# estimate: kit SRAM figures scaled by the access rates of the full-load workload"]
    for master in sorted(SRAM_ACCESS_MW):
        share = [sram["workload"][instance] for instance in macros if macros[instance] == master]
        toml.append(f"macro_mw.{master} = {sum(share) / len(share):.3f}")
    (REPORTS / "power_macro_mw.toml").write_text("\n".join(toml) + "\n")

    verdict = f"POWER FAIL: {', '.join(failed)}" if failed else "POWER PASS"
    verdict += f" (on {args.odb})"
    lines += ["", f"Split by class and unit in {REPORTS / 'power_split.txt'}, SRAM by macro in {REPORTS / 'power_sram.txt'}.",
              "", verdict]
    (REPORTS / "power.txt").write_text("\n".join(lines) + "\n")

    split = [f"Standard-cell power in mW by class and by unit, {args.odb} at TT, {parasitics}", ""]
    split += table([(group, [by_class[name][group] for name in RUNS]) for group in CLASSES]
                   + [("total", [cells[name] for name in RUNS])], RUNS)
    split += ["", "Leakage is every cell's. The other classes are internal and switching power: clock network",
              "is the buffers and inverters of the clock tree, registers include their clock pins, and",
              "clock gates drive the gated clock nets.", ""]
    split += table([(unit, [by_unit[name][unit] for name in RUNS]) for unit in unit_names]
                   + [("total", [cells[name] for name in RUNS])], RUNS)
    split += [""] + textwrap.wrap(
        f"Of {len(netlist_cells)} cells, {how['name']} carry their unit in their name, and {how['connection']} take "
        "the unit of the named cells that they drive, or else of those that drive them, where these lie in one "
        f"unit. {how['clock trunk']} clock buffers that serve several units form the trunk, and {how['unassigned']} "
        "other cells serve several units and stay unassigned. Units are matched by name as follows:", 100)
    for unit, prefixes in UNITS:
        split.append(f"  {unit}: {', '.join(prefix + ('*' if prefix.endswith('_') else '') for prefix in prefixes)}")
    (REPORTS / "power_split.txt").write_text("\n".join(split) + "\n")

    sram_lines = ["SRAM power (estimate: the specification's per-macro figures scaled by the measured access rate;",
                  f"idle gives enabled cycles, which must be 0; BIST is its heaviest {SEGMENT_CYCLES} cycles)", ""]
    sram_lines.append(f"{'macro':<28}{'master':<20}{'full':>7}{'mW':>6}{'quarter':>9}{'mW':>6}"
                      f"{'idle':>6}{'mW':>6}{'BIST':>7}{'mW':>6}")
    for instance in sorted(macros):
        sram_lines.append(f"{instance:<28}{macros[instance]:<20}"
                          f"{rates['workload'][instance]:>7.1%}{sram['workload'][instance]:>6.2f}"
                          f"{rates['quarter'][instance]:>9.1%}{sram['quarter'][instance]:>6.2f}"
                          f"{idle_enables[instance]:>6}{sram['idle'][instance]:>6.2f}"
                          f"{bist_rates[instance]:>7.1%}{bist_sram[instance]:>6.2f}")
    sram_lines.append(f"{'total':<48}{sum(sram['workload'].values()):>13.2f}{sum(sram['quarter'].values()):>15.2f}"
                      f"{idle_total:>6}{sum(sram['idle'].values()):>6.2f}{sum(bist_sram.values()):>13.2f}")
    sram_lines += ["", f"For signoff/mcv.toml, in {REPORTS / 'power_macro_mw.toml'}:", *toml]
    (REPORTS / "power_sram.txt").write_text("\n".join(sram_lines) + "\n")

    print("\n".join(split + [""] + sram_lines + [""] + lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
