# =============================================================================
# layout_picture.py    Picture of the final layout by unit
# =============================================================================

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# -----------------------------------------------------------------------------
# Units and colours
# -----------------------------------------------------------------------------

# The unpacker is instantiated in u_rx_link but drawn with the receive path,
# so the longest prefix wins.
UNITS = [
    ("transmit path",     0x3b6fb6, ["u_tx_ingress", "u_tx_arb", "u_tx_pack", "u_txq"]),
    ("receive path",      0xe07b24, ["u_rx_link.u_unpack", "u_rxb", "u_rx_egress"]),
    ("ordering table",    0x3a9b48, ["u_hot"]),
    ("link and CRC",      0x8c4fb0, ["u_tx_link", "u_rx_link", "u_crd_xfer"]),
    ("APB registers",     0xd9b526, ["u_apb"]),
    ("spare cells",       0x101010, ["spare_"]),
    ("clocks and resets", 0xd1303a, ["u_clkgen", "u_rstgen", "clkbuf_"]),
]
CLOCKS   = len(UNITS) - 1
ADDED    = len(UNITS)
PREFIXES = sorted(((prefix if prefix.endswith("_") else prefix + ".", unit)
                   for unit, (_, _, prefixes) in enumerate(UNITS) for prefix in prefixes),
                  key=lambda item: -len(item[0]))

PHYSICAL   = ("FILLER", "DECAP", "TAPCELL")
MAX_FANOUT = 32
SIDES      = [("PHY", "phy_"), ("fabric", "fab_"), ("APB", "apb_")]

HEIGHT_PX  = 400
SANS_FONT  = 2

# -----------------------------------------------------------------------------
# LEF and DEF
# -----------------------------------------------------------------------------

def read_lef(paths):
    sizes, blocks = {}, set()
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size[1]), float(size[2]))
            if "CLASS BLOCK" in body:
                blocks.add(name)
    return sizes, blocks


def read_def(path):
    design = {"cells": {}, "nets": [], "pins": [], "keepouts": []}
    component = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section is None:
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section, connections = words[0], False
                elif words[0] == "UNITS":
                    design["dbu"] = 1 / float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = db.Box(*map(int, re.findall(r"-?\d+", line)[:4]))

            elif section == "COMPONENTS":
                match = component.match(line.strip())
                if match:
                    name, master, x, y, orient = match.groups()
                    design["cells"][name.replace("\\", "")] = (master, int(x), int(y), orient)

            # Connections come before the first '+', the routes after it
            elif section == "NETS":
                if words[0] == "-":
                    design["nets"].append([])
                    words, connections = words[2:], True
                for index, word in enumerate(words if connections else []):
                    if word in ("+", ";"):
                        connections = False
                        break
                    if word == "(" and words[index + 1] != "PIN":
                        design["nets"][-1].append(words[index + 1].replace("\\", ""))

            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                elif "PLACED" in words or "FIXED" in words:
                    design["pins"].append((pin, int(words[3]), int(words[4])))

            # The keep-out is the one hard placement blockage
            elif section == "BLOCKAGES" and words[1:3] == ["PLACEMENT", "RECT"]:
                design["keepouts"].append(db.Box(*map(int, re.findall(r"-?\d+", line)[:4])))
    return design

# -----------------------------------------------------------------------------
# Unit of every cell
# -----------------------------------------------------------------------------

def unit_of(name):
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


# Synthesized logic has numbered names (_049005_), so each such cell takes the
# unit that most of its neighbours have, ring by ring outwards from the named
# flops and macros. Nets wider than MAX_FANOUT (clocks, resets, scan enable)
# would join unrelated units and are skipped.
def assign_units(cells, nets):
    known = {name: unit_of(name) for name in cells}
    known = {name: unit for name, unit in known.items() if unit is not None}
    nets = [net for net in nets if len(net) <= MAX_FANOUT]
    while True:
        votes = defaultdict(Counter)
        for net in nets:
            seen = [known[name] for name in net if name in known]
            for name in net if seen else []:
                if name not in known and name in cells:
                    votes[name].update(seen)
        if not votes:
            break
        for name, count in votes.items():
            known[name] = count.most_common(1)[0][0]

    # Flow buffers keep their own group, clock gates join the clocks
    groups, counts = {}, Counter()
    for name, (master, *_) in cells.items():
        if name.startswith("_"):
            unit, how = known.get(name), "by nets"
        else:
            unit, how = unit_of(name), "by name"
            unit = ADDED if unit is None else unit
        counts[unit, how] += 1
        groups[name] = CLOCKS if master.startswith("ICG") else unit
    return groups, counts

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

