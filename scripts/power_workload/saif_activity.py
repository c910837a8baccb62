#!/usr/bin/env python3
"""Net activity of one instance from a SAIF trace"""

import argparse
import re
import sys

TIMES = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)")
HEADER = re.compile(r"\((SAIFVERSION .*|DIRECTION .*|PROGRAM_NAME .*|DIVIDER .*)\)?")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
WINDOW_LIMIT = 0.001
UNKNOWN_LIMIT = 0.001


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_scope(path, scope):
    """Duration in seconds and the nets directly inside the scope, as {name: (T0, T1, TX + TZ, TC)}"""
    wanted = scope.split("/")
    stack = []
    nets = {}
    duration = unit = None
    found = False
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text == "(SAIFILE":
                stack.append("")
                continue
            if text.startswith("(INSTANCE "):
                stack.append(unescape(text.split(None, 1)[1]))
                if stack[1:] == wanted:
                    found = True
                continue
            if text == "(NET":
                stack.append(None)
                continue
            if text == ")":
                if not stack:
                    raise Failure(f"{path}:{number}: unmatched closing parenthesis")
                stack.pop()
                continue
            match = TIMES.fullmatch(text)
            if match:
                if stack[1:-1] == wanted and stack[-1] is None:
                    t0, t1, tz, tx, _, tc = (int(value) for value in match.groups()[1:])
                    nets[unescape(match.group(1))] = (t0, t1, tx + tz, tc)
                continue
            match = re.fullmatch(r"\(TIMESCALE (\d+) ?(\w+)\)", text)
            if match and match.group(2) in TIME_UNITS:
                unit = int(match.group(1)) * TIME_UNITS[match.group(2)]
                continue
            match = re.fullmatch(r"\(DURATION (\d+)\)", text)
            if match:
                duration = int(match.group(1))
                continue
            if HEADER.fullmatch(text):
                continue
            raise Failure(f"{path}:{number}: unparsed line {text[:80]}")
    if stack:
        raise Failure(f"{path} is truncated: {len(stack)} scopes left open")
    if unit is None or duration is None:
        raise Failure(f"{path} has no TIMESCALE or DURATION")
    if not found:
        raise Failure(f"{path} has no scope {scope}")
    if not nets:
        raise Failure(f"{path} has no nets in {scope}")
    return duration * unit, duration, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path, such as TOP/melanite_tb/dut/u_lane0")
    parser.add_argument("--from-ns", type=float, required=True, help="start of the window that was traced")
    parser.add_argument("--to-ns", type=float, required=True, help="end of the window that was traced")
    parser.add_argument("--out", required=True, help="Tcl file of the activity")
    args = parser.parse_args()
    try:
        seconds, duration, nets = read_scope(args.saif, args.scope)

        # The trace counts from time 0: the time before the window is booked
        # as low, and a net that is high when the window opens counts one
        # toggle. Take that time off every net and that toggle off a net that
        # stays high. A net that is high at the start and then toggles keeps
        # one toggle too many, which the trace can't tell.
        window = (args.to_ns - args.from_ns) * 1e-9
        if window <= 0:
            raise Failure(f"empty window {args.from_ns} to {args.to_ns} ns")
        if abs(seconds - args.to_ns * 1e-9) > WINDOW_LIMIT * window:
            raise Failure(f"the trace ends at {seconds * 1e9:.3f} ns, the window at {args.to_ns:.3f} ns")
        before = round(args.from_ns * 1e-9 / (seconds / duration))
        span = duration - before
        counted = {}
        for name, (t0, t1, other, tc) in nets.items():
            if t0 + t1 + other != duration:
                raise Failure(f"net {name} has {t0 + t1 + other} time units of {duration}")
            if t0 < before:
                raise Failure(f"net {name} is low for {t0} time units, less than the {before} before the window")
            t0 -= before
            if t1 == span and tc == 1:
                tc = 0
            counted[name] = (t0, t1, other, tc)
        nets = counted
        seconds = window

        # Refuse nets that were unknown for more than a trace's share
        unknown = [name for name, (_, _, other, _) in nets.items() if other > UNKNOWN_LIMIT * span]
        if unknown:
            raise Failure(f"{len(unknown)} nets of {args.scope} unknown or floating for over "
                          f"{100 * UNKNOWN_LIMIT:.1f}% of the window, first {unknown[0]}")
    except Failure as failure:
        print(f"saif_activity: FAIL {args.scope}: {failure}")
        return 1

    # Write the nets, then set every pin of each net and the input ports
    toggles = sum(tc for _, _, _, tc in nets.values())
    with open(args.out, "w") as out:
        out.write(f"# Activity of {args.scope} from {args.saif}, {args.from_ns:.0f} to {args.to_ns:.0f} ns\n")
        out.write("namespace eval ::workload { variable net; array unset net }\n")
        for name in sorted(nets):
            t0, t1, _, tc = nets[name]
            duty = t1 / (t0 + t1) if t0 + t1 else 0.0
            tcl_name = re.sub(r"([\[\]\\$\"{}])", r"\\\1", name)
            out.write(f'set "::workload::net({tcl_name})" {{{tc / seconds:.6g} {duty:.6g}}}\n')
        out.write(APPLY)
    print(f"saif_activity: {args.scope}: {len(nets)} nets, {toggles} toggles in {seconds * 1e6:.3f} us, "
          f"written to {args.out}")
    return 0


# Tcl that sets the pins of every traced net and the level's input ports
APPLY = r"""
namespace eval ::so { variable activity }
set ::workload::missing {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![info exists ::workload::net($name)]} { lappend ::workload::missing $name; continue }
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin {*}$::workload::net($name)
    set ::so::activity([string map {\\ {} / .} [get_full_name $pin]]) $::workload::net($name)
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [info exists ::workload::net($name)]} {
    sta::set_power_input_port_activity $port {*}$::workload::net($name)
    set ::so::activity($name) $::workload::net($name)
  }
}
puts "workload activity: [llength $::workload::missing] nets of the netlist not traced"
"""


if __name__ == "__main__":
    sys.exit(main())
