#!/usr/bin/env python3
"""Spare reach and setup slack by stage."""
import argparse
import json
import math
import os
import re
import subprocess
import sys

# Detour delay of a metal-only change at the slow corner (specification, section Spare cells)
RETURN_INTRINSIC_NS = 0.107
OUTBOUND_NS_PER_PF = 4.33
RETURN_NS_PER_PF = 9.07
WIRE_KOHM_PER_UM = 2.07e-3
WIRE_PF_PER_UM = 0.173e-3
DESIGN_BOUND_NS = 0.725

STAGES = ["global_place", "detail_place", "cts", "clock_root", "global_route", "detail_route", "eco", "final"]
PLACED_STAGES = {"global_place", "detail_place", "cts", "clock_root", "global_route"}
IDEAL_CLOCK_STAGES = {"global_place", "detail_place"}
FOLLOW_STAGES = ["global_place", "spares", "detail_place", "cts", "global_route", "final"]
MODES = ["func", "shift", "bist"]
TYPE_ORDER = ["inv", "nand2", "nor2", "and2", "or2", "xor2", "mux2", "buf4", "flop"]
SCAN_PINS = ("SCD", "SCE")


def fail(message):
    print(f"spare reach: FAIL: {message}")
    sys.exit(1)


def detour_ns(distance):
    linear = (OUTBOUND_NS_PER_PF + RETURN_NS_PER_PF) * WIRE_PF_PER_UM * distance
    return RETURN_INTRINSIC_NS + linear + WIRE_KOHM_PER_UM * WIRE_PF_PER_UM * distance ** 2


def reach_um(slack):
    """Longest D whose detour fits in the slack."""
    a = WIRE_KOHM_PER_UM * WIRE_PF_PER_UM
    b = (OUTBOUND_NS_PER_PF + RETURN_NS_PER_PF) * WIRE_PF_PER_UM
    c = RETURN_INTRINSIC_NS - slack
    if c > 0:
        return 0.0
    return (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)


def run_timing(args, release, folder, stage, mode, endpoints):
    layout = os.path.join(folder, f"{stage}.def")
    if not os.path.exists(layout):
        return None
    out = os.path.join(args.work, f"{release}.{stage}.{mode}")
    if args.reuse and os.path.exists(out + ".summary.txt"):
        return out
    for old in [out + ".summary.txt", out + ".endpoints.tsv"]:
        if os.path.exists(old):
            os.remove(old)
    env = dict(os.environ)
    env.update({
        "REACH_DEF": layout,
        "REACH_MODE": mode,
        "REACH_OUT": out,
        "REACH_CLOCKS": "ideal" if stage in IDEAL_CLOCK_STAGES else "propagated",
        "REACH_PARASITICS": "placement" if stage in PLACED_STAGES else "extract",
        "REACH_SPEF": os.path.join(args.work, f"{release}.{stage}.slow.spef"),
        "REACH_TRACE": " ".join(args.trace),
        "REACH_ENDPOINTS": "1" if endpoints else "0",
    })
    command = [args.openroad, "-threads", str(args.threads), "-no_splash", "-exit", "-log", out + ".log",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_reach.tcl")]
    print(f"spare reach: timing {layout} in {mode} ({env['REACH_PARASITICS']}, {env['REACH_CLOCKS']} clocks)",
          flush=True)
    result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(out + ".summary.txt"):
        fail(f"timing of {layout} in {mode} stopped, see {out}.log")
    if endpoints and not os.path.exists(out + ".endpoints.tsv"):
        fail(f"timing of {layout} in {mode} wrote no endpoint table")
    return out


def read_summary(out):
    found = {"groups": {}, "traces": {}}
    with open(out + ".summary.txt") as source:
        for line in source:
            words = line.split()
            if words[0] == "worst":
                found["worst"] = float(words[1])
            elif words[0] == "group":
                found["groups"][words[1]] = (float(words[2]), words[3])
            elif words[0] == "trace" and words[2] != "absent":
                found["traces"][words[1]] = (float(words[2]), words[3])
    if "worst" not in found or "core_clk" not in found["groups"]:
        fail(f"{out}.summary.txt has no worst core_clk slack")
    return found


def read_flow_stage(folder, stage):
    """First and last func_slow setup WNS that the stage's log prints."""
    path = os.path.join(folder, f"{stage}.log")
    if not os.path.exists(path):
        return None
    values = []
    with open(path) as source:
        for line in source:
            match = re.match(r"func_slow\s+setup wns\s+(-?[\d.]+)", line)
            if match:
                values.append(float(match.group(1)))
    return (values[0], values[-1]) if values else None


def read_path(path):
    with open(path) as source:
        text = source.read()
    start = text.find("{")
    if start < 0:
        fail(f"{path} holds no path")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        fail(f"{path} holds no path")
    return checks[0]


def route_lengths(def_path, names):
    """Routed length in um and via count of each named net, from the DEF's NETS section."""
    wanted = set(names)
    found = {}
    with open(def_path) as source:
        text = source.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{def_path} has no NETS section")
    for statement in section.group(1).split(";"):
        header = re.match(r"\s*- (\S+)", statement)
        if not header or header.group(1).replace("\\", "") not in wanted:
            continue
        total = 0
        vias = 0
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            part = re.sub(r"RECT \([^)]*\)", "", part)
            previous = None
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_]\w*)", part):
                if token.group(3):
                    vias += previous is not None and token.group(3).lower().startswith("via")
                    continue
                x = previous[0] if token.group(1) == "*" else int(token.group(1))
                y = previous[1] if token.group(2) == "*" else int(token.group(2))
                if previous is not None:
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
        found[header.group(1).replace("\\", "")] = (total / dbu, vias)
    missing = wanted - set(found)
    if missing:
        fail(f"{def_path}: no routing found for {sorted(missing)[:3]}")
    return found


