#!/usr/bin/env python3
"""Compare two layouts' phase power runs, phase by phase, down to the clock tree.

Reads two phase power folders (phases.json and each phase's instances.tsv and nets.tsv) and the clock trunk map
of each layout (scripts/clock_trunk.tcl), and writes a reStructuredText report with, for each phase asked for:
power by class and by unit, the split into internal, switching and leakage power, the clock edges in the window,
the clock edges that reach registers (registers times edges, less the share that the clock gates removed) and
each macro clock pin, each macro's accesses, and the clock tree: the trunk buffers of each clock and the buffers
behind each clock gate, how many of them toggled and their power.

It fails when a phase, a folder, a file or a figure is missing, or when a clock buffer of the power run has no
owner in the trunk map, so that no figure is reported as zero for want of data.
"""
import argparse
import csv
import json
import os
import sys


def fail(message):
    sys.exit(f"power_compare: {message}")


def read_json(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return json.load(handle)


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = row
    if not rows:
        fail(f"no instance in {path}")
    return rows


def read_toggles(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    """Toggles of each net over the window: nets.tsv gives toggles per ns after a window_ns line."""
    toggles = {}
    with open(path) as handle:
        first = handle.readline().split()
        if len(first) != 2 or first[0] != "window_ns":
            fail(f"{path} does not start with its window")
        window_ns = float(first[1])
        for line in handle:
            parts = line.split("\t")
            if len(parts) < 2:
                fail(f"unparsed line in {path}: {line.strip()}")
            toggles[parts[0]] = round(float(parts[1]) * window_ns)
    return toggles


def read_map(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    owner = {}
    macro_nets = {}
    with open(path) as handle:
        for line in handle:
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 2:
                fail(f"unparsed line in {path}: {line.strip()}")
            if parts[1].startswith("macro_clock:"):
                macro_nets[parts[0]] = parts[1][len("macro_clock:"):]
            else:
                owner[parts[0]] = parts[1]
    if not owner or not macro_nets:
        fail(f"{path} names no clock buffer or no macro clock pin")
    return owner, macro_nets


def tree_figures(instances, owner):
    """Buffers, toggling buffers and power (mW) of each trunk and of all gated branches."""
    figures = {}
    for name, row in instances.items():
        if row["class"] != "clock" or "slgcp" in row["cell"]:
            continue
        if name not in owner:
            fail(f"clock buffer {name} of the power run is not in the trunk map")
        key = owner[name] if owner[name].startswith("trunk:") else "gated branches"
        entry = figures.setdefault(key, [0, 0, 0.0])
        dynamic = float(row["internal_w"]) + float(row["switching_w"])
        entry[0] += 1
        entry[1] += 1 if dynamic > 0.0 else 0
        entry[2] += 1e3 * float(row["total_w"])
    return figures


def gate_figures(instances, owner):
    figures = {}
    for name, row in instances.items():
        if row["class"] != "clock" or "slgcp" in row["cell"] or owner.get(name, "trunk:").startswith("trunk:"):
            continue
        entry = figures.setdefault(owner[name], [0, 0, 0.0])
        dynamic = float(row["internal_w"]) + float(row["switching_w"])
        entry[0] += 1
        entry[1] += 1 if dynamic > 0.0 else 0
        entry[2] += 1e3 * float(row["total_w"])
    return figures


def table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for r in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)))
    lines += [rule, ""]
    return lines


def mw(value):
    return f"{value:.3f}"


