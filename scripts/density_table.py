#!/usr/bin/env python3
"""Read the density table from a log of the kit's KLayout density deck and judge it.

The deck prints one line per layer ("Metal1     Density % = 25.72%  [Min = 35.00%,  Max = 60.00%]") and, on
violations, the set of violated rules. This script writes the table (layer, density, minimum, maximum, verdict) as
text and exits:

- 2 when the log can't be read, a density line isn't understood, a layer of the deck is missing, or the deck did
  not report completion: a run that can't be judged never passes;
- 1 when a layer is below its minimum or above its maximum, or the deck names a violated rule;
- 0 otherwise.
"""

import argparse
import re
import sys

LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE")
LINE = re.compile(r"(?P<layer>\w+)\s+Density % =\s*(?P<value>[0-9.]+)%\s*\[(?P<limits>[^\]]*)\]\s*$")
LIMIT = re.compile(r"^(Min|Max) = ([0-9.]+)%$")
DONE = "Completed running Density checks."
VIOLATED = re.compile(r"Violated rules are : \{(?P<rules>[^}]*)\}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="log of the density run")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()
    try:
        lines = open(args.log, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as err:
        print(f"density: FAIL, can't read {args.log}: {err}")
        return 2

    table = {}
    rules = []
    done = False
    for text in lines:
        if "Density % =" in text:
            match = LINE.search(text)
            if not match:
                print(f"density: FAIL, line not understood: {text.strip()}")
                return 2
            limits = {}
            for part in match["limits"].split(","):
                limit = LIMIT.match(part.strip())
                if not limit:
                    print(f"density: FAIL, limit not understood: {text.strip()}")
                    return 2
                limits[limit[1]] = float(limit[2])
            table[match["layer"]] = (float(match["value"]), limits.get("Min"), limits.get("Max"))
        if DONE in text:
            done = True
        violated = VIOLATED.search(text)
        if violated:
            rules = sorted(rule.strip().strip("'") for rule in violated["rules"].split(",") if rule.strip())

    missing = [layer for layer in LAYERS if layer not in table]
    if missing or not done:
        print(f"density: FAIL, run not complete (missing layers: {', '.join(missing) or 'none'}; "
              f"completion line {'seen' if done else 'not seen'})")
        return 2

    rows = ["layer       density  minimum  maximum  verdict"]
    low = []
    for layer in LAYERS:
        value, minimum, maximum = table[layer]
        verdict = "ok"
        if minimum is not None and value < minimum:
            verdict = "below minimum"
        if maximum is not None and value > maximum:
            verdict = "above maximum"
        if verdict != "ok":
            low.append(layer)
        fmt = lambda limit: "-" if limit is None else f"{limit:.2f}%"
        rows.append(f"{layer:<10}  {value:6.2f}%  {fmt(minimum):>7}  {fmt(maximum):>7}  {verdict}")
    rows.append("violated rules: " + (", ".join(rules) if rules else "none"))
    report = "\n".join(rows) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(report)
    if low or rules:
        print(f"density: FAIL, {len(low)} layers outside their limits, {len(rules)} rules violated")
        return 1
    print("density: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
