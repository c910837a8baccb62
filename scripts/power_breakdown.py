#!/usr/bin/env python3
"""Power breakdown of one level"""

import argparse
import json
import re
import sys
from collections import defaultdict

INSTANCE_COLUMNS = ["instance", "cell", "area_um2", "register", "macro", "buffer", "inverter",
                    "internal_w", "switching_w", "leakage_w", "total_w"]
PIN_COLUMNS = ["instance", "pin", "direction", "net", "clock", "density", "duty", "origin"]
SUM_LIMIT = 0.01
ANNOTATED_LIMIT = 0.95
IDLE_SHARE = 0.02
FULL_RATE = 0.99
TOP_NETS = 20
FOLD_SHARE = 0.01

PADS = "Pads, I/O supply included (output pads switch the port loads)"
HOLD_NAMES = ("hold",)
TIMING_REPAIR_NAMES = ("rebuffer", "split")
DESIGN_REPAIR_NAMES = ("fanout", "load_slew", "wire", "max_cap", "max_length")


class Failure(Exception):
    pass


class Instance:
    def __init__(self, fields):
        self.name, self.cell = fields[0], fields[1]
        self.area = float(fields[2])
        self.register, self.macro, self.buffer, self.inverter = (field == "1" for field in fields[3:7])
        self.internal, self.switching, self.leakage, self.total = (float(field) * 1e3 for field in fields[7:11])
        self.pins = []
        self.kind = ""


class Pin:
    def __init__(self, fields):
        self.instance = fields[0] or None
        self.name, self.direction, self.net = fields[1], fields[2], fields[3]
        self.clock = fields[4] == "1"
        self.density, self.duty = float(fields[5]), float(fields[6])
        self.origin = fields[7]

    def drives(self):
        if self.instance is None:
            return self.direction in ("input", "bidirect")
        return self.direction in ("output", "bidirect", "tristate")

    def loads(self):
        if self.instance is None:
            return self.direction in ("output", "bidirect", "tristate")
        return self.direction in ("input", "bidirect")


def read_table(path, columns):
    """Rows of a session table, which must end with its own count"""
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}: unexpected header {' '.join(header)}")
        count = None
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            match = re.fullmatch(r"# end (\d+) \w+", line)
            if match:
                count = int(match.group(1))
                break
            fields = line.split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path}:{number}: unparsed line")
            rows.append(fields)
        if count is None:
            raise Failure(f"{path} is truncated: no end line after {len(rows)} rows")
        if count != len(rows):
            raise Failure(f"{path} holds {len(rows)} rows, and its end line counts {count}")
    return rows


class Level:
    def __init__(self, instances_path, pins_path, partitions):
        self.instances = {}
        for number, fields in enumerate(read_table(instances_path, INSTANCE_COLUMNS), 2):
            try:
                instance = Instance(fields)
            except ValueError:
                raise Failure(f"{instances_path}:{number}: unparsed number")
            self.instances[instance.name] = instance
        self.ports = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for number, fields in enumerate(read_table(pins_path, PIN_COLUMNS), 2):
            try:
                pin = Pin(fields)
            except ValueError:
                raise Failure(f"{pins_path}:{number}: unparsed number")
            if pin.instance is None:
                self.ports[pin.name] = pin
            elif pin.instance in self.instances:
                self.instances[pin.instance].pins.append(pin)
            else:
                raise Failure(f"{pins_path}:{number}: pin of an unknown instance {pin.instance}")
            if pin.drives():
                self.drivers[pin.net].append(pin)
            if pin.loads():
                self.loads[pin.net].append(pin)
        for instance in self.instances.values():
            instance.kind = classify(instance, partitions)

    def outputs(self, instance):
        return [pin for pin in instance.pins if pin.drives()]

    def inputs(self, instance):
        return [pin for pin in instance.pins if pin.loads()]

    def clock_pins(self, instance):
        return [pin for pin in instance.pins if pin.clock and pin.loads()]


def classify(instance, partitions):
    if instance.cell.startswith("sg13g2_IOPad"):
        return "pad"
    if instance.cell in partitions:
        return "partition"
    if instance.macro:
        return "macro"
    if instance.register:
        return "register"
    if any(pin.clock and pin.loads() for pin in instance.pins):
        return "clock gate"
    return "logic"


