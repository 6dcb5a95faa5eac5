# Routed layout picture

import os
import klayout.db as db
import klayout.lay as lay

# show the signal layers of the streamed layout
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["PICTURE_GDS"], False)
view.load_layer_props(os.environ["PICTURE_LYP"])
# The kit's layer colours are pale stipples, so each shown layer gets a
# solid colour of its own.
colours = {"M2": 0x3050c0, "M3": 0xd04040, "M4": 0x30a040, "M5": 0xe09020, "M6": 0x9040c0, "M7": 0x20a0b0}
shown = set(os.environ.get("PICTURE_LAYERS", "M2 M3 M4 M5 M6 M7").split())
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    words = props.name.split()
    props.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    if props.visible:
        props.fill_color = colours.get(words[3], 0x808080)
        props.frame_color = props.fill_color
        props.dither_pattern = 0
    node.next()
view.max_hier()
view.zoom_fit()

# size the picture to the die
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
box = view.active_cellview().cell.dbbox()
view.save_image(os.environ["PICTURE_PNG"], width, int(width * box.height() / box.width()) + 8)
print("picture:", os.environ["PICTURE_PNG"])
