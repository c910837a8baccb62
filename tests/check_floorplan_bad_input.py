#!/usr/bin/env python3
"""Bad-input test of the floorplan check"""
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


def settings_files(arguments):
    """The files that follow --settings in the check's arguments"""
    files = []
    for word in arguments[arguments.index("--settings") + 1:]:
        if word.startswith("--"):
            break
        files.append(word)
    return files


def keepout_origin(arguments):
    settings = "\n".join((ROOT / path).read_text() for path in settings_files(arguments))
    core_x = float(re.findall(r"set\s+core_x\s+(\S+)", settings)[-1])
    core_y = float(re.findall(r"set\s+core_y\s+(\S+)", settings)[-1])
    return core_x, core_y


def run_broken(arguments, text, name):
    """Run the check on a copy of the DEF given as text"""
    with tempfile.TemporaryDirectory() as folder:
        broken = Path(folder) / name
        broken.write_text(text)
        arguments = list(arguments)
        arguments[arguments.index("--def") + 1] = str(broken)
        return run_check(arguments)


def pad_outline(text, master):
    """Name and outline of the first placed pad of a master, from the pad's
    LEF size"""
    match = re.search(r"^\s*- (\S+) %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)" % master, text, re.M)
    name, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    width, height = 80000, 180000
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return name, (x, y, x + width, y + height)


def strip_strap(text, net, outline):
    """The DEF without the special wires of net that overlap a box"""
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS")
    kept = []
    current = None
    promote = False
    removed = 0
    for line in text[start:end].split("\n"):
        header = re.match(r"\s*- (\S+)", line)
        if header:
            current = header.group(1)
        wire = re.search(r"(\+ ROUTED|NEW) \S+ (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if current == net and wire:
            half = int(wire.group(2)) // 2
            x0, y0, x1, y1 = (int(wire.group(k)) for k in range(3, 7))
            box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                   max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
            if box[0] < outline[2] and outline[0] < box[2] and box[1] < outline[3] and outline[1] < box[3]:
                # Keep the statement whole: the next wire takes over ROUTED,
                # and the line before takes over the closing semicolon
                removed += 1
                if line.rstrip().endswith(";"):
                    kept[-1] = kept[-1].rstrip() + " ;"
                    promote = False
                else:
                    promote = promote or wire.group(1) == "+ ROUTED"
                continue
        if promote and line.lstrip().startswith("NEW "):
            line = line.replace("NEW ", "+ ROUTED ", 1)
        promote = False
        kept.append(line)
    return text[:start] + "\n".join(kept) + text[end:], removed


def plant_first_stage(text):
    """The DEF with one synchronizer first stage put back on a chain: it
    takes the scan input of the chain flop that follows its second stage,
    and that flop reads the first stage's Q"""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    nets = re.findall(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S)
    pins = {name: re.findall(r"\( (\S+) (\S+) \)", body) for name, body in nets}
    stage = next(inst for name, members in pins.items() for inst, pin in members
                 if pin == "SCD" and "meta" in inst and name.startswith("first_stage_scan_in_"))
    stage_q = next(name for name, members in pins.items() if (stage, "Q") in members)
    follower, follower_net = next((inst, name) for name, members in pins.items() for inst, pin in members
                                  if pin == "SCD" and "meta" not in inst and not name.startswith("first_stage")
                                  and any(p == "Q" for _, p in members))
    tie_net = next(name for name, members in pins.items() if (stage, "SCD") in members)

    def move(body, net, remove=None, add=None):
        header = "- %s " % net
        at = body.index(header)
        close = body.index(";", at)
        statement = body[at:close]
        if remove:
            statement = statement.replace("( %s %s ) " % remove, "", 1)
        if add:
            statement = statement.replace(header, header + "( %s %s ) " % add, 1)
        return body[:at] + statement + body[close:]

    body = text[start:end]
    body = move(body, follower_net, remove=(follower, "SCD"), add=(stage, "SCD"))
    body = move(body, tie_net, remove=(stage, "SCD"))
    body = move(body, stage_q, add=(follower, "SCD"))
    return text[:start] + body + text[end:], stage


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
    core_x, core_y = keepout_origin(top_arguments)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    target = "( %d %d )" % (round((core_x + 100) * dbu), round((core_y + 100) * dbu))
    moved, count = re.subn(r"(- \S+ sg13g2_sdf\S+ \+ PLACED )\( -?\d+ -?\d+ \)", r"\g<1>" + target, text, count=1)
    status, output = run_broken(top_arguments, moved, "keepout.def")
    caught = count == 1 and status == 1 and "FAIL  keepout" in output
    print("bad-input test: flop moved into the keep-out %s" % ("is caught" if caught else "is NOT caught"))
    failures += 0 if caught else 1

    # cut the top's scan chains at one scan input
    scan_cut, count = re.subn(r"\( \S+ SCD \) ", "", text, count=1)
    status, output = run_broken(top_arguments, scan_cut, "chain_cut.def")
    caught = count == 1 and status == 1 and "FAIL  chain" in output
    print("bad-input test: scan input cut off its chain %s" % ("is caught" if caught else "is NOT caught"))
    if not caught:
        print("\n".join(line for line in output.splitlines() if "chain" in line or "run" in line))
    failures += 0 if caught else 1

    # put one synchronizer first stage back on a chain of the placed top
    planted, stage = plant_first_stage(text)
    status, output = run_broken(top_arguments, planted, "first_stage.def")
    fails = [line for line in output.splitlines() if line.startswith("FAIL")]
    caught = status == 1 and bool(fails) and any(line.startswith("FAIL  first_stages ") for line in fails)
    print("bad-input test: synchronizer first stage %s put on a chain %s" % (stage, "is caught" if caught else "is NOT caught"))
    if not caught:
        print("\n".join(fails or output.splitlines()[-5:]))
    failures += 0 if caught else 1

    # take the strap off the first core VDD pad
    pad, outline = pad_outline(text, "sg13g2_IOPadVdd")
    unjoined, removed = strip_strap(text, "VDD", outline)
    status, output = run_broken(top_arguments, unjoined, "unjoined.def")
    caught = removed > 0 and status == 1 and "FAIL  supply_pad             %s " % pad in output \
        and output.count("FAIL  supply_pad ") == 1
    print("bad-input test: %d VDD shapes taken off %s %s" % (removed, pad, "is caught" if caught else "is NOT caught"))
    if not caught:
        print("\n".join(line for line in output.splitlines() if "supply" in line or "run" in line))
    failures += 0 if caught else 1

    # turn the lane's singles buffer so its pins face the die edge
    lane_def = Path(lane_arguments[lane_arguments.index("--def") + 1])
    text = (ROOT / lane_def).read_text()
    turned, count = re.subn(r"(RM_IHPSG13_1P_512x64_c2_bm_bist \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)",
                            lambda m: m.group(1) + ("N" if m.group(2) != "N" else "FS"), text, count=1)
    status, output = run_broken(lane_arguments, turned, "turned.def")
    caught = count == 1 and status == 1 and "FAIL  macro_orientation" in output
    print("bad-input test: singles buffer turned %s" % ("is caught" if caught else "is NOT caught"))
    failures += 0 if caught else 1

    print("bad-input test: %d passed, %d failed" % (7 - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
