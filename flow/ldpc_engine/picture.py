#!/usr/bin/env python3
"""Picture of a routed layout from its GDS."""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="layout to draw")
    parser.add_argument("--lyp", required=True, help="KLayout layer properties")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--show", default="20,30,40,50,60", help="GDS layer numbers drawn (M2 to M6)")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    # Draw the routing layers alone, in the kit's colours and filled solid, so
    # that wires narrower than a pixel show and cell layers cover nothing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    shown = {int(layer) for layer in args.show.split(",") if layer}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        properties.visible = properties.source_layer in shown
        properties.dither_pattern = 0
        view.set_layer_properties(layers, properties)
        layers.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, args.width, args.width)
    print(f"picture: wrote {args.out}")


if __name__ == "__main__":
    main()