def delta(a, b):
    return f"{b - a:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="phase power folder of the base layout")
    parser.add_argument("--new", required=True, help="phase power folder of the new layout")
    parser.add_argument("--base-map", required=True, help="clock trunk map of the base layout")
    parser.add_argument("--new-map", required=True, help="clock trunk map of the new layout")
    parser.add_argument("--names", default="base,new", help="column names")
    parser.add_argument("--phases", default="search,idle")
    parser.add_argument("--gates", type=int, default=8, help="gates listed, by change of branch power")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base_name, new_name = args.names.split(",")
    phases = [read_json(os.path.join(d, "phases.json"))["phases"] for d in (args.base, args.new)]
    maps = [read_map(args.base_map), read_map(args.new_map)]
    lines = [f"Phase power of {base_name} and {new_name}", "", "Generated by scripts/power_compare.py from the phase "
             f"power runs in {args.base} and {args.new} and the clock trunk maps {args.base_map} and "
             f"{args.new_map}; do not edit.", ""]
    for phase in args.phases.split(","):
        if phase not in phases[0] or phase not in phases[1]:
            fail(f"phase {phase} is missing")
        a, b = phases[0][phase], phases[1][phase]
        lines += [phase.capitalize(), "-" * len(phase), ""]
        wa, wb = a["window"], b["window"]
        rows = [["window (us)", f"{(wa['to_ns'] - wa['from_ns']) / 1e3:.1f}", f"{(wb['to_ns'] - wb['from_ns']) / 1e3:.1f}", ""],
                ["core_clk edges", int(wa["core_edges"]), int(wb["core_edges"]), f"x{wb['core_edges'] / wa['core_edges']:.4f}"],
                ["hclk edges", int(wa["hclk_edges"]), int(wb["hclk_edges"]), f"x{wb['hclk_edges'] / wa['hclk_edges']:.4f}"],
                ["samples", int(wa["samples"]), int(wb["samples"]), ""]]
        lines += table(f"{phase}: window", ["figure", base_name, new_name, "change"], rows)
        rows = [[k, mw(a["total_mw"][k]), mw(b["total_mw"][k]), delta(a["total_mw"][k], b["total_mw"][k])]
                for k in ("internal", "switching", "leakage", "total")]
        rows += [[f"class {k}", mw(a["class_mw"][k]), mw(b["class_mw"][k]), delta(a["class_mw"][k], b["class_mw"][k])]
                 for k in a["class_mw"]]
        lines += table(f"{phase}: power (mW) by kind and class", ["figure", base_name, new_name, "change"], rows)
        rows = []
        for unit in a["unit_mw"]:
            ca, cb = a["unit_class_mw"].get(unit, {}), b["unit_class_mw"].get(unit, {})
            rows.append([unit, mw(a["unit_mw"][unit]), mw(b["unit_mw"][unit]), delta(a["unit_mw"][unit], b["unit_mw"][unit]),
                         delta(ca.get("clock", 0.0), cb.get("clock", 0.0))])
        lines += table(f"{phase}: power (mW) by unit", ["unit", base_name, new_name, "change", "of it clock"], rows)
        rows = []
        for key in a["gated"]:
            clock = "hclk" if key.endswith("hclk") else "core_clk"
            edges_a = a["gated"][key]["registers"] * wa[f"{clock}_edges".replace("core_clk", "core")] * (1 - a["gated"][key]["gated_share"])
            edges_b = b["gated"][key]["registers"] * wb[f"{clock}_edges".replace("core_clk", "core")] * (1 - b["gated"][key]["gated_share"])
            rows.append([key, a["gated"][key]["registers"], f"{edges_a / 1e6:.3f}", f"{edges_b / 1e6:.3f}"])
        lines += table(f"{phase}: register clock edges in the window (millions)", ["registers", "count", base_name, new_name], rows)
        toggles = [read_toggles(os.path.join(d, phase, "nets.tsv")) for d in (args.base, args.new)]
        rows = []
        for pin in sorted(maps[0][1]):
            net_a, net_b = maps[0][1][pin], maps[1][1].get(pin)
            if net_b is None or net_a not in toggles[0] or net_b not in toggles[1]:
                fail(f"macro clock pin {pin} has no toggles in one of the runs")
            accesses_a = a["macro_accesses"][pin.split("/")[0]]
            accesses_b = b["macro_accesses"][pin.split("/")[0]]
            rows.append([pin, toggles[0][net_a] // 2, toggles[1][net_b] // 2,
                         f"{accesses_a['reads']}/{accesses_a['writes']}", f"{accesses_b['reads']}/{accesses_b['writes']}"])
        lines += table(f"{phase}: macro clock pins (rising edges) and accesses (reads/writes)",
                       ["pin", f"edges {base_name}", f"edges {new_name}", f"accesses {base_name}", f"accesses {new_name}"], rows)
        instances = [read_instances(os.path.join(d, phase, "instances.tsv")) for d in (args.base, args.new)]
        trees = [tree_figures(instances[i], maps[i][0]) for i in (0, 1)]
        rows = []
        for key in sorted(set(trees[0]) | set(trees[1])):
            ta, tb = trees[0].get(key, [0, 0, 0.0]), trees[1].get(key, [0, 0, 0.0])
            rows.append([key, ta[0], tb[0], ta[1], tb[1], mw(ta[2]), mw(tb[2]), delta(ta[2], tb[2])])
        gates = [sum(1 for r in inst.values() if "slgcp" in r["cell"]) for inst in instances]
        gate_mw = [sum(1e3 * float(r["total_w"]) for r in inst.values() if "slgcp" in r["cell"]) for inst in instances]
        rows.append(["clock gates", gates[0], gates[1], "", "", mw(gate_mw[0]), mw(gate_mw[1]), delta(gate_mw[0], gate_mw[1])])
        lines += table(f"{phase}: clock tree", ["part", f"buffers {base_name}", f"buffers {new_name}", f"toggled {base_name}",
                                                f"toggled {new_name}", f"mW {base_name}", f"mW {new_name}", "change"], rows)
        ga, gb = gate_figures(instances[0], maps[0][0]), gate_figures(instances[1], maps[1][0])
        keys = sorted(set(ga) | set(gb), key=lambda k: -abs(gb.get(k, [0, 0, 0.0])[2] - ga.get(k, [0, 0, 0.0])[2]))
        rows = []
        for key in keys[:args.gates]:
            fa, fb = ga.get(key, [0, 0, 0.0]), gb.get(key, [0, 0, 0.0])
            rows.append([key.replace("\\", ""), fa[0], fb[0], fa[1], fb[1], mw(fa[2]), mw(fb[2]), delta(fa[2], fb[2])])
        lines += table(f"{phase}: buffers behind the clock gates whose branch power changed most",
                       ["gate", f"buffers {base_name}", f"buffers {new_name}", f"toggled {base_name}", f"toggled {new_name}",
                        f"mW {base_name}", f"mW {new_name}", "change"], rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"power_compare: written {args.out}")


if __name__ == "__main__":
    main()
