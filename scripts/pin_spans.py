#!/usr/bin/env python3
"""Pins of a level's DEF by edge: count, layers, span along the edge and mean pitch, for the records."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"FAIL: {path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in section.group(2).split(";")[:-1]:
        name = re.search(r"^\s*- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not layer or not place:
            sys.exit(f"FAIL: {path}: unparsed pin: {' '.join(entry.split())[:80]}")
        pins.append((name.group(1), layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale))
    if len(pins) != int(section.group(1)):
        sys.exit(f"FAIL: {path}: {len(pins)} pins read, the section says {section.group(1)}")
    return box, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    (x0, y0, x1, y1), pins = read_pins(args.def_file)
    edges = {"north": [], "south": [], "west": [], "east": []}
    for name, layer, x, y in pins:
        if abs(y - y1) < 0.5:
            edges["north"].append((x - x0, layer))
        elif abs(y - y0) < 0.5:
            edges["south"].append((x - x0, layer))
        elif abs(x - x0) < 0.5:
            edges["west"].append((y - y0, layer))
        elif abs(x - x1) < 0.5:
            edges["east"].append((y - y0, layer))
        else:
            sys.exit(f"FAIL: pin {name} at ({x:.3f}, {y:.3f}) um lies on no edge")
    print(f"pins: {len(pins)} in all, die {x1 - x0:.3f} x {y1 - y0:.3f} um")
    for edge, entries in edges.items():
        if not entries:
            print(f"pins: {edge} none")
            continue
        places = sorted(place for place, _ in entries)
        layers = " ".join(sorted({layer for _, layer in entries}))
        origin = "west edge" if edge in ("north", "south") else "south edge"
        pitch = (places[-1] - places[0]) / (len(places) - 1) if len(places) > 1 else 0.0
        print(f"pins: {edge} {len(entries)} on {layers}, {places[0]:.3f} to {places[-1]:.3f} um "
              f"from the {origin}, {pitch:.3f} um apart on average")


if __name__ == "__main__":
    main()
