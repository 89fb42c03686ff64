import re
import sys

import pya

lefs = lefs.split()
gds_files = gds.split()
empty_allowed = re.compile(empty) if empty else None

# READ
# The kit's layer map and units, with every LEF named by its full path,
# because the technology file's own LEF paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_via_geometry = True
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells that the DEF only references are emptied and filled from the GDS
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for file in gds_files:
    layout.read(file)

# CHECK
missing = []
for cell in layout.cell(top).each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not child.name.startswith("VIA_"):
        if empty_allowed and empty_allowed.match(child.name):
            print(f"gds: {child.name} has no layout, allowed")
            continue
        missing.append(child.name)
if missing:
    print("FLOW-ERROR: cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# WRITE
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
result.write(out)
print(f"gds: wrote {out}")
