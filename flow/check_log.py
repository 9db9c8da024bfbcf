#!/usr/bin/env python3
"""Fail on the findings of the constraint check logs of all modes"""
import re
import sys

# Messages that mean a constraint matched nothing, or a design fault
FINDINGS = [
    (r"\[WARNING STA-\d+\] .*not found", "object not found"),
    (r"\[WARNING STA-\d+\] .*does nothing", "exception that does nothing"),
    (r"^check: illegal macro", "illegal macro"),
    (r"^check: unconnected supply", "unconnected supply"),
    (r"\[ERROR ", "tool error"),
]

# check_setup findings that are faults only when no mode times the pin, because case analysis
# switches off the scan, BIST and observation paths in the modes that do not use them
PER_MODE = ("unconstrained endpoints", "unclocked register/latch pins")


def read_log(path):
    lines = open(path).read().splitlines()
    if not any(line.startswith("check: done") for line in lines):
        raise SystemExit(f"check_log: {path} did not finish")
    listed = {kind: set() for kind in PER_MODE}
    other = []
    current = None
    for line in lines:
        header = re.match(r"^Warning: There (?:is|are) \d+ (.*?)\.?$", line)
        if header:
            kind = header.group(1)
            if kind in listed:
                current = listed[kind]
            else:
                current = None
                other.append(line.strip())
            continue
        if current is not None and line.startswith("  "):
            current.add(line.strip())
            continue
        current = None
    return lines, listed, other


def main():
    failures = 0
    common = None
    for path in sys.argv[1:]:
        lines, listed, other = read_log(path)
        for line in lines:
            for pattern, what in FINDINGS:
                if re.search(pattern, line):
                    print(f"check_log: {path}: {what}: {line.strip()}")
                    failures += 1
                    break
        for line in other:
            print(f"check_log: {path}: check_setup: {line}")
            failures += 1
        if common is None:
            common = listed
        else:
            common = {kind: common[kind] & listed[kind] for kind in PER_MODE}
        print(f"check_log: read {path}: " + ", ".join(f"{len(v)} {k} in this mode" for k, v in listed.items()))
    for kind, pins in (common or {}).items():
        for pin in sorted(pins):
            print(f"check_log: {kind} in every mode: {pin}")
            failures += 1
    print(f"check_log: {failures} findings")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
