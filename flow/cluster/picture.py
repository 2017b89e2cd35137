"""Layout picture of the routed top."""
import sys

import klayout.lay as lay

gds, layers, png = sys.argv[1:4]

# Load the merged GDS with the kit's layer colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Empty SRAM cells would otherwise show as named boxes
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Show the top's signal metals M4 to M7 and the M8 and M9 mesh thinly, so the spine and its buses stand out
colours = {40: 0xd04030, 50: 0x9040c0, 60: 0x30a040, 70: 0x3060d0, 80: 0xc0c0c0, 90: 0xe0e0e0}
for layer in view.each_layer():
    layer.visible = layer.source_layer in colours
    if layer.visible:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 0 if layer.source_layer < 80 else 1

# Save a small picture with the outline's proportions
view.save_image(png, 600, 640)
