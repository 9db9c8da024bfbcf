#!/usr/bin/env python3
"""Group the failing endpoints of scripts/path_classes.tcl by unit and path class.

Each class gets its endpoint count, worst and median slack, and at its worst endpoint the logic depth, the wire on the
data path, the clock skew (capture latency less launch latency) and the OCV share. Exit 1 on a table that can't be
read: a missing column, a row of the wrong width or a figure that is not a number.
"""
import argparse
import statistics
import sys

COLUMNS = ["endpoint", "startpoint", "unit", "class", "slack", "depth", "wire_um", "launch_ns", "capture_ns",
           "skew_ns", "ocv_ns", "data_ns", "crpr_ns"]
NUMBERS = COLUMNS[4:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--output")
    args = parser.parse_args()
    with open(args.table) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"path classes: {args.table} has no header of {len(COLUMNS)} columns")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"path classes: line {number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in NUMBERS:
                row[name] = float(row[name])
        except ValueError:
            sys.exit(f"path classes: line {number} has a figure that is not a number")
        rows.append(row)
    classes = {}
    for row in rows:
        classes.setdefault((row["unit"], row["class"]), []).append(row)
    out = [f"{len(rows)} endpoints in {len(classes)} classes, slack summed over them "
           f"{sum(r['slack'] for r in rows):.3f} ns",
           f"{'unit':<20} {'endpoints':>9} {'worst':>7} {'median':>7} {'depth':>5} {'wire um':>7} {'skew':>6} "
           f"{'ocv':>6} {'data':>6}  class (launch -> capture)"]
    for (unit, name), members in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        out.append(f"{unit:<20} {len(members):>9} {worst['slack']:>7.3f} "
                   f"{statistics.median(r['slack'] for r in members):>7.3f} {worst['depth']:>5.0f} "
                   f"{worst['wire_um']:>7.0f} {worst['skew_ns']:>6.3f} {worst['ocv_ns']:>6.3f} {worst['data_ns']:>6.3f}  {name}")
    text = "\n".join(out) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
