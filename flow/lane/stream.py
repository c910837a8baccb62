# Lane GDS stream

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
gds_libraries = gds_files.split()  # noqa: F821
design = top  # noqa: F821
print(f"stream: {def_file} into {out_file}")

# Copy the layer map and the technology beside the stream. The DEF reader
# takes the LEF paths of the technology relative to the DEF's folder, and a
# DEF read with LEFs that it can't find loses its signal vias with warnings only.
os.makedirs(work_dir, exist_ok=True)
map_copy = os.path.join(work_dir, os.path.basename(map_file))  # noqa: F821
with open(map_file) as source, open(map_copy, "w") as copy:  # noqa: F821
    copy.write(source.read())
def_dir = os.path.dirname(def_file)
relative_lefs = [os.path.relpath(path, def_dir) for path in lefs]
for path in relative_lefs:
    if not os.path.exists(os.path.join(def_dir, path)):
        fail(f"stream: no LEF {path} from {def_dir}")
with open(technology) as source:  # noqa: F821
    text = source.read()
lef_entries = "".join(f"<lef-files>{path}</lef-files>" for path in relative_lefs)
text, count = re.subn(r"<lef-files>[^<]*</lef-files>", lef_entries, text, count=1)
if count != 1:
    fail("stream: the technology has no lef-files entry")
text, count = re.subn(r"<map-file>[^<]*</map-file>", f"<map-file>{map_copy}</map-file>", text, count=1)
if count != 1:
    fail("stream: the technology has no map-file entry")
tech_copy = os.path.join(work_dir, "lane.lyt")
with open(tech_copy, "w") as copy:
    copy.write(text)

# Read the routed DEF with the cell and macro abstracts
tech = pya.Technology()
tech.load(tech_copy)
options = tech.load_layout_options
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(design)
if top_cell is None:
    fail(f"stream: no cell {design} in {def_file}")
print(f"stream: read {def_file}, {layout.cells()} cells")

# Count the signal vias that the DEF placed, to catch a DEF read without them
via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
print(f"stream: {len(via_cells)} via cells")
if not via_cells:
    fail("stream: the DEF gave no vias")

# Empty every abstract, keeping the vias, so that the kit's layouts replace them
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()
print(f"stream: {len(abstracts)} abstracts to replace")

# Merge the kit's cell and macro layouts into the emptied cells
for path in gds_libraries:
    print(f"stream: merging {path}")
    layout.read(path)

# Copy the design's tree alone into the output, which drops unused library cells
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
for cell in output.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

# Drop layers that carry no GDS number, such as outlines that the reader
# makes for its own use, so that the stream holds only mask and marker layers
for index in list(output.layer_indexes()):
    info = output.get_info(index)
    if info.layer < 0 or info.datatype < 0:
        print(f"stream: dropping layer {info.to_s()} without a number")
        output.delete_layer(index)

# Check that every port of the DEF has a text label on its pin layer
labels = set()
for index in output.layer_indexes():
    if output.get_info(index).datatype == 25:
        for shape in output_top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
ports = set()
with open(def_file) as source:
    in_pins = False
    for line in source:
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                ports.add(match.group(1).replace("\\", ""))
unlabelled = sorted(ports - labels)
print(f"stream: {len(ports)} ports, {len(ports) - len(unlabelled)} labelled")
for name in unlabelled[:20]:
    print(f"stream: ERROR port {name} has no label")
errors += len(unlabelled)

if errors:
    fail(f"stream: {errors} errors, no GDS written")
output.write(out_file)
print(f"stream: wrote {out_file}, {output.cells()} cells")
