# Frozen macros, pins, clock tree and supply wires
import argparse
import os
import sys

import odb

SHOWN = 5


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"check_frozen_layout: FAIL no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_frozen_layout: FAIL cannot read {path}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_frozen_layout: FAIL {path} holds no block")
    return database, chip.getBlock()


def macros(block):
    placed = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            placed[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return placed


def pins(block):
    shapes = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[bterm.getName()] = tuple(sorted(boxes))
    return shapes


def clock_cells(block):
    placed = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if iterm.isOutputSignal() and not master.isBlock():
                x, y = inst.getLocation()
                placed[inst.getName()] = (master.getName(), x, y, inst.getOrient())
    return placed


def supply_wires(block):
    shapes = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        boxes = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getName() if via else "via"
                else:
                    layer = box.getTechLayer().getName()
                boxes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType()))
        shapes[net.getName()] = sorted(boxes)
    return shapes


def compare(title, reference, revised):
    differences = []
    for name in sorted(reference.keys() | revised.keys()):
        if reference.get(name) != revised.get(name):
            differences.append(f"{name}: {reference.get(name, 'absent')} -> {revised.get(name, 'absent')}")
    print(f"check_frozen_layout: {'ok  ' if not differences else 'FAIL'} {title}: {len(reference)} in the reference, "
          f"{len(differences)} differ")
    for line in differences[:SHOWN]:
        print(f"check_frozen_layout:      {line}")
    return len(differences)


def compare_supplies(reference, revised):
    differences = 0
    total = 0
    for name in sorted(reference.keys() | revised.keys()):
        before = reference.get(name)
        after = revised.get(name)
        total += len(before or [])
        if before is None or after is None:
            print(f"check_frozen_layout:      supply net {name} only in the {'revised' if before is None else 'reference'}")
            differences += 1
            continue
        if before != after:
            lost = sorted(set(before) - set(after))
            gained = sorted(set(after) - set(before))
            differences += max(1, len(lost) + len(gained))
            for shape in (lost + gained)[:SHOWN]:
                side = "lost" if shape in lost else "new"
                print(f"check_frozen_layout:      {name} {side} {shape}")
    if total == 0:
        print("check_frozen_layout: FAIL the reference has no supply wires")
        return 1
    print(f"check_frozen_layout: {'ok  ' if not differences else 'FAIL'} supply wires: {total} shapes on "
          f"{len(reference)} nets in the reference, {differences} differ")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Hold a revised layout's macros, pins, clock tree and supply wires to the reference")
    parser.add_argument("--reference", required=True, help="database of the frozen revision")
    parser.add_argument("--revised", required=True, help="database after the ECO")
    args = parser.parse_args()

    # Read both databases
    _, reference = read(args.reference)
    print(f"check_frozen_layout: reference {args.reference}")
    _, revised = read(args.revised)
    print(f"check_frozen_layout: revised {args.revised}")

    # Compare macros, pins, clock tree cells, then supply wires
    reference_macros = macros(reference)
    if not reference_macros:
        print("check_frozen_layout: FAIL the reference has no macros")
        return 1
    failures = compare("macros (name, master, place, orientation, status)", reference_macros, macros(revised))
    reference_pins = pins(reference)
    if not reference_pins:
        print("check_frozen_layout: FAIL the reference has no pins")
        return 1
    failures += compare("pins (shapes on each layer)", reference_pins, pins(revised))
    reference_clocks = clock_cells(reference)
    if not reference_clocks:
        print("check_frozen_layout: FAIL the reference has no clock tree cells")
        return 1
    failures += compare("clock tree cells (name, master, place, orientation)", reference_clocks, clock_cells(revised))
    failures += compare_supplies(supply_wires(reference), supply_wires(revised))
    print(f"check_frozen_layout: {'pass' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