def path_stages(check, def_path):
    """Each cell of a path's data part with its place, delay and the net it drives."""
    points = check["source_path"]
    # Ideal clocks start the data at the edge, whatever the clock path lists
    launch = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0
    if launch > points[0]["arrival"]:
        launch = 0.0
    stages = []
    for index, (here, after) in enumerate(zip(points, points[1:])):
        if here["instance"] == after["instance"] or "net" not in after:
            continue
        before = points[index - 1]["arrival"] if index else launch
        stages.append({
            "driver": here["pin"], "cell": here["cell"], "net": after["net"],
            "x": here["x"] * 1e6, "y": here["y"] * 1e6,
            "span_um": abs(after["x"] - here["x"]) * 1e6 + abs(after["y"] - here["y"]) * 1e6,
            "cap_ff": here.get("capacitance", 0.0) * 1e15, "delay_ns": (here["arrival"] - before) * 1e9,
            "wire_ns": (after["arrival"] - here["arrival"]) * 1e9, "arrival_ns": after["arrival"] * 1e9,
        })
    lengths = route_lengths(def_path, [stage["net"] for stage in stages])
    for stage in stages:
        stage["route_um"], stage["vias"] = lengths[stage["net"]]
    return stages


def write_path(lines, title, check, def_path):
    lines.append(f"{title}: {check['startpoint']} to {check['endpoint']}, slack {check['slack'] * 1e9:.4f} ns")
    lines.append(f"  {'driver pin':50} {'cell':16} {'x um':>7} {'y um':>7} {'cell ns':>7} {'cap fF':>7}"
                 f" {'wire ns':>7} {'arrival':>7} {'span um':>7} {'route um':>8} {'vias':>4}")
    stages = path_stages(check, def_path)
    for stage in stages:
        lines.append(f"  {stage['driver']:50} {stage['cell']:16} {stage['x']:7.1f} {stage['y']:7.1f}"
                     f" {stage['delay_ns']:7.3f} {stage['cap_ff']:7.1f} {stage['wire_ns']:7.3f}"
                     f" {stage['arrival_ns']:7.3f} {stage['span_um']:7.1f} {stage['route_um']:8.1f} {stage['vias']:4d}")
    last = check["source_path"][-1]
    lines.append(f"  endpoint {last['pin']} at {last['x'] * 1e6:.1f} {last['y'] * 1e6:.1f}, "
                 f"arrival {check['data_arrival_time'] * 1e9:.3f} ns, required {check['required_time'] * 1e9:.3f} ns")
    longest = sorted(stages, key=lambda stage: -stage["route_um"])[:4]
    lines.append("  longest nets: " + "; ".join(
        f"{stage['net']} {stage['route_um']:.0f} um {stage['cap_ff']:.0f} fF" for stage in longest))
    lines.append(f"  data path: {len(stages)} cells, {sum(stage['route_um'] for stage in stages):.0f} um of wire, "
                 f"cells {sum(stage['delay_ns'] for stage in stages):.3f} ns, "
                 f"wires {sum(stage['wire_ns'] for stage in stages):.3f} ns")
    return stages


