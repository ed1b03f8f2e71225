# GDS merge of the routed layout
#
# klayout -zz -r scripts/gds_merge.py -rd def_file=DEF -rd tech_file=LYT -rd lef_files="LEF ..."
#   -rd gds_files="GDS ..." -rd allow_empty=REGEX -rd out_file=GDS

import re
import sys

import pya

lefs = lef_files.split()
libraries = gds_files.split()
print(f"gds merge: {def_file} with {len(lefs)} LEF and {len(libraries)} GDS files")

# read the DEF with the kit's layer map
# Cells come from the GDS libraries alone, so the DEF leaves them as empty
# references, and every LEF is named with its full path because the map's own
# path counts from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()
print(f"gds merge: read {design.name}, {layout.cells()} cells")

# fill the cells from the libraries
for library in libraries:
    layout.read(library)
    print(f"gds merge: read {library}")

# drop library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Every cell needs a layout, except the macros without one, which stay as
# named placeholders.
used = set()
design.called_cells()
for index in design.called_cells():
    used.add(index)
empty = []
placeholders = []
for index in sorted(used):
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if re.fullmatch(allow_empty, cell.name):
            placeholders.append(cell.name)
        else:
            empty.append(cell.name)
if placeholders:
    print(f"gds merge: no layout for {', '.join(sorted(placeholders))}, kept as placeholders")
if empty:
    print(f"gds merge: FAIL, no layout for {len(empty)} cells: {', '.join(sorted(empty)[:20])}")
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(out_file, save_options)
print(f"gds merge: wrote {out_file}, {len(used)} cells below {design.name}")
