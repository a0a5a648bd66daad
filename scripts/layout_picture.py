# =============================================================================
# layout_picture.py    Picture of the final GDS for the README
# =============================================================================
"""Renders the final GDS with the kit's layer colours, showing the signal
metals M2 to M7 only: the power-only layers M8 and M9 and the cell outlines
would hide the wiring.
Usage: python layout_picture.py GDS LYP PNG WIDTH HEIGHT"""

import sys

import klayout.lay as lay

SHOWN = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}


def main():
    gds, lyp, png, width, height = sys.argv[1:6]
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current()
        props.visible = (props.source_layer, props.source_datatype) in SHOWN
        view.set_layer_properties(layers, props)
        layers.next()
    view.zoom_fit()
    view.save_image(png, int(width), int(height))


if __name__ == "__main__":
    main()
