import argparse
import os
import re
import sys
from pathlib import Path

import odb

PARTITIONS = ("rpe_slice", "rpe_region_table")
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 5.0  # placement, ports and taps move it a few points either way
KEEP_OUT_UM = 1.0  # least halo that rows keep around a macro, on every side
PIN_CHANNEL_UM = 4.0  # free depth in front of an SRAM's pin edge
STRIP_MAX_UM = 12.0
CHAINS = 16
ROUTING_LAYER = {"rpe_slice": "M6", "rpe_region_table": "M6", "rpe_top": "M7"}
SUPPLY_LAYER = {"rpe_slice": "M6", "rpe_region_table": "M6", "rpe_top": "M9"}

# Each interface as (label, port patterns, edge, span). The span is the part of the edge that
# its pins may use, in fractions of the edge's length from its west or south end.
PIN_SIDES = {
    "rpe_slice": [
        ("beat", ["beat_*"], "north", (0.0, 0.5)),
        ("clock and reset", ["clk", "rst_n"], "north", (0.4, 0.6)),
        ("write-out", ["wo_*"], "south", (0.0, 1.0)),
        ("miss and fill", ["miss_*", "fill_*", "invalidate"], "east", (0.0, 1.0)),
        ("responses and done", ["resp_*", "done_*", "idle"], "east", (0.0, 1.0)),
        ("scan", ["scan_*"], "east", (0.0, 1.0)),
    ],
    "rpe_region_table": [
        ("lookup and answer", ["lookup_*", "answer_*"], "west", (0.0, 1.0)),
        ("configuration", ["cfg_valid", "cfg_write", "cfg_page", "cfg_index*", "cfg_wdata*"], "west", (0.0, 1.0)),
        ("read answers", ["cfg_done", "cfg_rdata*", "ready"], "west", (0.5, 1.0)),
        ("clock and reset", ["clk", "rst_n"], "west", (0.0, 1.0)),
        ("scan", ["scan_*"], "south", (0.0, 1.0)),
    ],
    "rpe_top": [
        ("clock and reset", ["clk", "rst_n"], "west", (0.4, 0.6)),
        ("ingress", ["rx_*"], "west", (0.0, 1.0)),
        ("write ports", ["wr0_*", "wr1_*"], "south", (0.0, 1.0)),
        ("semaphore", ["sem_*"], "north", (0.5, 1.0)),
        ("scan", ["scan_*"], "east", (0.0, 0.25)),
    ],
}


# A miss that stands in signoff/pending under a key without a colon is reported and does not
# fail the check, as signoff treats its own pending rows. Only items that name a key can be listed.
PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"


