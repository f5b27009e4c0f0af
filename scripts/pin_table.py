#!/usr/bin/env python3
"""Pin table of a layout."""

import argparse
import re
import sys

from pin_compare import SUPPLY_USES, InputError, counted, edge_of, pin_box, read_def

EDGES = ("north", "south", "west", "east")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def report(message):
    print(f"pin table: {message}", file=sys.stderr)


def read_design_name(path):
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                return words[1]
            if words[:1] in (["PINS"], ["COMPONENTS"]):
                break
    raise InputError(f"{path}: no DESIGN statement before the pins")


def split_bus(name):
    match = BUS_BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_pattern(bus, bits):
    if bits == [None]:
        return bus
    bits = sorted(bits, reverse=True)
    if bits == list(range(bits[0], bits[-1] - 1, -1)):
        return f"{bus}[{bits[0]}]" if len(bits) == 1 else f"{bus}[{bits[0]}:{bits[-1]}]"
    return f"{bus}[{','.join(str(bit) for bit in bits)}]"


def signal_pins(design):
    pins = []
    unplaced = []
    die = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        edge = edge_of(pin, die)
        if edge not in EDGES:
            unplaced.append(f"{name} ({edge})")
            continue
        x0, y0, x1, y1 = pin_box(pin)
        along_x = edge in ("north", "south")
        bus, bit = split_bus(name)
        pins.append({
            "bus": bus,
            "bit": bit,
            "edge": edge,
            "layers": sorted({shape[0] for port in pin["ports"] for shape in port}),
            "centre": (x0 + x1) / 2 if along_x else (y0 + y1) / 2,
            "width": x1 - x0 if along_x else y1 - y0,
        })
    if unplaced:
        shown = ", ".join(unplaced[:5])
        raise InputError(f"{counted(len(unplaced), 'signal pin')} off the die edges: {shown}")
    return pins


def edge_groups(pins, edge, gap):
    # Cut a bus where more than gap pins of other buses lie between two of its bits
    along = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["centre"])
    runs = {}
    for rank, pin in enumerate(along):
        bus_runs = runs.setdefault(pin["bus"], [])
        if bus_runs and rank - bus_runs[-1][-1][0] <= gap + 1:
            bus_runs[-1].append((rank, pin))
        else:
            bus_runs.append([(rank, pin)])
    groups = [[pin for _, pin in run] for bus_runs in runs.values() for run in bus_runs]
    return sorted(groups, key=lambda group: group[0]["centre"])


def steps_of(centres):
    steps = [after - before for before, after in zip(centres, centres[1:])]
    return (min(steps), max(steps)) if steps else None


def format_range(axis, low, high, units):
    if low == high:
        return f"{axis} {low / units:.3f}"
    return f"{axis} {low / units:.3f} to {high / units:.3f}"


def format_step(steps, units):
    if steps is None:
        return ""
    low, high = steps
    if high - low < 1:
        return f"{low / units:.3f}"
    return f"{low / units:.3f} to {high / units:.3f}"


def format_widths(widths, units):
    return ", ".join(f"{width / units:.3f}" for width in sorted(set(widths)))


def signal_rows(pins, gap, units):
    rows = []
    for edge in EDGES:
        groups = edge_groups(pins, edge, gap)
        if not groups:
            continue
        axis = "x" if edge in ("north", "south") else "y"
        for group in groups:
            centres = [pin["centre"] for pin in group]
            layers = sorted({layer for pin in group for layer in pin["layers"]})
            rows.append([
                bit_pattern(group[0]["bus"], [pin["bit"] for pin in group]),
                edge,
                ", ".join(layers),
                format_widths([pin["width"] for pin in group], units),
                format_range(axis, centres[0], centres[-1], units),
                format_step(steps_of(centres), units),
                str(len(group)),
            ])
        report(f"{edge} edge, {sum(len(group) for group in groups)} pins in {len(groups)} groups")
    return rows


def inside(shape, other):
    return (shape[0] == other[0] and other[1] <= shape[1] and other[2] <= shape[2]
            and shape[3] <= other[3] and shape[4] <= other[4])


def supply_rows(design, units):
    # Count each strap once, leaving out the short shapes that a strap pin repeats at its ends
    rows = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] not in SUPPLY_USES:
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        straps = {}
        for shape in shapes:
            if any(inside(shape, other) for other in shapes if other != shape):
                continue
            layer, x0, y0, x1, y1 = shape
            horizontal = x1 - x0 > y1 - y0
            key = (layer, horizontal, (y0 + y1) / 2 if horizontal else (x0 + x1) / 2)
            length = x1 - x0 if horizontal else y1 - y0
            if key not in straps or length > straps[key][1]:
                straps[key] = (y1 - y0 if horizontal else x1 - x0, length)
        for layer, horizontal in sorted({key[:2] for key in straps}):
            centres = sorted(key[2] for key in straps if key[:2] == (layer, horizontal))
            widths = [straps[(layer, horizontal, centre)][0] for centre in centres]
            rows.append([
                name,
                "horizontal straps" if horizontal else "vertical straps",
                layer,
                format_widths(widths, units),
                format_range("y" if horizontal else "x", centres[0], centres[-1], units),
                format_step(steps_of(centres), units),
                str(len(centres)),
            ])
            report(f"{name}, {len(centres)} {layer} straps")
    return rows


def list_table(title, rows):
    header = ["Pins", "Edge", "Layer", "Width (um)", "Centres (um)", "Step (um)", "Count"]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--gap", type=int, default=2,
                        help="pins of other buses that may stand between two bits of one group")
    args = parser.parse_args()

    report(f"reading {args.def_file}")
    try:
        name = read_design_name(args.def_file)
        design = read_def(args.def_file)
        units = design["units"]
        die = design["die"]
        report(f"{name}, die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
               f"{len(design['pins'])} pins")
        rows = signal_rows(signal_pins(design), args.gap, units) + supply_rows(design, units)
    except (InputError, OSError, ValueError, IndexError) as error:
        report(f"{args.def_file}: {str(error).removeprefix(args.def_file + ': ')}")
        report("no table written")
        return 1

    title = f"Pins of {name}, die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um"
    print(list_table(title, rows))
    report(f"{len(rows)} rows written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
