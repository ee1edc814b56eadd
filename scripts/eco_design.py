#!/usr/bin/env python3
"""Writes a copy's design file with every path from the project's root, for its sign-off configuration."""
import json
import sys

ROOTS = ("constraints/", "doc/", "flow/", "model/", "rtl/", "tb/", "tests/")


def rebase(value, prefix):
    if isinstance(value, str):
        return prefix + value if value.startswith(ROOTS) else value
    if isinstance(value, list):
        return [rebase(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: rebase(item, prefix) for key, item in value.items()}
    return value


def main(design_file, copy_root):
    with open(design_file) as handle:
        design = json.load(handle)
    prefix = copy_root.rstrip("/") + "/"
    moved = rebase(design, prefix)
    if moved == design:
        sys.exit("eco_design: no path of %s starts with one of %s" % (design_file, ", ".join(ROOTS)))

    # the bench runs from the project's root and reads the copy's cases
    bench = moved.get("bench")
    if bench:
        bench["plusargs"] = [run + " +cases=" + prefix + "tests/cases" for run in bench["plusargs"]]
    json.dump(moved, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON COPY_ROOT")
    main(*sys.argv[1:])
