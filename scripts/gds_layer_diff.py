# ------------------------------------------------------------------------------
# gds_layer_diff.py : layers on which two layouts differ
# ------------------------------------------------------------------------------
#
# klayout -zz -r scripts/gds_layer_diff.py -rd before_gds=A.gds -rd after_gds=B.gds -rd top=CELL -rd report=OUT
#
# Each layer of the two top cells is flattened, with the cells below them,
# and compared by XOR. The report gives for each layer the polygons and the
# area of the difference, and a layer with no difference reads 0. Pin and
# label layers are compared as drawn.

import klayout.db as db


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"gds_layer_diff: no cell {name} in {path}")
    return cell


first = db.Layout()
first.read(before_gds)
second = db.Layout()
second.read(after_gds)
first_top = top_cell(first, top, before_gds)
second_top = top_cell(second, top, after_gds)

layers = {}
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = info

lines = ["layer datatype polygons area_um2"]
changed = 0
for key in sorted(layers):
    info = layers[key]
    regions = []
    for layout, cell in ((first, first_top), (second, second_top)):
        index = layout.find_layer(info)
        region = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
        region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * first.dbu * first.dbu
    lines.append(f"{key[0]} {key[1]} {difference.count()} {area:.3f}")
    if difference.count():
        changed += 1

with open(report, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print(f"gds_layer_diff: {changed} of {len(layers)} layers differ")
