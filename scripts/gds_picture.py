#!/usr/bin/env python3
"""Layout picture"""

import argparse
import sys

import klayout.lay as lay

# Metal layers of the ASAP7 GDS map, drawn bottom up
METAL_COLORS = {
    "M2": (20, 0x203878),
    "M3": (30, 0x1F6A3A),
    "M4": (40, 0x7A6A10),
    "M5": (50, 0x8A3A10),
    "M6": (60, 0x8A2A8A),
    "M7": (70, 0x30B0B0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # Load the layout with cell frames and texts hidden
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(args.gds, 0)
    layout = view.cellview(0).layout()
    if layout.top_cell() is None:
        sys.exit(f"gds_picture: no top cell in {args.gds}")

    # Show the signal and strap metals, each in one solid color
    view.clear_layers()
    for name, (number, color) in METAL_COLORS.items():
        props = lay.LayerProperties()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)

    # Draw the whole hierarchy at the die's aspect
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: {args.png}, {args.width} x {height}, metals M2 to M7 of {layout.top_cell().name}")


if __name__ == "__main__":
    main()
