#!/usr/bin/env python3
"""Check that nothing is drawn on TopMetal2 or TopVia2 in the block's GDS."""
import argparse
import sys

import klayout.db as db

# GDS layer numbers of the kit
TOP_METAL2 = 134
TOP_VIA2 = 133


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="baltrum_acq")
    args = parser.parse_args()

    # Read the whole hierarchy
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"check_tm2: cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_tm2: {args.gds} holds no cell {args.top}")
    print(f"check_tm2: read {args.gds}, top cell {args.top}")

    # Count shapes of every datatype of both layers, macros and cells included
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in (TOP_METAL2, TOP_VIA2):
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        print(f"check_tm2: layer {info.layer}/{info.datatype}: {shapes} shapes")
        found += shapes
    if found:
        print(f"check_tm2: FAIL, {found} shapes on TopMetal2 or TopVia2")
        return 1
    print("check_tm2: pass, TopMetal2 and TopVia2 are empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
