import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: check_tm2.py GDS")

layer_number = 134
wide = 5.0
parallel_run = 50.0
least_space = 5.0

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
dbu = layout.dbu

shapes = db.Region()
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != layer_number:
        continue
    found = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            shapes.insert(shape.polygon.transformed(iterator.trans()))
        found += 1
        iterator.next()
    if found:
        counts[f"{info.layer}/{info.datatype}"] = found

# TM2.bR: lines wider than 5 um that run side by side for over 50 um keep 5 um apart
drawing = shapes.merged()
half = round(wide / 2 / dbu)
wide_lines = drawing.sized(-half).sized(half)
pairs = drawing.space_check(round(least_space / dbu), metrics=db.Metrics.Euclidian,
                            min_projection=round(parallel_run / dbu) + 1)
spacing = pairs.polygons().interacting(wide_lines)

total = sum(counts.values())
print(f"check_tm2: {total} shapes on TopMetal2 in {top.name}" + (f" ({counts})" if counts else ""))
print(f"check_tm2: {spacing.count()} TM2.bR spacing markers")
if total or spacing.count():
    print("check_tm2: FAIL, the block draws on TopMetal2")
    sys.exit(1)
print("check_tm2: PASS")