class ClockNetwork:
    """Nets and cells between the clock ports and the clock pins they reach"""

    def __init__(self, level, clock_ports):
        self.roots = defaultdict(set)
        sinks = {}
        data_pins = set()
        sources = []
        outputs = set()
        for name in clock_ports:
            port = level.ports.get(name)
            if port is None:
                raise Failure(f"no clock port {name} in the netlist")
            if port.drives():
                sources.append(port)
            else:
                outputs.add(name)
        if not sources:
            raise Failure("no clock input among " + " ".join(clock_ports))

        # Follow each clock forward through pads, logic and the clock input of gates
        for source in sources:
            stack = [source.net]
            self.roots[source.net].add(source.name)
            while stack:
                net = stack.pop()
                for load in level.loads[net]:
                    if load.instance is None:
                        if load.name in outputs:
                            sinks[(None, load.name)] = load
                        continue
                    instance = level.instances[load.instance]
                    if instance.kind in ("register", "macro", "partition"):
                        if load.clock:
                            sinks[(load.instance, load.name)] = load
                        else:
                            data_pins.add((load.instance, load.name))
                        continue
                    if instance.kind == "clock gate" and not load.clock:
                        continue
                    for output in level.outputs(instance):
                        if source.name not in self.roots[output.net]:
                            self.roots[output.net].add(source.name)
                            stack.append(output.net)
        self.sinks = list(sinks.values())
        self.data_loads = len(data_pins)
        reached = {sink.name for sink in self.sinks if sink.instance is None}
        for name in sorted(outputs - reached):
            raise Failure(f"clock output {name} is not reached from any clock input")

        # Keep what lies on a path to a clock pin or a clock output
        self.nets = set()
        self.cells = set()
        stack = [sink.net for sink in self.sinks]
        while stack:
            net = stack.pop()
            if net in self.nets:
                continue
            self.nets.add(net)
            for driver in level.drivers[net]:
                if driver.instance is None:
                    continue
                instance = level.instances[driver.instance]
                if instance.kind not in ("pad", "logic", "clock gate"):
                    continue
                self.cells.add(instance.name)
                for pin in level.inputs(instance):
                    if pin.net in self.roots and (instance.kind != "clock gate" or pin.clock):
                        stack.append(pin.net)
        self.source_density = {port.name: port.density for port in sources}


def module_of(name):
    parts = name.split(".")[:-1][:2]
    if not parts:
        return "(top of the level)"
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts))


def format_table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = []
    for index, row in enumerate([headers] + rows):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def mw(value):
    return f"{value:.4f}" if abs(value) >= 5e-5 else "0.0000"


def power_row(label, instances, parts=("internal", "switching", "leakage")):
    values = [sum(getattr(i, part) for i in instances) if part in parts else 0.0
              for part in ("internal", "switching", "leakage")]
    return [label, len(instances)] + [mw(value) for value in values] + [mw(sum(values))]


def read_figures(path):
    try:
        figures = json.load(open(path))["figures"]
        figures = {name: float(value) for name, value in figures.items() if name.endswith("_mw")}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise Failure(f"can't read the figures of {path}: {error}")
    if "power_mw" not in figures:
        raise Failure(f"{path} gives no power_mw")
    return figures


