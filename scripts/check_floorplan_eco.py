#!/usr/bin/env python3
"""Floorplan and scan check of a layout after a metal-only change on its spare cells.

Runs the release's check with the spares that the change used taken out of the spare rules: the used flops must be
on the chains like any scan flop, and each used cell must have its output connected and no input left open. The
unused spares keep every spare rule (inputs tied in their cluster, outputs open).
"""
import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as base  # noqa: E402

USED_PREFIX = "eco_used_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--used", required=True, help="list of the spare cells that the change used")
    args, rest = parser.parse_known_args()
    rest_args = argparse.ArgumentParser()
    rest_args.add_argument("--def", dest="def_path", required=True)
    rest_args.add_argument("--spare-prefix", required=True)
    known, _ = rest_args.parse_known_args(rest)
    used = {}
    for line in open(args.used):
        if line.strip() and not line.startswith("#"):
            cell, role = line.split()[:2]
            used[cell] = role
    if not used:
        sys.exit(f"check_floorplan_eco: FAIL: no used spare in {args.used}")
    text = open(known.def_path).read()
    for cell in used:
        if not re.search(rf"^\s*- {re.escape(cell)} ", text, re.M):
            sys.exit(f"check_floorplan_eco: FAIL: used spare {cell} is not in {known.def_path}")

    # The used cells leave the spare rules under a name of their own
    renamed = {cell: USED_PREFIX + cell for cell in used}
    pattern = re.compile(r"(?<![\w$\\.\[\]])(" + "|".join(re.escape(c) for c in sorted(used, key=len, reverse=True))
                         + r")(?![\w$\[\]])")
    text = pattern.sub(lambda m: renamed[m.group(1)], text)

    def check_spares(prefix, cells, directions, loads, net_of):
        """The release's spare rules on the unused spares, and the used ones held to their new connections"""
        back = {new: cell for cell, new in renamed.items()}
        clusters = {}
        for name, cell in cells.items():
            original_name = back.get(name, name)
            if not original_name.startswith(prefix):
                continue
            match = re.fullmatch(rf"{re.escape(prefix)}(\d+)_(\d+)_(\w+)", original_name)
            if not match:
                sys.exit(f"check_floorplan_eco: FAIL: spare cell {original_name} not read as {prefix}<i>_<j>_<role>")
            clusters.setdefault(f"{match.group(1)}_{match.group(2)}", {})[match.group(3)] = name
        base.check(len(clusters) > 0, f"spare clusters with prefix {prefix} ({len(clusters)})")
        mixes = {}
        for cluster, members in clusters.items():
            mixes.setdefault(tuple(sorted((role, cells[name][0]) for role, name in members.items())), []).append(cluster)
        base.check(len(mixes) == 1, f"every spare cluster of the same cells, used ones included ({len(mixes)} mixes)")

        pins_of = {}
        for (master, pin), kind in directions.items():
            pins_of.setdefault(master, []).append((pin, kind))
        tied = unloaded = 0
        wrong = []
        used_wrong = []
        for cluster, members in sorted(clusters.items()):
            own = set(members.values())
            for name in sorted(own):
                master = cells[name][0]
                if master.startswith("sg13g2_tie"):
                    continue
                for pin, kind in sorted(pins_of[master]):
                    net = net_of.get((name, pin))
                    if name in back:
                        if kind == "INPUT" and net is None:
                            used_wrong.append(f"{back[name]} {pin} open")
                        continue
                    if kind == "OUTPUT":
                        if net is None:
                            unloaded += 1
                        else:
                            wrong.append(f"{name} {pin} on {net}")
                        continue
                    if net is None:
                        wrong.append(f"{name} {pin} open")
                        continue
                    sources = [(inst, other) for inst, other in loads[net]
                               if (inst, other) != (name, pin) and inst in cells
                               and directions.get((cells[inst][0], other)) != "INPUT"]
                    if len(sources) != 1 or sources[0][0] not in own or not cells[sources[0][0]][0].startswith("sg13g2_tie"):
                        wrong.append(f"{name} {pin} on net {net}, not on its cluster's tie")
                        continue
                    tied += 1
            for name in own:
                if name in back:
                    master = cells[name][0]
                    outputs = [pin for pin, kind in pins_of[master] if kind == "OUTPUT"]
                    if not any(net_of.get((name, pin)) and len(loads[net_of[(name, pin)]]) > 1 for pin in outputs):
                        used_wrong.append(f"{back[name]} drives nothing")
        base.check(not wrong, f"every unused spare input tied in its cluster and output open ({tied} tied, "
                   f"{unloaded} open" + (f"; {len(wrong)} not: {'; '.join(wrong[:5])}" if wrong else "") + ")")
        base.check(not used_wrong, f"every used spare ({len(used)}) drives a load and has no open input"
                   + (f" ({'; '.join(used_wrong[:5])})" if used_wrong else ""))
        print(f"check_floorplan_eco: spares {len(clusters)} clusters, {len(used)} cells used, {tied} tied inputs, "
              f"{unloaded} unloaded outputs")

    base.check_spares = check_spares
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
        handle.write(text)
        path = handle.name
    try:
        sys.argv = [sys.argv[0]] + [path if item == known.def_path else item for item in rest]
        base.main()
    finally:
        os.unlink(path)


if __name__ == "__main__":
    main()
