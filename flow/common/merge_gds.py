# GDS of a routed block: its DEF with the cell layouts of the kit merged in (klayout -zz -r)

import os
import re
import sys

import klayout.db as db

# The platform's technology gives the layer map. Its LEF paths count from
# the DEF's folder, so the LEF files are named here in full, or the vias
# would be lost with a warning only.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
)

layout = db.Layout()
layout.read(os.environ["MERGE_DEF"], options)
top = layout.cell(os.environ["BLOCK"])

# The cells that the DEF reader drew from their LEF views are emptied and
# filled from the kit's layouts; vias stay as the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# Cells without a layout: allowed only where GDS_ALLOW_EMPTY says so (the
# memories, which the kit ships as LEF views alone)
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allowed.match(cell.name):
        print(f"merge_gds: {cell.name} has no layout and stays a black box")
    else:
        print(f"merge_gds: ERROR {cell.name} has no layout")
        errors += 1
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"merge_gds: ERROR {cell.name} is placed nowhere")
        errors += 1

merged.write(os.environ["MERGE_GDS"])
print(f"merge_gds: wrote {os.environ['MERGE_GDS']} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
