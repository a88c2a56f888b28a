#!/usr/bin/env python3
"""Cells and area of each unit below a top, from synthesis's cell report by module.

Usage: cells_by_unit.py REPORT TOP

Each module's own cells are added up with those of the modules below it, and the
units are the modules that the top instantiates. Cells that synthesis could not
give to one unit stay with the top.
"""
import re
import sys


def read(path):
    modules = {}
    name = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            in_submodules = False
            if name != "design hierarchy":
                modules[name] = {"cells": None, "area": None, "below": {}}
            continue
        if name is None or name == "design hierarchy":
            continue
        own = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
        if own:
            modules[name]["cells"] = int(own.group(1))
            modules[name]["area"] = float(own.group(2))
            continue
        if re.match(r"\s+\d+\s+- submodules$", line):
            in_submodules = True
            continue
        below = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
        if in_submodules and below:
            modules[name]["below"][below.group(2)] = int(below.group(1))
        elif line.strip() == "":
            in_submodules = False
    for module, figures in modules.items():
        if figures["cells"] is None:
            sys.exit(f"no cell count for module {module}")
    return modules


def total(modules, name):
    figures = modules[name]
    cells, area = figures["cells"], figures["area"]
    for below, count in figures["below"].items():
        if below not in modules:
            sys.exit(f"module {below} under {name} has no section")
        sub_cells, sub_area = total(modules, below)
        cells += count * sub_cells
        area += count * sub_area
    return cells, area


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    modules = read(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        sys.exit(f"no section for {top}")
    rows = []
    for below, count in modules[top]["below"].items():
        cells, area = total(modules, below)
        unit = re.sub(r"\$\d+$", "", below)
        rows.append((unit, count, cells * count, area * count))
    grouped = {}
    for unit, count, cells, area in rows:
        entry = grouped.setdefault(unit, [0, 0, 0.0])
        entry[0] += count
        entry[1] += cells
        entry[2] += area
    all_cells, all_area = total(modules, top)
    print(f"{'unit':32} {'instances':>9} {'cells':>8} {'area_um2':>11}")
    for unit, (count, cells, area) in sorted(grouped.items(), key=lambda item: -item[1][1]):
        print(f"{unit:32} {count:9d} {cells:8d} {area:11.1f}")
    print(f"{'(' + top + ' own cells)':32} {'':>9} {modules[top]['cells']:8d} {modules[top]['area']:11.1f}")
    print(f"{'total':32} {'':>9} {all_cells:8d} {all_area:11.1f}")


main()
