#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports of its top turned into wires."""

import re
import sys


def strip(text, top, ports):
    start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit(f"strip_ports: no module {top}")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end())
    body = text[header_end + 2:end]

    # drop the ports from the header list
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    kept = [name for name in names if name.split("[")[0].strip() not in ports]
    missing = [port for port in ports if port not in [name.split("[")[0].strip() for name in names]]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {' '.join(missing)}")

    # turn their declarations into wires
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(\[[^\]]+\]\s*)?)\\?%s\s*;" % re.escape(port), re.M)
        wire = re.compile(r"^\s*wire\s+(\[[^\]]+\]\s*)?\\?%s\s*;" % re.escape(port), re.M)
        if wire.search(body):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(3) or ''}{port};", body)

    return text[:start.end()] + ", ".join(kept) + ");" + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py NETLIST OUTPUT TOP PORT..")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))
    print(f"strip_ports: {target} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
