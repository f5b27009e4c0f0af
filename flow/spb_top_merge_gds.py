# Top GDS

import os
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

# Give the partition's LEF by its full path, since LEF paths count from the DEF's folder
lef_files.append(os.path.abspath(block_lef))

# The partition's macros have no layout either
with open(block_layouts) as listing:
    for line in listing:
        kind, value = line.split()
        if kind == "empty":
            allowed_empty.append(value)

# Read the DEF with the platform's layer map and explicit LEFs
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Empty the cells that LEF drew, keeping the vias, and read the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    print("reading " + gds)
    layout.read(gds)

# Fill the partition from its own GDS. Cells that the top already holds are
# only referenced, because reading the partition's copies into them would
# draw every shape twice.
print("reading " + block_gds)
block_layout = pya.Layout()
block_layout.read(block_gds)
source = block_layout.cell(block)
target = layout.cell(block)
target.clear()
for layer in block_layout.layer_indexes():
    target.shapes(layout.layer(block_layout.get_info(layer))).insert(source.shapes(layer))
added = 0
for instance in source.each_inst():
    child = instance.cell
    copy = layout.cell(child.name)
    if copy is None:
        copy = layout.create_cell(child.name)
        copy.copy_tree(child)
        added += 1
    array = instance.cell_inst.dup()
    array.cell_index = copy.cell_index()
    target.insert(array)
print("partition %s: %d instances, %d cells new to the top" % (block, source.child_instances(), added))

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
