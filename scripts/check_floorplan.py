"""Holds a placed database and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD:
  openroad -python -exit scripts/check_floorplan.py [--before-scan] PLACED.odb
  openroad -python -exit scripts/check_floorplan.py --reference PLACED.odb LATER.odb
"""

import argparse
import os
import re
import sys

import numpy
import odb

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = (1.4, 1.6)
FLUSH_UM = 0.05
MIN_HALO_UM = 2.0
MIN_CHANNEL_UM = 8.0
TOP_SIGNAL_LEVEL = 7
PIN_LEVELS = (4, 7)
SCAN_CHAINS = 16

SPARE_PREFIX = "spare_"
SPARE_GROUP = {
    "NAND2x1_ASAP7_75t_L": 2,
    "NOR2x1_ASAP7_75t_L": 2,
    "INVx1_ASAP7_75t_L": 2,
    "AOI22x1_ASAP7_75t_L": 1,
    "OAI22x1_ASAP7_75t_L": 1,
    "XOR2x2_ASAP7_75t_L": 1,
    "XNOR2x2_ASAP7_75t_L": 1,
    "BUFx4_ASAP7_75t_L": 1,
    "SDFHx1_ASAP7_75t_L": 2,
    "ICGx1_ASAP7_75t_L": 1,
    "TIELOx1_ASAP7_75t_L": 1,
}
SPARE_TIE = "TIELOx1_ASAP7_75t_L"
SPARE_REACH_UM = 15.0
SPARE_ANCHOR_UM = 5.0

# groups of their own at the cell centroids of four units, the units found by instance name
SPARE_UNITS = {
    "regs": ("u_regs.", "axil_"),
    "egress": ("egr_",),
    "counters": ("u_counters.", "counter_value", "irq_status"),
    "update": ("u_presence.update_", "u_presence.u_update_"),
}

PORT_SIDES = [
    (r"ing_|crd_", "west"),
    (r"egr_", "east"),
    (r"axil_|irq$|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$", "north"),
    (r"scan_|test_mode$|bist_", "south"),
]

MACROS = {
    "desc0": r"g_desc\[0\]\.u_desc\.u_macro",
    "desc1": r"g_desc\[1\]\.u_desc\.u_macro",
    "desc2": r"g_desc\[2\]\.u_desc\.u_macro",
    "desc3": r"g_desc\[3\]\.u_desc\.u_macro",
    "mask": r"u_mask\.u_macro",
    "range_a": r"u_range_a\.u_macro",
    "range_b": r"u_range_b\.u_macro",
    "presence_even": r"g_stack\[0\]\.u_stack\.u_macro",
    "oneof_even": r"g_stack\[1\]\.u_stack\.u_macro",
    "presence_odd": r"g_stack\[2\]\.u_stack\.u_macro",
    "oneof_odd": r"g_stack\[3\]\.u_stack\.u_macro",
}

failures = []


