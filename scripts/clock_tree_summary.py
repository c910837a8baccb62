#!/usr/bin/env python3
"""Clock tree report from the sessions' logs"""

import argparse
import os
import re
import sys

LEVELS = ("lane", "top", "flat")
FIRST_GROUP = {"lane": "lane_registers", "top": "top_registers", "flat": "all_registers"}

# Clock tree targets, each judged on its derated figure at the slow corner:
# name, level, modes, clock, sinks and column
TARGET_CORNER = "slow_1p08V_125C"
TARGETS = (
    ("Skew among the top's registers", "top", ("func", "bist"), "clk", "top_registers", "skew"),
    ("Skew among all registers flat", "flat", ("func", "bist"), "clk", "all_registers", "skew"),
    ("Latest clock arrival flat", "flat", ("func", "bist", "shift"), "clk", "all_registers", "max"),
)
COLUMNS = {"min": 0, "max": 1, "skew": 2}


def parse_row(line):
    """Clock, sinks, count, min, max and skew of one row line"""
    words = line.split()
    if len(words) != 8:
        raise ValueError(line)
    return (words[2], words[3], int(words[4])) + tuple(float(word) for word in words[5:8])


def read_log(path, level):
    """Rows, branch lines, inputs and faults of one session's log. Each row
    with derates carries its nominal figures on the end."""
    rows, nominal, branch, inputs, faults = [], {}, [], [], []
    if not os.path.exists(path):
        return rows, branch, inputs, ["no log"]
    text = open(path).read()
    unannotated = re.findall(r"^clock_tree: (\d+) unannotated drivers with loads", text, re.M)
    for line in text.splitlines():
        if line.startswith(("clock_tree: row ", "clock_tree: nominal ")):
            try:
                row = parse_row(line)
            except (IndexError, ValueError):
                faults.append("unparsed line: " + line)
                continue
            if line.startswith("clock_tree: row "):
                rows.append(row)
            elif row[:2] in nominal:
                faults.append("second nominal row of %s %s" % row[:2])
            else:
                nominal[row[:2]] = row[2:]
        elif line.startswith("clock_tree: branch "):
            words = line.split()
            try:
                branch.append((words[2], words[3], float(words[4]), float(words[5])))
            except (IndexError, ValueError):
                faults.append("unparsed line: " + line)
        elif line.startswith(("clock_tree: netlist ", "clock_tree: parasitics ")):
            inputs.append(line.split(" ", 2)[2].split(" at ")[0])
        elif line.startswith(("Error", "clock_tree: no arrival")):
            faults.append(line.strip())
    if "clock_tree: done" not in text:
        faults.append("the session did not finish")

    # Join each derated row to its nominal figures
    joined = []
    for row in rows:
        clock, group, count = row[:3]
        if group == "output_branch":
            joined.append(row)
        elif (clock, group) not in nominal:
            faults.append("no nominal figure of %s %s" % (clock, group))
        elif nominal[(clock, group)][0] != count:
            faults.append("%s %s: %d sinks nominal against %d derated" % (clock, group, nominal[(clock, group)][0], count))
        else:
            joined.append(row + nominal.pop((clock, group))[1:])
    for clock, group in nominal:
        faults.append("nominal figure of %s %s without a derated row" % (clock, group))
    rows = joined
    if not unannotated:
        faults.append("no parasitic annotation report")
    elif int(unannotated[0]) > 0:
        faults.append("%s drivers without parasitics" % unannotated[0])
    if not any(row[0] == "clk" and row[1] == FIRST_GROUP[level] and row[2] > 0 for row in rows):
        faults.append("no clk row at the registers")
    if level != "lane" and not any(row[1] == "output_branch" and row[2] == 17 for row in rows):
        faults.append("no output branch of 17 flops")
    return rows, branch, inputs, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the sessions' logs, LEVEL.MODE.CORNER.log")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read every session's log
    results = {}
    faults = []
    inputs = {}
    for level in LEVELS:
        for mode in args.modes:
            for corner in args.corners:
                path = os.path.join(args.work, "%s.%s.%s.log" % (level, mode, corner))
                rows, branch, used, found = read_log(path, level)
                results[(level, mode, corner)] = (rows, branch)
                faults += ["%s %s %s: %s" % (level, mode, corner, fault) for fault in found]
                for item in used:
                    inputs.setdefault(level, [])
                    if item not in inputs[level]:
                        inputs[level].append(item)
    print("clock_tree: read %d sessions, %d faults" % (len(results), len(faults)))

    # Write the tables
    lines = ["Clock tree report", ""]
    for level in LEVELS:
        lines.append("%-5s %s" % (level, " ".join(inputs.get(level, ["no inputs read"]))))
    lines += ["",
              "Insertion delay is the clock's arrival at each sink from its source pin: min is the earliest",
              "early arrival and max the latest late arrival, with the constraints' derates, and skew is",
              "max minus min. The lane level counts the lane's own registers and SRAM clock pins, the top",
              "level the top's registers and the lanes' clock pins with the lanes as timing views, and the",
              "flat level both levels' registers, the SRAMs and the lanes' first clock buffers.",
              "",
              "The nominal columns (nom) give the same sinks' arrivals with the derates removed (1.0 early",
              "and late), so that nominal skew is the spread of the tree itself at one nominal delay and",
              "the skew column less nominal skew is what the derates add. The clock tree targets are",
              "judged on the derated columns, as the target table at the end gives.", ""]
    # Modes with equal figures share a row, and the flat level's sum of both
    # levels is left out where the lanes have no sink of that clock
    merged = {}
    for (level, mode, corner), (rows, _) in results.items():
        groups = {(clock, group) for clock, group, *_ in rows}
        for clock, group, *figures in rows:
            if group == "output_branch" or (group == "all_registers" and (clock, "lane_registers") not in groups):
                continue
            merged.setdefault((level, corner, clock, group, tuple(figures)), []).append(mode)
    header = "%-5s %-17s %-16s %-9s %-16s %6s %7s %7s %7s %11s %11s %11s" % (
        "level", "modes", "corner", "clock", "sinks", "count", "min ns", "max ns", "skew ns",
        "nom min ns", "nom max ns", "nom skew ns")
    lines += [header, "-" * len(header)]
    for (level, corner, clock, group, figures), modes in merged.items():
        lines.append("%-5s %-17s %-16s %-9s %-16s %6d %7.3f %7.3f %7.3f %11.3f %11.3f %11.3f"
                     % ((level, ",".join(modes), corner, clock, group) + figures))

    # Output branch, against the out_clk pad's input
    lines += ["", "Output branch: each out_data and out_frame flop's clock pin less the clock at the out_clk pad's",
              "input, early against early and late against late.", ""]
    branches = {}
    for (level, mode, corner), (rows, _) in results.items():
        for clock, group, *figures in rows:
            if group == "output_branch":
                branches.setdefault((level, corner, tuple(figures)), []).append(mode)
    header = "%-5s %-17s %-16s %6s %7s %7s %9s" % ("level", "modes", "corner", "flops", "min ns", "max ns", "spread ns")
    lines += [header, "-" * len(header)]
    for (level, corner, figures), modes in branches.items():
        lines.append("%-5s %-17s %-16s %6d %7.3f %7.3f %9.3f" % ((level, ",".join(modes), corner) + figures))
    flat = [(corner, dict((port, (early, late)) for port, _, early, late in results[("flat", "func", corner)][1]))
            for corner in args.corners if ("flat", "func", corner) in results]
    if flat:
        lines += ["", "Flat, func mode, per flop (early / late, ns):", ""]
        lines.append("%-12s " % "port" + " ".join("%-17s" % corner for corner, _ in flat))
        ports = sorted({port for _, values in flat for port in values}, key=lambda name: (len(name), name))
        for port in ports:
            lines.append("%-12s " % port + " ".join("%-17s" % ("%.3f / %.3f" % values[port] if port in values else "-")
                                                    for _, values in flat))

    # Targets, each the worst of its modes. A target whose row is missing is
    # a fault, not a blank.
    lines += ["", "Clock tree targets at %s, each judged on the derated figure. The nominal figure is" % TARGET_CORNER,
              "the same column without derates, given for comparison only. A figure is the worst of the modes.", ""]
    header = "%-32s %-5s %-16s %-9s %-14s %-6s %10s %10s" % ("target", "level", "modes", "clock", "sinks", "column",
                                                           "derated ns", "nominal ns")
    lines += [header, "-" * len(header)]
    for name, level, modes, clock, group, column in TARGETS:
        found = []
        for mode in modes:
            rows = [row for row in results.get((level, mode, TARGET_CORNER), ([], []))[0] if row[:2] == (clock, group)]
            if len(rows) != 1:
                faults.append("target %s: %d rows of %s %s in %s %s at %s" % (name, len(rows), clock, group, level, mode,
                                                                              TARGET_CORNER))
                continue
            found.append((rows[0][3 + COLUMNS[column]], rows[0][6 + COLUMNS[column]]))
        if len(found) != len(modes):
            lines.append("%-32s %-5s %-16s %-9s %-14s %-6s %10s %10s" % (name, level, ",".join(modes), clock, group,
                                                                         column, "missing", "missing"))
            continue
        lines.append("%-32s %-5s %-16s %-9s %-14s %-6s %10.3f %10.3f" % (name, level, ",".join(modes), clock, group, column,
                                                                         max(item[0] for item in found),
                                                                         max(item[1] for item in found)))
    if faults:
        lines += ["", "Faults:"] + ["  " + fault for fault in faults]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for fault in faults:
        print("clock_tree: FAIL %s" % fault)
    print("clock_tree: report %s, %s" % (args.report, "FAIL" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
