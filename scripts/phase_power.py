#!/usr/bin/env python3
"""Phase power tables"""
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

CORE_PERIOD_NS = 8.695
SAMPLE_RATE = 1.92e6
UNITS = ["u_frontend", "u_npss", "u_bins", "u_peak", "u_nsss"] + [f"g_lane[{k}]" for k in range(5)] + \
    ["u_sorter", "u_seq", "u_regs", "u_bist", "resets/synchronizers", "spares", "other"]
CLASSES = ["macro", "clock", "sequential", "combinational"]
PHASES = ["search", "capture", "sweep", "idle"]
RULE = ("Registers, macros and clock gates belong to the unit of their hierarchical name. Every flat cell "
        "(logic, buffer, tie, clock buffer) takes the unit that holds most of the named cells its output reaches "
        "first: the load pins are followed through flat cells, each named load counts once, and each flat load "
        "passes on its own share. Output buffers and cells with no load fall under other.")

# Reference acquisition
FILL_SAMPLES = 2048
FRAME_SAMPLES = 19200
FRAMES = 16
# The scan reads one bin a cycle, then runs two CORDICs of a load and 14 rotations each.
SCAN_CYCLES = 2400 + 2 * 15 + 10
CAPTURE_SAMPLES = (16 + 1200 + 240) * 8
# The DFT reads 16 samples and writes one RE in 17 cycles.
DFT_CYCLES = 792 * 17
SWEEP_CYCLES = 333477


def named_unit(name):
    """Unit of an instance from its name, or None for a flat name."""
    if name.startswith(("u_core_reset.", "u_host_reset.", "u_regs.u_sync_")):
        return "resets/synchronizers"
    if name.startswith("spare_"):
        return "spares"
    match = re.match(r"(g_lane\[\d+\]|u_\w+)\.", name)
    if match:
        return match.group(1) if match.group(1) in UNITS else "other"
    return None


def attribute(connections):
    """Unit of every instance, flat ones by the named cells that their outputs reach first."""
    fanout = defaultdict(list)
    instances = set()
    for line in open(connections):
        fields = line.rstrip("\n").split("\t")
        drivers = fields[1].split() if len(fields) > 1 else []
        loads = fields[2].split() if len(fields) > 2 else []
        for driver in drivers:
            instances.add(driver)
            fanout[driver].extend(loads)
        instances.update(load for load in loads if not load.startswith("port:"))

    shares = {}

    def leaf_share(load):
        if load.startswith("port:"):
            return {"other": 1.0}
        unit = named_unit(load)
        return {unit: 1.0} if unit else None

    # walk the flat cells depth first, each once
    for start in instances:
        if start in shares or named_unit(start):
            continue
        stack = [(start, iter(fanout.get(start, [])))]
        visiting = {start}
        while stack:
            inst, loads = stack[-1]
            pushed = False
            for load in loads:
                if leaf_share(load) is None and load not in shares and load not in visiting:
                    visiting.add(load)
                    stack.append((load, iter(fanout.get(load, []))))
                    pushed = True
                    break
            if pushed:
                continue
            stack.pop()
            visiting.discard(inst)
            total = defaultdict(float)
            count = 0
            for load in fanout.get(inst, []):
                share = leaf_share(load) or shares.get(load)
                if share is None:
                    continue
                count += 1
                for unit, value in share.items():
                    total[unit] += value
            shares[inst] = {unit: value / count for unit, value in total.items()} if count else {"other": 1.0}

    units = {}
    for inst in instances:
        unit = named_unit(inst)
        units[inst] = unit if unit else max(shares[inst].items(), key=lambda item: (item[1], item[0]))[0]
    return units


def load_units(connections, cache):
    if os.path.isfile(cache) and os.path.getmtime(cache) >= os.path.getmtime(connections):
        return json.load(open(cache))
    print(f"phase_power: attributing flat cells from {connections}")
    units = attribute(connections)
    with open(cache, "w") as handle:
        json.dump(units, handle)
    return units


def unit_of(units, name):
    return units.get(name) or named_unit(name) or "other"


def read_saif(path, scope):
    """Toggles and high time of the nets directly in the scope, with the run's span in ns."""
    nets = {}
    path_stack = []
    depth_stack = []
    depth = 0
    duration = 0
    scale = 1e-3
    program = ""
    net_pattern = re.compile(r"^\s*\((\S+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)")
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            parts = stripped.split()
            path_stack.append(parts[1] if len(parts) > 1 else "")
            depth_stack.append(depth)
        elif stripped.startswith("(PROGRAM_NAME"):
            program = stripped.split('"')[1]
        elif stripped.startswith("(DURATION"):
            duration = int(stripped.split()[1].rstrip(")"))
        elif stripped.startswith("(TIMESCALE"):
            number, unit = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", stripped).groups()
            scale = int(number) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[unit]
        elif "/".join(path_stack) == scope:
            match = net_pattern.match(line)
            if match:
                nets[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(2)))
        depth += line.count("(") - line.count(")")
        while depth_stack and depth <= depth_stack[-1]:
            depth_stack.pop()
            path_stack.pop()
    return nets, duration * scale, scale, program


