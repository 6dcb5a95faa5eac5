# TRU top placement picture, drawing

import os
import re
import klayout.db as db
import klayout.lay as lay

colours = {
    "die": 0x202020,
    "partition": 0xd08080,
    "sram": 0x80b060,
    "register": 0x3050c0,
    "logic": 0x70a0e0,
    "buffer": 0xe0a020,
    "overflow": 0xff0000,
    "label": 0x000000,
}

# read the boxes into one layer a kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tru_top")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind == "label":
            text = db.DText(corners[0].replace("_", " "), float(corners[2]), float(corners[3]))
            text.size = float(corners[1])
            text.halign = 1
            text.valign = 1
            top.shapes(layers[kind]).insert(text)
            continue
        box = db.DBox(*map(float, corners))
        shapes = top.shapes(layers[kind])
        if kind == "die":
            shapes.insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1], 0.3))
        else:
            shapes.insert(box)

# add the overflowing global-route cells of a congestion report
congestion = os.environ.get("PICTURE_CONGESTION")
if congestion:
    cells = 0
    with open(congestion) as report:
        for line in report:
            match = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", line)
            if match:
                top.shapes(layers["overflow"]).insert(db.DBox(*map(float, match.groups())))
                cells += 1
    print("picture: %d overflowing cells from %s" % (cells, congestion))

# draw them
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "1")
view.show_layout(layout, False)
for kind, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % list(colours).index(kind)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
die = layout.top_cell().dbbox()
view.save_image(os.environ["PICTURE_PNG"], width, int(width * die.height() / die.width()) + 8)
print("picture:", os.environ["PICTURE_PNG"])
