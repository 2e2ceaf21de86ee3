#!/usr/bin/env python3
"""Point a patched copy's design.json and bench file list at the copy."""

import argparse
import json
import sys

COPIED = ("rtl/", "tb/", "constraints/")


def moved(path, prefix):
    return prefix + path if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project root")
    args = parser.parse_args()
    prefix = args.copy.rstrip("/") + "/"

    design_path = prefix + "design.json"
    try:
        with open(design_path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"cannot read {design_path}: {error}")
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["bench"]["files"] = [moved(path, prefix) for path in design["bench"]["files"]]
    design["flow"]["sdc"] = [moved(path, prefix) for path in design["flow"]["sdc"]]
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    bench_list = prefix + "tb/bench.f"
    try:
        with open(bench_list) as handle:
            entries = handle.read().split()
    except OSError as error:
        sys.exit(f"cannot read {bench_list}: {error.strerror}")
    with open(bench_list, "w") as handle:
        handle.write("".join(moved(entry, prefix) + "\n" for entry in entries))


if __name__ == "__main__":
    main()
