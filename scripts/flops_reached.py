#!/usr/bin/env python3
"""Flops whose capture a changed net can reach."""
import argparse
import sys

from gate_netlist import BUFFER, INVERTER, NetlistError, read_netlist

FLOP = "sg13g2_sdf"
MACRO = "RM_IHPSG13_"
CLOCK_GATE = "sg13g2_slgcp"
SCAN_PINS = ("SCD", "SCE")


def output_nets(netlist, instance):
    return [bit.net for pin in instance.pins.values() if pin.name in netlist.outputs[instance.cell]
            for bit in pin.bits if bit.net]


def clock_root(netlist, flop):
    """Follow a flop's clock back through the clock tree and clock gates to its port."""
    net = flop.pins["CLK"].bits[0].net
    for _ in range(1000):
        if net in netlist.ports:
            return net
        if net not in netlist.drivers:
            break
        driver, _ = netlist.drivers[net]
        if BUFFER.match(driver.cell) or INVERTER.match(driver.cell):
            net = driver.pins["A"].bits[0].net
        elif driver.cell.startswith(CLOCK_GATE):
            net = driver.pins["CLK"].bits[0].net
        else:
            break
    raise NetlistError(f"the clock of {flop.name} does not lead back to a port through buffers and clock gates")


def spread(netlist, sources, nets):
    """Add to nets every net that the sources reach through cells other than flops, and return the flop pins met."""
    met = []
    queue = [net for net in sources if net not in nets]
    nets.update(queue)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance.cell.startswith(FLOP):
                met.append((instance, pin))
                continue
            # Pass macros like gates. A memory holds what it was given, so every output of a reached macro
            # counts as changed for the rest of the run.
            for out in output_nets(netlist, instance):
                if out not in nets:
                    nets.add(out)
                    queue.append(out)
    return met


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    site = parser.add_mutually_exclusive_group(required=True)
    site.add_argument("--net", help="the changed net")
    site.add_argument("--pin", help="INSTANCE/PIN: the output pin that drives the changed net")
    parser.add_argument("--capture-order", default="core_clk,hclk",
                        help="clock ports in the order that the capture pulses them")
    parser.add_argument("--output", help="list of reached flops to write, one a line")
    args = parser.parse_args()
    order = args.capture_order.split(",")

    try:
        netlist = read_netlist(args.netlist)
        net = netlist.pin_bit(args.pin).net if args.pin else args.net
        if net not in netlist.drivers and net not in netlist.ports:
            raise NetlistError(f"net {net} has no driver")

        # Refuse a net that a flop drives, because then the change has not been made in this netlist.
        if net in netlist.drivers:
            driver, pin = netlist.drivers[net]
            if driver.cell.startswith(FLOP):
                raise NetlistError(f"net {net} is driven by flop {driver.name}/{pin}, not by a gate")
            print(f"flops reached: start at net {net}, driven by {driver.cell} {driver.name}/{pin}")

        # A flop captures a reached net only if its clock pulses after the net was reached.
        nets = set()
        met = spread(netlist, [net], nets)
        ports = sorted(n for n in nets if netlist.ports.get(n.split("[")[0]) == "output")
        scan_hits = sorted(f"{instance.name}/{pin}" for instance, pin in met if pin in SCAN_PINS)
        reached = {}
        for clock in order:
            sources = []
            for instance, pin in met:
                if pin not in SCAN_PINS and instance.name not in reached and clock_root(netlist, instance) == clock:
                    reached[instance.name] = (clock, pin)
                    sources.append(instance.pins["Q"].bits[0].net)
            print(f"flops reached: {len(sources)} flops on {clock} capture a reached net")
            met += spread(netlist, sources, nets)
        strangers = sorted({clock_root(netlist, instance) for instance, _ in met} - set(order))
        if strangers:
            raise NetlistError(f"reached flops are clocked from {', '.join(strangers)}, which the capture order lacks")
    except NetlistError as error:
        print(f"flops reached: FAIL: {args.netlist}: {error}")
        sys.exit(2)

    # The scan path must stay on the flops' outputs, because a scan pin reached from the changed net alters every
    # bit shifted through it. Scan pins met from the reached flops are the ordinary chain links.
    if scan_hits:
        print(f"flops reached: FAIL: the change reaches {len(scan_hits)} scan pins, first {scan_hits[0]}")
        sys.exit(3)
    if not reached:
        print(f"flops reached: FAIL: net {net} reaches no flop")
        sys.exit(3)

    macros = sorted({instance.name for n in nets for instance, _ in netlist.loads.get(n, [])
                     if instance.cell.startswith(MACRO)})
    print(f"flops reached: {len(reached)} flops in all, through {len(macros)} macros "
          f"({', '.join(macros) or 'none'}), and {len(ports)} outputs with no flop between ({', '.join(ports) or 'none'})")
    pins = {}
    for _, pin in reached.values():
        pins[pin] = pins.get(pin, 0) + 1
    print("flops reached: by pin: " + ", ".join(f"{pin} {count}" for pin, count in sorted(pins.items())))

    lines = [f"# flops whose capture net {net} of {args.netlist} reaches, clocks pulsed in the order {args.capture_order}"]
    lines += sorted(reached)
    if args.output:
        with open(args.output, "w") as listing:
            listing.write("\n".join(lines) + "\n")
        print(f"flops reached: wrote {args.output}")
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
