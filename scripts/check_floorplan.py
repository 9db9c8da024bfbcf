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

failures = []


def check(condition, message):
    print(f"{'pass' if condition else 'FAIL'}: {message}")
    if not condition:
        failures.append(message)


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")] if match else []


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body) is not None
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()
    env = os.environ
    print(f"check_floorplan: {args.def_path}")
    text = open(args.def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    core = [round(float(v) * dbu) for v in env["CORE_AREA"].split()]
    sizes = lef_sizes(env["LEF_FILES"].split())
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
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not place:
            wrong.append(f"{name} unplaced")
            continue
        layer = layer.group(1)
        x, y = int(place.group(1)), int(place.group(2))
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
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            loads.setdefault(name, []).append((inst, pin))
            net_of[(inst, pin)] = name

    # Follow a net through buffers to the scan inputs and ports that it reaches
    def reach(net):
        found = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for inst, pin in loads.get(current, []):
                if pin == "SCD" or inst == "PIN":
                    found.append((inst, pin))
                elif pin == "A" and inst in cells and cells[inst][0].startswith("sg13g2_buf"):
                    frontier.append(net_of.get((inst, "X")))
                elif pin == "A" and inst in cells and cells[inst][0].startswith("sg13g2_inv"):
                    frontier.append(net_of.get((inst, "Y")))
        return found

    scan_flops = {n for n, c in cells.items() if c[0].startswith("sg13g2_sdfrbp")}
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
    plain = [n for n, c in cells.items() if re.match(r"sg13g2_dfrbp", c[0])]
    check(not plain, f"no flop left without scan ({len(plain)})")

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
