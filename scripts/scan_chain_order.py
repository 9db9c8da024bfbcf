#!/usr/bin/env python3
"""Trace every scan chain of a netlist from scan_in to scan_out."""
import argparse
import os
import sys

from gate_netlist import BUFFER, INVERTER, NetlistError, output_net, read_netlist


def next_stop(netlist, net):
    """Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches."""
    stops = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            stops.append(("port", current, inverted))
        for instance, pin in netlist.loads.get(current, []):
            if pin == "SCD":
                stops.append(("flop", instance.name, inverted))
            elif BUFFER.match(instance.cell):
                queue.append((output_net(netlist, instance), inverted))
            elif INVERTER.match(instance.cell):
                queue.append((output_net(netlist, instance), 1 - inverted))
    return stops


def trace(netlist, chain):
    """Return the flops of one chain, from scan_in to scan_out, and whether each holds the shifted bit inverted."""
    flops = []
    inversions = []
    net = f"scan_in[{chain}]"
    inverted = 0
    while True:
        stops = next_stop(netlist, net)
        if len(stops) != 1:
            found = ", ".join(name for _, name, _ in stops) or "nothing"
            where = flops[-1] if flops else net
            raise NetlistError(f"chain {chain}: {where} reaches {found}")
        kind, name, step = stops[0]
        inverted ^= step
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends on {name}")
            if inverted:
                raise NetlistError(f"chain {chain} inverts between scan_in and scan_out")
            return flops, inversions
        if name in flops:
            raise NetlistError(f"chain {chain} loops at {name}")
        flops.append(name)
        inversions.append(inverted)
        net = netlist.instances[name].pins["Q"].bits[0].net


def read_report(path):
    with open(path) as report:
        lines = [line.split() for line in report if line.strip()]
    if not lines or lines[0][:3] != ["chain", "domain", "length"]:
        sys.exit(f"{path}: no chain report header")
    return [(int(fields[0]), fields[1], int(fields[2]), fields[3].replace("\\", ""), fields[4].replace("\\", ""))
            for fields in lines[1:]]


def read_order(path):
    with open(path) as order:
        return [line.split() for line in order][1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report", help="chain report: chain, domain, length, first and last flop")
    parser.add_argument("output", help="order to write: chain, domain, position and flop")
    parser.add_argument("--same-as", metavar="ORDER", help="order traced in the reference netlist, to hold this one to")
    parser.add_argument("--spare-prefix", metavar="PREFIX", default=os.environ.get("SPARE_PREFIX", ""),
                        help="name prefix of the spare cells, whose flops are on no chain (default: $SPARE_PREFIX)")
    args = parser.parse_args()

    # An unreadable netlist exits with 2, and chains that differ from the report or the reference with 3.
    report = read_report(args.report)
    try:
        netlist = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"scan chain order: FAIL: {args.netlist}: {error}")
        sys.exit(2)
    try:
        traced = [trace(netlist, chain) for chain, _, _, _, _ in report]
    except NetlistError as error:
        print(f"scan chain order: {args.netlist}: {error}")
        sys.exit(3)

    chains = [flops for flops, _ in traced]

    # hold the traced chains to the report
    errors = 0
    for (chain, domain, length, first, last), flops in zip(report, chains):
        if (len(flops), flops[0], flops[-1]) != (length, first, last):
            print(f"scan chain order: chain {chain} traces {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                  f"and the report gives {length} from {first} to {last}")
            errors += 1
    # Spare flops stand outside the chains, so they are counted apart
    scan_cells = [instance.name for instance in netlist.instances.values() if "SCD" in instance.pins]
    spares = [name for name in scan_cells if args.spare_prefix and name.startswith(args.spare_prefix)]
    scan_flops = len(scan_cells) - len(spares)
    if args.spare_prefix:
        print(f"scan chain order: {len(spares)} spare flops ({args.spare_prefix}*) on no chain, left out")
    if scan_flops != sum(len(flops) for flops in chains):
        print(f"scan chain order: {scan_flops} scan flops, of which the chains hold {sum(len(flops) for flops in chains)}")
        errors += 1

    rows = [[str(chain), domain, str(position), str(inverted), flop]
            for (chain, domain, _, _, _), (flops, inversions) in zip(report, traced)
            for position, (flop, inverted) in enumerate(zip(flops, inversions))]

    # hold them to the reference position by position
    if args.same_as:
        try:
            reference = read_order(args.same_as)
        except OSError as error:
            print(f"scan chain order: FAIL: {error}")
            sys.exit(2)
        differing = [(theirs, ours) for theirs, ours in zip(reference, rows) if theirs != ours]
        if len(reference) != len(rows):
            print(f"scan chain order: {len(rows)} positions, and the reference {args.same_as} has {len(reference)}")
            errors += 1
        if differing:
            theirs, ours = differing[0]
            print(f"scan chain order: {len(differing)} positions differ from {args.same_as}, first chain {ours[0]} "
                  f"position {ours[2]}: {ours[4]} (inverted {ours[3]}) where the reference has "
                  f"{theirs[4]} (inverted {theirs[3]})")
            errors += 1
    if errors:
        sys.exit(3)

    with open(args.output, "w") as order:
        order.write("chain domain position inverted flop\n")
        for row in rows:
            order.write(" ".join(row) + "\n")
    inverted = sum(sum(inversions) for _, inversions in traced)
    same = f", in the order of {args.same_as}" if args.same_as else ""
    print(f"scan chain order: {len(chains)} chains of {scan_flops} flops traced in {args.netlist}, "
          f"{inverted} of them holding the shifted bit inverted{same}")


if __name__ == "__main__":
    main()
