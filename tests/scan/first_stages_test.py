#!/usr/bin/env python3
"""First-stage rule of the scan checks"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan  # noqa: E402
import netlist  # noqa: E402
import scan_shift  # noqa: E402

RULE = "--no-first-stages"


def report(text):
    print(f"first-stages test: {text}", flush=True)


def first_stages_off_netlist(path, lane_path, liberty, copy):
    """Copy of a netlist in which the flop after each synchronizer first
    stage reads the flop before it and the first stage's scan input is tied
    low. Return the first stages taken off."""
    cells = netlist.liberty_cells(liberty)
    lane = netlist.read_modules(lane_path)["lane"]
    top = scan_shift.Design(netlist.read_modules(path)["melanite"], cells, {"lane": lane})
    stages = sorted(name for name, (cell, _) in top.module.instances.items()
                    if "meta" in name and top.is_scan_flop(cell))
    text = open(path).read()

    # Keep the loads up to date, so that adjacent first stages can be
    # taken off in any order
    def move(instance, net):
        cell, pins = top.module.instances[instance]
        old = pins[scan_shift.SCAN_IN][0]
        top.loads[old] = [load for load in top.loads[old] if load[0] != instance]
        top.loads.setdefault(net, []).append((instance, cell, scan_shift.SCAN_IN))
        pins[scan_shift.SCAN_IN] = [net]
        return netlist.set_pin(text, instance, scan_shift.SCAN_IN, net, top.module.widths)

    for stage in stages:
        after = [name for kind, name, pin, _ in top.next_stages(top.net_of(stage, "Q")) if kind == "flop"]
        if len(after) != 1:
            raise LookupError(f"{stage} feeds {len(after)} scan inputs, not one")
        text = move(after[0], top.net_of(stage, scan_shift.SCAN_IN))
        text = move(stage, "1'b0")
    with open(copy, "w") as out:
        out.write(text)
    return stages


def first_stages_off_def(path, lefs, copy):
    """The same rewiring in a DEF, with each first stage's scan input moved
    onto the net of a tie-low cell. Return the first stages taken off."""
    macros = check_floorplan.read_lefs(lefs)
    design = check_floorplan.read_def(path)
    pin_net = check_floorplan.connections_by_pin(design)
    components = design["components"]
    ties = sorted(net for (name, pin), net in pin_net.items()
                  if pin == "L_LO" and components[name]["master"] == "sg13g2_tielo")
    if not ties:
        raise LookupError("no tie-low cell in the DEF")
    stages = sorted(name for name, entry in components.items()
                    if "meta" in name and entry["master"].startswith("sg13g2_sdf"))
    lines = open(path).read().split("\n")
    header = {}
    start = next(k for k, line in enumerate(lines) if line.startswith("NETS "))
    for k in range(start, len(lines)):
        found = re.match(r"\s*- (\S+)", lines[k])
        if found:
            header[found.group(1)] = k
        elif lines[k].startswith("END NETS"):
            break

    # Move the connection in the text and in the design read from it
    def move(instance, pin, net):
        group = f"( {instance} {pin} ) "
        old = pin_net[(instance, pin)]
        k = header[old]
        while group not in lines[k] and ";" not in lines[k]:
            k += 1
        if group not in lines[k]:
            raise LookupError(f"{instance}/{pin} not found on net {old}")
        lines[k] = lines[k].replace(group, "", 1)
        lines[header[net]] = re.sub(r"(- \S+ )", lambda found: found.group(1) + group, lines[header[net]], count=1)
        design["nets"][old].remove((instance, pin))
        design["nets"][net].append((instance, pin))
        pin_net[(instance, pin)] = net

    for stage in stages:
        flops, _, _ = check_floorplan.trace_chain(design, macros, pin_net[(stage, "Q")], lambda net: None, pin_net)
        if not flops:
            raise LookupError(f"{stage} feeds no scan input")
        move(flops[0], "SCD", pin_net[(stage, "SCD")])
        move(stage, "SCD", ties[0])
    with open(copy, "w") as out:
        out.write("\n".join(lines))
    return stages


def run(command, log_path):
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    report(f"exit {result.returncode} in {time.time() - start:.0f} s, log {log_path}")
    return result.returncode, output


def chain_lengths(output):
    return {int(chain): int(total) for chain, total in re.findall(r"scan-shift: chain (\d+): .*, (\d+) in all", output)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the base layout's final netlist, with first stages on its chains")
    parser.add_argument("--def", dest="def_file", required=True, help="the base layout's final DEF")
    parser.add_argument("--floorplan-args", required=True, help="the floorplan check's arguments for the top")
    parser.add_argument("--lane", nargs="+", required=True, help="lane netlists, the first that exists is used")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that reads WORK/scan/files.f")
    args = parser.parse_args()
    passed = failed = 0

    def result(ok, text):
        nonlocal passed, failed
        ok = bool(ok)
        passed += ok
        failed += not ok
        report(f"{'pass' if ok else 'FAIL'}: {text}")

    lane_path = next((path for path in args.lane if os.path.exists(path)), None)
    missing = [path for path in (args.top, args.def_file, args.liberty) if not os.path.exists(path)]
    if missing or not lane_path:
        result(False, f"missing input: {' '.join(missing) or 'lane netlist'}")
        print(f"{passed} passed, {failed} failed")
        return 1
    os.makedirs(args.work, exist_ok=True)
    shift = [sys.executable, os.path.join(HERE, "scan_shift.py"), "--lane", lane_path, "--liberty", args.liberty,
             "--models"] + args.models + ["--bench", args.bench, "--work", os.path.join(args.work, "scan"),
                                          "--simulate", args.simulate, RULE]

    # Run the scan shift check with the rule on the base netlist
    report(f"scan shift check with {RULE} on {args.top}")
    status, output = run(shift + ["--top", args.top], os.path.join(args.work, "shift_base.log"))
    fails = [line for line in output.splitlines() if "FAIL:" in line]
    named = re.findall(r"(\S+) in chain (\d+),", next((line for line in fails if "FAIL: first stages:" in line), ""))
    caught = status == 1 and len(fails) == 1 and bool(named)
    result(caught, f"base netlist fails the rule alone, naming {len(named)} first stages" if caught
           else f"base netlist gives exit {status} with {len(fails)} failed items" + "".join(f"\n  {line}" for line in fails[:5]))
    base_lengths = chain_lengths(output)

    # Take every first stage off its chain in a copy, and check it again
    copy = os.path.join(args.work, "first_stages_off.v")
    try:
        stages = first_stages_off_netlist(args.top, lane_path, args.liberty, copy)
        report(f"{len(stages)} first stages rewired off their chains in {copy}")
    except (LookupError, ValueError, KeyError) as error:
        result(False, f"netlist copy not made: {error}")
        stages = None
    if stages is not None:
        status, output = run(shift + ["--top", copy], os.path.join(args.work, "shift_copy.log"))
        fails = [line for line in output.splitlines() if "FAIL:" in line]
        result(status == 0 and not fails and "pass: first stages: 0 synchronizer first stages on the chains" in output
               and f"pass: first stages: {len(stages)} off the chains, {len(stages)} of them with a tied scan input" in output,
               f"rewired netlist passes the scan shift check with the rule (exit {status})"
               + "".join(f"\n  {line}" for line in fails[:5]))

        # Each chain must be shorter by exactly the first stages it lost
        copy_lengths = chain_lengths(output)
        lost = {chain: sum(1 for _, on in named if int(on) == chain) for chain in range(scan_shift.CHAINS)}
        expected = {chain: base_lengths[chain] - lost[chain] for chain in base_lengths}
        result(len(copy_lengths) == scan_shift.CHAINS and copy_lengths == expected,
               "chain lengths " + ", ".join(f"{base_lengths.get(c, '?')} to {copy_lengths.get(c, '?')}"
                                            for c in range(scan_shift.CHAINS))
               + f" for {sum(lost.values())} first stages taken off")

    # The same for the floorplan check on the final DEF
    floorplan = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py")] + args.floorplan_args.split()
    position = floorplan.index("--def") + 1
    lefs = floorplan[floorplan.index("--lef") + 1:]
    lefs = lefs[:next((k for k, word in enumerate(lefs) if word.startswith("--")), len(lefs))]
    floorplan[position] = args.def_file
    report(f"floorplan check with {RULE} on {args.def_file}")
    status, output = run(floorplan + [RULE], os.path.join(args.work, "floorplan_base.log"))
    caught = status == 1 and "FAIL  first_stages " in output
    result(caught, f"base DEF {'fails' if caught else 'does not fail'} the first_stages item (exit {status})")

    copy = os.path.join(args.work, "first_stages_off.def")
    try:
        stages = first_stages_off_def(args.def_file, lefs, copy)
        report(f"{len(stages)} first stages rewired off their chains in {copy}")
    except (LookupError, ValueError, KeyError, StopIteration) as error:
        result(False, f"DEF copy not made: {error!r}")
        stages = None
    if stages is not None:
        floorplan[position] = copy
        status, output = run(floorplan + [RULE], os.path.join(args.work, "floorplan_copy.log"))
        states = {name: state for state, name in re.findall(r"^(PASS|FAIL)  (\w+)", output, re.M)}
        scan_items = ("chains", "chain_ends", "chain_flops", "first_stages", "first_stage_ties")
        result(all(states.get(name) == "PASS" for name in scan_items),
               "rewired DEF passes " + ", ".join(f"{name} {states.get(name, 'missing')}" for name in scan_items))
        others = sorted(name for name, state in states.items() if state == "FAIL" and name not in scan_items)
        if others:
            report(f"note: the floorplan check also fails {', '.join(others)} on this DEF, which this test does not judge")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
