# Picture of a block from its DEF, for the run records (klayout -zz -r)
# Variables: def_file, lef_files (space separated), image_file

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lef_files.split()
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(image_file, 2400, 1200)
print("image", image_file)
