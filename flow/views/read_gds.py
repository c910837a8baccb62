"""Read-back of a GDS view against the outline of its abstract or its die."""

import argparse
import re
import sys

import klayout.db as db

# The kit's EdgeSeal layer, drawing and boundary
SEAL_LAYERS = [(39, 0), (39, 4)]

# Layers allowed over the keep-out: TopMetal2 in any purpose, and the die's
# outline markers (prBoundary and EdgeSeal boundary), which cover the whole die
TOP_METAL2 = 134
OUTLINE_MARKERS = {(189, 4), (39, 4)}


def report(text):
    print(f"readback: {text}", flush=True)


def stop(text):
    report(f"FAIL: {text}")
    sys.exit(1)


def lef_size(path, macro):
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name == macro and len(words) >= 4 and words[0] == "SIZE":
            return db.DBox(0, 0, float(words[1]), float(words[3]))
    stop(f"{path} has no SIZE for {macro}")


def def_die(path):
    units = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and units:
            x0, y0, x1, y1 = (int(v) / units for v in match.groups())
            return db.DBox(x0, y0, x1, y1)
    stop(f"{path} has no DIEAREA")


def keepout_box(path):
    """Keep-out at the southwest core corner, from the floorplan settings."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(core_x|core_y|keepout_size)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    if len(settings) != 3:
        stop(f"{path} does not set core_x, core_y and keepout_size")
    x, y, size = settings["core_x"], settings["core_y"], settings["keepout_size"]
    return db.DBox(x, y, x + size, y + size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", help="abstract whose SIZE the top cell must fill")
    parser.add_argument("--def", dest="def_file", help="DEF whose die, with the seal ring, the top cell must fill")
    parser.add_argument("--block", help="name of a hardened block placed in the top cell")
    parser.add_argument("--block-lef", help="abstract of that block")
    parser.add_argument("--keepout", help="floorplan settings that place the keep-out")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f"{args.gds} not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        stop(f"{args.gds} has the top cells {tops}, not {args.top} alone")
    top = layout.top_cell()
    box = top.dbbox()
    report(f"{args.gds}: top cell {top.name}, {layout.cells()} cells, bounding box {box}")

    # Compare the bounding box with the abstract's outline
    if args.lef:
        outline = lef_size(args.lef, args.top)
        if box != outline:
            stop(f"bounding box {box} differs from the LEF outline {outline}")
        report(f"pass: bounding box equals the LEF SIZE {outline.width():g} BY {outline.height():g}")

    # Compare it with the die and the seal ring drawn in the top cell
    if args.def_file:
        die = def_die(args.def_file)
        seal = db.DBox()
        for number, datatype in SEAL_LAYERS:
            index = layout.find_layer(number, datatype)
            if index is not None and top.shapes(index).size():
                seal += db.Region(top.shapes(index)).bbox().to_dtype(layout.dbu)
        if seal.empty():
            stop("no seal ring shapes on the EdgeSeal layer in the top cell")
        expected = die + seal
        if box != expected:
            stop(f"bounding box {box} differs from the die {die} with the seal ring {seal}")
        report(f"pass: bounding box equals the DEF die {die} with the seal ring {seal}")

    # Look for shapes in the keep-out on any layer but TopMetal2
    if args.keepout:
        keepout = keepout_box(args.keepout)
        area = keepout.to_itype(layout.dbu)
        found = {}
        for index in layout.layer_indexes():
            inside = db.Region(top.begin_shapes_rec_touching(index, area)) & db.Region(area)
            if not inside.is_empty():
                info = layout.get_info(index)
                found[(info.layer, info.datatype)] = inside.count()
        wrong = {key: count for key, count in found.items() if key[0] != TOP_METAL2 and key not in OUTLINE_MARKERS}
        if wrong:
            stop(f"keep-out {keepout} holds shapes on " +
                 ", ".join(f"{layer}/{datatype} ({count})" for (layer, datatype), count in sorted(wrong.items())))
        metal = sum(count for (layer, _), count in found.items() if layer == TOP_METAL2)
        report(f"pass: keep-out {keepout} holds {metal} TopMetal2 shapes and no other layer but the die markers")

    # Check every placed copy of the block against its abstract
    if args.block:
        outline = lef_size(args.block_lef, args.block)
        placed = [inst for inst in top.each_inst() if layout.cell(inst.cell_index).name == args.block]
        if not placed:
            stop(f"no instance of {args.block} in {top.name}")
        cell_box = layout.cell(placed[0].cell_index).dbbox()
        if cell_box != outline:
            stop(f"cell {args.block} spans {cell_box}, not its LEF outline {outline}")
        report(f"pass: {len(placed)} instances of {args.block}, whose cell spans its LEF outline "
               f"{outline.width():g} BY {outline.height():g}")


if __name__ == "__main__":
    main()
