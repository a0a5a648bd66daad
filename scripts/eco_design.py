#!/usr/bin/env python3
# =============================================================================
# eco_design.py    Design description of the patched copy
# =============================================================================
"""Usage: eco_design.py COPY OUT

Writes OUT, the copy's design.json with every path made relative to the
project root, from which the ECO's sign-off runs. The root's own RTL stays
the released one, which the lock compares.
"""

import json
import os
import sys

copy, out = sys.argv[1], sys.argv[2]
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

os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
with open(out, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
print(f"eco_design: {out} with paths under {prefix}")
