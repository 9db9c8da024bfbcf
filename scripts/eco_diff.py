#!/usr/bin/env python3
"""Functional ECO from two synthesized netlists"""

import argparse
import hashlib
import re
import sys

import numpy as np

WORDS = 4
ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)
SCAN_PINS = {"SCD", "SCE"}


def log(message):
    print(f"eco diff: {message}", flush=True)


def fail(message):
    print(f"eco diff: FAIL: {message}", flush=True)
    sys.exit(1)


# Read the cells' pins and functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = text[match.end():group_end(text, match.end())]
            sequential = bool(re.search(r'\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
            pins = {}
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                group = body[pin.end():group_end(body, pin.end())]
                flat = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", group)))
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', flat)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', flat)
                if pin.group(2) not in pins or pin.group(1) == "bus":
                    pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                          function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


# Find the end of a group that opened just before start
def group_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index - 1


# Turn a Liberty function into Python
def compile_function(text):
    if text.strip() == "0":
        return None, lambda values: ZEROS
    if text.strip() == "1":
        return None, lambda values: ONES
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"v['{m.group(0)}']", expression)
    return names, eval(f"lambda v: {expression}")


# Read a flat gate netlist
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
            value = value.strip()
            if value.startswith("{"):
                parts = [clean(part) for part in split_concat(value[1:-1])]
                for bit, net in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = net
            elif value:
                pins[pin] = clean(value)
        instances[clean(name)] = (cell, pins)
    return ports, instances


def split_concat(text):
    return [part for part in re.findall(r"\\\S+\s|[^,\s]+", text) if part.strip()]


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# Evaluate a netlist on random values of its sources
class Design:
    def __init__(self, path, liberty, holds):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.liberty = liberty
        self.holds = holds
        for name, (cell, pins) in self.instances.items():
            if cell not in liberty:
                fail(f"{path}: cell {cell} of {name} is not in the Liberty files")
        self.index()

    # Index drivers, loads and gates
    def index(self):
        self.driver = {}
        self.loads = {}
        self.combinational = {}
        self.functions = {}
        for name, (cell, pins) in self.instances.items():
            info = self.liberty[cell]
            outputs = {}
            for pin, net in pins.items():
                direction = info["pins"].get(pin.split("[")[0], ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                    outputs[pin] = net
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if not info["sequential"] and outputs and all(info["pins"][p.split("[")[0]][1] for p in outputs):
                self.combinational[name] = outputs
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver.setdefault(port, ("", port))
            else:
                self.loads.setdefault(port, []).append(("", port))
        self.order = self.sort()

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.liberty[cell]["pins"][pin][1])
        return self.functions[key]

    # Order the gates from sources to sinks
    def sort(self):
        pending = {}
        users = {}
        ready = []
        for name, outputs in self.combinational.items():
            cell, pins = self.instances[name]
            count = 0
            for pin, net in pins.items():
                if pin in outputs:
                    continue
                source = self.driver.get(net)
                if source and source[0] in self.combinational:
                    count += 1
                    users.setdefault(source[0], []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.combinational):
            fail(f"{self.path}: combinational loop")
        return order

    def source(self, net):
        if net in self.holds:
            return ONES if self.holds[net] else ZEROS
        if net in ("1'b0", "1'h0"):
            return ZEROS
        if net in ("1'b1", "1'h1"):
            return ONES
        driver = self.driver.get(net)
        if driver is None:
            return ZEROS
        if driver[1] == "Q_N":
            return ~self.source_key(f"{driver[0]}/Q")
        key = net if driver[0] == "" else f"{driver[0]}/{driver[1]}"
        return self.source_key(key)

    def source_key(self, key):
        digest = hashlib.blake2b(key.encode(), digest_size=8 * WORDS).digest()
        return np.frombuffer(digest, dtype=np.uint64).copy()

    # Give every net its values, with the loads of substituted nets reading other values
    def evaluate(self, substitute=None):
        substitute = substitute or {}
        values = {}

        def read(net):
            if net in substitute:
                return substitute[net]
            if net not in values:
                values[net] = self.source(net)
            return values[net]

        for name in self.order:
            cell, pins = self.instances[name]
            outputs = self.combinational[name]
            inputs = {pin: read(net) for pin, net in pins.items() if pin not in outputs}
            for pin, net in outputs.items():
                names, function = self.function(cell, pin)
                values[net] = function(inputs)
        self.read = read
        return values

    # Read every sink pin: register and macro inputs and output ports
    def sinks(self, values, substitute=None):
        substitute = substitute or {}
        result = {}
        for net, loads in self.loads.items():
            for name, pin in loads:
                if name and name in self.combinational:
                    continue
                if name and pin.split("[")[0] in SCAN_PINS:
                    continue
                value = substitute.get(net)
                if value is None:
                    value = values.get(net)
                    if value is None:
                        value = self.source(net)
                result[(name, pin)] = value
        return result


