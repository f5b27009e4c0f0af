#!/usr/bin/env python3
"""Check that every port of the top meets a buffer before any logic.

A top port may meet a buffer of the top, or only pins of hardened
partitions, in which case each of those pins must meet a buffer inside the
partition (its own port buffer), or nothing there. An input port's every load must be a
buffer's input or such a partition pin; an output port must be driven by a
buffer's output or by such a partition pin. Ports with no connection, and
outputs tied to a constant cell, are listed and do not switch.

The sign-off electrical check reads each partition as its timing model and
so counts a partition pin as logic; this check reads the partition's routed
netlist as well. It reads the structural netlists that the router writes.
It exits 1 when a port misses its buffer and 2 when a netlist can't be read.
"""

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUFx|HB\dx)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER_IN, BUFFER_OUT = "A", "Y"
# partition input pins that meet nothing inside the partition
OPEN_PINS = set()


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;]")


def tokens(text):
    pos = 0
    out = []
    for match in TOKEN.finditer(text):
        gap = text[pos:match.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text {gap.strip()[:40]!r}")
        out.append(match.group(0))
        pos = match.end()
    if text[pos:].strip():
        raise NetlistError(f"unparsed text {text[pos:].strip()[:40]!r}")
    return out


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # bit name -> "input" | "output" | "inout"
        self.widths = {}     # port name -> (msb, lsb) or None
        self.conns = {}      # net bit name -> list of (cell, instance, pin bit)


def parse_bits(toks, i):
    """Parse one connection expression; return (list of bit names, next index)."""
    if toks[i] == "{":
        bits = []
        i += 1
        while toks[i] != "}":
            part, i = parse_bits(toks, i)
            bits.extend(part)
            if toks[i] == ",":
                i += 1
            elif toks[i] != "}":
                raise NetlistError(f"unexpected {toks[i]!r} in a concatenation")
        return bits, i + 1
    if toks[i] == ")":
        return [], i
    tok = toks[i]
    if "'" in tok:
        width = int(tok.split("'")[0])
        return [None] * width, i + 1
    name = name_of(tok)
    i += 1
    if i < len(toks) and toks[i] == "[" and not tok.startswith("\\"):
        if toks[i + 2] == "]":
            return [f"{name}[{toks[i + 1]}]"], i + 3
        if toks[i + 2] == ":" and toks[i + 4] == "]":
            msb, lsb = int(toks[i + 1]), int(toks[i + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{b}]" for b in range(msb, lsb + step, step)], i + 5
        raise NetlistError(f"unparsed select after {name}")
    return [name], i


def parse(path):
    try:
        text = strip_comments(open(path).read())
    except OSError as error:
        raise NetlistError(f"{path}: {error}")
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = body.split(";")
        head = tokens(statements[0])
        module = Module(name_of(head[0]))
        modules[module.name] = module
        for statement in statements[1:]:
            toks = tokens(statement)
            if not toks:
                continue
            if toks[0] in ("input", "output", "inout", "wire"):
                kind = toks[0]
                rest = toks[1:]
                rng = None
                if rest and rest[0] == "[":
                    rng = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for tok in rest:
                    if tok == ",":
                        continue
                    name = name_of(tok)
                    if kind == "wire":
                        continue
                    module.widths[name] = rng
                    if rng is None:
                        module.ports[name] = kind
                    else:
                        step = -1 if rng[0] >= rng[1] else 1
                        for b in range(rng[0], rng[1] + step, step):
                            module.ports[f"{name}[{b}]"] = kind
                continue
            if toks[0] == "assign":
                raise NetlistError(f"{path}: assign statements are not read: {' '.join(toks)[:60]}")
            if len(toks) < 3 or toks[2] != "(":
                raise NetlistError(f"{path}: unparsed statement {' '.join(toks)[:60]!r}")
            cell, inst = name_of(toks[0]), name_of(toks[1])
            i = 3
            while toks[i] != ")":
                if toks[i] == ",":
                    i += 1
                    continue
                if toks[i] != ".":
                    raise NetlistError(f"{path}: {inst}: positional connections are not read")
                pin = name_of(toks[i + 1])
                if toks[i + 2] != "(":
                    raise NetlistError(f"{path}: {inst}.{pin}: unparsed connection")
                bits, i = parse_bits(toks, i + 3)
                if toks[i] != ")":
                    raise NetlistError(f"{path}: {inst}.{pin}: unparsed connection")
                i += 1
                module.conns.setdefault("", [])
                for k, bit in enumerate(bits):
                    if bit is None:
                        continue
                    pin_bit = pin if len(bits) == 1 else (pin, len(bits) - 1 - k)
                    module.conns.setdefault(bit, []).append((cell, inst, pin_bit))
            if i != len(toks) - 1:
                raise NetlistError(f"{path}: {inst}: text after the connections")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def block_pin(block, pin_bit):
    """Name of a partition port bit from a connection's pin and position."""
    if isinstance(pin_bit, str):
        if block.widths.get(pin_bit) is not None:
            raise NetlistError(f"{block.name}.{pin_bit} is a bus met by one bit")
        return pin_bit
    name, position = pin_bit
    rng = block.widths.get(name)
    if rng is None:
        raise NetlistError(f"{block.name} has no bus port {name}")
    msb, lsb = rng
    return f"{name}[{lsb + position if msb >= lsb else lsb - position}]"


def buffered(module, bit, direction, blocks, where):
    """Return None if the port bit meets a buffer first, or the reason it doesn't."""
    conns = module.conns.get(bit, [])
    if not conns:
        return "open"
    if direction == "input":
        for cell, inst, pin in conns:
            if cell in blocks:
                reason = buffered(blocks[cell], block_pin(blocks[cell], pin), "input", {}, f"{inst}/")
                if reason == "open":
                    OPEN_PINS.add(f"{cell}/{block_pin(blocks[cell], pin)}")
                elif reason:
                    return f"{inst}/{block_pin(blocks[cell], pin)}: {reason}"
            elif not (BUFFER.match(cell) and pin == BUFFER_IN):
                return f"meets {where}{inst}/{pin if isinstance(pin, str) else pin[0]} ({cell})"
        return None
    if direction == "output":
        for cell, inst, pin in conns:
            if cell in blocks:
                reason = buffered(blocks[cell], block_pin(blocks[cell], pin), "output", {}, f"{inst}/")
                return None if reason is None else f"{inst}/{block_pin(blocks[cell], pin)}: {reason}"
            if BUFFER.match(cell) and pin == BUFFER_OUT:
                return None
            if TIE.match(cell):
                return "tied"
        return "driven by logic: " + ", ".join(f"{where}{i} ({c})" for c, i, _ in conns[:3])
    return f"{direction} port not judged"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--block", action="append", default=[], help="routed netlist of a partition")
    args = parser.parse_args()
    try:
        top_modules = parse(args.netlist)
        blocks = {}
        for path in args.block:
            blocks.update(parse(path))
        top = [m for name, m in top_modules.items() if name not in blocks]
        if len(top) != 1:
            raise NetlistError(f"{args.netlist}: {len(top)} top modules")
        top = top[0]
        used = {cell for conns in top.conns.values() for cell, _, _ in conns}
        missing = [b for b in blocks if b not in used]
        if missing:
            raise NetlistError(f"no instance of {', '.join(missing)} in {top.name}")
        counts = {"top": 0, "partition": 0, "both": 0, "open": 0, "tied": 0}
        misses = []
        for bit, direction in sorted(top.ports.items()):
            reason = buffered(top, bit, direction, blocks, "")
            if reason is None:
                cells = [c in blocks for c, _, _ in top.conns.get(bit, [])]
                counts["top" if not any(cells) else "partition" if all(cells) else "both"] += 1
            elif reason in ("open", "tied"):
                counts[reason] += 1
                print(f"port buffers: {bit} {direction} is {reason}, it doesn't switch")
            else:
                misses.append(f"{bit} ({direction}): {reason}")
    except (NetlistError, IndexError, ValueError) as error:
        print(f"port buffers: can't read the netlists: {error}")
        print("PORT BUFFERS FAIL")
        return 2
    print(f"port buffers: {top.name}: {len(top.ports)} port bits; {counts['top']} meet a buffer of the top, "
          f"{counts['partition']} meet only partition pins that meet the partition's own buffer, "
          f"{counts['both']} meet both, "
          f"{counts['open']} open, {counts['tied']} tied")
    for pin in sorted(OPEN_PINS):
        print(f"port buffers: partition input {pin} meets nothing inside the partition")
    for miss in misses[:20]:
        print(f"port buffers: miss {miss}")
    if misses:
        print(f"port buffers: {len(misses)} port bits meet logic before a buffer")
        print("PORT BUFFERS FAIL")
        return 1
    print("PORT BUFFERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
