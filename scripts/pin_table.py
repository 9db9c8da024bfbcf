#!/usr/bin/env python3
"""Pin table of a placed design, from its pin plan."""
import argparse
import os
import re
import sys
from collections import deque

FLOP = re.compile(r"sg13g2_\w*df")
DATA_PINS = ("D", "SCD")
DEPTH = 6
EDGES = ("west", "east", "north", "south")


def fail(message):
    print(f"pin table: FAIL: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    found = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    if len(found) != int(match.group(1)):
        fail(f"{name} declares {match.group(1)} statements and holds {len(found)}")
    return found


def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                fail(f"{path}: no size of {name}")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                directions[name, pin] = direction.group(1) if direction else "INOUT"
    if not sizes:
        fail("no cell in the LEF files")
    return sizes, directions


def transform(box, orient):
    x0, y0, x1, y1 = box
    turned = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (-y1, x0, -y0, x1), "W": (y0, -x1, y1, -x0),
              "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0)}
    if orient not in turned:
        fail(f"orientation {orient} not read")
    return turned[orient]


class Layout:
    """Cells, pins and connections of a DEF."""

    def __init__(self, path, sizes, directions):
        print(f"pin table: reading {path}")
        with open(path) as source:
            text = source.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            fail(f"{path}: no units or die area")
        self.path = path
        self.dbu = int(units.group(1))
        self.die = [int(v) for v in die.groups()]
        self.directions = directions
        self.pins_of = {}
        for (cell, pin), kind in directions.items():
            self.pins_of.setdefault((cell, kind), []).append(pin)

        # Cell centres
        self.masters = {}
        self.centres = {}
        for statement in section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
            if not match:
                fail(f"component {statement.split()[1]} not read as placed")
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"{name} is a {master}, which no LEF file holds")
            width, height = (round(v * self.dbu) for v in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.masters[name] = master
            self.centres[name] = (int(x) + width / 2, int(y) + height / 2)

        # Signal pins: centre and layer
        self.pins = {}
        for statement in section(text, "PINS"):
            name = statement.split()[1]
            if "USE POWER" in statement or "USE GROUND" in statement:
                continue
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not shape or not place:
                fail(f"pin {name} not read as placed")
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
                fail(f"pin {name} is neither an input nor an output")
            x0, y0, x1, y1 = transform([int(v) for v in shape.groups()[1:]], place.group(3))
            x, y = int(place.group(1)), int(place.group(2))
            box = (x + x0, y + y0, x + x1, y + y1)
            self.pins[name] = (shape.group(1), ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), box,
                               direction.group(1))

        # Connections, ahead of the routing of each net
        self.net_of = {}
        self.members = {}
        for statement in section(text, "NETS"):
            name = statement.split()[1]
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            pairs = re.findall(r"\( (\S+) (\S+) \)", head)
            if head.count("(") != len(pairs):
                fail(f"net {name}: connections not read")
            self.members[name] = pairs
            for pair in pairs:
                self.net_of[pair] = name

    def edge(self, name):
        box = self.pins[name][2]
        if box[0] <= self.die[0]:
            return "west"
        if box[2] >= self.die[2]:
            return "east"
        if box[1] <= self.die[1]:
            return "south"
        if box[3] >= self.die[3]:
            return "north"
        return "no"

    def kind(self, inst, pin):
        return self.directions.get((self.masters.get(inst), pin))

    def registers(self, port):
        """Flops that capture an input port or launch an output port, through logic of at most DEPTH levels."""
        net = self.net_of.get(("PIN", port))
        if net is None:
            return set()
        found = set()
        seen = {net}
        queue = deque([(net, 0)])
        backward = self.pins[port][3] == "OUTPUT"
        while queue:
            net, depth = queue.popleft()
            for inst, pin in self.members[net]:
                if inst == "PIN" or inst not in self.masters:
                    continue
                master = self.masters[inst]
                direction = self.kind(inst, pin)
                if backward and direction != "OUTPUT" or not backward and direction != "INPUT":
                    continue
                if FLOP.match(master):
                    if backward or pin in DATA_PINS:
                        found.add(inst)
                    continue
                if master.startswith("RM_") or depth >= DEPTH:
                    continue
                for other in self.pins_of.get((master, "INPUT" if backward else "OUTPUT"), []):
                    following = self.net_of.get((inst, other))
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, depth + 1))
        return found

    def distances(self, port):
        """Manhattan distances in um from each register of a port to its pin."""
        px, py = self.pins[port][1]
        return {flop: (abs(self.centres[flop][0] - px) + abs(self.centres[flop][1] - py)) / self.dbu
                for flop in self.registers(port)}