def saif_window(directory, scope):
    """Net activity of a phase's window and its length in ns."""
    window, _, _ = read_sim_log(os.path.join(directory, "sim.log"))
    nets, span_ns, scale, program = read_saif(os.path.join(directory, "activity.saif"), scope)
    if not nets:
        sys.exit(f"phase_power: no nets under {scope} in {directory}/activity.saif")
    # Verilator's file spans the whole run, the other simulator's only the window.
    start = window.get("from_ns", 0.0) if program.lower() == "verilator" else 0.0
    return nets, span_ns - start, scale


def net_activity(args):
    nets, window_ns, scale = saif_window(args.dir, args.scope)
    with open(os.path.join(args.dir, "nets.tsv"), "w") as out:
        out.write(f"window_ns {window_ns}\n")
        for name, (toggles, high) in sorted(nets.items()):
            out.write(f"{name}\t{toggles / window_ns:.9g}\t{min(1.0, high * scale / window_ns):.6f}\n")
    print(f"phase_power: {len(nets)} nets over {window_ns:.1f} ns into {args.dir}/nets.tsv")


def read_sim_log(path):
    window = {}
    macros = {}
    passed = False
    for line in open(path):
        if line.startswith("WINDOW "):
            fields = line.split()
            window = {"phase": fields[1]}
            for key, value in zip(fields[2::2], fields[3::2]):
                window[key] = float(value)
        elif line.startswith("MACRO "):
            fields = line.split()
            macros[fields[1]] = {"reads": int(fields[3]), "writes": int(fields[5])}
        elif line.startswith("PHASE PASS"):
            passed = True
    return window, macros, passed


def breakdown(rows, units):
    total = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    by_class = {name: 0.0 for name in CLASSES}
    by_unit = {name: 0.0 for name in UNITS}
    unit_class = {name: {c: 0.0 for c in CLASSES} for name in UNITS}
    for row in rows:
        values = {key: float(row[f"{key}_w"]) * 1e3 for key in total}
        for key in total:
            total[key] += values[key]
        cls = row["class"]
        unit = unit_of(units, row["instance"])
        by_class[cls] += values["total"]
        by_unit[unit] += values["total"]
        unit_class[unit][cls] += values["total"]
    return {"total_mw": total, "class_mw": by_class, "unit_mw": by_unit, "unit_class_mw": unit_class}


def phase_table(args):
    units = load_units(args.connections, os.path.join(os.path.dirname(args.connections), "units.json"))
    rows = list(csv.DictReader(open(os.path.join(args.dir, "instances.tsv")), delimiter="\t"))
    table = breakdown(rows, units)
    window, macros, passed = read_sim_log(os.path.join(args.dir, "sim.log"))
    nets, duration_ns, _ = saif_window(args.dir, args.scope)
    toggles = {name: value[0] for name, value in nets.items()}
    if args.phase == "workload":
        # sign-off's bench: the window is the whole run
        passed = any(line.startswith("BENCH PASS") for line in open(os.path.join(args.dir, "sim.log")))
        window = {"phase": "workload", "from_ns": 0.0, "to_ns": duration_ns,
                  "core_edges": round(duration_ns / 8.696), "hclk_edges": round(duration_ns / 20.834), "samples": 0}
    if not passed or not window:
        sys.exit(f"phase_power: {args.phase}: the bench did not pass, see {args.dir}/sim.log")
    table["phase"] = args.phase
    table["window"] = window
    table["macro_accesses"] = macros

    # gated clock edges of the registers, spares apart
    edges = {"core_clk": window["core_edges"], "hclk": window["hclk_edges"]}
    counted = defaultdict(lambda: [0, 0.0, 0.0])
    for row in csv.DictReader(open(os.path.join(args.dir, "registers.tsv")), delimiter="\t"):
        clock = row["clock"]
        if clock not in edges:
            continue
        unit = unit_of(units, row["instance"])
        rising = toggles.get(row["clock_net"], 0) / 2.0
        for key in ([clock, f"{unit} {clock}"] if unit != "spares" else [f"{unit} {clock}"]):
            counted[key][0] += 1
            counted[key][1] += rising
            counted[key][2] += edges[clock]
    table["gated"] = {key: {"registers": value[0], "gated_share": 1.0 - value[1] / value[2] if value[2] else 0.0}
                      for key, value in sorted(counted.items())}
    table["rule"] = RULE
    with open(os.path.join(args.dir, "table.json"), "w") as handle:
        json.dump(table, handle, indent=1)
    with open(os.path.join(args.dir, "table.txt"), "w") as handle:
        handle.write(format_table(table))
    print(format_table(table))


