#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF against the flow's settings."""

import argparse
import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SUPPLY_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}


def read_settings(paths):
    """Plain settings of the flow's setup files, a later file over an earlier one"""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pin directions of each macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def statements(text):
    """The '- ... ;' statements of a DEF section."""
    body = re.sub(r"#[^\n]*", "", text)
    for part in re.split(r";\s*\n", body):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].split()


def section(text, name):
    match = re.search(r"^%s\b[^\n]*\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    design["name"] = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))
    design["rows"] = rows
    components = {}
    for words in statements(section(text, "COMPONENTS")):
        name, master = words[0], words[1]
        entry = {"master": master, "at": None, "orient": None, "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["at"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
                entry["status"] = word
        components[name] = entry
    design["components"] = components
    pins = {}
    for words in statements(section(text, "PINS")):
        net = words[words.index("NET") + 1] if "NET" in words else words[0]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pins[words[0]] = {"net": net, "use": use}
    design["pins"] = pins
    nets = {}
    wires = []
    for words in statements(section(text, "NETS")):
        name = words[0]
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[name] = connections
        wires.extend((name, layer, box) for layer, box in route_segments(words[index:], extend=True))
    design["nets"] = nets
    design["wires"] = wires
    special = []
    for words in statements(section(text, "SPECIALNETS")):
        special.extend((words[0], layer, box) for layer, box in route_segments(words, extend=False))
    design["special"] = special
    design["vias"] = read_vias(section(text, "VIAS"))
    design["supply"] = supply_shapes(section(text, "SPECIALNETS"), design["vias"])
    blockages = []
    for words in statements(section(text, "BLOCKAGES")):
        joined = " ".join(words)
        kind = words[1] if words[0] == "LAYER" else "PLACEMENT"
        for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined):
            blockages.append((kind, tuple(int(v) for v in match.groups())))
    design["blockages"] = blockages
    return design


def route_segments(words, extend):
    """Layer and bounding box of each wire and via of a routed net. A
    signal wire runs half its width past its end points, a special wire
    ends flush with them."""
    layer = None
    last = None
    half = 0
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
            layer = words[index + 1]
            last = None
            half = 0
            index += 2
            if index < len(words) and re.match(r"^\d+$", words[index]):
                half = int(words[index]) // 2
                index += 1
            continue
        if word == "(" and layer is not None and index + 3 < len(words) and words[index + 3] == ")":
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            start = last if last is not None else (x, y)
            yield layer, segment_box(start, (x, y), half, extend)
            last = (x, y)
            index += 4
            continue
        if word == "RECT" and layer is not None and last is not None:
            # A routed patch is RECT ( dx0 dy0 dx1 dy1 ), a pin box RECT ( x0 y0 ) ( x1 y1 )
            if words[index + 4] == ")":
                box = [int(words[index + 2]), int(words[index + 3]), int(words[index + 6]), int(words[index + 7])]
                index += 9
            else:
                box = [int(words[index + 2]), int(words[index + 3]), int(words[index + 4]), int(words[index + 5])]
                index += 7
            yield layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])
            continue
        index += 1


def segment_box(start, end, half, extend):
    """Box of a wire of half width half between two points"""
    along_x = start[1] == end[1] and start[0] != end[0]
    along_y = start[0] == end[0] and start[1] != end[1]
    cross_x = half if extend or not along_x else 0
    cross_y = half if extend or not along_y else 0
    return (min(start[0], end[0]) - cross_x, min(start[1], end[1]) - cross_y,
            max(start[0], end[0]) + cross_x, max(start[1], end[1]) + cross_y)


