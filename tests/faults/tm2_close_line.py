#!/usr/bin/env python3
"""Deliberate test bug: a TopMetal2 line too close beside a wide strap"""

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="changed in place")
    parser.add_argument("--space", type=float, default=3.0, help="space to the strap, um")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*TOP_METAL2)
    if layer is None:
        print("tm2_close_line: no TopMetal2 in %s" % args.gds)
        return 1

    # Find the top cell's first TopMetal2 strap over 5 um wide and 200 um long
    dbu = layout.dbu
    strap = None
    for shape in top.shapes(layer).each():
        box = shape.bbox()
        if 5.0 / dbu < min(box.width(), box.height()) < 20.0 / dbu and max(box.width(), box.height()) > 200.0 / dbu:
            strap = box
            break
    if strap is None:
        print("tm2_close_line: no TopMetal2 strap in the top cell")
        return 1

    # Draw a line 8 um wide and 80 um long beside it, along its middle
    space = int(round(args.space / dbu))
    width = int(round(8.0 / dbu))
    half_length = int(round(40.0 / dbu))
    centre = strap.center()
    if strap.width() > strap.height():
        line = db.Box(centre.x - half_length, strap.top + space, centre.x + half_length, strap.top + space + width)
    else:
        line = db.Box(strap.right + space, centre.y - half_length, strap.right + space + width, centre.y + half_length)
    top.shapes(layer).insert(line)
    layout.write(args.gds)
    print("tm2_close_line: %s: line %s drawn %.1f um beside the strap %s" % (args.gds, line * dbu, args.space, strap * dbu))
    return 0


if __name__ == "__main__":
    sys.exit(main())
