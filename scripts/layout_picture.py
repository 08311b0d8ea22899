import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
# KLayout looks for a relative LEF path beside the DEF, which would miss the sensor's view.
lefs = [os.path.abspath(path) for path in sys.argv[3:]]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# the M8 and M9 grid would hide everything under it
for layer in view.each_layer():
    name = layer.source_name or layer.name or ""
    layer.visible = not name.upper().startswith(("M8", "M9", "V7", "V8"))
view.zoom_fit()
view.save_image(picture, 640, 400)
print(f"wrote {picture} from {os.path.basename(definition)}")
