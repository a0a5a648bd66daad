#!/usr/bin/env python3
# =============================================================================
# lef_compare.py    Size, pins and obstructions of two abstracts
# =============================================================================
"""Compares the macro of two LEF abstracts: its size and origin, each pin's
direction, use and shapes, and the obstructions by layer.  Prints one line
per difference and fails on any.
Usage: lef_compare.py REFERENCE.lef ABSTRACT.lef"""

import re
import sys


def read(path):
    macro = None
    pins = {}
    obstructions = []
    section = None
    pin = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise SystemExit(f"FAIL {path}: more than one macro")
            macro = {"name": words[1]}
        elif macro is None:
            continue
        elif keyword in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY") and section is None:
            macro[keyword] = " ".join(w for w in words[1:] if w != ";")
        elif keyword == "PIN":
            section, pin, layer = "pin", words[1], None
            pins[pin] = {"shapes": []}
        elif keyword == "OBS":
            section, layer = "obs", None
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword in ("DIRECTION", "USE", "SHAPE") and section == "pin":
            pins[pin][keyword] = words[1]
        elif keyword == "LAYER" and section:
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and section:
            if layer is None:
                raise SystemExit(f"FAIL {path}:{number}: a shape before its layer")
            numbers = tuple(round(float(w), 4) for w in words[1:] if re.match(r"-?[\d.]+$", w))
            shape = (layer, keyword, numbers)
            (pins[pin]["shapes"] if section == "pin" else obstructions).append(shape)
    if macro is None:
        raise SystemExit(f"FAIL {path}: no macro")
    return macro, pins, sorted(obstructions)


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    reference, abstract = (read(path) for path in sys.argv[1:])
    differences = []
    for key in ("CLASS", "ORIGIN", "SIZE"):
        if reference[0].get(key) != abstract[0].get(key):
            differences.append(f"{key.lower()} {reference[0].get(key)} against {abstract[0].get(key)}")
    ref_pins, new_pins = reference[1], abstract[1]
    for name in sorted(set(ref_pins) - set(new_pins)):
        differences.append(f"pin {name} missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        differences.append(f"pin {name} added")
    for name in sorted(set(ref_pins) & set(new_pins)):
        for key in ("DIRECTION", "USE"):
            if ref_pins[name].get(key) != new_pins[name].get(key):
                differences.append(f"pin {name} {key.lower()} {ref_pins[name].get(key)} against {new_pins[name].get(key)}")
        if sorted(ref_pins[name]["shapes"]) != sorted(new_pins[name]["shapes"]):
            differences.append(f"pin {name} shapes differ")
    layers = sorted({shape[0] for shape in reference[2] + abstract[2]})
    for layer in layers:
        ref_shapes = [shape for shape in reference[2] if shape[0] == layer]
        new_shapes = [shape for shape in abstract[2] if shape[0] == layer]
        if ref_shapes != new_shapes:
            differences.append(f"obstruction on {layer}: {len(ref_shapes)} shapes against {len(new_shapes)}, not the same")
    for line in differences[:40]:
        print("FAIL", line)
    if len(differences) > 40:
        print(f"FAIL and {len(differences) - 40} more")
    shapes = sum(len(pin["shapes"]) for pin in ref_pins.values())
    summary = (f"size {reference[0].get('SIZE')}, {len(ref_pins)} pins with {shapes} shapes, "
               f"{len(reference[2])} obstruction shapes on {len({s[0] for s in reference[2]})} layers")
    if differences:
        print(f"FAIL: {len(differences)} differences from the reference ({summary})")
        return 1
    print(f"PASS: the same abstract as the reference: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
