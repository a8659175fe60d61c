import sys

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
gds_file, layer_file, png_file, width, height = sys.argv[1:6]
width, height = int(width), int(height)

# VIEW
# Drawn offscreen, with the kit's layer colours. Cells are shown to the depth of the memories and the slices'
# own cells, so their outlines and the routing read at this size.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()

# Only the signal metals and the outlines are drawn. Fill, wells, diffusion and the supply straps on the top
# metals would hide the routing.
shown = ("Metal2", "Metal3", "Metal4", "Metal5", "prBoundary")
for layer in view.each_layer():
    layer.visible = any(layer.name.startswith(name) for name in shown) and "TopMetal" not in layer.name
view.update_content()

view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height}")
