#!/usr/bin/env python3
"""Compare a scan capture response with the golden one, bit by bit."""
import argparse
import collections
import re
import sys

SHOWN = 12
MISMATCH = 3


def fail(message):
    print(f"scan compare: FAIL: {message}")
    sys.exit(2)


def read_order(path):
    chains = collections.defaultdict(list)
    domains = {}
    try:
        with open(path) as order:
            header = order.readline().split()
            if header != ["chain", "domain", "position", "inverted", "flop"]:
                fail(f"{path}: no chain order header")
            for line in order:
                chain, domain, position, inverted, flop = line.split()
                if int(position) != len(chains[int(chain)]):
                    fail(f"{path}: chain {chain} skips position {position}")
                chains[int(chain)].append((flop, int(inverted)))
                domains[int(chain)] = domain
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    return chains, domains


def read_response(path):
    rows = {}
    try:
        with open(path) as response:
            header = response.readline().strip()
            if not header.startswith("# scan capture response:"):
                fail(f"{path}: no response header")
            for line in response:
                pattern, chain, load, unload = line.split()
                rows[int(pattern), int(chain)] = (load, unload)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    return header, rows


def read_allowed(path, chains):
    """Read the flops whose bits may differ, one a line, and hold each to the chain order."""
    try:
        with open(path) as listing:
            names = {line.split("#")[0].strip() for line in listing} - {""}
    except OSError as error:
        fail(f"{path}: {error}")
    flops = {flop for positions in chains.values() for flop, _ in positions}
    strangers = sorted(names - flops)
    if strangers:
        fail(f"{path} names {len(strangers)} flops that are on no chain, first {strangers[0]}")
    return names


def register(flop):
    """Name the register of a flop, without its bit and cell suffix."""
    return re.sub(r"(\[\d+\])?\$_\w+$", "", flop)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("golden", help="response of the fault-free netlist")
    parser.add_argument("candidate", help="response to judge")
    parser.add_argument("order", help="chain order: chain, domain, position, inversion and flop")
    parser.add_argument("--may-differ", metavar="FILE", help="flops whose bits may differ, one a line")
    args = parser.parse_args()

    chains, domains = read_order(args.order)
    allowed = read_allowed(args.may_differ, chains) if args.may_differ else set()
    golden_header, golden = read_response(args.golden)
    candidate_header, candidate = read_response(args.candidate)
    if golden_header != candidate_header:
        fail(f"the responses come from different runs: '{golden_header}' and '{candidate_header}'")
    if not golden or set(golden) != set(candidate):
        fail("the responses do not hold the same patterns and chains")
    if {chain for _, chain in golden} != set(chains):
        fail("the responses and the chain order name different chains")

    # compare the known golden bits
    compared = collections.Counter()
    unknown = collections.Counter()
    mismatches = collections.Counter()
    registers = collections.Counter()
    units = collections.Counter()
    held = 0
    changed = 0
    patterns = set()
    shown = []
    excused = collections.Counter()
    excused_units = collections.Counter()
    excused_patterns = set()
    excused_flops = set()
    excused_unknown = 0
    excused_shown = []
    for (pattern, chain), (load, unload) in sorted(golden.items()):
        candidate_load, candidate_unload = candidate[pattern, chain]
        length = len(chains[chain])
        if candidate_load[:length] != load[:length]:
            fail(f"pattern {pattern} loads chain {chain} differently in the two runs")
        for position, (flop, _) in enumerate(chains[chain]):
            expected = unload[position]
            if expected not in "01":
                unknown[chain] += 1
                continue
            compared[chain] += 1
            changed += expected != load[position]
            seen = candidate_unload[position]
            if seen == expected:
                continue
            if flop in allowed:
                excused[register(flop)] += 1
                excused_units[register(flop).rpartition(".")[0] or "top"] += 1
                excused_patterns.add(pattern)
                excused_flops.add(flop)
                excused_unknown += seen not in "01"
                if len(excused_shown) < SHOWN:
                    excused_shown.append(f"  pattern {pattern} chain {chain} position {position} {flop}: "
                                         f"expected {expected}, read {seen}, loaded {load[position]}")
                continue
            mismatches[chain] += 1
            registers[register(flop)] += 1
            units[register(flop).rpartition(".")[0] or "top"] += 1
            held += seen == load[position]
            patterns.add(pattern)
            if len(shown) < SHOWN:
                shown.append(f"  pattern {pattern} chain {chain} position {position} {flop}: "
                             f"expected {expected}, read {seen}, loaded {load[position]}")

    # report by chain
    print("chain domain     compared  unknown  mismatches")
    for chain in sorted(chains):
        print(f"{chain:5d} {domains[chain]:9s} {compared[chain]:9d} {unknown[chain]:8d} {mismatches[chain]:11d}")
    blind = [chain for chain in sorted(chains) if compared[chain] == 0]
    if blind:
        fail(f"the golden response holds no known bit on chain {', '.join(map(str, blind))}")
    if changed == 0:
        fail("every golden bit reads back as loaded, so the capture changed nothing")

    total = sum(mismatches.values())
    print(f"scan compare: {sum(compared.values())} bits compared, {changed} of them changed by the capture, "
          f"{sum(unknown.values())} unknown in the golden response and not compared")

    # report the bits that were allowed to differ
    if args.may_differ:
        count = sum(excused.values())
        print(f"scan compare: {len(allowed)} flops may differ ({args.may_differ}), and {count} of their bits did, "
              f"in {len(excused_patterns)} patterns on {len(excused_flops)} flops of {len(excused)} registers, "
              f"{excused_unknown} of them unknown in the candidate")
        if count:
            print("scan compare: allowed, by unit: " + ", ".join(
                f"{name} {number}" for name, number in excused_units.most_common()))
            for name, number in excused.most_common(SHOWN):
                print(f"  {number:6d}  {name}")
            print("\n".join(excused_shown))
    if total == 0:
        print("scan compare: the responses match" + (" outside the flops that may differ" if args.may_differ else ""))
        return
    print(f"scan compare: {total} mismatches in {len(patterns)} of {len({p for p, _ in golden})} patterns "
          f"on {len(registers)} registers, and {held} of the {total} bits read back as loaded")
    print("scan compare: by unit: " + ", ".join(f"{name} {count}" for name, count in units.most_common()))
    for name, count in registers.most_common(SHOWN):
        print(f"  {count:6d}  {name}")
    print("\n".join(shown))
    sys.exit(MISMATCH)


if __name__ == "__main__":
    main()
