#!/usr/bin/env python3
"""Metal-only ECO: map the difference of two synthesized netlists onto a layout's spare cells"""

import argparse
import itertools
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff as base  # noqa: E402
from bdd import BDD  # noqa: E402

FANOUT_LIMIT = 8


def log(message):
    print(f"eco spares: {message}", flush=True)


def fail(message):
    print(f"eco spares: FAIL: {message}", flush=True)
    sys.exit(1)


def output_pins(liberty, cell):
    return [pin for pin, (direction, function) in liberty[cell]["pins"].items() if direction == "output"]


def input_pins(liberty, cell):
    return sorted(pin for pin, (direction, function) in liberty[cell]["pins"].items() if direction == "input")


# A source of a netlist: a register or macro output, or an input port, by key
def source_key(design, net):
    if net in design.holds or net in ("1'b0", "1'h0", "1'b1", "1'h1"):
        return None
    driver = design.driver.get(net)
    if driver is None:
        return None
    if driver[0] == "":
        return (net, False)
    if driver[0] in design.combinational:
        return "gate"
    if driver[1] == "Q_N":
        return (f"{driver[0]}/Q", True)
    return (f"{driver[0]}/{driver[1]}", False)


# The sources in the combinational fan-in of a net
def support(design, net, limit=10 ** 6):
    found = set()
    stack = [net]
    seen = set()
    while stack:
        item = stack.pop()
        if item in seen:
            continue
        seen.add(item)
        key = source_key(design, item)
        if key is None:
            continue
        if key == "gate":
            name = design.driver[item][0]
            stack.extend(n for p, n in design.instances[name][1].items() if p not in design.combinational[name])
            continue
        found.add(key[0])
        if len(found) > limit:
            return None
    return found