def format_table(table):
    lines = []
    total = table["total_mw"]
    title = table.get("phase", "table")
    lines.append(f"{title}: {total['total']:.3f} mW (internal {total['internal']:.3f}, "
                 f"switching {total['switching']:.3f}, leakage {total['leakage']:.4f})")
    if "window" in table:
        window = table["window"]
        lines.append(f"  window {window['from_ns']:.0f} to {window['to_ns']:.0f} ns, "
                     f"{window['core_edges']:.0f} core_clk edges, {window['samples']:.0f} samples")
    lines.append("  class            mW")
    for name in CLASSES:
        lines.append(f"  {name:<14} {table['class_mw'][name]:8.3f}")
    lines.append("  unit                      mW    macro    clock  sequential  combinational")
    for name in UNITS:
        parts = table["unit_class_mw"][name]
        lines.append(f"  {name:<22} {table['unit_mw'][name]:8.3f} {parts['macro']:8.3f} {parts['clock']:8.3f} "
                     f"{parts['sequential']:10.3f} {parts['combinational']:13.3f}")
    if "gated" in table:
        lines.append("  register clock edges removed by clock gates")
        for key, value in table["gated"].items():
            share = round(100 * value["gated_share"], 1) + 0.0
            lines.append(f"  {key:<30} {value['registers']:6d} registers {share:6.1f} %")
    if "macro_accesses" in table:
        cycles = table["window"]["core_edges"]
        lines.append("  macro accesses in the window (per 1,000 core cycles)")
        for name, value in table["macro_accesses"].items():
            lines.append(f"  {name:<26} reads {value['reads']:8d} ({1000 * value['reads'] / cycles:6.1f}) "
                         f"writes {value['writes']:8d} ({1000 * value['writes'] / cycles:6.1f})")
    lines.append("  rule: " + table.get("rule", RULE))
    return "\n".join(lines) + "\n"


def reference_parts(args):
    """Main part and sub-part of each phase, with their lengths in seconds."""
    cycle = args.core_period * 1e-9
    return {
        "search": [("search", (FILL_SAMPLES + FRAMES * FRAME_SAMPLES) / SAMPLE_RATE), ("scan", args.scan_cycles * cycle)],
        "capture": [("capture", CAPTURE_SAMPLES / SAMPLE_RATE), ("dft", args.dft_cycles * cycle)],
        "sweep": [("sweep", args.sweep_cycles * cycle)],
    }


