# GDS merge of the routed layout

# Run by KLayout in batch mode, with these variables given by -rd: def_file, lyt_file,
# lef_files and gds_files (lists joined by spaces), out_file and allow_empty (cell name
# patterns that may stay without drawn views).
import fnmatch
import sys

import pya

print(f"merge: {def_file} into {out_file}")

# Read the layout with empty cells in place of the library views
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Fill them from the cell libraries
for gds in gds_files.split():
    layout.read(gds)
    print(f"merge: read {gds}")

# Fail on any cell still empty, but for the macros without a drawn view
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty.split())]
missing = sorted(set(empty) - set(allowed))
for name in sorted(allowed):
    print(f"merge: {name} has no drawn view, and stays empty")
if missing:
    print(f"merge: {len(missing)} cells have no drawn view: {' '.join(missing[:20])}")
    sys.exit(1)

# Keep only the top and what it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_file)
print(f"merge: wrote {out_file}, top cell {top.name}")
