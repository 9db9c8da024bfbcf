#!/usr/bin/env python3
"""Liberty views against the block's own port timing."""
import argparse
import csv
import sys


def read_figures(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"check views: {path} holds no figures")
    return {(row["corner"], row["quantity"], row["port"], row["edge"]): float(row["ns"]) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", nargs="+", help="pairs of block.tsv and view.tsv, one pair a corner")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, in ps")
    args = parser.parse_args()
    if len(args.figures) % 2:
        sys.exit("check views: give the block's and the view's figures in pairs")

    passed = failed = 0
    print(f"{'corner':<6} {'quantity':<20} {'port':<14} {'edge':<4} {'block ns':>9} {'view ns':>9} {'diff ps':>8}")
    for block_path, view_path in zip(args.figures[0::2], args.figures[1::2]):
        block = read_figures(block_path)
        view = read_figures(view_path)

        # pair every figure, and fail on any that one side lacks
        for key in sorted(set(block) ^ set(view)):
            print(f"FAIL: {' '.join(key)} is measured on one side only")
            failed += 1
        for key in sorted(set(block) & set(view)):
            difference = (view[key] - block[key]) * 1000
            good = abs(difference) <= args.tolerance
            corner, quantity, port, edge = key
            print(f"{corner:<6} {quantity:<20} {port:<14} {edge:<4} {block[key]:9.4f} {view[key]:9.4f} "
                  f"{difference:8.2f}{'' if good else '  FAIL'}")
            passed += good
            failed += not good

    print(f"check views: tolerance {args.tolerance:g} ps")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
