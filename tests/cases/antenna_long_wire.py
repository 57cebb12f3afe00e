import klayout.db as db

# An inverter's input gate carries 300 um of Metal2, about 75 um2 against
# 0.24 um2 of gate. A second inverter drives that wire, but its output
# joins the wire only through Metal3, so the gate has no diffusion on
# Metal2 and the kit's own deck passes it.
layout = db.Layout()
layout.read(cells_gds)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_case")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(10.0, 0.0)))

metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)

# LONG WIRE ON THE LOAD'S INPUT
top.shapes(via1).insert(db.DBox(0.37, 1.59, 0.56, 1.78))
top.shapes(metal2).insert(db.DBox(0.34, 1.50, 0.59, 301.5))

# DRIVER JOINED ON METAL3
top.shapes(via1).insert(db.DBox(10.875, 2.50, 11.065, 2.69))
top.shapes(metal2).insert(db.DBox(10.845, 2.45, 11.095, 301.5))
top.shapes(via2).insert(db.DBox(0.37, 301.2, 0.56, 301.39))
top.shapes(via2).insert(db.DBox(10.875, 301.2, 11.065, 301.39))
top.shapes(metal3).insert(db.DBox(0.30, 301.0, 11.135, 301.5))

layout.write(out_gds)
