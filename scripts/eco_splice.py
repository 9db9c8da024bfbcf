#!/usr/bin/env python3
"""Write a layout that is the start layout with only some nets' connections and wires taken from a routed change"""

import argparse
import re
import sys


def fail(message):
    print(f"eco splice: FAIL: {message}", flush=True)
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


def statements(body):
    """net name -> statement text, in order"""
    found = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        if name in found:
            fail(f"net {name} twice")
        found[name] = chunk
    return found


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--routed", required=True, help="DEF of the routed change")
    parser.add_argument("--touched", required=True, help="the nets that the change connects or disconnects")
    parser.add_argument("--held", required=True, help="nets held out of the routing, which keep their start wires")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start_text = open(args.start).read()
    routed_text = open(args.routed).read()
    touched = {line.strip() for line in open(args.touched) if line.strip() and not line.startswith("#")}
    held = {line.strip() for line in open(args.held) if line.strip()}
    for name in ("COMPONENTS", "PINS"):
        if section(start_text, name).group(0) != section(routed_text, name).group(0):
            fail(f"the {name} sections differ: the change may only connect")
    start_match = section(start_text, "NETS")
    start_nets = statements(start_match.group(2))
    routed_nets = statements(section(routed_text, "NETS").group(2))
    routed_special = statements(section(routed_text, "SPECIALNETS").group(2))

    merged = []
    taken = 0
    for name, chunk in start_nets.items():
        key = plain(name)
        if key in touched:
            if name not in routed_nets:
                fail(f"touched net {name} is not routed")
            merged.append(routed_nets[name])
            taken += 1
        else:
            if key in held:
                if name not in routed_special:
                    fail(f"held net {name} is not among the routed layout's special nets")
            elif name not in routed_nets:
                fail(f"net {name} is missing from the routed layout")
            elif re.sub(r"\+ ROUTED.*", "", routed_nets[name], flags=re.S) != re.sub(r"\+ ROUTED.*", "", chunk, flags=re.S):
                fail(f"net {name} changed its connections but is not among the touched nets")
            elif routed_nets[name] != chunk:
                fail(f"net {name} was routed anew but is neither touched nor held")
            merged.append(chunk)
    added = [name for name in routed_nets if name not in start_nets]
    for name in added:
        if plain(name) not in touched:
            fail(f"new net {name} is not among the touched nets")
        merged.append(routed_nets[name])
    missing = touched - {plain(n) for n in start_nets} - {plain(n) for n in added}
    if missing:
        fail(f"touched nets not in either layout: {sorted(missing)[:5]}")
    body = "".join(merged)
    count = len(start_nets) + len(added)
    text = start_text[:start_match.start()] + f"NETS {count} ;\n" + body + "END NETS\n" + start_text[start_match.end():]
    open(args.output, "w").write(text)
    print(f"eco splice: {taken} touched and {len(added)} new nets from {args.routed}, {len(held)} held and "
          f"{len(start_nets) - taken - len(held)} other nets as in {args.start}; wrote {args.output}")


if __name__ == "__main__":
    main()
