#!/usr/bin/env python3
"""Pad table of the chip, numbered as the QFN's leads, from a DEF of the chip."""

import argparse
import re
import sys

SUPPLY_NETS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SUPPLY_COUNTS = {"VDD": 6, "VSS": 6, "IOVDD": 4, "IOVSS": 4}
PADS_PER_SIDE = 22
SIGNAL_PADS = 68

# Sides that the requirements give each signal group
GROUP_SIDES = [
    (r"link[01]_", "west"),
    (r"link[23]_", "east"),
    (r"out_", "north"),
    (r"(clk|rst_n|sync|spi_\w+|scan_en|test_mode|irq)$", "south"),
]

# Leads run counter-clockwise seen from above, from the north end of the west side
LEAD_ORDER = [("west", -1), ("south", 1), ("east", 1), ("north", -1)]

START = ".. pad table start"
END = ".. pad table end"
ROTATED = {"W", "E", "FW", "FE"}


def pad_sizes(paths):
    """Outline of each pad and corner master in the I/O LEF."""
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, pad components, port directions and the net on each pad pin."""
    units = 1000.0
    die = None
    components = {}
    directions = {}
    pad_nets = {}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                die = [n / units for n in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        parts = statement.split()
        statement = ""
        if not parts or parts[0] != "-":
            continue
        if section == "COMPONENTS" and parts[2].startswith("sg13g2_IOPad"):
            at = parts.index("(")
            components[parts[1]] = {"master": parts[2], "x": float(parts[at + 1]) / units,
                                    "y": float(parts[at + 2]) / units, "orient": parts[at + 4]}
        elif section == "PINS":
            if "DIRECTION" in parts:
                directions[parts[1]] = parts[parts.index("DIRECTION") + 1].lower()
        elif section == "NETS":
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(parts)):
                if match.group(2) == "pad":
                    pad_nets[match.group(1)] = parts[1]
    return die, components, directions, pad_nets


def pad_rows(die, components, directions, pad_nets, sizes):
    """One row a pad: side, place along the side, cell, net, direction, centre."""
    rows = []
    for name, entry in components.items():
        width, height = sizes[entry["master"]]
        if entry["orient"] in ROTATED:
            width, height = height, width
        x = entry["x"] + width / 2
        y = entry["y"] + height / 2
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        along = y if side in ("west", "east") else x
        if entry["master"] in SUPPLY_NETS:
            net = SUPPLY_NETS[entry["master"]]
            direction = "ground" if net.endswith("SS") else "power"
        else:
            net = pad_nets.get(name.replace("\\", ""), "?")
            direction = {"input": "in", "output": "out"}.get(directions.get(net), "?")
        rows.append({"side": side, "along": along, "instance": name, "cell": entry["master"],
                     "net": net, "direction": direction, "x": x, "y": y})
    numbered = []
    for side, sense in LEAD_ORDER:
        numbered += sorted((r for r in rows if r["side"] == side), key=lambda r: sense * r["along"])
    for lead, row in enumerate(numbered, 1):
        row["lead"] = lead
    return numbered


def check_rows(rows):
    """Faults of the pad ring against the requirements' counts and sides."""
    faults = []
    if len(rows) != 4 * PADS_PER_SIDE:
        faults.append(f"{len(rows)} pads, not {4 * PADS_PER_SIDE}")
    for side, _ in LEAD_ORDER:
        count = sum(1 for r in rows if r["side"] == side)
        if count != PADS_PER_SIDE:
            faults.append(f"{count} pads on the {side} side, not {PADS_PER_SIDE}")
    for net, wanted in SUPPLY_COUNTS.items():
        count = sum(1 for r in rows if r["cell"] in SUPPLY_NETS and r["net"] == net)
        if count != wanted:
            faults.append(f"{count} {net} pads, not {wanted}")
    signals = [r for r in rows if r["cell"] not in SUPPLY_NETS]
    if len(signals) != SIGNAL_PADS:
        faults.append(f"{len(signals)} signal pads, not {SIGNAL_PADS}")
    for row in signals:
        if "?" in (row["net"], row["direction"]):
            faults.append(f"pad {row['instance']} has no port net or direction")
            continue
        side = next((s for pattern, s in GROUP_SIDES if re.match(pattern, row["net"])), None)
        if side != row["side"]:
            faults.append(f"{row['net']} on the {row['side']} side, not the {side or 'unknown'} side")
    nets = [r["net"] for r in signals]
    for net in sorted(set(n for n in nets if nets.count(n) > 1)):
        faults.append(f"{net} on more than one pad")
    return faults


