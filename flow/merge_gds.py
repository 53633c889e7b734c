# GDS merge

import re
import sys

import pya

# Read the routed design with the platform's layer map, and its LEF files by full path
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [path for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
print("merge: read %s" % design)

# Empty the cells that the DEF made from LEF views, so the libraries' layout fills them
top_cell = layout.cell(top)
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the blocks' layout first, into their empty cells and those of the
# standard cells they use. Then read each cell library, skipping the cells that
# a block already filled, so that none is drawn twice.
for path in blocks.split():
    layout.read(path)
    print("merge: read %s" % path)
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    layout.read(path, library_options)
    print("merge: read %s" % path)

# Keep only the design's tree
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

allowed = re.compile(empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print("merge: %s has no layout, as expected" % cell.name)
        else:
            print("merge: ERROR %s has no layout" % cell.name)
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("merge: ERROR %s is not placed" % cell.name)
        errors += 1

merged.write(out)
print("merge: wrote %s with %d cells, %d errors" % (out, merged.cells(), errors))
sys.exit(1 if errors else 0)
