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

# Save a small picture, taller than wide like the block
view.save_image(png, 300, 620)
print(f"Picture: wrote {png}")
