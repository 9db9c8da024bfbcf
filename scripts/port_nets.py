#!/usr/bin/env python3
"""Port nets of two layouts at global route, side by side."""
import argparse
import re
import sys


def read_log(path):
    chains, lengths, slacks = {}, {}, {}
    for line in open(path):
        if line.startswith("port_net "):
            fields = line.split()
            chains[fields[2]] = (fields[1], [] if fields[3:] == ["-"] else fields[3:])
        elif "GRT-0237" in line:
            match = re.search(r"Net (\S+) global route wire length: ([\d.]+)um", line)
            if not match:
                sys.exit(f"port_nets: cannot read '{line.strip()}' in {path}")
            lengths[match.group(1)] = float(match.group(2))
        elif line.startswith("port_slack "):
            _, edge, kind, count, slack = line.split()
            if slack == "none":
                sys.exit(f"port_nets: no path {kind} the {edge} ports in {path}")
            slacks[(edge, kind)] = float(slack)
    if not chains or not slacks:
        sys.exit(f"port_nets: no port nets or slacks in {path}")
    missing = [net for _, nets in chains.values() for net in nets if net not in lengths]
    if missing:
        sys.exit(f"port_nets: no global route length for {len(missing)} nets in {path}, {missing[:3]}")
    return chains, lengths, slacks


def overflow(path):
    for line in open(path):
        match = re.match(r"global_route: (\d+) congested gcells", line)
        if match:
            return int(match.group(1))
    sys.exit(f"port_nets: no overflow line in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=3, action="append", metavar=("NAME", "PORT_LOG", "ROUTE_LOG"), required=True)
    parser.add_argument("--output")
    args = parser.parse_args()

    rows = []
    for name, port_log, route_log in args.layout:
        chains, lengths, slacks = read_log(port_log)
        print(f"port_nets: {name}: {len(chains)} pins, overflow {overflow(route_log)} gcells")
        for edge in ("west", "east", "north", "south"):
            pins = [nets for e, nets in chains.values() if e == edge]
            pin_net = sum(lengths[nets[0]] for nets in pins if nets)
            to_logic = sum(sum(lengths[net] for net in nets) for nets in pins)
            worst = [slacks[(edge, kind)] for kind in ("from", "to") if (edge, kind) in slacks]
            rows.append((name, edge, len(pins), pin_net, to_logic, min(worst), overflow(route_log)))

    header = ("layout", "edge", "pins", "pin nets (um)", "pin to logic (um)", "worst port slack (ns)", "overflow (gcells)")
    table = [header] + [(n, e, str(p), f"{a:.0f}", f"{b:.0f}", f"{s:+.3f}", str(o)) for n, e, p, a, b, s, o in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)) for row in table[1:]]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
