# ------------------------------------------------------------------------------
# gds_merge.py : routed DEF and cell layouts merged into one GDS
# ------------------------------------------------------------------------------
#
# klayout -zz -r scripts/gds_merge.py -rd def_file=DEF -rd out=GDS -rd top=NAME
#   -rd tech=LYT -rd lefs="LEF ..." -rd gds="GDS ..."

import sys

import pya

# ==============================================================================
# DEF with the kit's layer map and the layout's own LEFs
# ==============================================================================

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_merge: no cell {top} in the DEF")

# Cells read from the DEF hold only their LEF views: empty them, keeping the
# vias, so that the kit's layouts take their place.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

# ==============================================================================
# Checks
# ==============================================================================

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"gds_merge: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds_merge: cell {cell.name} is placed nowhere")
        errors += 1

# ==============================================================================
# Block pins: datatype 16 copied to 20
# ==============================================================================

# A wire of the next level that ends on a pin shape alone would stop short
# of the metal, which the kit draws on datatype 20.
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != 16:
        continue
    drawing = merged.layer(info.layer, 20)
    shapes = merged_top.shapes(index)
    copied += shapes.size()
    merged_top.shapes(drawing).insert(shapes)
print(f"gds_merge: {copied} pin shapes copied to datatype 20")

if errors:
    sys.exit(f"gds_merge: {errors} errors; no GDS written")

merged.write(out)
print(f"gds_merge: wrote {out}")
