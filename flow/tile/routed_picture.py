# ============================================================================
# routed_picture.py
# Routed tile picture, wires coloured by layer
# ============================================================================

# Run as: klayout -zz -r flow/tile/routed_picture.py -rd wires=WIRES.txt -rd image=OUT.png
# WIRES.txt comes from report_route.tcl: a "die" and a "band" line, then
# "signal|clock LAYER x0 y0 x1 y1" in um for every routed segment.

import klayout.db as db
import klayout.lay as lay

# Drawn in this order, so the band's outline lies on top
COLOURS = {
    "M2": 0xe0e0e0,
    "M3": 0xc6dbef,
    "M4": 0xa1d99b,
    "M5": 0xfdae6b,
    "M6": 0x6a51a3,
    "clock": 0xcb181d,
    "band": 0xd4a000,
    "die": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xbar_tile")
layers = {}
for index, name in enumerate(COLOURS):
    layers[name] = layout.layer(index + 1, 0, name)

with open(wires) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "die":
            x0, y0, x1, y1 = (float(word) for word in words[1:])
            top.shapes(layers["die"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0),
                db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.3))
        elif words[0] == "band":
            x0, y0, x1, y1 = (float(word) for word in words[1:])
            top.shapes(layers["band"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0),
                db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))
        else:
            kind, layer = words[0], words[1]
            x0, y0, x1, y1 = (float(word) for word in words[2:])
            name = "clock" if kind == "clock" else layer
            if name in layers:
                top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = COLOURS[name]
    properties.frame_color = COLOURS[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 520)
