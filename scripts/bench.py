"""Port lists and DUT instances for the generated testbenches."""

import re

from netlist import fail

ANSI_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[([^\]]+)\]\s*)?(\w+)\s*,?\s*(//.*)?$")


def ports_from_rtl(path, module_name):
    """Ports of an RTL module with an ANSI header and numeric ranges."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header = re.search(rf"\bmodule\s+{module_name}\b.*?\)\s*;", text, re.DOTALL)
    if header is None:
        fail(f"{path}: no module {module_name}")
    ports = []
    for line in header.group().splitlines():
        match = ANSI_PORT.match(line)
        if not match:
            if re.match(r"^\s*(input|output|inout)\b", line):
                fail(f"{path}: port line not understood: {line.strip()}")
            continue
        direction, bounds, name = match.group(1), match.group(2), match.group(3)
        if bounds is None:
            ports.append([name, direction, None, None])
            continue
        numbers = re.fullmatch(r"\s*(\d+)\s*:\s*(\d+)\s*", bounds)
        if numbers is None:
            fail(f"{path}: range of port {name} is not numeric: [{bounds}]")
        ports.append([name, direction, int(numbers.group(1)), int(numbers.group(2))])
    if not ports:
        fail(f"{path}: module {module_name} has no ports")
    return ports


def width(port):
    return 1 if port[2] is None else abs(port[2] - port[3]) + 1


def declarations(ports):
    lines = []
    for name, direction, msb, lsb in ports:
        bounds = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  logic {bounds}{name};")
    return "\n".join(lines)


def instance(module_name, ports):
    connections = ",\n".join(f"    .{name} ({name})" for name, *_ in ports)
    return f"  {module_name} dut (\n{connections}\n  );"
