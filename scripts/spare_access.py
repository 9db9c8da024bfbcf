#!/usr/bin/env python3
"""Pin access of the spare cells in a routed layout."""
import argparse
import os
import re
import sys

ACCESS_LAYER = "Metal2"
CUT_LAYERS = ("Via1", "Via2")
# Metal2 of the plain Via1 landing (technology LEF, Via1_XY), half width and half height in um
LANDING = (0.145, 0.1)
# Sampling step along a pin's shape in um
STEP = 0.05


def fail(message):
    print(f"spare access: FAIL: {message}")
    sys.exit(1)


def read_tech(path):
    """Metal2 spacing and width, and the Metal2 shapes of every via, from the technology LEF."""
    text = open(path).read()
    layer = re.search(rf"^LAYER {ACCESS_LAYER}\b(.*?)^END {ACCESS_LAYER}", text, re.S | re.M)
    if not layer:
        fail(f"{path}: no layer {ACCESS_LAYER}")
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", layer.group(1), re.M).group(1))
    spacing = re.search(r"WIDTH 0.00\s+([\d.]+)", layer.group(1))
    spacing = float(spacing.group(1)) if spacing else float(re.search(r"SPACING\s+([\d.]+)", layer.group(1)).group(1))
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        vias[name] = via_shapes(body)
    return width, spacing, vias


def via_shapes(body):
    shapes = []
    for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", body):
        if layer == ACCESS_LAYER:
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects):
                shapes.append(tuple(float(v) for v in rect))
    return shapes


def read_def_vias(text, dbu, vias):
    """Add the DEF's own vias, drawn by rectangles or by a via rule."""
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return
    for statement in section.group(1).split(";"):
        header = re.match(r"\s*- (\S+)", statement)
        if not header:
            continue
        shapes = [tuple(int(v) / dbu for v in rect) for rect in
                  re.findall(rf"\+ RECT {ACCESS_LAYER} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                         r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement, re.S)
        if rule and ACCESS_LAYER in (rule.group(3), rule.group(5)):
            rows = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            count_y, count_x = (int(rows.group(1)), int(rows.group(2))) if rows else (1, 1)
            cut_x, cut_y, space_x, space_y = (int(rule.group(i)) for i in (1, 2, 6, 7))
            half_x = (count_x * cut_x + (count_x - 1) * space_x) / 2
            half_y = (count_y * cut_y + (count_y - 1) * space_y) / 2
            bottom = rule.group(3) == ACCESS_LAYER
            enclose_x, enclose_y = (int(rule.group(8)), int(rule.group(9))) if bottom else \
                (int(rule.group(10)), int(rule.group(11)))
            shapes.append(((-half_x - enclose_x) / dbu, (-half_y - enclose_y) / dbu,
                           (half_x + enclose_x) / dbu, (half_y + enclose_y) / dbu))
        vias[header.group(1)] = shapes


def read_cells(paths, masters):
    """Signal pins of each master on Metal1: direction and rectangles in um."""
    pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if name not in masters:
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            found = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION (\S+)", pin_body).group(1)
                rects = [tuple(float(v) for v in rect) for rect in
                         re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)]
                found[pin] = (direction, rects)
            pins[name] = (float(size.group(1)), float(size.group(2)), found)
    missing = set(masters) - set(pins)
    if missing:
        fail(f"no LEF view of {', '.join(sorted(missing))}")
    return pins


def place(rect, x, y, width, height, orient):
    x0, y0, x1, y1 = rect
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient not in ("N", "FS", "S", "FN"):
        fail(f"orientation {orient} not handled")
    return (x + x0, y + y0, x + x1, y + y1)


def net_shapes(statement, dbu, width, vias, special):
    """Metal2 rectangles of one net's routing, in um."""
    shapes = []
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
        words = re.match(r"\s*(\S+)(?:\s+(\d+))?", part)
        layer = words.group(1)
        wire = int(words.group(2)) / dbu if special and words.group(2) else width
        previous = None
        path, _, patches = part.partition(" RECT ")
        for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\b[A-Za-z]\w*\b)", path):
            if token.group(3):
                name = token.group(3)
                if previous is not None and name in vias:
                    x, y = previous
                    shapes += [(x + a, y + b, x + c, y + d) for a, b, c, d in vias[name]]
                continue
            x = previous[0] if token.group(1) == "*" else int(token.group(1)) / dbu
            y = previous[1] if token.group(2) == "*" else int(token.group(2)) / dbu
            if previous is not None and layer == ACCESS_LAYER:
                half = wire / 2
                shapes.append((min(x, previous[0]) - half, min(y, previous[1]) - half,
                               max(x, previous[0]) + half, max(y, previous[1]) + half))
            previous = (x, y)
        if patches and layer == ACCESS_LAYER and previous is not None:
            rect = re.match(r"\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", patches.strip())
            if rect:
                x, y = previous
                a, b, c, d = (int(v) / dbu for v in rect.groups())
                shapes.append((x + a, y + b, x + c, y + d))
    return shapes


