# Melanite GDS stream

import os
import re

import pya


# Stop with an error. The layout viewer ends a script that calls sys.exit
# with exit status 0, so a raised error is the only way to fail the step.
def fail(text):
    raise RuntimeError(text)

def_file = os.path.realpath(def_file)  # noqa: F821 (set by -rd)
out_file = os.path.abspath(out_file)  # noqa: F821
work_dir = os.path.abspath(work_dir)  # noqa: F821
lefs = [os.path.realpath(path) for path in lef_files.split()]  # noqa: F821
block_gds = block_files.split()  # noqa: F821
kit_gds = gds_files.split()  # noqa: F821
design = top  # noqa: F821
print(f"stream: {def_file} into {out_file}")

# Copy the technology beside the stream with the LEF paths relative to the
# DEF's folder, where the DEF reader looks for them. A DEF read without its
# LEFs loses the signal vias with warnings only.
os.makedirs(work_dir, exist_ok=True)
map_copy = os.path.join(work_dir, os.path.basename(map_file))  # noqa: F821
with open(map_file) as source, open(map_copy, "w") as copy:  # noqa: F821
    copy.write(source.read())
def_dir = os.path.dirname(def_file)
relative_lefs = [os.path.relpath(path, def_dir) for path in lefs]
with open(technology) as source:  # noqa: F821
    text = source.read()
lef_entries = "".join(f"<lef-files>{path}</lef-files>" for path in relative_lefs)
text, count = re.subn(r"<lef-files>[^<]*</lef-files>", lef_entries, text, count=1)
if count != 1:
    fail("stream: the technology has no lef-files entry")
text, count = re.subn(r"<map-file>[^<]*</map-file>", f"<map-file>{map_copy}</map-file>", text, count=1)
if count != 1:
    fail("stream: the technology has no map-file entry")
tech_copy = os.path.join(work_dir, f"{design}.lyt")
with open(tech_copy, "w") as copy:
    copy.write(text)

# Read the routed DEF with the cell, pad and lane abstracts
tech = pya.Technology()
tech.load(tech_copy)
layout = pya.Layout()
layout.read(def_file, tech.load_layout_options)
top_cell = layout.cell(design)
if top_cell is None:
    fail(f"stream: no cell {design} in {def_file}")
via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
print(f"stream: read {layout.cells()} cells, {len(via_cells)} via cells")
if not via_cells:
    fail("stream: the DEF gave no vias")

# Empty every abstract, keeping the vias
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()
print(f"stream: {len(abstracts)} abstracts to replace")

# Merge the hardened blocks' streams into their emptied cells, then the kit's
# cell and pad layouts. The kit's layouts replace the copies of its cells that
# a block's stream carries, so each cell is drawn once.
# A block's own cells, such as the vias of its DEF, are renamed where a cell
# of this level has their name, so that no two layouts are merged into one.
existing = {cell.name for cell in layout.each_cell()}
for path in block_gds:
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    renamed = 0
    for cell in block.each_cell():
        if cell.name in existing and cell.name != block_top.name and not cell.name.startswith("sg13g2_"):
            cell.name = f"{block_top.name}_{cell.name}"
            renamed += 1
    copy = os.path.join(work_dir, os.path.basename(path))
    block.write(copy)
    print(f"stream: merging block {path}, {renamed} of its cells renamed")
    layout.read(copy)
kit_options = pya.LoadLayoutOptions()
kit_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in kit_gds:
    print(f"stream: merging {path}")
    layout.read(path, kit_options)

# Draw the seal ring's shapes straight into the top cell, so that no cell
# stands over the design's own
if seal_file:  # noqa: F821
    seal = pya.Layout()
    seal.read(seal_file)  # noqa: F821
    seal_top = seal.top_cell()
    seal_top.flatten(True)
    shapes = 0
    for index in seal.layer_indexes():
        target = layout.layer(seal.get_info(index))
        for shape in seal_top.shapes(index).each():
            top_cell.shapes(target).insert(shape)
            shapes += 1
    print(f"stream: seal ring of {shapes} shapes from {seal_file}")  # noqa: F821

# Copy the design's tree alone into the output, which drops unused cells
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top_cell)

# Stop on an abstract that no layout replaced. Some cells inside the kit's
# SRAM layouts are empty as shipped, so only the placed abstracts count.
errors = 0
for cell in output.each_cell():
    if cell.name in abstracts and cell.is_empty():
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

# Drop layers without a GDS number, such as the reader's own outlines
for index in list(output.layer_indexes()):
    info = output.get_info(index)
    if info.layer < 0 or info.datatype < 0:
        print(f"stream: dropping layer {info.to_s()} without a number")
        output.delete_layer(index)

if errors:
    fail(f"stream: {errors} errors, no GDS written")
output.write(out_file)
print(f"stream: wrote {out_file}, {output.cells()} cells")
