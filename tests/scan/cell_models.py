#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import os
import re
import subprocess
import sys


# Read the integrated clock gates, which Yosys can't build from their state
# tables, as {cell: (clock pin, enable pins, output pin)}
def clock_gates(liberty):
    gates = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = 0
    for line in open(liberty):
        text = line.strip()
        found = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
        if found:
            cell, cell_depth, kind = found.group(1), depth, None
        found = re.match(r'clock_gating_integrated_cell\s*:\s*"([^"]+)"', text)
        if found and cell:
            if not found.group(1).startswith("latch_posedge"):
                sys.exit(f"cell_models: {cell} is a {found.group(1)} clock gate, which has no model here")
            gates[cell] = [None, [], None]
        found = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if found and cell:
            pin, pin_depth = found.group(1), depth
        found = re.match(r'clock_gate_(clock|enable|test|out)_pin\s*:\s*"?true"?', text)
        if found and cell in gates and pin:
            role = found.group(1)
            if role == "clock":
                gates[cell][0] = pin
            elif role == "out":
                gates[cell][2] = pin
            else:
                gates[cell][1].append(pin)
        depth += text.count("{") - text.count("}")
        if pin and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = None
    return gates


def gate_model(cell, clock, enables, output):
    ports = ", ".join(enables + [clock, output])
    lines = [f"module {cell}({ports});"]
    lines += [f"  input {name};" for name in enables + [clock]]
    lines.append(f"  output {output};")
    lines.append("  reg enable_latch;")
    lines.append(f"  always @({' or '.join([clock] + enables)})")
    lines.append(f"    if (!{clock}) enable_latch = {' | '.join(enables)};")
    lines.append(f"  assign {output} = {clock} & enable_latch;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Build the combinational cells, flops and latches
    script = f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {args.out}"
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", script], env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cell_models: Yosys failed\n{result.stdout}{result.stderr}")

    # Add the clock gates
    gates = clock_gates(args.liberty)
    with open(args.out, "a") as out:
        for cell, (clock, enables, output) in sorted(gates.items()):
            if not clock or not enables or not output:
                sys.exit(f"cell_models: {cell} lacks a clock, enable or output pin")
            out.write(gate_model(cell, clock, enables, output))
    count = sum(1 for line in open(args.out) if line.startswith("module "))
    print(f"cell_models: {count} cells written to {args.out}, {len(gates)} of them clock gates")


if __name__ == "__main__":
    main()