def expand(item):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", item)
    if not match:
        return [item]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if first <= last else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_plan(path):
    groups = []
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            pitch = fields[2] if len(fields) > 2 else ""
            if len(fields) < 4 or fields[0] not in EDGES or not re.fullmatch(r"-|\d+(\.\d+)?", pitch):
                fail(f"{path} line {number} not read: {line.strip()}")
            names = [name for item in fields[3:] for name in expand(item)]
            if pitch == "-" and len(names) != 1:
                fail(f"{path} line {number}: a group without pitch holds one pin")
            groups.append({"edge": fields[0], "layer": fields[1], "pitch": None if pitch == "-" else float(pitch),
                           "items": fields[3:], "names": names})
    if not groups:
        fail(f"{path} holds no group")
    return groups


def measure(layout, group, claims):
    """Measure a group in a layout: ends, pitch and the distances of its registers."""
    names = group["names"]
    missing = [name for name in names if name not in layout.pins]
    if missing:
        fail(f"{layout.path}: {len(missing)} pins of the {group['edge']} group missing, first {missing[0]}")
    row = {"first": names[0], "last": names[-1], "count": len(names)}
    if claims:
        axis = 1 if group["edge"] in ("west", "east") else 0
        wrong = [name for name in names if layout.edge(name) != group["edge"] or layout.pins[name][0] != group["layer"]]
        if wrong:
            fail(f"{layout.path}: {wrong[0]} is not on the {group['edge']} edge on {group['layer']}")
        position = [layout.pins[name][1][axis] for name in names]
        steps = {round(b - a) for a, b in zip(position, position[1:])}
        if any(step <= 0 for step in steps):
            fail(f"{layout.path}: the {group['edge']} group does not follow the plan's order")
        if len(steps) > 1:
            fail(f"{layout.path}: the {group['edge']} group has steps of {sorted(s / layout.dbu for s in steps)} um")
        row["pitch"] = steps.pop() / layout.dbu if steps else None
        row["ends"] = [tuple(v / layout.dbu for v in layout.pins[name][1]) for name in (names[0], names[-1])]

    distances = []
    lonely = []
    registers = set()
    for name in names:
        found = layout.distances(name)
        registers.update(found)
        distances.extend(found.values())
        if not found:
            lonely.append(name)
    row["registers"] = len(registers)
    row["lonely"] = lonely
    row["distances"] = (min(distances), max(distances)) if distances else None
    return row


def simple_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule]


def span(row):
    return f"{row['distances'][0]:.1f} to {row['distances'][1]:.1f}" if row["distances"] else "none"


