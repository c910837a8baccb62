#!/usr/bin/env python3
"""Scan shift check of the chip netlists"""

import argparse
import os
import random
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = 8
BALANCE = 0.05
EXTRA_BITS = 64
SCAN_IN = "SCD"
SCAN_ENABLE = "SCE"


class Design:
    """One level of the netlist with its drivers and loads by net"""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.held = {}
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    bit = pin if width == 1 and not self.is_bus(cell, pin, blocks) else f"{pin}[{width - 1 - position}]"
                    direction = self.direction(cell, pin, blocks)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, cell, bit))
                    elif direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((name, cell, bit))
                    else:
                        raise ValueError(f"pin {pin} of {cell} ({name}) has no known direction")

    @staticmethod
    def is_bus(cell, pin, blocks):
        return cell in blocks and pin in blocks[cell].widths

    def direction(self, cell, pin, blocks):
        if cell in self.cells and pin in self.cells[cell]:
            return self.cells[cell][pin][0]
        if cell in blocks:
            return blocks[cell].ports.get(pin if pin not in blocks[cell].widths else bits_of(blocks[cell], pin)[0])
        if cell.startswith("sg13g2_IOPad"):
            return {"p2c": "output", "c2p": "input", "c2p_en": "input", "pad": "inout"}.get(pin)
        if cell.startswith("RM_IHPSG13"):
            return "output" if pin == "A_DOUT" else "input"
        return None

    def is_buffer(self, cell):
        pins = self.cells.get(cell)
        if not pins:
            return None
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = outputs[0][1].replace(" ", "")
        if function.strip("()") == inputs[0]:
            return inputs[0], outputs[0][0], 0
        if function in (f"!({inputs[0]})", f"!{inputs[0]}", f"({inputs[0]})'", f"{inputs[0]}'"):
            return inputs[0], outputs[0][0], 1
        return None

    def hold(self, net, value):
        """Hold a net at a value in shift, as test_mode is, and every net
        that it reaches through buffers and inverters"""
        frontier = [(net, value)]
        while frontier:
            current, level = frontier.pop()
            if current in self.held:
                continue
            self.held[current] = level
            for instance, cell, pin in self.loads.get(current, []):
                buffer = self.is_buffer(cell)
                if buffer:
                    frontier.append((self.net_of(instance, buffer[1]), level ^ bool(buffer[2])))

    def held_value(self, net):
        if net in ("1'b0", "1'b1"):
            return net == "1'b1"
        if net in self.held:
            return self.held[net]
        drivers = self.drivers.get(net, [])
        if len(drivers) == 1:
            function = self.cells.get(drivers[0][1], {}).get(drivers[0][2], ("", ""))[1]
            if function in ("0", "1"):
                return function == "1"
        return None

    def gate_as_buffer(self, instance, cell, pin):
        """Output pin and inversion of a gate that passes pin while its other
        inputs are held, as the scan input gates with test_mode do, or None"""
        pins = self.cells.get(cell)
        if not pins or "IQ" in "".join(function for _, function in pins.values()):
            return None
        outputs = [(name, function) for name, (direction, function) in pins.items() if direction == "output"]
        if len(outputs) != 1 or not outputs[0][1]:
            return None
        values = {}
        for name, (direction, _) in pins.items():
            if direction != "input" or name == pin:
                continue
            value = self.held_value(self.net_of(instance, name))
            if value is None:
                return None
            values[name] = value
        low = evaluate(outputs[0][1], {**values, pin: False})
        high = evaluate(outputs[0][1], {**values, pin: True})
        if low == high:
            return None
        return outputs[0][0], int(low)

    def is_combinational(self, cell):
        outputs = [function for direction, function in self.cells.get(cell, {}).values() if direction == "output"]
        return bool(outputs) and all(function and "IQ" not in function for function in outputs)

    def is_constant(self, net):
        """A net that a constant or a tie cell drives"""
        if net.startswith("1'b"):
            return True
        drivers = self.drivers.get(net, [])
        return len(drivers) == 1 and self.cells.get(drivers[0][1], {}).get(drivers[0][2], ("", ""))[1] in ("0", "1")

    def is_scan_flop(self, cell):
        pins = self.cells.get(cell, {})
        return SCAN_IN in pins and SCAN_ENABLE in pins and "Q" in pins

    def net_of(self, instance, pin):
        cell, pins = self.module.instances[instance]
        return pins[pin][0]

    def next_stages(self, net):
        """Scan stages that a net feeds through buffers and inverters: scan
        flops on their scan input, block pins and module ports, each with the
        number of inversions on the way, modulo 2"""
        found = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            current, inverted = frontier.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            if self.module.ports.get(current) == "output":
                found.append(("port", current, None, inverted))
            for instance, cell, pin in self.loads.get(current, []):
                buffer = self.is_buffer(cell)
                gate = None if buffer or self.is_scan_flop(cell) else self.gate_as_buffer(instance, cell, pin)
                if buffer:
                    frontier.append((self.net_of(instance, buffer[1]), inverted ^ buffer[2]))
                elif gate:
                    frontier.append((self.net_of(instance, gate[0]), inverted ^ gate[1]))
                elif self.is_scan_flop(cell) and pin == SCAN_IN:
                    if self.net_of(instance, SCAN_ENABLE) != "1'b0":
                        found.append(("flop", instance, pin, inverted))
                elif not self.cells.get(cell) and not cell.startswith(("sg13g2_IOPad", "RM_IHPSG13")):
                    found.append(("block", instance, pin, inverted))
        return found

    def source_flop(self, net):
        """Flop that drives a net through buffers"""
        while True:
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, cell, pin = drivers[0]
            buffer = self.is_buffer(cell)
            if buffer and not buffer[2]:
                net = self.net_of(instance, buffer[0])
                continue
            return instance if self.is_scan_flop(cell) or pin == "Q" else None