def follow_cells(lines, releases, items):
    """Place of each named cell in every stage's DEF."""
    lines.append(f"  {'release':8} {'cell':34} " + " ".join(f"{stage:>15}" for stage in FOLLOW_STAGES))
    for release, folder in releases:
        names = [item.split(":", 1)[1] for item in items if item.split(":", 1)[0] == release]
        places = {name: {} for name in names}
        for stage in FOLLOW_STAGES:
            path = os.path.join(folder, f"{stage}.def")
            if not os.path.exists(path):
                continue
            with open(path) as source:
                text = source.read()
            dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
            for name in names:
                escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
                match = re.search(rf"^\s+- {escaped} \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M)
                if match:
                    places[name][stage] = f"{int(match.group(1)) / dbu:.0f},{int(match.group(2)) / dbu:.0f}"
        for name in names:
            if places[name]:
                lines.append(f"  {release:8} {name:34} "
                             + " ".join(f"{places[name].get(stage, '-'):>15}" for stage in FOLLOW_STAGES))


def read_table(path):
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in source]


def spare_places(mix, spares):
    """Places of the spares by type; roles of one master (inv0, inv1) are one type."""
    masters = {}
    for item in mix.split():
        role, master = item.split(":")
        masters.setdefault(master, []).append(role)
    kinds = {}
    for roles in masters.values():
        for role in roles:
            kinds[role] = re.sub(r"\d+$", "", role) if len(roles) > 1 else role
    places = {}
    for spare in spares:
        role = spare["instance"].rsplit("_", 1)[-1]
        if role in kinds:
            places.setdefault(kinds[role], []).append((float(spare["x"]), float(spare["y"])))
    if not places:
        fail("no spare cell of the mix is placed")
    return places


def what_if(spares, mix, kinds, added, dropped):
    """Spare places with clusters added at points, without some clusters, and both."""
    kept = [spare for spare in spares if not any(spare["instance"].startswith(prefix + "_") for prefix in dropped)]
    if dropped and len(kept) == len(spares):
        fail(f"no spare cell of the clusters {' '.join(dropped)}")
    cases = []
    if added:
        where = ", ".join(f"{x:.0f},{y:.0f}" for x, y in added)
        cases.append((f"With a cluster of the whole mix added at {where}",
                      {kind: places + added for kind, places in spare_places(mix, spares).items()}))
    if dropped:
        cases.append((f"Without the clusters {' '.join(dropped)}", spare_places(mix, kept)))
    if added and dropped:
        cases.append(("With both changes", {kind: places + added for kind, places in spare_places(mix, kept).items()}))
    return cases


def nearest(places, x, y):
    return min(abs(x - px) + abs(y - py) for px, py in places)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def region(pin):
    name = pin.split("/")[0]
    if re.match(r"g_lane\[\d+\]\.u_lane\.acc_", name):
        return "lane accumulators"
    if name.startswith("g_lane"):
        return "lanes, other"
    if re.match(r"u_bins\.u_bank\d\.u_macro", name):
        return "bank macro pins"
    if re.match(r"u_bins\.u_bank\d\.", name):
        return "bank slice registers"
    if re.match(r"u_nsss\.u_re\d\.u_macro", name):
        return "u_re0/u_re1 macro pins"
    return name.split(".")[0] if "." in name else "top level"


def spread(items):
    """Range of the drivers' places, or a dash."""
    if not items:
        return "-"
    xs = [float(item["row"]["driver_x"]) for item in items]
    ys = [float(item["row"]["driver_y"]) for item in items]
    return f"{min(xs):.0f}-{max(xs):.0f} / {min(ys):.0f}-{max(ys):.0f}"


