#!/usr/bin/env python3
"""M5 and M6 along the partition's spine"""

import argparse
import re
import statistics
import sys
from collections import defaultdict

WAY = re.compile(r"^g_way\\?\[(\d+)\\?\]\.")
BUFFER = re.compile(r"^(BUF|HB|INV)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"FAIL spine_layers: {message}")
    sys.exit(1)


def read_lef(path):
    """Layer directions and pitches, and macro sizes, in microns"""
    layers = {}
    sizes = {}
    layer = macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                layers.setdefault(layer, {})
            elif words[0] == "MACRO":
                macro = words[1]
                layer = None
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, macro):
                layer = macro = None
            elif layer and words[0] == "DIRECTION":
                layers[layer]["direction"] = words[1]
            elif layer and words[0] == "PITCH":
                layers[layer]["pitch"] = float(words[1])
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return layers, sizes


def route_segments(text, scale):
    """Layer and end points of each wire in a routed net's text, in microns"""
    segments = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        body = re.sub(r"RECT\s*\([^)]*\)", "", statement)
        points = []
        x = y = None
        for raw_x, raw_y in POINT.findall(body):
            x = x if raw_x == "*" else int(raw_x)
            y = y if raw_y == "*" else int(raw_y)
            points.append((x / scale, y / scale))
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
    return segments


def read_def(path):
    design = {"components": {}, "nets": {}, "special": [], "tracks": defaultdict(list)}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["scale"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = [value / design["scale"] for value in numbers]
            elif stripped.startswith("TRACKS"):
                words = stripped.split()
                design["tracks"][words[8]].append(
                    (words[1], int(words[2]) / design["scale"], int(words[4]), int(words[6]) / design["scale"]))
            elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS) \d+", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if placed:
                    design["components"][words[1]] = (words[2], int(placed.group(1)) / design["scale"],
                                                      int(placed.group(2)) / design["scale"], placed.group(3))
            elif section in ("NETS", "SPECIALNETS"):
                if stripped.startswith("- "):
                    current = [stripped]
                elif current is not None:
                    current.append(stripped)
                if current is not None and stripped.endswith(";"):
                    text = " ".join(current)
                    current = None
                    if section == "SPECIALNETS":
                        design["special"].append(text)
                    else:
                        name = text.split()[1]
                        head = text.split("+")[0]
                        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                        use = re.search(r"\+ USE (\w+)", text)
                        design["nets"][name] = {
                            "pins": pins,
                            "use": use.group(1) if use else "SIGNAL",
                            "segments": route_segments(text, design["scale"]),
                        }
    for key in ("scale", "die"):
        if key not in design:
            fail(f"{path} has no {key}")
    if not design["nets"]:
        fail(f"{path} has no routed nets")
    return design


def length_in_band(start, end, low, high):
    """Length of a horizontal or vertical wire between two heights"""
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        return abs(x2 - x1) if low <= y1 <= high else 0.0
    bottom, top = sorted((y1, y2))
    return max(0.0, min(top, high) - max(bottom, low)) + (abs(x2 - x1) if low <= y1 <= high else 0.0)


