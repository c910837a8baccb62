#!/usr/bin/env python3
"""Deliberate test bug: a parasitics file with wrong or missing nets"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="changed in place")
    kind = parser.add_mutually_exclusive_group(required=True)
    kind.add_argument("--scale", type=float, help="multiply every capacitance and resistance by this")
    kind.add_argument("--drop-net", action="store_true", help="take out the first net's parasitics")
    args = parser.parse_args()
    text = open(args.spef).read()

    if args.drop_net:
        match = re.search(r"^\*D_NET .*?^\*END\n", text, re.S | re.M)
        if not match:
            print("damage_spef: no *D_NET in %s" % args.spef)
            return 1
        text = text[:match.start()] + text[match.end():]
        print("damage_spef: %s: %s taken out" % (args.spef, match.group(0).split("\n")[0]))
    else:
        # Scale the last number of each line in the *CAP and *RES sections, and the net totals
        lines = []
        section = None
        count = 0
        for line in text.split("\n"):
            if line.startswith("*D_NET"):
                words = line.split()
                line = "%s %s %g" % (words[0], words[1], float(words[2]) * args.scale)
            elif line.startswith(("*CAP", "*RES")):
                section = line
            elif line.startswith(("*CONN", "*END")):
                section = None
            elif section and line.strip():
                words = line.split()
                words[-1] = "%g" % (float(words[-1]) * args.scale)
                line = " ".join(words)
                count += 1
            lines.append(line)
        text = "\n".join(lines)
        print("damage_spef: %s: %d values scaled by %g" % (args.spef, count, args.scale))
    with open(args.spef, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
