# Melanite fill

import argparse
import importlib.util
import os
import re
import sys

parser = argparse.ArgumentParser(description="Fill of the chip inside its seal ring")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--settings", required=True, help="floorplan settings with the keep-out")
parser.add_argument("--block", default="lane", help="the hardened block, which carries its own fill")
parser.add_argument("--threads", type=int, default=1)
arguments = parser.parse_args()

# Load the lane's fill, which draws the same layers with the same rules
here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("lane_fill", os.path.join(here, "..", "lane", "fill.py"))
lane_fill = importlib.util.module_from_spec(spec)
sys.modules["lane_fill"] = lane_fill
spec.loader.exec_module(lane_fill)

# Find the keep-out at the southwest core corner in the floorplan settings
values = {}
with open(arguments.settings) as source:
    for line in source:
        match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
for name in ("core_x", "core_y", "keepout_size"):
    if name not in values:
        sys.exit(f"fill: no {name} in {arguments.settings}")
x0, y0 = values["core_x"], values["core_y"]
size = values["keepout_size"]

# Fill inside the seal ring. The keep-out stays empty below TopMetal2 for the
# sensor of the next spin, and the lanes carry their own fill.
lane_fill.main([
    arguments.input, arguments.output, "--seal", "--threads", str(arguments.threads),
    "--keepout", str(x0), str(y0), str(x0 + size), str(y0 + size),
    "--block", arguments.block,
])