def read_components(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def read_units(path):
    for line in open(path):
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            return int(match.group(1))
    fail(f"no units in {path}")


# Parse a Liberty function into a tree of ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b) and pin names
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']|\s+", text)
    tokens = [t for t in tokens if not t.isspace()]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token in ("0", "1"):
            return ("const", int(token))
        if token == "(":
            node = expression()
            if take() != ")":
                fail(f"bad function {text}")
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    if position[0] != len(tokens):
        fail(f"bad function {text}")
    return tree


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


# Write a copy of a netlist with some instances' connections replaced and new wires declared
def write_netlist(source, target, instances, changed, nets, eco):
    text = open(source).read()
    statement = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    done = set()

    def replace(match):
        indent, cell, name, body = match.groups()
        clean = name[1:].strip() if name.startswith("\\") else name.strip()
        if clean not in changed:
            return match.group(0)
        done.add(clean)
        master, pins = instances[clean]
        if master != cell:
            raise SystemExit(f"eco spares: FAIL: {clean} is a {cell} in {source}, not a {master}")
        plain = []
        for pin, net in sorted(pins.items()):
            if "[" in pin:
                raise SystemExit(f"eco spares: FAIL: {clean} has a bus pin {pin}, which the writer does not take")
            plain.append(f".{pin}({verilog_name(net)})")
        return f"{indent}{cell} {verilog_name(clean)}({', '.join(plain)});\n"

    text = statement.sub(replace, text)
    missing = changed - done
    if missing:
        raise SystemExit(f"eco spares: FAIL: instances not found in {source}: {sorted(missing)[:5]}")
    declarations = "".join(f" wire {verilog_name(net)};\n" for net in nets)
    text = re.sub(r"(\n\s*wire\s)", "\n" + f" // {eco}: nets of the change\n" + declarations.rstrip("\n") + r"\1",
                  text, count=1)
    open(target, "w").write(f"// {eco}: {source} with the change made in it, written by scripts/eco_spares.py\n" + text)


def main():
    parser = argparse.ArgumentParser(description="Write a metal-only ECO onto spare cells as layout commands")
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="final netlist of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in every netlist")
    parser.add_argument("--prefix", required=True, help="spare cells' name prefix")
    parser.add_argument("--eco", required=True, help="name of the change, for new nets")
    parser.add_argument("--clock", required=True, help="clock port of the new registers")
    parser.add_argument("--reset", required=True, help="reset port of the new registers")
    parser.add_argument("--scan-enable", required=True, help="scan enable port")
    parser.add_argument("--chain", type=int, required=True, help="scan chain that takes the new registers")
    parser.add_argument("--long-tap", type=float, default=400.0, help="um beyond which a tap gets a buffer")
    parser.add_argument("--clock-tap", type=float, default=300.0, help="longest clock tap to a spare flop, um")
    parser.add_argument("--tap-stub", type=float, default=150.0,
                        help="um beyond which a tap of an existing net starts at the spare buffer nearest its driver")
    parser.add_argument("--avoid", nargs="*", default=[],
                        help="spare cells not to use, such as those whose pins the layout's wires cover")
    parser.add_argument("--commands", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="list of the spare cells used")
    parser.add_argument("--nets", required=True, help="list of the nets that the change touches")
    parser.add_argument("--chains-in", required=True, help="the layout's chain report")
    parser.add_argument("--chains-out", required=True, help="the chain report after the change")
    parser.add_argument("--netlist-out", required=True, help="the layout netlist with the change made in it")
    parser.add_argument("--wires", required=True, help="list of the wires that the change adds: net, load pin, um")
    args = parser.parse_args()

    liberty = base.read_liberty(args.liberty)
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    lines = []

    def note(message):
        lines.append(message)
        log(message)

    old = base.Design(args.old, liberty, holds)
    new = base.Design(args.new, liberty, holds)
    layout = base.Design(args.layout, liberty, holds)
    note(f"old {len(old.instances)} cells, new {len(new.instances)} cells, layout {len(layout.instances)} cells")
    places = read_components(args.def_file)
    units = read_units(args.def_file)

    def boxes(design):
        return {name for name in design.instances if name not in design.combinational
                and output_pins(liberty, design.instances[name][0])}

    old_boxes, new_boxes = boxes(old), boxes(new)
    layout_boxes = {name for name in boxes(layout) if not name.startswith(args.prefix)}
    if old_boxes - new_boxes:
        fail(f"the patched netlist lacks registers: {sorted(old_boxes - new_boxes)[:10]}")
    if not old_boxes <= layout_boxes:
        fail(f"the layout lacks registers: {sorted(old_boxes - layout_boxes)[:10]}")
    if old.ports != new.ports:
        fail("the ports differ")
    added = sorted(new_boxes - old_boxes)
    for name in added:
        cell = new.instances[name][0]
        if not liberty[cell]["sequential"] or "Q" not in liberty[cell]["pins"]:
            fail(f"new instance {name} ({cell}) is not a flip-flop")
    note(f"{len(old_boxes)} registers and macros pair by name; {len(added)} new registers:")
    for name in added:
        note(f"  {name} ({new.instances[name][0]})")

    # Find the sink pins whose function changed: those that the new registers reach, and those that differ on random
    # values of the sources
    reached = set()
    stack = [net for name in added for pin, net in new.instances[name][1].items() if pin in ("Q", "Q_N")]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in new.loads.get(net, []):
            if name and name in new.combinational:
                stack.extend(new.combinational[name].values())
            elif name not in added:
                reached.add((name, pin))
    old_values = old.evaluate()
    new_values = new.evaluate()
    old_sinks = old.sinks(old_values)
    new_sinks = new.sinks(new_values)
    differ = {key for key in old_sinks if key in new_sinks and not np.array_equal(old_sinks[key], new_sinks[key])}
    changed = sorted((reached | differ) - {key for key in reached | differ if key[0] in added})
    note(f"{len(changed)} sink pins change: {len(reached)} reached by the new registers, "
         f"{len(differ)} differ on {64 * base.WORDS} random patterns")
    for name, pin in changed:
        note(f"  {name or 'port'}/{pin}")
    if not changed:
        fail("no sink pin changes")

    # Exact functions of nets over the registers and ports, as decision diagrams
    manager = BDD()
    trees = {}

    def tree_of(cell, pin):
        if (cell, pin) not in trees:
            trees[(cell, pin)] = parse_function(liberty[cell]["pins"][pin][1])
        return trees[(cell, pin)]

    def make_exact(design, rename=None):
        memo = {}

        def exact(net):
            if net in memo:
                return memo[net]
            stack = [net]
            while stack:
                item = stack[-1]
                if item in memo:
                    stack.pop()
                    continue
                if item in holds:
                    memo[item] = 1 if holds[item] else 0
                elif item in ("1'b0", "1'h0"):
                    memo[item] = 0
                elif item in ("1'b1", "1'h1"):
                    memo[item] = 1
                else:
                    key = source_key(design, item)
                    if key is None:
                        memo[item] = 0
                    elif key != "gate":
                        name = key[0]
                        if rename:
                            instance, pin = name.split("/")
                            name = f"{rename.get(instance, instance)}/{pin}"
                        value = manager.var(name)
                        memo[item] = manager.neg(value) if key[1] else value
                    else:
                        gate, pin = design.driver[item]
                        cell, pins = design.instances[gate]
                        outputs = design.combinational[gate]
                        missing = [n for p, n in pins.items() if p not in outputs and n not in memo]
                        if missing:
                            stack.extend(missing)
                            continue
                        inputs = {p: memo[n] for p, n in pins.items() if p not in outputs}
                        memo[item] = manager.function(tree_of(cell, pin), inputs)
                stack.pop()
            return memo[net]
        return exact

    exact_new = make_exact(new)
    exact_layout = make_exact(layout)
    new_keys = {f"{name}/Q" for name in added}

    def sink_net(design, name, pin):
        return design.instances[name][1][pin] if name else pin

    # The change of each sink, split by the new registers' values into functions of the old sources
    plans = []
    for name, pin in changed:
        new_function = exact_new(sink_net(new, name, pin))
        old_function = exact_layout(sink_net(layout, name, pin))
        delta = manager.xor(new_function, old_function)
        if delta == 0:
            note(f"{name or 'port'}/{pin}: equal to the layout's; no change")
            continue
        if manager.conj(delta, old_function) == 0:
            form = "or"
        elif manager.conj(delta, manager.neg(old_function)) == 0:
            form = "and_not"
        else:
            form = "xor"
        variables = sorted(manager.support(delta) & new_keys)
        cofactors = {}
        for values in itertools.product((0, 1), repeat=len(variables)):
            function = delta
            for variable, value in zip(variables, values):
                function = manager.restrict(function, variable, value)
            cofactors[values] = function
        common = 1
        for function in cofactors.values():
            common = manager.conj(common, function)
        groups = {}
        for values, function in cofactors.items():
            rest = manager.conj(function, manager.neg(common))
            if rest:
                groups.setdefault(rest, []).append(values)
        terms = []
        if common:
            terms.append(([], common))
        for rest, assignments in groups.items():
            condition = 0
            for values in assignments:
                minterm = 1
                for variable, value in zip(variables, values):
                    literal = manager.var(variable)
                    minterm = manager.conj(minterm, literal if value else manager.neg(literal))
                condition = manager.disj(condition, minterm)
            cube = []
            product = 1
            for variable in variables:
                literal = manager.var(variable)
                if manager.restrict(condition, variable, 0) == 0:
                    cube.append((variable, False))
                    product = manager.conj(product, literal)
                elif manager.restrict(condition, variable, 1) == 0:
                    cube.append((variable, True))
                    product = manager.conj(product, manager.neg(literal))
            if product != condition:
                fail(f"{name or 'port'}/{pin}: the new registers' condition is not one product term")
            terms.append((cube, rest))
        plans.append({"name": name, "pin": pin, "form": form, "terms": terms})
        note(f"{name or 'port'}/{pin}: new = old {form} a change of {len(terms)} terms over "
             f"{len(manager.support(delta))} sources ({len(variables)} new registers)")
        for cube, rest in terms:
            literals = " & ".join(("!" if inverted else "") + variable.split("$")[0] for variable, inverted in cube)
            note(f"  term: {literals or '1'} & (a function of {len(manager.support(rest))} old sources: "
                 f"{', '.join(sorted(v.split('$')[0] for v in manager.support(rest)))})")
    if not plans:
        fail("no sink changes its function")

    # Data inputs of the new registers
    data = {}
    for name in added:
        function = exact_new(new.instances[name][1]["D"])
        variables = manager.support(function)
        if len(variables) == 1 and function == manager.var(next(iter(variables))):
            data[name] = next(iter(variables))
        else:
            fail(f"{name}/D is not a plain copy of one register")
        clock = support(new, new.instances[name][1]["CLK"])
        reset = support(new, new.instances[name][1]["RESET_B"])
        if clock != {args.clock} or reset != {args.reset}:
            fail(f"{name} is clocked by {clock} and reset by {reset}, not by {args.clock} and {args.reset}")
        note(f"{name}/D = {data[name].split('$')[0]}")

    # Layout nets that carry a function of old sources: exact, or the AND of two
    region_cache = {}

    def region(variables):
        key = frozenset(variables)
        if key in region_cache:
            return region_cache[key]
        values = {}
        for net in layout.driver:
            source = source_key(layout, net)
            if source is None or source == "gate":
                continue
            if source[0] in variables:
                values[net] = exact_layout(net)
        ready = list(values)
        done = set()
        while ready:
            net = ready.pop()
            for gate, pin in layout.loads.get(net, []):
                if not gate or gate not in layout.combinational or gate in done:
                    continue
                cell, pins = layout.instances[gate]
                outputs = layout.combinational[gate]
                inputs = [n for p, n in pins.items() if p not in outputs]
                if all(n in values or n in holds or n.startswith("1'") for n in inputs):
                    done.add(gate)
                    for n in outputs.values():
                        values[n] = exact_layout(n)
                        ready.append(n)
        table = {}
        for net, function in values.items():
            table.setdefault(function, []).append(net)
        region_cache[key] = table
        return table

    def carriers(function):
        table = region(manager.support(function))
        if function in table:
            return [("net", table[function])]
        functions = [f for f in table if f > 1]
        implicants = [f for f in functions if manager.conj(f, manager.neg(function)) == 0]
        covers = [f for f in functions if manager.conj(function, manager.neg(f)) == 0]
        for a in covers:
            for b in covers:
                if a < b and manager.conj(a, b) == function:
                    return [("and", table[a], table[b])]
        for a in implicants:
            for b in implicants:
                if a < b and manager.disj(a, b) == function:
                    return [("or", table[a], table[b])]
        fail(f"no layout net or pair of nets carries a function of {sorted(manager.support(function))}")

    # The change as a network of two-input gates on layout nets and new registers
    nodes = []
    built = {}

    def gate(kind, inputs):
        key = (kind, tuple(inputs))
        if key in built:
            return built[key]
        net = f"{args.eco}_n{len(nodes) + 1}"
        nodes.append({"kind": kind, "inputs": list(inputs), "net": net})
        built[key] = ("gate", net)
        return built[key]

    def leaf(nets):
        return ("layout", tuple(sorted(nets)))

    def carrier_node(function):
        choice = carriers(function)[0]
        if choice[0] == "net":
            return leaf(choice[1])
        return gate({"and": "and2", "or": "or2"}[choice[0]], [leaf(choice[1]), leaf(choice[2])])

    products = {}

    def product(cube):
        literals = frozenset(cube)
        if not literals:
            return None
        if literals in products:
            return products[literals]
        best = max((s for s in products if s < literals), key=len, default=frozenset())
        node = products[best] if best else None
        for variable, inverted in sorted(literals - best):
            register = variable.split("/")[0]
            literal = ("flop", register, inverted)
            node = literal if node is None else gate("and2", [node, literal])
            best = best | {(variable, inverted)}
            products[best] = node
        return node

    finals = []
    for plan in plans:
        term_nodes = []
        for cube, rest in plan["terms"]:
            condition = product(cube)
            carrier = carrier_node(rest) if rest != 1 else None
            if condition is None:
                term_nodes.append(carrier)
            elif carrier is None:
                term_nodes.append(condition)
            else:
                term_nodes.append(gate("and2", [condition, carrier]))
        change = term_nodes[0]
        for node in term_nodes[1:]:
            change = gate("or2", [change, node])
        old_input = ("old", plan["name"], plan["pin"])
        if plan["form"] == "or":
            final = gate("or2", [old_input, change])
        elif plan["form"] == "and_not":
            final = gate("and2", [old_input, gate("inv", [change])])
        else:
            final = gate("xor2", [old_input, change])
        finals.append((plan, final))
    counts = {}
    for item in nodes:
        counts[item["kind"]] = counts.get(item["kind"], 0) + 1
    note(f"the change takes {len(nodes)} gates (" + ", ".join(f"{k} {v}" for k, v in sorted(counts.items()))
         + f") and {len(added)} registers")

    # Free spare cells by cluster and role
    spares = {}
    for name, (cell, x, y) in places.items():
        if name.startswith(args.prefix):
            match = re.match(re.escape(args.prefix) + r"(\d+)_(\d+)_(\w+?)\d*$", name)
            if not match:
                fail(f"spare {name} has no cluster and role in its name")
            spares.setdefault(f"{match.group(1)}_{match.group(2)}", {}).setdefault(match.group(3), []).append(name)
    for name, (cell, pins) in layout.instances.items():
        if name.startswith(args.prefix) and cell != "sg13g2_tielo":
            if any(pins.get(p) for p in output_pins(liberty, cell)):
                fail(f"spare {name} is already in use")
    clusters = sorted(spares)
    note(f"{len(clusters)} spare clusters, {sum(len(v) for c in spares.values() for v in c.values())} cells")

    def position(name):
        cell, x, y = places[name]
        return x / units, y / units

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    taken = set()
    for cell in args.avoid:
        if cell not in places or not cell.startswith(args.prefix):
            fail(f"spare {cell} to avoid is not in the layout")
        taken.add(cell)
    if args.avoid:
        note(f"{len(args.avoid)} spares left out: {', '.join(args.avoid)}")

    def take(role, near, limit=None):
        choices = sorted((distance(position(cell), near), cell) for cluster in clusters
                         for cell in spares[cluster].get(role, []) if cell not in taken)
        if not choices or (limit is not None and choices[0][0] > limit):
            return None
        taken.add(choices[0][1])
        return choices[0][1]

    # The old drivers of the changed sinks, behind the port buffers
    def is_buffer(name):
        cell = layout.instances[name][0]
        outputs = layout.combinational.get(name, {})
        return len(outputs) == 1 and liberty[cell]["pins"][next(iter(outputs))][1].strip() == "A"

    def old_root(name, pin):
        net = sink_net(layout, name, pin)
        while True:
            driver = layout.driver.get(net)
            if driver and driver[0] and is_buffer(driver[0]) and len(layout.loads.get(net, [])) == 1:
                net = layout.instances[driver[0]][1]["A"]
                continue
            return net

    anchors = []
    for plan, final in finals:
        root = old_root(plan["name"], plan["pin"])
        driver = layout.driver.get(root)
        if not driver or not driver[0] or driver[0] not in places:
            fail(f"{root} has no placed driver")
        plan["root"] = root
        plan["driver"] = driver
        anchors.append(position(driver[0]))
    anchor = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
    note(f"the change centres on ({anchor[0]:.1f}, {anchor[1]:.1f}) um, at the old drivers of the changed sinks")

    # Registers: those that the gates read first, nearest the centre; their sources after them
    depth = {}
    for variable, inverted in {literal for cube in products for literal in cube}:
        depth[variable.split("/")[0]] = 0
    changed_depth = True
    while changed_depth:
        changed_depth = False
        for name in added:
            source = data[name].split("/")[0]
            if name in depth and source in added and depth.get(source, 99) > depth[name] + 1:
                depth[source] = depth[name] + 1
                changed_depth = True
    if set(depth) != set(added):
        fail(f"new registers that nothing reads: {sorted(set(added) - set(depth))}")
    # each register goes to the free spare flop nearest a point between what reads it and where its chain starts
    def origin(name):
        while data[name].split("/")[0] in added:
            name = data[name].split("/")[0]
        source = data[name].split("/")[0]
        if source not in places:
            fail(f"the source {source} of {name} is not placed")
        return position(source)

    def ungated_leaves(port):
        leaves = []
        nets = [port]
        for net in nets:
            registers = 0
            for name, pin in layout.loads.get(net, []):
                if not name:
                    continue
                cell = layout.instances[name][0]
                if name in layout.combinational and is_buffer(name):
                    nets.extend(layout.combinational[name].values())
                elif pin == "CLK" and liberty[cell]["sequential"] and "Q" in liberty[cell]["pins"]:
                    registers += 1
            if registers:
                leaves.append(net)
        return leaves

    leaf_points = [position(layout.driver[n][0]) for n in ungated_leaves(args.clock)
                   if layout.driver.get(n, ("", ""))[0] in places and len(layout.loads.get(n, [])) < FANOUT_LIMIT]
    for cluster in clusters:
        for cell in spares[cluster].get("flop", []):
            if not leaf_points or min(distance(position(cell), p) for p in leaf_points) > args.clock_tap:
                taken.add(cell)
    note(f"{len(leaf_points)} {args.clock} leaves with no clock gate to the port have room; spare flops more than "
         f"{args.clock_tap:.0f} um from all of them are left out")

    # The registers take the free spare flops that give the least wire in all: from each register's source (the
    # core register, or the stage before) to it, and from the registers that the gates read to the centre. Every
    # assignment of the nearest free flops is tried.
    candidates = sorted((distance(position(cell), anchor), cell) for cluster in clusters
                        for cell in spares[cluster].get("flop", []) if cell not in taken)
    candidates = [cell for length, cell in candidates[:len(added) + 2]]
    if len(candidates) < len(added):
        fail(f"{len(candidates)} free spare flops for {len(added)} registers")
    order = sorted(added)

    def wire(assignment):
        total = 0.0
        for name, cell in zip(order, assignment):
            source = data[name].split("/")[0]
            total += distance(position(cell), position(assignment[order.index(source)]) if source in added
                              else origin(name))
            if depth[name] == 0:
                total += distance(position(cell), anchor)
        return total

    best = min(itertools.permutations(candidates, len(order)), key=wire)
    flops = dict(zip(order, best))
    for name in order:
        taken.add(flops[name])
    note(f"the registers take {len(order)} of the {len(candidates)} nearest free spare flops, with "
         f"{wire(best):.0f} um of data wire in all (Manhattan)")
    for name in sorted(added, key=lambda n: (depth[n], n)):
        note(f"register {name.split('$')[0]} (stage {depth[name]} from the read path) -> {flops[name]}, "
             f"{distance(position(flops[name]), anchor):.0f} um from the centre")

    # Gates, nearest the centre; a missing AND2 is a MUX2 with A0 held low
    for item in nodes:
        role = {"and2": "and", "or2": "or", "xor2": "xor", "inv": "inv"}[item["kind"]]
        cell = take(role, anchor, args.long_tap)
        if cell is None and item["kind"] == "and2":
            cell = take("mux", anchor, args.long_tap)
            if cell is not None:
                item["kind"] = "mux_and"
                note(f"{item['net']}: no free AND2 within {args.long_tap:.0f} um, so MUX2 {cell} with A0 held low")
        if cell is None:
            cell = take(role, anchor)
            if cell is None:
                fail(f"no spare {role} for {item['net']}")
        item["cell"] = cell

    # Connections
    commands = [f"# {args.eco}: written by scripts/eco_spares.py from {args.old} and {args.new}",
                f"# onto {args.layout}; do not edit"]
    touched = []
    added_loads = {}
    wires = []
    used = []
    edits = []

    def touch(net):
        if net not in touched:
            touched.append(net)

    def connect(net, cell, pin):
        commands.append(f"connect_pin {base.tcl_name(net)} {base.tcl_name(cell + '/' + pin)}")
        edits.append(("connect", net, cell, pin))
        touch(net)
        added_loads[net] = added_loads.get(net, 0) + 1

    def disconnect(net, cell, pin):
        commands.append(f"disconnect_pin {base.tcl_name(net)} {base.tcl_name(cell + '/' + pin)}")
        edits.append(("disconnect", net, cell, pin))
        touch(net)
        added_loads[net] = added_loads.get(net, 0) - 1

    def make_net(net):
        commands.append(f"make_net {net}")
        edits.append(("make_net", net))

    def drive(net, cell, pin):
        commands.append(f"connect_pin {base.tcl_name(net)} {base.tcl_name(cell + '/' + pin)}")
        edits.append(("connect", net, cell, pin))
        touch(net)

    def release_tie(cell, pin):
        net = layout.instances[cell][1].get(pin)
        if net:
            disconnect(net, cell, pin)

    def loads(net):
        return len(layout.loads.get(net, [])) + added_loads.get(net, 0)

    def driver_point(net):
        if net in new_drivers:
            return position(new_drivers[net])
        driver = layout.driver.get(net)
        if driver and driver[0] in places:
            return position(driver[0])
        return None

    def buffer_tree(root):
        nets = [root]
        for net in nets:
            for name, pin in layout.loads.get(net, []):
                if name and name in layout.combinational and is_buffer(name):
                    nets.extend(layout.combinational[name].values())
        return nets

    new_drivers = {}
    buffer_count = [0]

    def feed(source_net, cell, pin, what, stub=None):
        """run a net to a spare input, with drive-4 spares along a long way; a tap of a net that other paths use
        first goes to the spare buffer nearest its driver, so that they see a short stub"""
        start = driver_point(source_net)
        end = position(cell)
        net = source_net
        point = start
        first = stub is not None and distance(start, end) > stub
        while first or distance(point, end) > args.long_tap:
            if first:
                choices = sorted((distance(position(b), start), b) for cluster in clusters
                                 for b in spares[cluster].get("buf", []) if b not in taken
                                 and distance(position(b), start) < distance(start, end))
                first = False
            else:
                choices = sorted((distance(position(b), end), b) for cluster in clusters
                                 for b in spares[cluster].get("buf", []) if b not in taken
                                 and distance(position(b), point) <= 1.2 * args.long_tap
                                 and distance(position(b), end) < distance(point, end) - 50)
            if not choices:
                break
            buffer = choices[0][1]
            taken.add(buffer)
            buffer_count[0] += 1
            out = f"{args.eco}_buf{buffer_count[0]}"
            release_tie(buffer, "A")
            connect(net, buffer, "A")
            wires.append((net, buffer, "A", distance(point, position(buffer))))
            make_net(out)
            drive(out, buffer, "X")
            new_drivers[out] = buffer
            used.append((buffer, "buf4", f"repeats {what}"))
            note(f"{what}: {buffer} repeats {net} {distance(point, position(buffer)):.0f} um from its driver")
            net = out
            point = position(buffer)
        release_tie(cell, pin)
        connect(net, cell, pin)
        wires.append((net, cell, pin, distance(point, end)))

    def tap(nets, cell, pin, what):
        """the nearest of the equal layout nets with room for one more load"""
        point = position(cell)
        choices = []
        for net in nets:
            for member in buffer_tree(net):
                if member in layout.ports or member in holds:
                    continue
                here = driver_point(member)
                if here is not None and loads(member) < FANOUT_LIMIT:
                    choices.append((distance(here, point), member))
        if not choices:
            fail(f"no layout net with room carries {what}")
        choices.sort()
        feed(choices[0][1], cell, pin, what, stub=args.tap_stub)

    flop_nets = {}
    for name, cell in flops.items():
        for pin in ("Q", "Q_N"):
            net = f"{args.eco}_{cell}_{pin.lower()}"
            flop_nets[(name, pin)] = net
        used.append((cell, "flop", name.split("$")[0]))

    def node_net(node, cell, pin):
        kind = node[0]
        if kind == "gate":
            return node[1]
        if kind == "flop":
            return flop_nets[(node[1], "Q_N" if node[2] else "Q")]
        return None

    made = set()

    def ensure(net, cell, pin):
        if net not in made:
            made.add(net)
            make_net(net)
            drive(net, cell, pin)
            new_drivers[net] = cell

    out_pin = {"and2": "X", "or2": "X", "xor2": "X", "inv": "Y", "mux_and": "X"}
    in_pins = {"and2": ["A", "B"], "or2": ["A", "B"], "xor2": ["A", "B"], "inv": ["A"], "mux_and": ["S", "A1"]}
    # the old drivers move onto new nets, and the final gates take over their nets
    final_nets = {}
    for index, (plan, final) in enumerate(finals, 1):
        root, (driver, pin) = plan["root"], plan["driver"]
        plan["old_net"] = f"{args.eco}_old{index}"
        disconnect(root, driver, pin)
        make_net(plan["old_net"])
        drive(plan["old_net"], driver, pin)
        new_drivers[plan["old_net"]] = driver
        final_nets[final[1]] = root
    for item in nodes:
        if item["net"] in final_nets:
            root = final_nets[item["net"]]
            plan = next(p for p, f in finals if f[1] == item["net"])
            drive(root, item["cell"], out_pin[item["kind"]])
            new_drivers[root] = item["cell"]
            for load, pin in layout.loads.get(root, []):
                if load:
                    wires.append((root, load, pin, distance(position(item["cell"]), position(load))))
            note(f"{plan['name'] or 'port'}/{plan['pin']}: {item['cell']} drives {root} in place of "
                 f"{plan['driver'][0]}/{plan['driver'][1]}, which now drives {plan['old_net']}")
            item["net"] = root
        else:
            ensure(item["net"], item["cell"], out_pin[item["kind"]])
        used.append((item["cell"], item["kind"], item["net"]))
    for item in nodes:
        for node in item["inputs"]:
            if node[0] == "flop":
                ensure(node_net(node, None, None), flops[node[1]], "Q_N" if node[2] else "Q")
    for name in added:
        source = data[name].split("/")[0]
        if source in added:
            ensure(flop_nets[(source, "Q")], flops[source], "Q")
    # gate inputs
    for item in nodes:
        for pin, node in zip(in_pins[item["kind"]], item["inputs"]):
            if node[0] == "gate":
                feed(final_nets.get(node[1], node[1]), item["cell"], pin, item["net"])
            elif node[0] == "flop":
                feed(node_net(node, None, None), item["cell"], pin, item["net"])
            elif node[0] == "old":
                plan = next(p for p, f in finals if (p["name"], p["pin"]) == (node[1], node[2]))
                feed(plan["old_net"], item["cell"], pin, item["net"])
            else:
                tap(list(node[1]), item["cell"], pin, f"{item['net']} input {pin}")
    # register data
    for name, cell in flops.items():
        source = data[name]
        instance = source.split("/")[0]
        if instance in added:
            feed(flop_nets[(instance, "Q")], cell, "D", f"{name.split('$')[0]}/D")
        else:
            table = region({source})
            nets = table.get(manager.var(source), [])
            tap(nets, cell, "D", f"{name.split('$')[0]}/D from {instance.split('$')[0]}")

    # Clock, reset and scan enable of the new registers
    def clock_leaves(port):
        leaves = []
        nets = [port]
        for net in nets:
            registers = 0
            for name, pin in layout.loads.get(net, []):
                if not name:
                    continue
                cell = layout.instances[name][0]
                if name in layout.combinational and is_buffer(name):
                    nets.extend(layout.combinational[name].values())
                elif pin == "CLK" and liberty[cell]["sequential"] and "Q" in liberty[cell]["pins"]:
                    registers += 1
            if registers:
                leaves.append(net)
        return leaves

    def is_inverter(name):
        cell = layout.instances[name][0]
        outputs = layout.combinational.get(name, {})
        return len(outputs) == 1 and liberty[cell]["pins"][next(iter(outputs))][1].replace(" ", "") in ("!A", "!(A)")

    def polar_tree(root):
        """nets that carry the root's value through buffers and pairs of inverters"""
        nets = [(root, False)]
        seen = {root}
        for net, inverted in nets:
            for name, pin in layout.loads.get(net, []):
                if name and name in layout.combinational and (is_buffer(name) or is_inverter(name)):
                    for out in layout.combinational[name].values():
                        if out not in seen:
                            seen.add(out)
                            nets.append((out, inverted != is_inverter(name)))
        return [net for net, inverted in nets if not inverted and net != root]

    hclk_leaves = clock_leaves(args.clock)
    reset_nets = [n for n in polar_tree(args.reset)
                  if any(p == "RESET_B" for name, p in layout.loads.get(n, []))]
    scan_nets = [n for n in polar_tree(args.scan_enable)
                 if any(p == "SCE" for name, p in layout.loads.get(n, []))]
    note(f"{len(hclk_leaves)} {args.clock} leaves with no clock gate to the port, {len(reset_nets)} {args.reset} "
         f"nets, {len(scan_nets)} {args.scan_enable} nets that feed scan enables")

    def nearest_with_room(nets, cell, pin, what):
        point = position(cell)
        choices = sorted((distance(driver_point(n), point), n) for n in nets
                         if loads(n) < FANOUT_LIMIT and driver_point(n))
        if not choices:
            fail(f"no {what} net with room for {cell}")
        length, net = choices[0]
        release_tie(cell, pin)
        connect(net, cell, pin)
        wires.append((net, cell, pin, length))
        note(f"{cell}/{pin} on {what} net {net}, driven {length:.0f} um away, {loads(net)} loads now")

    for name, cell in flops.items():
        nearest_with_room(hclk_leaves, cell, "CLK", "clock")
        nearest_with_room(reset_nets, cell, "RESET_B", "reset")
        nearest_with_room(scan_nets, cell, "SCE", "scan enable")

    # Scan: the new registers join the chain between two neighbours, in the order of their data
    def scan_tree(root):
        nets = [root]
        for net in nets:
            for name, pin in layout.loads.get(net, []):
                if name and name in layout.combinational and (is_buffer(name) or is_inverter(name)):
                    nets.extend(layout.combinational[name].values())
        return nets

    chain = []
    net = f"scan_in[{args.chain}]"
    seen_chain = set()
    while True:
        nxt = None
        for member in scan_tree(net):
            for name, pin in layout.loads.get(member, []):
                if name and pin == "SCD":
                    nxt = (name, member)
        if nxt is None or nxt[0] in seen_chain:
            break
        seen_chain.add(nxt[0])
        chain.append(nxt)
        cell, pins = layout.instances[nxt[0]]
        net = pins.get("Q") or pins.get("Q_N")
    if not chain:
        fail(f"chain {args.chain} has no registers")
    centre = (sum(position(c)[0] for c in flops.values()) / len(flops),
              sum(position(c)[1] for c in flops.values()) / len(flops))
    links = [(distance(position(chain[i][0]), centre) + distance(position(chain[i + 1][0]), centre), i)
             for i in range(len(chain) - 1) if chain[i][0] in places and chain[i + 1][0] in places]
    length, index = min(links)
    after, after_net = chain[index]
    before, before_net = chain[index + 1]
    order = []
    # follow each data path from its first stage, in name order
    firsts = [n for n in added if data[n].split("/")[0] not in added]
    for first in sorted(firsts, key=lambda n: n):
        member = first
        while member:
            order.append(member)
            member = next((n for n in added if data[n].split("/")[0] == member), None)
    if sorted(order) != sorted(added):
        fail("the new registers do not form data paths from their first stages")
    disconnect(before_net, before, "SCD")
    previous_net = before_net
    for name in order:
        cell = flops[name]
        release_tie(cell, "SCD")
        connect(previous_net, cell, "SCD")
        wires.append((previous_net, cell, "SCD", distance(driver_point(previous_net) or position(cell), position(cell))))
        ensure(flop_nets[(name, "Q")], cell, "Q")
        previous_net = flop_nets[(name, "Q")]
    connect(previous_net, before, "SCD")
    wires.append((previous_net, before, "SCD", distance(position(flops[order[-1]]), position(before))))
    note(f"chain {args.chain}: {len(order)} registers join between {after} and {before} (of {len(chain)}), "
         f"in the order " + ", ".join(flops[n] for n in order))
    # The chain report after the change: the chain that takes the registers grows, its ends stay
    rows = open(args.chains_in).read().splitlines()
    found = False
    with open(args.chains_out, "w") as handle:
        handle.write(rows[0] + "\n")
        for row in rows[1:]:
            fields = row.split()
            if fields and fields[0] == str(args.chain):
                found = True
                row = re.sub(r"^(\S+\s+\S+\s+)(\d+)", lambda m: m.group(1) + f"{int(m.group(2)) + len(order):{len(m.group(2))}d}",
                             row)
            handle.write(row + "\n")
    if not found:
        fail(f"chain {args.chain} is not in {args.chains_in}")

    # Outputs that the new registers leave open stay unconnected; write the commands
    commands.append("")
    open(args.commands, "w").write("\n".join(commands))
    with open(args.used, "w") as handle:
        handle.write("# spare cells used by the change: cell role what, written by scripts/eco_spares.py\n")
        for cell, role, what in sorted(used):
            handle.write(f"{cell} {role} {what}\n")
    note(f"{len(used)} spare cells used, {len(touched)} nets touched")
    for cell, role, what in sorted(used):
        match = re.match(re.escape(args.prefix) + r"(\d+_\d+)_", cell)
        note(f"  {cell} (cluster {match.group(1)}, {role}) -> {what}")
    note("wires, as Manhattan distance from driver to load:")
    for net, cell, pin, length in wires:
        note(f"  {net} -> {cell}/{pin}: {length:.0f} um")
    with open(args.wires, "w") as handle:
        handle.write("# wires that the change adds: net, load instance, load pin, Manhattan um from the driver, "
                     "written by scripts/eco_spares.py\n")
        for net, cell, pin, length in wires:
            handle.write(f"{net} {cell} {pin} {length:.1f}\n")
    with open(args.nets, "w") as handle:
        handle.write("# nets that the change connects or disconnects, written by scripts/eco_spares.py\n")
        for net in touched:
            handle.write(net + "\n")

    # Check: apply the edits to the layout netlist and compare every changed sink and new register exactly
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in layout.instances.items()}
    for edit in edits:
        if edit[0] == "connect":
            instances[edit[2]][1][edit[3]] = edit[1]
        elif edit[0] == "disconnect":
            if instances[edit[2]][1].get(edit[3]) != edit[1]:
                fail(f"edit disconnects {edit[2]}/{edit[3]} from {edit[1]}, which it is not on")
            del instances[edit[2]][1][edit[3]]
    layout.instances = instances
    layout.index()
    rename = {cell: name for name, cell in flops.items()}
    exact_edited = make_exact(layout, rename)
    for plan, final in finals:
        name, pin = plan["name"], plan["pin"]
        if exact_edited(sink_net(layout, name, pin)) != exact_new(sink_net(new, name, pin)):
            fail(f"the edited layout differs from the patched netlist at {name or 'port'}/{pin}")
    for name, cell in flops.items():
        for pin in ("D",):
            if exact_edited(layout.instances[cell][1][pin]) != exact_new(new.instances[name][1][pin]):
                fail(f"the edited layout differs from the patched netlist at {name}/{pin}")
        if support(layout, layout.instances[cell][1]["CLK"]) != {args.clock}:
            fail(f"{cell}/CLK does not come from {args.clock} through buffers")
    note(f"exact: the edited layout netlist equals the patched netlist at {len(finals)} changed sinks and the data "
         f"inputs of {len(flops)} registers (decision diagrams over their sources, with "
         f"{', '.join(args.hold) or 'nothing'} held)")
    write_netlist(args.layout, args.netlist_out, layout.instances, {edit[2] for edit in edits if len(edit) == 4},
                  [edit[1] for edit in edits if edit[0] == "make_net"], args.eco)
    note(f"the planned netlist is {args.netlist_out}")
    rebuilt_values = layout.evaluate()
    rebuilt_sinks = layout.sinks(rebuilt_values)
    differ = []
    compared = 0
    for key, value in new_sinks.items():
        if key[0] in added or (key[0] == "" and key[1].startswith("scan_out")):
            continue
        compared += 1
        if key not in rebuilt_sinks or not np.array_equal(rebuilt_sinks[key], value):
            differ.append(key)
    if differ:
        note(f"random: {len(differ)} of {compared} sink pins differ, such as {differ[:5]}")
    else:
        note(f"random: the edited layout netlist matches the patched netlist at {compared} sink pins on "
             f"{64 * base.WORDS} random patterns")
    open(args.report, "w").write("\n".join(lines) + "\n")
    log(f"PASS, report in {args.report}")

if __name__ == "__main__":
    main()
