#!/usr/bin/env python3
"""Stand-in for the first ECO's netlist."""
import argparse
import sys

from gate_netlist import BUFFER, INVERTER, NetlistError, read_netlist

REGISTER = "u_bist.bist_en$_DFF_PP0_"
GATE = "eco1_bist_mem_en"
REGISTER_NET = "eco1_bist_en_q"


def scan_load(netlist, net):
    """Find the scan input that a net reaches through buffers and inverters."""
    queue = [net]
    while queue:
        current = queue.pop()
        for instance, pin in netlist.loads.get(current, []):
            if pin == "SCD":
                return instance
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                queue.append(instance.pins["X" if "X" in instance.pins else "Y"].bits[0].net)
    raise NetlistError(f"net {net} reaches no scan input")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--enable", default="bist_mode", help="net for the gate's second input")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        register = netlist.instances[REGISTER]
        q = register.pins["Q"].bits[0]
        follower = scan_load(netlist, q.net)
        scd = follower.pins["SCD"].bits[0]
    except (KeyError, NetlistError) as error:
        sys.exit(f"eco1 stand-in: {args.netlist}: {error}")
    print(f"eco1 stand-in: {REGISTER}/Q drives net {q.net}, and the next scan input is {follower.name}/SCD on {scd.net}")

    # Move the register onto a new net, put the gate between it and the old net, and keep the chain on the register.
    old = netlist.text[q.start:q.end] + " "
    additions = (f" wire {REGISTER_NET};\n"
                 f" sg13g2_and2_1 {GATE} (.A({REGISTER_NET}),\n    .B({args.enable}),\n    .X({old}));\n")
    edits = [(q.start, q.end, REGISTER_NET), (scd.start, scd.end, REGISTER_NET),
             (netlist.end_of_module, netlist.end_of_module, additions)]
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as output:
        output.write(text)
    print(f"eco1 stand-in: wrote {args.output} with {GATE} driving {q.net} from {REGISTER_NET} and {args.enable}")


if __name__ == "__main__":
    main()
