import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# A tri-state buffer, which no generated list holds, joins the block
odb.dbInst_create(block, database.findMaster("sg13g2_ebufn_2"), "breach_tristate")

odb.write_db(database, sys.argv[2])
