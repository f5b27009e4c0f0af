#!/usr/bin/env python3
"""Scan shift simulation of every chain of a placed level."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

from netlist import NetlistError, read_netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HBx\w+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:SL|L)\b")
CLOCK_TO_OUTPUT_PS = 20
PERIOD_NS = 10
PATTERN_BITS = 256


class Design:
    """Connectivity of one module, with assign aliases folded in."""

    def __init__(self, module):
        self.module = module
        self.root = {}
        self.loads = {}
        for target, source in module.aliases.items():
            target, source = self.find(target), self.find(source)
            if target != source:
                self.root[target] = source
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))
        for port in module.ports:
            for bit in module.bits(port):
                self.loads.setdefault(self.find(bit), []).append(("PORT", bit))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def net(self, name, pin):
        net = self.module.instances[name][1].get(pin)
        return None if net is None else self.find(net)


def next_stage(design, net, partition_chains):
    """Follow a net through buffers and inverters to the next chain stage.

    Returns a list of (kind, name, detail, inversions) for every stage
    reachable from the net."""
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inversions, depth = pending.pop()
        if current is None or current in seen or depth > 32:
            continue
        seen.add(current)
        for name, pin in design.loads.get(current, []):
            if name == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, None, inversions))
                continue
            master = design.module.instances[name][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, master, inversions))
            elif master in partition_chains and pin.startswith("scan_in["):
                found.append(("partition", name, pin, inversions))
            elif pin == "A" and BUFFER.match(master):
                pending.append((design.net(name, "Y"), inversions, depth + 1))
            elif pin == "A" and INVERTER.match(master):
                pending.append((design.net(name, "Y"), inversions + 1, depth + 1))
    return found


def trace_chains(design, partition_chains):
    """Trace every chain from scan_in[i] to scan_out[i]."""
    module = design.module
    chains = {}
    problems = []
    visited = set()
    for bit in module.bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        flops = 0
        inversions = 0
        through = []
        net = design.find(bit)
        end = None
        while True:
            stages = next_stage(design, net, partition_chains)
            if len(stages) != 1:
                names = [stage[1] for stage in stages]
                problems.append(f"chain {index}: after {flops} flops the net {net} reaches {len(stages)} stages {names[:4]}")
                break
            kind, name, detail, extra = stages[0]
            inversions += extra
            if kind == "port":
                end = name
                break
            if kind == "flop":
                if name in visited:
                    problems.append(f"chain {index}: {name} is reached twice")
                    break
                visited.add(name)
                flops += 1
                inversions += 1
                net = design.net(name, "QN")
            else:
                chain = int(re.search(r"\[(\d+)\]", detail).group(1))
                through.append((name, chain))
                net = design.net(name, f"scan_out[{chain}]")
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends at {end}")
        chains[index] = {"flops": flops, "inversions": inversions, "through": through, "end": end}
    scan_flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
    missing = scan_flops - visited
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    return chains, problems


def scan_enable_problems(design):
    """Find scan flops and clock gates whose SE is not scan_en."""
    enabled = set()
    pending = [(design.find("scan_en"), 0)]
    while pending:
        net, inversions = pending.pop()
        if (net, inversions % 2) in enabled:
            continue
        enabled.add((net, inversions % 2))
        for name, pin in design.loads.get(net, []):
            if name == "PORT" or pin != "A":
                continue
            master = design.module.instances[name][0]
            if BUFFER.match(master):
                pending.append((design.net(name, "Y"), inversions))
            elif INVERTER.match(master):
                pending.append((design.net(name, "Y"), inversions + 1))
    problems = []
    for kind, pattern in (("scan flops", SCAN_FLOP), ("clock gates", CLOCK_GATE)):
        members = [name for name, (master, _) in design.module.instances.items() if pattern.match(master)]
        off = [name for name in members if (design.net(name, "SE"), 0) not in enabled]
        if off:
            problems.append(f"{len(off)} of {len(members)} {kind} have SE off scan_en, such as {off[0]}")
    return problems


def kit_models(platform):
    folder = os.path.join(platform, "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    defined = set()
    for path in files:
        with open(path) as model:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", model.read(), flags=re.M))
    return files, defined


def write_rvt_netlist(source, target):
    """Copy a netlist with every cell mapped to its RVT twin.

    The kit ships Verilog for RVT alone, and the three flavours have the same
    function."""
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            copy.write(VT_SUFFIX.sub("_ASAP7_75t_R", line, count=1) if line.startswith(" ") else line)


def write_partition_stub(partition, path):
    """Stand-in for a black-box partition: one register on each chain."""
    chains = len(partition.bits("scan_in"))
    lines = [f"module {partition.name} ({', '.join(partition.ports)});"]
    for port in partition.ports:
        direction = partition.directions.get(port, "input")
        width = ""
        if port in partition.ranges:
            msb, lsb = partition.ranges[port]
            width = f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{port};")
    lines.append(f"  reg [{chains - 1}:0] scan_stage;")
    lines.append("  always @(posedge clk_core) scan_stage <= scan_in;")
    lines.append("  assign scan_out = scan_stage;")
    lines.append("endmodule")
    with open(path, "w") as stub:
        stub.write("\n".join(lines) + "\n")


def write_sdf(path, masters):
    """Give each scan flop a clock-to-output delay.

    The other cells stay at zero delay, so a flop on a deeper branch of the
    clock tree still samples its neighbour's old value."""
    cells = "".join(
        f' (CELL (CELLTYPE "{master}") (INSTANCE *)\n'
        f"  (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN ({CLOCK_TO_OUTPUT_PS}) ({CLOCK_TO_OUTPUT_PS})))))\n"
        for master in sorted(masters))
    with open(path, "w") as sdf:
        sdf.write(f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "scan_shift_tb")\n (TIMESCALE 1ps)\n{cells})\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed netlist with stitched chains")
    parser.add_argument("--partition-netlist", help="netlist of the partition that the level holds as a black box")
    parser.add_argument("--partition", default="spb_slice", help="module name of the black-box partition")
    parser.add_argument("--macro-models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the bench, with {sdf} for the delays and {files} for the file list")
    parser.add_argument("--work", required=True, help="folder for the copies, patterns and log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        return run(args)
    except (OSError, NetlistError, subprocess.SubprocessError, ValueError, KeyError, IndexError) as error:
        print(f"scan shift: {type(error).__name__}: {error}")
        print("SCAN SHIFT FAIL")
        return 1


def run(args):
    os.makedirs(args.work, exist_ok=True)
    failures = []

    # Read the level and, for a top, the partition it holds
    start = time.time()
    print(f"scan shift: reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if len(modules) != 1:
        raise NetlistError(f"{args.netlist} holds {len(modules)} modules, expected one")
    level = next(iter(modules.values()))
    print(f"scan shift: {level.name}, {len(level.instances)} instances, read in {time.time() - start:.0f} s")
    partition_chains = {}
    partition_module = None
    masters = {master for master, _ in level.instances.values()}
    if args.partition in masters:
        if not args.partition_netlist:
            raise NetlistError(f"{level.name} holds {args.partition}, give its netlist with --partition-netlist")
        print(f"scan shift: reading {args.partition_netlist}")
        partition_module = read_netlist(args.partition_netlist)[args.partition]
        inner, inner_problems = trace_chains(Design(partition_module), {})
        for problem in inner_problems:
            failures.append(f"{args.partition} {problem}")
        partition_chains[args.partition] = inner

    # Trace the chains through the netlist
    design = Design(level)
    chains, problems = trace_chains(design, partition_chains)
    failures += problems
    print(f"scan shift: {len(chains)} chains on scan_in")
    for index, chain in sorted(chains.items()):
        through = ""
        if chain["through"]:
            inside = sum(partition_chains[args.partition][number]["flops"] for _, number in chain["through"])
            through = ", through " + " ".join(f"{name} chain {number}" for name, number in chain["through"]) \
                + f" ({inside} flops inside)"
        print(f"  chain {index}: {chain['flops']} flops, {chain['inversions']} inversions{through}, ends at {chain['end']}")
    if failures:
        for failure in failures:
            print(f"scan shift: {failure}")
        print("SCAN SHIFT FAIL")
        return 1

    # Find gates and flops that shift would leave stopped, and simulate anyway
    for problem in scan_enable_problems(design):
        print(f"scan shift: {problem}")
        failures.append(problem)

    # Check that every cell has a model
    model_files, defined = kit_models(args.platform)
    for path in args.macro_models:
        with open(path) as model:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", model.read(), flags=re.M))
    mapped = {VT_SUFFIX.sub("_ASAP7_75t_R", master) for master in masters} - {args.partition}
    unknown = sorted(mapped - defined)
    if unknown:
        raise NetlistError(f"no model for {unknown[:5]}")

    # Write the copies, the patterns and the delays
    netlist = os.path.join(args.work, f"{level.name}.rvt.v")
    write_rvt_netlist(args.netlist, netlist)
    sources = model_files + args.macro_models + [netlist]
    if partition_module is not None:
        stub = os.path.join(args.work, f"{args.partition}_stub.v")
        write_partition_stub(partition_module, stub)
        sources.append(stub)
    sources.append(args.bench)
    sdf = os.path.join(args.work, "scan_flops.sdf")
    write_sdf(sdf, {master for master in mapped if SCAN_FLOP.match(master)})

    # Every flop sees a few hundred random bits go past
    width = len(chains)
    stub_stages = {index: len(chain["through"]) for index, chain in chains.items()}
    lengths = {index: chain["flops"] + stub_stages[index] for index, chain in chains.items()}
    cycles = max(lengths.values()) + PATTERN_BITS
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(args.work, "patterns.txt")
    response_file = os.path.join(args.work, "responses.txt")
    with open(pattern_file, "w") as handle:
        for row in patterns:
            handle.write("".join(str(row[index]) for index in reversed(range(width))) + "\n")
    if os.path.exists(response_file):
        os.remove(response_file)

    # Shift in the simulator
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        defines = {"SCAN_DUT": level.name, "SCAN_CHAINS": width, "SCAN_CYCLES": cycles, "SCAN_PERIOD_NS": PERIOD_NS}
        if "mgmt_clk" in level.ports:
            defines["SCAN_MGMT_CLOCK"] = 1
        for name, value in defines.items():
            handle.write(f"+define+{name}={value}\n")
        handle.write(f"+patterns={pattern_file}\n+responses={response_file}\n")
        handle.write("\n".join(sources) + "\n")
    command = args.simulator.format(sdf=sdf, files=file_list).split()
    log = os.path.join(args.work, "simulation.log")
    print(f"scan shift: simulating {cycles} shift cycles, log in {log}")
    start = time.time()
    with open(log, "w") as log_file:
        result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT)
    print(f"scan shift: simulator exit {result.returncode} after {time.time() - start:.0f} s")
    if result.returncode != 0:
        print("SCAN SHIFT FAIL")
        return 1
    with open(response_file) as handle:
        responses = [line.strip() for line in handle if line.strip()]
    if len(responses) != cycles or any(len(line) != width or set(line) - set("01xz") for line in responses):
        raise ValueError(f"{response_file}: {len(responses)} readable lines of {cycles}")

    # Compare each chain with its pattern
    for index in sorted(chains):
        length = lengths[index]
        parity = chains[index]["inversions"] % 2
        column = [line[width - 1 - index] for line in responses]
        known = [cycle for cycle, value in enumerate(column) if value in "01"]
        first = known[0] if known else None
        wrong = sum(1 for cycle in range(length, cycles)
                    if column[cycle] != str(patterns[cycle - length][index] ^ parity))
        checked = cycles - length
        verdict = "ok" if first == length and wrong == 0 else "FAILED"
        print(f"  chain {index}: first known bit after {first} cycles, length {length}, "
              f"{'inverted' if parity else 'true'}, {wrong} of {checked} bits wrong, {verdict}")
        if verdict != "ok":
            failures.append(f"chain {index}")

    flops = sum(chain["flops"] for chain in chains.values())
    print(f"scan shift: {len(chains)} chains, {flops} flops of {level.name}, "
          f"lengths {min(lengths.values())} to {max(lengths.values())}")
    if failures:
        print(f"scan shift: {len(failures)} failures: {'; '.join(failures)}")
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