def read_vias(text):
    """Metal rectangles of each via of the DEF, relative to its origin."""
    vias = {}
    for words in statements(text):
        name = words[0]
        joined = " ".join(words)
        rects = []
        if "VIARULE" in words:
            value = lambda key, count: [int(v) for v in words[words.index(key) + 1:words.index(key) + 1 + count]]
            bottom, _, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            cut_x, cut_y = value("CUTSIZE", 2)
            space_x, space_y = value("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
            rows, columns = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            origin_x, origin_y = value("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
            offsets = value("OFFSET", 4) if "OFFSET" in words else [0, 0, 0, 0]
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
                    (bottom, (bottom_x, bottom_y), offsets[0:2]), (top, (top_x, top_y), offsets[2:4])):
                x, y = origin_x + offset_x, origin_y + offset_y
                rects.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y)))
        for match in re.finditer(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined):
            x0, y0, x1, y1 = (int(v) for v in match.groups()[1:])
            rects.append((match.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        vias[name] = [(layer, box) for layer, box in rects if not layer.startswith(("Via", "TopVia", "Cont"))]
    return vias


def supply_shapes(text, vias):
    """Shapes of each special net as (layer, box, shape, via number), where
    the two metal rectangles of one via share the via number."""
    shapes = {}
    count = 0
    for words in statements(text):
        net = words[0]
        found = shapes.setdefault(net, [])
        layer = kind = last = None
        half = 0
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
                layer, half, kind, last = words[index + 1], 0, "", None
                index += 2
                if re.match(r"^\d+$", words[index]):
                    half = int(words[index]) // 2
                    index += 1
                continue
            if word == "SHAPE" and layer is not None:
                kind = words[index + 1]
                index += 2
                continue
            if word == "(" and layer is not None:
                close = words.index(")", index)
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                if last is not None:
                    found.append((layer, segment_box(last, (x, y), half, False), kind, None))
                last = (x, y)
                index = close + 1
                continue
            if word == "RECT":
                # A patch at the last point, or a rectangle of its own layer
                relative = words[index + 1] == "("
                rect_layer = layer if relative else words[index + 1]
                start = index + 1 if relative else index + 2
                close = start + (7 if words[start + 3] == ")" else 5)
                values = [int(v) for v in words[start:close] if re.match(r"^-?\d+$", v)]
                if len(values) != 4 or (relative and last is None):
                    raise ValueError("special net %s: unread RECT %s" % (net, " ".join(words[index:close + 1])))
                if relative:
                    values = [last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]]
                found.append((rect_layer, (min(values[0], values[2]), min(values[1], values[3]),
                                           max(values[0], values[2]), max(values[1], values[3])), kind, None))
                index = close + 1
                continue
            if last is not None and word in vias:
                count += 1
                for via_layer, box in vias[word]:
                    found.append((via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]), kind, count))
                index += 1
                continue
            if last is not None and word not in ("+", "NEW") and not word.startswith(("MASK", "STYLE")) \
                    and re.match(r"^[A-Za-z]\w*$", word) and word not in ("SHAPE", "USE", "POWER", "GROUND"):
                raise ValueError("special net %s: via %s is not in the VIAS section" % (net, word))
            index += 1
    return shapes


def size_of(design, macros, name):
    entry = design["components"][name]
    width, height = macros[entry["master"]]["size"]
    dbu = design["dbu"]
    width, height = round(width * dbu), round(height * dbu)
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def box_of(design, macros, name):
    x, y = design["components"][name]["at"]
    width, height = size_of(design, macros, name)
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%s  %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def area_um2(design, macros, names):
    total = 0.0
    for name in names:
        width, height = macros[design["components"][name]["master"]]["size"]
        total += width * height
    return total


def is_core_cell(macros, master):
    kind = macros[master]["class"]
    return kind.startswith("CORE") and "SPACER" not in kind and "ANTENNACELL" not in kind


def sram_names(design):
    return [n for n, e in design["components"].items() if e["master"].startswith("RM_IHPSG13")]


def check_layers(check, design):
    bad = [(net, layer) for net, layer, _ in design["wires"] if layer not in SIGNAL_LAYERS and not layer.startswith("Via") and not layer.startswith("TopVia")]
    routed = len(design["wires"])
    check.result("signal_layers", not bad,
                 "%d signal wire segments, %d outside Metal1 to TopMetal1%s" %
                 (routed, len(bad), "" if not bad else " (e.g. %s on %s)" % bad[0]))


def connections_by_pin(design):
    table = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            table[(inst, pin)] = net
    return table


# Two-input gates that pass one input while the other is held, as test_mode
# holds the gates of the lanes' scan inputs in shift: for each master, the
# held value of the other input that lets each input pass
PASSING_GATES = {
    "and2": {"A": ("B", 1), "B": ("A", 1)},
    "nand2": {"A": ("B", 1), "B": ("A", 1)},
    "or2": {"A": ("B", 0), "B": ("A", 0)},
    "nor2": {"A": ("B", 0), "B": ("A", 0)},
    "nor2b": {"A": ("B_N", 1), "B_N": ("A", 0)},
    "nand2b": {"A_N": ("B", 1), "B": ("A_N", 0)},
}


def held_nets(design, macros, port, value):
    """Nets that a port's pad holds at a value, through buffers and inverters"""
    held = {}
    start = None
    for inst, pin in design["nets"].get(design["pins"].get(port, {}).get("net"), []):
        if inst != "PIN" and pin == "pad":
            start = connections_by_pin(design).get((inst, "p2c"))
    queue = [(start, value)] if start else []
    pin_net = connections_by_pin(design)
    while queue:
        net, level = queue.pop()
        if net is None or net in held:
            continue
        held[net] = level
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = design["components"][inst]["master"]
            match = re.match(r"sg13g2_(buf|inv|dlygate)", master)
            if match and macros[master]["pins"].get(pin) == "INPUT":
                outputs = [p for p, d in macros[master]["pins"].items() if d == "OUTPUT"]
                queue.append((pin_net.get((inst, outputs[0])), level ^ (match.group(1) == "inv")))
    return held


