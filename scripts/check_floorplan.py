#!/usr/bin/env python3
"""Floorplan and scan check of a placed design."""
import argparse
import os
import re
import sys

SAMPLE_PORTS = ("fe_",)
EAST_PORTS = ("dm_",)
NORTH_PORTS = ("ahb_", "hclk", "hresetn", "irq")
SOUTH_PORTS = ("core_clk", "core_rst_n", "test_mode", "scan_", "bist_")
ORIENTATIONS = {"u_bank0": "N", "u_bank1": "FS", "u_bank2": "N", "u_bank3": "FS", "u_bank4": "N",
                "u_dline": "FS", "u_re0": "N", "u_re1": "N"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
EDGES = ("west", "east", "north", "south")
TIE_FANOUT = 8

failures = []


def check(condition, message):
    print(f"{'pass' if condition else 'FAIL'}: {message}")
    if not condition:
        failures.append(message)


def statements(text, section):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_floorplan: FAIL: no {section} section")
    found = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    if len(found) != int(match.group(1)):
        sys.exit(f"check_floorplan: FAIL: {section} declares {match.group(1)} statements and holds {len(found)}")
    return found


def connections(statement):
    """Return the (instance, pin) pairs of a net statement, ahead of its routing."""
    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
    pairs = re.findall(r"\( (\S+) (\S+) \)", head)
    if head.count("(") != len(pairs):
        sys.exit(f"check_floorplan: FAIL: net {statement.split()[1]}: connections not read")
    return pairs


def lef_cells(paths):
    sizes = {}
    directions = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body) is not None
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                directions[name, pin] = direction.group(1) if direction else "INOUT"
    return sizes, directions


def expand(item):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", item)
    if not match:
        return [item]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if first <= last else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_plan(path):
    """Return the groups of a pin plan: edge, layer, pitch in um (None for a single pin) and names."""
    groups = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        pitch = fields[2] if len(fields) > 2 else ""
        if len(fields) < 4 or fields[0] not in EDGES or not re.fullmatch(r"-|\d+(\.\d+)?", pitch):
            sys.exit(f"check_floorplan: FAIL: {path} line {number} not read: {line.strip()}")
        names = [name for item in fields[3:] for name in expand(item)]
        if pitch == "-" and len(names) != 1:
            sys.exit(f"check_floorplan: FAIL: {path} line {number}: a group without pitch holds one pin")
        groups.append((fields[0], fields[1], None if pitch == "-" else float(pitch), names))
    if not groups:
        sys.exit(f"check_floorplan: FAIL: {path} holds no group")
    return groups


def along(edge, point):
    return point[1] if edge in ("west", "east") else point[0]


def pin_box(statement, x, y, orient):
    """Return the box of a pin's first shape, placed at its origin."""
    shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if not shape:
        sys.exit(f"check_floorplan: FAIL: pin {statement.split()[1]}: shape not read")
    x0, y0, x1, y1 = (int(v) for v in shape.groups())
    turned = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (-y1, x0, -y0, x1), "W": (y0, -x1, y1, -x0),
              "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0)}
    if orient not in turned:
        sys.exit(f"check_floorplan: FAIL: pin {statement.split()[1]}: orientation {orient} not read")
    bx0, by0, bx1, by1 = turned[orient]
    return x + bx0, y + by0, x + bx1, y + by1


def pin_edge(box, die):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "no"


