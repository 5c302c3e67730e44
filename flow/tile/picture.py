# ============================================================================
# picture.py
# Placed tile picture, cells coloured by unit
# ============================================================================

# Run as: klayout -zz -r flow/tile/picture.py -rd cells=CELLS.txt -rd image=OUT.png
# CELLS.txt comes from report_place.tcl: a "die", "band" and "pin" line each,
# then "UNIT x0 y0 x1 y1" in um for every placed cell.

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "inject 0": 0x1f77b4,
    "inject 1": 0x17becf,
    "west buffer": 0x2ca02c,
    "east buffer": 0xbcbd22,
    "switch": 0xd62728,
    "mask chain": 0x9467bd,
    "other": 0x7f7f7f,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xbar_tile")
layers = {}
for index, unit in enumerate(list(COLOURS) + ["die", "band", "pin"]):
    layers[unit] = layout.layer(index + 1, 0, unit)

with open(cells) as handle:
    for line in handle:
        words = line.rsplit(None, 4)
        unit = words[0]
        x0, y0, x1, y1 = (float(word) for word in words[1:])
        box = db.DBox(x0, y0, x1, y1)
        if unit == "die":
            top.shapes(layers["die"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0),
                db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.3))
        else:
            top.shapes(layers.get(unit, layers["other"])).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
for unit, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    colour = COLOURS.get(unit, {"die": 0x000000, "band": 0xffd700, "pin": 0x000000}.get(unit))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if unit == "band" else 0
    properties.transparent = unit == "band"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 520)
