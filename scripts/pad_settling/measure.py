#!/usr/bin/env python3
"""Crossing shifts of the output stage"""

import argparse
import json
import sys

import numpy


def fail(message):
    sys.exit(f"measure: FAIL {message}")


def crossings(time, wave, level):
    above = wave >= level
    where = numpy.nonzero(above[1:] != above[:-1])[0]
    found = []
    for index in where:
        fraction = (level - wave[index]) / (wave[index + 1] - wave[index])
        found.append((time[index] + fraction * (time[index + 1] - time[index]), bool(above[index + 1])))
    return found


def time_of(found, after, rising, label):
    for at, direction in found:
        if at > after and direction == rising:
            return at
    fail(f"{label}: pad never reaches the transition level")


def settle_error(time, wave, at, rising, supply):
    # Distance from the rail that the node left, as the input ramp starts
    index = max(numpy.searchsorted(time, at - setup["ramp"] / 2) - 1, 0)
    return wave[index] if rising else supply - wave[index]


# Read the waveform and the edges that the deck drove
parser = argparse.ArgumentParser()
parser.add_argument("--waves", required=True)
parser.add_argument("--edges", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--json")
args = parser.parse_args()

setup = json.load(open(args.edges))
supply = setup["supply"]
level = supply / 2
try:
    with open(args.waves) as waves:
        names = waves.readline().split()
        table = numpy.loadtxt(waves)
except (OSError, ValueError) as error:
    fail(f"cannot read {args.waves}: {error}")
if table.ndim != 2 or table.shape[1] != len(names) or names[0] != "time":
    fail(f"{args.waves} is not a table of time and voltages")
time = table[:, 0] * 1e9
if time[-1] < setup["stop"] * 0.999:
    fail(f"waveform stops at {time[-1]:.3f} ns, the run at {setup['stop']:.3f} ns")
steps = numpy.diff(time)
if steps.max() > setup["step"] * 1e-3 * 1.001:
    fail(f"time step grew to {steps.max() * 1e3:.3f} ps")
column = {name: table[:, index] for index, name in enumerate(names)}

# Pair every input edge with its pad crossing
results = {"run": args.run, "period": setup["period"], "ramp": setup["ramp"],
           "step_ps": [round(steps.min() * 1e3, 4), round(steps.max() * 1e3, 4)], "signals": {}}
for signal, edges in setup["edges"].items():
    for node in ("in", "pad", "ngate", "pgate"):
        if f"v({node}_{signal})" not in column:
            fail(f"no v({node}_{signal}) in {args.waves}")
    driven = crossings(time, column[f"v(in_{signal})"], level)
    pad = crossings(time, column[f"v(pad_{signal})"], level)
    if len(driven) != len(edges):
        fail(f"{signal}: {len(driven)} input crossings, the deck drove {len(edges)}")
    if len(pad) != len(edges):
        fail(f"{signal}: {len(pad)} pad crossings for {len(edges)} input edges")
    rows = []
    for number, (edge, (start, rising), (end, pad_rising)) in enumerate(zip(edges, driven, pad)):
        if abs(start - edge["time"]) > 0.01 or rising != edge["rising"]:
            fail(f"{signal} edge {number}: input crossed at {start:.3f} ns, expected {edge['time']:.3f} ns")
        if pad_rising != rising:
            fail(f"{signal} edge {number}: pad crossed in the wrong direction at {end:.3f} ns")
        following = driven[number + 2][0] if number + 2 < len(driven) else time[-1]
        if not start < end < following:
            fail(f"{signal} edge {number}: pad crossing at {end:.3f} ns outside its window")
        wave = column[f"v(pad_{signal})"]
        first, last = (0.1, 0.9) if rising else (0.9, 0.1)
        swing = [time_of(crossings(time, wave, fraction * supply), start, rising, f"{signal} edge {number}")
                 for fraction in (first, last)]
        rows.append({"edge": number, "rising": rising, "kind": edge["kind"], "input": round(start, 4),
                     "delay": round(end - start, 4), "transition": round(swing[1] - swing[0], 4),
                     "rail_error": round(float(settle_error(time, wave, start, rising, supply)), 4),
                     "ngate_error": round(float(settle_error(time, supply - column[f"v(ngate_{signal})"], start, rising, supply)), 4),
                     "pgate_error": round(float(settle_error(time, supply - column[f"v(pgate_{signal})"], start, rising, supply)), 4)})

    # Compare the toggling edges with the settled ones
    summary = {}
    for rising, direction in ((True, "rise"), (False, "fall")):
        settled = [row["delay"] for row in rows if row["rising"] == rising and row["kind"] == "settled"]
        toggling = [row["delay"] for row in rows if row["rising"] == rising and row["kind"] == "toggling"]
        if not settled or not toggling:
            fail(f"{signal}: no settled or no toggling {direction}")
        steady = toggling[-3:]
        shifts = [delay - settled[0] for delay in toggling]
        summary[direction] = {"settled": round(settled[0], 4), "settled_spread": round(max(settled) - min(settled), 4),
                              "transition": next(row["transition"] for row in rows
                                                 if row["rising"] == rising and row["kind"] == "settled"),
                              "toggling": round(steady[-1], 4), "toggling_spread": round(max(steady) - min(steady), 4),
                              "shift": round(shifts[-1], 4), "worst_shift": round(max(shifts, key=abs), 4),
                              **{error: max(row[error] for row in rows if row["rising"] == rising and row["kind"] == "toggling")
                                 for error in ("rail_error", "ngate_error", "pgate_error")}}
    results["signals"][signal] = {"edges": rows, "summary": summary}

# Report
print(f"measure: run {args.run}, period {setup['period']} ns, input ramp {setup['ramp']} ns, "
      f"step {results['step_ps'][0]} to {results['step_ps'][1]} ps")
print(f"{'signal':8} {'edge':5} {'settled ns':>11} {'toggling ns':>12} {'shift ns':>9} {'worst ns':>9} "
      f"{'pad V':>6} {'ngate V':>8} {'pgate V':>8} {'10-90% ns':>10}")
for signal, data in results["signals"].items():
    for direction, row in data["summary"].items():
        print(f"{signal:8} {direction:5} {row['settled']:11.4f} {row['toggling']:12.4f} {row['shift']:+9.4f} "
              f"{row['worst_shift']:+9.4f} {row['rail_error']:6.3f} {row['ngate_error']:8.3f} {row['pgate_error']:8.3f} "
              f"{row['transition']:10.4f}")
if args.json:
    with open(args.json, "w") as output:
        json.dump(results, output, indent=1)
print("measure: PASS")
