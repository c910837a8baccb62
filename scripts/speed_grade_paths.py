#!/usr/bin/env python3
"""Speed grade paths by cause"""

import argparse
import collections
import csv
import json
import math
import pathlib
import re
import sys

LEVELS = ["lane", "top", "flat"]
SIDES = {"max": "setup", "min": "hold"}
COLUMNS = ["side", "role", "slack", "endpoint", "startpoint", "launch_clock", "capture_clock",
           "start_arrival", "capture_latency", "skew", "arrival", "required"]
CAUSES = ["SRAM reads", "SRAM address and control", "lane arithmetic", "merge", "window", "pair FIFO",
          "output link and CRC", "link inputs", "SPI and registers", "clock gate enables", "lane boundary", "cross-level",
          "other"]

# Units of each cause, by the first part of a register's name
LANE_ARITHMETIC = {"u_position", "u_lookup", "u_correct", "u_singles"}
TOP_UNITS = {
    "u_merge": "merge",
    "u_coinc_window": "window",
    "u_out_link": "output link and CRC",
    "u_spi_slave": "SPI and registers",
    "u_reg_block": "SPI and registers",
    "u_bist_ctrl": "SPI and registers",
    "u_rx0": "link inputs",
    "u_rx1": "link inputs",
    "u_rx2": "link inputs",
    "u_rx3": "link inputs",
}
LANE_UNITS = {"u_memory_port": "SPI and registers"}

LANE_PIN = re.compile(r"^(u_lane\d)/(.*)$")
MACRO_PIN = re.compile(r"\.u_macro/(A_\w+)(\[\d+\])?$")
GATE_ENABLE = re.compile(r"\.u_cell/GATE$|^u_gate_\w+\.u_cell/GATE$")
# Spare and tie cells drive no net, and neither do the lanes' epoch tag
# pins (sg_data[58]), which the chip top leaves unconnected
UNANNOTATED_ALLOWED = re.compile(r"^(u_lane\d/)?spare_\w+/\w+$|/L_(HI|LO)$|^u_lane\d/sg_data\[58\]$")


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def split_level(level, name):
    """The lane instance of a flat name and the name inside it."""
    match = LANE_PIN.match(name)
    if level == "flat" and match:
        return match.group(1), match.group(2)
    return "top" if level != "lane" else "lane", name


def unit_of(name):
    """The unit of a register or pin name: u_coinc_window.u_pair_fifo.x -> u_coinc_window.u_pair_fifo."""
    parts = name.split("/")[0].split(".")
    units = [part for part in parts[:-1] if part.startswith("u_")]
    return ".".join(units[:2])


def is_port(name):
    return "/" not in name


def lane_side(name, unit):
    """A lane view's pin as 'lane PORT', or the unit of any other point."""
    match = LANE_PIN.match(name)
    return f"lane {match.group(2).split('[')[0]}" if match else unit


def classify(level, row):
    """The cause of one failing endpoint, and its start and end units."""
    start_level, start = split_level(level, row["startpoint"])
    end_level, end = split_level(level, row["endpoint"])
    start_unit = unit_of(start) or ("port " + start if is_port(start) else "lane register")
    end_unit = unit_of(end) or ("port " + end if is_port(end) else "lane register")
    units = f"{start_unit} -> {end_unit}"
    if level == "flat" and start_level != end_level:
        return "cross-level", f"{start_level} {units} {end_level}"
    if level == "top" and (LANE_PIN.match(start) or LANE_PIN.match(end)):
        return "lane boundary", f"{lane_side(start, start_unit)} -> {lane_side(end, end_unit)}"
    if level == "lane" and (is_port(start) or is_port(end)):
        return "lane boundary", units
    if MACRO_PIN.search(start):
        return "SRAM reads", f"{start_unit} {MACRO_PIN.search(start).group(1)} -> {end_unit}"
    if MACRO_PIN.search(end):
        return "SRAM address and control", f"{start_unit} -> {end_unit} {MACRO_PIN.search(end).group(1)}"
    if GATE_ENABLE.search(end):
        return "clock gate enables", units
    inside_lane = level == "lane" or start_level.startswith("u_lane")
    head = start_unit.split(".")[0]
    if inside_lane:
        if head in LANE_ARITHMETIC or start_unit == "lane register":
            return "lane arithmetic", units
        if head in LANE_UNITS:
            return LANE_UNITS[head], units
        return "other", units
    if is_port(start) and end_unit.startswith("u_rx"):
        return "link inputs", units
    if start_unit == "u_coinc_window.u_pair_fifo":
        return "pair FIFO", units
    return TOP_UNITS.get(head, "other"), units


