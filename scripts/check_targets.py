import argparse
import json
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(sys.argv[0]).resolve().parent))
from check_floorplan import PARTITIONS, STRIP_MAX_UM, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT  # noqa: E402

LEVELS = PARTITIONS + ("rpe_top",)
OUTLINE_RATIO = 1.5
OUTLINE_TOLERANCE = 0.002
SLVT_MAX_PCT = 32.0
IR_DROP_MAX_PCT = 3.0
TARGETS = ("utilization", "channels", "outline", "slvt", "ir")


class Results:
    def __init__(self):
        self.missed = 0

    def item(self, status, target, figure):
        print(f"{status:<4}  {target:<60} {figure}")
        if status == "MISS":
            self.missed += 1

    def judge(self, ok, target, figure):
        self.item("PASS" if ok else "MISS", target, figure)


def load(path):
    """The block of a database, or None where the file does not exist."""
    if not Path(path).exists():
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    return chip.getBlock() if chip is not None else None


def area_um2(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def has_signals(master):
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def is_tap(master):
    return master.getType() == "CORE_WELLTAP"


def logic_cells(block):
    """Placed standard cells with signal pins: no fill, decap, tap or macro."""
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and has_signals(inst.getMaster()) and not is_tap(inst.getMaster())]


# UTILIZATION
def utilization(block):
    """Cells, taps and macros over the core, in percent."""
    dbu = block.getDbUnitsPerMicron()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_tap(master) or has_signals(master):
            used += area_um2(inst.getBBox(), dbu)
    core = block.getCoreArea()
    return 100.0 * used / area_um2(core, dbu), (core.xMax() - core.xMin()) / dbu, (core.yMax() - core.yMin()) / dbu


