#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib

BUFFER_CELLS = ("BUF", "INV", "CKINV", "HB")
CLOCK_CELLS = ("ICG",) + BUFFER_CELLS
EPSILON = 0.0005
TAP_DISTANCE = 30.0
# The clock tree, hold buffers and repair added 4 to 10 points of utilization after placement
PLACED_GROWTH = 8.0


def read_settings(path, rev):
    script = (
        f"set ::env(REV) {rev}\n"
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl* $name] || $name in {env argv argv0 argc auto_path errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": 1000}
    section = None
    with open(path) as def_file:
        text = def_file.read()
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        while len(words) > 1 and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = numbers
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            status, x, y, orient = None, 0, 0, "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            design["components"][name] = (master, status, x, y, orient)
        elif section == "PINS" and words[0] == "-":
            pin = {"name": words[1], "use": "SIGNAL", "layers": set(), "x": None, "y": None}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[index + 1])
                elif word in ("PLACED", "FIXED") and pin["x"] is None:
                    pin["x"], pin["y"] = int(words[index + 2]), int(words[index + 3])
            design["pins"][pin["name"]] = pin
        elif section == "NETS" and words[0] == "-":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"][words[1]] = connections
    return design


class Checker:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def expect(self, name, condition, detail):
        if condition:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


