#!/usr/bin/env python3
"""Resolved SDC views against the sessions that wrote them."""
import argparse
import os
import re
import sys

KINDS = {
    "clocks": ("create_clock", "create_generated_clock"),
    "input delays": ("set_input_delay",),
    "output delays": ("set_output_delay",),
    "exceptions": ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay"),
}
SDC_COMMAND = re.compile(r"^(current_design|create_clock|create_generated_clock|group_path|set_[a-z_]+)$")
FINDING = re.compile(r"\[(WARNING|ERROR) |^Error")


def commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def count(lines):
    first = [line.split()[0] for line in lines]
    counts = {kind: sum(word in names for word in first) for kind, names in KINDS.items()}
    counts["all commands"] = len(first)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--view", required=True, help="the handed-off SDC")
    parser.add_argument("--session", required=True, help="write_sdc of the session that wrote the view")
    parser.add_argument("--fresh", required=True, help="write_sdc of a fresh session that read the view")
    parser.add_argument("--log", required=True, help="log of the fresh session")
    args = parser.parse_args()
    failures = []

    # keep to plain SDC commands
    for line in commands(args.view):
        word = line.split()[0]
        if not SDC_COMMAND.match(word):
            failures.append(f"{args.view} holds a command that is no SDC constraint: {line[:80]}")

    # read the fresh session's findings after the view was opened
    log = open(args.log).read().splitlines() if os.path.exists(args.log) else []
    opened = [index for index, line in enumerate(log) if line.startswith("read view sdc: reading")]
    if not opened or not any(line.startswith("read view sdc: read ") for line in log):
        failures.append(f"{args.log}: the fresh session did not finish reading the view")
    for line in log[opened[0] if opened else 0:]:
        if FINDING.search(line):
            failures.append(f"{args.log}: {line.strip()}")

    # compare the counts
    session = count(commands(args.session))
    print(f"{'mode':<6} {'kind':<14} {'session':>7} {'fresh':>6}")
    fresh = count(commands(args.fresh)) if os.path.exists(args.fresh) else {}
    for kind, number in session.items():
        found = fresh.get(kind)
        good = found == number
        print(f"{args.mode:<6} {kind:<14} {number:7d} {found if found is not None else '-':>6}{'' if good else '  FAIL'}")
        if not good:
            failures.append(f"{args.mode}: {kind} {number} in the writing session, {'none' if found is None else found} after a fresh read")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check view sdc: {args.mode} {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
