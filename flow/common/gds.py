# ------------------------------------------------------------------------------
# gds.py  Merge a routed DEF with the cells' GDS
# ------------------------------------------------------------------------------

import re
import sys

import pya

technology_file = globals()["technology"]
def_file        = globals()["def_file"]
lef_files       = globals()["lef_files"].split()
gds_files       = globals()["gds_files"].split()
out_file        = globals()["out_file"]
allow_empty     = re.compile(globals().get("allow_empty", "^$"))

# Routed layout

# The LEF paths of the technology file count from the DEF's folder, so every
# LEF is given here by its full path instead.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts

# A partition's GDS brings its own copies of the kit cells, which are kept
# once, as first read.
cells = pya.Layout()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in gds_files:
    cells.read(gds, cell_options)

# Only the LEF's macros are replaced; vias stay as the DEF reader drew them
macros = set()
for lef in lef_files:
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])

missing = []
merged  = 0
for cell in list(layout.each_cell()):
    name = cell.name
    if cell.cell_index() == top.cell_index() or name not in macros:
        continue
    if cells.has_cell(name):
        cell.clear()
        cell.copy_tree(cells.cell(name))
        merged += 1
    elif allow_empty.match(name):
        print(f"gds: {name} keeps its LEF view")
    else:
        missing.append(name)

if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Output

layout.write(out_file)
print(f"gds: {merged} cells merged into {top.name}, written to {out_file}")
