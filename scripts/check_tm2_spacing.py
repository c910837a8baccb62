#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines in a final GDS."""

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default the GDS's only top cell")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this are wide, um")
    parser.add_argument("--space", type=float, default=5.0, help="least space beside a wide line, um")
    parser.add_argument("--run", type=float, default=50.0, help="side-by-side run over which the space holds, um")
    parser.add_argument("--report", help="text file of the places that break the rule")
    args = parser.parse_args()

    print("check_tm2_spacing: reading %s" % args.gds)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print("FAIL  tm2_spacing            no top cell")
        return 1
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        print("FAIL  tm2_spacing            no TopMetal2 (134/0) in %s" % args.gds)
        return 1

    # Merge the drawn TopMetal2 of the whole tree, straps, rings and pads
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    dbu = layout.dbu
    print("check_tm2_spacing: %d merged TopMetal2 polygons, %.0f um2" % (metal.count(), metal.area() * dbu * dbu))
    if metal.is_empty():
        print("FAIL  tm2_spacing            TopMetal2 is empty")
        return 1

    # Take the parts wider than the limit, by an opening at half the width
    half = int(round(args.width / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    print("check_tm2_spacing: %d wide parts over %.1f um" % (wide.count(), args.width))

    # Measure the space from wide parts to all TopMetal2 along runs over the
    # limit, as the projection of the facing edges
    space = int(round(args.space / dbu))
    run = int(round(args.run / dbu))
    pairs = metal.space_check(space, False, db.Metrics.Projection, None, run)
    hits = []
    for pair in pairs.each():
        first = db.Edges([pair.first])
        second = db.Edges([pair.second])
        if not first.interacting(wide).is_empty() or not second.interacting(wide).is_empty():
            hits.append(pair)

    lines = ["%.3f %.3f %.3f %.3f" % (b.left * dbu, b.bottom * dbu, b.right * dbu, b.top * dbu)
             for b in (pair.bbox() for pair in hits)]
    if args.report:
        with open(args.report, "w") as report:
            report.write("".join(line + "\n" for line in lines))
    for line in lines[:10]:
        print("      closer than %.1f um at %s" % (args.space, line))
    passed = not hits
    print("%s  tm2_spacing            %d places where TopMetal2 lines wider than %.1f um run side by side "
          "for over %.0f um closer than %.1f um" %
          ("PASS" if passed else "FAIL", len(hits), args.width, args.run, args.space))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
