#!/usr/bin/env python3
"""Over-full gcells and free tracks by row, from a dump of scripts/gcell_usage.tcl."""

import argparse
import sys

import numpy as np


def load(path):
    layers = {}
    with open(path) as dump:
        header = dump.readline().split()
        if header[0] != "gcell":
            sys.exit(f"{path}: no gcell line")
        gcell = float(header[1]) / float(header[3])
        for line in dump:
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("capacity", "usage"):
                sys.exit(f"{path}: cannot read: {line[:60]}")
            name, kind, row, values = fields
            layers.setdefault(name, {}).setdefault(kind, {})[int(row)] = [float(v) for v in values.split(",")]
    grids = {}
    for name, kinds in layers.items():
        rows = sorted(kinds["capacity"])
        if rows != sorted(kinds["usage"]):
            sys.exit(f"{path}: {name} lacks rows")
        grids[name] = (np.array([kinds["capacity"][r] for r in rows]), np.array([kinds["usage"][r] for r in rows]))
    return gcell, grids


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--x", nargs=2, type=float, metavar=("FROM", "TO"), help="columns for the row profile, um")
    parser.add_argument("--y", nargs=2, type=float, metavar=("FROM", "TO"), help="rows for the row profile, um")
    args = parser.parse_args()
    gcell, grids = load(args.dump)

    # Over-full gcells. The router counts overflow on the edges between gcells, so an edge
    # whose two gcells are each within capacity is not seen here.
    print("layer  capacity     usage  over-full gcells")
    for name, (capacity, usage) in grids.items():
        over = np.argwhere(usage > capacity)
        places = " ".join(f"({c * gcell:.2f}, {r * gcell:.2f}) {usage[r, c]:.0f}/{capacity[r, c]:.0f}" for r, c in over[:6])
        print(f"{name:5} {capacity.sum():9.0f} {usage.sum():9.0f}  {len(over)} {places}")

    # free tracks by row, mean over the columns
    if args.x and args.y:
        columns = slice(int(args.x[0] / gcell), int(args.x[1] / gcell) + 1)
        rows = range(int(args.y[1] / gcell), int(args.y[0] / gcell) - 1, -1)
        print("\nfree tracks a gcell, mean over x = %.1f to %.1f um (capacity in brackets)" % tuple(args.x))
        print("y (um) " + "".join(f"{name:>12}" for name in grids))
        for row in rows:
            cells = []
            for capacity, usage in grids.values():
                free = capacity[row, columns] - usage[row, columns]
                cells.append(f"{free.mean():5.1f} ({capacity[row, columns].mean():4.1f})")
            print(f"{row * gcell:6.2f} " + "".join(f"{cell:>12}" for cell in cells))


if __name__ == "__main__":
    main()
