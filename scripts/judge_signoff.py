#!/usr/bin/env python3
"""Verdicts of each level's whole sign-off run and of flat timing."""

import argparse
import re
import sys
from pathlib import Path

LEVEL_VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN) (\S+)(?: \(not signed off\))?:")
FLAT_MISS = re.compile(r"^FAIL (\S+) (\S+): (.*)$")
MISS_FIGURE = re.compile(r"(setup WNS|hold) (-?\d+\.\d) ps")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_status(text, what):
    try:
        return int(text.strip())
    except ValueError:
        fail(f"{what}: exit status not read ({text.strip()!r})")


def pending_rows(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = {}
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        rows[key] = reason.strip()
    return rows


# SIGNOFF OPEN stands only because sign-off gives it when every miss is pending.
def judge_level(args):
    try:
        lines = [line for line in Path(args.log).read_text().splitlines() if line.strip()]
    except OSError as error:
        fail(f"{args.design}: cannot read {args.log}: {error.strerror}")
    status = read_status(Path(args.status).read_text() if Path(args.status).is_file() else "", args.design)
    last = lines[-1] if lines else "(empty log)"
    match = LEVEL_VERDICT.match(last)
    if status != 0 or match is None or match.group(2) != args.design:
        fail(f"{args.design}: sign-off exit {status}, last line: {last}")
    print(f"PASS {args.design}: {last}")


# A miss stands when its row gives each figure of it; a row with no miss is stale.
def judge_flat(args):
    key = f"project:flat_timing:{args.mode}.{args.corner}"
    rows = pending_rows(args.pending)
    status = read_status(args.status, key)
    summary = Path(args.summary)
    lines = summary.read_text().splitlines() if summary.is_file() else []
    last = lines[-1] if lines else "(no summary)"

    if status == 0 and last == f"PASS {args.corner} {args.mode}":
        if key in rows:
            fail(f"{key}: timing is met, so its pending row must be removed")
        print(f"PASS {key}: met")
        return

    miss = FLAT_MISS.match(last)
    if status != 3 or miss is None or (miss.group(1), miss.group(2)) != (args.corner, args.mode):
        fail(f"{key}: not judged (exit {status}), last line: {last}")
    figures = [f"{kind} {value} ps" for kind, value in MISS_FIGURE.findall(miss.group(3))]
    if not figures:
        fail(f"{key}: miss not read: {last}")
    if key not in rows:
        fail(f"{key}: {miss.group(3)}, and signoff/pending has no row for it")
    missing = [figure for figure in figures if figure not in rows[key]]
    if missing:
        fail(f"{key}: the pending row does not give {', '.join(missing)}")
    print(f"OPEN {key}: {miss.group(3)}, listed in pending")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("level", help="one level's sign-off run")
    level.add_argument("--design", required=True)
    level.add_argument("--log", required=True)
    level.add_argument("--status", required=True, help="file holding the run's exit status")
    level.set_defaults(judge=judge_level)

    flat = commands.add_parser("flat", help="one flat-timing run")
    flat.add_argument("--mode", required=True)
    flat.add_argument("--corner", required=True)
    flat.add_argument("--summary", required=True)
    flat.add_argument("--status", required=True, help="the run's exit status")
    flat.add_argument("--pending", required=True)
    flat.set_defaults(judge=judge_flat)

    args = parser.parse_args()
    args.judge(args)


if __name__ == "__main__":
    main()
