"""Structural Verilog netlist reader."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    with open(path) as netlist_file:
        text = netlist_file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if tokens[position] != word:
            raise NetlistError(f"{path}: expected '{word}' near token {position}, found '{tokens[position]}'")
        position += 1

    def expression(module):
        nonlocal position
        word = tokens[position]
        if word == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if word == ")":
            return []
        position += 1
        constant = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", word)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
            if re.search(r"[xXzZ?]", digits):
                return ["const_x"] * width
            value = int(digits, base)
            return [f"const_{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        if tokens[position] == "[":
            msb = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                lsb = int(tokens[position + 3])
                position += 5
                step = -1 if msb >= lsb else 1
                return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
            position += 3
            return [f"{word}[{msb}]"]
        return module.bits(word)

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: unexpected '{tokens[position]}' outside a module")
        module = Module(tokens[position + 1])
        position += 2
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
        position += 1
        expect(";")
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if tokens[position] == "[":
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        if bus:
                            module.ranges[tokens[position]] = bus
                        if word != "wire":
                            module.directions[tokens[position]] = word
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                master, name = word, tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = expression(module)
                    expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                position += 1
                expect(";")
                module.instances[name] = (master, pins)
        position += 1
        modules[module.name] = module
    return modules
