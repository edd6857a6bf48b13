#!/usr/bin/env python3
# M4 spacing cases around an SRAM

import os
import sys

import klayout.db as db

MACRO = "fakeregfile_128x64"
WIDTH = 8.36
HEIGHT = 33.6
M4 = (40, 0)

# Pin rdata_out[0] and the VSS rail beside it, from the kit's LEF
PIN_TOP = 0.072
PIN_BOTTOM = 0.048
PIN_RIGHT = 0.024
RAIL_LEFT = 0.048

# DEF orientations as KLayout transformations of a cell of the SRAM's size
PLACEMENTS = {
    "N": lambda x, y, w, h: db.DTrans(db.DTrans.R0, x, y),
    "FN": lambda x, y, w, h: db.DTrans(db.DTrans.M90, x + w, y),
    "FS": lambda x, y, w, h: db.DTrans(db.DTrans.M0, x, y + h),
}


def write_def(path, design, die, components):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {round(die[0] * 1000)} {round(die[1] * 1000)} ) ;",
        f"COMPONENTS {len(components)} ;",
    ]
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"m4_spacing_case: wrote {path}")


def access_cell(layout, layer):
    """Draw a pin-access wire and a rail via pad 29 nm apart, in SRAM coordinates."""
    cell = layout.create_cell("sram_access")
    cell.shapes(layer).insert(db.DBox(-2.0, PIN_BOTTOM, PIN_RIGHT, PIN_TOP))
    cell.shapes(layer).insert(db.DBox(PIN_RIGHT + 0.029, 0.036, PIN_RIGHT + 0.029 + 0.046, 0.060))
    return cell


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.00025
    return layout, layout.layer(*M4)


def bad_case(folder):
    # Place one SRAM in a small level
    layout, layer = new_layout()
    top = layout.create_cell("m4_spacing_bad")
    access = access_cell(layout, layer)
    x, y = 10.0, 2.0
    top.insert(db.DCellInstArray(access.cell_index(), PLACEMENTS["N"](x, y, WIDTH, HEIGHT)))

    # Draw a stray shape inside the footprint that is neither pin nor rail
    top.shapes(layer).insert(db.DBox(x - 2.0, y + 0.336, x + PIN_RIGHT, y + 0.360))
    top.shapes(layer).insert(db.DBox(x + PIN_RIGHT + 0.029, y + 0.336, x + 0.300, y + 0.360))

    # Draw a 29 nm gap away from any SRAM
    top.shapes(layer).insert(db.DBox(20.0, 30.0, 21.0, 30.024))
    top.shapes(layer).insert(db.DBox(21.029, 30.0, 22.0, 30.024))

    layout.write(os.path.join(folder, "m4_spacing_bad.gds"))
    write_def(os.path.join(folder, "m4_spacing_bad.def"), "m4_spacing_bad", (40.0, 40.0),
              [("u_sram", MACRO, x, y, "N")])
    print("m4_spacing_case: m4_spacing_bad holds 1 gap on the SRAM's pin and rail, 1 on a stray shape, 1 outside")


def good_case(folder):
    # Draw the partition with one SRAM
    layout, layer = new_layout()
    access = access_cell(layout, layer)
    part = layout.create_cell("m4_spacing_part")
    part_size = (30.0, 40.0)
    part_sram = (5.0, 2.0, "N")
    part.insert(db.DCellInstArray(access.cell_index(), PLACEMENTS["N"](part_sram[0], part_sram[1], WIDTH, HEIGHT)))
    write_def(os.path.join(folder, "m4_spacing_part.def"), "m4_spacing_part", part_size,
              [("u_sram", MACRO, *part_sram)])

    # Place it twice at the top, once mirrored, beside a top SRAM flipped south
    top = layout.create_cell("m4_spacing_good")
    components = [("u_part0", "m4_spacing_part", 2.0, 4.0, "N"), ("u_part1", "m4_spacing_part", 60.0, 4.0, "FN")]
    for _, _, x, y, orient in components:
        top.insert(db.DCellInstArray(part.cell_index(), PLACEMENTS[orient](x, y, *part_size)))
    components.append(("u_sram", MACRO, 40.0, 5.0, "FS"))
    top.insert(db.DCellInstArray(access.cell_index(), PLACEMENTS["FS"](40.0, 5.0, WIDTH, HEIGHT)))

    layout.write(os.path.join(folder, "m4_spacing_good.gds"))
    write_def(os.path.join(folder, "m4_spacing_good.def"), "m4_spacing_good", (100.0, 50.0), components)
    print("m4_spacing_case: m4_spacing_good holds 3 gaps, each on an SRAM's pin and rail (N, FN over N, FS)")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/checks/m4_spacing"
    os.makedirs(folder, exist_ok=True)
    bad_case(folder)
    good_case(folder)


if __name__ == "__main__":
    main()