def core_setup(rows, functional):
    chosen = [row for row in rows if row["role"] == "setup" and row["clock"] == "core_clk" and row["path_delay"] == "0"]
    if functional:
        chosen = [row for row in chosen if row["pin"].rsplit("/", 1)[-1] not in SCAN_PINS]
    return chosen


def measure(rows, places, kinds):
    """Per endpoint: slack, D to the nearest spare of each type from the driver and from the endpoint."""
    measured = []
    for row in rows:
        driver = (float(row["driver_x"]), float(row["driver_y"]))
        end = (float(row["end_x"]), float(row["end_y"]))
        measured.append({
            "row": row, "slack": float(row["slack_ns"]),
            "driver": {kind: nearest(places[kind], *driver) for kind in kinds},
            "end": {kind: nearest(places[kind], *end) for kind in kinds},
        })
    return measured


def coverage(lines, release, outs, mix, added, dropped):
    spares = read_table(f"{outs['func']}.spares.tsv")
    places = spare_places(mix, spares)
    kinds = [kind for kind in TYPE_ORDER if kind in places] + sorted(set(places) - set(TYPE_ORDER))
    lines.append(f"Spare cells of {release}: {len(spares)} (" + ", ".join(f"{kind} {len(places[kind])}" for kind in kinds)
                 + ", the rest tie cells)")
    lines.append(f"Detour delay: {RETURN_INTRINSIC_NS} + ({OUTBOUND_NS_PER_PF} + {RETURN_NS_PER_PF}) x {WIRE_PF_PER_UM}"
                 f" x D + {WIRE_KOHM_PER_UM} x {WIRE_PF_PER_UM} x D^2 ns; {DESIGN_BOUND_NS} ns gives D = "
                 f"{reach_um(DESIGN_BOUND_NS):.1f} um")
    lines.append("D: Manhattan distance from the centre of the cell that drives the endpoint's net (the pin's centre "
                 "where the driver is a macro) to the centre of the nearest spare of the type; 'from endpoint' "
                 "measures from the endpoint register's centre (the pin's centre on a macro)")

    sets = {}
    for mode in MODES:
        rows = read_table(f"{outs[mode]}.endpoints.tsv")
        sets[(mode, "all")] = measure(core_setup(rows, False), places, kinds)
        if mode != "shift":
            sets[(mode, "functional")] = measure(core_setup(rows, True), places, kinds)
    for key, measured in sets.items():
        if not measured:
            fail(f"no core_clk setup endpoint in {key[0]} mode ({key[1]})")

    main = sets[("func", "functional")]
    lines.append("")
    lines.append(f"{release}, func mode, slow corner: {len(main)} functional core_clk setup endpoints "
                 f"(scan data pins SCD and SCE left out)")
    lines.append(f"  {'type':6} {'spares':>6} {'D median':>8} {'D 90%':>7} {'D max':>7} {'covered':>8} {'share':>7}"
                 f" {'from endpoint':>13}")
    for kind in kinds:
        distances = [item["driver"][kind] for item in main]
        covered = sum(item["slack"] >= detour_ns(item["driver"][kind]) for item in main)
        by_end = sum(item["slack"] >= detour_ns(item["end"][kind]) for item in main)
        lines.append(f"  {kind:6} {len(places[kind]):6d} {percentile(distances, 0.5):8.1f}"
                     f" {percentile(distances, 0.9):7.1f} {max(distances):7.1f} {covered:8d}"
                     f" {100 * covered / len(main):6.2f}% {100 * by_end / len(main):12.2f}%")
    every = sum(item["slack"] >= detour_ns(max(item["driver"].values())) for item in main)
    lines.append(f"  all nine types within reach: {every} of {len(main)} ({100 * every / len(main):.2f}%)")

    lines.append("")
    lines.append("Share covered by mode and endpoint set, D from the driver")
    lines.append(f"  {'mode':6} {'set':10} {'endpoints':>9} " + " ".join(f"{kind:>7}" for kind in kinds)
                 + f" {'all nine':>8}")
    for (mode, label), measured in sets.items():
        shares = [100 * sum(item["slack"] >= detour_ns(item["driver"][kind]) for item in measured) / len(measured)
                  for kind in kinds]
        every = 100 * sum(item["slack"] >= detour_ns(max(item["driver"].values())) for item in measured) / len(measured)
        lines.append(f"  {mode:6} {label:10} {len(measured):9d} " + " ".join(f"{share:6.2f}%" for share in shares)
                     + f" {every:7.2f}%")

    lines.append("")
    lines.append("By region, func functional endpoints; D is that of the farthest of the nine types, margin is "
                 "slack minus the detour over that D")
    lines.append(f"  {'region':24} {'endpoints':>9} {'short':>6} {'worst slack':>11} {'D max':>7} {'margin min':>10}"
                 f"   drivers x / y (um)      short drivers x / y (um)")
    tally = {}
    for item in main:
        tally.setdefault(region(item["row"]["pin"]), []).append(item)
    for name, items in sorted(tally.items(), key=lambda entry: -len(entry[1])):
        farthest = [max(item["driver"].values()) for item in items]
        margins = [item["slack"] - detour_ns(far) for item, far in zip(items, farthest)]
        short = sum(margin < 0 for margin in margins)
        lines.append(f"  {name:24} {len(items):9d} {short:6d} {min(item['slack'] for item in items):11.3f}"
                     f" {max(farthest):7.1f} {min(margins):10.3f}   {spread(items):24}"
                     f" {spread([item for item, margin in zip(items, margins) if margin < 0])}")

    for label, changed in what_if(spares, mix, kinds, added, dropped):
        lines.append("")
        lines.append(f"{label} (counted only, the layout is not changed)")
        again = measure([item["row"] for item in main], changed, kinds)
        every = sum(item["slack"] >= detour_ns(max(item["driver"].values())) for item in again)
        lines.append(f"  all nine types within reach: {every} of {len(again)} ({100 * every / len(again):.2f}%)")
        tally = {}
        for item in again:
            if item["slack"] < detour_ns(max(item["driver"].values())):
                tally.setdefault(region(item["row"]["pin"]), []).append(item)
        for name, items in sorted(tally.items(), key=lambda entry: -len(entry[1])):
            lines.append(f"  short, {name}: {len(items)}, drivers {spread(items)} um")
        if len(again) - every <= 10:
            for items in tally.values():
                for item in items:
                    lines.append(f"    {item['row']['pin']}: slack {item['slack']:.3f} ns, farthest type "
                                 f"{max(item['driver'].values()):.0f} um")

    lines.append("")
    lines.append(f"Reach that the slack allows, func functional endpoints ({len(main)})")
    reaches = [reach_um(item["slack"]) for item in main]
    for bound in [0.403, 0.5, 0.6, DESIGN_BOUND_NS, 1.0]:
        below = sum(item["slack"] < bound for item in main)
        lines.append(f"  slack below {bound:.3f} ns (D {reach_um(bound):6.1f} um): {below} endpoints")
    for share in [0.001, 0.01, 0.05]:
        lines.append(f"  {100 * share:.1f}% of the endpoints reach less than {percentile(reaches, share):.1f} um")
    for item in sorted(main, key=lambda item: item["slack"]):
        if item["slack"] >= DESIGN_BOUND_NS:
            break
        row = item["row"]
        lines.append(f"    {row['pin']}: slack {item['slack']:.3f} ns, reach {reach_um(item['slack']):.0f} um, driver "
                     f"{row['driver']} at {float(row['driver_x']):.0f},{float(row['driver_y']):.0f}, nearest spare "
                     f"{min(item['driver'].values()):.0f} to {max(item['driver'].values()):.0f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", action="append", required=True, metavar="NAME=FOLDER",
                        help="a release and its layout folder")
    parser.add_argument("--spares", required=True, help="the release whose spare cells are measured")
    parser.add_argument("--trace", nargs="*", default=[],
                        help="endpoint pins, or START->END, whose worst path is followed through the stages")
    parser.add_argument("--follow", nargs="*", default=[], metavar="NAME:CELL",
                        help="cells of a release whose place is given at every stage")
    parser.add_argument("--add-cluster", nargs="*", default=[], metavar="X,Y",
                        help="places in um of clusters to add for a second count; the layout is not changed")
    parser.add_argument("--drop-cluster", nargs="*", default=[], metavar="NAME",
                        help="clusters (spare_<column>_<row>) to leave out of a second count")
    parser.add_argument("--work", default="build/reach", help="folder of the timing runs")
    parser.add_argument("--output", default="build/reach/spare_reach.txt")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="keep the timing runs that are already in the folder")
    args = parser.parse_args()
    for name in ("TECH_LEF", "LEF_FILES", "SLOW_LIB_FILES", "RC_FILE", "RCX_RULES", "SPEF_SCALE_SLOW", "SPARE_PREFIX",
                 "SPARE_MIX"):
        if not os.environ.get(name):
            fail(f"{name} is not set; run from make, which exports the layout settings")
    releases = []
    for item in args.release:
        name, _, folder = item.partition("=")
        if not os.path.exists(os.path.join(folder, "final.def")):
            fail(f"{folder} holds no final.def")
        releases.append((name, folder))
    if args.spares not in dict(releases):
        fail(f"{args.spares} is not among the releases")
    os.makedirs(args.work, exist_ok=True)

    # Time the final layouts in every mode and the stages in func mode
    finals = {}
    for name, folder in releases:
        finals[name] = {mode: run_timing(args, name, folder, "final", mode, name == args.spares) for mode in MODES}
        for stage in STAGES[:-1]:
            run_timing(args, name, folder, stage, "func", False)

    # Report the worst slack of each final layout
    lines = ["Worst setup slack at the slow corner, final DEF, extracted as sign-off extracts"]
    for name, folder in releases:
        for mode in MODES:
            summary = read_summary(finals[name][mode])
            groups = ", ".join(f"{group} {value:.4f} ({pin})" for group, (value, pin) in summary["groups"].items())
            lines.append(f"  {name} {mode}: worst {summary['worst']:.4f} ns; {groups}")

    # List the worst paths and the traced ones
    lines.append("")
    lines.append("Worst core_clk path of each release, func mode")
    for name, folder in releases:
        lines.append("")
        check = read_path(finals[name]["func"] + ".worst.json")
        write_path(lines, f"{name}", check, os.path.join(folder, "final.def"))
        summary = read_summary(finals[name]["func"])
        for item in args.trace:
            if item not in summary["traces"]:
                continue
            traced = read_path(summary["traces"][item][1])
            if traced["startpoint"] == check["startpoint"] and traced["endpoint"] == check["endpoint"]:
                continue
            lines.append("")
            write_path(lines, f"{name}, traced {item}", traced, os.path.join(folder, "final.def"))

    # Follow the named cells through the stages
    if args.follow:
        lines.append("")
        lines.append("Place of cells by stage (um)")
        follow_cells(lines, releases, args.follow)

    # Compare the stages
    lines.append("")
    lines.append("Setup slack by stage, func mode, slow corner (ns)")
    lines.append("  flow: the first and last func_slow line of the stage's log, before and after its repair")
    lines.append("  re-timed: the stage's DEF, with a placement estimate before routing and extraction after, "
                 "ideal clocks before the tree")
    header = f"  {'release':7} {'stage':13} {'flow first':>10} {'flow last':>9} {'re-timed':>8}"
    for index in range(len(args.trace)):
        header += f" {'trace ' + str(index + 1):>8}"
    lines.append(header)
    for name, folder in releases:
        for stage in STAGES:
            out = os.path.join(args.work, f"{name}.{stage}.func")
            if not os.path.exists(out + ".summary.txt"):
                continue
            flow = read_flow_stage(folder, stage)
            summary = read_summary(out)
            row = f"  {name:7} {stage:13}"
            row += f" {flow[0]:10.3f} {flow[1]:9.3f}" if flow else f" {'-':>10} {'-':>9}"
            row += f" {summary['groups']['core_clk'][0]:8.3f}"
            for item in args.trace:
                value = summary["traces"].get(item)
                row += f" {value[0]:8.3f}" if value else f" {'-':>8}"
            lines.append(row)
    for index, item in enumerate(args.trace):
        lines.append(f"  trace {index + 1}: {item}")

    # Measure the spares' reach
    lines.append("")
    added = [tuple(float(value) for value in item.split(",")) for item in args.add_cluster]
    coverage(lines, args.spares, finals[args.spares], os.environ["SPARE_MIX"], added, args.drop_cluster)

    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"spare reach: report in {args.output}")


if __name__ == "__main__":
    main()
