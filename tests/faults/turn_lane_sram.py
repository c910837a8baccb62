#!/usr/bin/env python3
"""Deliberate test bug: a lane DEF with its singles buffer turned"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="changed in place")
    args = parser.parse_args()
    text = open(args.def_file).read()

    # Turn the pins of the singles buffer from the logic to the die edge
    text, count = re.subn(r"(RM_IHPSG13_1P_512x64_c2_bm_bist \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)",
                          lambda m: m.group(1) + ("N" if m.group(2) != "N" else "FS"), text, count=1)
    if count != 1:
        print("turn_lane_sram: no singles buffer in %s" % args.def_file)
        return 1
    with open(args.def_file, "w") as out:
        out.write(text)
    print("turn_lane_sram: %s: singles buffer turned" % args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
