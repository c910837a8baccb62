#!/usr/bin/env python3
"""Output stage deck of the 30 mA pad"""

import argparse
import json
import os
import re
import sys

PAD = "sg13g2_IOPadOut30mA"
LEVEL_SHIFTER = "sg13g2_LevelUpInv"
PRE_DRIVER = {"nmos": "Xn_lvld_n_inv", "pmos": "Xp_lvld_n_inv"}
IO_VDD = 3.0
TEMPERATURE = 125


def subcircuits(netlist):
    bodies = {}
    name = None
    for line in open(netlist):
        words = line.split()
        if not words:
            continue
        if words[0].lower() == ".subckt":
            name = words[1]
            bodies[name] = [words[2:]]
        elif words[0].lower() == ".ends":
            name = None
        elif name and not line.startswith("*"):
            bodies[name].append(words)
    return bodies


def size(words):
    values = dict(re.match(r"(\w+)=([\d.]+)um$", word).groups() for word in words[6:])
    return float(values["w"]), float(values["l"])


def clamp(bodies, cell, device):
    fingers = [size(words) for words in bodies[cell][1:] if len(words) > 6 and words[5] == device]
    if not fingers or len(set(fingers)) != 1:
        sys.exit(f"make_deck: {cell} has no uniform {device} fingers")
    return fingers[0][0], fingers[0][1], len(fingers)


def pad_parts(bodies):
    ports = bodies[PAD][0]
    parts = {}
    for words in bodies[PAD][1:]:
        nets = dict(zip(bodies[words[-1]][0], words[1:-1]))
        if "gate" in nets:
            parts[nets["gate"]] = words[-1]
        elif words[-1].startswith("sg13g2_GateLevelUp"):
            parts["gatelu"] = words[-1]
    if (set(parts) != {"ngate", "pgate", "gatelu"} or ports != ["vss", "vdd", "iovss", "iovdd", "c2p", "pad"]
            or not any(words[-1] == LEVEL_SHIFTER for words in bodies[parts["gatelu"]][1:])):
        sys.exit(f"make_deck: {PAD} is not built as this deck expects")
    return parts


# Read the stage's sizes from the kit
parser = argparse.ArgumentParser()
parser.add_argument("--period", type=float, required=True, help="clock period in ns")
parser.add_argument("--ramp", type=float, default=0.5, help="0 to 100%% ramp of the pre-driver input in ns")
parser.add_argument("--step", type=float, default=2.0, help="time step in ps")
parser.add_argument("--clock-cycles", type=int, default=8)
parser.add_argument("--data-words", type=int, default=8)
parser.add_argument("--quiet-words", type=int, default=6)
parser.add_argument("--load", type=float, default=10.0, help="pad load in pF")
parser.add_argument("--pad-diodes", action="store_true", help="add the kit's pad diodes")
parser.add_argument("--deck", required=True)
parser.add_argument("--edges", required=True)
parser.add_argument("--waves", required=True)
args = parser.parse_args()

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
netlist = os.path.join(kit, "libs.ref/sg13g2_io/spice/sg13g2_io.spi")
models = os.path.join(kit, "libs.tech/ngspice/models")
bodies = subcircuits(netlist)
parts = pad_parts(bodies)
n_width, n_length, n_count = clamp(bodies, parts["ngate"], "sg13_hv_nmos")
p_width, p_length, p_count = clamp(bodies, parts["pgate"], "sg13_hv_pmos")
driver = {}
for words in bodies[LEVEL_SHIFTER][1:]:
    for kind, name in PRE_DRIVER.items():
        if words[0] == name:
            driver[kind] = size(words)
if len(driver) != 2:
    sys.exit(f"make_deck: no pre-driver inverter in {LEVEL_SHIFTER}")
print(f"make_deck: pre-driver n {driver['nmos']} p {driver['pmos']}, "
      f"clamps {n_count} x {n_width}/{n_length} n, {p_count} x {p_width}/{p_length} p")

# Build the input edges
period = args.period
ramp = args.ramp
quiet = args.quiet_words * period
edges = {"clk": [], "data": []}