def layer_number(layer):
    return int(layer.lstrip("M"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["spb_slice", "spb_top"])
    parser.add_argument("--rev", required=True, choices=["a0", "b0"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--block-lef", default=None)
    parser.add_argument("--reference", default=None, help="DEF of a0, whose east, west and south pins must not move")
    parser.add_argument("--stage", default="routed", choices=["placed", "routed"],
                        help="a placed level is judged before the clock tree and repair add their cells")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} {args.rev} from {args.def_path}")
    settings = read_settings(args.settings, args.rev)
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(args.platform, "lef", f"{master}.lef") for master in settings["macro_masters"].split()]
    if args.block_lef:
        lefs.append(args.block_lef)
    macros = read_lef_macros(lefs)
    design = read_def(args.def_path)
    with open(f"signoff/{args.level}.limits.toml", "rb") as limits_file:
        limits = tomllib.load(limits_file)
    units = design["units"]
    checker = Checker()

    die_width = design["die"][2] / units
    die_height = design["die"][3] / units
    margin = float(settings["core_margin"])
    core_area = (die_width - 2 * margin) * (die_height - 2 * margin)
    print(f"outline {die_width:.3f} x {die_height:.3f} um, {len(design['components'])} instances")
    checker.expect("outline", abs(die_width - float(settings["die_width"])) < 0.001
                   and abs(die_height - float(settings["die_height"])) < 0.001,
                   f"{die_width:.3f} x {die_height:.3f} um against the settings")

    # Outline against the goals of the limits and the block's aspect
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            checker.expect("die area", die_width * die_height <= goal["max"],
                           f"{die_width * die_height:.0f} um2, at most {goal['max']}")
    if "aspect_min" in settings:
        aspect = die_width / die_height
        checker.expect("aspect", aspect >= float(settings["aspect_min"]),
                       f"{aspect:.2f}:1, at least {settings['aspect_min']}:1")

    # Sort instances into blocks, physical cells and standard cells
    blocks = {}
    cell_area = 0.0
    unplaced = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in macros:
            checker.expect("masters", False, f"{name} has unknown master {master}")
            continue
        width, height = macros[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        if status is None:
            unplaced.append(name)
        if macros[master]["class"].startswith("BLOCK"):
            blocks[name] = (master, x / units, y / units, width, height, orient)
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    checker.expect("placed", not unplaced, f"{len(unplaced)} instances without a place")

    # Utilization over the core area outside the macros
    macro_area = sum(block[3] * block[4] for block in blocks.values())
    utilization = 100.0 * cell_area / (core_area - macro_area)
    target = settings.get("utilization_target")
    if target:
        tolerance = float(settings["utilization_tolerance"])
        if args.stage == "routed":
            checker.expect("utilization", abs(utilization - float(target)) <= tolerance,
                           f"{utilization:.1f}% of {core_area - macro_area:.0f} um2 outside the macros, target {target}% +- {tolerance}")
        else:
            growth = PLACED_GROWTH
            checker.expect("utilization", float(target) - growth <= utilization <= float(target),
                           f"{utilization:.1f}% of {core_area - macro_area:.0f} um2 outside the macros as placed, "
                           f"{float(target) - growth:g} to {target}% before the tree and repair")
    else:
        print(f"note utilization: {utilization:.1f}% outside the partitions, no target at this level")

    # Keep-outs around every block
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    intruders = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if name in blocks or master not in macros:
            continue
        width, height = macros[master]["size"]
        left, bottom = x / units, y / units
        for block_master, block_x, block_y, block_width, block_height, _ in blocks.values():
            if (left < block_x + block_width + halo_x - EPSILON and block_x - halo_x < left + width - EPSILON
                    and bottom < block_y + block_height + halo_y - EPSILON and block_y - halo_y < bottom + height - EPSILON):
                intruders += 1
                if intruders <= 5:
                    print(f"  {name} lies in the keep-out of a {block_master}")
    checker.expect("keep-outs", intruders == 0, f"{intruders} cells within {halo_x} x {halo_y} um of a block")

    # Taps within the kit's distance along both wells of every cell
    check_taps(checker, design, macros, units, float(settings["row_height"]))

    # Blocks: orientation, row, channels
    if args.level == "spb_slice":
        check_slice_macros(checker, settings, blocks, margin)
    else:
        check_top_partitions(checker, settings, blocks, die_height)

    # Pin sides
    check_pins(checker, args.level, settings, design, die_width, die_height, blocks, units)
    if args.reference:
        if os.path.exists(args.reference):
            check_pin_moves(checker, design, read_def(args.reference), die_height)
        else:
            checker.expect("pin moves", False, f"no reference layout {args.reference}")

    # Scan chains
    check_chains(checker, args.level, design, macros)

    # Routing layers against the limits
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    highest = settings["signal_layers"].split("-")[1]
    checker.expect("signal layers", highest == top_layer, f"flow routes signals up to {highest}, limit {top_layer}")
    checker.expect("power pins", settings["power_pin_layer"] == top_supply,
                   f"flow puts power pins on {settings['power_pin_layer']}, limit {top_supply}")
    high_pins = [pin["name"] for pin in design["pins"].values() if pin["use"] == "SIGNAL"
                 and any(layer_number(layer) > layer_number(top_layer) for layer in pin["layers"])]
    checker.expect("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer}")
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    checker.expect("supply pins", supply_pins and all(top_supply in pin["layers"] for pin in supply_pins),
                   f"{len(supply_pins)} supply pins on {top_supply}")

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


def check_taps(checker, design, macros, units, row_height):
    taps = {}
    for master, status, x, y, orient in design["components"].values():
        if macros.get(master, {}).get("class", "").startswith("CORE WELLTAP"):
            taps.setdefault(round(y / units / row_height), []).append(x / units)
    far = 0
    worst = 0.0
    for name, (master, status, x, y, orient) in design["components"].items():
        kind = macros.get(master, {}).get("class", "")
        if not kind.startswith("CORE") or kind.startswith("CORE WELLTAP"):
            continue
        row = round(y / units / row_height)
        left = x / units
        for rows in ((row, row - 1), (row, row + 1)):
            distances = [abs(tap - left) for neighbour in rows for tap in taps.get(neighbour, [])]
            nearest = min(distances) if distances else float("inf")
            worst = max(worst, nearest)
            if nearest > TAP_DISTANCE:
                far += 1
                break
    checker.expect("taps", far == 0, f"{far} cells beyond {TAP_DISTANCE} um of a tap on a well, farthest {worst:.1f} um")


def check_slice_macros(checker, settings, blocks, margin):
    data = {name: block for name, block in blocks.items() if block[0] == settings["data_master"]}
    link = [block for block in blocks.values() if block[0] == settings["link_master"]]
    checker.expect("macro count", len(data) == 8 and len(link) == 1,
                   f"{len(data)} data macros and {len(link)} link macro")

    # Pins are on the west edge of an unturned macro, so a mirrored one faces east
    channel_min = float(settings["data_channel"]) - 0.1
    channel_max = float(settings["data_channel"]) + 0.1
    facing = 0
    for name, (master, x, y, width, height, orient) in data.items():
        if orient not in ("N", "FN"):
            checker.expect("macro orientation", False, f"{name} is turned {orient}")
            continue
        for other, (_, other_x, other_y, other_width, _, other_orient) in data.items():
            if other == name or abs(other_y - y) > 0.1:
                continue
            if orient == "FN" and other_orient == "N" and channel_min <= other_x - (x + width) <= channel_max:
                facing += 2
    checker.expect("macro pairs", facing == 8, f"{facing} of 8 data macros face a partner across a {settings['data_channel']} um channel")
    lowest = min(block[2] for block in data.values())
    checker.expect("macro rows", lowest <= margin + float(settings["south_band"]) + 0.1,
                   f"data macros start {lowest:.3f} um from the south edge")
    if link:
        checker.expect("link macro", link[0][2] <= margin + 0.1 and link[0][5] == "N",
                       f"link macro at y {link[0][2]:.3f} um, turned {link[0][5]}")


def check_top_partitions(checker, settings, blocks, die_height):
    partitions = sorted((block[1], name, block) for name, block in blocks.items())
    checker.expect("partition count", len(partitions) == 8, f"{len(partitions)} partitions")
    names = [name for _, name, _ in partitions]
    checker.expect("partition order", names == [f"u_slice{index}" for index in range(8)], "u_slice0 to u_slice7 from west to east")
    widest = 0.0
    for (x, _, block), (next_x, _, _) in zip(partitions, partitions[1:]):
        widest = max(widest, next_x - (x + block[3]))
    checker.expect("channels", widest <= 10.0, f"widest channel between partitions {widest:.3f} um, at most 10")
    for _, name, block in partitions:
        if block[5] != "N" or die_height - (block[2] + block[4]) > 5.0:
            checker.expect("partition row", False, f"{name} is turned {block[5]} or stands off the north edge")
            return
    checker.expect("partition row", True, "every partition unturned and against the north edge")


def check_pins(checker, level, settings, design, die_width, die_height, blocks, units):
    def side(pin):
        x, y = pin["x"] / units, pin["y"] / units
        if y >= die_height - 1.0:
            return "north"
        if y <= 1.0:
            return "south"
        if x <= 1.0:
            return "west"
        if x >= die_width - 1.0:
            return "east"
        return "inside"

    wrong = []
    for pin in design["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        name = pin["name"]
        if name.startswith("port_"):
            expected = "north"
        elif level == "spb_slice":
            expected = "south"
        elif name.startswith(("cfg_", "mgmt_clk", "rst_mgmt_n")):
            expected = "west"
        elif name.startswith(("scan_", "test_mode")):
            expected = "east"
        else:
            expected = "south"
        if pin["x"] is None or side(pin) != expected:
            wrong.append(f"{name} ({expected})")
    checker.expect("pin sides", not wrong, f"{len(wrong)} pins off their edge {wrong[:5]}")

    clock = design["pins"].get("clk_core")
    offset = abs(clock["x"] / units - die_width / 2) if clock and clock["x"] is not None else None
    checker.expect("clock pin", offset is not None and offset <= 0.05 and side(clock) == "south",
                   f"clk_core {offset} um from the middle of the south edge")

    if level == "spb_top":
        # Uplink lane k lies under partition k
        spans = sorted((block[1], block[1] + block[3]) for block in blocks.values())
        misplaced = 0
        for pin in design["pins"].values():
            match = re.fullmatch(r"up_(tdata|tkeep)\[(\d+)\]", pin["name"])
            if not match:
                continue
            lane = int(match.group(2)) // (64 if match.group(1) == "tdata" else 8)
            left, right = spans[lane]
            if not left <= pin["x"] / units <= right:
                misplaced += 1
        checker.expect("uplink lanes", misplaced == 0, f"{misplaced} uplink pins outside their partition's span")


def check_pin_moves(checker, design, reference, die_height):
    moved = []
    for name, pin in reference["pins"].items():
        if pin["use"] != "SIGNAL" or name not in design["pins"]:
            continue
        now = design["pins"][name]
        north = pin["y"] > now["y"] + 1000 or name.startswith("port_")
        if north:
            if now["x"] != pin["x"]:
                moved.append(name)
        elif (now["x"], now["y"]) != (pin["x"], pin["y"]):
            moved.append(name)
    checker.expect("pin moves", not moved, f"{len(moved)} pins moved against the reference {moved[:5]}")


def check_chains(checker, level, design, macros):
    components = design["components"]
    pin_nets = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net

    # Trace each flop's clock to its port through buffers and clock gates
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                drivers.setdefault(net, ("PIN", pin))
            elif component in components:
                master = components[component][0]
                if macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    drivers[net] = (component, pin)

    def clock_root(component):
        net = pin_nets.get((component, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            driver, pin = drivers[net]
            if driver == "PIN":
                return pin
            master = components[driver][0]
            if not master.startswith(CLOCK_CELLS):
                return None
            net = pin_nets.get((driver, "CLK" if master.startswith("ICG") else "A"))
        return None

    scan_flops = {name for name, component in components.items() if component[0].startswith("SDF")}
    plain_flops = [name for name, component in components.items() if component[0].startswith("DFFH") or component[0].startswith("DFFL")]
    checker.expect("scan swap", not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops with a scan twin left")

    # Follow each chain from its scan_in port, through any buffers that repair put in
    def next_hop(net, depth=0):
        if net is None or depth > 64:
            return None
        connections = design["nets"].get(net, [])
        for component, pin in connections:
            if pin == "SI" and component in scan_flops:
                return ("flop", component)
        for component, pin in connections:
            if component == "PIN" and pin.startswith("scan_out"):
                return ("port", pin)
        for component, pin in connections:
            if component in components and pin == "A" and components[component][0].startswith(BUFFER_CELLS):
                found = next_hop(pin_nets.get((component, "Y")), depth + 1)
                if found:
                    return found
        return None

    chains = {}
    on_chain = set()
    port_nets = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port_nets[pin] = net
    for name in design["pins"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", name)
        if not match:
            continue
        members = []
        end = None
        hop = next_hop(port_nets.get(name))
        while hop and hop[0] == "flop" and hop[1] not in on_chain:
            members.append(hop[1])
            on_chain.add(hop[1])
            hop = next_hop(pin_nets.get((hop[1], "QN")))
        if hop and hop[0] == "port":
            end = hop[1]
        if members:
            chains[int(match.group(1))] = (members, end)

    if level == "spb_top":
        # The partitions' own chains pass straight through the top
        through = 0
        for index in range(32):
            hop = port_nets.get(f"scan_in[{index}]")
            pins = design["nets"].get(hop, [])
            for _ in range(64):
                if any(component == f"u_slice{index // 4}" and pin == f"scan_in[{index % 4}]" for component, pin in pins):
                    through += 1
                    break
                buffers = [component for component, pin in pins if pin == "A" and component in components]
                if not buffers:
                    break
                pins = design["nets"].get(pin_nets.get((buffers[0], "Y")), [])
        checker.expect("partition chains", through == 32, f"{through} of 32 partition chains reach their partition from scan_in")

    expected = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core"} if level == "spb_slice" else \
        {index: "clk_core" for index in range(32, 40)} | {40: "mgmt_clk"}
    checker.expect("chain count", sorted(chains) == sorted(expected), f"chains on scan_in {sorted(chains)}")
    for index, (members, end) in sorted(chains.items()):
        roots = {clock_root(flop) for flop in members}
        edges = {components[flop][0][:4] for flop in members}
        print(f"  chain {index}: {len(members)} flops, clocks {sorted(map(str, roots))}, ends at {end}")
        checker.expect(f"chain {index}", roots == {expected.get(index)} and len(edges) == 1 and end == f"scan_out[{index}]",
                       f"{len(members)} flops on {sorted(map(str, roots))}, ends at {end}")
    checker.expect("chain cover", on_chain == scan_flops, f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain")


if __name__ == "__main__":
    sys.exit(main())
