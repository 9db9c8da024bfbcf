#!/usr/bin/env python3
"""Outline from the synthesized netlist."""
import argparse
import math
import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--swap", nargs="+", required=True, help="FLOP:SCANFLOP pairs")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--margin", type=float, nargs=2, default=[20.16, 22.68],
                        help="core to die in x and y, on the site and row grids")
    parser.add_argument("--column", type=float, required=True, help="height of the macro column in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)
    twins = dict(pair.split(":") for pair in args.swap)

    # Count instances by master
    counts = {}
    for line in open(args.netlist):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", line)
        if match and (match.group(1) in areas or match.group(1) in sizes):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    print(f"outline: {sum(counts.values())} instances of {len(counts)} masters in {args.netlist}")

    # Sum the areas, flops at their scan twin's area
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    for master, count in counts.items():
        if master in sizes and master not in areas:
            width, height = sizes[master]
            macro_area += width * height * count
        elif master in twins:
            cell_area += areas[twins[master]] * count
            flops += count
        else:
            cell_area += areas[master] * count
    if macro_area == 0.0:
        sys.exit("outline: no macro found in the netlist")

    # Size the core
    core_area = (cell_area + macro_area) / args.utilization
    height = snap(math.sqrt(core_area / args.aspect), 3.78)
    width = snap(core_area / height, 0.48)
    if height < args.column + 2 * 3.78:
        sys.exit(f"outline: core height {height:.2f} um leaves no room for the macro column ({args.column:.2f} um)")
    utilization = (cell_area + macro_area) / (width * height)
    print(f"outline: {flops} flops, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"outline: core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, utilization {100 * utilization:.1f}%")

    margin_x, margin_y = args.margin
    with open(args.output, "w") as out:
        out.write("# Outline\n\n")
        out.write(f"# Written by flow/outline.py from {flops} flops at their scan area, {cell_area:.0f} um2 of cells\n")
        out.write(f"# and {macro_area:.0f} um2 of macros, at {100 * args.utilization:.0f}% and {args.aspect}:1.\n")
        out.write(f"OUTLINE_CELL_AREA = {cell_area:.1f}\n")
        out.write(f"OUTLINE_MACRO_AREA = {macro_area:.1f}\n")
        out.write(f"OUTLINE_UTILIZATION = {args.utilization}\n")
        out.write(f"CORE_AREA = {margin_x:.2f} {margin_y:.2f} {margin_x + width:.2f} {margin_y + height:.2f}\n")
        out.write(f"DIE_AREA = 0 0 {2 * margin_x + width:.2f} {2 * margin_y + height:.2f}\n")
    print(f"outline: wrote {args.output}")


if __name__ == "__main__":
    main()
