# ------------------------------------------------------------------------------
# gds_layer_diff.py : layers on which two layouts differ
# ------------------------------------------------------------------------------
#
# klayout -zz -r scripts/gds_layer_diff.py -rd before_gds=A.gds -rd after_gds=B.gds -rd top=CELL -rd report=OUT
#
# The two top cells are compared in two parts: their instances (cell and
# placement), and on each layer the shapes drawn in the top cell itself, by
# XOR. Instances of the kit's cells and of the SRAM are counted apart from
# those of via cells, which the router's wiring places; with the same cell
# instances, the differing vias and top-cell shapes are all the places where
# the masks can differ. The report gives the instances that differ by cell,
# and for each layer the polygons and the area of the top-cell difference; a
# layer with no difference reads 0.

import collections

import klayout.db as db


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"gds_layer_diff: no cell {name} in {path}")
    return cell


def instances(layout, cell):
    placed = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        placed.append((layout.cell(array.cell_index).name, str(array.trans), array.na, array.nb))
    return sorted(placed)


first = db.Layout()
first.read(before_gds)
second = db.Layout()
second.read(after_gds)
first_top = top_cell(first, top, before_gds)
second_top = top_cell(second, top, after_gds)

first_instances = instances(first, first_top)
second_instances = instances(second, second_top)
removed = collections.Counter(entry[0] for entry in set(first_instances) - set(second_instances))
added = collections.Counter(entry[0] for entry in set(second_instances) - set(first_instances))
cells_changed = sum(count for name, count in list(removed.items()) + list(added.items()) if name.startswith("sky130_"))

layers = {}
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = info

lines = [f"cell instances differing {cells_changed} (kit cells and SRAM)", "instance cell removed added"]
for name in sorted(set(removed) | set(added)):
    lines.append(f"{name} {removed[name]} {added[name]}")
lines.append("layer datatype polygons area_um2")
changed = 0
for key in sorted(layers):
    info = layers[key]
    regions = []
    for layout, cell in ((first, first_top), (second, second_top)):
        index = layout.find_layer(info)
        region = db.Region() if index is None else db.Region(cell.shapes(index))
        region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * first.dbu * first.dbu
    lines.append(f"{key[0]} {key[1]} {difference.count()} {area:.3f}")
    if difference.count():
        changed += 1

with open(report, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print(f"gds_layer_diff: {cells_changed} cell instances differ, vias {sum(removed.values())} removed and "
      f"{sum(added.values())} added, {changed} of {len(layers)} layers differ in the top cell")