def listed_misses():
    keys = {}
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not line.startswith("#") and ":" not in fields[0]:
                keys[fields[0]] = fields[1] if len(fields) > 1 else ""
    return keys


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.missed = 0
        self.listed = listed_misses()

    def item(self, ok, target, figure, key=None):
        if not ok and key in self.listed:
            print(f"MISS  {target:<46} {figure}, listed in signoff/pending as {key}")
            self.missed += 1
            return
        print(f"{'PASS' if ok else 'FAIL'}  {target:<46} {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def um(value, dbu):
    return value / dbu


def settings_of(level):
    """The level's flow settings, from the plain 'set NAME VALUE' lines of its setup script."""
    path = Path("flow") / level / "setup.tcl"
    if not path.exists():
        return None
    found = {}
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+([^\s;]+)", path.read_text(), re.M):
        found[name] = value
    return found


def matches(patterns, name):
    base = name.split("[")[0]
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


def edge_of(box, die):
    """The die edge that a pin touches, and its place along that edge as a fraction."""
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    edge = min(distances, key=distances.get)
    along = (x - die.xMin()) / width if edge in ("north", "south") else (y - die.yMin()) / height
    return edge, along


def facing(pin_box, inst_box):
    """The side of a macro on which a box of its pins lies."""
    gaps = {"west": pin_box.xMin() - inst_box.xMin(), "east": inst_box.xMax() - pin_box.xMax(),
            "south": pin_box.yMin() - inst_box.yMin(), "north": inst_box.yMax() - pin_box.yMax()}
    return min(gaps, key=gaps.get)


def band(inst_box, side, depth):
    """The rectangle of the given depth in front of one side of a box, as (x1, y1, x2, y2)."""
    x1, y1, x2, y2 = inst_box.xMin(), inst_box.yMin(), inst_box.xMax(), inst_box.yMax()
    return {"west": (x1 - depth, y1, x1, y2), "east": (x2, y1, x2 + depth, y2),
            "south": (x1, y1 - depth, x2, y1), "north": (x1, y2, x2, y2 + depth)}[side]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_outline(check, block, level, dbu):
    die = block.getDieArea()
    width, height = um(die.dx(), dbu), um(die.dy(), dbu)
    if level != "rpe_top":
        check.item(True, "outline (no target at this level)", f"{width:.2f} x {height:.2f} um")
        return
    ratio = width / height
    check.item(abs(ratio - 1.5) <= 0.002 and width > height, "outline 3:2, wide side south",
               f"{width:.2f} x {height:.2f} um, ratio {ratio:.4f}")


def check_utilization(check, block, level, dbu, settings):
    if level == "rpe_top":
        return
    planned = settings.get("core_utilization")
    check.item(planned is not None and abs(float(planned) * 100 - UTILIZATION_PCT) < 1e-6,
               f"flow setting core_utilization = {UTILIZATION_PCT / 100:.2f}", f"{planned}")
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or not inst.isPlaced():
            continue
        used += master.getWidth() * master.getHeight()
    measured = 100.0 * used / core_area if core_area else float("nan")
    check.item(abs(measured - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
               f"utilization {UTILIZATION_PCT:g}% +-{UTILIZATION_TOLERANCE_PCT:g}",
               f"{measured:.1f}% (cells, taps and macros over {um(core.dx(), dbu):.1f} x {um(core.dy(), dbu):.1f} um core)",
               key=f"utilization_{level}")


def check_keep_outs(check, block, level, dbu, settings, macros):
    halo_x = float(settings.get("macro_halo_x", "nan"))
    halo_y = float(settings.get("macro_halo_y", "nan"))
    check.item(halo_x >= KEEP_OUT_UM and halo_y >= KEEP_OUT_UM,
               f"flow setting macro halo at least {KEEP_OUT_UM:g} um", f"x {halo_x:g} um, y {halo_y:g} um")
    if not macros:
        check.item(False, "keep-outs around macros", "no macro in the database")
        return
    least_x, least_y, offenders = float("inf"), float("inf"), []
    boxes = [box_tuple(inst.getBBox()) for inst in macros]
    reach = int(5 * dbu)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box_tuple(inst.getBBox())
        for macro, box in zip(macros, boxes):
            if not overlaps(cell, (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)):
                continue
            same_rows = cell[1] < box[3] and box[1] < cell[3]
            same_columns = cell[0] < box[2] and box[0] < cell[2]
            if same_rows:
                gap = max(box[0] - cell[2], cell[0] - box[2])
                least_x = min(least_x, gap)
                if gap < round(halo_x * dbu):
                    offenders.append(f"{inst.getName()} {um(gap, dbu):.3f} um beside {macro.getName()}")
            if same_columns:
                gap = max(box[1] - cell[3], cell[1] - box[3])
                least_y = min(least_y, gap)
                if gap < round(halo_y * dbu):
                    offenders.append(f"{inst.getName()} {um(gap, dbu):.3f} um from {macro.getName()}")
    figure = f"nearest cell {um(least_x, dbu):.3f} um beside, {um(least_y, dbu):.3f} um above or below a macro"
    if offenders:
        figure += f"; {len(offenders)} inside the halo, e.g. {offenders[0]}"
    check.item(not offenders and least_x != float("inf"), "keep-outs: no cell inside a macro's halo", figure)


def check_pin_sides(check, block, level, dbu):
    die = block.getDieArea()
    ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for label, patterns, edge, (low, high) in PIN_SIDES[level]:
        members = [bterm for bterm in ports if matches(patterns, bterm.getName())]
        if not members:
            check.item(False, f"pins: {label} on the {edge} edge", f"no port matches {' '.join(patterns)}")
            continue
        wrong, unplaced = [], []
        for bterm in members:
            pins = bterm.getBPins()
            if not pins or pins[0].getPlacementStatus() == "NONE":
                unplaced.append(bterm.getName())
                continue
            side, along = edge_of(bterm.getBBox(), die)
            if side != edge or not low - 1e-6 <= along <= high + 1e-6:
                wrong.append(f"{bterm.getName()} on {side} at {along:.2f}")
        where = f" ({low:g} to {high:g} of it)" if (low, high) != (0.0, 1.0) else ""
        figure = f"{len(members) - len(wrong) - len(unplaced)} of {len(members)}"
        if wrong:
            figure += f"; e.g. {wrong[0]}"
        if unplaced:
            figure += f"; {len(unplaced)} unplaced, e.g. {unplaced[0]}"
        check.item(not wrong and not unplaced, f"pins: {label} on the {edge} edge{where}", figure)


def check_macro_orientation(check, block, level, dbu, macros):
    if level == "rpe_top":
        slices = sorted((inst for inst in macros if inst.getMaster().getName() == "rpe_slice"), key=lambda inst: inst.getName())
        orients = {inst.getName(): str(inst.getOrient()) for inst in slices}
        check.item(len(slices) == 4 and len(set(orients.values())) == 1, "slices in one orientation",
                   ", ".join(f"{name} {orient}" for name, orient in orients.items()) or "no rpe_slice instance")
        spread, compared = 0, 0
        for name in [f"wo_data[{bit}]" for bit in range(512)] + [f"wo_strb[{bit}]" for bit in range(64)]:
            places = []
            for inst in slices:
                iterm = inst.findITerm(name)
                if iterm is None:
                    continue
                box = iterm.getBBox()
                places.append((box.xMin() + box.xMax()) / 2)
            if len(places) == len(slices) and places:
                spread = max(spread, max(places) - min(places))
                compared += 1
        check.item(compared == 576 and spread <= 1, "write-out bit i at one x in every slice",
                   f"largest spread {um(spread, dbu):.3f} um over {compared} bits" if compared else "no write-out pins found")
        return
    core = box_tuple(block.getCoreArea())
    srams = [inst for inst in macros if inst.getMaster().getName().startswith(("fakeram", "fakeregfile"))]
    if not srams:
        check.item(False, "SRAM pins face the logic", "no SRAM in the database")
        return
    others = [(inst, box_tuple(inst.getBBox())) for inst in macros]
    depth = round(PIN_CHANNEL_UM * dbu)
    blocked, fronts = [], []
    for inst in srams:
        inst_box = inst.getBBox()
        sides = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
                continue
            side = facing(iterm.getBBox(), inst_box)
            sides[side] = sides.get(side, 0) + 1
        if not sides:
            blocked.append(f"{inst.getName()} has no signal pins")
            continue
        side = max(sides, key=sides.get)
        front = band(inst_box, side, depth)
        inside = front[0] >= core[0] and front[1] >= core[1] and front[2] <= core[2] and front[3] <= core[3]
        hit = [other.getName() for other, box in others if other is not inst and overlaps(front, box)]
        shared = [other.getName() for other, other_front in fronts if overlaps(front, other_front)]
        fronts.append((inst, front))
        if not inside or hit or shared:
            reason = "the core edge" if not inside else hit[0] if hit else f"the pins of {shared[0]} in one channel"
            blocked.append(f"{inst.getName()} ({inst.getOrient()}) pins on its {side} side face {reason}")
    figure = f"{len(srams) - len(blocked)} of {len(srams)} with a channel of {PIN_CHANNEL_UM:g} um of their own in front of the pins"
    if blocked:
        figure += f"; {blocked[0]}"
    check.item(not blocked, "SRAM pins face the logic", figure)


def trace_chains(block):
    """Chains from scan_in[k] to a scan output, through scan flops, lockup latches, buffers,
    inverters and hardened partitions. Returns ({k: flops}, whether any chain is stitched)."""
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
    through = {"SI": ("QN", "Q"), "D": ("Q", "QN"), "A": ("Y",)}

    def next_loads(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    stitched = False
    for inst in block.getInsts():
        si = inst.findITerm("SI")
        net = si.getNet() if si is not None else None
        if net is None:
            continue
        drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if net.getBTerms() or any(not name.startswith("TIE") for name in drivers):
            stitched = True
            break
    chains = {}
    for k in range(CHAINS):
        start = ports.get(f"scan_in[{k}]")
        if start is None or start.getNet() is None:
            continue
        net, flops, seen = start.getNet(), 0, set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            if any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
                chains[k] = flops
                break
            step = None
            for iterm in next_loads(net):
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                master = inst.getMaster()
                if master.isBlock() and pin.startswith("scan_in["):
                    out = inst.findITerm(pin.replace("scan_in", "scan_out"))
                    step = out.getNet() if out is not None else None
                    break
                name = master.getName()
                if pin == "SI" and name.startswith("SDF"):
                    flops += 1
                elif pin == "D" and name.startswith("DLL"):
                    pass
                elif pin == "A" and name.startswith(("BUF", "INV", "HB")):
                    pass
                else:
                    continue
                for out_pin in through[pin]:
                    out = inst.findITerm(out_pin)
                    if out is not None and out.getNet() is not None:
                        step = out.getNet()
                        break
                break
            net = step
    return chains, stitched


def check_scan(check, block, level, before_scan):
    chains, stitched = trace_chains(block)
    if not stitched and not chains:
        check.item(before_scan, f"scan chains: {CHAINS}",
                   "not yet stitched" + (" (expected at this stage)" if before_scan else ""))
        return
    lengths = sorted(chains.values())
    figure = f"{len(chains)} chains from scan_in to scan_out"
    if lengths:
        figure += f", {lengths[0]} to {lengths[-1]} scan flops each"
    check.item(len(chains) == CHAINS and all(lengths), f"scan chains: {CHAINS}", figure)


def check_layers(check, block, level, tech):
    limit = tech.findLayer(ROUTING_LAYER[level])
    supply = tech.findLayer(SUPPLY_LAYER[level])
    top = block.getMaxRoutingLayer()
    layer = tech.findRoutingLayer(top) if top else None
    check.item(layer is not None and layer.getName() == limit.getName(), f"max routing layer {limit.getName()}",
               layer.getName() if layer is not None else "not set in the database")
    high_pins = []
    for bterm in block.getBTerms():
        signal = bterm.getSigType() not in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                level_of = box.getTechLayer().getRoutingLevel()
                if level_of > (limit if signal else supply).getRoutingLevel():
                    high_pins.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    check.item(not high_pins, f"pins at most {limit.getName()}, supply pins at most {supply.getName()}",
               f"{len(high_pins)} above" + (f", e.g. {high_pins[0]}" if high_pins else ""))
    above = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            layer_of = decoder.getLayer()
            if layer_of is not None and layer_of.getRoutingLevel() > limit.getRoutingLevel():
                above[net.getName()] = layer_of.getName()
                break
    check.item(not above, f"signal wires at most {limit.getName()}",
               f"{len(above)} nets above" + (f", e.g. {next(iter(above.items()))}" if above else ""))
    power_high, signal_special = set(), set()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layer_of = sbox.getTechLayer()
                if sbox.isVia():
                    layer_of = None
                if layer_of is None:
                    continue
                if net.getSigType() in ("POWER", "GROUND"):
                    if layer_of.getRoutingLevel() > supply.getRoutingLevel():
                        power_high.add(layer_of.getName())
                elif layer_of.getRoutingLevel() > limit.getRoutingLevel():
                    signal_special.add(f"{net.getName()} on {layer_of.getName()}")
    check.item(not power_high, f"supply grid at most {supply.getName()}",
               "none above" if not power_high else f"straps on {' '.join(sorted(power_high))}")
    check.item(not signal_special, f"layers above {limit.getName()} only for power",
               "no signal shapes there" if not signal_special else f"{len(signal_special)}: {sorted(signal_special)[0]}")


def check_strips(check, block, level, dbu, macros):
    if level != "rpe_top":
        return
    die = box_tuple(block.getDieArea())
    partitions = [(inst.getName(), box_tuple(inst.getBBox())) for inst in macros if inst.getMaster().getName() in PARTITIONS]
    if len(partitions) != 5:
        check.item(False, f"channels and edge strips at most {STRIP_MAX_UM:g} um", f"{len(partitions)} partitions found, 5 expected")
        return
    widest, where = 0, ""
    for name, box in partitions:
        for side in ("west", "east", "south", "north"):
            if side in ("west", "east"):
                facing_boxes = [other for _, other in partitions if other is not box and other[1] < box[3] and box[1] < other[3]]
                if side == "west":
                    gap = min([box[0] - other[2] for other in facing_boxes if other[2] <= box[0]] + [box[0] - die[0]])
                else:
                    gap = min([other[0] - box[2] for other in facing_boxes if other[0] >= box[2]] + [die[2] - box[2]])
            else:
                facing_boxes = [other for _, other in partitions if other is not box and other[0] < box[2] and box[0] < other[2]]
                if side == "south":
                    gap = min([box[1] - other[3] for other in facing_boxes if other[3] <= box[1]] + [box[1] - die[1]])
                else:
                    gap = min([other[1] - box[3] for other in facing_boxes if other[1] >= box[3]] + [die[3] - box[3]])
            if gap > widest:
                widest, where = gap, f"{side} of {name}"
    check.item(widest <= round(STRIP_MAX_UM * dbu), f"channels and edge strips at most {STRIP_MAX_UM:g} um",
               f"widest {um(widest, dbu):.2f} um, {where}")


def main():
    parser = argparse.ArgumentParser(
        prog="openroad -python scripts/check_floorplan.py",
        description="Holds a placed database, and the flow settings of its level, to the floorplan and scan targets.")
    parser.add_argument("database")
    parser.add_argument("--before-scan", action="store_true", help="the chains are not stitched yet at this stage")
    args = parser.parse_args()
    check = Checker()
    db = odb.dbDatabase.create()
    if not Path(args.database).exists():
        check.item(False, "database", f"{args.database} does not exist")
        return finish(check)
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    level = block.getName()
    dbu = block.getDbUnitsPerMicron()
    print(f"floorplan check of {level} in {args.database}")
    settings = settings_of(level)
    if level not in ROUTING_LAYER or settings is None:
        check.item(False, "level", f"{level} is not one of {', '.join(ROUTING_LAYER)} with a flow setup")
        return finish(check)
    unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
    check.item(unplaced == 0, "every instance placed", f"{unplaced} unplaced")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check_outline(check, block, level, dbu)
    check_utilization(check, block, level, dbu, settings)
    check_keep_outs(check, block, level, dbu, settings, macros)
    check_macro_orientation(check, block, level, dbu, macros)
    check_pin_sides(check, block, level, dbu)
    check_strips(check, block, level, dbu, macros)
    check_layers(check, block, level, db.getTech())
    check_scan(check, block, level, args.before_scan)
    return finish(check)


def finish(check):
    print(f"floorplan check: {check.passed} passed, {check.missed} listed misses, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    # OpenROAD's interpreter reports SystemExit as an error, so the status is set directly.
    status = main()
    sys.stdout.flush()
    os._exit(status)