def bits_of(module, name):
    return netlist.bits(name, module.widths)


def evaluate(function, values):
    """Value of a Liberty function with every pin in values: ! and ' bind
    first, then ^, then * and &, then + and |"""
    text = function.replace(" ", "")
    position = 0

    def peek():
        return text[position] if position < len(text) else ""

    def take():
        nonlocal position
        position += 1
        return text[position - 1]

    def atom():
        if peek() == "!":
            take()
            return not atom()
        if peek() == "(":
            take()
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {function}")
        else:
            start = position
            while peek() and (peek().isalnum() or peek() == "_"):
                take()
            name = text[start:position]
            if name in ("0", "1"):
                value = name == "1"
            elif name in values:
                value = values[name]
            else:
                raise ValueError(f"pin {name!r} of function {function} has no value")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = atom()
        while peek() == "^":
            take()
            value = value != atom()
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&"):
            take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    value = either()
    if position != len(text):
        raise ValueError(f"function {function} not read past position {position}")
    return value


def trace(design, net, stop):
    """Follow a chain from net through scan flops until stop(kind, name, pin)
    is true. Return the flops passed and the inversions on the way, modulo
    2, or raise on a fault."""
    flops = []
    inversions = 0
    while True:
        stages = design.next_stages(net)
        ends = [stage for stage in stages if stop(*stage[:3])]
        if ends:
            return flops, inversions ^ ends[0][3]
        flop_stages = [stage for stage in stages if stage[0] == "flop"]
        if len(flop_stages) != 1:
            names = ", ".join(f"{name}/{pin}" if pin else name for _, name, pin, _ in stages) or "nothing"
            raise LookupError(f"after {len(flops)} flops, net {net} feeds {names}")
        flop = flop_stages[0][1]
        inversions ^= flop_stages[0][3]
        if flop in flops:
            raise LookupError(f"the chain loops at {flop}")
        flops.append(flop)
        net = design.net_of(flop, "Q")


def segment(design, net):
    """Follow a chain from net through scan flops while it feeds exactly one
    scan input. Return the flops, the inversions modulo 2 and the net after
    the last flop, or raise on a fork or a loop."""
    flops = []
    inversions = 0
    while True:
        stages = [stage for stage in design.next_stages(net) if stage[0] == "flop"]
        if not stages:
            return flops, inversions, net
        if len(stages) > 1:
            names = ", ".join(f"{name}/{pin}" for _, name, pin, _ in stages)
            raise LookupError(f"after {len(flops)} flops, net {net} feeds {names}")
        flop = stages[0][1]
        inversions ^= stages[0][3]
        if flop in flops:
            raise LookupError(f"the chain loops at {flop}")
        flops.append(flop)
        net = design.net_of(flop, "Q")


