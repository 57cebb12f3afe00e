import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# WIN1 leaves the north row for the core centre, turned by a quarter
core = block.getCoreArea()
window = sorted((inst for inst in block.getInsts()
                 if inst.getMaster().getName() == "RM_IHPSG13_1P_512x64_c2_bm_bist"), key=lambda inst: inst.getName())[1]
window.setPlacementStatus("PLACED")
window.setOrient("R90")
window.setLocation((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2)

# The die grows by one site to the east
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 480, die.yMax()))

odb.write_db(database, sys.argv[2])
