#!/usr/bin/env python3
"""Write a copy of a netlist with one stuck-at fault."""
import argparse
import re
import sys

from gate_netlist import BUFFER, INVERTER, NetlistError, read_netlist

OPEN_NET = "planted_fault_open"


def verilog_name(netlist, net):
    match = re.fullmatch(r"(\w+)\[\d+\]", net)
    if re.fullmatch(r"[A-Za-z_]\w*", net) or (match and match.group(1) in netlist.vectors):
        return net
    return f"\\{net} "


def stem(netlist, net):
    """Walk back through buffers and inverters to the net that a logic cell drives."""
    inverted = 0
    path = []
    while net in netlist.drivers:
        instance, _ = netlist.drivers[net]
        if BUFFER.match(instance.cell):
            step = 0
        elif INVERTER.match(instance.cell):
            step = 1
        else:
            break
        path.append(instance.name)
        inverted ^= step
        net = instance.pins["A"].bits[0].net
    return net, inverted, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--stuck", type=int, choices=(0, 1), required=True)
    site = parser.add_mutually_exclusive_group(required=True)
    site.add_argument("--pin", help="INSTANCE/PIN[BIT]: hold this input pin alone")
    site.add_argument("--net", help="hold this net at every load")
    site.add_argument("--driver-of", help="INSTANCE/PIN[BIT]: hold the net that a logic cell drives to this pin, "
                      "through buffers and inverters, at the value that makes the pin stuck")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        edits = []
        additions = ""
        if args.pin:
            bit = netlist.pin_bit(args.pin)
            name, pin = re.fullmatch(r"(.+)/(\w+)(?:\[\d+\])?", args.pin).groups()
            if pin in netlist.outputs[netlist.instances[name].cell]:
                raise NetlistError(f"{args.pin} is an output, so give its net")
            edits.append((bit.start, bit.end, f"1'b{args.stuck}"))
            print(f"plant fault: pin {args.pin} (net {bit.net}) stuck at {args.stuck}")
        else:
            if args.net:
                net, value = args.net, args.stuck
            else:
                bit = netlist.pin_bit(args.driver_of)
                net, inverted, path = stem(netlist, bit.net)
                value = args.stuck ^ inverted
                print(f"plant fault: {args.driver_of} is driven from net {net}"
                      f"{' through ' + ', '.join(path) if path else ''}")
            if net not in netlist.drivers:
                raise NetlistError(f"net {net} has no cell driver")
            driver, pin = netlist.drivers[net]
            bit = netlist.pin_bit(f"{driver.name}/{pin}")
            edits.append((bit.start, bit.end, OPEN_NET))
            additions = f" wire {OPEN_NET};\n assign {verilog_name(netlist, net)} = 1'b{value};\n"
            print(f"plant fault: net {net} (driven by {driver.cell} {driver.name}/{pin}, "
                  f"{len(netlist.loads.get(net, []))} loads) stuck at {value}")
    except NetlistError as error:
        sys.exit(f"plant fault: {args.netlist}: {error}")

    if any(start is None for start, _, _ in edits):
        sys.exit(f"plant fault: {args.netlist}: the site is joined as a whole vector and cannot be cut alone")

    # write the faulty copy
    text = netlist.text
    edits.append((netlist.end_of_module, netlist.end_of_module, additions))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as output:
        output.write(text)
    print(f"plant fault: wrote {args.output}")


if __name__ == "__main__":
    main()
