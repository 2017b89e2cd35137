"""Layout picture of the routed engine."""
import sys

import klayout.lay as lay

gds, layers, png = sys.argv[1:4]

# Load the merged GDS with the kit's layer colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Show the routing metals M2 to M5 alone, so that wires and macro pins stand out
colours = {20: 0x3060d0, 30: 0x30a040, 40: 0xd04030, 50: 0x9040c0}
for layer in view.each_layer():
    layer.visible = layer.source_layer in colours
    if layer.visible:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 0
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-color", "#000000")

# Save a small picture, taller than wide like the block
view.save_image(png, 300, 620)
print(f"Picture: wrote {png}")