def check_plan(groups, pins, die, dbu):
    """Hold every group of the plan to its edge, layer, order, pitch and contiguity."""
    centres = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, (_, box) in pins.items()}
    edges = {name: pin_edge(box, die) for name, (_, box) in pins.items()}
    planned = [name for _, _, _, names in groups for name in names]
    twice = sorted({name for name in planned if planned.count(name) > 1})
    check(not twice, f"every pin in one group of the plan only ({', '.join(twice[:5]) or 'none twice'})")
    unplanned = sorted(set(pins) - set(planned))
    check(not unplanned, f"every signal pin in the pin plan ({len(pins) - len(unplanned)} of {len(pins)}"
          + (f", not {', '.join(unplanned[:5])}" if unplanned else "") + ")")

    for edge, layer, pitch, names in groups:
        label = f"{edge} group {names[0]}" + (f" to {names[-1]}" if len(names) > 1 else "")
        missing = [name for name in names if name not in pins]
        check(not missing, f"{label}: {len(names)} pins placed" + (f" (missing {', '.join(missing[:5])})" if missing else ""))
        names = [name for name in names if name in pins]
        if not names:
            continue

        off_edge = [f"{name} on the {edges[name]} edge" for name in names if edges[name] != edge]
        check(not off_edge, f"{label}: on the {edge} edge" + (f" ({', '.join(off_edge[:3])})" if off_edge else ""))
        off_layer = [f"{name} on {'/'.join(sorted(pins[name][0]))}" for name in names if pins[name][0] != {layer}]
        check(not off_layer, f"{label}: on {layer}" + (f" ({', '.join(off_layer[:3])})" if off_layer else ""))

        if len(names) < 2:
            continue

        # Order and pitch along the edge, by rising coordinate
        axis = "y" if edge in ("west", "east") else "x"
        position = [along(edge, centres[name]) for name in names]
        reversed_pairs = [f"{a} at {axis} {p / dbu:.3f} um, then {b} at {q / dbu:.3f} um"
                          for a, b, p, q in zip(names, names[1:], position, position[1:]) if q <= p]
        check(not reversed_pairs, f"{label}: in the plan's order by rising {axis}"
              + (f" ({len(reversed_pairs)} out of order, first {reversed_pairs[0]})" if reversed_pairs else ""))
        if pitch is not None:
            steps = [(a, b, q - p) for a, b, p, q in zip(names, names[1:], position, position[1:])]
            uneven = [f"{a} to {b} {step / dbu:.3f} um" for a, b, step in steps if abs(step - pitch * dbu) > 1]
            check(not uneven, f"{label}: every step {pitch:.2f} um"
                  + (f" ({len(uneven)} steps off, first {uneven[0]})" if uneven else ""))

        # No other pin of the edge between the first and last
        low, high = min(position), max(position)
        strangers = sorted(name for name in pins if name not in names and edges[name] == edge
                           and low <= along(edge, centres[name]) <= high)
        check(not strangers, f"{label}: no other pin between its ends"
              + (f" ({', '.join(strangers[:5])})" if strangers else ""))


def check_spares(prefix, cells, directions, loads, net_of):
    """Hold the spare clusters to one mix of masters, with every input tied in its cluster and every output open."""
    clusters = {}
    for name, cell in cells.items():
        if not name.startswith(prefix):
            continue
        match = re.fullmatch(rf"{re.escape(prefix)}(\d+)_(\d+)_(\w+)", name)
        if not match:
            sys.exit(f"check_floorplan: FAIL: spare cell {name} not read as {prefix}<i>_<j>_<role>")
        clusters.setdefault(f"{prefix}{match.group(1)}_{match.group(2)}_", {})[match.group(3)] = name
    check(len(clusters) > 0, f"spare clusters with prefix {prefix} ({len(clusters)})")
    if not clusters:
        return

    # Same mix of masters in every cluster
    mixes = {}
    for cluster, members in clusters.items():
        mix = tuple(sorted((role, cells[name][0]) for role, name in members.items()))
        mixes.setdefault(mix, []).append(cluster)
    common = max(mixes, key=lambda mix: len(mixes[mix]))
    odd = sorted(cluster for mix, names in mixes.items() if mix != common for cluster in names)
    differences = ""
    if odd:
        theirs = {(role, cells[name][0]) for role, name in clusters[odd[0]].items()}
        differences = (f", not {len(odd)}: {', '.join(odd[:5])}; {odd[0]} has "
                       + ", ".join(f"{r}:{m}" for r, m in sorted(theirs - set(common))) + " in place of "
                       + ", ".join(f"{r}:{m}" for r, m in sorted(set(common) - theirs)))
    check(not odd, f"every spare cluster of the same {len(common)} cells "
          f"({', '.join(f'{r}:{m}' for r, m in common)}){differences}")

    # Inputs tied within the cluster, outputs open
    def is_tie(name):
        return cells[name][0].startswith("sg13g2_tie")

    pins_of = {}
    for (master, pin), kind in directions.items():
        pins_of.setdefault(master, []).append((pin, kind))
    tied = 0
    unloaded = 0
    wrong_inputs = []
    wrong_outputs = []
    tie_nets = set()
    for cluster, members in sorted(clusters.items()):
        own = set(members.values())
        for name in sorted(own):
            master = cells[name][0]
            if master not in pins_of:
                sys.exit(f"check_floorplan: FAIL: no signal pin of {master} in the LEF files")
            if is_tie(name):
                continue
            for pin, kind in sorted(pins_of[master]):
                net = net_of.get((name, pin))
                if kind == "OUTPUT":
                    if net is None:
                        unloaded += 1
                    else:
                        wrong_outputs.append(f"{name} {pin} on {net}")
                    continue
                if net is None:
                    wrong_inputs.append(f"{name} {pin} open")
                    continue
                others = [(inst, other) for inst, other in loads[net] if (inst, other) != (name, pin)]
                kinds = {(inst, other): directions.get((cells[inst][0], other)) if inst in cells else "PORT"
                         for inst, other in others}
                sources = [(inst, other) for inst, other in others if kinds[inst, other] != "INPUT"]
                strangers = [f"{inst} {other}" for inst, other in others
                             if kinds[inst, other] == "INPUT" and inst not in own]
                if len(sources) != 1 or sources[0][0] not in own or not is_tie(sources[0][0]) or strangers:
                    driver = ", ".join(f"{inst} {other}" for inst, other in sources) or "nothing"
                    wrong_inputs.append(f"{name} {pin} on net {net}, driven by {driver}"
                                        + (f", with loads {', '.join(strangers[:3])}" if strangers else ""))
                    continue
                tied += 1
                tie_nets.add(net)
    check(not wrong_inputs, f"every spare input on a tie net of its own cluster ({tied} tied"
          + (f", {len(wrong_inputs)} not: {'; '.join(wrong_inputs[:5])}" if wrong_inputs else "") + ")")
    heavy = sorted(f"{net} {len(loads[net]) - 1}" for net in tie_nets if len(loads[net]) - 1 > TIE_FANOUT)
    check(not heavy, f"no tie net with more than {TIE_FANOUT} loads ({len(tie_nets)} tie nets"
          + (f", over: {', '.join(heavy[:5])}" if heavy else "") + ")")
    check(not wrong_outputs, f"every spare output open ({unloaded} open"
          + (f", {len(wrong_outputs)} connected: {', '.join(wrong_outputs[:5])}" if wrong_outputs else "") + ")")
    print(f"check_floorplan: spares {len(clusters)} clusters, {sum(len(m) for m in clusters.values())} cells, "
          f"{tied} tied inputs, {unloaded} unloaded outputs")


