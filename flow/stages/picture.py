import os
import pya

# The placement as cell outlines, macros and signal wiring, without the
# power grid, which would cover everything else.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
# The reader looks for relative LEF paths beside the DEF.
config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.zoom_fit()

# The image takes the die's proportions at the given width.
box = view.cellview(0).cell.dbbox()
height = int(int(width) * box.height() / box.width() * 1.05) + 40
view.save_image(image, int(width), height)
