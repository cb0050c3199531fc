#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets, from its DEF, the LEF views and the layout settings."""

import argparse
import fnmatch
import json
import math
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

# Dump every variable of a settings file, one a line: name, item count, items.
SETTINGS_DUMP = r"""
set before [concat [info globals] before]
source [lindex $argv 0]
foreach name [lsort [info globals]] {
  if {$name in $before} continue
  if {[array exists $name]} { error "array $name is not a setting" }
  puts "$name\t[llength [set $name]]\t[join [set $name] \x1f]"
}
"""

SECTIONS_SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS"}
STATEMENTS_SKIPPED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID", "HISTORY"}


class ParseError(Exception):
    pass


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise ParseError(f"{path}: {result.stderr.strip() or 'tclsh failed'}")
    settings = {}
    for line in result.stdout.splitlines():
        name, count, joined = line.split("\t")
        items = joined.split("\x1f") if joined else []
        if len(items) != int(count):
            raise ParseError(f"{path}: setting {name} holds nested lists")
        settings[name] = items
    return settings


def one(settings, name, kind=str):
    if name not in settings or len(settings[name]) != 1:
        raise ParseError(f"setting {name} is missing or not a single value")
    return kind(settings[name][0])


def statements(text):
    """DEF or LEF text as a list of token lists, one per statement."""
    text = re.sub(r"#[^\n]*", "", text)
    tokens = iter(text.split())
    statement = []
    for token in tokens:
        # section ends carry no semicolon
        if token == "END" and not statement:
            yield [token, next(tokens, "")]
            continue
        statement.append(token)
        if token == ";":
            yield statement
            statement = []
    if statement:
        yield statement


