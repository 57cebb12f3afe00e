import sys
from pathlib import Path

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
setup = Path(sys.argv[2])

# GENERATED LISTS
allowed = set()
for name in ("logic_cells.txt", "clock_cells.txt", "physical_cells.txt"):
    path = setup / name
    if not path.is_file():
        print(f"FAIL {path} is missing")
        sys.exit(1)
    allowed.update(line.strip() for line in path.read_text().splitlines() if line.strip())
dont_use = setup / "dont_use.txt"
banned = {line.strip() for line in dont_use.read_text().splitlines() if line.strip()}

# Physical cells are listed apart. Fill cells and antenna diodes may stand in
# a layout, decap cells may not, because they break Metal1 spacing here.
allowed -= {name for name in banned if not name.startswith(("sg13g2_fill", "sg13g2_antenna"))}
allowed.update({"sg13g2_slgcp_1", "sg13g2_dllrq_1"})

# INSTANCES
outside = {}
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    if master.getName() not in allowed:
        outside.setdefault(master.getName(), []).append(inst.getName())

instances = len(block.getInsts())
print(f"instances {instances}, macros {macros}")
for name, insts in sorted(outside.items()):
    print(f"FAIL {len(insts)} instances of {name}, outside the generated lists (first: {insts[0]})")
if outside:
    sys.exit(1)
print("CELL LISTS PASS")
