# =============================================================================
# eco_picture.py    Picture of a metal-only ECO against its released layout
# =============================================================================

# Usage: eco_picture.py RELEASED.def ECO.def OUT.png LEF...
#
# Draws the die with its macros and keep-out, every spare cell, the spares
# that the ECO wires, the released cells whose pins it moves, and the wires
# of every net whose routing differs between the two DEFs. Prints the counts
# it drew, so that they can be held against the ECO's report.

import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_picture import add_layer, cell_box, label, read_lef  # noqa: E402

HEIGHT_PX = 560
PHYSICAL  = ("FILLER", "DECAP", "TAPCELL")
WIRE_LAYERS = {"M1": 0x9e9e9e, "M2": 0x4f8fd8, "M3": 0x3a9b48, "M4": 0xd9b526,
               "M5": 0xe07b24, "M6": 0x8c4fb0, "M7": 0xd1303a}

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def(path):
    design = {"cells": {}, "pins": {}, "routes": {}, "keepouts": []}
    component = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    section, net, text = None, None, []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section is None:
                if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "UNITS":
                    design["dbu"] = 1 / float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = db.Box(*map(int, re.findall(r"-?\d+", line)[:4]))
            elif section == "COMPONENTS":
                match = component.match(line.strip())
                if match:
                    name, master, x, y, orient = match.groups()
                    design["cells"][name] = (master, int(x), int(y), orient)
            elif section == "NETS":
                if words[0] == "-":
                    net, text = words[1], []
                    design["pins"][net] = []
                    design["routes"][net] = text
                if net is not None:
                    text.append(line.strip())
                    if line.rstrip().endswith(";"):
                        design["pins"][net] = re.findall(r"\( (\S+) (\S+) \)", " ".join(text).split("+")[0])
                        net = None
            elif section == "BLOCKAGES" and words[1:3] == ["PLACEMENT", "RECT"]:
                design["keepouts"].append(db.Box(*map(int, re.findall(r"-?\d+", line)[:4])))
    for name, lines in design["routes"].items():
        joined = " ".join(lines)
        design["routes"][name] = joined[joined.find("+ ROUTED"):] if "+ ROUTED" in joined else ""
    return design


# Segments of a routed net: each 'LAYER ( x y ) ( x y )' run, '*' repeating
# the coordinate before it; vias and patches are left out
def segments(route):
    result = []
    for part in re.split(r"\+ ROUTED|NEW", route):
        words = part.replace(";", " ").split()
        if not words or words[0] not in WIRE_LAYERS:
            continue
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
        last = None
        for x, y in points:
            x = int(x) if x != "*" else last[0]
            y = int(y) if y != "*" else last[1]
            if last is not None and (x, y) != last:
                result.append((words[0], last, (x, y)))
            last = (x, y)
    return result

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

