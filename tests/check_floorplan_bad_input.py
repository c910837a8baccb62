#!/usr/bin/env python3
"""Bad-input test of the floorplan check

Moves one standard cell of the placed top into the keep-out and one lane
SRAM to the wrong orientation, and expects the floorplan check to fail on
each copy while it passes on the placed design itself.
"""
import argparse
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run_check(arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_floorplan.py")] + arguments,
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def keepout_origin():
    settings = (ROOT / "flow/melanite/setup.tcl").read_text()
    core_x = float(re.search(r"set\s+core_x\s+(\S+)", settings).group(1))
    core_y = float(re.search(r"set\s+core_y\s+(\S+)", settings).group(1))
    return core_x, core_y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the floorplan check's arguments for the placed top")
    parser.add_argument("--lane", required=True, help="the floorplan check's arguments for the placed lane")
    args = parser.parse_args()
    top_arguments = shlex.split(args.top)
    lane_arguments = shlex.split(args.lane)
    failures = 0

    # check the placed designs pass as they are
    for name, arguments in (("top", top_arguments), ("lane", lane_arguments)):
        status, output = run_check(arguments)
        print("bad-input test: placed %s gives exit %d" % (name, status))
        if status != 0:
            print(output)
            failures += 1

    # move one flop of the top into the keep-out
    top_def = Path(top_arguments[top_arguments.index("--def") + 1])
    text = (ROOT / top_def).read_text()
    core_x, core_y = keepout_origin()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    target = "( %d %d )" % (round((core_x + 100) * dbu), round((core_y + 100) * dbu))
    moved, count = re.subn(r"(- \S+ sg13g2_sdf\S+ \+ PLACED )\( -?\d+ -?\d+ \)", r"\g<1>" + target, text, count=1)
    with tempfile.TemporaryDirectory() as folder:
        broken = Path(folder) / "keepout.def"
        broken.write_text(moved)
        arguments = list(top_arguments)
        arguments[arguments.index("--def") + 1] = str(broken)
        status, output = run_check(arguments)
        caught = count == 1 and status == 1 and "FAIL  keepout" in output
        print("bad-input test: flop moved into the keep-out %s" % ("is caught" if caught else "is NOT caught"))
        failures += 0 if caught else 1

    # turn the lane's singles buffer so its pins face the die edge
    lane_def = Path(lane_arguments[lane_arguments.index("--def") + 1])
    text = (ROOT / lane_def).read_text()
    turned, count = re.subn(r"(RM_IHPSG13_1P_512x64_c2_bm_bist \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)",
                            lambda m: m.group(1) + ("N" if m.group(2) != "N" else "FS"), text, count=1)
    with tempfile.TemporaryDirectory() as folder:
        broken = Path(folder) / "turned.def"
        broken.write_text(turned)
        arguments = list(lane_arguments)
        arguments[arguments.index("--def") + 1] = str(broken)
        status, output = run_check(arguments)
        caught = count == 1 and status == 1 and "FAIL  macro_orientation" in output
        print("bad-input test: singles buffer turned %s" % ("is caught" if caught else "is NOT caught"))
        failures += 0 if caught else 1

    print("bad-input test: %d passed, %d failed" % (4 - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
