#!/usr/bin/env python3
# =============================================================================
# eco_design.py    Design description of the patched copy
# =============================================================================
"""Usage: eco_design.py COPY OUT [--clock PORT=NS] [--flow-config FILE] [--flow-sdc FILE]

Writes OUT, the copy's design.json with every path made relative to the
project root, from which the ECO's or the grade's sign-off runs. The root's
own RTL stays the released one, which the lock compares. A grade gives its
clock periods and its flow's settings and constraints, as paths in the copy.
"""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("copy")
parser.add_argument("out")
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--flow-config")
parser.add_argument("--flow-sdc")
args = parser.parse_args()
copy, out = args.copy, args.out
prefix = os.path.relpath(os.path.abspath(copy), os.getcwd())
design = json.load(open(os.path.join(copy, "design.json")))


def moved(path):
    if not os.path.exists(os.path.join(copy, path)):
        sys.exit(f"eco_design: {path} is missing from the copy")
    return os.path.join(prefix, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key) or []]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
flow = design.get("flow") or {}
if flow.get("config"):
    flow["config"] = moved(flow["config"])
flow["sdc"] = [moved(path) for path in flow.get("sdc") or []]
if args.flow_config:
    flow["config"] = moved(args.flow_config)
if args.flow_sdc:
    flow["sdc"] = [moved(args.flow_sdc)]

ports = {clock["port"]: clock for clock in design["clocks"]}
for setting in args.clock:
    port, period = setting.split("=")
    if port not in ports:
        sys.exit(f"eco_design: no clock {port}")
    ports[port]["period_ns"] = ports[port]["target_ns"] = float(period)

os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
with open(out, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
print(f"eco_design: {out} with paths under {prefix}")
