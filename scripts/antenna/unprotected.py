#!/usr/bin/env python3
# Unprotected own wire of goral_qe's inputs

import argparse
import json
import re
from pathlib import Path

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
NO_DIODE = 200.0

parser = argparse.ArgumentParser(description="Read the largest cumulative ratio that goral_qe's own wire gives an "
                                             "input gate on a layer, at or above the pin's, where no diode joins it.")
parser.add_argument("log", type=Path, help="output of unprotected_layers.tcl")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

ports = {}
port = gate = layer = ratio = None
for line in args.log.read_text().splitlines():
    if match := re.match(r"PORT (\S+) \S+ (\S+)", line):
        port = match.group(1)
        ports[port] = {"layer": match.group(2), "worst": 0.0}
    elif match := re.match(r"\s+Pin:\s+(\S+)", line):
        gate = match.group(1)
    elif match := re.match(r"\s+Layer: (\S+)", line):
        layer = match.group(1)
    elif match := re.match(r"\s+Cumulative area ratio:\s+([\d.]+)$", line):
        ratio = float(match.group(1))
    elif (match := re.match(r"\s+Required ratio:\s+([\d.]+) \(Cumulative area\)", line)) and port and gate:
        entry = ports[port]
        if layer in LAYERS and LAYERS.index(layer) >= LAYERS.index(entry["layer"]) and float(match.group(1)) == NO_DIODE:
            entry["worst"] = max(entry["worst"], ratio)

if not ports:
    raise SystemExit(f"unprotected: FAIL, no PORT line in {args.log}")
args.out.write_text(json.dumps({name: entry["worst"] for name, entry in ports.items()}, indent=1))
worst = sorted(ports.items(), key=lambda item: -item[1]["worst"])
print(f"unprotected: {len(ports)} inputs, {sum(1 for _, e in worst if e['worst'] > 0)} with own wire on an unprotected "
      f"layer, worst {worst[0][1]['worst']:.1f} at {worst[0][0]}")
