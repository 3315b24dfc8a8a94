#!/usr/bin/env python3
"""Copy of a flat Verilog netlist with some output ports turned into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"remove_ports: {source} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The nets stay, so the instances that drove the ports keep their pins
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"remove_ports: {source} declares output {port} {count} times")

    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
