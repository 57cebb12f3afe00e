import sys

import klayout.db as db

# DEF WITH ITS ABSTRACTS
# The LEF paths are given whole, because a reader that resolves them from
# the DEF folder drops every via of a DEF streamed from elsewhere.
config = db.LEFDEFReaderConfiguration()
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.dbu = 0.001
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The abstracts only stand in for the kit's layouts, so they are emptied and
# the cells are then filled from the kit's GDS. Via cells keep their shapes.
placed = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        placed.append(cell.name)
for path in gds_files.split():
    layout.read(path)

# TOP CELL ONLY
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# Some SRAM leaf cells are empty in the kit's own GDS, so only the cells
# that the design places are required to hold shapes.
errors = 0
for name in placed:
    if output.cell(name) is None or output.cell(name).is_empty():
        print(f"ERROR cell {name} has no layout")
        errors += 1
for cell in output.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

output.write(gds_file)
print(f"{gds_file}: {sum(1 for _ in output.each_cell())} cells")
