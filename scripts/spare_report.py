#!/usr/bin/env python3
"""Spare cell report of a placed design."""
import argparse
import os
import re
import sys

import numpy

# Cells that hold no logic of the design, and are left out of the distances
NON_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
# Cells that sign-off leaves out of its placed cell count, with the macros
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)")


def fail(message):
    print(f"spare report: FAIL: {message}")
    sys.exit(1)


def read_lef(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                fail(f"{path}: no size of {name}")
            sizes[name] = (float(size.group(1)), float(size.group(2)), re.search(r"CLASS BLOCK", body) is not None)
    if not sizes:
        fail("no cell in the LEF files")
    return sizes


def read_components(path, sizes):
    """Return the DEF's units and, for each component, its master and centre in DEF units."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not match:
        fail(f"{path}: no units or no COMPONENTS section")
    dbu = int(units.group(1))
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"{path}: COMPONENTS declares {match.group(1)} statements and holds {len(statements)}")
    cells = {}
    for statement in statements:
        found = re.fullmatch(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+).*",
                             statement, re.S)
        if not found:
            fail(f"{path}: component not read: {statement[:80]}")
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            fail(f"{path}: {name} is a {master}, which no LEF file holds")
        width, height, _ = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, int(x) + width * dbu / 2, int(y) + height * dbu / 2)
    return dbu, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("LEF_FILES", "").split(),
                        help="LEF files of the cells and macros (default: $LEF_FILES)")
    parser.add_argument("--output", help="report to write")
    parser.add_argument("--access", metavar="TECH_LEF", help="check the pin access of every spare on the DEF's "
                        "routing, with this technology LEF, and fail if a pin has no free landing")
    parser.add_argument("--power", help="per-instance power table of a power analysis (instance, cell, internal_w, "
                        "switching_w, leakage_w, total_w), to give the spares' share")
    args = parser.parse_args()
    if not args.lef:
        fail("no LEF file given and LEF_FILES is not set")

    print(f"spare report: reading {args.def_path}")
    sizes = read_lef(args.lef)
    dbu, cells = read_components(args.def_path, sizes)

    # Group the spares by cluster and role
    clusters = {}
    for name, (master, _, _) in cells.items():
        if not name.startswith(args.prefix):
            continue
        match = re.fullmatch(rf"{re.escape(args.prefix)}(\d+)_(\d+)_(\w+)", name)
        if not match:
            fail(f"spare cell {name} not read as {args.prefix}<i>_<j>_<role>")
        clusters.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = master
    if not clusters:
        fail(f"no cell named {args.prefix}* in {args.def_path}")
    mixes = {}
    for point, mix in clusters.items():
        mixes.setdefault(tuple(sorted(mix.items())), []).append(point)
    if len(mixes) > 1:
        common = max(mixes, key=lambda mix: len(mixes[mix]))
        odd = sorted(point for mix, points in mixes.items() if mix != common for point in points)
        fail(f"{len(odd)} of {len(clusters)} clusters differ from the common mix, first {args.prefix}{odd[0][0]}_{odd[0][1]}_")
    mix = next(iter(mixes))
    spares = {name for name in cells if name.startswith(args.prefix)}
    print(f"spare report: {len(clusters)} clusters of {len(mix)} cells")

    # Distance from every logic cell to the nearest spare of each master
    logic = numpy.array([(x, y) for name, (master, x, y) in cells.items()
                         if name not in spares and not sizes[master][2] and not NON_LOGIC.match(master)])
    if not len(logic):
        fail("no logic cell")

    # Find the logic cells outside every placement blockage, where the grid may put spares
    # A partial blockage counts as a full one here.
    text = open(args.def_path).read()
    section = re.search(r"^BLOCKAGES (\d+) ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not section:
        fail(f"no BLOCKAGES section in {args.def_path}")
    boxes = [tuple(int(v) for v in box) for box in
             re.findall(r"- PLACEMENT (?:\+ SOFT |\+ PARTIAL [0-9.]+ )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", section.group(2))]
    if len(boxes) != int(section.group(1)):
        fail(f"{len(boxes)} of {section.group(1)} placement blockages read")
    free = numpy.ones(len(logic), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        free &= ~((logic[:, 0] >= x0) & (logic[:, 0] <= x1) & (logic[:, 1] >= y0) & (logic[:, 1] <= y1))
    print(f"spare report: {free.sum()} of {len(logic)} logic cells outside the {len(boxes)} placement blockages")
    masters = sorted({master for _, master in mix})
    distances = {}
    for master in masters:
        sites = numpy.array([(x, y) for name, (cell, x, y) in cells.items() if name in spares and cell == master])
        nearest = numpy.full(len(logic), numpy.inf)
        for site in sites:
            numpy.minimum(nearest, numpy.abs(logic - site).sum(axis=1), out=nearest)
        distances[master] = (nearest.max() / dbu, numpy.percentile(nearest, 99) / dbu, len(sites),
                             nearest[free].max() / dbu if free.any() else float("nan"))
        print(f"spare report: {master} nearest within {distances[master][0]:.1f} um of every logic cell")

    # Counts
    total = len(cells)
    counted = sum(1 for master, _, _ in cells.values() if not sizes[master][2] and not NOT_COUNTED.match(master))
    counted_spares = sum(1 for name in spares if not NOT_COUNTED.match(cells[name][0]))

    lines = [f"Generated by scripts/spare_report.py from {args.def_path}. Do not edit.", "",
             f"Spare cells of {args.def_path}, prefix {args.prefix}", "",
             f"Clusters: {len(clusters)}, each of {len(mix)} cells", "",
             f"{'role':8s} {'master':18s} {'cells':>6s}"]
    for role, master in mix:
        count = sum(1 for cluster in clusters.values() if cluster.get(role) == master)
        lines.append(f"{role:8s} {master:18s} {count:6d}")
    lines += ["", f"{'master':18s} {'cells':>6s} {'worst (um)':>11s} {'99% (um)':>9s} {'worst outside blockages (um)':>29s}"]
    for master in masters:
        worst, percentile, count, outside = distances[master]
        lines.append(f"{master:18s} {count:6d} {worst:11.1f} {percentile:9.1f} {outside:29.1f}")
    lines += ["", f"Distances are Manhattan, centre to centre, from each of the {len(logic)} logic cells (every cell "
                  "other than spares, macros, fill, decap, antenna diodes and tie cells) to the nearest spare of the "
                  f"master. The last column takes only the {free.sum()} logic cells outside every placement blockage "
                  "(the bank channels, the wire band, the blocked rows and the macro halos), where the grid may put "
                  "spares.", "",
              f"{'components in the DEF':52s} {total:7d}",
              f"{'cells as sign-off counts them (no fill, decap, macro)':52s} {counted:7d}",
              f"{'  of which spares':52s} {counted_spares:7d}",
              f"{'cells without the spares':52s} {counted - counted_spares:7d}"]
    if args.power:
        with open(args.power) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{args.power}: header not read: {header}")
            totals = {"all": [0.0] * 4, "spares": [0.0] * 4}
            seen = set()
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{args.power}: line not read: {line.strip()}")
                values = [float(v) for v in fields[2:]]
                for key in ("all", "spares") if fields[0] in spares else ("all",):
                    totals[key] = [a + b for a, b in zip(totals[key], values)]
                if fields[0] in spares:
                    seen.add(fields[0])
        if seen != spares:
            fail(f"{args.power}: {len(spares - seen)} spare cells have no power row")
        lines += ["", f"Power of {args.power} (W):", f"{'':8s} {'internal':>12s} {'switching':>12s} {'leakage':>12s} {'total':>12s}"]
        for key in ("all", "spares"):
            lines.append(f"{key:8s} " + " ".join(f"{value:12.4e}" for value in totals[key]))
    blocked = 0
    if args.access:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import spare_access
        access, blocked = spare_access.check_access(args.def_path, args.prefix, args.access, args.lef)
        lines += [""] + access
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.output:
        with open(args.output, "w") as output:
            output.write(report)
        print(f"spare report: written to {args.output}")
    if blocked:
        fail(f"{blocked} spare pins have no free landing")


if __name__ == "__main__":
    main()
