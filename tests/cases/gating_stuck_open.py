import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Every unit clock gate has its enable tied high, so no unit ever stops. The
# gates inside the units stay, because the FIFO entries and the coarse array
# take theirs as write and step enables, and the testbench must still pass.
high = next((inst.findITerm("L_HI").getNet() for inst in block.getInsts()
             if inst.getMaster().getName() == "sg13g2_tiehi" and inst.findITerm("L_HI").getNet()), None)
if high is None:
    print("FAIL no tie-high net to reuse")
    sys.exit(1)
gates = []
for gate in block.getInsts():
    if gate.getMaster().getName() == "sg13g2_slgcp_1" and gate.getName().startswith("u_gate_"):
        enable = gate.findITerm("GATE")
        enable.disconnect()
        enable.connect(high)
        gates.append(gate.getName())
if len(gates) != 9:
    print(f"FAIL {len(gates)} unit clock gates found, not 9")
    sys.exit(1)
print(f"{len(gates)} unit clock gates tied open through {high.getName()}")

odb.write_db(database, sys.argv[2])
