# ============================================================================
# picture.py
# Placed top picture, tiles and cells by unit
# ============================================================================

# Run as: klayout -zz -r flow/top/picture.py -rd cells=CELLS.txt -rd image=OUT.png
# CELLS.txt comes from report_place.tcl: a "die" line, then "UNIT x0 y0 x1 y1"
# in um for every tile instance and placed cell.

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "tile": 0xd0d0e8,
    "west end": 0x1f77b4,
    "east end": 0x2ca02c,
    "express": 0xd62728,
    "other": 0x7f7f7f,
    "die": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xbar_top")
layers = {unit: layout.layer(index + 1, 0, unit) for index, unit in enumerate(COLOURS)}

with open(cells) as handle:
    for line in handle:
        words = line.rsplit(None, 4)
        x0, y0, x1, y1 = (float(word) for word in words[1:])
        if words[0] == "die":
            outline = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
            top.shapes(layers["die"]).insert(db.DPath(outline, 0.5))
        else:
            top.shapes(layers.get(words[0], layers["other"])).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
for unit, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = COLOURS[unit]
    properties.frame_color = COLOURS[unit]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 150)
