# =============================================================================
# congestion_picture.py    Heat map of global-route overflow
# =============================================================================

import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_picture import add_layer, label  # noqa: E402

HEIGHT_PX = 640
DBU       = 0.001
HEAT      = [(1, "1 track", 0xf2c12e), (2, "2 tracks", 0xe07b24), (3, "3 or more", 0xc0392b)]
REGIONS   = {"pin_strip": 0xbcd4ee, "keepout": 0xf3d3c4, "corridor": 0xd7c4e6, "channel": 0xd8ecd2}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

def box(values):
    x0, y0, x1, y1 = (round(float(value) / DBU) for value in values)
    return db.Box(x0, y0, x1, y1)


def read_map(path):
    floorplan = defaultdict(list)
    overflow = defaultdict(int)
    with open(path) as map_file:
        for line in map_file:
            words = line.split()
            if words[0] == "overflow":
                overflow[tuple(words[2:6])] += int(words[6])
            elif words[0] == "region":
                floorplan["region " + words[1]].append(box(words[2:6]))
            else:
                floorplan[words[0]].append(box(words[1:5]))
    return floorplan, overflow

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

def main():
    map_path, png_path = sys.argv[1:3]
    title = sys.argv[3] if len(sys.argv) > 3 else ""
    floorplan, overflow = read_map(map_path)
    if not floorplan["die"]:
        sys.exit(f"congestion_picture: no die in {map_path}")
    die = floorplan["die"][0]
    um = round(1 / DBU)

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("congestion")
    view = lay.LayoutView()
    view.show_layout(layout, False)

    paper = add_layer(view, layout, 0xfbfbfb, frame=0x202020, width=2)
    top.shapes(paper).insert(die)
    for name, rgb in REGIONS.items():
        layer = add_layer(view, layout, rgb, frame=rgb)
        for shape in floorplan["region " + name]:
            top.shapes(layer).insert(shape & die)
    macro = add_layer(view, layout, 0xe6e6e6, frame=0x606060, width=1)
    for shape in floorplan["macro"]:
        top.shapes(macro).insert(shape)
    keepout = add_layer(view, layout, 0x606060, pattern=5, width=1)
    for shape in floorplan["keepout"]:
        top.shapes(keepout).insert(shape)
    corridor = add_layer(view, layout, 0x8c4fb0, pattern=5, width=1)
    for shape in floorplan["corridor"]:
        top.shapes(corridor).insert(shape)

    # A gcell is 0.57 um, so each is drawn at least 1.4 um wide to show
    heat = {level: add_layer(view, layout, rgb, frame=rgb) for level, _, rgb in HEAT}
    tracks = 0
    for corners, count in overflow.items():
        shape = box(corners)
        grow = max(0, (round(1.4 * um) - shape.width()) // 2)
        top.shapes(heat[min(count, 3)]).insert(shape.enlarged(grow, grow))
        tracks += count

    # Legend on paper east of the die
    size = die.height() / 45
    left = die.right + size
    legend = add_layer(view, layout, 0x202020)
    entries = [(text, rgb) for _, text, rgb in HEAT] + [
        ("macro", 0xe6e6e6), ("keep-out", 0x606060), ("corridor", 0x8c4fb0),
        ("macro pin-edge strip", REGIONS["pin_strip"]), ("keep-out ring", REGIONS["keepout"]),
        ("channel", REGIONS["channel"])]
    swatches = {rgb: add_layer(view, layout, rgb, frame=0x606060) for _, rgb in entries}
    if title:
        label(top.shapes(legend), title, left, die.top - size, round(size), halign=0)
    for row, (text, rgb) in enumerate(entries):
        y = die.top - 3 * size - row * 2 * size
        top.shapes(swatches[rgb]).insert(db.Box(round(left), round(y - size / 2), round(left + size), round(y + size / 2)))
        label(top.shapes(legend), text, left + 1.6 * size, y, round(size), halign=0)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    frame = db.DBox(die.left * DBU - 2, die.bottom * DBU - 2, (die.right + 22 * size) * DBU, die.top * DBU + 2)
    width = round(HEIGHT_PX * frame.width() / frame.height())
    view.save_image_with_options(png_path, width, HEIGHT_PX, 0, 3, 0, frame, False)
    print(f"congestion_picture: {len(overflow)} gcells over capacity, {tracks} tracks, {png_path}")


if __name__ == "__main__":
    main()