def group_rows(level, clocks, partitions):
    """Rows of the group table and the total of each group"""
    cells = level.instances.values()
    pads = [i for i in cells if i.kind == "pad"]
    clock_cells = [i for i in cells if i.name in clocks.cells and i.kind != "pad"]
    registers = [i for i in cells if i.kind == "register"]
    macros = [i for i in cells if i.kind == "macro"]
    assigned = {i.name for i in pads + clock_cells + registers + macros}
    logic = [i for i in cells if i.name not in assigned and i.kind != "partition"]
    rows = []
    totals = {}

    def group(title, members):
        rows.append([title, "", "", "", "", ""])
        for label, chosen in members:
            rows.append(power_row("  " + label, chosen))
        totals[title] = sum(i.total for _, chosen in members for i in chosen)

    def by_cell(instances):
        cell_groups = defaultdict(list)
        for i in instances:
            cell_groups[i.cell].append(i)
        return sorted(cell_groups.items())

    # Clock cells carry the switching of the clock nets that they drive
    gates = [i for i in clock_cells if i.kind == "clock gate"]
    others = [i for i in clock_cells if not (i.buffer or i.inverter or i.kind == "clock gate")]
    other_cells = ", ".join(sorted({i.cell for i in others})) or "none"
    group("Clock network (cell power and clock net switching)", [
        ("buffers", [i for i in clock_cells if i.buffer]), ("inverters", [i for i in clock_cells if i.inverter]),
        ("clock gates", gates), (f"other clock drivers ({other_cells})", others)])

    rows.append(["Registers (flip-flops and latches)", "", "", "", "", ""])
    rows.append(power_row("  internal and leakage", registers, ("internal", "leakage")))
    rows.append(power_row("  Q net switching, booked on the register", registers, ("switching",)))
    totals["registers"] = sum(i.total for i in registers)

    # Take the named kinds of logic first, in this order
    taken = set()

    def take(test):
        chosen = [i for i in logic if i.name not in taken and test(i)]
        taken.update(i.name for i in chosen)
        return chosen

    group("Combinational logic", [
        ("hold buffers (hold*, dlygate*)",
         take(lambda i: i.name.startswith(HOLD_NAMES) or i.cell.startswith("sg13g2_dlygate"))),
        ("timing repair buffers (rebuffer*, split*)", take(lambda i: i.name.startswith(TIMING_REPAIR_NAMES))),
        ("design-rule repair buffers (fanout*, load_slew*, wire*, max_cap*, max_length*)",
         take(lambda i: i.name.startswith(DESIGN_REPAIR_NAMES))),
        ("tie cells", take(lambda i: i.cell.startswith("sg13g2_tie"))),
        ("spare cells", take(lambda i: i.name.startswith("spare_"))),
        ("antenna diodes", take(lambda i: i.cell.startswith("sg13g2_antenna"))),
        ("fill and decap cells", take(lambda i: i.cell.startswith(("sg13g2_fill", "sg13g2_decap")))),
        ("other logic", take(lambda i: True))])

    if macros:
        group("SRAM macros", by_cell(macros))

    # A hardened level counts with the power of its own sign-off run
    for cell, figures in sorted(partitions.items()):
        members = [i for i in cells if i.kind == "partition" and i.cell == cell]
        own = sum(i.total for i in members)
        if own:
            raise Failure(f"the timer gives the {cell} instances {own:.4f} mW of their own, which would count twice")
        count = len(members)
        rows.append([f"{cell.capitalize()}s, each at its own sign-off power", "", "", "", "", ""])
        rows.append([f"  {cell} ({count} x {figures['power_mw']:.3f} mW)", count] +
                    [mw(count * figures.get(name, 0.0))
                     for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")])
        totals[cell] = count * figures["power_mw"]

    if pads:
        group(PADS, by_cell(pads))

    rows.append(["Sum of the groups", len(level.instances), "", "", "", mw(sum(totals.values()))])
    return rows, totals, clock_cells, registers


def source_table(level, clocks, clock_cells, registers):
    """Clock cells, their power and the registers of each clock source"""
    table = defaultdict(lambda: [0, 0.0, 0])
    for i in clock_cells:
        sources = set()
        for pin in level.outputs(i):
            sources |= clocks.roots.get(pin.net, set())
        table["+".join(sorted(sources))][0] += 1
        table["+".join(sorted(sources))][1] += i.total
    for i in registers:
        sources = set()
        for pin in level.clock_pins(i):
            sources |= clocks.roots.get(pin.net, set())
        table["+".join(sorted(sources)) or "(no clock traced)"][2] += 1
    rows = [[name, count, mw(power), clocked] for name, (count, power, clocked) in sorted(table.items())]
    return ["Clock network by clock source (sources joined by + meet at a clock mux, and pads stay with the pads)"] + \
        format_table(["source", "clock cells", "cell power", "registers"], rows) + [""]


def net_table(level, clocks, path):
    """Clock nets by their switching and their driver's internal power"""
    found = []
    for net in clocks.nets:
        drivers = [pin for pin in level.drivers[net] if pin.instance is not None]
        if not drivers:
            continue
        driver = level.instances[drivers[0].instance]
        power = driver.switching + driver.internal
        found.append((power, [net, "+".join(sorted(clocks.roots.get(net, ()))), driver.name, driver.cell,
                              len(level.loads[net]), f"{drivers[0].density / 2e6:.2f}", mw(driver.switching),
                              mw(driver.internal), mw(power), "pads" if driver.kind == "pad" else "clock"]))
    found.sort(key=lambda item: -item[0])
    headers = ["net", "source", "driver", "cell", "loads", "rate", "switching", "internal", "total", "group"]
    if path:
        with open(path, "w") as table:
            table.write("\t".join(headers) + "\n")
            for _, row in found:
                table.write("\t".join(map(str, row)) + "\n")
    return [f"Top {TOP_NETS} clock nets of {len(found)} by switching plus the driver's internal power "
            "(rate in MHz is half the toggle density)"] + \
        format_table(headers, [row for _, row in found[:TOP_NETS]]) + [""]


def idle_table(level, clocks, registers):
    """Registers at the full rate of their clock whose Q seldom toggles, by module"""
    modules = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    gated = [0, 0.0]
    unclocked = []
    for i in registers:
        clock_pins = level.clock_pins(i)
        sources = set()
        for pin in clock_pins:
            sources |= clocks.roots.get(pin.net, set())
        if not sources:
            unclocked.append(i.name)
            continue
        rate = max(pin.density for pin in clock_pins)
        entry = modules[module_of(i.name)]
        entry[0] += 1
        if rate < FULL_RATE * max(clocks.source_density[name] for name in sources):
            gated[0] += 1
            gated[1] += i.total
            continue
        entry[1] += 1
        toggles = max((pin.density for pin in level.outputs(i)), default=0.0)
        if toggles >= IDLE_SHARE * rate / 2:
            continue
        entry[2] += 1
        entry[3] += i.total
        net = clock_pins[0].net
        drivers = [pin for pin in level.drivers[net] if pin.instance is not None]
        if drivers:
            entry[4] += level.instances[drivers[0].instance].switching / len(level.loads[net])

    # Fold the modules of small share into one row
    idle_power = sum(entry[3] for entry in modules.values())
    rows = []
    folded = [0, 0, 0, 0.0, 0.0]
    folded_count = 0
    quiet = [0, 0]
    for name, entry in sorted(modules.items(), key=lambda item: (-item[1][3], item[0])):
        if entry[2] == 0:
            quiet[0] += 1
            quiet[1] += entry[0]
        elif entry[3] < FOLD_SHARE * idle_power:
            folded = [total + value for total, value in zip(folded, entry)]
            folded_count += 1
        else:
            rows.append([name, *entry[:3], mw(entry[3]), mw(entry[4])])
    if folded_count:
        rows.append([f"{folded_count} modules under {100 * FOLD_SHARE:.0f}% each", *folded[:3],
                     mw(folded[3]), mw(folded[4])])
    sums = [sum(entry[column] for entry in modules.values()) for column in range(5)]
    rows.append(["all", *sums[:3], mw(sums[3]), mw(sums[4])])
    lines = [f"Registers clocked at full clock rate while Q toggles under {100 * IDLE_SHARE:.0f}% of clock edges, "
             "by module", "(the power is the registers' own, and the leaf share, an estimate, is the switching of "
             "their clock nets shared out by load count)"]
    lines += format_table(["module", "registers", "full rate", "idle", "idle power", "leaf share"], rows)
    lines += [f"Modules with no such register: {quiet[0]}, holding {quiet[1]} registers",
              f"Registers behind a clock gate (below {100 * FULL_RATE:.0f}% of their source's rate): {gated[0]}, "
              f"{gated[1]:.4f} mW",
              f"Registers with no clock traced: {len(unclocked)}" +
              (f" ({', '.join(unclocked[:5])})" if unclocked else ""),
              f"Data pins of registers and macros on the traced clock nets: {clocks.data_loads}", ""]
    return lines


def annotated_share(level):
    pins = list(level.ports.values()) + [pin for i in level.instances.values() for pin in i.pins]
    return sum(1 for pin in pins if pin.origin == "user"), len(pins)


def read_map_accesses(path):
    """Map reads of each lane instance in the traced window, from the simulation log"""
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")
    for line in lines:
        if not line.startswith("MAP_ACCESS "):
            continue
        match = re.fullmatch(r"MAP_ACCESS \S*\.dut\.(\w+)\.\S+ reads (\d+) writes (\d+) clock_edges (\d+) "
                             r"window_ns ([\d.]+) ([\d.]+)", line)
        if not match:
            raise Failure(f"{path}: unparsed line {line[:80]}")
        instance = match.group(1)
        reads, writes, edges = (int(match.group(index)) for index in (2, 3, 4))
        found[instance] = (reads, writes, edges, float(match.group(6)) - float(match.group(5)))
    return found


def workload_lanes(args, level, partitions):
    """Each lane instance at the chip's workload, as {instance: (Level, map accesses)}"""
    accesses = read_map_accesses(args.map_accesses) if args.map_accesses else {}
    lanes = {}
    for item in args.workload_lane:
        instance, _, prefix = item.partition("=")
        if instance not in level.instances or level.instances[instance].kind != "partition":
            raise Failure(f"{instance} is not a hardened level of {args.level}")
        lane = Level(prefix + ".instances.tsv", prefix + ".pins.tsv", {})
        annotated, pins = annotated_share(lane)
        if annotated < ANNOTATED_LIMIT * pins:
            raise Failure(f"the workload activity of {instance} sets {annotated} of {pins} pins, "
                          f"under {100 * ANNOTATED_LIMIT:.0f}%")
        if args.map_accesses and instance not in accesses:
            raise Failure(f"{args.map_accesses} counts no map access of {instance}")
        lanes[instance] = (lane, accesses.get(instance))
    missing = sorted(name for name, i in level.instances.items() if i.kind == "partition" and name not in lanes)
    if lanes and missing:
        raise Failure(f"no workload power for {', '.join(missing)}")
    return lanes


def core_power_lines(args, level, totals, partitions, lanes):
    """Core power by both methods, and each lane at the chip's workload"""
    pads = totals.get(PADS, 0.0)
    old = sum(totals.values()) - pads
    own = sum(figures["power_mw"] for cell, figures in partitions.items()
              for i in level.instances.values() if i.kind == "partition" and i.cell == cell)
    top = old - own
    lines = ["Core power at the workload (all groups but the pads)"]
    rows = [["lanes at their own sign-off power (old method)", mw(own), mw(top), mw(old)]]
    new = None
    if lanes:
        at_workload = sum(i.total for lane, _ in lanes.values() for i in lane.instances.values())
        new = top + at_workload
        rows.append(["lanes at the chip's workload", mw(at_workload), mw(top), mw(new)])
    lines += format_table(["method", "lanes", "top", "core"], rows) + [""]
    if lanes:
        lines += [f"Lanes at the chip's workload, traced over {args.workload_window} (map reads in that window)"]
        rows = []
        for instance, (lane, access) in sorted(lanes.items()):
            cell = level.instances[instance].cell
            maps = [i for i in lane.instances.values() if i.kind == "macro" and ".u_map." in i.name + "."]
            reads = rate = "-"
            if access:
                reads = f"{access[0]} in {access[2]} clock edges"
                rate = f"{access[0] / (access[3] * 1e-9) / 1e6:.2f}"
            rows.append([instance, reads, rate, mw(sum(i.total for i in maps)),
                         mw(sum(i.total for i in lane.instances.values())), mw(partitions[cell]["power_mw"])])
        lines += format_table(["instance", "map reads", "M reads/s", "map macro", "lane at workload",
                               "own sign-off run"], rows) + [""]
    return lines, old, new


def breakdown(args):
    partitions = {}
    for item in args.partition:
        cell, _, path = item.partition("=")
        partitions[cell] = read_figures(path)
    figures = read_figures(args.figures) if args.figures else None
    if figures is None and not args.workload:
        raise Failure("--figures is needed unless --workload names the activity")
    level = Level(args.instances, args.pins, partitions)
    print(f"power_breakdown: {args.level}: {len(level.instances)} instances, {len(level.ports)} ports")
    clocks = ClockNetwork(level, args.clocks)
    print(f"power_breakdown: {args.level}: {len(clocks.nets)} clock nets, {len(clocks.cells)} cells on them, "
          f"{len(clocks.sinks)} clock pins")
    rows, totals, clock_cells, registers = group_rows(level, clocks, partitions)

    # Compare the sum with the sign-off figure, less any named difference.
    # Another workload than the sign-off's has no figure to meet, so its
    # activity must reach the pins instead.
    total = sum(totals.values())
    annotated, pin_count = annotated_share(level)
    named = []
    for item in args.known_difference:
        amount, _, reason = item.partition("=")
        named.append((float(amount), reason))
    if args.workload:
        passed = annotated >= ANNOTATED_LIMIT * pin_count
        check = (f"Sum {total:.4f} mW at {args.workload}, whose activity sets {annotated} of {pin_count} pins "
                 f"({100 * annotated / pin_count:.2f}%), limit {100 * ANNOTATED_LIMIT:.0f}%: "
                 f"{'pass' if passed else 'FAIL'}")
    else:
        signoff = figures["power_mw"]
        difference = total - signoff
        unnamed = difference - sum(amount for amount, _ in named)
        passed = abs(unnamed) <= SUM_LIMIT * signoff
        check = (f"Sum {total:.4f} mW against sign-off power_mw {signoff:.4f} mW: difference {difference:+.4f} mW "
                 f"({100 * difference / signoff:+.3f}%)" +
                 (f", {unnamed:+.4f} mW beyond the named" if named else "") +
                 f", limit {100 * SUM_LIMIT:.0f}%: {'pass' if passed else 'FAIL'}")
    lanes = workload_lanes(args, level, partitions) if args.workload_lane else {}
    core_lines, core_old, core_new = core_power_lines(args, level, totals, partitions, lanes) \
        if partitions else ([], None, None)

    # Write the report
    activity = args.workload or "the sign-off activity"
    lines = [f"Power breakdown of {args.level}", "",
             f"Instances   {args.instances}", f"Pins        {args.pins}", f"Figures     {args.figures or '-'}"]
    lines += [f"{cell:<11} {item.partition('=')[2]}" for cell, item in zip(partitions, args.partition)]
    lines += [f"{'Workload':<11} {item.partition('=')[2]}.instances.tsv ({item.partition('=')[0]})"
              for item in args.workload_lane]
    lines += ["", f"Power in mW at the typical corner with {activity}, which sets "
              f"{annotated} of {pin_count} connected pins and ports.",
              "A net's switching is booked on its driver, so a clock net's switching counts in the clock network "
              "and a Q net's on its register.", ""]
    lines += format_table(["group", "cells", "internal", "switching", "leakage", "total"], rows)
    lines += [""] + [f"Named difference {amount:+.4f} mW: {reason}" for amount, reason in named] + [check]
    if figures and not args.workload:
        lines += ["Sign-off's own groups (mW): " + ", ".join(
            f"{name[:-9]} {figures[name]:.4f}" for name in
            ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
            if name in figures)]
    lines += [""] + core_lines
    lines += source_table(level, clocks, clock_cells, registers)
    lines += net_table(level, clocks, args.clock_nets)
    lines += idle_table(level, clocks, registers)
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")

    print(f"power_breakdown: {args.level}: {check}")
    if core_new is not None:
        print(f"power_breakdown: {args.level}: core power {core_new:.2f} mW with the lanes at the chip's workload "
              f"(old method, each lane at its own sign-off power: {core_old:.2f} mW)")
    elif core_old is not None:
        print(f"power_breakdown: {args.level}: core power {core_old:.2f} mW with each lane at its own sign-off power")
    if not passed and args.workload:
        print(f"power_breakdown: FAIL {args.level}: the activity of {args.workload} sets {annotated} of "
              f"{pin_count} pins, under {100 * ANNOTATED_LIMIT:.0f}%")
        return 1
    if not passed:
        print(f"power_breakdown: FAIL {args.level}: the groups differ from sign-off power_mw by "
              f"{unnamed:+.4f} mW ({100 * unnamed / signoff:+.3f}%) beyond any named difference, "
              f"over {100 * SUM_LIMIT:.0f}%")
        return 1
    print(f"power_breakdown: {args.level}: pass, {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True, help="instance table of the timer session")
    parser.add_argument("--pins", required=True, help="pin table of the timer session")
    parser.add_argument("--figures", help="sign-off report.json of the level")
    parser.add_argument("--workload", help="name of the activity when it is not the sign-off's")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, inputs and outputs")
    parser.add_argument("--partition", action="append", default=[], help="CELL=report.json of a hardened level")
    parser.add_argument("--known-difference", action="append", default=[], help="MW=REASON of a named difference")
    parser.add_argument("--workload-lane", action="append", default=[],
                        help="INSTANCE=PREFIX of a lane's tables at the chip's workload")
    parser.add_argument("--workload-window", default="the chip's workload", help="window of the lanes' trace")
    parser.add_argument("--map-accesses", help="simulation log with the lanes' map accesses")
    parser.add_argument("--clock-nets", help="table of every clock net to write")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return breakdown(args)
    except Failure as failure:
        print(f"power_breakdown: FAIL {args.level}: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
