#!/usr/bin/env python3
"""Most March slots that installs in other sets can take from one range's tag and state steps.

A tag and state step of March waits one March slot for each install whose tag write
falls on its slot. Installs issue in the open slots between March slots, each from a
fill buffer that holds a whole line: a read miss claims a free buffer and its line is
ready read_latency open slots later, a whole-line write claims one with its first beat
and is ready two open slots after its second. The program searches every order of
installs, read claims and write beats for the one that blocks the most steps, so its
result bounds what the pipeline can do, which obeys more rules than these.
"""
import argparse
import sys
from functools import lru_cache

FREE = -1
HALF = -2


def tag_state_steps():
    """Steps of one range that use the tag and state macros, in March order."""
    rows = list(range(32))
    steps = []
    for order, operations in [(rows, 1), (rows, 2), (rows, 2), (rows[::-1], 2), (rows[::-1], 2), (rows, 1)]:
        for row in order:
            steps += [row % 4 == 0] * operations
    return steps + [True] * 8


def lost_slots(fill_buffers, read_latency):
    steps = tag_state_steps()
    count = len(steps)
    sys.setrecursionlimit(1000000)

    def advance(buffers):
        return tuple(sorted(left - 1 if left > 0 else left for left in buffers))

    @lru_cache(maxsize=None)
    def best(step, buffers):
        if step >= count:
            return 0
        held = list(buffers)
        result = best(step + 1, advance(held))
        if 0 in held:
            after = held[:]
            after[after.index(0)] = FREE
            if steps[step]:
                result = max(result, 1 + best(step, advance(after)))
            else:
                result = max(result, best(step + 1, advance(after)))
        if FREE in held:
            after = held[:]
            after[after.index(FREE)] = read_latency
            result = max(result, best(step + 1, advance(after)))
            after = held[:]
            after[after.index(FREE)] = HALF
            result = max(result, best(step + 1, advance(after)))
        if HALF in held:
            after = held[:]
            after[after.index(HALF)] = 2
            result = max(result, best(step + 1, advance(after)))
        return result

    # Every fill buffer may hold a ready line when March starts, and a snoop in the
    # start cycle can take the first slot once more.
    return 1 + best(0, tuple([0] * fill_buffers))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--buffers", type=int, nargs="+", default=[2, 4, 6])
    parser.add_argument("--read-latency", type=int, default=4, help="open slots from a read claim to its install")
    args = parser.parse_args()
    quiet = 2 * len(tag_state_steps()) + 6
    for buffers in args.buffers:
        lost = lost_slots(buffers - 1, args.read_latency)
        print(f"LINE_BUFFERS {buffers}: {lost} March slots lost, MARCH at most {quiet + 2 * lost} cycles "
              f"({quiet} without installs)")


if __name__ == "__main__":
    main()
