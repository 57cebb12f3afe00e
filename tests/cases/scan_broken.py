import sys

import odb

FIRST_CHAIN = 2
SECOND_CHAIN = 5
POSITION = 600

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()


def next_scan_input(net):
    """The scan input that a net feeds, through port buffers and a lockup latch."""
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        master = term.getInst().getMaster().getName()
        if term.getMTerm().getName() == "SCD":
            return term
        if master.startswith("sg13g2_buf_"):
            output = term.getInst().findITerm("X")
        elif master == "sg13g2_dllrq_1" and term.getMTerm().getName() == "D":
            output = term.getInst().findITerm("Q")
        else:
            continue
        found = next_scan_input(output.getNet())
        if found is not None:
            return found
    return None


def chain_inputs(chain):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    inputs = []
    while True:
        term = next_scan_input(net)
        if term is None:
            return inputs
        inputs.append(term)
        net = term.getInst().findITerm("Q").getNet()


# Two chains of equal length trade their tails at the same position, so both
# stay balanced and each scan input reaches the other chain's scan output.
first = chain_inputs(FIRST_CHAIN)[POSITION]
second = chain_inputs(SECOND_CHAIN)[POSITION]
first_net = first.getNet()
second_net = second.getNet()
first.disconnect()
second.disconnect()
first.connect(second_net)
second.connect(first_net)
print(f"{first.getInst().getName()} and {second.getInst().getName()} swap their scan inputs")

odb.write_db(database, sys.argv[2])
