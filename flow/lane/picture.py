# Lane picture, drawing

# Read the boxes that picture.tcl wrote
import pya

layout = pya.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("lane")
styles = {"die": 0x000000, "supply": 0xf0c890, "cell": 0x9fb8e0, "flop": 0x2050b0, "macro": 0x707070, "pin": 0xc00000}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}

with open(boxes) as text:
    for line in text:
        kind, *corners = line.split()
        canvas.shapes(layers[kind]).insert(pya.DBox(*map(float, corners)))

# Draw the die's frame, then supply pins, cells, flops, macros and pins, each over the one before
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, color) in enumerate(styles.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 600, 600)
