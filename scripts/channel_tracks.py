#!/usr/bin/env python3
"""Routing tracks of the slice's SRAM channel: how many there are, how many the supply takes, how many signals use."""

import argparse
import re
import sys

import numpy

from netlist import fail, read_lefs

ORIENT_TURNED = ("E", "W", "FE", "FW")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_tech(path):
    """Direction, least width and spacing table of each routing layer."""
    layers = {}
    layer = None
    table = False
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = {"name": words[1], "spacing": [], "routing": False}
            table = False
        elif layer is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
            if layer["routing"]:
                layers[layer["name"]] = layer
            layer = None
        elif words[:2] == ["TYPE", "ROUTING"]:
            layer["routing"] = True
        elif words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif words[0] == "WIDTH" and not table and "width" not in layer:
            layer["width"] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 3 and words[2] == ";" and not layer["spacing"]:
            layer["spacing"] = [(0.0, float(words[1]))]
        elif words == ["SPACINGTABLE"] and layer["routing"]:
            table = True
            layer["spacing"] = []
        elif table and words[0] == "WIDTH":
            # The last column holds the longest parallel run, which is what a strap beside a track has.
            numbers = [float(word) for word in re.findall(r"\d+\.?\d*", " ".join(words[1:]))]
            if len(numbers) < 2:
                fail(f"{path}: unreadable spacing table row of {layer['name']}: {line.strip()}")
            layer["spacing"].append((numbers[0], numbers[-1]))
            if ";" in line:
                table = False
    for name, layer in layers.items():
        if "direction" not in layer or "width" not in layer or not layer["spacing"]:
            fail(f"{path}: layer {name} has no direction, width or spacing")
    return layers


def spacing(layer, width):
    """Spacing that a wire of the given width needs from a least-width wire."""
    return max(space for least, space in layer["spacing"] if least <= width + 1e-9)


