import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Every clock gate is bypassed: its loads move to the gate's own clock input
for gate in [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1"]:
    source = gate.findITerm("CLK").getNet()
    gated = gate.findITerm("GCLK").getNet()
    if source is None or gated is None:
        continue
    for term in list(gated.getITerms()):
        if term.getInst() != gate:
            term.disconnect()
            term.connect(source)

odb.write_db(database, sys.argv[2])
