#!/usr/bin/env python3
"""Areas and utilization of a placed DEF, from the cell sizes in the LEFs."""

import argparse
import re
import sys

from netlist import fail, is_physical, read_lefs, read_module, read_sites

PLACED = ("PLACED", "FIXED", "COVER")


def polygon_area(points):
    area = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--netlist", help="netlist whose every instance must be in the DEF")
    parser.add_argument("--module")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    if not macros:
        fail("no LEF macros read")
    try:
        with open(args.def_file) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
    if units is None:
        fail("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    # die and core
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.MULTILINE)
    if die is None:
        fail("no DIEAREA")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    die_area = polygon_area(points)

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.MULTILINE):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x or 0), int(step_y or 0)))
    if not rows:
        fail("no ROW statements, so no core area")
    site_sizes = read_sites(args.lef)
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in site_sizes:
            fail(f"row site {site} is in no LEF")
        width, height = site_sizes[site]
        right = x / scale + (count_x - 1) * step_x / scale + width if count_x > 1 else x / scale + width
        top = y / scale + (count_y - 1) * step_y / scale + height if count_y > 1 else y / scale + height
        boxes.append((x / scale, y / scale, right, top))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # components
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if section is None:
        fail("no COMPONENTS section")
    faults = []
    declared = int(section.group(1))
    names = set()
    standard_area = 0.0
    standard_count = 0
    macro_area = 0.0
    macro_in_core = 0.0
    macro_count = 0
    physical = {}
    unplaced = []
    unsized = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"component not understood: {entry.strip()[:80]}")
        name, cell = re.sub(r"\\(.)", r"\1", words[1]), words[2]
        names.add(name)
        macro = macros.get(cell)
        if macro is None or macro.width is None:
            unsized[cell] = unsized.get(cell, 0) + 1
            continue
        status = next((word for word in words[3:] if word in PLACED + ("UNPLACED",)), None)
        if status not in PLACED:
            unplaced.append(name)
            continue
        index = words.index(status)
        x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
        orient = words[index + 5]
        width, height = (macro.height, macro.width) if orient in ("E", "W", "FE", "FW") else (macro.width, macro.height)
        area = width * height
        if macro.kind.startswith("BLOCK"):
            macro_area += area
            macro_in_core += overlap((x, y, x + width, y + height), core)
            macro_count += 1
        elif is_physical(macro) and not macro.kind.startswith("CORE WELLTAP"):
            tally = physical.setdefault(cell, [0, 0.0])
            tally[0] += 1
            tally[1] += area
        else:
            standard_area += area
            standard_count += 1

    if len(names) != declared:
        faults.append(f"COMPONENTS declares {declared} and lists {len(names)}")
    if unsized:
        faults.append("cells with no size in the LEFs: " +
                      ", ".join(f"{cell} {count}" for cell, count in sorted(unsized.items())))
    if unplaced:
        faults.append(f"{len(unplaced)} components are not placed ({', '.join(unplaced[:5])})")
    if args.netlist:
        if not args.module:
            fail("--netlist needs --module")
        missing = [name for _, name, _ in read_module(args.netlist, args.module).instances if name not in names]
        if missing:
            faults.append(f"{len(missing)} instances of the netlist are missing from the DEF ({', '.join(missing[:5])})")

    # report
    free_area = core_area - macro_in_core
    utilization = (standard_area + macro_area) / core_area
    standard_utilization = standard_area / free_area if free_area > 0 else float("inf")
    print(f"{'item':<44} {'value':>14}")
    print(f"{'die area (um2)':<44} {die_area:>14.3f}")
    print(f"{'core area, bounding box of the rows (um2)':<44} {core_area:>14.3f}")
    print(f"{'core (um)':<44} {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}")
    print(f"{'standard cells with taps':<44} {standard_count:>14}")
    print(f"{'standard-cell area (um2)':<44} {standard_area:>14.3f}")
    print(f"{'macros and blocks':<44} {macro_count:>14}")
    print(f"{'macro area (um2)':<44} {macro_area:>14.3f}")
    print(f"{'utilization, (cells + macros) / core':<44} {100 * utilization:>13.2f}%")
    print(f"{'cell utilization, cells / (core - macros)':<44} {100 * standard_utilization:>13.2f}%")
    print("fill and decap, not counted: " +
          (", ".join(f"{cell} {count} ({area:.3f} um2)" for cell, (count, area) in sorted(physical.items()))
           or "none"))
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"utilization {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
