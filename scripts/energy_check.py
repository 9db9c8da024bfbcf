#!/usr/bin/env python3
"""Energy check of a power-recovery release"""
import argparse
import json
import sys

PHASES = ["search", "capture", "sweep"]


def load(path):
    try:
        table = json.load(open(path))
        times = {phase: float(table["times_s"][phase]) for phase in PHASES}
        power = {phase: float(table["power_mw"][phase]) for phase in PHASES + ["idle"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"energy_check: cannot read {path}: {error}")
        sys.exit(2)
    return times, power


def energy(times, power):
    return {phase: power[phase] * 1e-3 * times[phase] * 1e6 for phase in PHASES}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="phases.json of the base release")
    parser.add_argument("--new", required=True, help="phases.json of the new release")
    parser.add_argument("--target", type=float, default=10.0, help="least saving in percent")
    args = parser.parse_args()

    base_times, base_power = load(args.base)
    new_times, new_power = load(args.new)

    # Each release is weighed over its own phase times.
    base = energy(base_times, base_power)
    new = energy(new_times, new_power)
    for phase in PHASES:
        if abs(new_times[phase] - base_times[phase]) > 1e-9:
            print(f"energy_check: {phase} lasts {base_times[phase] * 1e3:.4f} ms in the base and "
                  f"{new_times[phase] * 1e3:.4f} ms in the new release")

    print(f"energy_check: base {args.base}")
    print(f"energy_check: new  {args.new}")
    print("  phase      base mW    new mW   base uJ    new uJ")
    for phase in PHASES:
        print(f"  {phase:<9} {base_power[phase]:8.3f} {new_power[phase]:9.3f} {base[phase]:9.3f} {new[phase]:9.3f}")
    print(f"  idle      {base_power['idle']:8.3f} {new_power['idle']:9.3f}         -         -")
    base_total = sum(base.values())
    new_total = sum(new.values())
    saving = 100.0 * (1.0 - new_total / base_total)
    print(f"energy_check: acquisition {base_total:.3f} uJ to {new_total:.3f} uJ, saving {saving:.2f} % "
          f"(target {args.target:.1f} %)")
    if saving < args.target:
        print("energy_check: FAIL, the saving is below the target")
        sys.exit(1)
    print("energy_check: PASS")


if __name__ == "__main__":
    main()