def found(row):
    return f"{row['registers']} registers at {span(row)} um" if row["distances"] else "no register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the release that follows the plan")
    parser.add_argument("--plan", required=True, help="pin plan")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("LEF_FILES", "").split(),
                        help="LEF files of the cells and macros (default: $LEF_FILES)")
    parser.add_argument("--compare", metavar="DEF", help="DEF of an earlier release, for its register distances only")
    parser.add_argument("--output", help="reStructuredText table to write")
    args = parser.parse_args()
    if not args.lef:
        fail("no LEF file given and LEF_FILES is not set")

    sizes, directions = read_lef(args.lef)
    groups = read_plan(args.plan)
    layout = Layout(args.def_path, sizes, directions)
    planned = {name for group in groups for name in group["names"]}
    unplanned = sorted(set(layout.pins) - planned)
    if unplanned:
        fail(f"{args.def_path}: {len(unplanned)} signal pins outside the plan, first {unplanned[0]}")
    rows = [measure(layout, group, True) for group in groups]
    earlier = None
    if args.compare:
        earlier_layout = Layout(args.compare, sizes, directions)
        earlier = [measure(earlier_layout, group, False) for group in groups]

    # Report the groups
    for index, (group, row) in enumerate(zip(groups, rows)):
        pins = f"{row['count']:3d} pins {row['first']} to {row['last']} at {row['pitch']:.2f} um" if row["pitch"] \
            else f"{row['count']:3d} pin  {row['first']}"
        line = f"pin table: {group['edge']:5s} {group['layer']:6s} {pins}, {found(row)}"
        if earlier:
            line += f" ({args.compare}: {found(earlier[index])})"
        print(line)
        if row["lonely"]:
            print(f"pin table:   no register within {DEPTH} levels: {', '.join(row['lonely'])}")
    for index, (group, row) in enumerate(zip(groups, rows)):
        if group["edge"] == "east":
            line = f"pin table: east group, output registers {span(row)} um from their pins in {args.def_path}"
            if earlier:
                line += f", {span(earlier[index])} um in {args.compare}"
            print(line)

    if not args.output:
        return

    # Write the table
    earlier_source = f", distances before from {args.compare}" if args.compare else ""
    lines = [f".. Generated by scripts/pin_table.py from {args.def_path} and the pin plan {args.plan}{earlier_source}. "
             "Do not edit.", "",
             "Pin table", "~~~~~~~~~", "",
             "Every signal pin is placed from the pin plan, in groups along the die edges. Pins run in the "
             "direction of rising coordinate, south to north on the west and east edges and west to east on the "
             "north and south edges. Coordinates are the centres of the pin shapes in um.", ""]
    header = ["Edge", "Layer", "First pin", "At", "Last pin", "At", "Pitch (um)", "Pins", "Order"]
    table = []
    for group, row in zip(groups, rows):
        first, last = row["ends"]
        table.append([group["edge"], group["layer"], row["first"], f"({first[0]:.2f}, {first[1]:.2f})",
                      row["last"], f"({last[0]:.2f}, {last[1]:.2f})",
                      f"{row['pitch']:.2f}" if row["pitch"] else "single", row["count"], " ".join(group["items"])])
    lines += simple_table(header, table)

    lines += ["", "Port registers", "^^^^^^^^^^^^^^", "",
              f"The port registers of an input pin are the flip-flops whose D or SCD input the pin reaches through at "
              f"most {DEPTH} levels of logic. Those of an output pin are the flip-flops that drive it through at most "
              f"{DEPTH} levels. Distances are Manhattan, from the centre of the cell to the centre of the pin, in um.",
              ""]
    header = ["Edge", "First pin", "Registers", "Distance (um)"]
    if earlier:
        header += ["Registers before", "Distance before (um)"]
    table = []
    for index, (group, row) in enumerate(zip(groups, rows)):
        entry = [group["edge"], row["first"], row["registers"], span(row)]
        if earlier:
            entry += [earlier[index]["registers"], span(earlier[index])]
        table.append(entry)
    lines += simple_table(header, table)
    if earlier:
        lines += ["", f"The columns marked before measure {args.compare} with the same groups of pins, wherever that "
                      "layout places them."]
    lonely = [name for row in rows for name in row["lonely"]]
    if lonely:
        lines += ["", f"These pins have no port register by that rule: {', '.join(f'``{name}``' for name in lonely)}."]
    for index, (group, row) in enumerate(zip(groups, rows)):
        if group["edge"] == "east" and row["distances"]:
            sentence = f"The output registers of the east group stand {span(row)} um from their pins"
            if earlier and earlier[index]["distances"]:
                sentence += f", against {span(earlier[index])} um before"
            lines += ["", sentence + "."]
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pin table: written to {args.output}")


if __name__ == "__main__":
    main()