def passing_output(design, macros, inst, pin, held, pin_net):
    """Output net of a gate that passes pin while test_mode holds its other
    input, or None"""
    match = re.match(r"sg13g2_([a-z0-9]+?)_\d+$", design["components"][inst]["master"])
    rule = PASSING_GATES.get(match.group(1) if match else "", {}).get(pin)
    if not rule or held.get(pin_net.get((inst, rule[0]))) != rule[1]:
        return None
    master = design["components"][inst]["master"]
    outputs = [p for p, d in macros[master]["pins"].items() if d == "OUTPUT"]
    return pin_net.get((inst, outputs[0]))


def trace_chain(design, macros, start_net, is_end, pin_net=None, held=None):
    """Flops from a net through SCD pins, across buffer trees and gates
    that held nets open, until is_end(net) names the end. Return the flops,
    the end or None, and the nets of the buffer tree below the last flop."""
    pin_net = pin_net or connections_by_pin(design)
    held = held or {}
    flops = []
    net = start_net
    visited = set()
    while True:
        # Search the buffer tree below the net for the next scan input or the end
        queue = [net]
        tree = []
        found = None
        while queue and found is None:
            current = queue.pop(0)
            if current in visited or current is None:
                continue
            visited.add(current)
            tree.append(current)
            end = is_end(current)
            if end:
                return flops, end, tree
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    continue
                master = design["components"][inst]["master"]
                if pin == "SCD":
                    found = inst
                    break
                if re.match(r"sg13g2_(buf|inv|dlygate)", master) and macros[master]["pins"].get(pin) == "INPUT":
                    outputs = [p for p, d in macros[master]["pins"].items() if d == "OUTPUT"]
                    queue.append(pin_net.get((inst, outputs[0])))
                elif held:
                    passed = passing_output(design, macros, inst, pin, held, pin_net)
                    if passed:
                        queue.append(passed)
        if found is None:
            return flops, None, tree
        if found in flops:
            return flops, None, tree
        flops.append(found)
        net = pin_net.get((found, "Q"))


def check_chains(check, design, macros, chains, balance):
    lengths = []
    for name, start, is_end in chains:
        flops, end, _ = trace_chain(design, macros, start, is_end)
        if end is None:
            check.result("chain_" + name, False, "%d flops traced from net %s, no end reached" % (len(flops), start))
        else:
            print("      chain %s: %d flops into %s" % (name, len(flops), end))
        lengths.append(len(flops) if end else 0)
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    check.result("chains", len(lengths) == len(chains) and min(lengths) > 0 and spread <= balance,
                 "%d chains of %d to %d flops, spread %.1f%% (limit %.0f%%)" %
                 (len(lengths), min(lengths), max(lengths), 100 * spread, 100 * balance))


def is_sequential(macros, master):
    return (re.match(r"sg13g2_(s?df|dl)", master) is not None or not macros[master]["class"].startswith("CORE"))


def data_cone(design, macros, pin_net, drivers, flop, limit=5000):
    """Nets of the logic cone in front of a flop's data input"""
    cone = set()
    queue = [pin_net.get((flop, "D"))]
    while queue and len(cone) < limit:
        net = queue.pop()
        if net is None or net in cone:
            continue
        cone.add(net)
        driver = drivers.get(net)
        if driver is None or is_sequential(macros, design["components"][driver]["master"]):
            continue
        master = design["components"][driver]["master"]
        queue.extend(pin_net.get((driver, pin)) for pin, direction in macros[master]["pins"].items() if direction == "INPUT")
    return cone


