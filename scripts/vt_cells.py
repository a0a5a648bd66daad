#!/usr/bin/env python3
# =============================================================================
# vt_cells.py    LVT and SLVT cells of two netlists, by kind
# =============================================================================
"""Counts the LVT and SLVT cells of a reference netlist and of a derived
one by cell kind, and prints a table of the kinds whose count changed, with
the totals.  Fails when a netlist holds no kit cell.
Usage: vt_cells.py REFERENCE.v NETLIST.v"""

import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)


def count(path):
    cells = CELL.findall(open(path).read())
    if not cells:
        raise SystemExit(f"vt_cells: no kit cell in {path}")
    return len(cells), collections.Counter(cells)


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    (ref_total, ref), (new_total, new) = count(sys.argv[1]), count(sys.argv[2])
    print(f"{'Vt':<5} {'cell':<14} {'reference':>10} {'derived':>10} {'added':>7}")
    for vt in ("L", "SL"):
        kinds = sorted({kind for kind, flavour in list(ref) + list(new) if flavour == vt})
        for kind in kinds:
            before, after = ref[(kind, vt)], new[(kind, vt)]
            if before != after:
                print(f"{vt + 'VT':<5} {kind:<14} {before:>10} {after:>10} {after - before:>+7}")
    for vt in ("R", "L", "SL"):
        before = sum(n for (kind, flavour), n in ref.items() if flavour == vt)
        after = sum(n for (kind, flavour), n in new.items() if flavour == vt)
        print(f"total {vt + 'VT':<5} {before:>6} ({100.0 * before / ref_total:.2f}%) "
              f"{after:>6} ({100.0 * after / new_total:.2f}%) {after - before:>+6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
