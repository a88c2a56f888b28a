#!/usr/bin/env python3
"""Power-virus window of a bench run, and its dump cut to that window with a SAIF beside it."""

import argparse
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_log(path, start_name, end_name):
    if not os.path.isfile(path):
        fail(f"no simulation log {path}")
    figures = {}
    passed = False
    failed = False
    with open(path, errors="replace") as log:
        for line in log:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            elif line.startswith("BENCH PASS"):
                passed = True
            elif line.startswith("BENCH FAIL") or line.startswith("ACTIVITY ERROR"):
                failed = True
    if failed or not passed:
        fail(f"{path} does not end in BENCH PASS")
    for name in (start_name, end_name):
        if name not in figures:
            fail(f"{path} gives no FIGURE {name}")
    start_ns = figures[start_name]
    end_ns = figures[end_name]
    if end_ns <= start_ns:
        fail(f"empty window in {path}: {start_name} {start_ns}, {end_name} {end_ns}")
    return start_ns, end_ns


def find(arguments):
    start_ns, end_ns = read_log(arguments.log, arguments.start, arguments.end)
    with open(arguments.output, "w") as output:
        output.write(f"{start_ns} {end_ns}\n")
    print(f"window {start_ns} to {end_ns} ns ({arguments.start}, {arguments.end})")


# SAIF names escape every character beyond letters, digits and underscore.
def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


class Dump:
    def __init__(self):
        self.bits = 0
        self.codes = {}
        self.tree = {"scopes": {}, "nets": []}
        self.timescale_ps = None

    def declare(self, scope_path, code, width, name):
        node = self.tree
        for scope in scope_path:
            node = node["scopes"].setdefault(scope, {"scopes": {}, "nets": []})
        if code not in self.codes:
            self.codes[code] = (self.bits, width)
            self.bits += width
        first, known_width = self.codes[code]
        node["nets"].append((name, first, known_width))


def timescale_ps(text):
    match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*$", text)
    if not match:
        fail(f"unknown timescale '{text.strip()}'")
    scale = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1, "fs": 10**-3}[match.group(2)]
    return int(match.group(1)) * scale


def read_header(vcd, dump):
    scope_path = []
    pending = ""
    while True:
        line = vcd.readline()
        if not line:
            fail("the dump ends before $enddefinitions")
        text = line.decode(errors="replace")
        pending += text
        if "$end" not in text:
            continue
        words = pending.split()
        pending = ""
        if not words:
            continue
        keyword = words[0]
        if keyword == "$timescale":
            dump.timescale_ps = timescale_ps(" ".join(words[1:-1]))
        elif keyword == "$scope":
            scope_path.append(words[2])
        elif keyword == "$upscope":
            scope_path.pop()
        elif keyword == "$var":
            width = int(words[2])
            code = words[3]
            reference = words[4:-1]
            name = reference[0]
            low = 0
            if len(reference) > 1:
                bounds = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", reference[1])
                if bounds:
                    low = int(bounds.group(2) if bounds.group(2) is not None else bounds.group(1))
            dump.declare(tuple(scope_path), code, width, (name, low if width > 1 or len(reference) > 1 else None))
        elif keyword == "$enddefinitions":
            return


STATE = {ord("0"): 0, ord("1"): 1, ord("x"): 2, ord("X"): 2, ord("z"): 3, ord("Z"): 3}