def second_stage(design, flop):
    """The flop whose data input a synchronizer's first stage drives,
    through buffers"""
    frontier, seen = [design.net_of(flop, "Q")], set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, cell, pin in design.loads.get(net, []):
            buffer = design.is_buffer(cell)
            if buffer and not buffer[2]:
                frontier.append(design.net_of(instance, buffer[1]))
            elif pin == "D" and "Q" in design.cells.get(cell, {}):
                return instance
    return None


def synchronizer_order(design, flops, following):
    """First stages of synchronizers that a chain part does not pass straight
    into their own second stage, as (flop, the stage after it)"""
    found = []
    for index, flop in enumerate(flops):
        if "meta" not in flop:
            continue
        after = flops[index + 1] if index + 1 < len(flops) else following
        if after != second_stage(design, flop):
            found.append((flop, after))
    return found


def output_tail(design, net, flop):
    """The output flop as the last stage of a chain whose segment ends on net:
    on its scan input, or on its data input through logic while its scan
    enable is tied low. None if the tail doesn't reach it."""
    for kind, name, pin, inverted in design.next_stages(net):
        if (kind, name, pin) == ("flop", flop, SCAN_IN):
            return [flop], inverted
    cell, pins = design.module.instances[flop]
    if design.is_scan_flop(cell) and pins[SCAN_ENABLE][0] != "1'b0":
        return None
    # Search the data input's logic cone back to the tail
    frontier, seen = [pins["D"][0]], set()
    while frontier and len(seen) < 5000:
        current = frontier.pop()
        if current == net:
            return [flop], 0
        if current in seen:
            continue
        seen.add(current)
        for instance, driver_cell, _ in design.drivers.get(current, []):
            if design.is_combinational(driver_cell):
                driver_pins = design.module.instances[instance][1]
                frontier += [driver_pins[pin][0] for pin, (direction, _) in design.cells[driver_cell].items()
                             if direction == "input" and pin in driver_pins]
    return None


def pad_net(design, port, pin):
    for name, (cell, pins) in design.module.instances.items():
        if cell.startswith("sg13g2_IOPad") and pins.get("pad") == [port]:
            return name, pins[pin][0]
    raise LookupError(f"no pad on port {port}")


