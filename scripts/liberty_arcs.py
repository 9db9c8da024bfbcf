#!/usr/bin/env python3
"""List the timing arcs of two Liberty views of one block that moved by more than a threshold"""

import argparse
import re
import sys


def groups(text, start, end):
    """(kind, argument, body start, body end) of each group directly inside text[start:end]"""
    found = []
    index = start
    pattern = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
    while True:
        match = pattern.search(text, index, end)
        if not match:
            return found
        depth = 1
        position = match.end()
        while depth:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        found.append((match.group(1), match.group(2).strip().strip('"'), match.end(), position - 1))
        index = position


def numbers(text):
    return [float(v) for v in re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', text)]


def indices(body):
    found = []
    for axis in ("index_1", "index_2"):
        match = re.search(axis + r'\s*\(\s*"([^"]*)"\s*\)', body)
        found.append(numbers(match.group(1)) if match else None)
    return found


def read_arcs(path):
    text = open(path).read()
    libraries = groups(text, 0, len(text))
    if not libraries:
        sys.exit(f"liberty arcs: FAIL: no library group in {path}")
    arcs = {}
    templates = {}
    for kind, name, start, end in groups(text, libraries[0][2], libraries[0][3]):
        if kind == "lu_table_template":
            templates[name] = indices(text[start:end])
        if kind != "cell":
            continue
        pins = []
        for kind2, name2, start2, end2 in groups(text, start, end):
            if kind2 == "pin":
                pins.append((name2, start2, end2))
            elif kind2 == "bus":
                pins += [(n, s, e) for k, n, s, e in groups(text, start2, end2) if k == "pin"]
        for pin, start2, end2 in pins:
            seen = {}
            for kind3, name3, start3, end3 in groups(text, start2, end2):
                if kind3 != "timing":
                    continue
                body = text[start3:end3]
                related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', body)
                kind_text = re.search(r'timing_type\s*:\s*"?(\w+)"?', body)
                key = (pin, related.group(1) if related else "-", kind_text.group(1) if kind_text else "combinational")
                seen[key] = seen.get(key, 0) + 1
                for kind4, name4, start4, end4 in groups(text, start3, end3):
                    body = text[start4:end4]
                    values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
                    if not values:
                        continue
                    axes = templates.get(name4, [None, None])
                    local = indices(body)
                    axes = [local[i] if local[i] is not None else axes[i] for i in range(2)]
                    axes = [axis for axis in axes if axis is not None]
                    table = numbers(values.group(1))
                    size = 1
                    for axis in axes:
                        size *= len(axis)
                    if size != len(table):
                        sys.exit(f"liberty arcs: FAIL: {path}: table {pin} {kind4} has {len(table)} values for "
                                 f"axes of {[len(a) for a in axes]}")
                    arcs[key + (seen[key], kind4)] = (axes, table)
    if not arcs:
        sys.exit(f"liberty arcs: FAIL: no timing arc in {path}")
    return arcs


def interpolate(axis, value):
    """the two neighbouring indices and the weight of the second, extrapolating at the ends"""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, point):
    """the table's value at a point of its axes, bilinear"""
    axes, values = table
    if not axes:
        return values[0]
    if len(axes) == 1:
        low, high, weight = interpolate(axes[0], point[0])
        return values[low] + weight * (values[high] - values[low])
    width = len(axes[1])
    low1, high1, weight1 = interpolate(axes[0], point[0])
    low2, high2, weight2 = interpolate(axes[1], point[1])

    def at(i, j):
        return values[i * width + j]
    first = at(low1, low2) + weight2 * (at(low1, high2) - at(low1, low2))
    second = at(high1, low2) + weight2 * (at(high1, high2) - at(high1, low2))
    return first + weight1 * (second - first)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "OLD", "NEW"), required=True)
    parser.add_argument("--threshold-ns", type=float, default=0.010)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--list-new-arcs", action="store_true",
                        help="list arcs that only one view has, instead of failing on them")
    args = parser.parse_args()
    lines = [f".. Generated by scripts/liberty_arcs.py; do not edit.", "", args.title, "", ".. list-table::",
             "   :header-rows: 1", "", "   * - corner", "     - pin", "     - related pin", "     - type",
             "     - table", "     - largest change (ns)"]
    total = 0
    for name, old_path, new_path in args.corner:
        old, new = read_arcs(old_path), read_arcs(new_path)
        only = sorted(set(old) ^ set(new))
        if only and not args.list_new_arcs:
            sys.exit(f"liberty arcs: FAIL: the {name} views have different arcs: {only[:5]}")
        moved = [(key, "only in the new view" if key in new else "only in the old view") for key in only]
        for key in sorted(set(old) & set(new)):
            # compared where both tables have their points, else at the old table's points
            axes = [[v for v in axis if any(abs(v - w) < 1e-6 for w in other)] or axis
                    for axis, other in zip(old[key][0], new[key][0])]
            points = [()]
            for axis in axes:
                points = [p + (v,) for p in points for v in axis]
            change = max((lookup(new[key], point) - lookup(old[key], point) for point in points), key=abs,
                         default=0.0)
            if abs(change) > args.threshold_ns:
                moved.append((key, change))
        print(f"liberty arcs: {name}: {len(old)} tables, {len(moved) - len(only)} moved by more than "
              f"{1000 * args.threshold_ns:.0f} ps, {len(only)} in one view only")
        for (pin, related, kind, index, table), change in moved:
            lines += [f"   * - {name}", f"     - ``{pin}``", f"     - ``{related}``", f"     - {kind}",
                      f"     - {table}", f"     - {change:+.3f}" if isinstance(change, float) else f"     - {change}"]
        total += len(moved)
    if total == 0:
        lines += ["   * - all", "     - none", "     -", "     -", "     -", "     -"]
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