def summary(args):
    tables = {}
    for name in PHASES + args.parts:
        path = os.path.join(args.dir, name, "table.json")
        if not os.path.isfile(path):
            sys.exit(f"phase_power: missing {path}")
        tables[name] = json.load(open(path))
    power = {name: table["total_mw"]["total"] for name, table in tables.items()}

    # Weigh each part at its own power where it was measured, else at its phase's.
    times, energy, notes, parts = {}, {}, [], {}
    for phase, pieces in reference_parts(args).items():
        times[phase] = sum(length for _, length in pieces)
        energy[phase] = 0.0
        parts[phase] = []
        for name, length in pieces:
            measured = name in power
            used = power[name] if measured else power[phase]
            energy[phase] += used * 1e-3 * length * 1e6
            parts[phase].append({"part": name, "ms": length * 1e3, "power_mw": used, "measured": measured})
            if not measured:
                notes.append(f"the {name} ({length * 1e3:.4f} ms) is taken at the {phase} window's power")
    result = {
        "netlist": args.netlist,
        "times_s": times,
        "window_power_mw": power,
        "power_mw": {phase: energy[phase] / (times[phase] * 1e3) if phase in times else power[phase]
                     for phase in PHASES},
        "energy_uj": energy,
        "acquisition_uj": sum(energy.values()),
        "parts": parts,
        "approximations": notes,
        "phases": tables,
    }
    with open(os.path.join(args.dir, "phases.json"), "w") as handle:
        json.dump(result, handle, indent=1)

    lines = [f"Reference acquisition on {args.netlist}"]
    lines.append("  phase      part      window mW   time ms   energy uJ")
    for phase in PHASES:
        if phase not in parts:
            lines.append(f"  {phase:<9}  {'':<9} {power[phase]:9.3f}         -           -")
            continue
        for piece in parts[phase]:
            mark = " " if piece["measured"] else "*"
            lines.append(f"  {phase:<9}  {piece['part']:<9} {piece['power_mw']:9.3f}{mark}{piece['ms']:9.3f} "
                         f"{piece['power_mw'] * piece['ms']:11.3f}")
        lines.append(f"  {phase:<9}  {'total':<9} {result['power_mw'][phase]:9.3f} {times[phase] * 1e3:9.3f} "
                     f"{energy[phase]:11.3f}")
    lines.append(f"  acquisition energy {result['acquisition_uj']:.3f} uJ (idle is a power, not counted)")
    for note in notes:
        lines.append(f"  * approximation: {note}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.dir, "phases.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


def calibration(args):
    figures = json.load(open(args.report))["figures"]
    reference = {"total": figures["power_mw"], "internal": figures["internal_power_mw"],
                 "switching": figures["switching_power_mw"], "leakage": figures["leakage_power_mw"],
                 "clock": figures["clock_power_mw"], "sequential": figures["sequential_power_mw"],
                 "combinational": figures["combinational_power_mw"], "macro": figures["macro_power_mw"]}
    runs = {}
    workload = json.load(open(os.path.join(args.dir, "workload", "table.json")))
    runs["workload simulated here"] = dict(workload["total_mw"], **workload["class_mw"])
    for name, label in (("crosscheck", "sign-off activity, OpenROAD"),
                        ("crosscheck_pnr", "sign-off activity, layout tool")):
        path = os.path.join(args.dir, name, "instances.tsv")
        if os.path.isfile(path):
            rows = list(csv.DictReader(open(path), delimiter="\t"))
            table = breakdown(rows, {})
            runs[label] = dict(table["total_mw"], **table["class_mw"])
    lines = ["Calibration on release 2.0's sign-off workload (mW)"]
    header = f"  {'figure':<14} {'sign-off':>9}" + "".join(f" {label:>32}" for label in runs)
    lines.append(header)
    for key, value in reference.items():
        cells = "".join(f" {runs[label][key]:>22.3f} ({100 * (runs[label][key] / value - 1):+6.2f} %)"
                        for label in runs)
        lines.append(f"  {key:<14} {value:9.3f}{cells}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.dir, "calibration.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


def signoff_table(args):
    units = load_units(args.connections, os.path.join(os.path.dirname(args.connections), "units.json"))
    classes = {}
    for line in open(args.groups):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            classes[fields[2]] = fields[1]
    rows = []
    for row in csv.DictReader(open(args.instances), delimiter="\t"):
        if row["cell"].startswith("RM_IHPSG13_"):
            row["class"] = "macro"
        else:
            row["class"] = classes.get(row["instance"], "combinational")
        rows.append(row)
    table = breakdown(rows, units)
    table["phase"] = "sign-off workload (sign-off's own per-instance table)"
    with open(args.out, "w") as handle:
        json.dump(table, handle, indent=1)
    text = format_table(table)
    with open(os.path.splitext(args.out)[0] + ".txt", "w") as handle:
        handle.write(text)
    print(text, end="")


def signoff_activity(args):
    window_ns = json.load(open(args.report))["checks"]["power"]["figures"]["workload_ns"]["value"]
    with open(args.out, "w") as out:
        out.write(f"window_ns {window_ns}\n")
        pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
        for line in open(args.activity):
            match = pattern.match(line)
            if match:
                out.write(f"{match.group(1).replace(chr(92), '')}\t{match.group(2)}\t{match.group(3)}\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    phase = commands.add_parser("phase")
    phase.add_argument("--phase", required=True)
    phase.add_argument("--dir", required=True)
    phase.add_argument("--connections", required=True)
    phase.add_argument("--scope", required=True)
    nets = commands.add_parser("activity")
    nets.add_argument("--dir", required=True)
    nets.add_argument("--scope", required=True)
    total = commands.add_parser("summary")
    total.add_argument("--dir", required=True)
    total.add_argument("--netlist", default="")
    total.add_argument("--core-period", type=float, default=CORE_PERIOD_NS, help="core_clk period in ns")
    total.add_argument("--scan-cycles", type=int, default=SCAN_CYCLES)
    total.add_argument("--dft-cycles", type=int, default=DFT_CYCLES)
    total.add_argument("--sweep-cycles", type=int, default=SWEEP_CYCLES)
    total.add_argument("--parts", nargs="*", default=[])
    check = commands.add_parser("calibration")
    check.add_argument("--dir", required=True)
    check.add_argument("--report", required=True)
    signoff = commands.add_parser("signoff-table")
    signoff.add_argument("--instances", required=True)
    signoff.add_argument("--groups", required=True)
    signoff.add_argument("--connections", required=True)
    signoff.add_argument("--out", required=True)
    activity = commands.add_parser("signoff-activity")
    activity.add_argument("--activity", required=True)
    activity.add_argument("--report", required=True)
    activity.add_argument("--out", required=True)
    args = parser.parse_args()
    {"phase": phase_table, "summary": summary, "signoff-table": signoff_table,
     "signoff-activity": signoff_activity, "calibration": calibration, "activity": net_activity}[args.command](args)


if __name__ == "__main__":
    main()
