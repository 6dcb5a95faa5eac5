# TRU top placement picture, drawing

import os
import klayout.db as db
import klayout.lay as lay

colours = {
    "die": 0x202020,
    "partition": 0xd08080,
    "sram": 0x80b060,
    "register": 0x3050c0,
    "logic": 0x70a0e0,
    "buffer": 0xe0a020,
}

# read the boxes into one layer a kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tru_top")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = db.DBox(*map(float, corners))
        shapes = top.shapes(layers[kind])
        if kind == "die":
            shapes.insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1], 0.3))
        else:
            shapes.insert(box)

# draw them
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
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
