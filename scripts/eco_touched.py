#!/usr/bin/env python3
"""Instances touched by the ECO rounds, and the files of a revision that no round changed."""
import filecmp
import sys

LIMIT = 0.04
COUNTS = ("eco_cells_added", "eco_cells_removed", "eco_cells_resized", "eco_cells_moved")


def read_report(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"eco touched: {path}:{number}: unparsed line '{line.rstrip()}'")
            key, value = fields
            try:
                figures[key] = float(value)
            except ValueError:
                sys.exit(f"eco touched: {path}:{number}: '{value}' is not a number")
    for key in COUNTS + ("placed_cells",):
        if key not in figures:
            sys.exit(f"eco touched: {path} has no {key}")
    return figures


def main():
    if len(sys.argv) < 3 or (len(sys.argv) - 2) % 2:
        sys.exit("usage: eco_touched.py CHANGES_REPORT START FINAL [START FINAL ...]")
    figures = read_report(sys.argv[1])
    touched = sum(figures[key] for key in COUNTS)
    fraction = touched / figures["placed_cells"]
    print(f"eco touched: {touched:.0f} of {figures['placed_cells']:.0f} placed cells, {100 * fraction:.3f}%")
    if fraction > LIMIT:
        sys.exit(f"eco touched: {100 * fraction:.3f}% is over {100 * LIMIT:.0f}%")

    # With no cell touched, the revision must be its start, file for file.
    if touched:
        print("eco touched: the rounds changed the layout, so signoff's frozen check judges it")
        return
    pairs = sys.argv[2:]
    for start, final in zip(pairs[0::2], pairs[1::2]):
        if not filecmp.cmp(start, final, shallow=False):
            sys.exit(f"eco touched: the rounds report no change, but {final} differs from {start}")
        print(f"eco touched: {final} equals {start}")


if __name__ == "__main__":
    main()