def result(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<14} {text}")
    if not passed:
        failures.append(item)


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @classmethod
    def of(cls, rect, dbu):
        return cls(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)

    def overlaps(self, other, margin=0.0):
        return (self.x0 < other.x1 - margin and other.x0 < self.x1 - margin
                and self.y0 < other.y1 - margin and other.y0 < self.y1 - margin)

    def centre(self):
        return (self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2


def plain(name):
    return name.replace("\\", "")


def pin_side(inst, box, dbu):
    """The edge of the macro on which its signal pins lie, or None if spread."""
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        x, y = Box.of(iterm.getBBox(), dbu).centre()
        distance = {"west": x - box.x0, "east": box.x1 - x, "south": y - box.y0, "north": box.y1 - y}
        sides.add(min(distance, key=distance.get))
    return sides.pop() if len(sides) == 1 else None


def channel(side, box):
    """The strip in front of a pin edge that must stay free of macros."""
    if side == "west":
        return Box(box.x0 - MIN_CHANNEL_UM, box.y0, box.x0, box.y1)
    if side == "east":
        return Box(box.x1, box.y0, box.x1 + MIN_CHANNEL_UM, box.y1)
    if side == "south":
        return Box(box.x0, box.y0 - MIN_CHANNEL_UM, box.x1, box.y0)
    return Box(box.x0, box.y1, box.x1, box.y1 + MIN_CHANNEL_UM)


def check_utilization(block, core, dbu):
    synth = odb.dbDoubleProperty_find(block, "synth_cell_area_um2")
    target = odb.dbDoubleProperty_find(block, "target_utilization_pct")
    if synth is None or target is None:
        result(False, "utilization", "the database holds no synthesized area or target (not made by flow/floorplan.tcl)")
        return
    macro_area = 0.0
    placed_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        else:
            placed_area += area
    core_area = (core.x1 - core.x0) * (core.y1 - core.y0)
    start = 100.0 * (synth.getValue() + macro_area) / core_area
    placed = 100.0 * (placed_area + macro_area) / core_area
    passed = abs(start - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE and target.getValue() == UTILIZATION_PCT
    result(passed, "utilization",
           f"starting {start:.1f}% (flow setting {target.getValue():g}%, target {UTILIZATION_PCT:g} +-{UTILIZATION_TOLERANCE:g}), placed {placed:.1f}%")
    aspect = (core.x1 - core.x0) / (core.y1 - core.y0)
    result(ASPECT[0] <= aspect <= ASPECT[1], "outline",
           f"core {core.x1 - core.x0:.2f} x {core.y1 - core.y0:.2f} um, aspect {aspect:.2f} (about 1.5 wide to 1 high)")


def check_macros(block, core, dbu):
    found = {}
    others = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            name = plain(inst.getName())
            role = [key for key, pattern in MACROS.items() if re.fullmatch(pattern, name)]
            if len(role) != 1:
                result(False, "macros", f"{name} is not a macro of the plan")
                continue
            found[role[0]] = inst
        else:
            others.append(inst)
    missing = sorted(set(MACROS) - set(found))
    result(not missing, "macros", f"{len(found)} of {len(MACROS)} found" + (f", missing {missing}" if missing else ""))

    boxes = {role: Box.of(inst.getBBox(), dbu) for role, inst in found.items()}
    width = core.x1 - core.x0

    def flush(role):
        box = boxes[role]
        if abs(box.y1 - core.y1) <= FLUSH_UM:
            return "north"
        if abs(box.y0 - core.y0) <= FLUSH_UM:
            return "south"
        return None

    def third(role):
        x, _ = boxes[role].centre()
        return (x - core.x0) / width

    # placement by the plan's table
    for role, box in sorted(boxes.items()):
        inst = found[role]
        edge = flush(role)
        position = third(role)
        if role.startswith("desc"):
            wanted, region = ("north", "south"), position < 1 / 3
            where = "west third"
        elif role in ("presence_even", "oneof_even", "mask"):
            wanted, region = ("north",), 1 / 3 <= position <= 2 / 3
            where = "centre"
        elif role in ("presence_odd", "oneof_odd"):
            wanted, region = ("south",), 1 / 3 <= position <= 2 / 3
            where = "centre"
        else:
            wanted, region = ("south",), 0.5 <= position <= 0.9
            where = "centre-east"
        inside = box.x0 >= core.x0 - 1e-6 and box.x1 <= core.x1 + 1e-6 and box.y0 >= core.y0 - FLUSH_UM and box.y1 <= core.y1 + FLUSH_UM
        status = inst.getPlacementStatus()
        passed = edge in wanted and region and inside and status in ("FIRM", "LOCKED", "COVER")
        result(passed, "macro place",
               f"{role:<13} at ({box.x0:.2f}, {box.y0:.2f}) {inst.getOrient():<5} flush {edge or 'with no edge'}, "
               f"{position:.2f} across ({where}), {status}")
    result(sum(flush(r) == "north" for r in boxes if r.startswith("desc")) == 2
           and sum(flush(r) == "south" for r in boxes if r.startswith("desc")) == 2,
           "macro place", "two descriptor banks flush north and two flush south")
    overlapping = [(a, b) for a in boxes for b in boxes if a < b and boxes[a].overlaps(boxes[b])]
    result(not overlapping, "macro place", f"macros overlapping: {overlapping or 'none'}")

    # halos and keep-outs
    blockages = [Box.of(blockage.getBBox(), dbu) for blockage in block.getBlockages() if not blockage.isSoft()]
    for role, inst in sorted(found.items()):
        box = boxes[role]
        halo = inst.getHalo()
        reach = min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) / dbu if halo else 0.0
        keepout = Box(max(box.x0 - reach, core.x0), max(box.y0 - reach, core.y0),
                      min(box.x1 + reach, core.x1), min(box.y1 + reach, core.y1))
        covered = any(b.x0 <= keepout.x0 + 1e-3 and b.y0 <= keepout.y0 + 1e-3
                      and b.x1 >= keepout.x1 - 1e-3 and b.y1 >= keepout.y1 - 1e-3 for b in blockages)
        intruders = [plain(o.getName()) for o in others
                     if o.isPlaced() and Box.of(o.getBBox(), dbu).overlaps(keepout, 1e-3)]
        passed = reach >= MIN_HALO_UM and covered and not intruders
        result(passed, "keep-out",
               f"{role:<13} halo {reach:.2f} um, blockage {'present' if covered else 'missing'}, "
               f"{len(intruders)} cells inside" + (f" ({', '.join(intruders[:3])})" if intruders else ""))

    # pins face open cell area, away from the edge the macro is flush with
    for role, inst in sorted(found.items()):
        box = boxes[role]
        side = pin_side(inst, box, dbu)
        if side is None:
            result(False, "orientation", f"{role:<13} pins lie on more than one edge")
            continue
        front = channel(side, box)
        blocked = [other for other in boxes if other != role and boxes[other].overlaps(front)]
        off_core = front.x0 < core.x0 - 1e-6 or front.x1 > core.x1 + 1e-6 or front.y0 < core.y0 - 1e-6 or front.y1 > core.y1 + 1e-6
        passed = side != flush(role) and not blocked and not off_core
        if role in ("range_a", "range_b"):
            partner = boxes["range_b" if role == "range_a" else "range_a"]
            outward = "west" if partner.centre()[0] > box.centre()[0] else "east"
            passed = passed and side == outward
        result(passed, "orientation",
               f"{role:<13} {inst.getOrient():<5} pins face {side}, "
               + ("a clear channel of " + f"{MIN_CHANNEL_UM:g} um" if not blocked and not off_core
                  else f"blocked by {blocked or 'the core edge'}"))


def check_pins(block, dbu):
    die = Box.of(block.getDieArea(), dbu)
    wrong = []
    layers = set()
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in PORT_SIDES if re.match(pattern, name)), None)
        for bpin in bterm.getBPins():
            count += 1
            x, y = Box.of(bpin.getBBox(), dbu).centre()
            distance = {"west": x - die.x0, "east": die.x1 - x, "south": y - die.y0, "north": die.y1 - y}
            side = min(distance, key=distance.get)
            if side != wanted or distance[side] > 1.0:
                wrong.append(f"{name} on {side}")
            for box in bpin.getBoxes():
                layers.add((box.getTechLayer().getName(), box.getTechLayer().getRoutingLevel()))
        if not bterm.getBPins():
            wrong.append(f"{name} unplaced")
    result(not wrong and count > 0, "pin sides",
           f"{count} pins, {len(wrong)} off their edge" + (f": {', '.join(wrong[:5])}" if wrong else ""))
    bad_layers = sorted(name for name, level in layers if not PIN_LEVELS[0] <= level <= PIN_LEVELS[1])
    result(not bad_layers, "pin layers", f"pins on {', '.join(sorted(name for name, _ in layers))}"
           + (f", outside M4 to M7: {bad_layers}" if bad_layers else ""))


