import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# WIN0 takes its clock straight from the core_clk port, ahead of the tree
window = block.findInst("u_win0.u_macro")
clock_pin = window.findITerm("A_CLK")
clock_pin.disconnect()
clock_pin.connect(block.findBTerm("core_clk").getNet())

odb.write_db(database, sys.argv[2])