def add(signal, time, kind):
    rising = len(edges[signal]) % 2 == 0
    edges[signal].append({"time": round(time + ramp / 2, 6), "rising": rising, "kind": kind})


for signal, spacing, count in (("clk", period / 2, 2 * args.clock_cycles), ("data", period, args.data_words)):
    time = quiet
    add(signal, time, "settled")
    time += quiet
    add(signal, time, "settled")
    time += quiet
    for index in range(count):
        add(signal, time, "settled" if index == 0 else "toggling")
        time += spacing
    if len(edges[signal]) % 2:
        add(signal, time, "toggling")
        time += spacing
stop = max(edge["time"] for signal in edges for edge in edges[signal]) + quiet


def source(signal):
    points = ["0 0"]
    for edge in edges[signal]:
        start = edge["time"] - ramp / 2
        low, high = (0, IO_VDD) if edge["rising"] else (IO_VDD, 0)
        points.append(f"{start:.4f}n {low}")
        points.append(f"{start + ramp:.4f}n {high}")
    return f"vin_{signal} in_{signal} 0 pwl({' '.join(points)})"


def pre_driver(node, signal):
    return (f"xpre_{node}_{signal}_p {node}_{signal} in_{signal} iovdd iovdd sg13_hv_pmos "
            f"w={driver['pmos'][0]}u l={driver['pmos'][1]}u\n"
            f"xpre_{node}_{signal}_n {node}_{signal} in_{signal} 0 0 sg13_hv_nmos "
            f"w={driver['nmos'][0]}u l={driver['nmos'][1]}u")


def stage(signal):
    lines = [source(signal), pre_driver("ngate", signal), pre_driver("pgate", signal),
             f"xclamp_{signal}_n pad_{signal} ngate_{signal} 0 0 sg13_hv_nmos "
             f"w={n_width}u l={n_length}u m={n_count}",
             f"xclamp_{signal}_p pad_{signal} pgate_{signal} iovdd iovdd sg13_hv_pmos "
             f"w={p_width}u l={p_length}u m={p_count}"]
    if args.pad_diodes:
        lines += [f"xdiode_{signal}_n 0 pad_{signal} iovdd sg13g2_DCNDiode",
                  f"xdiode_{signal}_p pad_{signal} iovdd 0 sg13g2_DCPDiode"]
    lines.append(f"cload_{signal} pad_{signal} 0 {args.load}p")
    return "\n".join(lines)


# Write the deck
step = args.step
diodes = f".lib {models}/cornerDIO.lib dio_ss\n.include {netlist}" if args.pad_diodes else ""
deck = f"""\
* Output stage of {PAD} into {args.load} pF at {period} ns, slow corner. Generated by scripts/pad_settling/make_deck.py.
* The last inverter of {LEVEL_SHIFTER} and the clamp transistors are sized from the kit's netlist, one
* device of m fingers each. The pre-driver input is an ideal {ramp} ns ramp on the I/O supply. The stage
* runs on the I/O supply alone, so the core supply does not enter.
.lib {models}/cornerMOShv.lib mos_ss
{diodes}
.temp {TEMPERATURE}
vio iovdd 0 {IO_VDD}

* Clock output
{stage('clk')}

* Data output
{stage('data')}

* Run at a time step of {step} ps
.option method=trap
.tran {step}p {stop:.3f}n 0 {step}p
.control
set wr_singlescale
set wr_vecnames
option numdgt=9
run
wrdata {args.waves} v(in_clk) v(pad_clk) v(ngate_clk) v(pgate_clk) v(in_data) v(pad_data) v(ngate_data) v(pgate_data)
.endc
.end
"""
with open(args.deck, "w") as output:
    output.write(deck)
with open(args.edges, "w") as output:
    json.dump({"period": period, "ramp": ramp, "step": step, "supply": IO_VDD, "stop": stop,
               "edges": edges}, output, indent=1)
print(f"make_deck: wrote {args.deck}, {len(edges['clk'])} clock and {len(edges['data'])} data edges, {stop:.1f} ns")
