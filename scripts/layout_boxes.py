import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()

with open(sys.argv[2], "w") as output:
    die = block.getDieArea()
    output.write(f"die {die.xMin() * scale} {die.yMin() * scale} {die.xMax() * scale} {die.yMax() * scale}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        kind = "macro" if master.isBlock() else "flop" if master.isSequential() else "cell"
        box = inst.getBBox()
        output.write(f"{kind} {box.xMin() * scale} {box.yMin() * scale} {box.xMax() * scale} {box.yMax() * scale}\n")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() != "TopMetal1":
                    output.write(f"pin {box.xMin() * scale} {box.yMin() * scale} {box.xMax() * scale} {box.yMax() * scale}\n")
