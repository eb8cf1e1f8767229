# Layout picture
#
# Usage: klayout -zz -r flow/picture.py -rd gds=GDS -rd lyp=LYP -rd out=PNG

import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()

# Show the upper signal layers M4 to M7, and hide the supply straps on M8 and M9
hidden = {(80, 0), (85, 0), (90, 0)}
shown = {(40, 0), (50, 0), (60, 0), (70, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown and key not in hidden
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, 800, 700)
print(f"picture: wrote {out}")
