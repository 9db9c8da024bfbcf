#!/usr/bin/env python3
"""Scan chain parameters for the scan testbenches."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="chain report: chain, domain, length, first and last flop")
    parser.add_argument("output", help="SystemVerilog include to write")
    parser.add_argument("--label", default="scan shift", help="prefix of the progress message")
    args = parser.parse_args()

    # read the report rows
    chains = []
    with open(args.report) as report:
        lines = [line.split() for line in report if line.strip()]
    if not lines or lines[0][:3] != ["chain", "domain", "length"]:
        sys.exit(f"{args.report}: no chain report header")
    for fields in lines[1:]:
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"{args.report}: bad row: {' '.join(fields)}")
        chains.append((int(fields[0]), fields[1], int(fields[2])))

    # check the numbering
    if [chain for chain, _, _ in chains] != list(range(len(chains))):
        sys.exit(f"{args.report}: chains are not numbered 0 to {len(chains) - 1} in order")
    if any(length < 1 for _, _, length in chains):
        sys.exit(f"{args.report}: a chain has no flop")

    # write the include
    lengths = ", ".join(str(length) for _, _, length in chains)
    domains = ", ".join(f'"{domain}"' for _, domain, _ in chains)
    with open(args.output, "w") as include:
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int LONGEST = {max(length for _, _, length in chains)};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam string DOMAIN [CHAINS] = '{{{domains}}};\n")
    print(f"{args.label}: {len(chains)} chains from {args.report}")


if __name__ == "__main__":
    main()
