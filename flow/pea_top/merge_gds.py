# GDS of the routed top: its DEF with the kit's cell layouts, and the cluster's own GDS as the child that the DEF places (klayout -zz -r)

import os
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.abspath(lef) for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
)

layout = db.Layout()
layout.read(os.environ["MERGE_DEF"], options)
top = layout.cell(os.environ["BLOCK"])

# Cells drawn from their LEF views are emptied and filled from the kit's
# layouts; vias stay as the DEF gave them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

# The cluster's GDS goes in under the cell that the DEF placed. Its kit
# cells and vias are those of the top under the same names, so they are
# shared rather than copied; a same-named cell of another size would be a
# different layout, and stops the merge.
block = db.Layout()
block.read(os.environ["MERGE_BLOCK_GDS"])
block_top = block.top_cell()
target = layout.cell(block_top.name)
# Under the layout viewer's batch mode a message passed to sys.exit leaves
# with status 0, so each stop prints and exits with 1
def stop(message):
    print(f"merge_gds: ERROR {message}", file=sys.stderr)
    sys.exit(1)


if target is None:
    stop(f"the top places no {block_top.name}")
if abs(block.dbu - layout.dbu) > 1e-12:
    stop(f"{block_top.name} has a database unit of {block.dbu} um, the top {layout.dbu} um")

layers = db.LayerMapping()
layers.create_full(layout, block)
target.copy_shapes(block_top, layers)

errors = 0
shared = {}
for inst in block_top.each_inst():
    source = block.cell(inst.cell_index)
    if source.name not in shared:
        existing = layout.cell(source.name)
        if existing is None:
            existing = layout.create_cell(source.name)
            existing.copy_tree(source)
        elif not source.is_empty() and not existing.is_empty() and existing.bbox() != source.bbox():
            print(f"merge_gds: ERROR {source.name} differs between the top and {block_top.name}")
            errors += 1
        shared[source.name] = existing.cell_index()
    placed = inst.cell_inst.dup()
    placed.cell_index = shared[source.name]
    target.insert(placed)
print(f"merge_gds: {block_top.name} placed with {block_top.child_instances()} instances of {len(shared)} cells")

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

allowed = os.environ.get("GDS_ALLOW_EMPTY", "^$")
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if re.match(allowed, cell.name):
        print(f"merge_gds: {cell.name} has no layout and stays a black box")
    else:
        print(f"merge_gds: ERROR {cell.name} has no layout")
        errors += 1

merged.write(os.environ["MERGE_GDS"])
print(f"merge_gds: wrote {os.environ['MERGE_GDS']} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
