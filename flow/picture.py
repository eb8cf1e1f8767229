# Layout picture
#
# Usage: klayout -zz -r flow/picture.py -rd gds=GDS -rd out=PNG

import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Draw M2 and the signal layers M4 to M7 in their own colours, upper layers on top, and leave
# out the supply straps on M8 and M9, which would hide the rest
view.clear_layers()
layers = [
    (20, 0xd8d8d8),
    (40, 0x3070ff),
    (50, 0xe03030),
    (60, 0x20a040),
    (70, 0xff9900),
]
for number, color in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Outline
properties = pya.LayerPropertiesNode()
properties.source = "235/0@1"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(out, 800, 680)
print(f"picture: wrote {out}")
