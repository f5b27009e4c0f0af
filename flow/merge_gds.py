# Partition GDS

import re
import sys

import pya

# Read the list of LEFs, cell layouts and masters without a layout
lef_files = []
gds_files = []
allowed_empty = []
with open(layouts) as listing:
    for line in listing:
        kind, value = line.split()
        if kind == "lef":
            lef_files.append(value)
        elif kind == "gds":
            gds_files.append(value)
        else:
            allowed_empty.append(value)

# Read the DEF with the platform's layer map and explicit LEFs, because the
# technology file names its LEF relative to the DEF's folder
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Empty the cells that LEF drew, keeping the vias, and read the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    print("reading " + gds)
    layout.read(gds)

# Copy the design alone into a new layout, leaving unused library cells out
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

# Fail on an empty cell other than the macros, which have no layout
failures = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if any(re.fullmatch(master, cell.name) for master in allowed_empty):
            print("macro without layout: " + cell.name)
        else:
            print("error: cell without layout: " + cell.name)
            failures += 1
if failures:
    sys.exit(1)

merged.write(out)
print("wrote %s with %d cells" % (out, merged.cells()))