def read_lef(paths):
    macros = {}
    for path in paths:
        current = None
        pin = None
        in_port = False
        layer = None
        with open(path) as handle:
            lines = handle.read().splitlines()
        for raw in lines:
            words = raw.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"class": None, "size": None, "pins": {}, "name": words[1]}
                macros[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = words[1]
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                current["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in current["pins"]:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                if current["size"] is None:
                    raise ParseError(f"{path}: macro {current['name']} has no SIZE")
                current = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": defaultdict(set), "blockages": [], "rows": []}
    with open(path) as handle:
        text = handle.read()
    section = None
    for statement in statements(text):
        head = statement[0]
        if section is None:
            if head in SECTIONS_SKIPPED:
                section = "skip:" + head
            elif head in {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"}:
                section = head
            elif head == "UNITS":
                design["dbu"] = int(statement[3])
            elif head == "DIEAREA":
                numbers = [int(token) for token in statement if re.fullmatch(r"-?\d+", token)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                _, name, site, x, y, orient, _, nx, _, ny, _, sx, sy, _ = statement
                design["rows"].append((int(x), int(y), int(nx), int(sx), site))
            elif head in STATEMENTS_SKIPPED or (head == "END" and statement[1:2] == ["DESIGN"]):
                pass
            else:
                raise ParseError(f"{path}: cannot read statement {' '.join(statement[:6])}")
            continue
        if head == "END":
            section = None
            continue
        if section.startswith("skip:"):
            continue
        if section == "COMPONENTS":
            if head != "-":
                raise ParseError(f"{path}: bad component {' '.join(statement[:6])}")
            name, master = statement[1], statement[2]
            place = None
            for index, token in enumerate(statement):
                if token in {"PLACED", "FIXED", "COVER"}:
                    place = (token, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            design["components"][unescape(name)] = {"master": master, "place": place}
        elif section == "PINS":
            if head != "-":
                raise ParseError(f"{path}: bad pin {' '.join(statement[:6])}")
            pin = {"net": unescape(statement[4]), "use": "SIGNAL", "layers": [], "shapes": [], "place": None}
            words = statement
            for index, token in enumerate(words):
                if token == "USE":
                    pin["use"] = words[index + 1]
                elif token == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif token == "LAYER":
                    pin["layers"].append(words[index + 1])
                    pin["shapes"].append(tuple(int(value) for value in (words[index + 3], words[index + 4],
                                                                          words[index + 7], words[index + 8])))
                elif token in {"PLACED", "FIXED"}:
                    pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["pins"][unescape(statement[1])] = pin
        elif section == "NETS":
            if head != "-":
                raise ParseError(f"{path}: bad net {' '.join(statement[:6])}")
            connections = []
            words = statement
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            design["nets"][unescape(words[1])] = connections
        elif section == "SPECIALNETS":
            if head != "-":
                raise ParseError(f"{path}: bad special net {' '.join(statement[:6])}")
            for index, token in enumerate(statement):
                if token in {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD"} and index + 1 < len(statement):
                    design["special"][statement[1]].add(statement[index + 1])
        elif section == "BLOCKAGES":
            if head != "-":
                raise ParseError(f"{path}: bad blockage {' '.join(statement[:6])}")
            numbers = [int(token) for token in statement if re.fullmatch(r"-?\d+", token)]
            kind = statement[1]
            soft = "+ SOFT" in " ".join(statement) or "SOFT" in statement
            for start in range(0, len(numbers) - 3, 4):
                if kind == "PLACEMENT":
                    design["blockages"].append((soft, *numbers[start:start + 4]))
    for key in ("dbu", "die"):
        if key not in design:
            raise ParseError(f"{path}: no {key.upper()} statement")
    return design


def unescape(name):
    return name.replace("\\", "")


def footprint(component, macros, dbu):
    master = macros.get(component["master"])
    if master is None:
        raise ParseError(f"no LEF for {component['master']}")
    width, height = (round(value * dbu) for value in master["size"])
    status, x, y, orient = component["place"]
    if orient in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return x, y, x + width, y + height


def pin_side(component, macros):
    """Edge of the placed macro that holds its signal pins: west, east, south or north."""
    master = macros[component["master"]]
    width, height = master["size"]
    xs = [(rect[1] + rect[3]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    ys = [(rect[2] + rect[4]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not xs:
        raise ParseError(f"{component['master']} has no signal pin shapes")
    spans = {"west": max(xs), "east": width - min(xs), "south": max(ys), "north": height - min(ys)}
    side = min(spans, key=spans.get)
    flips = {"N": {}, "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
             "FS": {"north": "south", "south": "north"}}
    orient = component["place"][3]
    if orient not in flips:
        raise ParseError(f"orientation {orient} not handled")
    return flips[orient].get(side, side)


class Check:
    def __init__(self):
        self.faults = []
        self.lines = []

    def expect(self, ok, message):
        (self.lines if ok else self.faults).append(("pass " if ok else "FAIL ") + message)

    def report(self):
        for line in self.lines + self.faults:
            print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True, help="the level's locked limits (TOML), for the top layers")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--json", help="write the figures here")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
        macros = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        check = Check()
        figures = run_checks(settings, limits, macros, design, check)
    except (ParseError, OSError, KeyError, ValueError, IndexError, subprocess.SubprocessError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot check the floorplan: {error}")
        return 1
    check.report()
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=2)
    print(f"floorplan: {len(check.faults)} faults, {len(check.lines)} checks passed")
    return 1 if check.faults else 0


def run_checks(settings, limits, macros, design, check):
    dbu = design["dbu"]
    micron = lambda value: value / dbu
    die = design["die"]
    margin = round(one(settings, "core_margin", float) * dbu)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    figures = {"die_width_um": micron(die[2] - die[0]), "die_height_um": micron(die[3] - die[1])}

    # core size as set
    for name, span in (("core_width", core[2] - core[0]), ("core_height", core[3] - core[1])):
        if name not in settings:
            continue
        wanted = one(settings, name, float)
        check.expect(abs(micron(span) - wanted) < 0.3, f"{name} {micron(span):.3f} um against {wanted} um in the settings")

    placed = {name: comp for name, comp in design["components"].items() if comp["place"]}
    unplaced = [name for name, comp in design["components"].items() if not comp["place"]]
    check.expect(not unplaced, f"every component placed ({len(unplaced)} unplaced{', such as ' + unplaced[0] if unplaced else ''})")

    # utilization: cells, taps and blocks over the core
    area = 0.0
    for comp in placed.values():
        master = macros.get(comp["master"])
        if master is None:
            raise ParseError(f"no LEF for {comp['master']}")
        if master["class"] in {"CORE", "BLOCK"} and not re.match(r"(FILLER|DECAP)", comp["master"]):
            area += master["size"][0] * master["size"][1]
    core_area = micron(core[2] - core[0]) * micron(core[3] - core[1])
    utilization = 100 * area / core_area
    target = one(settings, "utilization_target", float)
    tolerance = one(settings, "utilization_tolerance", float)
    figures.update(core_area_um2=round(core_area, 1), utilization_pct=round(utilization, 2))
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {utilization:.1f}% against the target {target}% +- {tolerance}")

    blocks = {name: comp for name, comp in placed.items() if macros[comp["master"]]["class"] == "BLOCK"}
    halo = round(one(settings, "macro_halo", float) * dbu)
    boxes = {name: footprint(comp, macros, dbu) for name, comp in blocks.items()}

    # blocks inside the core and apart, none overlapped by a cell or its halo
    for name, box in boxes.items():
        check.expect(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                     f"{name} inside the core")
        check.expect(blocks[name]["place"][0] == "FIXED", f"{name} fixed")
    intruders = defaultdict(int)
    for name, comp in placed.items():
        if name in blocks:
            continue
        box = footprint(comp, macros, dbu)
        for block_name, block_box in boxes.items():
            if box[0] < block_box[2] + halo and block_box[0] - halo < box[2] and box[1] < block_box[3] + halo and block_box[1] - halo < box[3]:
                intruders[block_name] += 1
    for name in boxes:
        check.expect(intruders[name] == 0, f"halo of {micron(halo)} um around {name} clear ({intruders[name]} cells inside)")

    if "macro_places" in settings:
        check_partition_macros(settings, macros, design, blocks, boxes, core, check, figures)
    if "partition_pattern" in settings:
        check_top_blocks(settings, design, blocks, boxes, core, check, figures)

    # pins by edge and layer
    edges = {"north": "pins_north", "south": "pins_south", "east": "pins_east", "west": "pins_west"}
    layers = {"north": settings["pin_layer_north_south"][0], "south": settings["pin_layer_north_south"][0],
              "east": settings["pin_layer_east_west"][0], "west": settings["pin_layer_east_west"][0]}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        wanted = [edge for edge, key in edges.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings[key])]
        if not wanted or pin["place"] is None:
            wrong.append(f"{name} has no edge")
            continue
        x, y, _ = pin["place"]
        actual = {"north": y >= die[3] - margin, "south": y <= die[1] + margin,
                  "east": x >= die[2] - margin, "west": x <= die[0] + margin}
        if not actual[wanted[0]]:
            wrong.append(f"{name} is not on the {wanted[0]} edge")
        elif pin["layers"] != [layers[wanted[0]]]:
            wrong.append(f"{name} is on {pin['layers']}, not {layers[wanted[0]]}")
    check.expect(not wrong, f"signal pins on their edges and layers ({len(wrong)} wrong{': ' + '; '.join(wrong[:3]) if wrong else ''})")

    # pin order along an edge where the settings give one, south to north or west to east
    for edge, key in edges.items():
        order = settings.get(f"pin_order_{edge}")
        if order is None:
            continue
        axis = 1 if edge in {"east", "west"} else 0
        groups = []
        for pattern in order:
            places = sorted(pin["place"][axis] for name, pin in design["pins"].items()
                            if fnmatch.fnmatchcase(name, pattern) and pin["place"] is not None)
            groups.append((pattern, places))
        empty = [pattern for pattern, places in groups if not places]
        swapped = [f"{first[0]} reaches {second[0]}" for first, second in zip(groups, groups[1:])
                   if first[1] and second[1] and first[1][-1] >= second[1][0]]
        listed = {name for name in design["pins"] if any(fnmatch.fnmatchcase(name, pattern) for pattern in order)}
        on_edge = {name for name in design["pins"] if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings[key])}
        unlisted = sorted(on_edge - listed)
        check.expect(not empty and not swapped and not unlisted,
                     f"pins on the {edge} edge in their order ({len(groups)} groups; {len(empty)} empty, {len(swapped)} out of order"
                     f"{': ' + swapped[0] if swapped else ''}, {len(unlisted)} pins without a place in the order)")

    # supply pins and grid layers
    supply_layer = one(settings, "supply_pin_layer")
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in {"POWER", "GROUND"}]
    uses = {pin["use"] for pin in supply_pins}
    check.expect(uses == {"POWER", "GROUND"} and all(set(pin["layers"]) == {supply_layer} for pin in supply_pins),
                 f"supply pins for power and ground, all on {supply_layer}")
    order = [f"M{index}" for index in range(1, 10)]
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    grid_layers = set().union(*design["special"].values()) if design["special"] else set()
    check.expect(bool(grid_layers) and all(order.index(layer) <= order.index(top_supply) for layer in grid_layers if layer in order),
                 f"power grid on {sorted(grid_layers)}, none above the specification's {top_supply}")
    wanted_grid = {one(settings, "rail_layer"), *settings["strap_layers"]}
    check.expect(wanted_grid <= grid_layers, f"power grid has rails and straps on {sorted(wanted_grid)}")
    signal_top = one(settings, "signal_layers").split("-")[1]
    check.expect(signal_top == one(settings, "top_routing_layer") and order.index(signal_top) <= order.index(top_layer),
                 f"signal routing up to {signal_top}, the specification's top layer is {top_layer}")

    check_taps(settings, macros, design, placed, check, figures)
    check_chains(settings, macros, design, check, figures)
    return figures


def check_partition_macros(settings, macros, design, blocks, boxes, core, check, figures):
    dbu = design["dbu"]
    entries = settings["macro_places"]
    if len(entries) % 3:
        raise ParseError("macro_places must hold pattern, corner and orientation triples")
    orientations = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    matched = set()
    for pattern, corner, orientation in zip(entries[0::3], entries[1::3], entries[2::3]):
        names = [name for name in blocks if fnmatch.fnmatchcase(name, pattern)]
        check.expect(len(names) == 1, f"{pattern} matches one macro ({len(names)})")
        if len(names) != 1:
            continue
        name = names[0]
        matched.add(name)
        box = boxes[name]
        vertical, horizontal = corner.split("_")
        flush_x = box[0] == core[0] if horizontal == "west" else box[2] == core[2]
        flush_y = box[1] == core[1] if vertical == "south" else box[3] == core[3]
        check.expect(flush_x and flush_y, f"{name} flush with the {corner} corner of the core")
        check.expect(blocks[name]["place"][3] == orientations.get(orientation), f"{name} oriented {orientation}")
        side = pin_side(blocks[name], macros)
        facing = "east" if horizontal == "west" else "west"
        check.expect(side == facing, f"{name} has its pins on the {side} edge, facing the middle ({facing})")

        # hold buffer room: free row area beside the pins
        master = macros[blocks[name]["master"]]
        inputs = sum(1 for pin in master["pins"].values() if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT")
        buffer = macros[one(settings, "hold_buffer_master")]
        needed = inputs * one(settings, "hold_buffers_per_input", int) * buffer["size"][0] * buffer["size"][1]
        rooms = [blockage for blockage in design["blockages"] if blockage[0]
                 and blockage[2] == box[1] and blockage[4] == box[3]
                 and (blockage[1] == box[2] if facing == "east" else blockage[3] == box[0])]
        check.expect(len(rooms) == 1, f"{name} has a soft keep-out along its pin edge")
        if len(rooms) != 1:
            continue
        room = rooms[0][1:]
        room_area = (room[2] - room[0]) * (room[3] - room[1]) / dbu / dbu
        taken = 0.0
        for other, comp in design["components"].items():
            if other in blocks or not comp["place"]:
                continue
            cell = footprint(comp, macros, dbu)
            width = min(cell[2], room[2]) - max(cell[0], room[0])
            height = min(cell[3], room[3]) - max(cell[1], room[1])
            if width > 0 and height > 0:
                taken += width * height / dbu / dbu
        halo_area = one(settings, "macro_halo", float) * (room[3] - room[1]) / dbu
        free = room_area - halo_area - taken
        figures[f"hold_room_free_um2.{name}"] = round(free, 2)
        check.expect(free >= needed, f"{name}: {free:.1f} um2 free beside its pins for {inputs} x "
                     f"{settings['hold_buffers_per_input'][0]} hold buffers ({needed:.1f} um2)")
    check.expect(matched == set(blocks), f"every macro has a place in the settings ({len(blocks) - len(matched)} without)")


def check_top_blocks(settings, design, blocks, boxes, core, check, figures):
    dbu = design["dbu"]
    names = sorted((name for name in blocks if fnmatch.fnmatchcase(name, one(settings, "partition_pattern"))),
                   key=lambda name: boxes[name][0])
    count = one(settings, "partition_count", int)
    check.expect(len(names) == count, f"{count} partitions placed ({len(names)})")
    if not names:
        return
    rows = {boxes[name][1] for name in names}
    check.expect(len(rows) == 1, "partitions in one row")
    channels = [(boxes[right][0] - boxes[left][2]) / dbu for left, right in zip(names, names[1:])]
    limit = one(settings, "channel_limit", float)
    figures["channel_um"] = max(channels) if channels else 0
    check.expect(all(0 < channel <= limit for channel in channels),
                 f"channels between partitions {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um, at most {limit}")
    west = one(settings, "west_block_width", float)
    check.expect(abs((boxes[names[0]][0] - core[0]) / dbu - west) < 1.0,
                 f"west block {(boxes[names[0]][0] - core[0]) / dbu:.2f} um wide ({west} in the settings)")
    check.expect(all(blocks[name]["place"][3] == "N" for name in names), "partitions unturned (R0)")
    aspect = (design["die"][2] - design["die"][0]) / (design["die"][3] - design["die"][1])
    low, high = (float(value) for value in settings["die_aspect_range"])
    figures["die_aspect"] = round(aspect, 2)
    check.expect(low <= aspect <= high, f"die aspect {aspect:.2f}:1 within {low} to {high}")

    # sample pins above and decision pins below their own partition
    strays = []
    for index, name in enumerate(names):
        low, high = boxes[name][0], boxes[name][2]
        for key in ("pins_above_partition", "pins_below_partition"):
            patterns = [pattern.replace("%d", str(index)) for pattern in settings[key]]
            for pin_name, pin in design["pins"].items():
                if any(fnmatch.fnmatchcase(pin_name, pattern) for pattern in patterns):
                    if pin["place"] is None or not low <= pin["place"][0] <= high:
                        strays.append(pin_name)
    check.expect(not strays, f"sample and decision pins within their partition's span ({len(strays)} outside)")

    # far collection stage of partition P halfway from x(P) to the east edge
    pattern = one(settings, "far_stage_pattern")
    tolerance = one(settings, "far_stage_tolerance", float) * dbu
    misplaced = 0
    found = 0
    for index, name in enumerate(names):
        target = boxes[name][0] + (design["die"][2] - boxes[name][0]) / 2
        for other, comp in design["components"].items():
            if fnmatch.fnmatchcase(other, pattern.replace("%d", str(index))) and comp["place"]:
                found += 1
                misplaced += abs(comp["place"][1] - target) > tolerance
    check.expect(found > 0 and misplaced == 0,
                 f"far collection stages within {tolerance / dbu} um of halfway to the east edge ({found} flops, {misplaced} off)")


def check_taps(settings, macros, design, placed, check, figures):
    dbu = design["dbu"]
    limit = one(settings, "tap_distance_limit", float) * dbu
    tap_master = one(settings, "tap_master")
    taps = defaultdict(list)
    for comp in placed.values():
        if comp["master"] == tap_master:
            master = macros[comp["master"]]
            taps[comp["place"][2]].append(comp["place"][1] + master["size"][0] * dbu / 2)
    for row in taps.values():
        row.sort()
    far = 0
    cells = 0
    for comp in placed.values():
        master = macros[comp["master"]]
        if master["class"] != "CORE" or comp["master"] == tap_master:
            continue
        cells += 1
        centre = comp["place"][1] + master["size"][0] * dbu / 2
        row = taps.get(comp["place"][2], [])
        if not row or min(abs(centre - tap) for tap in row) > limit:
            far += 1
    figures["cells_beyond_tap_distance"] = far
    check.expect(cells > 0 and far == 0, f"every cell within {limit / dbu} um of a tap in its row ({far} of {cells} beyond)")


def check_chains(settings, macros, design, check, figures):
    """Trace each chain from its scan input through repeaters, scan flops and partitions to a scan output."""
    scan_in_pattern = one(settings, "scan_in_ports")
    scan_out_pattern = one(settings, "scan_out_ports")
    scan_ins = sorted(name for name in design["pins"] if fnmatch.fnmatchcase(name, scan_in_pattern))
    scan_outs = {name for name in design["pins"] if fnmatch.fnmatchcase(name, scan_out_pattern)}
    net_of = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance != "PIN":
                master = macros[design["components"][instance]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers[net] = (instance, pin)
    masters = {name: macros[comp["master"]] for name, comp in design["components"].items()}
    scan_flops = {name for name, master in masters.items() if "SI" in master["pins"]}
    blocks = {name for name, master in masters.items() if master["class"] == "BLOCK"}

    def repeater_output(instance, pin):
        master = design["components"][instance]["master"]
        if not re.match(r"(BUF|INV|HB)", master):
            return None
        outputs = [name for name, info in masters[instance]["pins"].items() if info["direction"] == "OUTPUT"]
        return net_of.get((instance, outputs[0])) if len(outputs) == 1 else None

    def successors(net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if pin in scan_outs:
                        found.append(("PIN", pin))
                elif instance in scan_flops and pin == "SI":
                    found.append((instance, pin))
                elif instance in blocks and fnmatch.fnmatchcase(pin, scan_in_pattern):
                    found.append((instance, pin))
                elif drivers.get(current) != (instance, pin):
                    stack.append(repeater_output(instance, pin))
        return found

    dbu = design["dbu"]

    def place_of(instance, pin):
        """Centre of a port, a flop or a partition's pin, in microns."""
        if instance == "PIN":
            place = design["pins"][pin]["place"]
            if place is None:
                raise ParseError(f"scan port {pin} is not placed")
            return place[0] / dbu, place[1] / dbu
        component = design["components"][instance]
        box = footprint(component, macros, dbu)
        if instance not in blocks:
            return (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu
        rects = masters[instance]["pins"].get(pin, {}).get("rects")
        if not rects:
            raise ParseError(f"{component['master']} has no shape for pin {pin}")
        x = sum(rect[1] + rect[3] for rect in rects) / 2 / len(rects)
        y = sum(rect[2] + rect[4] for rect in rects) / 2 / len(rects)
        width, height = masters[instance]["size"]
        orient = component["place"][3]
        if orient not in {"N", "FN", "S", "FS"}:
            raise ParseError(f"orientation {orient} of {instance} not handled")
        if orient in {"FN", "S"}:
            x = width - x
        if orient in {"S", "FS"}:
            y = height - y
        return box[0] / dbu + x, box[1] / dbu + y

    limit = one(settings, "chain_length_limit", int)
    hop_limit = one(settings, "scan_hop_limit", float)
    first_stage = settings.get("synchronizer_first_stage", [])
    seen = set()
    lengths = []
    longest_hops = []
    for port in scan_ins:
        net = design["pins"][port]["net"]
        length = 0
        clocks = set()
        last = None
        ended = False
        here = place_of("PIN", port)
        longest_end = port
        longest = (0.0, port, port)
        while net is not None:
            steps = successors(net)
            if len(steps) != 1:
                check.expect(False, f"chain from {port} has {len(steps)} successors at net {net}")
                break
            instance, pin = steps[0]
            there = place_of(instance, pin)
            hop = abs(there[0] - here[0]) + abs(there[1] - here[1])
            if hop > longest[0]:
                longest = (hop, longest_end, pin if instance == "PIN" else f"{instance}/{pin}")
            if instance == "PIN":
                ended = True
                index = re.search(r"\[\d+\]$", port)
                check.expect(index is not None and pin.endswith(index.group()),
                             f"chain from {port} ends on the scan output of its own index ({pin})")
                break
            key = (instance, pin) if instance in blocks else instance
            if key in seen:
                check.expect(False, f"chain from {port} loops at {instance}")
                break
            seen.add(key)
            if instance in blocks:
                clocks.add(clock_root(instance, design, macros, net_of, drivers))
                out_pin = pin.replace("scan_in", "scan_out")
                net = net_of.get((instance, out_pin))
                here = place_of(instance, out_pin)
                longest_end = f"{instance}/{out_pin}"
                last = None
                continue
            length += 1
            last = instance
            clocks.add(clock_root(instance, design, macros, net_of, drivers))
            net = net_of.get((instance, "QN"))
            here = there
            longest_end = instance
        lengths.append(length)
        longest_hops.append(round(longest[0], 1))
        check.expect(longest[0] <= hop_limit,
                     f"chain from {port} hops at most {hop_limit} um ({longest[0]:.1f} um from {longest[1]} to {longest[2]})")
        check.expect(ended, f"chain from {port} reaches a scan output ({length} flops of this level)")
        check.expect(length <= limit, f"chain from {port} at most {limit} flops of this level ({length})")
        check.expect(len(clocks) <= 1 and None not in clocks, f"chain from {port} on one clock ({sorted(map(str, clocks))})")
        check.expect(last is None or not any(fnmatch.fnmatchcase(last, pattern) for pattern in first_stage),
                     f"chain from {port} does not end on a synchronizer's first stage")
    figures["chain_lengths"] = lengths
    figures["longest_scan_hops_um"] = longest_hops
    check.expect(seen >= scan_flops, f"every scan flop on a chain ({len(scan_flops - seen)} off)")
    plain = [name for name, comp in design["components"].items()
             if re.match(r"DFF", comp["master"]) and "SI" not in macros[comp["master"]]["pins"]]
    check.expect(not plain, f"no flop without scan ({len(plain)}{', such as ' + plain[0] if plain else ''})")


def clock_root(flop, design, macros, net_of, drivers):
    """Follow a clock pin back through buffers, inverters and clock gates to a port."""
    net = net_of.get((flop, "CLK"), net_of.get((flop, "clk")))
    for _ in range(64):
        if net is None:
            return None
        ports = [name for instance, name in design["nets"].get(net, []) if instance == "PIN"]
        if net not in drivers:
            return ports[0] if ports else None
        instance, pin = drivers[net]
        master = design["components"][instance]["master"]
        inputs = [name for name, info in macros[master]["pins"].items()
                  if info["direction"] == "INPUT" and info["use"] in {"SIGNAL", "CLOCK"}]
        through = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
        if through is None:
            return f"{instance}/{pin}"
        net = net_of.get((instance, through))
    return None


if __name__ == "__main__":
    sys.exit(main())
