#!/usr/bin/env python3
"""Run a stage only when the content of its inputs changed."""
import argparse
import hashlib
import os
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    name = os.path.basename(args.stamp).removesuffix(".stamp")

    # Hash the inputs
    digest = hashlib.sha256()
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"{name}: missing input {path}")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    for value in args.values:
        digest.update(value.encode() + b"\0")
    key = digest.hexdigest()

    # Skip a stage whose inputs and outputs are unchanged
    if os.path.isfile(args.stamp) and open(args.stamp).read().strip() == key \
            and all(os.path.isfile(path) for path in args.outputs):
        print(f"{name}: up to date")
        return

    print(f"{name}: running")
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    start = time.time()
    result = subprocess.run(command)
    elapsed = time.time() - start
    if result.returncode != 0:
        sys.exit(f"{name}: failed with exit code {result.returncode} after {elapsed:.0f} s")
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{name}: did not write {' '.join(missing)}")
    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")
    with open(os.path.join(os.path.dirname(args.stamp), "times.txt"), "a") as handle:
        handle.write(f"{name} {elapsed:.1f}\n")
    print(f"{name}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