# Find the smallest cell with the same inputs and the inverse function
def complement(liberty, cell, output):
    inputs = sorted(pin for pin, (direction, function) in liberty[cell]["pins"].items() if direction == "input")
    rng = np.random.default_rng(1)
    values = {pin: rng.integers(0, 2**63, WORDS, dtype=np.uint64) for pin in inputs}
    target = ~compile_function(liberty[cell]["pins"][output][1])[1](values)
    choices = []
    for name, info in liberty.items():
        if info["sequential"] or not name.startswith(cell.split("_")[0]):
            continue
        pins = info["pins"]
        if sorted(pin for pin, (direction, function) in pins.items() if direction == "input") != inputs:
            continue
        for pin, (direction, function) in pins.items():
            if direction == "output" and function and np.array_equal(compile_function(function)[1](values), target):
                choices.append((not name.endswith("_1"), name, pin))
    if not choices:
        fail(f"no cell gives the inverse of {cell}/{output}")
    return min(choices)[1:]


def signature(value):
    return value.tobytes()


# Read placements from a DEF
def read_placements(path):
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
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description="Write a functional ECO as layout commands")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="final netlist of the frozen layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the frozen layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in every netlist")
    parser.add_argument("--anchor", required=True, help="instance beside which the new cells go")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--commands", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    lines = []

    def note(message):
        lines.append(message)
        log(message)

    old = Design(args.old, liberty, holds)
    new = Design(args.new, liberty, holds)
    layout = Design(args.layout, liberty, holds)
    note(f"old {len(old.instances)} cells, new {len(new.instances)} cells, layout {len(layout.instances)} cells")

    # Pair the registers, macros and ports
    def boxes(design):
        return {name for name in design.instances if name not in design.combinational
                and any(liberty[design.instances[name][0]]["pins"].get(p.split("[")[0], ("input",))[0] == "output"
                        for p in design.instances[name][1])}
    old_boxes, new_boxes, layout_boxes = boxes(old), boxes(new), boxes(layout)
    if old_boxes != new_boxes:
        fail(f"registers or macros differ: {sorted(old_boxes ^ new_boxes)[:10]}")
    if not old_boxes <= layout_boxes:
        fail(f"layout lacks registers: {sorted(old_boxes - layout_boxes)[:10]}")
    if old.ports != new.ports:
        fail("the ports differ")
    note(f"{len(old_boxes)} registers and macros pair by name")

    # Find the sinks whose function changed
    old_values = old.evaluate()
    new_values = new.evaluate()
    old_sinks = old.sinks(old_values)
    new_sinks = new.sinks(new_values)
    if set(old_sinks) != set(new_sinks):
        fail(f"sink pins differ: {sorted(set(old_sinks) ^ set(new_sinks))[:10]}")
    changed = sorted(key for key in old_sinks if not np.array_equal(old_sinks[key], new_sinks[key]))
    note(f"{len(changed)} of {len(old_sinks)} sink pins change function:")
    for name, pin in changed:
        note(f"  {name or 'port'}/{pin}")
    if not changed:
        fail("the patched netlist has the same function")

    # Find the new gates on the edge of the change
    known = {}
    for net in set(old_values) | set(old.driver):
        value = old_values[net] if net in old_values else old.source(net)
        known.setdefault(signature(value), []).append(net)
    for nets in known.values():
        nets.sort(key=lambda net: (old.driver.get(net, ("", ""))[0] in old.combinational, net))

    def is_known(net):
        value = new_values.get(net)
        if value is None:
            value = new.source(net)
        return signature(value) in known

    # Keep to the gates in the fan-in of the changed sinks, widest reach first
    reach = {}
    for name, pin in changed:
        net = new.instances[name][1][pin] if name else pin
        cone = set()
        stack = [net]
        while stack:
            driver = new.driver.get(stack.pop())
            if driver and driver[0] in new.combinational and driver[0] not in cone:
                cone.add(driver[0])
                cell, pins = new.instances[driver[0]]
                stack.extend(n for p, n in pins.items() if p not in new.combinational[driver[0]])
        for cell in cone:
            reach[cell] = reach.get(cell, 0) + 1
    frontier = []
    for name in reach:
        cell, pins = new.instances[name]
        outputs = new.combinational[name]
        if any(is_known(net) for net in outputs.values()):
            continue
        if all(is_known(net) for pin, net in pins.items() if pin not in outputs):
            frontier.append(name)
    frontier.sort(key=lambda name: (-reach[name], name))
    note(f"{len(frontier)} new gates on the edge of the change, in the fan-in of up to {reach[frontier[0]] if frontier else 0} changed sinks")

    # Substitute a new gate's output for one of its inputs in the old netlist, while that leaves fewer sinks apart
    substitute = {}
    added = []
    misses = len(changed)
    tried = 0
    for name in frontier:
        if misses == 0 or tried == 20:
            break
        tried += 1
        cell, pins = new.instances[name]
        outputs = new.combinational[name]
        if len(outputs) != 1:
            continue
        output_value = new_values[next(iter(outputs.values()))]
        best = None
        for pin, net in pins.items():
            if pin in outputs:
                continue
            value = new_values.get(net, new.source(net))
            target = known[signature(value)][0]
            for inverted in (False, True):
                trial = dict(substitute)
                for equal in known[signature(value)]:
                    trial[equal] = ~output_value if inverted else output_value
                trial_values = old.evaluate(trial)
                trial_sinks = old.sinks(trial_values, trial)
                count = sum(not np.array_equal(trial_sinks[key], new_sinks[key]) for key in new_sinks)
                log(f"try {name} ({cell}{', inverted' if inverted else ''}) in place of {target} at its loads: "
                    f"{count} sink pins differ")
                if best is None or count < best[0]:
                    best = (count, pin, target, inverted)
        if best[0] >= misses:
            continue
        misses, pin, target, inverted = best
        tried = 0
        for equal in known[signature(new_values.get(pins[pin], new.source(pins[pin])))]:
            substitute[equal] = ~output_value if inverted else output_value
        inputs = {p: known[signature(new_values.get(n, new.source(n)))][0] for p, n in pins.items() if p not in outputs}
        output = next(iter(outputs))
        if inverted:
            cell, output = complement(liberty, cell, output)
        added.append({"cell": cell, "output": output, "inputs": inputs, "on": target, "on_pin": pin})
        note(f"new {cell} (from {name}, {new.instances[name][0]} of the patched netlist"
             f"{', inverted' if inverted else ''}) in place of {target} at its loads; {misses} sink pins still differ")
    final_values = old.evaluate(substitute)
    final_sinks = old.sinks(final_values, substitute)
    misses = [key for key in new_sinks if not np.array_equal(final_sinks[key], new_sinks[key])]
    if misses:
        fail(f"{len(misses)} sink pins differ after the substitution, such as {misses[:5]}")
    note("the old netlist with the new gates in place matches the patched netlist at every sink pin")

    # Map the change onto the layout
    layout_values = layout.evaluate()
    places = read_placements(args.def_file)
    if args.anchor not in places:
        fail(f"anchor {args.anchor} is not in {args.def_file}")
    anchor = places[args.anchor]
    by_signature = {}
    for net, value in layout_values.items():
        by_signature.setdefault(signature(value), []).append(net)
    for net in layout.driver:
        if net not in layout_values:
            by_signature.setdefault(signature(layout.source(net)), []).append(net)

    def is_buffer(name):
        cell = layout.instances[name][0]
        outputs = layout.combinational.get(name, {})
        return len(outputs) == 1 and liberty[cell]["pins"][next(iter(outputs))][1].strip() == "A"

    def is_inverter(name):
        cell = layout.instances[name][0]
        outputs = layout.combinational.get(name, {})
        return len(outputs) == 1 and liberty[cell]["pins"][next(iter(outputs))][1].replace(" ", "") in ("!A", "!(A)")

    def tree(root):
        nets = [root]
        for net in nets:
            for name, pin in layout.loads.get(net, []):
                if name and (is_buffer(name) or is_inverter(name)):
                    nets.extend(layout.combinational[name].values())
        return nets

    def distance(net):
        members = [name for name, pin in layout.loads.get(net, []) + [layout.driver.get(net, ("", ""))] if name]
        points = [places[name] for name in members if name in places]
        if not points:
            return float("inf")
        return min(abs(x - anchor[0]) + abs(y - anchor[1]) for x, y in points)

    commands = [f"# {args.prefix}: written by scripts/eco_diff.py from {args.old} and {args.new}",
                f"# onto {args.layout}; do not edit"]
    count = 0
    for index, change in enumerate(added, 1):
        target = change["on"]
        target_value = final_values.get(target)
        if target_value is None:
            target_value = old.source(target)
        candidates = by_signature.get(signature(target_value), [])
        roots = [net for net in candidates
                 if not (layout.driver.get(net, ("", ""))[0] and is_buffer(layout.driver[net][0])
                         and layout.instances[layout.driver[net][0]][1]["A"] in candidates)]
        old_driver = old.driver.get(target, ("", ""))
        named = [net for net in roots if layout.driver.get(net, ("", ""))[0] == old_driver[0] and old_driver[0]]
        if len(named) == 1:
            root = named[0]
        elif len(roots) == 1:
            root = roots[0]
        else:
            fail(f"{target} has {len(roots)} roots in the layout: {roots[:5]}")
        driver_name, driver_pin = layout.driver[root]
        nets = [net for net in tree(root) if np.array_equal(layout_values.get(net, ZEROS), layout_values[root])]
        scan_loads = [(name, pin, net) for net in nets for name, pin in layout.loads.get(net, [])
                      if (name and pin in SCAN_PINS) or (not name and pin.startswith("scan_out"))]
        instance = f"{args.prefix}_cell{index}"
        source_net = f"{args.prefix}_net{index}"
        note(f"layout: {instance} ({change['cell']}) after {driver_name}/{driver_pin} on {root}, "
             f"a tree of {len(nets)} nets, {len(scan_loads)} scan loads stay on the register")
        commands += ["", f"# insert {instance} between {driver_name}/{driver_pin} and the loads of {root}",
                     f"make_net {source_net}",
                     f"disconnect_pin {tcl_name(root)} {tcl_name(driver_name + '/' + driver_pin)}",
                     f"connect_pin {source_net} {tcl_name(driver_name + '/' + driver_pin)}",
                     f"make_instance {instance} {change['cell']}",
                     f"connect_pin {tcl_name(root)} {tcl_name(instance + '/' + change['output'])}"]
        for pin, net in sorted(change["inputs"].items()):
            if pin == change["on_pin"]:
                commands.append(f"connect_pin {source_net} {tcl_name(instance + '/' + pin)}")
                continue
            value = final_values.get(net)
            if value is None:
                value = old.source(net)
            choices = by_signature.get(signature(value), [])
            if not choices:
                fail(f"no layout net carries {net}")
            nearest = min(choices, key=lambda choice: (choice in layout.ports, distance(choice)))
            note(f"layout: {instance}/{pin} reads {nearest}, the nearest of {len(choices)} nets that carry {net}"
                 f"{', ports aside' if nearest not in layout.ports else ''}")
            commands.append(f"connect_pin {tcl_name(nearest)} {tcl_name(instance + '/' + pin)}")
        for name, pin, net in scan_loads:
            label = f"{name}/{pin}" if name else pin
            commands += [f"disconnect_pin {tcl_name(net)} {tcl_name(label)}",
                         f"connect_pin {source_net} {tcl_name(label)}"]
        count += 1

        # apply it to the layout netlist for the check below
        layout.instances[driver_name][1][driver_pin] = source_net
        pins = {change["on_pin"]: source_net, change["output"]: root}
        for pin, net in change["inputs"].items():
            if pin != change["on_pin"]:
                value = final_values.get(net)
                if value is None:
                    value = old.source(net)
                pins[pin] = min(by_signature[signature(value)], key=lambda choice: (choice in layout.ports, distance(choice)))
        layout.instances[instance] = (change["cell"], pins)
        for name, pin, net in scan_loads:
            if name:
                layout.instances[name][1][pin] = source_net
    commands.append("")
    open(args.commands, "w").write("\n".join(commands))
    note(f"{count} cells to add, 0 to remove; commands in {args.commands}")

    # Check the edited layout netlist against the patched netlist
    layout.index()
    rebuilt_values = layout.evaluate()
    rebuilt_sinks = layout.sinks(rebuilt_values)
    compared = 0
    differ = []
    for key, value in new_sinks.items():
        if key[0] == "" and key[1].startswith("scan_out"):
            continue
        if key not in rebuilt_sinks:
            fail(f"the edited layout lacks sink {key}")
        compared += 1
        if not np.array_equal(rebuilt_sinks[key], value):
            differ.append(key)
    if differ:
        fail(f"the edited layout netlist differs from the patched netlist at {len(differ)} sink pins, such as {differ[:5]}")
    held = f", with {', '.join(args.hold)}" if args.hold else ""
    note(f"the edited layout netlist matches the patched netlist at {compared} sink pins "
         f"on {64 * WORDS} random patterns (scan data and enable pins aside{held})")
    open(args.report, "w").write("\n".join(lines) + "\n")
    log(f"PASS, report in {args.report}")


if __name__ == "__main__":
    main()
