#!/usr/bin/env python3
"""Pin comparison of a b0 layout with a0."""

import argparse
import subprocess
import sys

from check_floorplan import read_settings

SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER")

# Each orientation as the images of x and y of a shape point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def read_point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise InputError(f"expected a point at {' '.join(words[index:index + 4])!r}")
    return int(words[index + 1]), int(words[index + 2]), index + 4


def read_pin(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"unparsed pin statement {statement.strip()[:60]!r}")
    pin = {"name": words[1], "use": "SIGNAL", "direction": None, "ports": []}
    shapes = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"pin {pin['name']}: unparsed {words[index]!r}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("NET", "USE", "DIRECTION"):
            pin[keyword.lower()] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if shapes:
                raise InputError(f"pin {pin['name']}: shapes before its first PORT")
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x0, y0, index = read_point(words, index)
            x1, y1, index = read_point(words, index)
            shapes.append((layer, x0, y0, x1, y1))
        elif keyword in PLACEMENTS:
            x, y, index = read_point(words, index)
            orientation = words[index]
            index += 1
            if orientation not in ORIENTATIONS:
                raise InputError(f"pin {pin['name']}: unknown orientation {orientation}")
            pin["ports"].append(place_shapes(shapes, x, y, orientation))
            shapes = []
        else:
            raise InputError(f"pin {pin['name']}: unparsed keyword {keyword}")
    if shapes:
        raise InputError(f"pin {pin['name']}: shapes without a place")
    return pin


def place_shapes(shapes, x, y, orientation):
    turn = ORIENTATIONS[orientation]
    placed = []
    for layer, x0, y0, x1, y1 in shapes:
        ax, ay = turn(x0, y0)
        bx, by = turn(x1, y1)
        placed.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return sorted(placed)


def read_def(path):
    units = None
    die = None
    pins = {}
    declared = None
    section = []
    in_pins = False
    try:
        def_file = open(path)
    except OSError as error:
        raise InputError(f"can't open {path}: {error.strerror}")
    with def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                section.append(line)
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise InputError(f"{path}: the die is no rectangle: {line.strip()}")
                die = tuple(numbers)
            elif words[0] == "PINS":
                declared = int(words[1])
                in_pins = True
        else:
            raise InputError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA before the pins")
    for statement in "".join(section).split(";"):
        if statement.strip():
            pin = read_pin(statement)
            pins[pin["name"]] = pin
    if len(pins) != declared:
        raise InputError(f"{path}: {len(pins)} pins read, {declared} declared")
    return {"units": units, "die": die, "pins": pins}


def pin_box(pin):
    shapes = [shape for port in pin["ports"] for shape in port]
    if not shapes:
        return None
    return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
            max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))


def edge_of(pin, die):
    box = pin_box(pin)
    if box is None:
        return "unplaced"
    if box[3] == die[3]:
        return "north"
    if box[1] == die[1]:
        return "south"
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    return "inside"


def west_to_east(design, names):
    placed = [(pin_box(design["pins"][name])[0], name) for name in names
              if name in design["pins"] and pin_box(design["pins"][name])]
    return [name for _, name in sorted(placed)]


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def die_size(die, units):
    return f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um"


def describe(ports, units):
    return "; ".join(" ".join(f"{shape[0]} ({shape[1] / units:.3f} {shape[2] / units:.3f} "
                              f"{shape[3] / units:.3f} {shape[4] / units:.3f})" for shape in port)
                     for port in ports) or "no shapes"


def compare(level, a0, b0, strip):
    units = a0["units"]
    failures = []
    if b0["units"] != units:
        failures.append(f"units differ: {units} in a0, {b0['units']} in b0")
        return failures
    shift = round(strip * units)

    # Outline: same width, height less the strip
    die_a0, die_b0 = a0["die"], b0["die"]
    print(f"pin compare: {level} die {die_size(die_a0, units)} in a0, {die_size(die_b0, units)} in b0")
    expected_die = (die_a0[0], die_a0[1], die_a0[2], die_a0[3] - shift)
    if die_b0 != expected_die:
        failures.append(f"die {die_size(die_b0, units)} in b0, expected {die_size(expected_die, units)} "
                        "with the same origin")

    # Every signal pin of a0 by its edge
    counts = {}
    north = []
    supplies = 0
    for name, pin in sorted(a0["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            supplies += 1
            continue
        edge = edge_of(pin, die_a0)
        counts[edge] = counts.get(edge, 0) + 1
        now = b0["pins"].get(name)
        if now is None:
            failures.append(f"{name} ({edge}) is missing in b0")
            continue
        if edge == "north":
            north.append(name)
            expected = [[(layer, x0, y0 - shift, x1, y1 - shift) for layer, x0, y0, x1, y1 in port]
                        for port in pin["ports"]]
        else:
            expected = pin["ports"]
        if sorted(now["ports"]) != sorted(expected):
            rule = "down by the strip" if edge == "north" else "in place"
            failures.append(f"{name} ({edge}) moved: {describe(now['ports'], units)} in b0, "
                            f"expected {describe(expected, units)} ({rule})")
    for name, pin in sorted(b0["pins"].items()):
        if name not in a0["pins"]:
            failures.append(f"{name} is new in b0")
        elif pin["use"] != a0["pins"][name]["use"]:
            failures.append(f"{name} is {pin['use']} in b0, {a0['pins'][name]['use']} in a0")
    edges = ", ".join(f"{counts[edge]} {edge}" for edge in sorted(counts))
    print(f"pin compare: {level} {counted(sum(counts.values()), 'signal pin')} of a0 ({edges}), "
          f"{counted(supplies, 'supply pin')} left to the grid")

    # North pins in the same order along the edge
    order_a0, order_b0 = west_to_east(a0, north), west_to_east(b0, north)
    if order_a0 != order_b0:
        first = next((index for index, (one, other) in enumerate(zip(order_a0, order_b0)) if one != other),
                     min(len(order_a0), len(order_b0)))
        failures.append(f"north pins out of order from position {first}: "
                        f"{order_a0[first:first + 3]} in a0, {order_b0[first:first + 3]} in b0")
    else:
        print(f"pin compare: {level} {len(order_b0)} north pins in a0's order")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--a0", required=True, help="routed DEF of a0")
    parser.add_argument("--b0", required=True, help="routed DEF of b0")
    parser.add_argument("--settings", required=True, help="layout settings that give b0_strip")
    args = parser.parse_args()

    print(f"pin compare: {args.level}, {args.a0} against {args.b0}")
    try:
        settings = read_settings(args.settings, "b0")
        if "b0_strip" not in settings:
            raise InputError(f"{args.settings} sets no b0_strip")
        strip = float(settings["b0_strip"])
        print(f"pin compare: {args.level} strip {strip:.3f} um")
        a0 = read_def(args.a0)
        b0 = read_def(args.b0)
    except (InputError, ValueError, OSError, subprocess.CalledProcessError) as error:
        print(f"pin compare: can't read the inputs: {error}")
        print(f"PIN COMPARE FAIL {args.level}")
        return 2
    failures = compare(args.level, a0, b0, strip)
    for failure in failures:
        print(f"pin compare: {args.level} {failure}")
    if failures:
        print(f"PIN COMPARE FAIL {args.level} ({counted(len(failures), 'difference')})")
        return 1
    print(f"PIN COMPARE PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
