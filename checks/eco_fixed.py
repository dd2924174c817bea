# Macros, pins and outline of two routed databases, in OpenROAD's Python (FROZEN_ODB, ECO_ODB)
import os
import sys
from decimal import Decimal

import odb


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return chip.getBlock()


def microns(block, *values):
    units = block.getDbUnitsPerMicron()
    return " ".join(format((Decimal(value) / units).normalize(), "f") for value in values)


def box_text(block, box):
    return f"({microns(block, box.xMin(), box.yMin(), box.xMax(), box.yMax())})"


def macros(block):
    return {instance.getName(): f"{instance.getMaster().getName()} at ({microns(block, *instance.getLocation())}) {instance.getOrient()}"
            for instance in block.getInsts() if instance.getMaster().isBlock()}


def pins(block):
    found = {}
    for term in block.getBTerms():
        shapes = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechVia().getName() if box.isVia() else box.getTechLayer().getName()
                shapes.append(f"{layer} {box_text(block, box)}")
        found[term.getName()] = " ".join(sorted(shapes)) or "no shape"
    return found


def outline(block):
    return {"die": box_text(block, block.getDieArea()), "core": box_text(block, block.getCoreArea())}


def differences(kind, frozen, eco):
    found = []
    for name in sorted(frozen.keys() | eco.keys()):
        if name not in eco:
            found.append(f"{kind} {name} removed, was {frozen[name]}")
        elif name not in frozen:
            found.append(f"{kind} {name} added, is {eco[name]}")
        elif frozen[name] != eco[name]:
            found.append(f"{kind} {name} was {frozen[name]}, is {eco[name]}")
    return found


def main():
    try:
        frozen, eco = (read_block(os.environ[name]) for name in ("FROZEN_ODB", "ECO_ODB"))
    except (KeyError, OSError, ValueError) as error:
        print(f"FAIL  cannot read: {error}")
        return 1

    sides = [(function(frozen), function(eco)) for function in (outline, macros, pins)]
    if not sides[1][0] or not sides[2][0]:
        print("FAIL  the frozen database has no macro or no pin to compare")
        return 1
    found = []
    for kind, (was, now) in zip(("outline", "macro", "pin"), sides):
        found += differences(kind, was, now)
    for line in found[:20]:
        print(f"moved  {line}")
    print(f"compared the outline, {len(sides[1][0])} macros and {len(sides[2][0])} pins")
    if found:
        print(f"FAIL  {found[0]}" + (f" and {len(found) - 1} more" if len(found) > 1 else ""))
        return 1
    print("FIXED PASS")
    return 0


sys.exit(main())
