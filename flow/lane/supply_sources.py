#!/usr/bin/env python3
"""Supply feed points of a lane for its sign-off, from the top's strap pitch"""

import argparse
import re
import sys


def supply_straps(path, layer):
    """Upright stripes of each supply net on a layer: net, x, low y, high y in um"""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = []
    net = None
    for line in body.splitlines():
        header = re.match(r"\s*- (\S+)", line)
        if header:
            net = header.group(1)
        wire = re.search(r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if wire and wire.group(1) == layer:
            x0, y0, x1, y1 = (int(wire.group(k)) for k in range(2, 6))
            if x0 == x1:
                straps.append((net, x0 / dbu, min(y0, y1) / dbu, max(y0, y1) / dbu))
    return straps


def crossings(straps, net, first, pitch):
    """Points where the net's straps cross the top's straps of that net, a
    row for each of the top's straps, west to east"""
    spans = [(x, low, high) for name, x, low, high in straps if name == net]
    if not spans:
        return []
    low = min(span[1] for span in spans)
    high = max(span[2] for span in spans)
    start = first + pitch * -(-(low - first) // pitch)
    rows = []
    y = start
    while y <= high + 1e-6:
        row = sorted(x for x, bottom, top in spans if bottom - 1e-6 <= y <= top + 1e-6)
        if row:
            rows.append((round(y, 2), row))
        y += pitch
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the lane's DEF with its supply straps")
    parser.add_argument("--layer", default="TopMetal1", help="the lane's supply pin layer")
    parser.add_argument("--pitch", type=float, required=True, help="the top's strap pitch in each net, um")
    parser.add_argument("--strap", action="append", required=True, metavar="NET=Y",
                        help="y in the lane's frame of one of the top's straps of the net, um")
    parser.add_argument("--note", action="append", default=[], help="a comment line for the output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("supply_sources: %s straps of %s" % (args.layer, args.def_file))
    straps = supply_straps(args.def_file, args.layer)
    lines = ["# Supply feed points of the lane, written by flow/lane/supply_sources.py;",
             "# make the file again with that script, never by hand."]
    lines += ["# " + note for note in args.note]
    lines += ["[power]"]
    for entry in args.strap:
        net, _, value = entry.partition("=")
        rows = crossings(straps, net, float(value), args.pitch)
        if not rows:
            print("supply_sources: no %s strap of %s crosses the top's straps" % (args.layer, net))
            return 1
        count = sum(len(row) for _, row in rows)
        print("supply_sources: %s has %d feed points in %d rows" % (net, count, len(rows)))
        lines.append("sources.%s = [" % net)
        for y, row in rows:
            lines.append("  " + ", ".join('["%s", %.2f, %.2f]' % (args.layer, x, y) for x in row) + ",")
        lines.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("supply_sources: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
