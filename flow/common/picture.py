# ============================================================================
# picture.py
# Layout picture from a list of boxes
# ============================================================================

# Run as: klayout -zz -r flow/common/picture.py -rd shapes=SHAPES.txt \
#   -rd image=OUT.png -rd size=WIDTHxHEIGHT
# Every line of SHAPES.txt is "KIND x0 y0 x1 y1" in um. The kinds die, band
# and tile are drawn as outlines, the rest filled. Wire lines from the routed
# reports read "signal LAYER ..." or "clock LAYER ...".

import klayout.db as db
import klayout.lay as lay

# Drawn in this order, outlines last
COLOURS = {
    "M2": 0xe0e0e0,
    "M3": 0xc6dbef,
    "M4": 0xa1d99b,
    "M5": 0xfdae6b,
    "M6": 0x6a51a3,
    "M7": 0x41b6c4,
    "inject 0": 0x1f77b4,
    "inject 1": 0x17becf,
    "west buffer": 0x2ca02c,
    "east buffer": 0xbcbd22,
    "switch": 0xd62728,
    "mask chain": 0x9467bd,
    "west end": 0x1f77b4,
    "east end": 0x2ca02c,
    "express": 0xd62728,
    "other": 0x7f7f7f,
    "clock": 0xcb181d,
    "pin": 0x000000,
    "tile": 0x636363,
    "band": 0xd4a000,
    "die": 0x000000,
}
OUTLINES = {"die": 0.5, "band": 0.4, "tile": 0.4}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(COLOURS)}

with open(shapes) as handle:
    for line in handle:
        words = line.split()
        if len(words) < 5:
            continue
        x0, y0, x1, y1 = (float(word) for word in words[-4:])
        kind = " ".join(words[:-4])
        if words[0] == "clock":
            kind = "clock"
        elif words[0] == "signal":
            kind = words[1]
        if kind not in layers:
            kind = "other"
        if kind in OUTLINES:
            outline = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
            top.shapes(layers[kind]).insert(db.DPath(outline, OUTLINES[kind]))
        else:
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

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
width, height = (int(value) for value in size.split("x"))
view.save_image(image, width, height)