def rst_table(rows, source):
    """The table as reStructuredText, with the lines that mark it."""
    header = ["Lead", "Side", "Pad cell", "Net", "Dir", "x (um)", "y (um)"]
    cells = [[str(r["lead"]), r["side"], f"``{r['cell']}``", f"``{r['net']}``", r["direction"],
              f"{r['x']:.1f}", f"{r['y']:.1f}"] for r in rows]
    widths = [max(len(header[i]), *(len(c[i]) for c in cells)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)

    def line(values):
        return "  ".join(v.ljust(w) for v, w in zip(values, widths)).rstrip()

    text = [START, f"   Written by scripts/pad_table.py from {source}.", "",
            rule, line(header), rule] + [line(c) for c in cells] + [rule, "", END]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the chip with its pads placed")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the pad library")
    parser.add_argument("--doc", help="document whose marked table is compared or rewritten")
    parser.add_argument("--update", action="store_true", help="rewrite the marked table in the document")
    parser.add_argument("--order-only", action="store_true",
                        help="compare leads, sides, pad cells, nets and directions alone, for a part on another die")
    args = parser.parse_args()

    print(f"pad-table: reading {args.def_file}", flush=True)
    die, components, directions, pad_nets = read_def(args.def_file)
    rows = pad_rows(die, components, directions, pad_nets, pad_sizes(args.lef))
    faults = check_rows(rows)
    for fault in faults:
        print(f"pad-table: FAIL: {fault}")
    if faults:
        sys.exit(1)
    supplies = sum(1 for r in rows if r["cell"] in SUPPLY_NETS)
    print(f"pad-table: pass: {len(rows)} pads, {PADS_PER_SIDE} a side, {len(rows) - supplies} signal, "
          f"{supplies} supply ({', '.join(f'{n} {c}' for n, c in SUPPLY_COUNTS.items())})")
    # Name the layout by its kind, since every release's final DEF must
    # match the one table
    table = rst_table(rows, "the chip's final DEF")
    if not args.doc:
        sys.stdout.write(table)
        return

    text = open(args.doc).read()
    if START not in text or END not in text:
        print(f"pad-table: FAIL: {args.doc} has no marked pad table")
        sys.exit(1)
    begin = text.index(START)
    end = text.index(END) + len(END) + 1
    if args.update:
        open(args.doc, "w").write(text[:begin] + table + text[end:])
        print(f"pad-table: table written into {args.doc}")
    elif args.order_only:
        # Compare each lead's row without its place on the die
        def order(table_text):
            return [line.split()[:5] for line in table_text.splitlines() if re.match(r"^\d+\s", line)]
        if order(text[begin:end]) != order(table):
            print(f"pad-table: FAIL: the leads of {args.doc} differ from {args.def_file} in side, cell, net or direction")
            sys.exit(1)
        print(f"pad-table: pass: the leads of {args.doc} match {args.def_file}, places aside")
    elif text[begin:end] != table:
        print(f"pad-table: FAIL: the table in {args.doc} differs from {args.def_file}; "
              f"rewrite it with --update")
        sys.exit(1)
    else:
        print(f"pad-table: pass: the table in {args.doc} matches {args.def_file}")


if __name__ == "__main__":
    main()
