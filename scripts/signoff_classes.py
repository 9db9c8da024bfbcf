#!/usr/bin/env python3
"""Least setup slack of each path class in a sign-off timing table (sta.tsv).

A class is the launch and capture names without bit indices and cell suffixes. Exit 1 on a table with no slack
row or a slack row that can't be read.
"""
import argparse
import collections
import re
import sys


def class_name(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\$_\w+", "", name)
    return re.sub(r"/\w+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--count", type=int, default=25)
    parser.add_argument("--match", default="", help="only classes whose name matches this pattern")
    args = parser.parse_args()
    classes = collections.defaultdict(list)
    for number, line in enumerate(open(args.table), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
            continue
        try:
            slack = float(fields[4])
            end, start = fields[5], fields[6]
        except (IndexError, ValueError):
            sys.exit(f"signoff classes: line {number} can't be read")
        classes[f"{class_name(start)} -> {class_name(end)}"].append(slack)
    if not classes:
        sys.exit(f"signoff classes: no setup slack row in {args.table}")
    print(f"{'endpoints':>9} {'worst':>7}  class (launch -> capture)")
    shown = 0
    for name, slacks in sorted(classes.items(), key=lambda item: min(item[1])):
        if args.match and not re.search(args.match, name):
            continue
        print(f"{len(slacks):>9} {min(slacks):>7.3f}  {name}")
        shown += 1
        if shown == args.count:
            break


if __name__ == "__main__":
    main()