def check_access(def_path, prefix, tech_lef, lef_files):
    """Return the report lines and the count of spare pins that no free landing reaches."""
    width, spacing, vias = read_tech(tech_lef)
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    read_def_vias(text, dbu, vias)
    tracks = re.search(rf"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {ACCESS_LAYER} ;", text)
    if not tracks:
        fail(f"{def_path}: no {ACCESS_LAYER} tracks in X")
    track_start, track_step = int(tracks.group(1)) / dbu, int(tracks.group(3)) / dbu
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    spares = {}
    for name, master, x, y, orient in re.findall(
            rf"- ({re.escape(prefix)}\S+) (\S+)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        spares[name] = (master, int(x) / dbu, int(y) / dbu, orient)
    if not spares:
        fail(f"no cell named {prefix}* in {def_path}")
    cells = read_cells(lef_files, {master for master, _, _, _ in spares.values()})

    # Pins of the spares and the window of every cluster
    pins = []
    for name, (master, x, y, orient) in spares.items():
        cell_width, cell_height, found = cells[master]
        for pin, (direction, rects) in found.items():
            if master.startswith("sg13g2_tie"):
                continue
            pins.append((name, pin, direction, [place(rect, x, y, cell_width, cell_height, orient) for rect in rects]))
    reach = spacing + LANDING[0] + width
    windows = {}
    for name, pin, _, rects in pins:
        cluster = name[:len(prefix)] + "_".join(name[len(prefix):].split("_")[:2])
        box = windows.setdefault(cluster, [1e12, 1e12, -1e12, -1e12])
        for rect in rects:
            box[:] = [min(box[0], rect[0] - reach), min(box[1], rect[1] - reach),
                      max(box[2], rect[2] + reach), max(box[3], rect[3] + reach)]

    # Metal2 shapes of every net near a cluster, supply nets included
    # The clusters are found through bins of 20 um in y, so that each shape meets only the clusters of its bins.
    bins = {}
    for cluster, window in windows.items():
        for row in range(int(window[1] // 20), int(window[3] // 20) + 1):
            bins.setdefault(row, []).append(cluster)
    net_of_pin = {}
    blockers = {cluster: [] for cluster in windows}
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not found:
            fail(f"{def_path}: no {section} section")
        for statement in found.group(1).split(";\n"):
            header = re.match(r"\s*- (\S+)", statement)
            if not header or ACCESS_LAYER not in statement and not re.search(r"\bVia[12]|\bvia[12]", statement, re.I):
                continue
            net = header.group(1)
            for inst, pin in re.findall(rf"\( ({re.escape(prefix)}\S+) (\S+) \)", statement):
                net_of_pin[(inst, pin)] = net
            near = {}
            for shape in net_shapes(statement, dbu, width, vias, section == "SPECIALNETS"):
                for row in range(int(shape[1] // 20), int(shape[3] // 20) + 1):
                    for cluster in bins.get(row, ()):
                        window = windows[cluster]
                        if shape[0] < window[2] and shape[2] > window[0] and shape[1] < window[3] and shape[3] > window[1]:
                            near.setdefault(cluster, set()).add(shape)
            for cluster, shapes in near.items():
                blockers[cluster].append((net, list(shapes)))

    # A pin is reached when one Via1 landing on a Metal2 track over its shape keeps the spacing to every other net
    lines = []
    blocked = []
    counts = {"INPUT": [0, 0], "OUTPUT": [0, 0]}
    for name, pin, direction, rects in sorted(pins):
        cluster = name[:len(prefix)] + "_".join(name[len(prefix):].split("_")[:2])
        own = net_of_pin.get((name, pin))
        others = [shapes for net, shapes in blockers[cluster] if net != own]
        reached = False
        for rect in rects:
            first = int((rect[0] - track_start) / track_step)
            for index in range(first, first + int((rect[2] - rect[0]) / track_step) + 2):
                x = track_start + index * track_step
                if not rect[0] <= x <= rect[2]:
                    continue
                y = rect[1]
                while y <= rect[3] and not reached:
                    box = (x - LANDING[0] - spacing, y - LANDING[1] - spacing,
                           x + LANDING[0] + spacing, y + LANDING[1] + spacing)
                    reached = not any(s[0] < box[2] and s[2] > box[0] and s[1] < box[3] and s[3] > box[1]
                                      for shapes in others for s in shapes)
                    y += STEP
                if reached:
                    break
            if reached:
                break
        kind = "OUTPUT" if direction == "OUTPUT" else "INPUT"
        counts[kind][0] += 1
        counts[kind][1] += reached
        if not reached:
            blocked.append(f"{name}/{pin}")
    cells_blocked = sorted({pin.split("/")[0] for pin in blocked})
    lines.append(f"Pin access: {len(pins)} signal pins of {len(spares)} spare cells (tie cells left out)")
    lines.append(f"  outputs reached: {counts['OUTPUT'][1]} of {counts['OUTPUT'][0]}")
    lines.append(f"  inputs reached: {counts['INPUT'][1]} of {counts['INPUT'][0]}")
    lines.append(f"  spare cells with a pin that no free landing reaches: {len(cells_blocked)}"
                 + (f" ({', '.join(cells_blocked[:10])})" if cells_blocked else ""))
    lines.append(f"A pin counts as reached when at least one Via1 landing ({2 * LANDING[0]:.2f} x {2 * LANDING[1]:.2f} um "
                 f"of {ACCESS_LAYER}) on a {ACCESS_LAYER} track over its Metal1 shape keeps {spacing:.2f} um to every "
                 f"{ACCESS_LAYER} wire, via and supply shape of another net in {def_path}. An input's own tie net "
                 "counts as free, since a metal-only change cuts it. The layout's router kept the outputs clear "
                 "through keep-outs on the spare outputs until the final stage.")
    return lines, len(blocked)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"), help="technology LEF (default: $TECH_LEF)")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("LEF_FILES", "").split(),
                        help="LEF files of the cells (default: $LEF_FILES)")
    args = parser.parse_args()
    if not args.tech_lef or not args.lef:
        fail("no LEF files given and TECH_LEF or LEF_FILES is not set")
    print(f"spare access: reading {args.def_path}")
    lines, blocked = check_access(args.def_path, args.prefix, args.tech_lef, args.lef)
    print("\n".join(lines))
    if blocked:
        print(f"spare access: FAIL, {blocked} spare pins have no free landing")
        sys.exit(1)
    print("spare access: every spare pin has a free landing")


if __name__ == "__main__":
    main()
