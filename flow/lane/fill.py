# Tiled fill

import argparse
import fnmatch
import multiprocessing
import sys
import time

import klayout.db as db

# Fill shapes go on the kit's filler datatype, in the top cell itself
FILL_DATATYPE = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
ACTIV = 1
GATPOLY = 5
TRANS = 26
NO_METAL_FILL = 160
BOUNDARY = 189

# Front-end layers whose shapes keep Activ and GatPoly fill away
FRONT_END = [1, 3, 5, 6, 7, 13, 14, 24, 25, 26, 28, 31, 32, 33, 35, 44, 46, 55, 99, 128, 152]

# Metal fill: large squares first, then small ones in what is left, each size
# on lattices shifted by a fraction of its pitch to reach narrow gaps between
# wires. The kit's fill rules allow 1.0 to 5.0 um of width and ask for 0.42 um
# to metal and to other fill, and 1.0 um to TRANS.
METAL_PASSES = [
    (4.0, 5.0, [(0.0, 0.0), (2.5, 2.5)]),
    (1.0, 1.5, [(0.0, 0.0), (0.75, 0.0), (0.0, 0.75), (0.75, 0.75)]),
]
METAL_SPACE = 0.42
METAL_TRANS_SPACE = 1.0

# Front-end fill tile of 5.0 x 6.4 um: one Activ square and one GatPoly bar,
# apart from each other, so that no fill transistor is formed. The 1.5 um
# margin covers the largest spacing rule of either (AFil.i, to PWell:block).
FRONT_PITCH = (5.0, 6.4)
FRONT_SHAPES = {ACTIV: (0.8, 0.0, 4.2, 3.4), GATPOLY: (0.0, 4.0, 4.0, 5.6)}
FRONT_SPACE = 1.5

# Margin kept around a blocked cell, such as an SRAM, a pad or a lane
BLOCK_SPACE = 1.0


