#!/usr/bin/env python3
# =============================================================================
# pins_from_def.py    Signal pin places of a released layout
# =============================================================================
"""Usage: pins_from_def.py DEF NAME RELEASE [--die WIDTH HEIGHT] [--target MAKE_TARGET] > FILE

Writes a place_pin command for every signal pin of DEF, with its layer,
centre and size, so that another layout keeps the released pins exactly.
With --die, the pins go onto a die of that size instead: each keeps its
edge, and its place along the edge is scaled to the new edge's length and
set on its layer's track, every pin keeping its order on the edge.
"""

import argparse
import hashlib
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("path")
parser.add_argument("name")
parser.add_argument("release")
parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--target", default="released-pins")
args = parser.parse_args()

text = open(args.path).read()
digest = hashlib.sha256(text.encode()).hexdigest()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not section or not die:
    sys.exit(f"pins_from_def: {args.path} has no PINS section or no DIEAREA")
width, height = (int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units

pins = []
for entry in section.group(1).split(";\n"):
    head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", entry, re.S)
    if not head or "USE SIGNAL" not in head.group(2) and "USE CLOCK" not in head.group(2):
        continue
    ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                       r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", head.group(2))
    if len(ports) != 1 or ports[0][7] != "N":
        sys.exit(f"pins_from_def: pin {head.group(1)} has {len(ports)} ports or is turned")
    layer, x0, y0, x1, y1, x, y, _ = ports[0]
    x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
    centre = ((x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units)
    size = ((x1 - x0) / units, (y1 - y0) / units)
    pins.append([head.group(1).replace("\\", ""), layer, centre, size])

if not pins:
    sys.exit(f"pins_from_def: {args.path} has no signal pins")

# -----------------------------------------------------------------------------
# Pins on another die
# -----------------------------------------------------------------------------

# Horizontal layers reach the west and east edges, vertical ones the north
# and south edges. Each edge's pins are scaled, then set on the track grid
# in order, at least as far apart as the closest pair of the release and
# as far from the corners as its first and last pins.
PITCH = 0.048
note = ""
if args.die:
    new_width, new_height = args.die
    edges = {}
    for pin in pins:
        name, layer, (x, y), size = pin
        if layer in ("M4", "M6"):
            edge = "west" if x < width / 2 else "east"
        elif layer in ("M5", "M7"):
            edge = "south" if y < height / 2 else "north"
        else:
            sys.exit(f"pins_from_def: pin {name} is on {layer}")
        edges.setdefault((edge, layer), []).append(pin)
    for (edge, layer), members in sorted(edges.items()):
        along = 1 if edge in ("west", "east") else 0
        length, new_length = (height, new_height) if along else (width, new_width)
        members.sort(key=lambda pin: pin[2][along])
        places = [pin[2][along] for pin in members]
        offset = round(places[0] % PITCH, 3)
        if any(abs((place - offset) / PITCH - round((place - offset) / PITCH)) > 1e-3 for place in places):
            sys.exit(f"pins_from_def: the {edge} pins on {layer} are off one track grid")
        gap = min((b - a for a, b in zip(places, places[1:])), default=PITCH)
        gap = round(gap / PITCH) * PITCH
        # The last pin keeps its distance from the far corner only as far as
        # the track grid allows, since that distance is not a whole number
        # of tracks on a shorter edge
        low, high = places[0], new_length - (length - places[-1])
        high = offset + math.floor((high - offset) / PITCH + 1e-6) * PITCH
        wanted = [offset + round((place * new_length / length - offset) / PITCH) * PITCH for place in places]
        for index in range(len(wanted)):
            floor = low if index == 0 else wanted[index - 1] + gap
            wanted[index] = max(wanted[index], floor)
        for index in reversed(range(len(wanted))):
            ceiling = high if index == len(wanted) - 1 else wanted[index + 1] - gap
            wanted[index] = min(wanted[index], ceiling)
        if wanted[0] < low - 1e-6:
            sys.exit(f"pins_from_def: the {edge} pins on {layer} do not fit on the new edge")
        for place in wanted:
            if abs((place - offset) / PITCH - round((place - offset) / PITCH)) > 1e-3:
                sys.exit(f"pins_from_def: a {edge} pin on {layer} at {place:.3f} um is off the track grid")
        for pin, scaled in zip(members, wanted):
            x, y = pin[2]
            if edge == "east":
                x = new_width - (width - x)
            if edge == "north":
                y = new_height - (height - y)
            pin[2] = (x, scaled) if along else (scaled, y)
    note = f"\n# set on a die of {new_width:.3f} x {new_height:.3f} um"

print("# " + "=" * 77)
print(f"# {args.name}    Signal pins of {args.release}")
print("# " + "=" * 77)
print()
print(f"# Generated by scripts/pins_from_def.py from the final DEF of {args.release}")
print(f"# (sha256 {digest[:12]}), {len(pins)} pins{note}. Regenerate it with make")
print(f"# {args.target}, never by hand.")
for pin, layer, centre, size in pins:
    print(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{centre[0]:.3f} {centre[1]:.3f}}} "
          f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")