def check(arguments):
    from_ns, to_ns = (int(word) for word in open(arguments.window).read().split())
    start_ns, end_ns = read_log(arguments.log, arguments.start, arguments.end)
    if (start_ns, end_ns) != (from_ns, to_ns):
        fail(f"the netlist run gives the window {start_ns} to {end_ns} ns, the dump was taken over {from_ns} to {to_ns} ns")
    if not os.path.isfile(arguments.vcd) or os.path.getsize(arguments.vcd) == 0:
        fail(f"no dump in {arguments.vcd}")

    dump = Dump()
    with open(arguments.vcd, "rb") as vcd:
        read_header(vcd, dump)
        if dump.timescale_ps is None or dump.timescale_ps < 1:
            fail("the dump has no timescale of 1 ps or coarser")
        if dump.bits == 0:
            fail("the dump declares no signal")
        from_tick = from_ns * 1000 // dump.timescale_ps
        to_tick = to_ns * 1000 // dump.timescale_ps

        bits = dump.bits
        state = [2] * bits
        since = [from_tick] * bits
        time_in = [[0] * bits for _ in range(4)]
        toggles = [0] * bits
        seen = [False] * bits
        codes = dump.codes
        now = None
        first_time = None
        cut_offset = None
        offset = vcd.tell()
        changes = 0

        def set_bit(index, value):
            old = state[index]
            seen[index] = True
            if old == value:
                return
            time_in[old][index] += now - since[index]
            since[index] = now
            if old + value == 1:
                toggles[index] += 1
            state[index] = value

        for line in vcd:
            length = len(line)
            head = line[0] if line else 0
            if head == 35:  # '#'
                now = int(line[1:])
                if first_time is None:
                    first_time = now
                if now > to_tick:
                    fail(f"the dump runs past the window end ({now} > {to_tick} ticks) without $dumpoff")
            elif head in STATE:
                code = line[1:].strip().decode()
                if code not in codes or now is None:
                    fail(f"value change of unknown code '{code}' or before any time")
                set_bit(codes[code][0], STATE[head])
                changes += 1
            elif head in (98, 66):  # 'b', 'B'
                value, code = line[1:].split()
                code = code.decode()
                if code not in codes or now is None:
                    fail(f"value change of unknown code '{code}' or before any time")
                first, width = codes[code]
                value = value[-width:]
                fill = value[0] if value[0] in b"xXzZ" else ord("0")
                padded = bytes([fill]) * (width - len(value)) + value
                for position in range(width):
                    set_bit(first + width - 1 - position, STATE[padded[position]])
                changes += 1
            elif line.startswith(b"$dumpoff"):
                cut_offset = offset
                break
            elif head in (114, 82):  # real values carry no toggle count
                pass
            offset += length

    if first_time is None:
        fail("the dump holds no time")
    if first_time != from_tick:
        fail(f"the dump starts at {first_time} ticks, not at the window start {from_tick}")
    if now != to_tick:
        fail(f"the dump ends at {now} ticks, not at the window end {to_tick}")
    if cut_offset is not None:
        os.truncate(arguments.vcd, cut_offset)

    for index in range(bits):
        time_in[state[index]][index] += to_tick - since[index]
    never_set = bits - sum(seen)
    if never_set:
        fail(f"{never_set} bits of the dump never get a value")
    total_toggles = sum(toggles)
    toggling = sum(1 for count in toggles if count)
    unknown = sum(1 for index in range(bits) if time_in[2][index] + time_in[3][index] > 0)
    if total_toggles == 0:
        fail("no signal toggles in the window")

    write_saif(arguments.saif, dump, time_in, toggles, to_tick - from_tick, dump.timescale_ps)

    cycles = (to_ns - from_ns) / arguments.period_ns
    print(f"window {from_ns} to {to_ns} ns, {to_ns - from_ns} ns, {cycles:.0f} cycles of {arguments.period_ns} ns")
    print(f"dump: {len(dump.codes)} signals, {bits} bits, {changes} value changes")
    print(f"bits that toggle: {toggling} of {bits} ({100.0 * toggling / bits:.1f}%), {total_toggles} transitions")
    print(f"bits x or z at some time in the window: {unknown}")
    print(f"activity PASS: {arguments.vcd} ({os.path.getsize(arguments.vcd)} bytes), "
          f"{arguments.saif} ({os.path.getsize(arguments.saif)} bytes)")


def write_saif(path, dump, time_in, toggles, duration, scale_ps):
    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        f'(DESIGN "{dump_design(dump)}")',
        '(PROGRAM_NAME "tb/activity/window.py")',
        "(DIVIDER / )",
        f"(TIMESCALE {scale_ps} ps)" if scale_ps < 1000 else f"(TIMESCALE {scale_ps // 1000} ns)",
        f"(DURATION {duration})",
    ]

    def net_lines(name, low, first, width):
        if low is None:
            indices = [(None, first)]
        else:
            indices = [(low + bit, first + bit) for bit in range(width)]
        for index, bit in indices:
            label = saif_name(name) if index is None else f"{saif_name(name)}\\[{index}\\]"
            lines.append(f"({label} (T0 {time_in[0][bit]}) (T1 {time_in[1][bit]}) (TX {time_in[2][bit]}) "
                         f"(TZ {time_in[3][bit]}) (TC {toggles[bit]}))")

    def walk(name, node):
        lines.append(f"(INSTANCE {saif_name(name)}")
        if node["nets"]:
            lines.append("(NET")
            for (net, low), first, width in node["nets"]:
                net_lines(net, low, first, width)
            lines.append(")")
        for child, child_node in node["scopes"].items():
            walk(child, child_node)
        lines.append(")")

    for name, node in dump.tree["scopes"].items():
        walk(name, node)
    lines.append(")")
    with open(path, "w") as saif:
        saif.write("\n".join(lines) + "\n")


def dump_design(dump):
    return next(iter(dump.tree["scopes"]), "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    finding = commands.add_parser("find", help="read the window from a passing run")
    finding.add_argument("--log", required=True)
    finding.add_argument("--start", required=True, help="figure of the window start")
    finding.add_argument("--end", required=True, help="figure of the window end")
    finding.add_argument("--output", required=True)

    checking = commands.add_parser("check", help="check the dumping run, cut its dump at the window end, write the SAIF")
    checking.add_argument("--log", required=True)
    checking.add_argument("--start", required=True)
    checking.add_argument("--end", required=True)
    checking.add_argument("--window", required=True)
    checking.add_argument("--vcd", required=True)
    checking.add_argument("--saif", required=True)
    checking.add_argument("--period-ns", type=float, default=0.938)

    arguments = parser.parse_args()
    if arguments.command == "find":
        find(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