def check_utilization(results, build):
    for level in PARTITIONS:
        for stage, name in (("start", "3_place.odb"), ("final", "final.odb")):
            path = Path(build) / level / name
            target = f"utilization of {level}, {stage}"
            block = load(path)
            if block is None:
                results.item("MISS", target, f"cannot measure: {path} does not exist")
                continue
            pct, width, height = utilization(block)
            figure = f"{pct:.1f}% of the {width:.1f} x {height:.1f} um core ({path})"
            if stage == "start":
                results.judge(abs(pct - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                              f"{target}, {UTILIZATION_PCT:g}% +-{UTILIZATION_TOLERANCE_PCT:g}", figure)
            else:
                results.item("INFO", f"{target} (reported)", figure)


# CHANNELS AND OUTLINE
def channels(block):
    """The gap on every side of every partition to the next partition that faces it, or to the
    core edge, once for each pair. Returns [(label, microns)]."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    edges = {"west": core.xMin(), "south": core.yMin(), "east": core.xMax(), "north": core.yMax()}
    boxes = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS}
    found = {}
    for name, box in sorted(boxes.items()):
        for side in ("west", "east", "south", "north"):
            horizontal = side in ("west", "east")
            facing = []
            for other_name, other in boxes.items():
                if other_name == name:
                    continue
                if horizontal and not (other.yMin() < box.yMax() and box.yMin() < other.yMax()):
                    continue
                if not horizontal and not (other.xMin() < box.xMax() and box.xMin() < other.xMax()):
                    continue
                gap = {"west": box.xMin() - other.xMax(), "east": other.xMin() - box.xMax(),
                       "south": box.yMin() - other.yMax(), "north": other.yMin() - box.yMax()}[side]
                if gap >= 0:
                    facing.append((gap, other_name))
            edge_gap = {"west": box.xMin() - edges["west"], "east": edges["east"] - box.xMax(),
                        "south": box.yMin() - edges["south"], "north": edges["north"] - box.yMax()}[side]
            gap, other_name = min(facing + [(edge_gap, f"the core's {side} edge")])
            key = tuple(sorted((name, other_name))) if not other_name.startswith("the core") else (name, side)
            label = f"{name} to {other_name}" if other_name.startswith("the core") else f"{key[0]} to {key[1]}"
            found[key] = (label, gap / dbu)
    return list(found.values()), len(boxes)


def check_channels(results, build):
    for stage, name in (("floorplan", "2_floorplan.odb"), ("final", "final.odb")):
        path = Path(build) / "rpe_top" / name
        block = load(path)
        if block is None:
            results.item("MISS", f"top channels at most {STRIP_MAX_UM:g} um, {stage}", f"cannot measure: {path} does not exist")
            continue
        gaps, count = channels(block)
        if count != 5:
            results.item("MISS", f"top channels at most {STRIP_MAX_UM:g} um, {stage}", f"{count} partition instances in {path}, 5 expected")
            continue
        for label, microns in gaps:
            results.judge(microns <= STRIP_MAX_UM + 1e-6, f"channel, {stage}: {label}", f"{microns:.2f} um")


def check_outline(results, build):
    for stage, name in (("floorplan", "2_floorplan.odb"), ("final", "final.odb")):
        path = Path(build) / "rpe_top" / name
        target = f"outline 3:2, wide side south, {stage}"
        block = load(path)
        if block is None:
            results.item("MISS", target, f"cannot measure: {path} does not exist")
            continue
        die, dbu = block.getDieArea(), block.getDbUnitsPerMicron()
        width, height = die.dx() / dbu, die.dy() / dbu
        ratio = width / height
        results.judge(abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE and width > height, target,
                      f"{width:.2f} x {height:.2f} um, ratio {ratio:.4f}")


# THRESHOLD VOLTAGES
def check_slvt(results, build):
    totals = {}
    for level in LEVELS:
        for stage, name in (("placed", "3_place.odb"), ("final", "final.odb")):
            path = Path(build) / level / name
            target = f"SLVT at most {SLVT_MAX_PCT:g}% of cells, {level}, {stage}"
            block = load(path)
            if block is None:
                results.item("MISS", target, f"cannot measure: {path} does not exist")
                continue
            cells = logic_cells(block)
            slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
            if not cells:
                results.item("MISS", target, f"no standard cell in {path}")
                continue
            pct = 100.0 * slvt / len(cells)
            results.judge(pct <= SLVT_MAX_PCT, target, f"{pct:.1f}% ({slvt} of {len(cells)} cells)")
            totals.setdefault(stage, {})[level] = (slvt, len(cells))
    for stage, counts in totals.items():
        if len(counts) == len(LEVELS):
            copies = {"rpe_slice": 4, "rpe_region_table": 1, "rpe_top": 1}
            slvt = sum(counts[level][0] * copies[level] for level in LEVELS)
            cells = sum(counts[level][1] * copies[level] for level in LEVELS)
            results.item("INFO", f"SLVT of the whole hierarchy, {stage} (reported)", f"{100.0 * slvt / cells:.1f}% ({slvt} of {cells} cells)")


# STATIC IR DROP
# The drops of the levels add, so the top's drop and the worst partition's must stay within
# the specification's 3% together.
def check_ir(results, runs):
    target = f"IR drop, top plus worst partition, at most {IR_DROP_MAX_PCT:g}%"
    drops, problems = {}, []
    for level in LEVELS:
        path = Path(runs) / level / "report.json"
        if not path.exists():
            problems.append(f"{path} does not exist")
            continue
        try:
            figures = json.loads(path.read_text()).get("figures", {})
        except json.JSONDecodeError as error:
            problems.append(f"{path} is not readable: {error}")
            continue
        if "ir_drop_pct" not in figures:
            problems.append(f"{path} has no ir_drop_pct (the ir check did not run)")
            continue
        drops[level] = float(figures["ir_drop_pct"])
        results.item("INFO", f"IR drop of {level} (reported)", f"{drops[level]:.3f}% ({path})")
    if problems:
        results.item("MISS", target, "cannot measure: " + "; ".join(problems))
        return
    worst = max(PARTITIONS, key=lambda level: drops[level])
    total = drops["rpe_top"] + drops[worst]
    results.judge(total <= IR_DROP_MAX_PCT, target,
                  f"{total:.3f}% (rpe_top {drops['rpe_top']:.3f}% + {worst} {drops[worst]:.3f}%)")


def main():
    parser = argparse.ArgumentParser(
        prog="openroad -python scripts/check_targets.py",
        description="Holds the layouts and sign-off reports to the targets that signoff does not measure.")
    parser.add_argument("--build", default="build", help="the flow's build folder, with a folder for each level")
    parser.add_argument("--runs", default="build/signoff", help="the folder of the levels' signoff runs")
    parser.add_argument("--targets", default=",".join(TARGETS), help=f"some of {','.join(TARGETS)}")
    args = parser.parse_args()
    chosen = args.targets.split(",")
    results = Results()
    unknown = [name for name in chosen if name not in TARGETS]
    if unknown:
        results.item("MISS", "targets", f"unknown target {unknown[0]}")
        return finish(results)
    if "utilization" in chosen:
        check_utilization(results, args.build)
    if "channels" in chosen:
        check_channels(results, args.build)
    if "outline" in chosen:
        check_outline(results, args.build)
    if "slvt" in chosen:
        check_slvt(results, args.build)
    if "ir" in chosen:
        check_ir(results, args.runs)
    return finish(results)


def finish(results):
    print(f"target check: {results.missed} missed")
    return 1 if results.missed else 0


if __name__ == "__main__":
    # OpenROAD's interpreter reports SystemExit as an error, so the status is set directly.
    try:
        status = main()
    except Exception as error:  # a database or report that cannot be read is a miss
        print(f"MISS  {'target check':<60} cannot run: {error!r}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
