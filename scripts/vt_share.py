#!/usr/bin/env python3
# =============================================================================
# vt_share.py    Threshold-voltage mix of a placed netlist
# =============================================================================
"""Counts the standard cells of a Verilog netlist by threshold flavour and
fails when the SLVT share is above the limit.  Physical-only cells (taps,
fillers, decaps) and macros are not counted."""

import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def count(path):
    flavours = Counter()
    other = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell = match.group(1)
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            if PHYSICAL.match(cell):
                continue
            kind = FLAVOUR.match(cell)
            if kind:
                flavours[kind.group(1)] += 1
            else:
                other[cell] += 1
    return flavours, other


def main():
    if len(sys.argv) != 3:
        print("usage: vt_share.py NETLIST MAX_SLVT_PCT")
        return 2
    flavours, other = count(sys.argv[1])
    limit = float(sys.argv[2])
    total = sum(flavours.values())
    if total == 0:
        print("FAIL: no standard cell found in", sys.argv[1])
        return 1
    for name in ("R", "L", "SL"):
        print(f"{name:>3} {flavours[name]:8d} {100.0 * flavours[name] / total:6.2f} %")
    for cell, number in sorted(other.items()):
        print(f"other {cell} {number}")
    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict}: SLVT {share:.2f} % of {total} cells, limit {limit:.1f} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
