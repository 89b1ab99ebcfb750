import fnmatch
import os
import sys
import pya

# Macros that the kit ships without a layout. They stay as empty cells, a
# black box for the decks, as in the stock flow.
empty_allowed = ["fakeregfile_*", "fakeram*"]

# LEF AND DEF READER
# The platform's layer map comes from its technology file. The LEF paths are
# given whole, since the reader would look for relative ones beside the DEF.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = [os.path.abspath(gds) for gds in gds_files.split()]

layout = pya.Layout()
layout.read(def_file, options)

# CELLS WITHOUT A LAYOUT
top = layout.top_cell()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
            cell.ghost_cell = False
            print(f"empty cell {cell.name}, allowed")
        else:
            missing.append(cell.name)
if missing:
    print(f"cells without a layout: {' '.join(sorted(missing))}")
    sys.exit(1)

layout.write(output)
print(f"wrote {output} with {layout.cells()} cells")
