#!/usr/bin/env python3
"""Acquisition energy of releases side by side"""
import argparse
import json
import math
import sys

PHASES = ["search", "capture", "sweep"]


def figure(table, key, phase):
    value = float(table[key][phase])
    if not math.isfinite(value) or value < 0:
        raise ValueError(f"{key} of {phase} is {value}")
    return value


def load(label, path):
    try:
        table = json.load(open(path))
        figures = {phase: {"ms": figure(table, "times_s", phase) * 1e3, "mw": figure(table, "power_mw", phase),
                           "uj": figure(table, "energy_uj", phase)} for phase in PHASES}
        figures["idle"] = {"mw": figure(table, "power_mw", "idle")}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"energy_report: cannot read release {label} from {path}: {error!r}")
        sys.exit(1)
    print(f"energy_report: release {label} from {path}")
    return figures


def release(text):
    label, sep, path = text.partition("=")
    if not sep or not label or not path:
        raise argparse.ArgumentTypeError(f"expected LABEL=PHASES_JSON, got {text}")
    return label, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", type=release, action="append", required=True,
                        help="LABEL=phases.json, once a release, the first being the reference")
    parser.add_argument("--output", help="copy of the report")
    args = parser.parse_args()
    if len(args.release) < 2:
        parser.error("give at least two releases")

    releases = [(label, load(label, path)) for label, path in args.release]

    # Tabulate each phase in each release's own time
    lines = []
    header = f"  {'phase':<12}" + "".join(f" {label + ' ms':>10} {label + ' mW':>10} {label + ' uJ':>10}"
                                         for label, _ in releases)
    lines.append(header)
    for phase in PHASES:
        lines.append(f"  {phase:<12}" + "".join(f" {figures[phase]['ms']:10.4f} {figures[phase]['mw']:10.3f} "
                                                f"{figures[phase]['uj']:10.3f}" for _, figures in releases))
    lines.append(f"  {'idle':<12}" + "".join(f" {'-':>10} {figures['idle']['mw']:10.3f} {'-':>10}"
                                            for _, figures in releases))
    totals = [sum(figures[phase]["uj"] for phase in PHASES) for _, figures in releases]
    lines.append(f"  {'acquisition':<12}" + "".join(f" {'':>10} {'':>10} {total:10.3f}" for total in totals))
    lines.append("  idle is a power and is not counted in the acquisition")

    # Compare each release with the first
    reference_label = releases[0][0]
    for (label, _), total in zip(releases[1:], totals[1:]):
        change = 100.0 * (total / totals[0] - 1.0) if totals[0] > 0 else float("nan")
        lines.append(f"  acquisition energy of {label} against {reference_label}: {change:+.2f} %")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
