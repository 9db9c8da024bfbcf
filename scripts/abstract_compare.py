#!/usr/bin/env python3
"""Compare a release's abstract LEF with the one a top already holds.

The geometry (outline, pin names, directions, uses, port shapes and obstructions) must be equal: the script exits 1
where it is not, or where a file can't be read or a line isn't understood. The antenna figures are then compared
pin by pin, and each changed pin is judged from a top's side:

- worse: one of the block's own figures that a top's antenna check adds to its wire grew (partial metal, side or cut
  area, or the largest cumulative ratio), or a figure that protects that wire (gate or diffusion area) fell or went;
- not worse: only the other direction.

With --def-old and --def-new (the two final DEFs), each changed pin also gets the cells on its net and what changed
about them, which is where the figures come from.

Writes an RST table with --rst. Exits 1 with --fail-on-worse when a pin is worse.
"""

import argparse
import re
import sys

# Figures that a top's check adds to its own wire: larger is worse
ADDED = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
         "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")
# Figures that protect the top's wire: smaller is worse
PROTECTING = ("ANTENNAGATEAREA", "ANTENNADIFFAREA")
OTHER_ANTENNA = ("ANTENNAMODEL",)


class LefError(Exception):
    pass


def read_lef(path):
    """Return (geometry lines outside pins, {pin: (geometry lines, {(figure, layer): value})}, pin order)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as err:
        raise LefError(f"{path}: {err}")
    outside = []
    pins = {}
    order = []
    current = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if current is None:
            match = re.match(r"PIN (\S+)$", line)
            if match:
                current = match.group(1)
                if current in pins:
                    raise LefError(f"{path}:{number}: pin {current} twice")
                pins[current] = ([], {})
                order.append(current)
            else:
                outside.append(line)
            continue
        if line == f"END {current}":
            current = None
            continue
        if line.startswith("ANTENNA"):
            match = re.match(r"(ANTENNA\w+) (\S+)(?: LAYER (\S+))? ;$", line)
            if not match:
                raise LefError(f"{path}:{number}: antenna line not understood: {line}")
            figure, value, layer = match.groups()
            if figure in OTHER_ANTENNA:
                pins[current][0].append(line)
                continue
            if figure not in ADDED + PROTECTING:
                raise LefError(f"{path}:{number}: antenna figure {figure} not known")
            try:
                pins[current][1][(figure, layer)] = float(value)
            except ValueError:
                raise LefError(f"{path}:{number}: value not a number: {line}")
            continue
        pins[current][0].append(line)
    if current is not None:
        raise LefError(f"{path}: pin {current} has no END")
    if not pins:
        raise LefError(f"{path}: no pins")
    return outside, pins, order


def read_def_port_cells(path):
    """Return {pin: [(instance, master, x, y, orientation)]} for each pin's net, in the DEF."""
    section = None
    text = ""
    components = {}
    pin_net = {}
    nets = {}
    try:
        handle = open(path)
    except OSError as err:
        raise LefError(f"{path}: {err}")
    with handle:
        for raw in handle:
            line = raw.strip()
            for name, key in (("COMPONENTS", "C"), ("PINS", "P"), ("NETS", "N")):
                if line.startswith(name + " "):
                    section = key
                    break
                if line.startswith("END " + name):
                    section = None
                    break
            else:
                if section is None:
                    continue
                text += " " + line
                if not line.endswith(";"):
                    continue
                item, text = text.strip(), ""
                if section == "C":
                    match = re.match(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
                    if match:
                        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                      match.group(5))
                elif section == "P":
                    match = re.match(r"- (\S+) \+ NET (\S+)", item)
                    if match:
                        pin_net[match.group(1)] = match.group(2)
                elif section == "N":
                    match = re.match(r"- (\S+) (.*)", item)
                    if match:
                        head = match.group(2).split("+", 1)[0]
                        nets[match.group(1)] = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head)
                                                if inst != "PIN"]
    if not pin_net:
        raise LefError(f"{path}: no pins read")
    cells = {}
    for pin, net in pin_net.items():
        cells[pin] = [(inst,) + components.get(inst, ("?", 0, 0, "?")) for inst in nets.get(net, [])]
    return cells


def cause(old_cells, new_cells, dbu=1000):
    """Say what differs between the cells on a pin's net in the two layouts."""
    if not old_cells and not new_cells:
        return "no cell on the net in either"
    if len(old_cells) != len(new_cells):
        return f"{len(old_cells)} cells on the net, now {len(new_cells)}"
    old_masters = sorted(c[1] for c in old_cells)
    new_masters = sorted(c[1] for c in new_cells)
    if old_masters != new_masters:
        changed = [f"{a} now {b}" for a, b in zip(old_masters, new_masters) if a != b]
        return "other cells: " + ", ".join(changed)
    if len(old_cells) == 1:
        (_, _, x0, y0, o0), (_, _, x1, y1, o1) = old_cells[0], new_cells[0]
        parts = []
        if (x0, y0) != (x1, y1):
            parts.append(f"cell moved {abs(x1 - x0) / dbu:.2f} um in x, {abs(y1 - y0) / dbu:.2f} um in y")
        if o0 != o1:
            parts.append(f"flipped ({o0} now {o1})")
        return ", ".join(parts) if parts else "same cell and place, other wiring"
    return "same masters, other places or wiring"


