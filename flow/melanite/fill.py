# Melanite fill clean-up

import re
import sys

import pya

in_file = in_file  # noqa: F821 (set by -rd)
out_file = out_file  # noqa: F821
settings_file = settings  # noqa: F821
print(f"fill: {in_file} into {out_file}")

# Find the keep-out from the floorplan settings
values = {}
with open(settings_file) as source:
    for line in source:
        match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
x0, y0 = values["core_x"], values["core_y"]
size = values["keepout_size"]
print(f"fill: keep-out {x0} {y0} to {x0 + size} {y0 + size} um")

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu

# Draw the fill cells' shapes straight into the top cell, so that no cell
# stands over the design's own, and leave out those that touch the keep-out
# below TopMetal2, which stays empty for the sensor of the next spin
keepout = pya.Region(pya.Box(round(x0 / dbu), round(y0 / dbu), round((x0 + size) / dbu), round((y0 + size) / dbu)))
fill_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_FILL_CELL")]
print(f"fill: {len(fill_cells)} fill cells")
total = 0
cleared = 0
for index in layout.layer_indexes():
    shapes = pya.RecursiveShapeIterator(layout, top, index)
    shapes.unselect_all_cells()
    shapes.select_cells(fill_cells)
    region = pya.Region(shapes)
    region.merged_semantics = False
    if region.is_empty():
        continue
    kept = region if layout.get_info(index).layer == 134 else region.not_interacting(keepout)
    top.shapes(index).insert(kept)
    total += kept.count()
    cleared += region.count() - kept.count()
    print(f"fill: layer {layout.get_info(index)} gets {kept.count()} fill shapes, {region.count() - kept.count()} left out of the keep-out")
for cell_index in fill_cells:
    layout.delete_cell(cell_index)
print(f"fill: {total} fill shapes drawn into {top.name}, {cleared} left out of the keep-out")

layout.write(out_file)
print(f"fill: wrote {out_file}")
