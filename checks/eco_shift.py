# Copy of a routed database with one macro or one pin shifted, for the self-test (SOURCE_ODB, BROKEN_ODB, SHIFT)
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["SOURCE_ODB"])
block = database.getChip().getBlock()
shift = os.environ["SHIFT"]

# One row site (0.46 um)
step = 460 * block.getDbUnitsPerMicron() // 1000

if shift == "macro":
    macro = min((instance for instance in block.getInsts() if instance.getMaster().isBlock()), key=lambda instance: instance.getName())
    x, y = macro.getLocation()
    status = macro.getPlacementStatus()
    # odb refuses to move a FIRM instance, so the status is lifted for the move.
    macro.setPlacementStatus("PLACED")
    macro.setLocation(x + step, y)
    macro.setPlacementStatus(status)
    print(f"macro {macro.getName()} shifted from ({x} {y}) to ({x + step} {y})")
elif shift == "pin":
    term = min((term for term in block.getBTerms() if term.getSigType() == "SIGNAL"), key=lambda term: term.getName())
    pin = next(iter(term.getBPins()))
    box = next(iter(pin.getBoxes()))
    layer, corners = box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBox.destroy(box)
    odb.dbBox.create(pin, layer, corners[0], corners[1] + step, corners[2], corners[3] + step)
    print(f"pin {term.getName()} shifted up from {corners}")
else:
    sys.exit(f"SHIFT is macro or pin, not {shift!r}")

odb.write_db(database, os.environ["BROKEN_ODB"])
