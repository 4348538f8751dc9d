import argparse
import os
import sys
from pathlib import Path

import odb

LEVELS = ("rpe_top", "rpe_slice", "rpe_region_table")
CHANGE_LIMIT_PCT = 4.0
SEMAPHORE_REACH_UM = 40.0  # the pins' stretch of the east edge, down from the north-east corner


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, target, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {target:<66} {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def load(path):
    """The block of a database, or None where the file does not exist."""
    if not Path(path).exists():
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    return chip.getBlock() if chip is not None else None


def has_signals(master):
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def cells_of(block):
    """Standard cells with signal pins by name, as (master, x, y, orientation): no fill, tap or macro."""
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP" or not has_signals(master):
            continue
        x, y = inst.getLocation()
        cells[inst.getName()] = (master.getName(), x, y, inst.getOrient())
    return cells


def registers_of(block):
    return {inst.getName() for inst in block.getInsts()
            if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")}


def blocks_of(block):
    """Partitions and memories by name, as (master, width, height, x, y, orientation)."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            x, y = inst.getLocation()
            found[inst.getName()] = (master.getName(), master.getWidth(), master.getHeight(), x, y, inst.getOrient())
    return found


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def examples(names, count=3):
    names = sorted(names)
    shown = ", ".join(names[:count])
    return f"{shown} and {len(names) - count} more" if len(names) > count else shown


# CHANGED CELLS
def check_changes(check, level, start, eco):
    before = cells_of(start)
    after = cells_of(eco)
    added = set(after) - set(before)
    removed = set(before) - set(after)
    resized = {name for name in set(before) & set(after) if before[name][0] != after[name][0]}
    moved = {name for name in set(before) & set(after) - resized if before[name][1:] != after[name][1:]}
    changed = len(added) + len(removed) + len(resized) + len(moved)
    limit = CHANGE_LIMIT_PCT / 100.0 * len(before)
    check.item(changed <= limit, f"{level}: cells changed, at most {CHANGE_LIMIT_PCT:g}% of {len(before)}",
               f"{changed} ({100.0 * changed / max(1, len(before)):.2f}%): {len(added)} added, {len(resized)} resized, "
               f"{len(moved)} moved, {len(removed)} removed")
    return added, removed


# REGISTERS
def check_registers(check, level, start, eco):
    before = registers_of(start)
    after = registers_of(eco)
    added = after - before
    removed = before - after
    detail = f"{len(before)} before, {len(after)} after"
    if added:
        detail += f"; added {examples(added)}"
    if removed:
        detail += f"; removed {examples(removed)}"
    check.item(not added and not removed, f"{level}: no flop or latch added or removed", detail)


# MACROS, PARTITIONS AND OUTLINE
def check_blocks(check, level, start, eco):
    before = blocks_of(start)
    after = blocks_of(eco)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    check.item(not changed, f"{level}: macros and partitions unmoved, outlines unchanged",
               f"{len(before)} in revision A, {len(changed)} changed" + (f": {examples(changed)}" if changed else ""))
    same = box_of(start.getDieArea()) == box_of(eco.getDieArea()) and box_of(start.getCoreArea()) == box_of(eco.getCoreArea())
    dbu = eco.getDbUnitsPerMicron()
    die = eco.getDieArea()
    check.item(same, f"{level}: die and core unchanged",
               f"die {(die.xMax() - die.xMin()) / dbu:.2f} x {(die.yMax() - die.yMin()) / dbu:.2f} um")


# SEMAPHORE PINS
def check_semaphore_pins(check, eco):
    dbu = eco.getDbUnitsPerMicron()
    die = eco.getDieArea()
    lowest = die.yMax() - round(SEMAPHORE_REACH_UM * dbu)
    pins = [bterm for bterm in eco.getBTerms() if bterm.getName().startswith("sem_")]
    stray = []
    for bterm in pins:
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or any(not box.xMin() <= die.xMax() <= box.xMax() or box.yMin() < lowest for box in boxes):
            stray.append(bterm.getName())
    check.item(pins and not stray,
               f"rpe_top: semaphore pins on the east edge, {SEMAPHORE_REACH_UM:g} um below the corner",
               f"{len(pins) - len(stray)} of {len(pins)}" + (f"; e.g. {examples(stray)} elsewhere" if stray else ""))


def main():
    parser = argparse.ArgumentParser(
        prog="openroad -python scripts/check_eco.py",
        description="Holds revision B's databases to the ECO's limits against revision A's.")
    parser.add_argument("--build", default="build", help="the flow's build folder; revision B's level L is in L_b")
    parser.add_argument("--eco-database", default="final.odb", help="revision B's database in each L_b folder")
    args = parser.parse_args()
    check = Checker()
    for level in LEVELS:
        start_path = Path(args.build) / level / "final.odb"
        eco_path = Path(args.build) / f"{level}_b" / args.eco_database
        if level != "rpe_top" and not eco_path.parent.exists():
            print(f"{level}: no {eco_path.parent}, so revision B keeps revision A's {level}")
            continue
        start = load(start_path)
        eco = load(eco_path)
        if start is None or eco is None:
            missing = ", ".join(str(path) for path, block in ((start_path, start), (eco_path, eco)) if block is None)
            check.item(False, f"{level}: databases", f"cannot measure: {missing} does not exist")
            continue
        print(f"{level}: revision A {start_path}, revision B {eco_path}")
        check_changes(check, level, start, eco)
        check_registers(check, level, start, eco)
        check_blocks(check, level, start, eco)
        if level == "rpe_top":
            check_semaphore_pins(check, eco)
    print(f"ECO check: {check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    # OpenROAD's interpreter reports SystemExit as an error, so the status is set directly.
    status = main()
    sys.stdout.flush()
    os._exit(status)
