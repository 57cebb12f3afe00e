import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0x404040, "macro": 0x3060a0, "cell": 0x909090, "flop": 0xd08020, "pin": 0xc02020}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# ROUTED LAYOUT
# A streamed GDS is drawn with the kit's layer colours, cells shown flat.
if "gds_file" in globals():
    index = view.load_layout(gds_file, False)
    view.load_layer_props(layer_file)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

# PLACEMENT BOXES
else:
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(COLOURS, start=1)}
    with open(boxes_file) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            x1, y1, x2, y2 = (float(value) for value in corners)
            if kind == "pin":
                x1, y1, x2, y2 = x1 - 3, y1 - 3, x2 + 3, y2 + 3
            top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for kind, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(kind) + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
width = int(globals().get("image_width", 1500))
view.save_image(image_file, width, width * 2 // 3)
