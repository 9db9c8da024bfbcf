#!/usr/bin/env python3
"""Register map from the interface specification."""
import argparse
import csv
import re
import sys


def list_table(lines, start):
    """Rows of the first list-table after line start, each a list of cell texts."""
    rows = []
    index = start
    while not lines[index].startswith(".. list-table::"):
        index += 1
    for line in lines[index + 1:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] = f"{rows[-1][-1]} {line.strip()}".strip()
        elif line.strip() and not line.startswith("   :"):
            break
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spec", help="interface specification (reStructuredText)")
    parser.add_argument("--parameters", required=True, help="synthesis parameters, one NAME=value a line")
    parser.add_argument("--output", required=True, help="CSV file to write")
    args = parser.parse_args()

    # find the table under its heading
    with open(args.spec) as handle:
        lines = handle.read().splitlines()
    heading = next((i for i, line in enumerate(lines) if line == "Register map"), None)
    if heading is None:
        sys.exit(f"register map: {args.spec} has no Register map section")
    rows = list_table(lines, heading)
    if not rows or [cell.lower() for cell in rows[0]] != ["offset", "name", "access", "reset", "fields"]:
        sys.exit(f"register map: unexpected table header {rows[0] if rows else None}")
    with open(args.parameters) as handle:
        parameters = dict(line.strip().split("=", 1) for line in handle if "=" in line)
    lanes = int(parameters["LANES"])

    # expand the indexed rows and fill in the lane count
    # An indexed name without its range takes the range of the row above (SCORE_r under BEST_r).
    registers = []
    last = None
    for offset, name, access, reset, fields in rows[1:]:
        indexed = re.fullmatch(r"(0x[0-9A-Fa-f]+) \+ (\d+) r", offset)
        named = re.fullmatch(r"(\w+)_r(?: \(r = 0 to (\d+)\))?", name)
        reset = reset.replace("LL", f"{lanes:02X}")
        if not indexed:
            registers.append((int(offset, 16), name, access, reset, fields))
            continue
        if not named or not (named.group(2) or last):
            sys.exit(f"register map: cannot expand {offset} {name}")
        last = int(named.group(2) or last)
        base, stride = int(indexed.group(1), 16), int(indexed.group(2))
        for r in range(last + 1):
            registers.append((base + stride * r, f"{named.group(1)}_{r}", access, reset,
                              re.sub(r"\bentry r\b", f"entry {r}", fields)))

    # check that no two registers share an offset
    offsets = [register[0] for register in registers]
    if len(set(offsets)) != len(offsets) or any(offset % 4 for offset in offsets):
        sys.exit("register map: offsets overlap or are not word aligned")

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["offset", "name", "access", "reset", "fields"])
        for offset, name, access, reset, fields in sorted(registers):
            writer.writerow([f"0x{offset:03X}", name, access, reset, fields])
    print(f"register map: {len(registers)} registers written to {args.output}")


if __name__ == "__main__":
    main()
