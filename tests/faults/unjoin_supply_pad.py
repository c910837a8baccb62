#!/usr/bin/env python3
"""Deliberate test bug: a chip DEF with one core supply pad left unjoined"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan_bad_input import pad_outline, strip_strap  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="changed in place")
    parser.add_argument("--master", default="sg13g2_IOPadVss", help="the first pad of this master loses its straps")
    args = parser.parse_args()
    text = open(args.def_file).read()
    net = "VDD" if args.master == "sg13g2_IOPadVdd" else "VSS"
    pad, outline = pad_outline(text, args.master)
    text, removed = strip_strap(text, net, outline)
    if not removed:
        print("unjoin_supply_pad: no %s special wire on %s" % (net, pad))
        return 1
    with open(args.def_file, "w") as out:
        out.write(text)
    print("unjoin_supply_pad: %s: %d %s wires taken off %s" % (args.def_file, removed, net, pad))
    return 0


if __name__ == "__main__":
    sys.exit(main())