def check_top_chains(check, args, settings, design, macros, lane):
    """The chip's chains in the RTL's order: each link data pad straight
    into the lane's scan input, the lane's half chain, a top segment from the
    lane's scan output, and the output multiplexer into the pad flop"""
    pin_net = connections_by_pin(design)
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and macros[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = inst
    pad_of_port = {}
    for port, info in design["pins"].items():
        for inst, pin in design["nets"].get(info["net"], []):
            if inst != "PIN" and pin == "pad":
                pad_of_port[port] = inst

    # Half chains of the lane, from its own DEF
    lane_chains = {}
    if lane is None:
        check.result("lane_chains", False, "no lane DEF for the lanes' half chains")
    else:
        for bit in range(args.chains):
            out_net = lane["pins"]["scan_out[%d]" % bit]["net"]
            flops, end, _ = trace_chain(lane, macros, lane["pins"]["scan_in[%d]" % bit]["net"],
                                        lambda net, out_net=out_net: net == out_net)
            if end:
                lane_chains[bit] = flops
            else:
                check.result("lane_chains", False, "lane chain %d stops after %d flops" % (bit, len(flops)))

    # Nets that test_mode holds high in shift
    test_held = held_nets(design, macros, "test_mode", 1)
    lengths = []
    stitched = []
    ends_ok = True
    first_stages_on = []
    for c in range(int(settings["scan_segments"])):
        link, bit = c // 2, c % 2
        lane_name = "u_lane%d" % link
        scan_in = pin_net.get((lane_name, "scan_in[%d]" % bit))
        start = pin_net.get((pad_of_port["link%d_data[%d]" % (link, bit)], "p2c"))
        front, end, _ = trace_chain(design, macros, start, lambda net: net == scan_in, pin_net, test_held)
        if not end:
            check.result("chain_%d" % c, False, "link%d_data[%d] does not reach %s/scan_in[%d] (%d flops traced)" %
                         (link, bit, lane_name, bit, len(front)))
            continue
        segment, _, tree = trace_chain(design, macros, pin_net.get((lane_name, "scan_out[%d]" % bit)), lambda net: False, pin_net)

        # The output pad flop, through the pad's driver
        flop = drivers.get(pin_net.get((pad_of_port["out_data[%d]" % c], "c2p")))
        while flop and re.match(r"sg13g2_buf", design["components"][flop]["master"]):
            flop = drivers.get(pin_net.get((flop, "A")))
        if not flop or not is_sequential(macros, design["components"][flop]["master"]):
            check.result("chain_%d" % c, False, "out_data[%d] is not driven by a flop" % c)
            continue
        last = segment[-1] if segment else "%s/scan_out[%d]" % (lane_name, bit)
        if not set(tree) & data_cone(design, macros, pin_net, drivers, flop):
            check.result("chain_%d" % c, False, "the segment from %s/scan_out[%d] ends after %d flops at %s, "
                         "which does not reach the output flop %s" % (lane_name, bit, len(segment), last, flop))
            continue
        if bit not in lane_chains:
            continue
        total = len(front) + len(lane_chains[bit]) + len(segment) + 1
        lengths.append(total)
        stitched += front + segment
        labels = ("top flops before the lane", "%s half chain %d" % (lane_name, bit), "top segment")
        first_stages_on += [(c, label, name) for part, label in zip((front, lane_chains[bit], segment), labels)
                            for name in part if "meta" in name]
        ends = [part[-1] for part in (front, lane_chains[bit], segment) if part] + [flop]
        first_stages = [name for name in ends if "meta" in name]
        ends_ok = ends_ok and not first_stages
        print("      chain %d: link%d_data[%d], %d top flops, %d in %s, %d top flops to %s, output flop %s, %d in all%s" %
              (c, link, bit, len(front), len(lane_chains[bit]), lane_name, len(segment), last, flop, total,
               "; synchronizer first stage at an end: " + ", ".join(first_stages) if first_stages else ""))

    # Balance, ends and the flops left out
    count = int(settings["scan_segments"])
    spread = (max(lengths) - min(lengths)) / min(lengths) if len(lengths) == count else 0.0
    check.result("chains", len(lengths) == count and spread <= args.balance,
                 "%d of %d chains traced, %d to %d flops, spread %.2f%% (limit %.0f%%)" %
                 (len(lengths), count, min(lengths, default=0), max(lengths, default=0), 100 * spread, 100 * args.balance))
    check.result("chain_ends", len(lengths) == count and ends_ok,
                 "%d of %d chains traced, %s" % (len(lengths), count, "no chain or chain part ends on a synchronizer first stage"
                                                 if ends_ok else "a chain or chain part ends on a synchronizer first stage"))
    scan_flops = set()
    for name, entry in design["components"].items():
        if entry["master"].startswith("sg13g2_sdf"):
            enable = drivers.get(pin_net.get((name, "SCE")))
            if not (enable and design["components"][enable]["master"].startswith("sg13g2_tielo")):
                scan_flops.add(name)
    first_stages = {name for name in scan_flops if "meta" in name}
    expected = scan_flops - first_stages if args.no_first_stages else scan_flops
    missing = sorted(expected - set(stitched))
    check.result("chain_flops", len(lengths) == count and not missing and len(stitched) == len(set(stitched)),
                 "%d of the top's %d scan flops%s on the traced chains%s" %
                 (len(set(stitched) - first_stages if args.no_first_stages else set(stitched)), len(expected),
                  " besides its %d synchronizer first stages" % len(first_stages) if args.no_first_stages else "",
                  " (e.g. %s left out)" % missing[0] if missing else ""))

    # Require every first stage off the chains, with its scan input on a tie cell
    if args.no_first_stages:
        check.result("first_stages", len(lengths) == count and not first_stages_on,
                     "%d of %d chains traced, %d synchronizer first stage%s on the chains%s" %
                     (len(lengths), count, len(first_stages_on), "" if len(first_stages_on) == 1 else "s",
                      ": " + "; ".join("%s in chain %d, %s" % (name, c, label) for c, label, name in first_stages_on)
                      if first_stages_on else ""))
        off = sorted(first_stages - set(stitched))
        untied = []
        for name in off:
            tie = drivers.get(pin_net.get((name, "SCD")))
            if not (tie and design["components"][tie]["master"].startswith("sg13g2_tie")):
                untied.append(name)
        check.result("first_stage_ties", not untied,
                     "%d first stages off the chains, %d of them with a tied scan input%s" %
                     (len(off), len(off) - len(untied), "; SCD not tied: " + ", ".join(
                         "%s on %s" % (name, pin_net.get((name, "SCD"))) for name in untied) if untied else ""))


def parse_pad_order(path):
    """Edge lists of the pad order table in the interface document."""
    text = open(path).read()
    part = text[text.index("Pad order"):]
    part = part[:part.index("Test mode")]
    edges = {}
    current = None
    for line in part.splitlines():
        match = re.match(r"^(west|east|north|south)\s+(.*)$", line)
        if match:
            current = match.group(1)
            edges[current] = match.group(2)
        elif current and line.startswith("       ") and line.strip() and not line.startswith("====="):
            edges[current] += " " + line.strip()
        elif line.startswith("====="):
            current = None
    group = re.search(r"A link group is (.*?), so", text, re.S).group(1)
    group_names = [g.strip() for g in re.split(r",| and ", group.replace("\n", " ")) if g.strip()]
    result = {}
    for edge, items in edges.items():
        names = []
        for item in [i.strip() for i in items.split(",")]:
            match = re.match(r"^(link\d) group$", item)
            span = re.match(r"^``(\w+)\[(\d+)\]`` to ``\w+\[(\d+)\]``$", item)
            if match:
                names.extend(expand_group(match.group(1), group_names))
            elif span:
                names.extend("%s[%d]" % (span.group(1), bit) for bit in range(int(span.group(2)), int(span.group(3)) + 1))
            else:
                names.append(item.strip("`"))
        result[edge] = names
    return result


def expand_group(link, group):
    names = []
    for item in group:
        span = re.match(r"^``(\w+)\[(\d+)\]`` to ``\w+\[(\d+)\]``$", item.strip())
        if span:
            names.extend("%s_%s[%d]" % (link, span.group(1), bit) for bit in range(int(span.group(2)), int(span.group(3)) + 1))
        elif item.strip():
            names.append("%s_%s" % (link, item.strip("` ")))
    return names


def pad_edge(design, macros, name):
    """Edge of a pad, from its long side, and its place along the edge."""
    x0, y0, x1, y1 = box_of(design, macros, name)
    die = design["die"]
    if x1 - x0 > y1 - y0:
        edge = "west" if x0 - die[0] < die[2] - x1 else "east"
        return edge, (y0 + y1) / 2
    edge = "south" if y0 - die[1] < die[3] - y1 else "north"
    return edge, (x0 + x1) / 2


def check_pads(check, design, macros, order):
    pad_of_port = {}
    for port, info in design["pins"].items():
        for inst, pin in design["nets"].get(info["net"], []):
            if inst != "PIN" and pin == "pad":
                pad_of_port[port] = inst
    placed = {}
    for name, entry in design["components"].items():
        if macros[entry["master"]]["class"].startswith("PAD") and "SPACER" not in macros[entry["master"]]["class"] and entry["at"]:
            edge, along = pad_edge(design, macros, name)
            placed.setdefault(edge, []).append((along, name))
    supply_of = {v: k for k, v in SUPPLY_MASTERS.items()}
    port_of_pad = {v: k for k, v in pad_of_port.items()}
    wrong = []
    for edge, names in order.items():
        seen = [n for _, n in sorted(placed.get(edge, []))]
        found = [port_of_pad.get(n, supply_of.get(design["components"][n]["master"], "?")) for n in seen]
        if found != names:
            wrong.append("%s: %d pads, first difference at %s" %
                         (edge, len(found), next((i for i, (a, b) in enumerate(zip(found, names)) if a != b), min(len(found), len(names)))))
    total = sum(len(v) for v in placed.values())
    check.result("pad_order", not wrong and total == 88,
                 "%d pads on four edges%s" % (total, "" if not wrong else "; " + "; ".join(wrong)))


def check_keepout(check, design, macros, box):
    cells = [n for n, e in design["components"].items() if e["at"] and overlaps(box_of(design, macros, n), box)]
    rows = [r for r in design["rows"] if overlaps(r, box)]
    wires = [w for w in design["wires"] if w[1] != "TopMetal2" and overlaps(w[2], box)]
    special = [w for w in design["special"] if w[1] != "TopMetal2" and not w[1].startswith("TopVia2") and overlaps(w[2], box)]
    covering = [kind for kind, b in design["blockages"] if b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3]]
    placement = "PLACEMENT" in covering
    layers = set(covering)
    detail = "%d cells, %d rows, %d signal and %d supply shapes below TopMetal2" % (len(cells), len(rows), len(wires), len(special))
    if cells:
        detail += " (e.g. %s)" % cells[0]
    check.result("keepout", not cells and not rows and not wires and not special, detail)
    missing = sorted(SIGNAL_LAYERS - layers)
    check.result("keepout_blockages", placement and not missing,
                 "placement blockage %s, routing blockages missing on %s" % ("present" if placement else "missing", missing or "none"))


