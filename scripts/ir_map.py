#!/usr/bin/env python3
"""Picture of the static drop of each rail over a level, from sign-off's voltage tables."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tempfile

import numpy

from netlist import fail, read_lefs

# instances that carry no function, never named as the cell at a hot spot
UNNAMED = re.compile(r"^(FILLER|PHY_EDGE_ROW|TAP_|TAPCELL|DECAP|FILL)")

# heat scale from no drop to the top of the scale
COLOURS = [(0.0, (49, 54, 149)), (0.25, (69, 160, 210)), (0.5, (250, 245, 170)),
           (0.75, (245, 130, 60)), (1.0, (180, 20, 30))]
EMPTY = (215, 215, 215)
ORIENT_TURNED = ("E", "W", "FE", "FW")
FONT = "DejaVu-Sans"


def read_def(path, blocks):
    """Die box and the placed block macros, in microns; stops after COMPONENTS."""
    scale = None
    die = None
    macros = []
    statement = ""
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if not inside:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        scale = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        if len(numbers) < 4:
                            fail(f"{path}: DIEAREA is not a box: {line.strip()}")
                        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif line.startswith("COMPONENTS"):
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[2] not in blocks:
                    continue
                placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(words))
                if placed is None:
                    fail(f"{path}: macro {words[1]} is not placed")
                macros.append((words[1], words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if scale is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    boxes = []
    for name, master, x, y, orient in macros:
        width, height = blocks[master]
        if orient in ORIENT_TURNED:
            width, height = height, width
        x0 = x / scale
        y0 = y / scale
        boxes.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))
    return tuple(value / scale for value in die), boxes


def read_table(path, ground, supply):
    """Location, drop and instance of every row of one voltage table."""
    names = []
    xs = []
    ys = []
    drops = []
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table)
            for column in ("Instance", "X location", "Y location", "Voltage"):
                if reader.fieldnames is None or column not in reader.fieldnames:
                    fail(f"{path}: no column {column}")
            for number, row in enumerate(reader, start=2):
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (TypeError, ValueError):
                    fail(f"{path}: unreadable row {number}")
                names.append(row["Instance"])
                xs.append(x)
                ys.append(y)
                drops.append(volts if ground else supply - volts)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not names:
        fail(f"{path}: no rows")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def hot_spots(names, xs, ys, drops, count, separation):
    """The worst rows at least `separation` apart, each with the nearest cell or macro."""
    named = numpy.array([UNNAMED.match(name) is None for name in names])
    if not named.any():
        fail("no instance in the table but fill and taps")
    named_x = xs[named]
    named_y = ys[named]
    named_index = numpy.flatnonzero(named)
    spots = []
    for index in numpy.argsort(-drops, kind="stable"):
        x = xs[index]
        y = ys[index]
        if any(math.hypot(x - spot[1], y - spot[2]) < separation for spot in spots):
            continue
        nearest = named_index[numpy.argmin((named_x - x) ** 2 + (named_y - y) ** 2)]
        distance = math.hypot(xs[nearest] - x, ys[nearest] - y)
        spots.append((drops[index], x, y, names[nearest].replace("\\", ""), distance))
        if len(spots) == count:
            break
    return spots


def fill_gaps(raster):
    """Pixels with no node between two that have one take the worse of them."""
    padded = numpy.pad(raster, 1, constant_values=numpy.nan)
    up, down = padded[:-2, 1:-1], padded[2:, 1:-1]
    left, right = padded[1:-1, :-2], padded[1:-1, 2:]
    between = numpy.fmax(numpy.where(numpy.isnan(up) | numpy.isnan(down), numpy.nan, numpy.fmax(up, down)),
                         numpy.where(numpy.isnan(left) | numpy.isnan(right), numpy.nan, numpy.fmax(left, right)))
    return numpy.where(numpy.isnan(raster), between, raster)


def colour_map(values, top):
    """RGB bytes of a drop raster; pixels with no node stay grey."""
    fraction = numpy.clip(numpy.nan_to_num(values, nan=0.0) / top, 0.0, 1.0)
    rgb = numpy.zeros(values.shape + (3,))
    for (start, low), (end, high) in zip(COLOURS, COLOURS[1:]):
        part = (fraction >= start) & (fraction <= end)
        weight = ((fraction - start) / (end - start))[part]
        for channel in range(3):
            rgb[..., channel][part] = low[channel] + weight * (high[channel] - low[channel])
    rgb[numpy.isnan(values)] = EMPTY
    return rgb.astype(numpy.uint8)


def write_ppm(path, rgb):
    with open(path, "wb") as handle:
        handle.write(f"P6\n{rgb.shape[1]} {rgb.shape[0]}\n255\n".encode())
        handle.write(rgb.tobytes())


def quoted(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", required=True, metavar="NET=FILE")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros to outline")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", default=None)
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--spots", type=int, default=10, help="hot spots named on each rail")
    parser.add_argument("--separation", type=float, default=None, help="least distance between spots (um)")
    parser.add_argument("--pixels", type=int, default=760, help="pixels along the longer side of the die")
    parser.add_argument("--scale-mv", type=float, default=None, help="top of the heat scale (mV)")
    parser.add_argument("--limit", type=float, default=None, help="limit of the level, percent, for the caption")
    parser.add_argument("--max-kb", type=float, default=300, help="largest picture allowed")
    args = parser.parse_args()

    lefs = read_lefs(args.lef)
    blocks = {name: (macro.width, macro.height) for name, macro in lefs.items() if macro.kind.startswith("BLOCK")}
    if args.lef and not blocks:
        fail("no block macro in the LEFs given")
    die, macros = read_def(args.def_file, blocks)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    if die_width <= 0 or die_height <= 0:
        fail(f"{args.def_file}: empty die")

    rails = []
    for entry in args.table:
        net, _, path = entry.partition("=")
        if not path:
            fail(f"--table {entry}: give NET=FILE")
        names, xs, ys, drops = read_table(path, net.upper().startswith("VSS"), args.supply)
        outside = (xs < die[0] - 1) | (xs > die[2] + 1) | (ys < die[1] - 1) | (ys > die[3] + 1)
        if outside.any():
            fail(f"{path}: {int(outside.sum())} of {len(xs)} rows lie outside the die of {args.def_file}")
        rails.append((net, names, xs, ys, drops))

    # raster of the worst drop in each pixel
    pitch = max(die_width, die_height) / args.pixels
    columns = max(1, math.ceil(die_width / pitch))
    rows = max(1, math.ceil(die_height / pitch))
    worst_mv = max(1000 * float(drops.max()) for _, _, _, _, drops in rails)
    top_mv = args.scale_mv or max(0.5, math.ceil(worst_mv * 2) / 2)
    separation = args.separation or max(die_width, die_height) / 40

    # panels side by side for a tall die, stacked for a wide one
    side_by_side = die_height >= die_width
    margin = 20
    heading = 46
    text_width = 470
    panels = []
    for number, (net, names, xs, ys, drops) in enumerate(rails):
        column = numpy.clip(((xs - die[0]) / pitch).astype(int), 0, columns - 1)
        row = numpy.clip(((die[3] - ys) / pitch).astype(int), 0, rows - 1)
        raster = numpy.full((rows, columns), -numpy.inf)
        numpy.maximum.at(raster, (row, column), 1000 * drops)
        raster[numpy.isinf(raster)] = numpy.nan
        # Rails of one net are two rows apart, so a pixel row here and there holds no node.
        raster = fill_gaps(raster)
        if side_by_side:
            left = margin + number * (columns + margin)
            top = heading + 18
        else:
            left = margin
            top = heading + 18 + number * (rows + 18 + margin)
        spots = hot_spots(names, xs, ys, drops, args.spots, separation)
        macro_names = {box[0] for box in macros}
        own = {name.replace("\\", ""): 1000 * drop for name, drop in zip(names, drops)
               if name.replace("\\", "") in macro_names}
        panels.append((net, raster, left, top, spots, float(drops.max()), own))

    if side_by_side:
        map_width = margin + len(rails) * (columns + margin)
        map_height = heading + 18 + rows + margin
    else:
        map_width = margin + columns + margin
        map_height = heading + len(rails) * (rows + 18 + margin)
    list_lines = 3 + len(rails) * (args.spots + 3)
    width = map_width + text_width
    height = max(map_height, heading + 110 + 15 * list_lines)

    def to_pixel(left, top, x, y):
        return left + (x - die[0]) / pitch, top + (die[3] - y) / pitch

    draw = [f"font {quoted(FONT)}"]
    title = args.title or f"Static drop, {os.path.basename(args.def_file)}"
    draw.append(f"fill black stroke none font-size 16 text {margin},24 {quoted(title)}")
    caption = (f"worst drop in each {pitch:.2f} um pixel, both rails on one scale, supply {args.supply:g} V; "
               "a macro is filled with the drop at its own node, grey is no node")
    draw.append(f"font-size 11 text {margin},42 {quoted(caption)}")
    for net, raster, left, top, spots, worst, own in panels:
        draw.append(f"fill black stroke none font-size 13 text {left},{top - 5} {quoted(net)}")
        draw.append(f"fill none stroke black stroke-width 1 rectangle {left - 1},{top - 1} {left + columns},{top + rows}")
        for name, x0, y0, x1, y1 in macros:
            px0, py1 = to_pixel(left, top, x0, y1)
            px1, py0 = to_pixel(left, top, x1, y0)
            fill = "none"
            if name in own:
                red, green, blue = colour_map(numpy.array([[own[name]]]), top_mv)[0, 0]
                fill = f"rgb({red},{green},{blue})"
            draw.append(f"fill {fill} stroke rgb(40,40,40) stroke-width 1 "
                        f"rectangle {px0:.1f},{py1:.1f} {px1:.1f},{py0:.1f}")
            label = re.sub(r"[./]u_macro$", "", name)
            if py0 - py1 > px1 - px0:
                draw.append(f"push graphic-context translate {px0 + 11:.1f},{py0 - 3:.1f} rotate -90 "
                            f"fill rgb(40,40,40) stroke none font-size 9 text 0,0 {quoted(label)} pop graphic-context")
            else:
                draw.append(f"fill rgb(40,40,40) stroke none font-size 9 text {px0 + 3:.1f},{py1 + 11:.1f} {quoted(label)}")
        for rank, (drop, x, y, name, distance) in enumerate(spots, start=1):
            px, py = to_pixel(left, top, x, y)
            draw.append(f"fill white stroke black stroke-width 1 circle {px:.1f},{py:.1f} {px + 3.5:.1f},{py:.1f}")
            draw.append(f"fill black stroke none font-size 10 text {px + 5:.1f},{py - 3:.1f} '{rank}'")

    # scale
    bar_left = map_width
    bar_top = heading + 18
    bar_width = text_width - 2 * margin
    bar = colour_map(numpy.tile(numpy.linspace(0, top_mv, bar_width), (14, 1)), top_mv)
    draw.append(f"fill black stroke none font-size 11 text {bar_left},{bar_top - 5} 'drop (mV and % of supply)'")
    for step in range(5):
        value = top_mv * step / 4
        x = bar_left + (bar_width - 1) * step / 4
        percent = 100 * value / 1000 / args.supply
        draw.append(f"fill black stroke none font-size 10 text {x - 8:.1f},{bar_top + 28} {quoted(f'{value:.2f}')}")
        draw.append(f"text {x - 8:.1f},{bar_top + 40} {quoted(f'{percent:.2f}%')}")
    if args.limit is not None:
        limit_mv = args.limit / 100 * args.supply * 1000
        draw.append(f"fill black stroke none font-size 11 text {bar_left},{bar_top + 58} "
                    f"{quoted(f'limit of the level {args.limit:g}% ({limit_mv:.2f} mV)')}")

    # named hot spots
    line = bar_top + 84
    draw.append(f"font {quoted(FONT + '-Mono')}")
    for net, raster, left, top, spots, worst, own in panels:
        draw.append(f"fill black stroke none font-size 12 text {bar_left},{line} "
                    f"{quoted(f'{net}: worst {1000 * worst:.2f} mV, {100 * worst / args.supply:.3f}%')}")
        line += 16
        draw.append(f"font-size 10 text {bar_left},{line} {quoted('    mV      %     x um    y um  nearest cell or macro')}")
        line += 14
        for rank, (drop, x, y, name, distance) in enumerate(spots, start=1):
            text = f"{rank:2d} {1000 * drop:5.2f} {100 * drop / args.supply:6.3f} {x:7.1f} {y:7.1f}  {name}"
            draw.append(f"text {bar_left},{line} {quoted(text[:78])}")
            line += 14
        line += 14

    with tempfile.TemporaryDirectory() as scratch:
        command = ["convert", "-size", f"{width}x{height}", "xc:white"]
        for number, (net, raster, left, top, spots, worst, own) in enumerate(panels):
            image = os.path.join(scratch, f"rail{number}.ppm")
            write_ppm(image, colour_map(raster, top_mv))
            command += [image, "-geometry", f"+{left}+{top}", "-composite"]
        scale = os.path.join(scratch, "scale.ppm")
        write_ppm(scale, bar)
        command += [scale, "-geometry", f"+{bar_left}+{bar_top}", "-composite"]
        # Leave out the PNG's time chunks, so that the same tables always give the same file.
        command += ["-draw", " ".join(draw), "-depth", "8", "-colors", "96", "-define", "png:compression-level=9",
                    "-define", "png:exclude-chunks=date,time", args.out]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            fail(f"cannot run convert: {error.strerror}")
        if result.returncode != 0:
            fail(f"convert exited {result.returncode}: {result.stderr.strip()}")
    size_kb = os.path.getsize(args.out) / 1000
    if size_kb > args.max_kb:
        fail(f"{args.out} is {size_kb:.0f} kB, over {args.max_kb:g} kB")

    print(f"{'rail':5} {'rank':>4} {'drop mV':>8} {'percent':>8} {'x um':>8} {'y um':>8}  nearest cell or macro (um away)")
    for net, raster, left, top, spots, worst, own in panels:
        for rank, (drop, x, y, name, distance) in enumerate(spots, start=1):
            print(f"{net:5} {rank:4d} {1000 * drop:8.2f} {100 * drop / args.supply:7.3f}% {x:8.2f} {y:8.2f}  "
                  f"{name} ({distance:.1f})")
    print(f"picture {args.out}: {width} x {height} pixels, {size_kb:.0f} kB, scale 0 to {top_mv:g} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
