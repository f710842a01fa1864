#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in inputs:
        total.update(b"\0" + path.encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stamp: no command after --")
    split = argv.index("--")
    command = argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    options = parser.parse_args(argv[:split])

    inputs = sorted(set(options.inputs))
    wanted = digest(inputs, command)
    if os.path.isfile(options.stamp) and all(os.path.isfile(path) for path in options.outputs):
        with open(options.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stamp: {options.stamp} is up to date")
                return 0

    # Drop the old stamp first, so a run that fails or is stopped is redone next time.
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    print(f"stamp: making {options.stamp}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in options.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp: the step wrote no {' '.join(missing)}")
    with open(options.stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