def report(text):
    print(f"scan-shift: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", nargs="+", required=True, help="top netlists, the first that exists is used")
    parser.add_argument("--lane", nargs="+", required=True, help="lane netlists, the first that exists is used")
    parser.add_argument("--top-module", default="melanite", help="module of the chip top")
    parser.add_argument("--lane-module", default="lane", help="module of the hardened lane")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", nargs="+", help="cell, pad and SRAM models")
    parser.add_argument("--bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", help="simulator command that reads WORK/files.f")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-first-stages", action="store_true",
                        help="fail where a synchronizer first stage lies on a chain, as in release 1.1")
    parser.add_argument("--order", help="file for every chain's flops in shift order")
    parser.add_argument("--trace-only", action="store_true", help="trace and judge the chains without a simulation")
    args = parser.parse_args()
    if not args.trace_only and not (args.models and args.bench and args.simulate):
        parser.error("--models, --bench and --simulate are required unless --trace-only is given")
    args.models = args.models or []
    passed = failed = 0
    start = time.time()

    def result(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
            report(f"pass: {text}")
        else:
            failed += 1
            report(f"FAIL: {text}")

    def finish():
        report(f"done in {time.time() - start:.0f} s")
        print(f"{passed} passed, {failed} failed")
        sys.exit(1 if failed or not passed else 0)

    # Pick the netlists
    top_path = next((path for path in args.top if os.path.exists(path)), None)
    lane_path = next((path for path in args.lane if os.path.exists(path)), None)
    missing = [path for path in [args.liberty] + ([] if args.trace_only else [args.bench]) + args.models
               if not os.path.exists(path)]
    if not top_path or not lane_path or missing:
        result(False, f"missing input: {' '.join(missing) or ('top netlist' if not top_path else 'lane netlist')}")
        finish()
    report(f"top netlist {top_path}")
    report(f"lane netlist {lane_path}")

    # Read both levels
    try:
        cells = netlist.liberty_cells(args.liberty)
        top_modules = netlist.read_modules(top_path)
        lane_modules = netlist.read_modules(lane_path)
        blocks = {args.lane_module: lane_modules[args.lane_module]}
        top = Design(top_modules[args.top_module], cells, blocks)
        lane = Design(lane_modules[args.lane_module], cells, {})
    except (ValueError, IndexError, KeyError) as error:
        result(False, f"netlist not read: {error!r}")
        finish()
    report(f"read {len(top.module.instances)} top and {len(lane.module.instances)} lane instances")

    # Hold test_mode high, as in shift, so that the gates that it opens pass
    # the chains
    try:
        top.hold(pad_net(top, "test_mode", "p2c")[1], True)
    except LookupError as error:
        result(False, f"test_mode not found: {error}")
        finish()
    report(f"test_mode held high on {len(top.held)} nets")

    # Trace the two lane chains between the lane's scan ports
    lane_chains = {}
    for bit in range(2):
        port_in, port_out = f"scan_in[{bit}]", f"scan_out[{bit}]"
        try:
            flops, inverted = trace(lane, port_in, lambda kind, name, pin: kind == "port" and name == port_out)
            lane_chains[bit] = (flops, inverted)
            report(f"lane chain {bit}: {len(flops)} flops from {port_in} to {port_out}, last {flops[-1]}"
                   + (", inverting" if inverted else ""))
        except LookupError as error:
            result(False, f"lane chain {bit} from {port_in} does not reach {port_out}: {error}")
    lane_flops = {name for name, (cell, _) in lane.module.instances.items() if lane.is_scan_flop(cell)
                  and lane.net_of(name, SCAN_ENABLE) != "1'b0"}
    lane_stitched = set().union(*(set(flops) for flops, _ in lane_chains.values()))
    if len(lane_chains) == 2:
        result(lane_stitched == lane_flops, f"lane chains hold {len(lane_stitched)} of the lane's {len(lane_flops)} scan flops")

    # Trace each chip chain in the RTL's order: the link data pad into the
    # lane's scan input, the lane's half chain, the top segment from the
    # lane's scan output, and the output multiplexer into the pad flop
    lengths = {}
    inversions = {}
    stitched = {}
    orders = {}
    first_stages_on = []
    for chain in range(CHAINS):
        link, bit = chain // 2, chain % 2
        lane_name = f"u_lane{link}"
        try:
            _, net = pad_net(top, f"link{link}_data[{bit}]", "p2c")
            front, front_inverted = trace(top, net, lambda kind, name, pin: kind == "block" and name == lane_name
                                          and pin == f"scan_in[{bit}]")
            if bit not in lane_chains:
                raise LookupError(f"lane chain {bit} is broken")
            tail_net = top.module.instances[lane_name][1]["scan_out"][1 - bit]
            flops, segment_inverted, last_net = segment(top, tail_net)
            _, out_net = pad_net(top, f"out_data[{chain}]", "c2p")
            output_flop = top.source_flop(out_net)
            if output_flop is None:
                raise LookupError(f"out_data[{chain}] is not driven by a flop")
            tail = output_tail(top, last_net, output_flop)
            if tail is None:
                others = []
                for other in range(CHAINS):
                    other_flop = top.source_flop(pad_net(top, f"out_data[{other}]", "c2p")[1])
                    if other != chain and other_flop and output_tail(top, last_net, other_flop):
                        others.append(f"out_data[{other}]")
                last = flops[-1] if flops else f"{lane_name}/scan_out[{bit}]"
                raise LookupError(f"the segment from {lane_name}/scan_out[{bit}] ends after {len(flops)} flops at {last}, "
                                  f"which does not reach the output flop {output_flop}"
                                  + (f" but the flop of {', '.join(others)}" if others else ""))
            tail_flops, tail_inverted = tail
            stitched[chain] = front + flops
            full = front + lane_chains[bit][0] + flops + tail_flops
            inversions[chain] = front_inverted ^ lane_chains[bit][1] ^ segment_inverted ^ tail_inverted
            lengths[chain] = len(full)
            orders[chain] = front + [f"{lane_name}/{flop}" for flop in lane_chains[bit][0]] + flops + tail_flops
            report(f"chain {chain}: link{link}_data[{bit}], {len(front)} top flops, {len(lane_chains[bit][0])} in "
                   f"{lane_name}, {len(flops)} top flops from {flops[0] if flops else '-'} to "
                   f"{flops[-1] if flops else '-'}, output flop {output_flop}, {len(full)} in all"
                   + (", inverting" if inversions[chain] else ""))
            result(True, f"chain {chain} traced from link{link}_data[{bit}] to out_data[{chain}]")

            # A first stage must never end the chain or one of its parts
            parts = [(top, front, f"{lane_name}/scan_in[{bit}]"), (lane, lane_chains[bit][0], f"{lane_name}/scan_out[{bit}]"),
                     (top, flops, output_flop)]
            ends = [part[-1] for _, part, _ in parts if part] + [output_flop]
            first_stages = [flop for flop in ends if "meta" in flop]
            result(not first_stages, f"chain {chain} ends on {output_flop}, its parts on {', '.join(ends[:-1])}"
                   + (f"; synchronizer first stage at an end: {', '.join(first_stages)}" if first_stages else ""))
            labels = ["top flops before the lane", f"{lane_name} half chain {bit}", "top segment"]
            first_stages_on += [(chain, label, flop) for (_, part, _), label in zip(parts, labels)
                                for flop in part if "meta" in flop]
            for design, part, following in parts:
                for flop, after in synchronizer_order(design, part, following):
                    report(f"note: chain {chain} passes from the synchronizer first stage {flop} to {after}, "
                           f"not to its second stage {second_stage(design, flop)}")
        except LookupError as error:
            result(False, f"chain {chain} trace: {error}")
            orders[chain] = str(error)

    # Balance, and every top scan flop on one chain
    if len(lengths) == CHAINS:
        longest, shortest = max(lengths.values()), min(lengths.values())
        spread = (longest - shortest) / shortest
        result(spread <= BALANCE, f"chain lengths {shortest} to {longest}, spread {100 * spread:.2f}% "
               f"of the shortest (limit {100 * BALANCE:.0f}%)")
        scan_flops = {name for name, (cell, _) in top.module.instances.items() if top.is_scan_flop(cell)
                      and top.net_of(name, SCAN_ENABLE) != "1'b0"}
        on_chains = [flop for flops in stitched.values() for flop in flops]
        first_stages = {flop for flop in scan_flops if "meta" in flop}
        expected = scan_flops - first_stages if args.no_first_stages else scan_flops
        missing = sorted(expected - set(on_chains))
        twice = len(on_chains) - len(set(on_chains))
        held = set(on_chains) - first_stages if args.no_first_stages else set(on_chains)
        result(not missing and not twice, f"top chain segments hold {len(held)} of the top's {len(expected)} "
               f"scan flops" + (f" besides its {len(first_stages)} synchronizer first stages" if args.no_first_stages else "")
               + (f", {len(missing)} on no chain (e.g. {missing[0]})" if missing else "")
               + (f", {twice} on two chains" if twice else ""))

        # Require every first stage off the chains, with its scan input tied
        if args.no_first_stages:
            listed = "; ".join(f"{flop} in chain {chain}, {label}" for chain, label, flop in first_stages_on)
            result(not first_stages_on, f"first stages: {len(first_stages_on)} synchronizer first stage"
                   f"{'s' if len(first_stages_on) != 1 else ''} on the chains" + (f": {listed}" if listed else ""))
            off = sorted(first_stages - set(on_chains))
            untied = [flop for flop in off if not top.is_constant(top.net_of(flop, SCAN_IN))]
            result(not untied, f"first stages: {len(off)} off the chains, {len(off) - len(untied)} of them with a tied scan input"
                   + (f"; {SCAN_IN} not tied: " + ", ".join(f"{flop} on {top.net_of(flop, SCAN_IN)}" for flop in untied)
                      if untied else ""))
    elif args.no_first_stages:
        result(False, f"first stages: not judged, {len(lengths)} of {CHAINS} chains traced")

    # Write each chain's flops from its scan input on, lane flops under the
    # lane's instance name
    if args.order:
        with open(args.order, "w") as out:
            out.write(f"# Scan chains of {top_path} with {lane_path}, written by tests/scan/scan_shift.py\n")
            for chain in range(CHAINS):
                if isinstance(orders.get(chain), list):
                    out.write(f"chain {chain} length {len(orders[chain])} inverting {inversions[chain]}\n")
                    out.write("".join(f"{position} {flop}\n" for position, flop in enumerate(orders[chain])))
                else:
                    out.write(f"chain {chain} not traced: {orders.get(chain, 'no trace')}\n")
        report(f"chain order written to {args.order}")
    if args.trace_only:
        report("trace only, no simulation")
        finish()
    # Shift a random pattern through all chains at once. Where a trace
    # failed, the length is estimated from the flop counts, so that the
    # simulation can still show where each input's pattern comes out.
    top_flops = sum(1 for cell, _ in top.module.instances.values() if top.is_scan_flop(cell))
    lane_longest = max((len(flops) for flops, _ in lane_chains.values()), default=0)
    longest = max(lengths.values()) if len(lengths) == CHAINS else top_flops // CHAINS + lane_longest + CHAINS
    pattern_length = longest + EXTRA_BITS
    cycles = pattern_length + longest + 1
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(pattern_length)]
    pattern += [[0] * CHAINS for _ in range(cycles - pattern_length)]
    os.makedirs(args.work, exist_ok=True)
    pattern_file = os.path.join(args.work, "pattern.mem")
    sample_file = os.path.join(args.work, "samples.txt")
    with open(pattern_file, "w") as out:
        for word in pattern:
            out.write("".join(str(word[c]) for c in reversed(range(CHAINS))) + "\n")
    if os.path.exists(sample_file):
        os.remove(sample_file)
    with open(os.path.join(args.work, "files.f"), "w") as out:
        out.write("+define+FUNCTIONAL\n")
        out.write(f"+define+SCAN_CHIP={args.top_module}\n")
        for path in args.models + [lane_path, top_path, args.bench]:
            out.write(os.path.abspath(path) + "\n")
        out.write(f"+pattern={os.path.abspath(pattern_file)}\n+samples={os.path.abspath(sample_file)}\n+cycles={cycles}\n")
    report(f"shifting {pattern_length} random bits through {CHAINS} chains, {cycles} cycles at 40 ns")
    simulation_start = time.time()
    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(args.simulate, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift_tb:"):
                report(line.strip())
        status = process.wait()
    report(f"simulation ended with exit {status} in {time.time() - simulation_start:.0f} s, log {log_path}")
    if status != 0 or not os.path.exists(sample_file):
        result(False, f"simulation failed, last lines of {log_path}:\n" + "".join(open(log_path).readlines()[-15:]))
        finish()

    # Compare each chain's output with the pattern delayed by its length
    samples = []
    for line in open(sample_file):
        index, value = line.split()
        samples.append(value[::-1])
    if len(samples) != cycles:
        result(False, f"{len(samples)} samples for {cycles} cycles")
        finish()
    def where(observed):
        # Find which input's pattern the output shows, and how late
        for source in range(CHAINS):
            for flip in (0, 1):
                expected = [str(word[source] ^ flip) for word in pattern[:pattern_length]]
                for delay in range(cycles - pattern_length + 1):
                    if observed[delay:delay + pattern_length] == expected:
                        inverted = " inverted" if flip else ""
                        return f"it shows the{inverted} pattern of link{source // 2}_data[{source % 2}] after {delay} cycles"
        return "it shows no input's pattern whole"

    for chain in range(CHAINS):
        observed = [sample[chain] for sample in samples]
        flip = inversions.get(chain, 0)
        expected = [str(word[chain] ^ flip) for word in pattern[:pattern_length]]
        if chain not in lengths:
            result(False, f"chain {chain} shift: no traced length; {where(observed)}")
            continue
        window = observed[lengths[chain]:lengths[chain] + pattern_length]
        unknown = sum(1 for value in window if value not in "01")
        wrong = [k for k, value in enumerate(window) if value != expected[k]]
        if not wrong:
            result(True, f"chain {chain} shift: {pattern_length} bits out after {lengths[chain]} cycles")
        else:
            seen = where(observed)
            result(False, f"chain {chain} shift: {len(wrong)} of {pattern_length} bits differ after {lengths[chain]} "
                   f"cycles ({unknown} unknown, first at bit {wrong[0]}); {seen}")
    finish()


if __name__ == "__main__":
    main()