def read_def(path, blocks, layers):
    """Die, block macros, tracks, supply shapes and signal segments of a routed DEF, in microns."""
    scale = None
    die = None
    macros = []
    tracks = {}
    supply = []
    signal = []
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "TRACKS":
                    axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                    tracks.setdefault((layer, axis), set()).update(start + step * index for index in range(count))
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                parts = statement.split()
                statement = ""
                if len(parts) > 2 and parts[2] in blocks:
                    placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                       " ".join(parts))
                    if placed is None:
                        fail(f"{path}: macro {parts[1]} is not placed")
                    macros.append((parts[1], parts[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
                continue
            if words[0] == "-":
                continue
            if words[0] == "+" and words[1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                continue
            start = 2 if words[0] == "+" else 1
            if len(words) <= start or words[start] not in layers:
                continue
            layer = words[start]
            if section == "SPECIALNETS":
                # A special wire: LAYER WIDTH + SHAPE KIND ( x y ) ( x y ); a width of 0 places a via.
                width = int(words[start + 1])
                points = POINT.findall(line)
                if width > 0 and len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    supply.append((layer, int(x0), int(y0), int(x1), int(y1), width))
            elif section == "NETS" and "RECT" not in line and "VIRTUAL" not in line:
                previous = None
                for x, y in POINT.findall(line):
                    if previous is not None:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        signal.append((layer, previous[0], previous[1], x, y))
                    else:
                        x = int(x)
                        y = int(y)
                    previous = (x, y)
    if scale is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    boxes = []
    for name, master, x, y, orient in macros:
        width, height = blocks[master]
        if orient in ORIENT_TURNED:
            width, height = height, width
        boxes.append((name.replace("\\", ""), x / scale, y / scale, x / scale + width, y / scale + height, orient))
    tracks = {key: numpy.array(sorted(values)) / scale for key, values in tracks.items()}
    supply = [(layer, x0 / scale, y0 / scale, x1 / scale, y1 / scale, width / scale)
              for layer, x0, y0, x1, y1, width in supply]
    signal = [(layer, x0 / scale, y0 / scale, x1 / scale, y1 / scale) for layer, x0, y0, x1, y1 in signal]
    return tuple(value / scale for value in die), boxes, tracks, supply, signal


def find_channel(die, macros):
    """The gap between the macro column on the west edge and the one on the east edge, clear of other macros."""
    west = [box for box in macros if abs(box[1] - die[0]) < 1.0]
    east = [box for box in macros if abs(box[3] - die[2]) < 1.0]
    if not west or not east:
        fail("no channel: the DEF has no macro column on both long edges "
             f"({len(west)} macros on the west edge, {len(east)} on the east edge)")
    left = max(box[3] for box in west)
    right = min(box[1] for box in east)
    bottom = max(min(box[2] for box in west), min(box[2] for box in east))
    top = min(max(box[4] for box in west), max(box[4] for box in east))
    if right - left < 1.0 or top - bottom < 1.0:
        fail(f"no channel between the macro columns (x {left:.2f} to {right:.2f}, y {bottom:.2f} to {top:.2f})")
    inside = [box for box in macros if box[1] < right and box[3] > left and box[2] < top and box[4] > bottom
              and box not in west and box not in east]
    if inside:
        top = min(top, min(box[2] for box in inside))
    return left, bottom, right, top, [box[0] for box in inside]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets (all special wires are counted)")
    parser.add_argument("--top-def", help="routed DEF of the level above, whose wires over --instance are added")
    parser.add_argument("--top-lef", help="LEF of the block, for --top-def")
    parser.add_argument("--instance", help="instance of the block in --top-def")
    parser.add_argument("--top-layers", default="M7", help="layers read from --top-def")
    parser.add_argument("--cut-step", type=float, default=0.1, help="distance between the cuts that count signals (um)")
    args = parser.parse_args()

    layers = read_tech(args.tech_lef)
    names = args.layers.split(",")
    for name in names:
        if name not in layers:
            fail(f"{args.tech_lef}: no routing layer {name}")
    blocks = {name: (macro.width, macro.height) for name, macro in read_lefs(args.lef).items()
              if macro.kind.startswith("BLOCK")}
    if not blocks:
        fail("no block macro in the LEFs given")
    die, macros, tracks, supply, signal = read_def(args.def_file, blocks, {name: layers[name] for name in names})
    left, bottom, right, top, inside = find_channel(die, macros)

    # wires of the level above over one placed instance, moved into the block's own coordinates
    if args.top_def:
        if not args.top_lef or not args.instance:
            fail("--top-def needs --top-lef and --instance")
        top_blocks = {name: (macro.width, macro.height) for name, macro in read_lefs([args.top_lef]).items()
                      if macro.kind.startswith("BLOCK")}
        top_layers = {name: layers[name] for name in args.top_layers.split(",") if name in names}
        if not top_layers:
            fail(f"--top-layers {args.top_layers}: none of them is counted")
        _, placed, _, top_supply, top_signal = read_def(args.top_def, top_blocks, top_layers)
        found = [box for box in placed if box[0] == args.instance]
        if not found:
            fail(f"{args.top_def}: no placed instance {args.instance} of {', '.join(top_blocks)}")
        name, x0, y0, x1, y1, orient = found[0]
        if orient != "N":
            fail(f"{args.instance} is placed {orient}; only unturned instances are handled")
        print(f"with the {', '.join(top_layers)} wires of {args.top_def} over {args.instance} at ({x0:.3f}, {y0:.3f})")

        def inside_instance(xa, ya, xb, yb):
            return max(xa, xb) > x0 and min(xa, xb) < x1 and max(ya, yb) > y0 and min(ya, yb) < y1

        supply += [(layer, xa - x0, ya - y0, xb - x0, yb - y0, width)
                   for layer, xa, ya, xb, yb, width in top_supply if inside_instance(xa, ya, xb, yb)]
        signal += [(layer, xa - x0, ya - y0, xb - x0, yb - y0)
                   for layer, xa, ya, xb, yb in top_signal if inside_instance(xa, ya, xb, yb)]

    print(f"channel x {left:.3f} to {right:.3f} um ({right - left:.3f} wide), "
          f"y {bottom:.3f} to {top:.3f} um ({top - bottom:.3f} long)")
    if inside:
        print(f"the stretch ends at the south edge of {', '.join(inside)}")
    print(f"{'layer':5} {'direction':10} {'tracks':>7} {'supply':>7} {'signal':>7} {'mean':>7} {'free':>7}  "
          f"{'pitch':>6} {'supply shapes':>13}")

    rows = []
    for name in names:
        layer = layers[name]
        vertical = layer["direction"] == "VERTICAL"
        axis = "X" if vertical else "Y"
        positions = tracks.get((name, axis))
        if positions is None or len(positions) == 0:
            fail(f"{args.def_file}: no {axis} tracks on {name}")
        low, high = (left, right) if vertical else (bottom, top)
        along_low, along_high = (bottom, top) if vertical else (left, right)
        in_channel = positions[(positions >= low) & (positions <= high)]
        pitch = float(numpy.median(numpy.diff(positions))) if len(positions) > 1 else 0.0
        half = layer["width"] / 2

        # Supply metal that runs along the layer's direction takes every track it comes within spacing of.
        taken = numpy.zeros(len(in_channel), dtype=bool)
        shapes = 0
        for shape_layer, x0, y0, x1, y1, width in supply:
            if shape_layer != name:
                continue
            across0, across1 = (min(x0, x1), max(x0, x1)) if vertical else (min(y0, y1), max(y0, y1))
            along0, along1 = (min(y0, y1), max(y0, y1)) if vertical else (min(x0, x1), max(x0, x1))
            if along1 <= along_low or along0 >= along_high:
                continue
            reach = width / 2 + spacing(layer, width) + half
            hit = (in_channel > across0 - reach) & (in_channel < across1 + reach)
            if hit.any():
                shapes += 1
                taken |= hit

        # signal tracks at each cut across the channel
        cuts = numpy.arange(along_low + args.cut_step / 2, along_high, args.cut_step)
        change = numpy.zeros(len(cuts) + 1)
        for wire_layer, x0, y0, x1, y1 in signal:
            if wire_layer != name:
                continue
            if vertical and x0 == x1 and low <= x0 <= high:
                start, end = min(y0, y1), max(y0, y1)
            elif not vertical and y0 == y1 and low <= y0 <= high:
                start, end = min(x0, x1), max(x0, x1)
            else:
                continue
            first, last = numpy.searchsorted(cuts, [start, end])
            change[first] += 1
            change[last] -= 1
        used = numpy.cumsum(change)[:-1] if len(cuts) else numpy.zeros(1)
        busiest = int(used.max()) if len(used) else 0
        mean = float(used.mean()) if len(used) else 0.0
        free = len(in_channel) - int(taken.sum()) - busiest
        rows.append((name, layer["direction"].lower(), len(in_channel), int(taken.sum()), busiest, mean, free))
        print(f"{name:5} {layer['direction'].lower():10} {len(in_channel):7d} {int(taken.sum()):7d} {busiest:7d} "
              f"{mean:7.1f} {free:7d}  {pitch:6.3f} {shapes:13d}")
    print("tracks: across the channel's width on a vertical layer, across its length on a horizontal one; "
          "supply: tracks that supply metal comes within spacing of anywhere in the stretch; "
          "signal: tracks with signal wire at the busiest cut; mean: at the average cut; free: at the busiest cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