def spine_band(design, sizes):
    """The band between the south and north macro rows"""
    middle = (design["die"][1] + design["die"][3]) / 2
    south = []
    north = []
    for master, x, y, orientation in design["components"].values():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        (south if y + height / 2 < middle else north).append((y, y + height))
    if not south or not north:
        fail("no macro rows on both sides of the middle")
    return max(top for _, top in south), min(bottom for bottom, _ in north), len(south) + len(north)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="the global router's congestion markers")
    parser.add_argument("--router-summary", help="the router's own figures, printed as they stand")
    parser.add_argument("--layers", default="M5,M6")
    arguments = parser.parse_args()

    layers = {}
    sizes = {}
    for path in arguments.lef:
        more_layers, more_sizes = read_lef(path)
        for name, values in more_layers.items():
            layers.setdefault(name, {}).update(values)
        sizes.update(more_sizes)
    watched = arguments.layers.split(",")
    for layer in watched:
        if "direction" not in layers.get(layer, {}) or "pitch" not in layers.get(layer, {}):
            fail(f"no direction or pitch for {layer} in the LEF")

    print(f"spine_layers: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    low, high, macros = spine_band(design, sizes)
    width = die_x1 - die_x0
    print(f"spine: die {width:.3f} x {die_y1 - die_y0:.3f} um, {macros} macros")
    print(f"spine: band between the macro rows y = {low:.3f} to {high:.3f} um ({high - low:.3f} um tall)")

    # Classify the nets
    masters = {name: values[0] for name, values in design["components"].items()}

    def is_trunk(net):
        if net["use"] != "CLOCK":
            return False
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            if not BUFFER.match(masters.get(instance, "")) or pin not in ("A", "Y"):
                return False
        return True

    # Measure wire in the band by layer
    band = defaultdict(lambda: defaultdict(float))
    whole = defaultdict(lambda: defaultdict(float))
    for net in design["nets"].values():
        kind = "trunk" if is_trunk(net) else "clock" if net["use"] == "CLOCK" else "signal"
        for layer, start, end in net["segments"]:
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            whole[layer][kind] += length
            band[layer][kind] += length_in_band(start, end, low, high)

    # Measure the supply straps in the band
    straps = defaultdict(lambda: [0, 0.0, set()])
    for text in design["special"]:
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
            layer, strap_width = match.group(1), int(match.group(2)) / design["scale"]
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            length = length_in_band((x1 / design["scale"], y1 / design["scale"]),
                                    (x2 / design["scale"], y2 / design["scale"]), low, high)
            if length > 0:
                straps[layer][0] += 1
                straps[layer][1] += length
                straps[layer][2].add(strap_width)

    print("\nWire in the band by layer (um); capacity is the layer's tracks across the band")
    print(f"{'layer':6} {'dir':4} {'signal':>10} {'clock':>9} {'trunk':>9} {'total':>10} {'capacity':>10} {'used':>6}"
          f" {'straps':>7} {'strap um':>9}")
    for layer in sorted(set(band) | set(watched), key=lambda name: (len(name), name)):
        if not layer.startswith("M"):
            continue
        values = band[layer]
        total = sum(values.values())
        direction = layers.get(layer, {}).get("direction", "?")
        pitch = layers.get(layer, {}).get("pitch")
        capacity = None
        if pitch and direction == "VERTICAL":
            capacity = width / pitch * (high - low)
        elif pitch and direction == "HORIZONTAL":
            capacity = (high - low) / pitch * width
        used = f"{100 * total / capacity:5.1f}%" if capacity else "    -"
        count, strap_length, strap_widths = straps.get(layer, (0, 0.0, set()))
        print(f"{layer:6} {direction[:4]:4} {values['signal']:10.1f} {values['clock']:9.1f} {values['trunk']:9.1f}"
              f" {total:10.1f} {capacity or 0:10.1f} {used:>6} {count:7d} {strap_length:9.1f}"
              + (f"  ({'/'.join(f'{value:.3f}' for value in sorted(strap_widths))} um wide)" if strap_widths else ""))

    print("\nClock trunk (clock nets joining only buffers and the clock pin), um")
    for layer in sorted(whole, key=lambda name: (len(name), name)):
        if whole[layer]["trunk"] > 0:
            print(f"  {layer}: {whole[layer]['trunk']:8.1f} on the die, {band[layer]['trunk']:8.1f} in the band")
    trunk_total = sum(whole[layer]["trunk"] for layer in whole)
    trunk_watched = sum(whole[layer]["trunk"] for layer in watched)
    if trunk_total == 0:
        fail("no clock trunk net found")
    print(f"  total {trunk_total:.1f} um, {100 * trunk_watched / trunk_total:.1f}% on {' and '.join(watched)}")

    # Compare each trunk net's wire with the half-perimeter of its cells
    detours = []
    for name, net in design["nets"].items():
        if not is_trunk(net):
            continue
        places = [design["components"][instance][1:3] for instance, _ in net["pins"] if instance in design["components"]]
        if len(places) < 2:
            continue
        span = (max(x for x, _ in places) - min(x for x, _ in places)) + (max(y for _, y in places) - min(y for _, y in places))
        routed = sum(abs(end[0] - start[0]) + abs(end[1] - start[1]) for _, start, end in net["segments"])
        if span > 5.0:
            detours.append((routed / span, routed, span, name))
    detours.sort()
    if detours:
        print(f"  detour of {len(detours)} trunk nets spanning over 5 um: median {statistics.median(d[0] for d in detours):.2f},"
              f" worst {detours[-1][0]:.2f} ({detours[-1][3]}, {detours[-1][1]:.1f} um routed over {detours[-1][2]:.1f} um)")
    for name in ("clock_root_clock", "clock_feed_clock", "clock_feed_west_clock", "clock_spine_clock"):
        net = design["nets"].get(name)
        if net:
            lengths = defaultdict(float)
            for layer, start, end in net["segments"]:
                lengths[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
            print(f"  {name}: " + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items())) + " um")

    # Join nets through repair buffers that belong to no way, so that each
    # connection runs from its driver to its loads. Scan, scan enable, clock
    # and supply pins are left out, since they are not the way-to-way buses.
    parent = {}

    def find(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    by_buffer = defaultdict(list)
    for name, net in design["nets"].items():
        if net["use"] != "SIGNAL":
            continue
        find(name)
        for instance, pin in net["pins"]:
            if instance != "PIN" and not WAY.match(instance) and BUFFER.match(masters.get(instance, "")):
                by_buffer[instance].append(name)
    for nets in by_buffer.values():
        for other in nets[1:]:
            parent[find(other)] = find(nets[0])
    groups = defaultdict(list)
    for name in parent:
        groups[find(name)].append(name)

    pairs = defaultdict(list)
    broadcast = 0
    for nets in groups.values():
        ways = set()
        places = []
        for name in nets:
            for instance, pin in design["nets"][name]["pins"]:
                if pin in ("SI", "SE", "CLK") or instance == "PIN":
                    continue
                match = WAY.match(instance)
                if match:
                    ways.add(int(match.group(1)))
                    component = design["components"].get(instance)
                    if component:
                        places.append(component[1:3])
        if len(ways) < 2:
            continue
        if len(ways) > 2 or max(ways) - min(ways) != 1:
            broadcast += 1
            continue
        layer_length = defaultdict(float)
        for name in nets:
            for layer, start, end in design["nets"][name]["segments"]:
                layer_length[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
        routed = sum(layer_length.values())
        span = (max(x for x, _ in places) - min(x for x, _ in places)) + (max(y for _, y in places) - min(y for _, y in places))
        pairs[(min(ways), max(ways))].append((routed, span, layer_length, len(nets) - 1))

    if not pairs:
        fail("no connection between neighbouring ways found")
    print("\nConnections between neighbouring ways (the candidate buses and any other way-to-way signal)")
    print(f"{'ways':6} {'nets':>5} {'mean um':>8} {'max um':>8} {'total um':>9} {'M5 %':>6} {'M6 %':>6} {'lower %':>8}"
          f" {'stages':>7} {'detour':>7} {'worst':>6}")
    for (first, second), items in sorted(pairs.items()):
        lengths = [item[0] for item in items]
        total = sum(lengths)
        by_layer = defaultdict(float)
        for item in items:
            for layer, length in item[2].items():
                by_layer[layer] += length
        share = {layer: 100 * by_layer.get(layer, 0.0) / total if total else 0.0 for layer in watched}
        lower = 100 - sum(share.values())
        detours = [item[0] / item[1] for item in items if item[1] > 1.0]
        stages = statistics.mean(item[3] + 1 for item in items)
        print(f"{first}-{second:<4} {len(items):5d} {statistics.mean(lengths):8.1f} {max(lengths):8.1f} {total:9.1f}"
              f" {share.get('M5', 0):6.1f} {share.get('M6', 0):6.1f} {lower:8.1f} {stages:7.1f}"
              f" {statistics.median(detours) if detours else 0:7.2f} {max(detours) if detours else 0:6.2f}")
    print("  stages: mean number of nets a connection, joined through inverters and buffers")
    print("  detour: routed length over the half-perimeter of the way cells that it joins, median and worst")
    print(f"  {broadcast} further connections reach more than two ways or ways apart (broadcasts, not counted)")

    # Count the global router's congestion markers in the band
    if arguments.congestion:
        markers = inside = 0
        with open(arguments.congestion) as stream:
            for line in stream:
                box = re.search(r"bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)", line)
                if box:
                    markers += 1
                    y1, y2 = float(box.group(2)), float(box.group(4))
                    if y2 >= low and y1 <= high:
                        inside += 1
        print(f"\nGlobal routing congestion markers: {markers} on the die, {inside} in the band ({arguments.congestion})")

    if arguments.router_summary:
        print("\nThe router's own figures")
        with open(arguments.router_summary) as stream:
            text = stream.read().rstrip()
        if not text:
            fail(f"{arguments.router_summary} is empty")
        print(text)
    print("PASS spine_layers")


if __name__ == "__main__":
    main()
