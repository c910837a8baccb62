#!/usr/bin/env python3
"""Speed grade constraints"""

import argparse
import pathlib
import re
import sys

# Lines that hold the core or link period, by file. Each must match exactly
# once, so that an edit of the constraints stops the copy instead of leaving
# the old period in place.
PERIOD_LINES = [
    ("melanite/clocks_mission.sdc", "create_clock -name clk -period {old} [get_ports clk]"),
    ("melanite/clocks_mission.sdc", "create_clock -name link${{link}}_clk -period {old} [get_ports link${{link}}_clk]"),
    ("melanite/async.sdc", "set_max_delay -ignore_clock_latency -from [get_ports rst_n] {old}"),
    ("melanite/async.sdc", "set_max_delay -ignore_clock_latency -from [get_ports sync] {old}"),
    ("melanite/ports_mission.sdc",
     "set_max_delay -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk] [expr {{$spi_outside + {old}}}]"),
    ("melanite/ports_mission.sdc",
     "set_max_delay -ignore_clock_latency -from [get_clocks link${{link}}_clk] -to [get_clocks clk] {old}"),
    ("melanite/ports_mission.sdc",
     "set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link${{link}}_clk] {old}"),
    ("melanite/ports_mission.sdc",
     "set_max_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk] {old}"),
    ("melanite/ports_mission.sdc",
     "set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk] {old}"),
    ("lane/func.sdc", "create_clock -name clk -period {old} [get_ports clk]"),
    ("lane/bist.sdc", "create_clock -name clk -period {old} [get_ports clk]"),
]

# Lines that hold the old period's number but no period, which stay (the
# board's 10 pF)
KEPT_LINES = [("melanite/board.sdc", "set_load 10.0 [all_outputs]")]


def number_pattern(value):
    whole = str(float(value)).rstrip("0").rstrip(".")
    return re.compile(r"(?<![\d.])" + re.escape(whole) + r"(\.0*)?(?![\d.])")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="constraints", help="committed constraints folder")
    parser.add_argument("--out", required=True, help="folder that receives constraints/ of the copy")
    parser.add_argument("--period", required=True, help="new core and link period in ns, such as 8.0")
    parser.add_argument("--old-period", default="8.0", help="committed core and link period in ns")
    parser.add_argument("--list", help="file that receives the substitutions made")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    target = pathlib.Path(args.out) / "constraints"
    texts = {}
    for path in sorted(source.glob("*/*.sdc")):
        texts[path.relative_to(source).as_posix()] = path.read_text()
    if not texts:
        sys.exit(f"speed-grade-constraints: no SDC files under {source}")

    # Replace each period line, exactly once
    made = []
    failed = False
    for name, pattern in PERIOD_LINES:
        old = pattern.format(old=args.old_period)
        new = pattern.format(old=args.period)
        text = texts.get(name)
        count = 0 if text is None else text.count(old)
        if count != 1:
            print(f"speed-grade-constraints: FAIL {name}: expected '{old}' once, found it {count} times")
            failed = True
            continue
        line = text[:text.index(old)].count("\n") + 1
        texts[name] = text.replace(old, new)
        made.append(f"{name}:{line}: {old}  ->  {new}")

    # Refuse any other number of the old period left in a line of code
    old_number = number_pattern(args.old_period)
    kept = {(name, line) for name, line in KEPT_LINES}
    for name, text in texts.items():
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0].strip()
            if old_number.search(code) and (name, code) not in kept and args.period != args.old_period:
                if any(code == pattern.format(old=args.period) for file, pattern in PERIOD_LINES if file == name):
                    continue
                print(f"speed-grade-constraints: FAIL {name}:{number}: {args.old_period} left in '{code}'")
                failed = True
    if failed:
        sys.exit(1)

    # Write the copy and the list
    for name, text in texts.items():
        path = target / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    for entry in made:
        print(f"speed-grade-constraints: {entry}")
    if args.list:
        pathlib.Path(args.list).write_text("".join(entry + "\n" for entry in made))
    print(f"speed-grade-constraints: {len(made)} substitutions, {len(texts)} files in {target}")


if __name__ == "__main__":
    main()
