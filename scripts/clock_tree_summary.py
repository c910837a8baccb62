#!/usr/bin/env python3
"""Clock tree report from the sessions' logs"""

import argparse
import os
import re
import sys

LEVELS = ("lane", "top", "flat")
FIRST_GROUP = {"lane": "lane_registers", "top": "top_registers", "flat": "all_registers"}


def read_log(path, level):
    """Rows, branch lines, inputs and faults of one session's log"""
    rows, branch, inputs, faults = [], [], [], []
    if not os.path.exists(path):
        return rows, branch, inputs, ["no log"]
    text = open(path).read()
    unannotated = re.findall(r"^clock_tree: (\d+) unannotated drivers with loads", text, re.M)
    for line in text.splitlines():
        if line.startswith("clock_tree: row "):
            words = line.split()
            try:
                rows.append((words[2], words[3], int(words[4])) + tuple(float(word) for word in words[5:8]))
            except (IndexError, ValueError):
                faults.append("unparsed line: " + line)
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
              "flat level both levels' registers, the SRAMs and the lanes' first clock buffers.", ""]
    # Modes with equal figures share a row, and the flat level's sum of both
    # levels is left out where the lanes have no sink of that clock
    merged = {}
    for (level, mode, corner), (rows, _) in results.items():
        groups = {(clock, group) for clock, group, *_ in rows}
        for clock, group, *figures in rows:
            if group == "output_branch" or (group == "all_registers" and (clock, "lane_registers") not in groups):
                continue
            merged.setdefault((level, corner, clock, group, tuple(figures)), []).append(mode)
    header = "%-5s %-17s %-16s %-9s %-16s %6s %7s %7s %7s" % ("level", "modes", "corner", "clock", "sinks", "count",
                                                            "min ns", "max ns", "skew ns")
    lines += [header, "-" * len(header)]
    for (level, corner, clock, group, figures), modes in merged.items():
        lines.append("%-5s %-17s %-16s %-9s %-16s %6d %7.3f %7.3f %7.3f" % ((level, ",".join(modes), corner, clock, group)
                                                                             + figures))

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
