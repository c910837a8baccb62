#!/usr/bin/env python3
"""Deliberate test bug: a shape on a base layer of the chip's GDS"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS changed in place")
    parser.add_argument("--top", default="melanite")
    parser.add_argument("--layer", type=int, default=5, help="GDS layer, GatPoly by default")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"add_gds_shape: no cell {args.top}")
        return 1
    box = top.bbox()
    center = box.center()
    top.shapes(layout.layer(args.layer, 0)).insert(db.Box(center.x, center.y, center.x + 400, center.y + 130))
    layout.write(args.gds)
    print(f"add_gds_shape: one shape on {args.layer}/0 at the middle of {args.top} in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
