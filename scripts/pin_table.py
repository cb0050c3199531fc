#!/usr/bin/env python3
"""Pins of a routed level by edge and layer, as an RST table, read from its DEF."""

import argparse
import re
import sys

EDGES = ("north", "south", "east", "west")


def fail(message):
    sys.exit(f"pin table: {message}")


def read_pins(path):
    """Die box and pins {name: (direction, use, [(layer, box)], location)} in DEF units."""
    units = die = None
    pins = {}
    name = None
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS"):
                break
        else:
            fail(f"{path} has no PINS section")
        for line in stream:
            if line.startswith("END PINS"):
                break
            start = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
            if start:
                name = start.group(1)
                direction = re.search(r"DIRECTION (\w+)", start.group(2))
                use = re.search(r"USE (\w+)", start.group(2))
                pins[name] = [direction.group(1) if direction else "", use.group(1) if use else "", [], None]
                continue
            shape = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if shape and name:
                pins[name][2].append((shape.group(1), [int(value) for value in shape.groups()[1:]]))
                continue
            place = re.search(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
            if place and name:
                pins[name][3] = (int(place.group(2)), int(place.group(3)))
        else:
            fail(f"{path} ends inside its PINS section")
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    return units, die, pins


def edge_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 1000 else None


def stem_and_bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_text(stem, bits):
    if bits == [None]:
        return f"``{stem}``"
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"``{stem}[{bits[-1]}:{bits[0]}]``"
    return f"``{stem}`` ({len(bits)} bits)"


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_path)
    if not pins:
        fail(f"{arguments.def_path} lists no pins")

    # Signal pins, grouped by edge, layer and subcarrier index (the _P in eq_data_P),
    # and otherwise by bus
    groups = {}
    for name, (direction, use, shapes, location) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if location is None or len(shapes) != 1:
            fail(f"pin {name} has no single placed shape")
        edge = edge_of(location, die)
        if edge is None:
            fail(f"pin {name} at {location} lies on no edge")
        layer = shapes[0][0]
        stem, bit = stem_and_bit(name)
        index = re.search(r"_(\d+)$", stem)
        key = (edge, layer, f"_{index.group(1)}" if index else stem)
        along = location[0] if edge in ("north", "south") else location[1]
        groups.setdefault(key, []).append((stem, bit, along))

    rows = []
    order = {key: min(member[2] for member in members) for key, members in groups.items()}
    for key in sorted(groups, key=lambda key: (EDGES.index(key[0]), key[1], order[key])):
        members = groups[key]
        stems = {}
        for stem, bit, along in sorted(members, key=lambda member: member[2]):
            stems.setdefault(stem, []).append(bit)
        ports = ", ".join(bus_text(stem, bits) for stem, bits in stems.items())
        first = min(member[2] for member in members) / units
        last = max(member[2] for member in members) / units
        axis = "x" if key[0] in ("north", "south") else "y"
        span = f"{axis} {first:.3f}" if first == last else f"{axis} {first:.3f} to {last:.3f}"
        rows.append((key[0], key[1], len(members), span, ports))
    print(table(rows, ("Edge", "Layer", "Pins", "Span (um)", "Ports")))

    # Supply pins: every shape, with its layer and width
    print()
    supply_rows = []
    for name, (direction, use, shapes, location) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, box in shapes})
        widths = sorted({min(box[2] - box[0], box[3] - box[1]) / units for layer, box in shapes})
        supply_rows.append((name, use.lower(), " ".join(layers), len(shapes),
                            " ".join(f"{width:.3f}" for width in widths)))
    if not supply_rows:
        fail(f"{arguments.def_path} lists no supply pins")
    print(table(supply_rows, ("Pin", "Use", "Layer", "Shapes", "Width (um)")))


if __name__ == "__main__":
    main()
