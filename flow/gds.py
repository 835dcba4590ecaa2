import glob
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUTPUT"]

# layer map and reader settings from the kit's technology file
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, where the vias would
# go missing with only a warning, so every LEF is given by its full path here.
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()

# Cells come from the kit's GDS and stay instances. The SRAM macros have no GDS in the
# kit, so they stay empty cells, and no LEF shape is drawn in their place.
libraries = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("gds: %d top cells in %s" % (len(tops), def_file))
top = tops[0]

# every placed master must have its layout, except the macros
macros = set(os.path.basename(path)[:-4] for path in os.environ["MACRO_LEFS"].split())
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.bbox().empty() and cell.name not in macros)
if empty:
    sys.exit("gds: no layout for %s" % ", ".join(empty))

layout.write(gds_file)
print("gds: %s with %d cells, top %s" % (gds_file, layout.cells(), top.name))
