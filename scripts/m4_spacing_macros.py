#!/usr/bin/env python3
# M4 spacing inside SRAM abstracts

import argparse
import os
import sys
import time

import klayout.db as db

# Growth of each LEF pin and rail rectangle before a shape must fit inside it.
# It stays below the 24 nm between a signal pin and a rail, so a grown pin
# never reaches a rail and a shape between them is never taken as either.
ABSTRACT_TOLERANCE = 0.012

# Distance of a measured edge from a shape's boundary
BOUNDARY_TOLERANCE = 0.001

# DEF orientations as KLayout rotations and mirrors
ORIENTATIONS = {
    "N": db.DTrans.R0,
    "W": db.DTrans.R90,
    "S": db.DTrans.R180,
    "E": db.DTrans.R270,
    "FN": db.DTrans.M90,
    "FS": db.DTrans.M0,
    "FW": db.DTrans.M45,
    "FE": db.DTrans.M135,
}

START = time.time()
LEVEL = "?"


class CheckError(Exception):
    pass


def report(message):
    print(f"m4_spacing_macros {LEVEL}: [{time.time() - START:6.1f} s] {message}", flush=True)


def finish(passed, message):
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} m4_spacing_macros {LEVEL}: {message}", flush=True)
    sys.exit(0 if passed else 1)


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        raise CheckError(f"bad command line: {message}")


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise CheckError(f"cannot read the {what} {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"the {what} {path} is empty")
    return path


def read_lef_macro(path, macro, layer_name):
    """Return the macro's size and its pin and rail rectangles on one layer."""
    size = None
    origin = (0.0, 0.0)
    rectangles = []
    inside = False
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and layer == layer_name:
                left, bottom, right, top = (float(value) for value in words[1:5])
                rectangles.append((pin, db.DBox(left + origin[0], bottom + origin[1], right + origin[0], top + origin[1])))
    if size is None:
        raise CheckError(f"{path} has no macro {macro} with a SIZE")
    if not rectangles:
        raise CheckError(f"{path} gives {macro} no pin or rail rectangle on {layer_name}")
    return db.DBox(0, 0, size[0], size[1]), rectangles


def read_def(path, masters):
    """Return the design name, die box and placed components of the given masters."""
    design = None
    units = None
    die = None
    components = []
    section = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "COMPONENTS":
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-" and statement[2] in masters:
                components.append(parse_component(path, statement))
            statement = []
    if design is None or units is None or die is None:
        raise CheckError(f"{path} lacks DESIGN, UNITS or DIEAREA")
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    box = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    placed = [(name, master, x / units, y / units, orient) for name, master, x, y, orient in components]
    return design, box, placed


def parse_component(path, words):
    name = words[1].replace("\\", "")
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            if orient not in ORIENTATIONS:
                raise CheckError(f"{path}: {name} has an unknown orientation {orient}")
            return name, words[2], x, y, orient
    raise CheckError(f"{path}: {name} ({words[2]}) is not placed")


def placement(box, x, y, orient):
    """Return the transformation that places a cell of this box as DEF places it."""
    turn = db.DTrans(ORIENTATIONS[orient])
    turned = turn * box
    return db.DTrans(db.DVector(x - turned.left, y - turned.bottom)) * turn


class Sram:
    def __init__(self, name, orient, transformation, footprint, rectangles):
        self.name = name
        self.orient = orient
        self.footprint = transformation * footprint
        self.rectangles = [(pin, transformation * box) for pin, box in rectangles]
        self.accepted = 0


def collect_srams(arguments, footprint, rectangles):
    """Place every SRAM of the level and of its partition instances in die coordinates."""
    masters = {arguments.macro, arguments.partition_master}
    design, die_box, components = read_def(arguments.level_def, masters)
    level_srams = [component for component in components if component[1] == arguments.macro]
    partitions = [component for component in components if component[1] == arguments.partition_master]
    srams = [Sram(name, orient, placement(footprint, x, y, orient), footprint, rectangles)
             for name, _, x, y, orient in level_srams]
    report(f"{arguments.level_def}: {design}, {len(level_srams)} {arguments.macro} and "
           f"{len(partitions)} {arguments.partition_master} placed")

    # Place the partitions' SRAMs through each partition's own placement
    partition_boxes = []
    if partitions and not arguments.partition_def:
        raise CheckError(f"{arguments.level_def} places {arguments.partition_master}; give --partition-def")
    if arguments.partition_def:
        part_design, part_box, part_srams = read_def(arguments.partition_def, {arguments.macro})
        report(f"{arguments.partition_def}: {part_design}, {len(part_srams)} {arguments.macro} placed")
        if part_design != arguments.partition_master:
            raise CheckError(f"{arguments.partition_def} holds {part_design}, not {arguments.partition_master}")
        if not partitions:
            raise CheckError(f"{arguments.level_def} places no {arguments.partition_master}")
        if not part_srams:
            raise CheckError(f"{arguments.partition_def} places no {arguments.macro}")
        for name, _, x, y, orient in partitions:
            outer = placement(part_box, x, y, orient)
            partition_boxes.append((name, outer, outer * part_box))
            report(f"{name}: {orient} at ({x:.3f}, {y:.3f}), box {outer * part_box}")
            for sram_name, _, sram_x, sram_y, sram_orient in part_srams:
                inner = placement(footprint, sram_x, sram_y, sram_orient)
                srams.append(Sram(f"{name}/{sram_name}", f"{orient} {sram_orient}", outer * inner, footprint, rectangles))

    if not srams:
        raise CheckError(f"no {arguments.macro} instance found in {arguments.level_def}")
    for sram in srams:
        if not sram.footprint.inside(die_box):
            raise CheckError(f"{sram.name} at {sram.footprint} lies outside the die {die_box}")
    return design, srams, partition_boxes


def read_m4(path, layer, datatype):
    """Load one layer of the GDS and return its top cell and flat region."""
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    layer_map.map(db.LayerInfo(layer, datatype), 0)
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    index = layout.find_layer(db.LayerInfo(layer, datatype))
    if index is None:
        raise CheckError(f"{path} has no shapes on {layer}/{datatype}")
    region = db.Region(tops[0].begin_shapes_rec(index))
    return layout, tops[0], region


def edge_inside(edge, box):
    return box.contains(edge.p1) and box.contains(edge.p2)


def describe(edge_pair, dbu, partition_boxes):
    box = edge_pair.bbox().to_dtype(dbu)
    where = ""
    for name, outer, part_box in partition_boxes:
        if part_box.contains(box.center()):
            local = outer.inverted() * box.center()
            where = f" in {name} at local ({local.x:.3f}, {local.y:.3f})"
    return f"box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}){where}"


def main():
    global LEVEL
    parser = Arguments(prog="m4_spacing_macros.py")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="level_def", required=True)
    parser.add_argument("--partition-def")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer", default="40/0")
    parser.add_argument("--lef-layer", default="M4")
    parser.add_argument("--space", type=float, default=0.040)
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--partition-master", default="hhd_part")
    parser.add_argument("--level")
    arguments = parser.parse_args()
    LEVEL = arguments.level or os.path.splitext(os.path.basename(arguments.level_def))[0]
    layer, datatype = (int(value) for value in arguments.layer.split("/"))

    # Check the inputs
    for path, what in ((arguments.gds, "GDS"), (arguments.level_def, "DEF"), (arguments.lef, "LEF")):
        readable(path, what)
    if arguments.partition_def:
        readable(arguments.partition_def, "partition DEF")

    # Read the SRAM abstract
    footprint, rectangles = read_lef_macro(arguments.lef, arguments.macro, arguments.lef_layer)
    report(f"{arguments.lef}: {arguments.macro} {footprint.width():.3f} x {footprint.height():.3f} um, "
           f"{len(rectangles)} pin and rail rectangles on {arguments.lef_layer}")

    # Place the SRAMs
    design, srams, partition_boxes = collect_srams(arguments, footprint, rectangles)
    report(f"{len(srams)} {arguments.macro} footprints in die coordinates")

    # Flatten M4
    report(f"reading {arguments.gds} layer {layer}/{datatype}")
    layout, top, m4 = read_m4(arguments.gds, layer, datatype)
    dbu = layout.dbu
    if top.name != design:
        raise CheckError(f"the GDS top cell {top.name} is not the DEF's design {design}")
    if m4.is_empty():
        raise CheckError(f"no shapes on {layer}/{datatype} in {arguments.gds}")
    report(f"top cell {top.name}, {m4.count()} M4 shapes flat, dbu {dbu}")

    # Measure horizontal spacings
    limit = int(round(arguments.space / dbu))
    pairs = m4.space_check(limit, False, db.Metrics.Projection)
    vertical = [pair for pair in pairs.each() if pair.first.dx() == 0 or pair.second.dx() == 0]
    report(f"{pairs.count()} spacing pairs under {arguments.space * 1000:.0f} nm, {len(vertical)} of them between vertical edges")

    # Clip M4 to the SRAM footprints
    footprints = db.Region()
    for sram in srams:
        footprints.insert(sram.footprint.to_itype(dbu))
    inside = m4 & footprints
    report(f"{inside.count()} M4 shapes inside SRAM footprints")

    # Match each pair to one SRAM
    margin = int(round(BOUNDARY_TOLERANCE / dbu))
    allowed = {}
    failures = []
    for pair in vertical:
        gap = pair.distance() * dbu * 1000
        owner = None
        for sram in srams:
            box = sram.footprint.to_itype(dbu)
            if edge_inside(pair.first, box) and edge_inside(pair.second, box):
                owner = sram
                break
        if owner is None:
            failures.append(f"gap {gap:.1f} nm {describe(pair, dbu, partition_boxes)}: not inside one SRAM footprint")
            continue

        # Build the SRAM's abstract shapes once
        if owner.name not in allowed:
            clipped = (inside & db.Region(owner.footprint.to_itype(dbu))).merged()
            grown = [box.enlarged(ABSTRACT_TOLERANCE, ABSTRACT_TOLERANCE).to_itype(dbu) for _, box in owner.rectangles]
            shapes = db.Region()
            foreign = 0
            for polygon in clipped.each():
                if any(polygon.bbox().inside(box) for box in grown):
                    shapes.insert(polygon)
                else:
                    foreign += 1
            allowed[owner.name] = shapes.edges().extended(margin, margin, margin, margin, False)
            report(f"{owner.name} ({owner.orient}): {shapes.count()} M4 shapes within its pins and rails, {foreign} outside them")

        # Hold both edges to the abstract's shapes
        band = allowed[owner.name]
        loose = [edge for edge in (pair.first, pair.second) if not db.Edges([edge]).outside_part(band).is_empty()]
        if loose:
            where = ", ".join(f"edge x {edge.p1.x * dbu:.3f} y {min(edge.p1.y, edge.p2.y) * dbu:.3f}..{max(edge.p1.y, edge.p2.y) * dbu:.3f}"
                              for edge in loose)
            failures.append(f"gap {gap:.1f} nm {describe(pair, dbu, partition_boxes)}: {where} not on a shape of "
                            f"{owner.name}'s pins or rails")
            continue
        owner.accepted += 1

    # Report the outcome
    for sram in srams:
        if sram.accepted:
            report(f"accepted {sram.accepted} pairs inside {sram.name}")
    for failure in failures:
        report(f"FAULT {failure}")
    if failures:
        finish(False, f"{len(failures)} of {len(vertical)} pairs under {arguments.space * 1000:.0f} nm lie outside SRAM abstracts")
    finish(True, f"{len(vertical)} pairs under {arguments.space * 1000:.0f} nm, all inside SRAM abstracts")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        finish(False, str(error))
    except SystemExit:
        raise
    except Exception as error:
        finish(False, f"{type(error).__name__}: {error}")
