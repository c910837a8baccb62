#!/usr/bin/env python3
"""Spares to avoid and nets to release after a routing round of the metal change"""

import argparse
import re
import sys

sys.dont_write_bytecode = True
import splice_nets  # noqa: E402


def names(path):
    try:
        return [line.strip() for line in open(path) if line.strip()]
    except FileNotFoundError:
        return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="violations left by the routing round")
    parser.add_argument("--nets", required=True, help="nets that the round routed")
    parser.add_argument("--layout", required=True, help="patched DEF of the round")
    parser.add_argument("--avoid", required=True, help="spares to avoid, appended to")
    parser.add_argument("--release", required=True, help="held nets to route again, appended to")
    args = parser.parse_args()

    text = open(args.drc).read()
    violations = re.findall(r"^violation type: (.*)\n\s*srcs: (.*)$", text, re.M)
    if not violations:
        print("metal_retry: no violation left")
        return 0

    changed = set(names(args.nets))
    avoid = names(args.avoid)
    release = names(args.release)
    _, _, entries = splice_nets.nets_section(open(args.layout).read())
    added = []
    for kind, sources in violations:
        nets = re.findall(r"net:(\S+)", sources)
        cells = re.findall(r"inst:(\S+)", sources)
        for net in nets:
            if net not in changed and net not in release:
                release.append(net)
                added.append(f"release {net} ({kind})")
        if cells or all(net in changed for net in nets):
            # A changed net that can't reach a spare's pin: take other spares
            for net in nets:
                if net not in entries:
                    continue
                for inst, _pin in splice_nets.pins(entries[net][2]):
                    if inst.startswith("spare_") and inst not in avoid:
                        avoid.append(inst)
                        added.append(f"avoid {inst} ({kind} of {net})")
    for line in added:
        print("metal_retry: " + line)
    if not added:
        print(f"metal_retry: FAIL {len(violations)} violations left and nothing more to change")
        return 1
    open(args.avoid, "w").write("".join(name + "\n" for name in avoid))
    open(args.release, "w").write("".join(name + "\n" for name in release))
    return 3


if __name__ == "__main__":
    sys.exit(main())