def main():
    released_path, eco_path, png_path, *lef_paths = sys.argv[1:]
    sizes, blocks = read_lef(lef_paths)
    released, eco = read_def(released_path), read_def(eco_path)
    dbu, die = eco["dbu"], eco["die"]
    um = round(1 / dbu)

    rerouted = sorted(net for net, route in eco["routes"].items()
                      if released["routes"].get(net) != route)
    # Connections of each released cell before and after, by pin
    def pins_of(design):
        table = defaultdict(set)
        for net, pins in design["pins"].items():
            for inst, pin in pins:
                if inst != "PIN":
                    table[inst].add((pin, net))
        return table
    before, after = pins_of(released), pins_of(eco)
    changed = {name for name in eco["cells"] if before.get(name) != after.get(name)}
    spares = {name for name in eco["cells"] if name.startswith("spare_")}
    used_spares = {name for name in changed if name.startswith("spare_") and not name.endswith("_tie")}
    # Spare flops that the ECO renames appear as new names at a spare's place
    renamed = {name for name in eco["cells"] if name not in released["cells"]}
    moved_pins = changed - spares - renamed

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.show_layout(layout, False)
    core   = add_layer(view, layout, 0xf7f7f7)
    macro  = add_layer(view, layout, 0xe6e6e6, frame=0x606060, width=1)
    keep   = add_layer(view, layout, 0x606060, pattern=5, width=1)
    wires  = {name: add_layer(view, layout, rgb) for name, rgb in WIRE_LAYERS.items()}
    free   = add_layer(view, layout, 0xbdbdbd)
    gates  = add_layer(view, layout, 0x3b6fb6, frame=0x1d3b66, width=1)
    used   = add_layer(view, layout, 0x101010, frame=0x101010, width=1)
    frame_layer = add_layer(view, layout, 0x202020, pattern=1, width=2)

    top.shapes(core).insert(die)
    top.shapes(frame_layer).insert(die)
    for box in eco["keepouts"]:
        top.shapes(keep).insert(box)

    # Cells grow to at least 1.2 um so that single spares show at this scale
    def marker(name, cell):
        box = cell_box(sizes, cell[0], cell[1], cell[2], cell[3], dbu)
        grow = max(0, (int(1.2 * um) - min(box.width(), box.height())) // 2)
        return box.enlarged(grow, grow)

    for name, cell in eco["cells"].items():
        if cell[0].startswith(PHYSICAL):
            continue
        if cell[0] in blocks:
            top.shapes(macro).insert(cell_box(sizes, *cell, dbu))
        elif name in used_spares or name in renamed:
            top.shapes(used).insert(marker(name, cell))
        elif name in moved_pins:
            top.shapes(gates).insert(marker(name, cell))
        elif name in spares:
            top.shapes(free).insert(marker(name, cell))

    lengths = defaultdict(float)
    for net in rerouted:
        for layer, (x0, y0), (x1, y1) in segments(eco["routes"][net]):
            half = round(0.3 * um)
            box = db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            top.shapes(wires[layer]).insert(box)
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) * dbu

    # The frame holds what the ECO touched, with a margin, and the legend
    region = db.Box()
    for layer in [used, gates] + list(wires.values()):
        region += top.bbox_per_layer(layer)
    region = region.enlarged(10 * um, 10 * um) & die.enlarged(2 * um, 2 * um)

    # The legend stands on white paper east of the region, drawn over all
    entries = [("spare, free", 0xbdbdbd), ("spare, used by the ECO", 0x101010),
               ("released gate, pins moved", 0x3b6fb6), ("macro", 0xe6e6e6)]
    entries += [(f"{name}, rerouted nets", WIRE_LAYERS[name]) for name in WIRE_LAYERS
                if lengths[name] > 0]
    size = region.height() / 40
    left = region.right + size
    paper = add_layer(view, layout, 0xffffff, frame=0xffffff)
    top.shapes(paper).insert(db.Box(region.right, region.bottom, round(region.right + 27 * size), region.top))
    swatches = {rgb: add_layer(view, layout, rgb, frame=0x606060) for _, rgb in entries}
    legend = add_layer(view, layout, 0x202020)
    for row, (text, rgb) in enumerate(entries):
        y = region.top - 1.5 * size - row * 2 * size
        top.shapes(swatches[rgb]).insert(db.Box(round(left), round(y - size / 2), round(left + size), round(y + size / 2)))
        label(top.shapes(legend), text, left + 1.6 * size, y, round(size), halign=0)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    frame = db.DBox(region.left * dbu, region.bottom * dbu, (region.right + 27 * size) * dbu, region.top * dbu)
    width = round(HEIGHT_PX * frame.width() / frame.height())
    view.save_image_with_options(png_path, width, HEIGHT_PX, 0, 3, 0, frame, False)

    total = sum(1 for name in released["cells"] if name.startswith("spare_") and not name.endswith("_tie"))
    print(f"eco_picture: spares {total}, "
          f"used {len(used_spares) + len(renamed)} ({len(renamed)} renamed registers)")
    print(f"eco_picture: released cells with moved pins {len(moved_pins)}")
    print(f"eco_picture: nets whose routing differs {len(rerouted)}")
    for layer in WIRE_LAYERS:
        if lengths[layer] > 0:
            print(f"eco_picture: wire of those nets on {layer} {lengths[layer]:9.2f} um")
    print(f"{png_path}: {width} x {HEIGHT_PX} px")


if __name__ == "__main__":
    main()