def check_top_metal2(check, design):
    """The kit's TM2.bR: 5 um between TopMetal2 lines over 5 um wide that run side by side for over 50 um."""
    dbu = design["dbu"]
    shapes = sorted({w[2] for w in design["special"] if w[1] == "TopMetal2"})
    wide = [b for b in shapes if min(b[2] - b[0], b[3] - b[1]) > 5 * dbu]
    close = 0
    example = None
    for i, a in enumerate(wide):
        for b in wide[i + 1:]:
            if b[0] > a[2] + 5 * dbu:
                break
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            if (0 < gap_y < 5 * dbu and run_x > 50 * dbu) or (0 < gap_x < 5 * dbu and run_y > 50 * dbu):
                close += 1
                example = example or (a, b)
    check.result("top_metal2_spacing", close == 0,
                 "%d wide TopMetal2 supply shapes, %d pairs closer than 5 um along over 50 um%s" %
                 (len(wide), close, "" if not example else " (e.g. %s and %s)" % example))


class ShapeIndex:
    """Shapes of one net in square bins, for overlap queries by layer"""

    BIN = 20000

    def __init__(self, shapes):
        self.shapes = shapes
        self.bins = {}
        self.vias = {}
        for number, (layer, box, _, via) in enumerate(shapes):
            for key in self.keys(layer, box):
                self.bins.setdefault(key, []).append(number)
            if via is not None:
                self.vias.setdefault(via, []).append(number)

    def keys(self, layer, box):
        for column in range(box[0] // self.BIN, box[2] // self.BIN + 1):
            for row in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                yield layer, column, row

    def touching(self, number):
        """Shapes that overlap or abut this one on its layer, and the other
        rectangles of its via"""
        layer, box, _, via = self.shapes[number]
        found = set(self.vias.get(via, [])) if via is not None else set()
        for key in self.keys(layer, box):
            for other in self.bins.get(key, []):
                other_box = self.shapes[other][1]
                if other_box[0] <= box[2] and box[0] <= other_box[2] and other_box[1] <= box[3] and box[1] <= other_box[3]:
                    found.add(other)
        found.discard(number)
        return found


def trace_supply_pad(index, outline):
    """Walk the net's shapes from those over the pad's outline, one step of
    overlap or via at a time, until a step touches a core ring shape. Return
    the number of own shapes on the pad, the shapes reached and, of the
    joints with the ring in that step, the (layer, box) nearest the pad, or
    None."""
    start = [n for n, (_, box, _, _) in enumerate(index.shapes) if overlaps(box, outline)]
    seen = set(start)
    level = list(start)
    joints = [index.shapes[n][:2] for n in start if index.shapes[n][2] == "RING"]
    while level and not joints:
        following = []
        for number in level:
            box = index.shapes[number][1]
            for other in index.touching(number):
                if index.shapes[other][2] == "RING":
                    layer, ring_box = index.shapes[other][:2]
                    joints.append((layer, (max(box[0], ring_box[0]), max(box[1], ring_box[1]),
                                           min(box[2], ring_box[2]), min(box[3], ring_box[3]))))
                elif other not in seen:
                    seen.add(other)
                    following.append(other)
        level = following
    centre = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
    nearest = min(joints, key=lambda joint: abs((joint[1][0] + joint[1][2]) / 2 - centre[0])
                  + abs((joint[1][1] + joint[1][3]) / 2 - centre[1]), default=None)
    return len(start), len(seen), nearest


def check_supply_pads(check, design, macros):
    """Each core supply pad reaches the core ring through special wires of
    its own net, starting on the pad's outline. The pad ring's own rails are
    cell geometry and do not count."""
    dbu = design["dbu"]
    pads = sorted((name, entry["master"]) for name, entry in design["components"].items()
                  if entry["master"] in (SUPPLY_MASTERS["VDD"], SUPPLY_MASTERS["VSS"]))
    indexes = {}
    failed = []
    for name, master in pads:
        net = "VDD" if master == SUPPLY_MASTERS["VDD"] else "VSS"
        if net not in indexes:
            indexes[net] = ShapeIndex(design["supply"].get(net, []))
        outline = box_of(design, macros, name)
        edge, _ = pad_edge(design, macros, name)
        own, reached, joint = trace_supply_pad(indexes[net], outline)
        if joint:
            layer, box = joint
            detail = "%s pad on the %s edge: joins the %s ring on %s at (%.1f, %.1f), %d shapes of its own on the pad" % (
                net, edge, net, layer, (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu, own)
        elif own:
            detail = "%s pad on the %s edge: %d shapes of its own on the pad reach %d shapes and no ring shape" % (net, edge, own, reached)
        else:
            detail = "%s pad on the %s edge: no %s special wire on the pad's outline" % (net, edge, net)
        check.result("supply_pad", joint is not None, "%s %s" % (name, detail))
        if not joint:
            failed.append(name)
    count = {net: sum(1 for _, master in pads if master == SUPPLY_MASTERS[net]) for net in ("VDD", "VSS")}
    check.result("supply_pads", count == {"VDD": 6, "VSS": 6} and not failed,
                 "%d VDD and %d VSS core supply pads, %d joined to the core ring by metal of their own" %
                 (count["VDD"], count["VSS"], len(pads) - len(failed)))


def check_top(check, args, settings, design, macros):
    dbu = design["dbu"]
    core_x = float(settings["core_x"])
    core_y = float(settings["core_y"])
    core_w = int(settings["core_sites"]) * 0.48
    core_h = int(settings["core_rows"]) * 3.78
    size = float(settings["keepout_size"])
    rows_x = min(r[0] for r in design["rows"]) / dbu
    rows_y = min(r[1] for r in design["rows"]) / dbu
    check.result("core_origin", abs(rows_x - core_x) < 0.01 and abs(rows_y - core_y) < 0.01,
                 "rows start at %.2f %.2f, settings give %.2f %.2f" % (rows_x, rows_y, core_x, core_y))
    keepout = tuple(round(v * dbu) for v in (core_x, core_y, core_x + size, core_y + size))

    # Utilization: the top's cells, and each lane's cells and SRAMs, over the core
    top_cells = [n for n, e in design["components"].items() if is_core_cell(macros, e["master"])]
    top_area = area_um2(design, macros, top_cells)
    # The lanes are the instances of the lane DEF's design, lane or lane_hr
    lane = read_def(args.lane_def) if args.lane_def else None
    lane_master = lane["name"] if lane else "lane"
    lanes = sorted(n for n, e in design["components"].items() if e["master"] == lane_master)
    if lane:
        lane_cells = [n for n, e in lane["components"].items() if is_core_cell(macros, e["master"])]
        lane_area = area_um2(lane, macros, lane_cells) + area_um2(lane, macros, sram_names(lane))
        source = args.lane_def
    elif args.lane_area:
        lane_area = args.lane_area
        source = "the given lane area"
    else:
        check.result("utilization", False, "no lane DEF or lane area given")
        lane_area = None
    if lane_area is not None:
        utilization = 100 * (top_area + len(lanes) * lane_area) / (core_w * core_h)
        target = float(settings["target_utilization"])
        check.result("utilization", abs(utilization - target) <= args.util_tolerance,
                     "%.1f%% (target %.0f%% +- %.0f): top cells %.0f um2, %d lanes of %.0f um2 from %s, core %.0f x %.0f um" %
                     (utilization, target, args.util_tolerance, top_area, len(lanes), lane_area, source, core_w, core_h))

    check_keepout(check, design, macros, keepout)
    check_pads(check, design, macros, parse_pad_order(args.pad_order))
    check_supply_pads(check, design, macros)

    # Lanes: the west column as drawn, the east column mirrored about the vertical axis
    middle = (design["die"][0] + design["die"][2]) / 2
    wrong = []
    for name in lanes:
        x0, _, x1, _ = box_of(design, macros, name)
        expected = "N" if (x0 + x1) / 2 < middle else "FN"
        if design["components"][name]["orient"] != expected:
            wrong.append("%s %s (want %s)" % (name, design["components"][name]["orient"], expected))
    check.result("macro_orientation", len(lanes) == 4 and not wrong,
                 "%d lanes%s" % (len(lanes), "" if not wrong else ": " + ", ".join(wrong)))

    # Scan chains through the lanes
    check_top_chains(check, args, settings, design, macros, lane if args.lane_def else None)
    check_layers(check, design)
    check_top_metal2(check, design)


def check_lane(check, args, settings, design, macros):
    dbu = design["dbu"]
    die = design["die"]

    # Utilization: cells and SRAMs over the core rows' extent
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    cells = [n for n, e in design["components"].items() if is_core_cell(macros, e["master"])]
    srams = sram_names(design)
    utilization = 100 * (area_um2(design, macros, cells) + area_um2(design, macros, srams)) / core_area
    target = float(settings["target_utilization"])
    check.result("utilization", abs(utilization - target) <= args.util_tolerance,
                 "%.1f%% (target %.0f%% +- %.0f) with %d cells and %d SRAMs" %
                 (utilization, target, args.util_tolerance, len(cells), len(srams)))

    # SRAM pins, on the bottom edge of the drawn macro, face the logic: at
    # least 20 um of rows between the pin edge and the next SRAM or the core
    # edge, room for the capture flops beyond the halo
    wrong = []
    rooms = []
    boxes = {name: box_of(design, macros, name) for name in srams}
    for name in srams:
        x0, y0, x1, y1 = boxes[name]
        orient = design["components"][name]["orient"]
        pin_side = {"N": "below", "FN": "below", "S": "above", "FS": "above"}.get(orient)
        if pin_side is None:
            wrong.append("%s %s" % (name, orient))
            continue
        across = [box for other, box in boxes.items() if other != name and box[0] < x1 and x0 < box[2]]
        if pin_side == "below":
            room = y0 - max([core[1]] + [box[3] for box in across if box[3] <= y0])
        else:
            room = min([core[3]] + [box[1] for box in across if box[1] >= y1]) - y1
        rooms.append("%s %s %.0f um" % (name.split(".")[-2], pin_side, room / dbu))
        if room < 20 * dbu:
            wrong.append("%s pins %s with %.0f um there" % (name, pin_side, room / dbu))
    check.result("macro_orientation", len(srams) == 3 and not wrong,
                 "%d SRAMs, pins %s%s" % (len(srams), ", ".join(rooms), "" if not wrong else ": " + "; ".join(wrong)))

    # Pin sides: events from the west, singles to the east
    text = open(args.def_file).read()
    sides = {}
    for words in statements(section(text, "PINS")):
        joined = " ".join(words)
        match = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", joined) or re.search(r"FIXED \( (-?\d+) (-?\d+) \)", joined)
        if match:
            x, y = int(match.group(1)), int(match.group(2))
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            sides[words[0]] = min(distances, key=distances.get)
    wrong = [p for p, s in sides.items() if (p.startswith("ev_") and s != "west") or (p.startswith("sg_") and s != "east")]
    events = [p for p in sides if p.startswith("ev_")]
    singles = [p for p in sides if p.startswith("sg_")]
    check.result("pin_sides", events and singles and not wrong,
                 "%d event pins west, %d single pins east%s" % (len(events), len(singles), "" if not wrong else ", wrong: " + ", ".join(wrong[:4])))

    # Two chains, each from scan_in[i] to scan_out[i]
    chains = []
    for bit in range(args.chains):
        start = design["pins"]["scan_in[%d]" % bit]["net"]
        out_net = design["pins"]["scan_out[%d]" % bit]["net"]

        def is_end(net, out_net=out_net, bit=bit):
            return "scan_out[%d]" % bit if net == out_net else None
        chains.append(("chain%d" % bit, start, is_end))
    check_chains(check, design, macros, chains, args.balance)
    check_layers(check, design)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "lane"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the level's flow setup and its part's settings, with the floorplan settings")
    parser.add_argument("--pad-order", help="the interface document with the pad order (top)")
    parser.add_argument("--lane-def", help="placed lane, whose cells and SRAMs count into the top's utilization")
    parser.add_argument("--lane-area", type=float, help="cell and SRAM area of one lane, when no lane DEF is given")
    parser.add_argument("--util-tolerance", type=float, default=3.0, help="in percentage points")
    parser.add_argument("--chains", type=int, default=2, help="lane chains")
    parser.add_argument("--balance", type=float, default=0.05, help="largest chain length spread")
    parser.add_argument("--no-first-stages", action="store_true",
                        help="fail where a synchronizer first stage lies on a chain, as in release 1.1 (top)")
    args = parser.parse_args()
    if args.no_first_stages and args.level != "top":
        parser.error("--no-first-stages judges the chip's chains, at the top level")

    print("check_floorplan: %s level, %s" % (args.level, args.def_file))
    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    missing = sorted({e["master"] for e in design["components"].values()} - set(macros))
    check = Checker()
    if missing:
        check.result("views", False, "no LEF for %s" % ", ".join(missing))
        return 1
    try:
        if args.level == "top":
            settings = read_settings(args.settings)
            check_top(check, args, settings, design, macros)
        else:
            settings = read_settings(args.settings)
            check_lane(check, args, settings, design, macros)
    except (KeyError, ValueError, IndexError) as error:
        check.result("run", False, "stopped on %s: %s" % (type(error).__name__, error))
    print("check_floorplan: %s" % ("pass" if check.failures == 0 else "%d checks failed" % check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
