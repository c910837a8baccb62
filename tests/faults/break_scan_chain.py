#!/usr/bin/env python3
"""Deliberate test bug: a chip netlist with a broken scan chain"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def set_scan_input(text, instance, net):
    """Text of the netlist with the instance's scan input on net"""
    start = text.find(" " + escaped(instance))
    if start < 0:
        raise LookupError(f"no instance {instance}")
    end = text.index(";", start)
    body, count = re.subn(r"\.SCD\((?:\\\S+ |[^()\s]+)\s*\)", lambda _: f".SCD({escaped(net)})", text[start:end])
    if count != 1:
        raise LookupError(f"{instance} has {count} scan inputs")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="top netlists, the first that exists is changed in place")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--lane-netlist", required=True, help="netlist that defines the lane's ports")
    kind = parser.add_mutually_exclusive_group(required=True)
    kind.add_argument("--cut", action="store_true", help="tie the scan input of one segment flop low")
    kind.add_argument("--swap", action="store_true",
                      help="exchange the scan inputs of two segment flops ten apart, so that the chain skips the flops "
                      "between them")
    kind.add_argument("--reorder", action="store_true",
                      help="exchange two neighbouring segment flops, so that the chain keeps its length and flops in "
                      "another order")
    kind.add_argument("--plant", action="store_true",
                      help="put a synchronizer first stage whose scan input is tied back on the chain, after a segment "
                      "flop, as the base layout has it")
    parser.add_argument("--stage", help="first stage to plant, by default the first by name")
    parser.add_argument("--top-module", default="melanite")
    parser.add_argument("--lane-module", default="lane")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=300, help="flop of the segment, counted from the lane")
    args = parser.parse_args()

    path = next((path for path in args.netlists if os.path.exists(path)), None)
    if path is None:
        print("break_scan_chain: none of the netlists exists")
        return 1

    # Trace the segment that leaves the chain's lane
    cells = netlist.liberty_cells(args.liberty)
    lane = netlist.read_modules(args.lane_netlist)[args.lane_module]
    top = scan_shift.Design(netlist.read_modules(path)[args.top_module], cells, {args.lane_module: lane})
    link, bit = args.chain // 2, args.chain % 2
    tail = top.module.instances[f"u_lane{link}"][1]["scan_out"][1 - bit]
    flops, _, _ = scan_shift.segment(top, tail)
    if len(flops) < args.position + 11:
        print(f"break_scan_chain: segment {args.chain} has only {len(flops)} flops")
        return 1

    # Break it
    text = open(path).read()
    first = flops[args.position]
    if args.cut:
        text = set_scan_input(text, first, "1'b0")
        print(f"break_scan_chain: {path}: scan input of {first}, flop {args.position} of segment {args.chain}, tied low")
    elif args.reorder:
        second, following = flops[args.position + 1], flops[args.position + 2]
        before = top.net_of(first, "SCD")
        text = set_scan_input(text, following, top.net_of(first, "Q"))
        text = set_scan_input(text, first, top.net_of(second, "Q"))
        text = set_scan_input(text, second, before)
        print(f"break_scan_chain: {path}: {first} and {second}, flops {args.position} and {args.position + 1} of "
              f"segment {args.chain}, exchanged in the chain")
    elif args.plant:
        stages = sorted(name for name, (cell, _) in top.module.instances.items() if "meta" in name
                        and top.is_scan_flop(cell) and top.is_constant(top.net_of(name, "SCD")))
        if not stages or (args.stage and args.stage not in stages):
            print(f"break_scan_chain: {args.stage or 'no first stage'} is not a first stage off the chains")
            return 1
        stage = args.stage or stages[0]
        after = flops[args.position + 1]
        text = set_scan_input(set_scan_input(text, stage, top.net_of(after, "SCD")), after, top.net_of(stage, "Q"))
        print(f"break_scan_chain: {path}: {stage} put on segment {args.chain} between flops {args.position} and "
              f"{args.position + 1}, {first} and {after}")
    else:
        second = flops[args.position + 10]
        first_net, second_net = top.net_of(first, "SCD"), top.net_of(second, "SCD")
        text = set_scan_input(set_scan_input(text, first, second_net), second, first_net)
        print(f"break_scan_chain: {path}: scan inputs of {first} and {second}, flops {args.position} and "
              f"{args.position + 10} of segment {args.chain}, exchanged")
    with open(path, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
