#!/usr/bin/env python3
"""Worst static drop of each supply rail at each slice instance and in the top's own cells.

Reads the voltage tables that sign-off's drop analysis leaves (one per rail,
NET.voltage.csv) and prints, per rail, the worst drop at the pins of every
instance whose name matches --blocks, and over all other instances. A rail whose
name starts with VSS is a ground, and its drop is the rise above 0 V.
"""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, metavar="NET=FILE")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--blocks", default=r"^u_slice\d+$", help="instances reported one by one")
    parser.add_argument("--limit", type=float, default=None, help="largest drop allowed, percent")
    arguments = parser.parse_args()

    blocks = re.compile(arguments.blocks)
    failed = False
    print(f"{'rail':6} {'where':10} {'worst drop':>11} {'percent':>8}")
    for entry in arguments.table:
        net, _, path = entry.partition("=")
        ground = net.upper().startswith("VSS")
        worst = {}
        rows = 0
        try:
            with open(path, newline="") as table:
                reader = csv.DictReader(table)
                for column in ("Instance", "Voltage"):
                    if reader.fieldnames is None or column not in reader.fieldnames:
                        print(f"FAIL {path}: no column {column}")
                        return 1
                for row in reader:
                    try:
                        volts = float(row["Voltage"])
                    except (TypeError, ValueError):
                        print(f"FAIL {path}: unreadable voltage in row {rows + 2}")
                        return 1
                    drop = volts if ground else arguments.supply - volts
                    name = row["Instance"]
                    key = name if blocks.match(name) else "top cells"
                    worst[key] = max(worst.get(key, 0.0), drop)
                    rows += 1
        except OSError as error:
            print(f"FAIL {path}: {error}")
            return 1
        if rows == 0:
            print(f"FAIL {path}: no rows")
            return 1
        if not any(key != "top cells" for key in worst):
            print(f"FAIL {path}: no instance matches {arguments.blocks}")
            return 1
        for key in sorted(worst, key=lambda name: (name == "top cells", name)):
            percent = 100.0 * worst[key] / arguments.supply
            print(f"{net:6} {key:10} {1000 * worst[key]:8.2f} mV {percent:7.3f}%")
            if arguments.limit is not None and percent > arguments.limit:
                print(f"FAIL {net} at {key}: {percent:.3f}% is over {arguments.limit}%")
                failed = True
    print("IR by instance " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