def read_session(folder):
    """Summary, failing endpoints and annotation of one session, or an error."""
    summary_path = folder / "summary.txt"
    if not summary_path.exists():
        fail(f"no summary {summary_path}")
    summary = {}
    for line in summary_path.read_text().splitlines():
        match = re.fullmatch(r"(worst|tns) (max|min) (-?\d+\.\d+)", line.strip())
        if not match:
            fail(f"unparsed line in {summary_path}: {line!r}")
        summary[(match.group(1), match.group(2))] = float(match.group(3))
    if len(summary) != 4:
        fail(f"{summary_path} holds {len(summary)} of 4 figures")

    endpoints_path = folder / "endpoints.tsv"
    if not endpoints_path.exists():
        fail(f"no endpoints {endpoints_path}")
    rows = []
    with endpoints_path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"unexpected header in {endpoints_path}: {header}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS) or fields[0] not in SIDES:
                fail(f"unparsed line {number} of {endpoints_path}")
            row = dict(zip(COLUMNS, fields))
            for key in ("slack", "start_arrival", "capture_latency", "skew", "arrival", "required"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    fail(f"unparsed {key} on line {number} of {endpoints_path}: {row[key]!r}")
            rows.append(row)

    annotation_path = folder / "annotation.rpt"
    if not annotation_path.exists():
        fail(f"no annotation report {annotation_path}")
    text = annotation_path.read_text()
    counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
    if len(counts) != 2:
        fail(f"unparsed annotation report {annotation_path}")
    listed = [line.strip().replace("\\", "") for line in text.splitlines()
              if line.strip() and not line.startswith("Found")]
    unexpected = [name for name in listed if not UNANNOTATED_ALLOWED.search(name)]
    if int(counts[1][0]) or unexpected:
        fail(f"{annotation_path}: unannotated drivers beyond spare and tie cells: {unexpected[:5]}")
    return {"summary": summary, "rows": rows, "unannotated": int(counts[0][0])}


def worst_by_endpoint(rows, side, failing=True):
    """One row per endpoint, its worst; only failing ones, or only those that meet."""
    worst = {}
    for row in rows:
        if row["side"] != side or (row["slack"] < 0) != failing:
            continue
        key = row["endpoint"]
        if key not in worst or row["slack"] < worst[key]["slack"]:
            worst[key] = row
    return list(worst.values())


def sessions(work, modes, corners):
    for level in LEVELS:
        for mode in modes:
            for corner in corners:
                yield level, mode, corner, work / level / mode / corner


def write_causes(args):
    work = pathlib.Path(args.work)
    failed = False
    for level, mode, corner, folder in sessions(work, args.modes, args.corners):
        try:
            session = read_session(folder)
        except ReportError as error:
            print(f"speed-grade-paths: FAIL {level} {mode} {corner}: {error}")
            failed = True
            continue
        worst = {}
        with (folder / "causes.tsv").open("w") as table:
            table.write("side\tcause\tunits\tslack\tendpoint\tstartpoint\n")
            for side in SIDES:
                for row in sorted(worst_by_endpoint(session["rows"], side), key=lambda item: item["slack"]):
                    cause, units = classify(level, row)
                    table.write(f"{side}\t{cause}\t{units}\t{row['slack']:.4f}\t{row['endpoint']}\t{row['startpoint']}\n")
                    worst.setdefault((side, cause), row)
        with (folder / "worst_paths.tsv").open("w") as listing:
            for (side, cause), row in worst.items():
                listing.write(f"{cause}\t{side}\t{row['startpoint']}\t{row['endpoint']}\n")
        print(f"speed-grade-paths: {level} {mode} {corner}: {len(worst)} causes")
    return 1 if failed else 0


def read_reads(path, period):
    """Worst read path of each SRAM from the timer's JSON reports."""
    if not path.exists():
        fail(f"no SRAM read paths {path}")
    decoder = json.JSONDecoder()
    text = path.read_text()
    at = 0
    reads = []
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            break
        try:
            document, at = decoder.raw_decode(text, at)
        except json.JSONDecodeError as error:
            fail(f"unparsed JSON in {path}: {error}")
        checks = document.get("checks")
        if not checks:
            fail(f"an SRAM without a read path in {path}")
        check = checks[0]
        launch = check["source_clock_path"][-1]
        output = next((point for point in check["source_path"] if re.search(r"/A_DOUT\[\d+\]$", point["pin"])), None)
        if output is None:
            fail(f"no A_DOUT point in a path of {path}")
        target = check["target_clock_path"]
        edge = math.floor(target[0]["arrival"] * 1e9 / period + 1e-6) * period
        reads.append({
            "macro": launch["pin"].rsplit("/", 1)[0],
            "cell": launch["cell"],
            "clock_pin": launch["arrival"] * 1e9,
            "clock_to_output": (output["arrival"] - launch["arrival"]) * 1e9,
            "endpoint": check["endpoint"],
            "capture": target[-1]["arrival"] * 1e9 - edge,
            "slack": check["slack"] * 1e9,
        })
    if not reads:
        fail(f"no SRAM read paths in {path}")
    return reads


def read_inputs(path):
    """Worst setup and hold into each SRAM and hold of its read data: {macro: {(direction, side): (slack, end)}}."""
    if not path.exists():
        fail(f"no SRAM input slacks {path}")
    found = collections.defaultdict(dict)
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["macro", "direction", "side", "slack", "endpoint", "startpoint"]:
            fail(f"unexpected header in {path}")
        for fields in reader:
            try:
                found[fields[0]][(fields[1], fields[2])] = (float(fields[3]), fields[4])
            except (IndexError, ValueError):
                fail(f"unparsed line in {path}: {fields}")
    if not found or any(len(entry) != 3 for entry in found.values()):
        fail(f"{path} lacks a figure of some SRAM")
    return found


def read_period_report(path):
    if not path.exists():
        fail(f"no period report {path}")
    lines = [line for line in path.read_text().splitlines() if "VIOLATED" in line]
    return lines


def signoff_figures(spec):
    figures = {}
    for item in spec or []:
        level, _, file = item.partition("=")
        path = pathlib.Path(file)
        if not path.exists():
            fail(f"no sign-off report {path}")
        try:
            figures[level] = json.loads(path.read_text())["figures"]
        except (json.JSONDecodeError, KeyError) as error:
            fail(f"unparsed sign-off report {path}: {error}")
    return figures


def format_slack(value):
    return f"{value:+.3f}"


def write_summary(args):
    work = pathlib.Path(args.work)
    period = float(args.period)
    out = []
    say = out.append
    data = {}
    for level, mode, corner, folder in sessions(work, args.modes, args.corners):
        session = read_session(folder)
        causes = collections.defaultdict(list)
        near = {}
        for side in SIDES:
            for row in worst_by_endpoint(session["rows"], side):
                cause, units = classify(level, row)
                causes[(side, cause)].append((row, units))
            for row in worst_by_endpoint(session["rows"], side, failing=False):
                cause, _ = classify(level, row)
                near[(side, cause)] = min(near.get((side, cause), row["slack"]), row["slack"])
        worst_paths = folder / "worst_paths.tsv"
        listed = worst_paths.read_text().splitlines() if worst_paths.exists() else []
        paths_report = folder / "causes.rpt"
        if listed and not paths_report.exists():
            fail(f"no path report {paths_report} for the causes that {worst_paths} lists")
        reported = paths_report.read_text() if paths_report.exists() else ""
        if reported.count("slack (") != len(listed):
            fail(f"{paths_report} holds {reported.count('slack (')} paths of {len(listed)} listed")
        data[(level, mode, corner)] = {"session": session, "causes": causes, "near": near, "paths": reported,
                                       "period": read_period_report(folder / "period.rpt")}
        reads = folder / "sram_reads.json"
        if level != "top" and mode == "func":
            data[(level, mode, corner)]["reads"] = read_reads(reads, period)
            data[(level, mode, corner)]["inputs"] = read_inputs(folder / "sram_inputs.tsv")

    # Slack table
    say(f"Speed grade timing at {args.period} ns (core and link clocks), constraints from {work}/constraints")
    say("")
    say("Slack by level, mode and corner (ns; failing endpoints; setup includes recovery, gating and outputs)")
    header = f"{'level':5}  {'mode':5}  {'corner':16}  {'setup WNS':>9}  {'TNS':>9}  {'fail':>5}  " \
             f"{'hold WNS':>9}  {'TNS':>8}  {'fail':>5}"
    say(header)
    say("-" * len(header))
    for (level, mode, corner), item in data.items():
        summary = item["session"]["summary"]
        counts = {side: len(worst_by_endpoint(item["session"]["rows"], side)) for side in SIDES}
        say(f"{level:5}  {mode:5}  {corner:16}  {format_slack(summary[('worst', 'max')]):>9}  "
            f"{summary[('tns', 'max')]:9.3f}  {counts['max']:5d}  {format_slack(summary[('worst', 'min')]):>9}  "
            f"{summary[('tns', 'min')]:8.3f}  {counts['min']:5d}")
    say("")

    # Causes by level
    for side, word in SIDES.items():
        for level in LEVELS:
            rows = []
            for cause in CAUSES:
                cells = []
                present = False
                for mode in args.modes:
                    for corner in args.corners:
                        entries = data[(level, mode, corner)]["causes"].get((side, cause), [])
                        if entries:
                            present = True
                            worst = min(row["slack"] for row, _ in entries)
                            total = sum(row["slack"] for row, _ in entries)
                            cells.append(f"{len(entries)} / {worst:+.3f} / {total:.2f}")
                        else:
                            cells.append("-")
                if present:
                    rows.append((cause, cells))
            if not rows:
                continue
            say(f"Failing {word} endpoints of the {level} by cause: count / worst / TNS (ns)")
            columns = [f"{mode} {corner.split('_')[0]}" for mode in args.modes for corner in args.corners]
            say("  ".join([f"{'cause':26}"] + [f"{column:>24}" for column in columns]))
            for cause, cells in rows:
                say("  ".join([f"{cause:26}"] + [f"{cell:>24}" for cell in cells]))
            say("")

    # Causes that meet by less than the margin
    say(f"Least setup slack of the causes without a failing endpoint, under the margin of {args.margin} ns "
        f"(func; '-' where every endpoint meets by more)")
    say("  ".join([f"{'cause':26}"] + [f"{level + ' ' + corner.split('_')[0]:>12}" for level in LEVELS
                                        for corner in args.corners]))
    for cause in CAUSES:
        cells = []
        for level in LEVELS:
            for corner in args.corners:
                item = data[(level, "func", corner)]
                if item["causes"].get(("max", cause)):
                    cells.append("fails")
                elif ("max", cause) in item["near"]:
                    cells.append(f"{item['near'][('max', cause)]:+.3f}")
                else:
                    cells.append("-")
        say("  ".join([f"{cause:26}"] + [f"{cell:>12}" for cell in cells]))
    say("")

    # Units within each cause, at the slow corner in func
    for side, word in SIDES.items():
        for level in LEVELS:
            for corner in args.corners:
                causes = data[(level, "func", corner)]["causes"]
                entries = {cause: causes.get((side, cause), []) for cause in CAUSES}
                if not any(entries.values()):
                    continue
                say(f"Units of the failing {word} endpoints, {level}, func, {corner}: count, worst (ns)")
                for cause in CAUSES:
                    if not entries[cause]:
                        continue
                    by_units = collections.defaultdict(list)
                    for row, units in entries[cause]:
                        by_units[units].append(row["slack"])
                    worst = min((row for row, _ in entries[cause]), key=lambda row: row["slack"])
                    say(f"  {cause}: worst path starts at {worst['start_arrival']:.3f}, data path "
                        f"{worst['arrival'] - worst['start_arrival']:.3f}, capture clock {worst['capture_latency']:.3f}, "
                        f"skew and setup uncertainty {worst['skew']:+.3f}")
                    for units, slacks in sorted(by_units.items(), key=lambda item: min(item[1])):
                        say(f"    {len(slacks):5d}  {min(slacks):+.3f}  {units}")
                say("")
                break

    # Other endpoints in full
    for (level, mode, corner), item in data.items():
        for (side, cause), entries in item["causes"].items():
            if cause != "other":
                continue
            say(f"Other {SIDES[side]} endpoints, {level} {mode} {corner}:")
            for row, units in sorted(entries, key=lambda entry: entry[0]["slack"]):
                say(f"  {row['slack']:+.3f}  {row['startpoint']} -> {row['endpoint']} ({row['role']})")
            say("")

    # Period and pulse width checks
    for (level, mode, corner), item in data.items():
        if item["period"]:
            say(f"Period and pulse width checks that fail, {level} {mode} {corner}:")
            for line in item["period"]:
                say("  " + " ".join(line.split()))
            say("")

    # SRAM reads
    for level in ("lane", "flat"):
        for corner in args.corners:
            reads = data[(level, "func", corner)].get("reads")
            if not reads:
                continue
            inputs = data[(level, "func", corner)]["inputs"]
            say(f"Worst read path of each SRAM, {level}, func, {corner} (ns): clock pin arrival, clock to output, "
                f"capture register's clock arrival, read setup slack; setup and hold slack into the macro, "
                f"hold slack of the read data")
            for read in reads:
                slacks = inputs.get(read["macro"])
                if slacks is None:
                    fail(f"no input slacks of {read['macro']}")
                say(f"  {read['macro']:34} {read['cell']:32} {read['clock_pin']:6.3f} {read['clock_to_output']:6.3f} "
                    f"{read['capture']:6.3f} {read['slack']:+.3f}  {slacks[('input', 'max')][0]:+.3f} "
                    f"{slacks[('input', 'min')][0]:+.3f} {slacks[('read', 'min')][0]:+.3f}  {read['endpoint']}")
            say("")

    # Sign-off comparison
    figures = signoff_figures(args.signoff)
    timed = {level: level_figures.get("period_ns") for level, level_figures in figures.items()}
    if figures and any(value != period for value in timed.values()):
        say(f"Not compared with sign-off, which timed the layout at {sorted(set(timed.values()))} ns")
        say("")
    elif figures:
        say("Against the sign-off's figures of the same layout (ns): this run, sign-off, difference")
        for level, level_figures in figures.items():
            for mode in args.modes:
                for corner in args.corners:
                    summary = data[(level, mode, corner)]["session"]["summary"]
                    for side, word in SIDES.items():
                        key = f"{word}_slack_{mode}_{corner}_ns"
                        if key not in level_figures:
                            fail(f"the sign-off report of the {level} has no {key}")
                        here = summary[("worst", side)]
                        there = level_figures[key]
                        say(f"  {level:4} {mode:5} {corner:16} {word:5} {here:+.4f} {there:+.4f} {here - there:+.4f}")
        say("")

    # Worst path of each cause
    for (level, mode, corner), item in data.items():
        if item["paths"] and mode == "func" and corner == args.corners[0]:
            say(f"Worst path of each cause, {level}, {mode}, {corner}")
            say(item["paths"])

    text = "\n".join(out) + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text.split("\n\n")[1])
    print(f"speed-grade-paths: report in {args.report}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    causes = commands.add_parser("causes", help="group each session's failing endpoints by cause")
    summary = commands.add_parser("summary", help="write the report of all sessions")
    for command in (causes, summary):
        command.add_argument("--work", required=True)
        command.add_argument("--modes", nargs="+", required=True)
        command.add_argument("--corners", nargs="+", required=True)
    summary.add_argument("--period", required=True)
    summary.add_argument("--margin", default="1.0", help="slack under which the timer listed endpoints that meet")
    summary.add_argument("--signoff", nargs="*", help="LEVEL=report.json of a sign-off run of the same layout")
    summary.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        return write_causes(args) if args.command == "causes" else write_summary(args)
    except ReportError as error:
        print(f"speed-grade-paths: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
