"""Pin timing of the hardened lane from its Liberty views."""

import argparse
import bisect
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
COMPLEX = re.compile(r'^\s*(index_1|index_2|values)\s*\((.*)$')


def stop(text):
    print(f"lane-pin-timing: FAIL: {text}", flush=True)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def parse(path, cell_name):
    """Templates and the cell's pins with their timing groups."""
    templates, pins = {}, {}
    stack = []
    pending = None
    for line in open(path):
        if pending is not None:
            pending[1] += line
            if ");" in line:
                finish(stack, *pending)
                pending = None
            continue
        match = GROUP.match(line)
        if match:
            group = {"kind": match.group(1), "name": match.group(2), "attributes": {}, "tables": {}, "timings": []}
            stack.append(group)
            continue
        if line.strip().startswith("}"):
            group = stack.pop()
            parent = stack[-1] if stack else None
            if group["kind"] == "lu_table_template":
                templates[group["name"]] = group
            elif group["kind"] == "timing" and parent is not None:
                parent["timings"].append(group)
            elif group["kind"] == "pin" and parent is not None and parent["kind"] in ("cell", "bus") \
                    and any(outer["kind"] == "cell" and outer["name"] == cell_name for outer in stack):
                pins[group["name"]] = group
            elif parent is not None and parent["kind"] == "timing":
                parent["tables"][group["kind"]] = (group["name"], group["attributes"].get("values", []))
            continue
        match = COMPLEX.match(line)
        if match and stack:
            if ");" in line:
                finish(stack, match.group(1), match.group(2))
            else:
                pending = [match.group(1), match.group(2)]
            continue
        match = ATTRIBUTE.match(line)
        if match and stack:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip()
    return templates, pins


def finish(stack, name, text):
    if name == "values":
        rows = re.findall(r'"([^"]*)"', text)
        stack[-1]["attributes"]["values"] = [numbers(row) for row in rows]
    else:
        stack[-1]["attributes"][name] = numbers(text)


def interpolate(index, values, point):
    """Linear in one axis, extended beyond the ends as Liberty does."""
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    weight = (point - low) / (high - low)
    return values[position] + weight * (values[position + 1] - values[position])


def lookup(templates, table, point):
    template_name, rows = table
    if not rows:
        stop(f"table of template {template_name} has no values")
    if template_name == "scalar":
        return rows[0][0]
    template = templates.get(template_name)
    if template is None:
        stop(f"no template {template_name}")
    attributes = template["attributes"]
    first = [point[attributes["variable_1"]]]
    index_1 = attributes.get("index_1", [0.0])
    if "variable_2" not in attributes:
        return interpolate(index_1, rows[0] if len(rows) == 1 else [row[0] for row in rows], first[0])
    index_2 = attributes["index_2"]
    column = [interpolate(index_2, row, point[attributes["variable_2"]]) for row in rows]
    return interpolate(index_1, column, first[0])


def summarize(path, cell_name, point):
    templates, pins = parse(path, cell_name)
    if not pins:
        stop(f"{path} has no pins of cell {cell_name}")
    worst = {"setup_rising": None, "hold_rising": None}
    outputs = []
    clock = {}
    for pin_name, pin in sorted(pins.items()):
        for timing in pin["timings"]:
            kind = timing["attributes"].get("timing_type")
            values = [lookup(templates, table, point) for name, table in timing["tables"].items()
                      if name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not values:
                continue
            if kind in worst:
                if worst[kind] is None or max(values) > worst[kind][0]:
                    worst[kind] = (max(values), pin_name)
            elif kind == "rising_edge":
                outputs.append((min(values), max(values), pin_name))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period", "min_pulse_width"):
                clock[kind] = values
    for kind, value in worst.items():
        if value is None:
            stop(f"{path} has no {kind} arcs")
    if not outputs or len(clock) != 4:
        stop(f"{path} lacks clock-to-output arcs or the clock pin's tree, pulse width and period")
    return {
        "setup": worst["setup_rising"],
        "hold": worst["hold_rising"],
        "inputs": sum(1 for pin in pins.values() if any(t["attributes"].get("timing_type") == "setup_rising"
                                                       for t in pin["timings"])),
        "outputs": len({pin for _, _, pin in outputs}),
        "clock_to_output": (min(low for low, _, _ in outputs), max(high for _, high, _ in outputs)),
        "tree": (min(clock["min_clock_tree_path"]), max(clock["max_clock_tree_path"])),
        "pulse": clock["min_pulse_width"],
        "period": max(clock["minimum_period"]),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--slew", type=float, default=0.1, help="clock and data slew in ns")
    parser.add_argument("--load", type=float, default=0.02, help="output load in pF")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    point = {"related_pin_transition": args.slew, "constrained_pin_transition": args.slew,
             "input_net_transition": args.slew, "total_output_net_capacitance": args.load}
    print(f"lane-pin-timing: {args.cell} at {args.slew} ns slews and a {args.load} pF load, in ns")
    print("view | inputs | worst setup | worst hold | outputs | clock to output | clock pin to registers | "
          "pulse high, low | minimum period")
    for path in args.libs:
        figures = summarize(path, args.cell, point)
        print(f"{path.rsplit('/', 1)[-1]} | {figures['inputs']} | {figures['setup'][0]:.3f} ({figures['setup'][1]}) | "
              f"{figures['hold'][0]:.3f} ({figures['hold'][1]}) | {figures['outputs']} | "
              f"{figures['clock_to_output'][0]:.3f} to {figures['clock_to_output'][1]:.3f} | "
              f"{figures['tree'][0]:.3f} to {figures['tree'][1]:.3f} | "
              f"{figures['pulse'][0]:.3f}, {figures['pulse'][1]:.3f} | {figures['period']:.3f}")


if __name__ == "__main__":
    main()
