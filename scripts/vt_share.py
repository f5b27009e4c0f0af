#!/usr/bin/env python3
"""SLVT share of the cells of each netlist."""

import argparse
import re
import sys

from netlist import NetlistError, read_netlist

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def share(path, blocks):
    """Count the standard cells of the netlist's one module by threshold voltage."""
    modules = read_netlist(path)
    if len(modules) != 1:
        raise NetlistError(f"{path} holds {len(modules)} modules, expected one")
    module = next(iter(modules.values()))
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    others = {}
    for master, _ in module.instances.values():
        match = CELL.match(master)
        if match and PHYSICAL.match(match.group(1)):
            physical += 1
        elif match:
            counts[match.group(2)] += 1
        elif master in blocks:
            others[master] = others.get(master, 0) + 1
        else:
            raise NetlistError(f"{path}: {master} is neither a kit cell nor a named block")
    return module.name, counts, physical, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--blocks", nargs="*", default=["fakeram_256x64", "fakeram7_256x32", "spb_slice"],
                        help="macros and partitions, which are not counted")
    args = parser.parse_args()

    failed = 0
    for path in args.netlists:
        print(f"vt share: reading {path}")
        try:
            name, counts, physical, others = share(path, set(args.blocks))
        except (OSError, NetlistError, ValueError, IndexError) as error:
            print(f"vt share: {path}: {type(error).__name__}: {error}")
            failed += 1
            continue
        total = sum(counts.values())
        if total == 0:
            print(f"vt share: {path} has no standard cells")
            failed += 1
            continue
        slvt = 100.0 * counts["SL"] / total
        shares = ", ".join(f"{FLAVOURS[vt]} {counts[vt]} ({100.0 * counts[vt] / total:.1f}%)" for vt in ("R", "L", "SL"))
        blocks = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
        print(f"  {name}: {total} cells, {shares}")
        print(f"  not counted: {physical} tap, fill and decap cells{', ' + blocks if blocks else ''}")
        verdict = "ok" if slvt <= args.limit else "OVER"
        print(f"  SLVT {slvt:.1f}% against at most {args.limit:g}%, {verdict}")
        if slvt > args.limit:
            failed += 1

    print(f"{len(args.netlists) - failed} passed, {failed} failed")
    print("VT SHARE PASS" if failed == 0 else "VT SHARE FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
