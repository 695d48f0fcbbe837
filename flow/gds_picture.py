# Layout picture from a GDS

import pya

# Metal colours, lowest first
metals = [
    ("20/0", 0x9ecae1), ("30/0", 0x74c476), ("40/0", 0xfd8d3c),
    ("50/0", 0x9e9ac8), ("60/0", 0xef6548), ("70/0", 0x969696),
    ("80/0", 0x525252), ("90/0", 0x252525),
]

# Read the stream and show the metals solid, with the die outline
view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
skip = [layer for layer in globals().get("skip", "").split(",") if layer]
for source, colour in metals:
    if source in skip:
        continue
    node = pya.LayerPropertiesNode()
    node.source = source + "@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for source in ("235/5",):
    node = pya.LayerPropertiesNode()
    node.source = source + "@1"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()

# Save a small picture of the die alone
width = int(globals().get("width", "800"))
box = view.cellview(0).layout().top_cell().dbbox()
height = max(100, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"picture: {picture}, {width} x {height}")
