#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import re
import sys

from netlist import fail, is_physical, read_lefs, read_module

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def def_cells(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if section is None:
        fail(f"{path}: no COMPONENTS section")
    cells = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: component not understood: {entry.strip()[:80]}")
        cells.append(words[2])
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--module")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="hard block, counted with the macros")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if bool(args.netlist) == bool(args.def_file):
        fail("give exactly one of --netlist and --def")
    if args.netlist:
        if not args.module:
            fail("--netlist needs --module")
        cells = [cell for cell, _, _ in read_module(args.netlist, args.module).instances]
        source = args.netlist
    else:
        cells = def_cells(args.def_file)
        source = args.def_file
    macros = read_lefs(args.lef)
    if not macros:
        fail("no LEF macros read")

    flavors = {name: 0 for name in FLAVOR_NAMES}
    physical = {}
    excluded = {}
    unknown = {}
    for cell in cells:
        macro = macros.get(cell)
        if cell in args.block or (macro is not None and macro.kind.startswith("BLOCK")):
            excluded[cell] = excluded.get(cell, 0) + 1
        elif macro is not None and is_physical(macro):
            physical[cell] = physical.get(cell, 0) + 1
        elif FLAVOR.search(cell) and macro is not None:
            flavors[FLAVOR.search(cell).group(1)] += 1
        else:
            unknown[cell] = unknown.get(cell, 0) + 1

    total = sum(flavors.values())
    print(f"{source}: {len(cells)} instances")
    print(f"{'flavor':<6} {'cells':>8} {'share':>7}")
    for flavor, count in flavors.items():
        share = 100.0 * count / total if total else 0.0
        print(f"{FLAVOR_NAMES[flavor]:<6} {count:>8} {share:>6.2f}%")
    print(f"{'total':<6} {total:>8}")
    print("physical-only cells, not counted: " +
          (", ".join(f"{cell} {count}" for cell, count in sorted(physical.items())) or "none"))
    print("macros and blocks, not counted: " +
          (", ".join(f"{cell} {count}" for cell, count in sorted(excluded.items())) or "none"))

    faults = []
    if unknown:
        faults.append("cells of no known flavor: " +
                      ", ".join(f"{cell} {count}" for cell, count in sorted(unknown.items())))
    if total == 0:
        faults.append("no standard cells")
    share = 100.0 * flavors["SL"] / total if total else 0.0
    if share > args.limit:
        faults.append(f"SLVT share {share:.2f}% is over {args.limit:.0f}%")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"SLVT share {share:.2f}% (limit {args.limit:.0f}%): {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