def fmt(value):
    return "-" if value is None else f"{value:g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old", help="abstract LEF that the top holds")
    parser.add_argument("new", help="abstract LEF of the new release")
    parser.add_argument("--def-old")
    parser.add_argument("--def-new")
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("--rst", help="write the table here")
    parser.add_argument("--source", default="", help="line naming the run, for the RST header")
    parser.add_argument("--fail-on-worse", action="store_true")
    args = parser.parse_args()

    try:
        old_outside, old_pins, old_order = read_lef(args.old)
        new_outside, new_pins, new_order = read_lef(args.new)
        cells = None
        if args.def_old or args.def_new:
            if not (args.def_old and args.def_new):
                raise LefError("give both --def-old and --def-new")
            cells = (read_def_port_cells(args.def_old), read_def_port_cells(args.def_new))
    except LefError as err:
        print(f"abstract compare: FAIL, {err}")
        return 1

    problems = []
    if old_outside != new_outside:
        problems.append("outline, header or obstructions differ")
    if old_order != new_order:
        problems.append(f"pins differ: {len(old_order)} against {len(new_order)}, or in another order")
    for pin in old_order:
        if pin in new_pins and old_pins[pin][0] != new_pins[pin][0]:
            problems.append(f"pin {pin}: direction, use or port shapes differ")
    if problems:
        for problem in problems[:20]:
            print(f"abstract compare: {problem}")
        print(f"abstract compare: FAIL, geometry differs ({len(problems)} items)")
        return 1

    rows = []
    for pin in old_order:
        old_fig, new_fig = old_pins[pin][1], new_pins[pin][1]
        if old_fig == new_fig:
            continue
        worse = []
        for key in sorted(set(old_fig) | set(new_fig), key=lambda k: (k[0], k[1] or "")):
            a, b = old_fig.get(key), new_fig.get(key)
            if a == b:
                continue
            figure = key[0]
            if figure in ADDED and (a is None or (b is not None and b > a)):
                worse.append(key)
            if figure in PROTECTING and (b is None or (a is not None and b < a)):
                worse.append(key)
        changed = [k for k in set(old_fig) | set(new_fig) if old_fig.get(k) != new_fig.get(k)]
        def largest(figures, name):
            values = [v for (f, _), v in figures.items() if f == name]
            return max(values) if values else None
        row = {
            "pin": pin,
            "worse": bool(worse),
            "changed": len(changed),
            "car_old": largest(old_fig, "ANTENNAMAXAREACAR"),
            "car_new": largest(new_fig, "ANTENNAMAXAREACAR"),
            "gate_old": largest(old_fig, "ANTENNAGATEAREA"),
            "gate_new": largest(new_fig, "ANTENNAGATEAREA"),
            "metal_old": sum(v for (f, _), v in old_fig.items() if f == "ANTENNAPARTIALMETALAREA"),
            "metal_new": sum(v for (f, _), v in new_fig.items() if f == "ANTENNAPARTIALMETALAREA"),
        }
        if cells is not None:
            row["cause"] = cause(cells[0].get(pin, []), cells[1].get(pin, []))
        rows.append(row)

    worse_count = sum(r["worse"] for r in rows)
    summary = (f"abstract compare: geometry equal ({len(old_order)} pins); antenna figures differ on {len(rows)} pins, "
               f"{worse_count} of them worse for a top, {len(rows) - worse_count} not worse")
    print(summary)
    for row in rows:
        print(f"  {row['pin']}: {'worse' if row['worse'] else 'not worse'}; largest CAR {fmt(row['car_old'])} now "
              f"{fmt(row['car_new'])}; metal {row['metal_old']:g} now {row['metal_new']:g} um2"
              + (f"; {row['cause']}" if "cause" in row else ""))

    if args.rst:
        out = []
        out += [".. Generated by scripts/abstract_compare.py; do not edit." + (f" {args.source}" if args.source else ""),
                ""]
        out += [f"Abstract antenna figures of {args.new_name} against {args.old_name}", ""]
        out += [f"Geometry (outline, pins, port shapes, obstructions) is equal on all {len(old_order)} pins. "
                f"The antenna figures differ on {len(rows)} pins: {worse_count} are worse for a top (a figure that "
                "the top's antenna check adds to its wire grew, or a protecting gate or diffusion area fell), "
                f"{len(rows) - worse_count} are not worse. Metal is the sum of the partial metal areas of all layers; "
                "CAR is the largest cumulative area ratio the block gives.", ""]
        out += [".. list-table::", "   :header-rows: 1", ""]
        head = ["pin", "for a top", "largest CAR", "metal um2", "gate area um2"]
        if cells is not None:
            head.append("cells on the net")
        out.append("   * - " + head[0])
        out += [f"     - {h}" for h in head[1:]]
        for row in rows:
            out.append(f"   * - ``{row['pin']}``")
            out.append(f"     - {'worse' if row['worse'] else 'not worse'}")
            out.append(f"     - {fmt(row['car_old'])} / {fmt(row['car_new'])}")
            out.append(f"     - {row['metal_old']:g} / {row['metal_new']:g}")
            out.append(f"     - {fmt(row['gate_old'])} / {fmt(row['gate_new'])}")
            if cells is not None:
                out.append(f"     - {row['cause']}")
        out += ["", f"Each pair is {args.old_name} / {args.new_name}.", ""]
        with open(args.rst, "w") as handle:
            handle.write("\n".join(out))

    if args.fail_on_worse and worse_count:
        print(f"abstract compare: FAIL, {worse_count} pins worse for a top")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