def cell_box(sizes, master, x, y, orient, dbu):
    width, height = (round(size / dbu) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def add_layer(view, layout, rgb, pattern=0, frame=None, width=1):
    index = layout.layer(layout.layers(), 0)
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color = 0xff000000 | rgb
    props.frame_color = 0xff000000 | (rgb if frame is None else frame)
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)
    return index


def label(shapes, text, x, y, size, vertical=False, halign=1):
    rotation = db.Trans.R90 if vertical else db.Trans.R0
    shape = db.Text(text, db.Trans(rotation, round(x), round(y)), size, SANS_FONT)
    shape.halign = halign
    shape.valign = 1
    shapes.insert(shape)


def main():
    def_path, png_path, *lef_paths = sys.argv[1:]
    sizes, blocks = read_lef(lef_paths)
    design = read_def(def_path)
    dbu, die = design["dbu"], design["die"]
    um = round(1 / dbu)

    cells = {name: cell for name, cell in design["cells"].items()
             if not cell[0].startswith(PHYSICAL)}
    groups, counts = assign_units(cells, design["nets"])

    # Layers, each drawn over the ones before it
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.show_layout(layout, False)
    legend_layer = add_layer(view, layout, 0x202020)
    core_layer   = add_layer(view, layout, 0xf4f4f4)
    unit_layers  = {ADDED: add_layer(view, layout, 0xbdbdbd)}
    for unit, (_, rgb, _) in enumerate(UNITS):
        unit_layers[unit] = add_layer(view, layout, rgb)
    macro_layer  = add_layer(view, layout, 0xe0e0e0, frame=0x202020, width=2)
    keep_layer   = add_layer(view, layout, 0x202020, pattern=5, width=2)
    die_layer    = add_layer(view, layout, 0x202020, pattern=1, width=2)
    texts        = top.shapes(add_layer(view, layout, 0x202020))

    # Die, keep-out and cells
    top.shapes(core_layer).insert(die)
    top.shapes(die_layer).insert(die)
    for box in design["keepouts"]:
        top.shapes(keep_layer).insert(box)
    for name, (master, x, y, orient) in cells.items():
        box = cell_box(sizes, master, x, y, orient, dbu)
        if master in blocks:
            top.shapes(macro_layer).insert(box)
            kind = "TX FIFO" if name.startswith("u_txq") else "RX buffer"
            label(texts, kind, box.center().x, box.center().y, 4 * um, vertical=True)
        elif groups[name] is not None:
            top.shapes(unit_layers[groups[name]]).insert(box)

    # Pin sides, at the mean position of each interface's pins
    for text, prefix in SIDES:
        spots = [(x, y) for pin, x, y in design["pins"] if pin.startswith(prefix)]
        x = sum(spot[0] for spot in spots) / len(spots)
        y = sum(spot[1] for spot in spots) / len(spots)
        edges = {"west": x - die.left, "east": die.right - x,
                 "south": y - die.bottom, "north": die.top - y}
        edge = min(edges, key=edges.get)
        if edge in ("west", "east"):
            x = die.left - 4 * um if edge == "west" else die.right + 4 * um
        else:
            y = die.bottom - 4 * um if edge == "south" else die.top + 4 * um
        label(texts, text, x, y, 5 * um, vertical=edge in ("west", "east"))

    # Legend east of the die. Every text gets a dot at its origin, so each one
    # starts under its swatch, which is drawn over it.
    entries = [(name, unit_layers[unit]) for unit, (name, _, _) in enumerate(UNITS)]
    entries += [("added buffers", unit_layers[ADDED]), ("macro", macro_layer),
                ("keep-out", keep_layer)]
    left = die.right + 10 * um
    for row, (text, layer) in enumerate(entries):
        y = die.top - 6 * um - row * 8 * um
        top.shapes(layer).insert(db.Box(left, y - 2.5 * um, left + 5 * um, y + 2.5 * um))
        label(top.shapes(legend_layer), "  " + text, left + 4 * um, y, 4 * um, halign=0)

    # Render, oversampled three times for smooth text
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    frame = db.DBox(die.left * dbu - 8, die.bottom * dbu - 4,
                    die.right * dbu + 75, die.top * dbu + 10)
    width = round(HEIGHT_PX * frame.width() / frame.height())
    view.save_image_with_options(png_path, width, HEIGHT_PX, 0, 3, 0, frame, False)

    # Cells per unit
    print(f"{'unit':20s} {'by name':>8s} {'by nets':>8s}")
    rows = [(unit, name) for unit, (name, _, _) in enumerate(UNITS)]
    rows += [(ADDED, "added buffers"), (None, "unassigned")]
    for unit, name in rows:
        print(f"{name:20s} {counts[unit, 'by name']:8d} {counts[unit, 'by nets']:8d}")
    print(f"{png_path}: {width} x {HEIGHT_PX} px")


if __name__ == "__main__":
    main()