def read_spare_rules(path):
    """Spare rules of a release: cluster and cell counts, blocked rows, areas that must or must not hold spares."""
    rules = {"blocked": [], "clusters_in": [], "no_spares": []}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if words[0] in ("clusters", "cells") and len(words) == 2:
                rules[words[0]] = int(words[1])
            elif words[0] in ("blocked", "no-spares") and len(words) == 6:
                rules[words[0].replace("-", "_")].append((words[1], tuple(float(v) for v in words[2:])))
            elif words[0] == "clusters-in" and len(words) == 7:
                rules["clusters_in"].append((words[1], tuple(float(v) for v in words[2:6]), int(words[6])))
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"check_floorplan: FAIL: {path} line {number} not read: {line.strip()}")
    if "clusters" not in rules or "cells" not in rules:
        sys.exit(f"check_floorplan: FAIL: {path} gives no cluster or cell count")
    return rules


def check_spare_rules(rules, prefix, cells, dbu):
    """Hold the spares and the blocked rows to a release's own rules."""
    spares = {name: cell for name, cell in cells.items() if name.startswith(prefix)}
    clusters = {}
    for name, cell in spares.items():
        match = re.fullmatch(rf"{re.escape(prefix)}(\d+_\d+)_\w+", name)
        if match:
            box = clusters.setdefault(match.group(1), list(cell[1:5]))
            box[:] = [min(box[0], cell[1]), min(box[1], cell[2]), max(box[2], cell[3]), max(box[3], cell[4])]
    check(len(clusters) == rules["clusters"], f"spare clusters: {len(clusters)} (rules: {rules['clusters']})")
    check(len(spares) == rules["cells"], f"spare cells: {len(spares)} (rules: {rules['cells']})")

    def inside(box, area):
        return area[0] <= box[0] and box[2] <= area[2] and area[1] <= box[1] and box[3] <= area[3]

    def overlaps(box, area):
        return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]

    for label, area in rules["blocked"]:
        area = [round(v * dbu) for v in area]
        found = sorted(name for name, cell in cells.items() if not cell[6] and not re.match(r"sg13g2_(fill|decap)", cell[0])
                       and overlaps(cell[1:5], area))
        check(not found, f"no cell in the blocked rows {label} ({len(found)} found"
              + (f": {', '.join(found[:5])}" if found else "") + ")")
    for label, area, least in rules["clusters_in"]:
        area = [round(v * dbu) for v in area]
        held = sorted(cluster for cluster, box in clusters.items() if inside(box, area))
        check(len(held) >= least, f"{label} holds at least {least} spare clusters ({len(held)}"
              + (f": {', '.join(held)}" if held else "") + ")")
    for label, area in rules["no_spares"]:
        area = [round(v * dbu) for v in area]
        found = sorted(cluster for cluster, box in clusters.items() if overlaps(box, area))
        check(not found, f"no spare cluster in {label} ({len(found)} found" + (f": {', '.join(found[:5])}" if found else "") + ")")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pin-plan", metavar="FILE", help="pin plan to hold every signal pin to")
    parser.add_argument("--spare-prefix", metavar="PREFIX", help="name prefix of the spare cells")
    parser.add_argument("--spare-rules", metavar="FILE", help="the release's spare rules: counts, blocked rows, areas")
    args = parser.parse_args()
    if args.spare_rules and not args.spare_prefix:
        sys.exit("check_floorplan: FAIL: --spare-rules needs --spare-prefix")
    rules = read_spare_rules(args.spare_rules) if args.spare_rules else None
    env = os.environ
    print(f"check_floorplan: {args.def_path}")
    text = open(args.def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    core = [round(float(v) * dbu) for v in env["CORE_AREA"].split()]
    sizes, directions = lef_cells(env["LEF_FILES"].split())
    halo = float(env["MACRO_HALO"]) * dbu

    # Read the components
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            check(False, f"component {statement.split()[1]} is placed")
            continue
        name, master, x, y, orient = match.groups()
        x, y = int(x), int(y)
        if master not in sizes:
            sys.exit(f"check_floorplan: FAIL: {name} is a {master}, which no LEF file holds")
        width, height, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, x, y, round(x + width * dbu), round(y + height * dbu), orient, block)
    macros = {name: cell for name, cell in cells.items() if cell[6]}

    # Utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum((c[3] - c[1]) * (c[4] - c[2]) for c in cells.values() if not c[0].startswith("sg13g2_fill"))
    utilization = used / core_area
    frozen = float(env.get("OUTLINE_UTILIZATION", "0.53"))
    check(utilization <= 0.70, f"placed utilization {100 * utilization:.1f}% is at most 70%")
    check(frozen == 0.53, f"outline frozen at {100 * frozen:.0f}% utilization")

    # Macros: count, orientation, grid, inside the core
    check(len(macros) == 8, f"8 macros placed ({len(macros)})")
    for name, (master, x0, y0, x1, y1, orient, _) in sorted(macros.items()):
        short = re.search(r"(u_bank\d|u_dline|u_re\d)", name).group(1)
        check(orient == ORIENTATIONS[short], f"{short} orientation {orient} (wanted {ORIENTATIONS[short]})")
        check(x0 % 5 == 0 and y0 % 5 == 0, f"{short} on the 0.005 um manufacturing grid")
        check(core[0] <= x0 and x1 <= core[2] and core[1] <= y0 and y1 <= core[3], f"{short} inside the core")
        if short.startswith("u_bank"):
            check(x0 == core[0], f"{short} on the west edge of the core")

    # Keep-outs: no cell on a macro or its halo
    intruders = 0
    for name, (master, x0, y0, x1, y1, orient, block) in cells.items():
        if block:
            continue
        for mx0, my0, mx1, my1 in ((m[1] - halo, m[2] - halo, m[3] + halo, m[4] + halo) for m in macros.values()):
            if x0 < mx1 and x1 > mx0 and y0 < my1 and y1 > my0:
                intruders += 1
                break
    check(intruders == 0, f"no cell within the macro halos ({intruders} found)")

    # Pins by edge and layer
    bank2 = next(c for n, c in macros.items() if "u_bank2" in n)
    wrong = []
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            wrong.append(f"{name} unplaced")
            continue
        layers = set(re.findall(r"\+ LAYER (\S+)", statement))
        layer = layer.group(1)
        x, y = int(place.group(1)), int(place.group(2))
        if "USE POWER" not in statement and "USE GROUND" not in statement:
            pins[name] = (layers, pin_box(statement, x, y, place.group(3)))
        edge = "west" if x <= die[0] + dbu else "east" if x >= die[2] - dbu else "south" if y <= die[1] + dbu else "north"
        if "USE POWER" in statement or "USE GROUND" in statement:
            if layer not in SUPPLY_LAYERS:
                wrong.append(f"{name} on {layer}")
            continue
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
        if name.startswith(SAMPLE_PORTS):
            if edge != "west" or layer != "Metal5" or not bank2[2] <= y <= bank2[4]:
                wrong.append(f"{name} not on Metal5 at the west edge beside u_bank2")
        elif name.startswith(EAST_PORTS) and edge != "east":
            wrong.append(f"{name} on the {edge} edge")
        elif name.startswith(NORTH_PORTS) and edge != "north":
            wrong.append(f"{name} on the {edge} edge")
        elif name.startswith(SOUTH_PORTS) and edge != "south":
            wrong.append(f"{name} on the {edge} edge")
    check(not wrong, "every pin on its edge and layer" + (f" ({', '.join(wrong[:5])})" if wrong else ""))
    if args.pin_plan:
        check_plan(read_plan(args.pin_plan), pins, die, dbu)

    # Routing layers
    check(env.get("MAX_ROUTING_LAYER") == "Metal5", f"signal routing up to Metal5 ({env.get('MAX_ROUTING_LAYER')})")
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    supply = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", special.group(1))) if special else set()
    check(supply and supply <= SUPPLY_LAYERS, f"supply on {', '.join(sorted(supply))} only, nothing on TopMetal2")

    # Scan chains traced through the nets
    loads = {}
    net_of = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        for inst, pin in connections(statement):
            loads.setdefault(name, []).append((inst, pin))
            net_of[(inst, pin)] = name

    # Follow a net through buffers and hold buffers to the scan inputs and ports that it reaches
    def reach(net):
        found = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for inst, pin in loads.get(current, []):
                if pin == "SCD" or inst == "PIN":
                    found.append((inst, pin))
                elif pin == "A" and inst in cells and cells[inst][0].startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    frontier.append(net_of.get((inst, "X")))
                elif pin == "A" and inst in cells and cells[inst][0].startswith("sg13g2_inv"):
                    frontier.append(net_of.get((inst, "Y")))
        return found

    spares = {n for n in cells if args.spare_prefix and n.startswith(args.spare_prefix)}
    scan_flops = {n for n, c in cells.items() if c[0].startswith("sg13g2_sdfrbp") and n not in spares}
    rows = [line.split() for line in open(args.chains).read().splitlines()[1:] if line.strip()]
    check(len(rows) == 9, f"9 chains in the report ({len(rows)})")
    stitched = set()
    lengths = {}
    pattern = re.compile(env.get("SCAN_FIRST_STAGE_PATTERN", r"\.stage1\M").replace(r"\M", r"\b"))
    for row in rows:
        chain, domain = int(row[0]), row[1]
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ends = False
        while net is not None:
            nxt = None
            for inst, pin in reach(net):
                if pin == "SCD" and inst not in order:
                    order.append(inst)
                    nxt = net_of.get((inst, "Q"))
                elif inst == "PIN" and pin == f"scan_out[{chain}]":
                    ends = True
            net = nxt
        check(ends and len(order) == int(row[2]), f"chain {chain} ({domain}) runs scan_in to scan_out through {len(order)} flops")
        check(not pattern.search(order[-1].replace("\\", "")) if order else False, f"chain {chain} does not end on a first stage")
        stitched.update(order)
        lengths[chain] = (domain, len(order))
    core = [n for d, n in lengths.values() if d == env.get("SCAN_CORE_CLOCK", "core_clk")]
    check(len(core) == 8 and max(core) - min(core) <= 1, f"core chains balanced ({min(core) if core else 0} to {max(core) if core else 0})")
    check(stitched == scan_flops, f"every scan flop on a chain ({len(stitched)} of {len(scan_flops)})")
    plain = [n for n, c in cells.items() if re.match(r"sg13g2_dfrbp", c[0]) and n not in spares]
    check(not plain, f"no flop left without scan ({len(plain)})")
    if args.spare_prefix:
        check_spares(args.spare_prefix, cells, directions, loads, net_of)
    if rules:
        check_spare_rules(rules, args.spare_prefix, cells, dbu)

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
