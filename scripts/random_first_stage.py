#!/usr/bin/env python3
"""Write a copy of a netlist whose BIST result crossings have the bench's random first-stage model."""
import argparse
import re
import sys

from flops_reached import clock_root
from gate_netlist import BUFFER, INVERTER, NetlistError, output_net, read_netlist

PORTS = ("bist_done", "bist_fail")
CLOCK = "hclk"
FLOP = re.compile(r"sg13g2_(s?dfrbpq?)_\d+$")
MODEL = "acq_random_{}"


def register_net(netlist, port):
    """Walk back from an output port through buffers and inverters to the net of the register that drives it."""
    net = port
    path = []
    while net in netlist.drivers:
        driver, _ = netlist.drivers[net]
        if not (BUFFER.match(driver.cell) or INVERTER.match(driver.cell)):
            return net, driver, path
        path.append(driver.name)
        net = driver.pins["A"].bits[0].net
    raise NetlistError(f"port {port} leads back to net {net}, which no cell drives")


def first_stages(netlist, start):
    """Return the flops whose D the net reaches through buffers and inverters alone, with their clocks."""
    found = []
    nets = {start}
    queue = [start]
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                out = output_net(netlist, instance)
                if out and out not in nets:
                    nets.add(out)
                    queue.append(out)
            elif pin == "D" and FLOP.match(instance.cell):
                found.append((instance, clock_root(netlist, instance)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        stages = []
        for port in PORTS:
            if netlist.ports.get(port) != "output":
                raise NetlistError(f"the netlist has no output port {port}")
            net, register, path = register_net(netlist, port)
            print(f"random first stage: {port} is driven by {register.cell} {register.name}"
                  f"{' through ' + ', '.join(path) if path else ''}")
            reached = first_stages(netlist, net)
            others = [instance for instance, clock in reached if clock != CLOCK]
            ours = [instance for instance, clock in reached if clock == CLOCK]
            for instance in ours:
                print(f"random first stage: {port} reaches {instance.cell} {instance.name} on {CLOCK}")
            if others:
                print(f"random first stage: {port} also reaches {len(others)} flops on other clocks, which stay")
            if len(ours) != 1:
                raise NetlistError(f"{port} reaches {len(ours)} flops on {CLOCK} through buffers and inverters, "
                                   "expected one")
            stages += ours
        if len(stages) != 2 or stages[0] is stages[1]:
            raise NetlistError("the two ports do not reach two flops of their own")
    except NetlistError as error:
        print(f"random first stage: FAIL: {args.netlist}: {error}")
        sys.exit(1)

    # swap the cell of each first stage
    text = netlist.text
    for instance in stages:
        model = MODEL.format(FLOP.match(instance.cell).group(1))
        name = re.escape(instance.name)
        pattern = re.compile(rf"\b{re.escape(instance.cell)}(\s+)(\\{name}\s|{name}\b)")
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            print(f"random first stage: FAIL: {args.netlist}: instance {instance.name} is written "
                  f"{len(matches)} times")
            sys.exit(1)
        text = text[:matches[0].start()] + model + text[matches[0].start() + len(instance.cell):]
        print(f"random first stage: {instance.name} becomes {model}")
    with open(args.output, "w") as output:
        output.write(text)
    print(f"random first stage: wrote {args.output}")


if __name__ == "__main__":
    main()