def parse_arguments(argv=None):
    parser = argparse.ArgumentParser(description="Metal, Activ and GatPoly fill of a GDS top cell")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--inset", type=float, default=0.0, help="um kept free inside the top cell's outline")
    parser.add_argument("--seal", action="store_true", help="fill only inside the seal ring")
    parser.add_argument("--keepout", type=float, nargs=4, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1"), help="box in um kept free of every fill layer")
    parser.add_argument("--block", action="append", default=[],
                        help="name pattern of child cells kept free of every fill layer")
    parser.add_argument("--threads", type=int, default=1)
    return parser.parse_args(argv)


def log(text):
    print(f"fill: {text}", flush=True)


# Read the layout once, before the workers fork
layout = None
top = None
frame = None
blocked = None
block_patterns = []
outlines = None


def um(value):
    return round(value / layout.dbu)


def layer_region(number, recursive=True, datatypes=None):
    region = db.Region()
    region.merged_semantics = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or datatypes is not None and info.datatype not in datatypes:
            continue
        if recursive:
            # Skip the blocked cells' insides, which no fill comes near
            shapes = top.begin_shapes_rec(index)
            for pattern in block_patterns:
                shapes.unselect_cells(pattern)
            region.insert(shapes)
        else:
            region.insert(top.shapes(index))
    return region


def child_boxes(select):
    boxes = db.Region()
    boxes.merged_semantics = False
    chosen = {}
    for inst in top.each_inst():
        index = inst.cell_index
        if index not in chosen:
            chosen[index] = select(inst.cell)
        if not chosen[index]:
            continue
        if inst.is_regular_array():
            for trans in inst.cell_inst.each_cplx_trans():
                boxes.insert(inst.cell.bbox().transformed(trans))
        else:
            boxes.insert(inst.bbox())
    return boxes


def has_front_end(cell):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in FRONT_END or info.layer == BOUNDARY:
            if not cell.bbox(index).empty():
                return True
    return False


def place(free, box, pitch_x, pitch_y, shift):
    # Place tiles on a lattice fixed to the origin, so that every run and
    # every part of the die shares it and the shapes stay on the 5 nm grid.
    # A tile goes where the free area covers its whole footprint.
    bounds = free.bbox()
    if bounds.empty():
        return []
    px, py = um(pitch_x), um(pitch_y)
    left, bottom = um(shift[0] + box[0]), um(shift[1] + box[1])
    width, height = um(box[2] - box[0]), um(box[3] - box[1])
    x0 = left + (bounds.left - left) // px * px
    y0 = bottom + (bounds.bottom - bottom) // py * py
    nx = (bounds.right - x0) // px + 1
    ny = (bounds.top - y0) // py + 1
    covered = free.rasterize(db.Point(x0, y0), db.Vector(px, py), db.Vector(width, height), nx, ny)
    full = width * height - 0.5
    return [(x0 + i * px - um(box[0]), y0 + j * py - um(box[1]))
            for j, row in enumerate(covered) for i, area in enumerate(row) if area >= full]


def fill_metal(name):
    number = METALS[name]
    start = time.time()
    keep = layer_region(number).sized(um(METAL_SPACE))
    keep.merged_semantics = False
    trans = layer_region(TRANS)
    if not trans.is_empty():
        keep.insert(trans.sized(um(METAL_TRANS_SPACE)))
    keep.insert(layer_region(NO_METAL_FILL))
    keep.insert(blocked)
    free = frame - keep
    placed = []
    area = 0
    for width, pitch, shifts in METAL_PASSES:
        for shift in shifts:
            positions = place(free, (0.0, 0.0, width, width), pitch, pitch, shift)
            size = um(width)
            boxes = [(x, y, x + size, y + size) for x, y in positions]
            placed.extend(boxes)
            area += len(boxes) * size ** 2
            taken = db.Region()
            for box in boxes:
                taken.insert(db.Box(*box))
            free -= taken.sized(um(METAL_SPACE))
    log(f"{name} gets {len(placed)} shapes, {area * layout.dbu ** 2:.0f} um2, in {time.time() - start:.1f} s")
    return {(number, FILL_DATATYPE): placed}


def fill_front_end(_name):
    start = time.time()
    keep = outlines.sized(um(FRONT_SPACE))
    keep.merged_semantics = False
    for number in FRONT_END:
        keep.insert(layer_region(number, recursive=False).sized(um(FRONT_SPACE)))
    keep.insert(blocked)
    free = frame - keep
    x0 = min(box[0] for box in FRONT_SHAPES.values())
    y0 = min(box[1] for box in FRONT_SHAPES.values())
    x1 = max(box[2] for box in FRONT_SHAPES.values())
    y1 = max(box[3] for box in FRONT_SHAPES.values())
    positions = place(free, (x0, y0, x1, y1), *FRONT_PITCH, (0.0, 0.0))
    result = {}
    for number, (sx0, sy0, sx1, sy1) in FRONT_SHAPES.items():
        result[(number, FILL_DATATYPE)] = [(x + um(sx0), y + um(sy0), x + um(sx1), y + um(sy1)) for x, y in positions]
    log(f"Activ and GatPoly get {len(positions)} tiles in {time.time() - start:.1f} s")
    return result


def run_job(name):
    if name == "front":
        return fill_front_end(name)
    return fill_metal(name)


def main(argv=None):
    global layout, top, frame, blocked, block_patterns, outlines
    arguments = parse_arguments(argv)
    start = time.time()
    log(f"{arguments.input} into {arguments.output}")
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    log(f"read {layout.cells()} cells in {time.time() - start:.1f} s, top {top.name}")

    # Find the area to fill: inside the seal ring, or inside the outline
    if arguments.seal:
        seal = layer_region(39, datatypes=[0]).merged()
        if seal.is_empty():
            sys.exit("fill: no seal ring (39/0) in the top cell")
        frame = seal.holes()
    else:
        frame = db.Region(top.bbox())
    frame = frame.sized(-um(arguments.inset))
    log(f"filling inside {frame.bbox().to_dtype(layout.dbu)}")

    # Collect the keep-outs of every layer: boxes and blocked cells
    blocked = db.Region()
    blocked.merged_semantics = False
    for x0, y0, x1, y1 in arguments.keepout:
        blocked.insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
        log(f"keep-out {x0} {y0} {x1} {y1}")
    block_patterns = arguments.block

    def is_blocked(cell):
        return any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in block_patterns)

    blocks = child_boxes(is_blocked)
    log(f"{blocks.count()} blocked cells ({', '.join(block_patterns) or 'none'})")
    blocked.insert(blocks.sized(um(BLOCK_SPACE)))

    # Take the outlines of every child cell with front-end layers as the
    # Activ and GatPoly keep-out, since no fill may lie over a cell
    outlines = child_boxes(has_front_end)
    log(f"{outlines.count()} cell outlines kept free of Activ and GatPoly")

    # Fill each layer in a worker of its own
    jobs = ["front", *METALS]
    if arguments.threads > 1:
        context = multiprocessing.get_context("fork")
        with context.Pool(arguments.threads) as pool:
            results = pool.map(run_job, jobs, chunksize=1)
    else:
        results = [run_job(name) for name in jobs]

    # Draw the fill into the top cell
    die = top.bbox().area()
    total = 0
    for result in results:
        for (number, datatype), boxes in result.items():
            target = top.shapes(layout.layer(number, datatype))
            area = 0
            for box in boxes:
                target.insert(db.Box(*box))
                area += (box[2] - box[0]) * (box[3] - box[1])
            total += len(boxes)
            log(f"layer {number}/{datatype}: {len(boxes)} shapes, {100.0 * area / die:.2f}% of the outline")
    layout.write(arguments.output)
    log(f"wrote {arguments.output}, {total} fill shapes, in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