def check_layers(block, tech):
    top = block.getMaxRoutingLayer()
    name = next((layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() == top), "none")
    result(top == TOP_SIGNAL_LEVEL, "layers", f"signal routing set up to {name} (M{TOP_SIGNAL_LEVEL} at most)")


def through_buffers(net):
    """The loads and ports that a net reaches, through any buffers that repair put on it."""
    loads, ports, pending, visited = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        ports.extend(net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                out = next((i for i in inst.getITerms() if i.isOutputSignal()), None)
                if out is not None and out.getNet() is not None:
                    pending.append(out.getNet())
            else:
                loads.append(iterm)
    return loads, ports


def follow(net, seen):
    """The next scan element on a chain, from the net that leaves the previous one."""
    loads, _ = through_buffers(net)
    for iterm in loads:
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI" or (master.startswith("DLL") and pin == "D"):
            if inst.getId() in seen:
                return None
            return inst
    return None


def check_scan(block, before_scan):
    """Follows every chain from its scan_in port and returns the instances that it passes."""
    scan_cells = [inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDF") and not is_spare(inst)]
    members = set()
    if not scan_cells:
        if before_scan:
            print(f"SKIP  scan chains    not yet stitched; target {SCAN_CHAINS} chains (--before-scan given)")
        else:
            result(False, "scan chains", f"not yet stitched; target {SCAN_CHAINS} chains")
        return members
    lengths = []
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length = 0
        seen = set()
        while net is not None:
            inst = follow(net, seen)
            if inst is None:
                break
            seen.add(inst.getId())
            members.add(inst.getName())
            length += inst.getMaster().getName().startswith("SDF")
            out = next((i for i in inst.getITerms() if i.getMTerm().getName() in ("QN", "Q")), None)
            net = out.getNet() if out else None
        ends = net is not None and any(b.getName() == f"scan_out[{index}]" for b in through_buffers(net)[1])
        lengths.append(length if ends else 0)
    complete = sum(1 for length in lengths if length)
    covered = sum(lengths)
    balanced = complete and max(lengths) - min(lengths) <= 1
    result(complete == SCAN_CHAINS and covered == len(scan_cells) and balanced, "scan chains",
           f"{complete} of {SCAN_CHAINS} chains complete, {covered} of {len(scan_cells)} scan cells, "
           f"lengths {min(lengths)} to {max(lengths)}")
    return members


def is_spare(inst):
    return inst.getName().startswith(SPARE_PREFIX)


def spare_groups(block):
    """Spares by group, the group being the word after the prefix (spare_<group>_<cell>)."""
    groups = {}
    for inst in block.getInsts():
        if is_spare(inst):
            group = inst.getName()[len(SPARE_PREFIX):].split("_")[0]
            groups.setdefault(group, []).append(inst)
    return groups


def short(master):
    return master.replace("_ASAP7_75t_L", "")


def supply(iterm):
    return iterm.getSigType() in ("POWER", "GROUND")


def check_spare_cells(groups):
    counts = {master: 0 for master in SPARE_GROUP}
    wrong = []
    for group, insts in sorted(groups.items()):
        found = {}
        for inst in insts:
            master = inst.getMaster().getName()
            found[master] = found.get(master, 0) + 1
            counts[master] = counts.get(master, 0) + 1
        if found != SPARE_GROUP:
            difference = [f"{short(master)} {found.get(master, 0)}"
                          for master in sorted(set(found) | set(SPARE_GROUP))
                          if found.get(master, 0) != SPARE_GROUP.get(master, 0)]
            wrong.append(f"{group} ({', '.join(difference)})")
    if not groups:
        result(False, "spare cells", f"no instance named {SPARE_PREFIX}*")
        return
    size = sum(SPARE_GROUP.values())
    total = sum(counts.values())
    result(not wrong, "spare cells",
           f"{total} cells in {len(groups)} groups of {size}, {len(wrong)} groups not as planned"
           + (f": {', '.join(wrong[:4])}" if wrong else ""))
    for master in sorted(counts):
        expected = SPARE_GROUP.get(master, 0) * len(groups)
        result(counts[master] == expected, "spare cells",
               f"{short(master):<8} {counts[master]:>5}, expected {expected} ({SPARE_GROUP.get(master, 0)} a group)")


def group_centres(groups, dbu):
    centres = {}
    for group, insts in groups.items():
        points = [Box.of(inst.getBBox(), dbu).centre() for inst in insts]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return centres


def row_points(block, dbu):
    """Points a site apart along the middle of every row, outside the macro halos, in um."""
    keepouts = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            halo = inst.getHalo()
            keepouts.append((box.xMin() - (halo.xMin() if halo else 0), box.yMin() - (halo.yMin() if halo else 0),
                             box.xMax() + (halo.xMax() if halo else 0), box.yMax() + (halo.yMax() if halo else 0)))
    samples = []
    for row in block.getRows():
        box = row.getBBox()
        step = row.getSpacing() or row.getSite().getWidth()
        xs = numpy.append(numpy.arange(box.xMin(), box.xMax(), step), box.xMax())
        ys = numpy.full(xs.shape, (box.yMin() + box.yMax()) / 2)
        inside = numpy.zeros(xs.shape, dtype=bool)
        for x0, y0, x1, y1 in keepouts:
            inside |= (xs > x0) & (xs < x1) & (ys > y0) & (ys < y1)
        samples.append(numpy.stack([xs[~inside], ys[~inside]], axis=1))
    return numpy.concatenate(samples) / dbu if samples else numpy.empty((0, 2))


def check_spare_reach(points, centres, rows):
    if not len(points) or not centres:
        result(False, "spare reach", f"{len(points)} row points, {len(centres)} groups")
        return
    groups = numpy.array(list(centres.values()))
    nearest = numpy.empty(len(points))
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        nearest[start:start + 20000] = numpy.sqrt(
            ((chunk[:, None, :] - groups[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
    worst = int(nearest.argmax())
    x, y = points[worst]
    result(nearest[worst] <= SPARE_REACH_UM, "spare reach",
           f"{nearest[worst]:.2f} um from ({x:.2f}, {y:.2f}) to the nearest group centre, at most {SPARE_REACH_UM:g} "
           f"({len(points)} points a site apart on {rows} rows, macro halos left out)")


def check_spare_anchors(block, points, centres, dbu):
    """A unit's centroid can fall on a macro, so its group is measured from the nearest row point."""
    for unit, prefixes in SPARE_UNITS.items():
        cells = [Box.of(inst.getBBox(), dbu).centre() for inst in block.getInsts()
                 if inst.getName().startswith(prefixes) and not is_spare(inst)]
        if not cells or unit not in centres or not len(points):
            result(False, "spare anchor", f"{unit:<9} {len(cells)} cells named {', '.join(prefixes)}, "
                   f"group {SPARE_PREFIX}{unit} {'present' if unit in centres else 'missing'}, {len(points)} row points")
            continue
        centroid = numpy.array(cells).mean(axis=0)
        target = points[int(((points - centroid) ** 2).sum(axis=1).argmin())]
        centre = centres[unit]
        distance = float(numpy.sqrt(((numpy.array(centre) - target) ** 2).sum()))
        result(distance <= SPARE_ANCHOR_UM, "spare anchor",
               f"{unit:<9} centroid of {len(cells)} cells at ({centroid[0]:.2f}, {centroid[1]:.2f}), "
               f"nearest row point ({target[0]:.2f}, {target[1]:.2f}), group centre ({centre[0]:.2f}, {centre[1]:.2f}) "
               f"{distance:.2f} um from it (at most {SPARE_ANCHOR_UM:g})")


def check_spare_ties(groups):
    untied, loaded, foreign, bad_ties = [], [], [], []
    for group, insts in sorted(groups.items()):
        ties = [inst for inst in insts if inst.getMaster().getName() == SPARE_TIE]
        tie_net = None
        if len(ties) == 1:
            out = next((i for i in ties[0].getITerms() if i.isOutputSignal()), None)
            tie_net = out.getNet() if out else None
        drivers = [i for i in tie_net.getITerms() if i.isOutputSignal()] if tie_net else []
        if tie_net is None or len(drivers) != 1 or tie_net.getBTerms():
            bad_ties.append(group)
            tie_net = None
        members = {inst.getId() for inst in insts}
        if tie_net is not None:
            foreign += [f"{plain(i.getInst().getName())}/{i.getMTerm().getName()}" for i in tie_net.getITerms()
                        if i.getInst().getId() not in members]
        for inst in insts:
            if inst.getMaster().getName() == SPARE_TIE:
                continue
            for iterm in inst.getITerms():
                if supply(iterm):
                    continue
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if iterm.getIoType() == "INPUT" and (tie_net is None or iterm.getNet() is None
                                                     or iterm.getNet().getId() != tie_net.getId()):
                    untied.append(pin)
                elif iterm.getIoType() != "INPUT" and iterm.getNet() is not None:
                    loaded.append(pin)
    result(bool(groups) and not bad_ties and not untied and not foreign, "spare ties",
           f"{len(groups) - len(bad_ties)} of {len(groups)} groups with one tie-low cell alone driving its tie net, "
           f"{len(untied)} spare inputs off it, {len(foreign)} other pins on it"
           + (f": {', '.join((bad_ties + untied + foreign)[:4])}" if bad_ties or untied or foreign else ""))
    result(bool(groups) and not loaded, "spare outputs",
           f"{len(loaded)} spare outputs connected" + (f": {', '.join(loaded[:4])}" if loaded else ""))


def check_spare_chains(groups, members):
    chained = sorted(inst.getName() for insts in groups.values() for inst in insts if inst.getName() in members)
    result(bool(groups) and not chained, "spare scan",
           f"{len(chained)} spares on the scan chains ({len(members)} chain members)"
           + (f": {', '.join(chained[:4])}" if chained else ""))


def spare_places(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getBBox().xMin(), inst.getBBox().yMin(),
                             inst.getOrient(), inst.getPlacementStatus())
            for inst in block.getInsts() if is_spare(inst)}


def check_spare_reference(block, reference, path):
    before, after = spare_places(reference), spare_places(block)
    missing = sorted(set(before) - set(after))
    extra = sorted(set(after) - set(before))
    changed = sorted(name for name in set(before) & set(after) if before[name][:4] != after[name][:4])
    result(bool(before) and not missing and not extra and not changed, "spare keep",
           f"{len(before)} spares in {path}, {len(missing)} missing, {len(extra)} added, "
           f"{len(changed)} with another master, place or orientation"
           + (f": {', '.join((missing + extra + changed)[:4])}" if missing or extra or changed else ""))
    statuses = sorted({place[4] for place in after.values()})
    print(f"note: spares placed {', '.join(statuses) or 'nowhere'} in the checked database")


def check_spares(block, dbu, members):
    groups = spare_groups(block)
    centres = group_centres(groups, dbu)
    points = row_points(block, dbu)
    check_spare_cells(groups)
    if groups:
        spread = {group: max(((x - centres[group][0]) ** 2 + (y - centres[group][1]) ** 2) ** 0.5
                             for x, y in (Box.of(inst.getBBox(), dbu).centre() for inst in insts))
                  for group, insts in groups.items()}
        widest = max(spread, key=spread.get)
        print(f"note: a spare lies at most {spread[widest]:.2f} um from its group centre (group {widest})")
    check_spare_reach(points, centres, len(block.getRows()))
    check_spare_anchors(block, points, centres, dbu)
    check_spare_ties(groups)
    check_spare_chains(groups, members)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--before-scan", action="store_true",
                        help="report the chain target as not yet stitched without failing")
    parser.add_argument("--reference", help="placed database whose spares the checked one must keep unchanged")
    args = parser.parse_args()
    if args.before_scan:
        print("note: --before-scan given, the scan chain target is not judged")

    # read_db aborts on a missing file rather than return
    db = odb.dbDatabase.create()
    if not os.path.isfile(args.database) or odb.read_db(db, args.database) is None or db.getChip() is None:
        result(False, "database", f"cannot read {args.database}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = Box.of(block.getCoreArea(), dbu)

    check_utilization(block, core, dbu)
    check_macros(block, core, dbu)
    check_pins(block, dbu)
    check_layers(block, db.getTech())
    members = check_scan(block, args.before_scan)
    check_spares(block, dbu, members)

    if args.reference:
        reference = odb.dbDatabase.create()
        if not os.path.isfile(args.reference) or odb.read_db(reference, args.reference) is None \
                or reference.getChip() is None:
            result(False, "spare keep", f"cannot read {args.reference}")
        else:
            check_spare_reference(block, reference.getChip().getBlock(), args.reference)

    print(f"FLOORPLAN CHECK {'FAIL: ' + ', '.join(sorted(set(failures))) if failures else 'PASS'}")
    return 1 if failures else 0


sys.exit(main())
