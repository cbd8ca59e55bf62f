import sys

import klayout.db as db
import klayout.lay as lay

# LAYOUT
gds_path, layer_properties, picture_path, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)


# Show top-level routing only
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()

# PICTURE
layout = view.cellview(0).layout()
box = layout.top_cell().bbox()
height = int(width * box.height() / box.width())
view.save_image(picture_path, width, height)
print(f"wrote {picture_path}, {width} by {height} pixels, of {layout.top_cell().name}")
