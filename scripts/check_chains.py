#!/usr/bin/env python3
"""Trace the scan chains of a netlist and check their lengths and clock domains."""

import argparse
import json
import re
import sys

from netlist import fail, read_lefs, read_netlist

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def base_name(bit):
    return bit.split("[")[0]


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else None


class Design:
    """Drivers and pins of one module, with assigns folded into their nets."""

    def __init__(self, module, macros, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(left_bit, right_bit)

        self.drivers = {}
        self.multiple = set()
        self.instances = {}
        for name in module.port_order:
            direction = module.ports[name][0]
            if direction == "input":
                for bit in module.port_bits(name):
                    self.add_driver(self.net(bit), ("port", bit))
        for cell, name, pins in module.instances:
            if cell in blocks:
                block = blocks[cell]
                expanded = {}
                for pin, bits in pins.items():
                    if pin not in block.ports:
                        fail(f"instance {name} of {cell} connects pin {pin}, which the block lacks")
                    names = block.port_bits(pin)
                    if len(names) != len(bits):
                        fail(f"instance {name} of {cell} connects {len(bits)} bits to {pin}[{len(names)}]")
                    for pin_bit, bit in zip(names, bits):
                        expanded[pin_bit] = (bit, block.ports[pin][0])
            elif cell in macros:
                expanded = {}
                lef_pins = macros[cell].pins
                for pin, bits in pins.items():
                    if len(bits) == 1 and pin in lef_pins:
                        names = [pin]
                    else:
                        names = [f"{pin}[{len(bits) - 1 - offset}]" for offset in range(len(bits))]
                    for pin_bit, bit in zip(names, bits):
                        if pin_bit not in lef_pins:
                            fail(f"instance {name} of {cell} connects pin {pin_bit}, which its LEF lacks")
                        expanded[pin_bit] = (bit, lef_pins[pin_bit].lower())
            else:
                fail(f"cell {cell} of instance {name} is in no LEF and no block netlist")
            connections = {}
            for pin, (bit, direction) in expanded.items():
                net = self.net(bit)
                connections[pin] = net
                if direction == "output":
                    self.add_driver(net, ("cell", name, pin))
            self.instances[name] = (cell, connections)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # keep constants and ports as the name of a joined net
        if second in ("0", "1", "x", "z") or base_name(second) in self.module.ports:
            first, second = second, first
        self.parent[second] = first

    def net(self, bit):
        return self.find(bit)

    def add_driver(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            self.multiple.add(net)
        self.drivers.setdefault(net, driver)

    def driver(self, net):
        if net in ("0", "1"):
            return ("constant", net)
        if net in ("x", "z"):
            return None
        return self.drivers.get(net)


def clock_port(design, net, cache):
    """Port that a clock net comes from, through buffers, inverters and clock gates."""
    start = net
    if start in cache:
        return cache[start]
    result = None
    visited = set()
    while net not in visited:
        visited.add(net)
        if net in cache:
            result = cache[net]
            break
        driver = design.driver(net)
        if driver is None:
            result = f"? (undriven net {net})"
            break
        if driver[0] == "port":
            result = base_name(driver[1])
            break
        if driver[0] == "constant":
            result = f"? (tied to {driver[1]})"
            break
        cell, connections = design.instances[driver[1]]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = connections.get("A")
        elif CLOCK_GATE.match(cell) and driver[2] == "GCLK":
            net = connections.get("CLK")
        else:
            result = f"? ({cell} {driver[1]})"
            break
        if net is None:
            result = f"? (unconnected input of {driver[1]})"
            break
    if result is None:
        result = "? (clock loop)"
    cache[start] = result
    return result


def trace(design, block_results, max_length, scan_in="scan_in", scan_out="scan_out"):
    """Chains of one module from each scan output back to its scan input."""
    module = design.module
    faults = []
    for port in (scan_in, scan_out):
        if port not in module.ports:
            return [], [f"module {module.name} has no port {port}"]
    chain_count = module.width(scan_out)
    if module.width(scan_in) != chain_count:
        faults.append(f"{scan_in} has {module.width(scan_in)} bits and {scan_out} {chain_count}")

    clock_cache = {}
    owner = {}
    chains = []
    for out_bit in module.port_bits(scan_out):
        index = bit_index(out_bit) or 0
        stages = []
        inverters = 0
        start = None
        problem = None
        net = design.net(out_bit)
        visited = set()
        while problem is None:
            if net in visited:
                problem = f"loops at net {net}"
                break
            visited.add(net)
            if net in design.multiple:
                problem = f"net {net} has more than one driver"
                break
            driver = design.driver(net)
            if driver is None:
                problem = f"net {net} has no driver"
                break
            if driver[0] == "constant":
                problem = f"net {net} is tied to {driver[1]}"
                break
            if driver[0] == "port":
                if base_name(driver[1]) == scan_in:
                    start = bit_index(driver[1]) or 0
                else:
                    problem = f"reaches input port {driver[1]}"
                break
            name, pin = driver[1], driver[2]
            cell, connections = design.instances[name]
            if BUFFER.match(cell):
                net = connections.get("A")
            elif INVERTER.match(cell):
                inverters += 1
                net = connections.get("A")
            elif SCAN_FLOP.match(cell) and pin == "QN":
                if name in owner:
                    problem = f"flop {name} is also on chain {owner[name]}"
                    break
                owner[name] = index
                stages.append({"flop": name, "length": 1, "inverting": 1,
                               "domain": clock_port(design, connections.get("CLK"), clock_cache)})
                net = connections.get("SI")
            elif cell in block_results and base_name(pin) == "scan_out":
                segment = bit_index(pin) or 0
                key = f"{name}/{segment}"
                if key in owner:
                    problem = f"chain {segment} of {name} is also on chain {owner[key]}"
                    break
                owner[key] = index
                inner = block_results[cell]["chains"].get(segment)
                if inner is None or inner["faults"]:
                    problem = f"chain {segment} of block {name} ({cell}) is faulty"
                    break
                if inner["domain"].startswith("?"):
                    domain = inner["domain"]
                else:
                    domain = clock_port(design, connections.get(inner["domain"]), clock_cache)
                stages.append({"block": name, "chain": segment, "length": inner["length"],
                               "inverting": inner["inverting"], "domain": domain})
                net = connections.get(f"{scan_in}[{inner['start']}]")
            else:
                problem = f"passes through {cell} {name} (pin {pin})"
                break
            if net is None:
                problem = f"pin of {name} before pin {pin} is unconnected"
                break

        stages.reverse()
        length = sum(stage["length"] for stage in stages)
        inverting = inverters + sum(stage["inverting"] for stage in stages)
        domains = sorted({stage["domain"] for stage in stages})
        chain_faults = []
        if problem is not None:
            chain_faults.append(f"broken: {problem}")
        elif start != index:
            chain_faults.append(f"starts at {scan_in}[{start}]")
        if problem is None and length == 0:
            chain_faults.append("holds no flop")
        if length > max_length:
            chain_faults.append(f"{length} flops, over {max_length}")
        if len(domains) > 1:
            chain_faults.append(f"mixes clock domains {', '.join(domains)}")
        for domain in domains:
            if domain.startswith("?"):
                chain_faults.append(f"clock of a stage not traced to a port: {domain[2:]}")
        chains.append({"index": index, "start": start, "length": length, "inverting": inverting,
                       "domain": domains[0] if len(domains) == 1 else "/".join(domains) or "-",
                       "flops": sum(1 for stage in stages if "flop" in stage),
                       "segments": [f"{stage['block']}/{stage['chain']}" for stage in stages if "block" in stage],
                       "faults": chain_faults})
        faults.extend(f"chain {index}: {fault}" for fault in chain_faults)

    chains.sort(key=lambda chain: chain["index"])

    # every scan flop and every block chain must be on a chain
    lost = [name for name, (cell, _) in design.instances.items() if SCAN_FLOP.match(cell) and name not in owner]
    if lost:
        shown = ", ".join(sorted(lost)[:5])
        faults.append(f"{len(lost)} scan flops are on no chain ({shown}{', ...' if len(lost) > 5 else ''})")
    for name, (cell, _) in design.instances.items():
        if cell in block_results:
            for segment in block_results[cell]["chains"]:
                if f"{name}/{segment}" not in owner:
                    faults.append(f"chain {segment} of block {name} is on no chain")
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hard block whose chains are read from its own netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-length", type=int, default=500)
    parser.add_argument("--json", help="chain table for the scan shift testbench")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    if not macros:
        fail("no LEF macros read")

    # blocks first, each on its own
    block_modules = {}
    block_results = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        modules = read_netlist(path)
        if name not in modules:
            fail(f"{path}: no module {name}")
        block_modules[name] = modules[name]
    for name, module in block_modules.items():
        design = Design(module, macros, {})
        chains, faults = trace(design, {}, args.max_length)
        for fault in faults:
            print(f"FAIL: block {name}: {fault}")
        block_results[name] = {"chains": {chain["index"]: chain for chain in chains}, "faults": faults}
        print(f"block {name}: {len(chains)} chains, {sum(chain['flops'] for chain in chains)} scan flops")

    modules = read_netlist(args.netlist)
    if args.module not in modules:
        fail(f"{args.netlist}: no module {args.module}")
    for name in block_modules:
        if name in modules and modules[name].instances:
            fail(f"{args.netlist} holds a netlist of block {name}; give it with --block alone")
    design = Design(modules[args.module], macros, block_modules)
    chains, faults = trace(design, block_results, args.max_length)
    faults = [f"block {name}: {fault}" for name, result in block_results.items()
              for fault in result["faults"]] + faults

    # table
    print(f"{'chain':>5}  {'domain':<8} {'length':>6} {'inverting':>9}  segments")
    for chain in chains:
        segments = " ".join(chain["segments"])
        print(f"{chain['index']:>5}  {chain['domain']:<8} {chain['length']:>6} {chain['inverting']:>9}  "
              f"{segments}{'  FAULT' if chain['faults'] else ''}")
    lengths = [chain["length"] for chain in chains] or [0]
    domains = {}
    for chain in chains:
        domains[chain["domain"]] = domains.get(chain["domain"], 0) + 1
    total = sum(lengths)
    print(f"summary: {len(chains)} chains, {total} scan flops, lengths {min(lengths)} to {max(lengths)}, "
          f"limit {args.max_length}, domains " + ", ".join(f"{name} {count}" for name, count in sorted(domains.items())))

    if args.json:
        with open(args.json, "w") as handle:
            module = design.module
            ports = [[name, *module.ports[name]] for name in module.port_order]
            json.dump({"module": args.module, "netlist": args.netlist, "pass": not faults,
                       "ports": ports, "chains": chains}, handle, indent=1)
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"scan chains FAIL: {len(faults)} faults")
        sys.exit(1)
    print("scan chains PASS")


if __name__ == "__main__":
    main()
