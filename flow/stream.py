import sys

import pya

# Arguments come from klayout's -rd options.
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
lef_files = globals()["lef_files"].split()
cell_gds_files = globals()["cell_gds_files"].split()
layer_map = globals()["layer_map"]

# CELL LAYOUTS
cell_layouts = []
for path in cell_gds_files:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF WITH THE KIT'S LAYER MAP
# Every LEF macro is taken from the kit's GDS and never drawn from its LEF, so an abstract can not stand in for a
# missing cell layout unnoticed.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = cell_layouts
lefdef.produce_cell_outlines = False
design = pya.Layout()
design.read(def_file, options)

# EMPTY CELLS
top = design.top_cell()
empty = []
for index in top.each_child_cell():
    cell = design.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

design.write(gds_file)
print("wrote %s with top cell %s and %d cells" % (gds_file, top.name, design.cells()))
