# Top picture

# Draw the boxes that flow/lane/picture.tcl wrote for a stage of the top
# Run with: klayout -zz -rd boxes=FILE -rd picture=PNG -rd width=PIXELS -r flow/top/picture.py
import pya

layout = pya.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("vlsu")
styles = {"supply": 0xf0c890, "macro": 0xb8c4d0, "cell": 0x6f94c8, "flop": 0x1f3f8f, "pin": 0xc00000, "die": 0x000000}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}

with open(boxes) as text:
    for line in text:
        kind, *corners = line.split()
        canvas.shapes(layers[kind]).insert(pya.DBox(*map(float, corners)))

# Keep the die's proportions
die = canvas.dbbox()
pixels = int(width)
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
view.save_image(picture, pixels, int(pixels * die.height() / die.width()) + 8)
