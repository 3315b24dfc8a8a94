#!/usr/bin/env python3
"""Functional ECO from two synthesized netlists of one design.

Every register, clock gate, block and output port is an endpoint. Both
netlists are simulated on the same random values of registers, blocks and
input ports, paired by register name, and an endpoint whose values differ
has a changed function. Synthesis restructures logic far from a change, so
cones are compared by function, not by structure. For each changed endpoint
the cone of the new netlist is written as a Tcl file of database edits that
the ECO stage sources. The equivalence check of the result is the proof.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# Synthesis appends the flop's kind to a register's name
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

INSTANCE_START = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


class Netlist:
    def __init__(self, path, directions, boundary_masters):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.directions = directions
        self.boundary_masters = boundary_masters
        self.read(path)

    def read(self, path):
        current = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if current is not None:
                    if stripped.startswith(");"):
                        self.add_instance(*current)
                        current = None
                        continue
                    match = PIN.match(line)
                    if not match:
                        raise SystemExit(f"eco_cones: unread line in {path}: {stripped}")
                    self.read_connection(current[2], match.group(1), match.group(2).strip())
                    continue
                if stripped.startswith(("input ", "output ")):
                    self.read_ports(stripped)
                    continue
                if stripped.startswith("assign "):
                    raise SystemExit(f"eco_cones: assign statements are not read: {stripped}")
                match = INSTANCE_START.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    name = match.group(2)
                    if name.startswith("\\"):
                        name = name[1:]
                    current = (match.group(1), name, {})
        if current is not None:
            raise SystemExit(f"eco_cones: {path} ends inside instance {current[1]}")

    @staticmethod
    def read_connection(pins, pin, text):
        # A bus pin takes a concatenation, most significant bit first
        if not text.startswith("{"):
            pins[pin] = clean_net(text)
            return
        bits = [clean_net(part) for part in text.strip("{} ").split(",")]
        for index, net in enumerate(reversed(bits)):
            pins[f"{pin}[{index}]"] = net

    def read_ports(self, line):
        kind, rest = line.split(None, 1)
        rest = rest.rstrip(";")
        width = None
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if match:
            width = (int(match.group(1)), int(match.group(2)))
            rest = match.group(3)
        for name in (part.strip() for part in rest.split(",")):
            if not name:
                continue
            if width:
                high, low = width
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def add_instance(self, master, name, pins):
        if master not in self.directions:
            raise SystemExit(f"eco_cones: no LEF has {master} ({name})")
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            direction = self.directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"eco_cones: {master} has no pin {pin} ({name})")
            if direction == "OUTPUT" and net:
                if net in self.driver:
                    raise SystemExit(f"eco_cones: net {net} has two drivers")
                self.driver[net] = (name, pin)

    def is_boundary(self, name):
        master = self.instances[name][0]
        return master in self.boundary_masters

    def leaf(self, net):
        """What drives a net at the cone's edge, or None inside the cone"""
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net in self.inputs and net not in self.driver:
            return ("port", net)
        if net not in self.driver:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        name, pin = self.driver[net]
        if self.is_boundary(name):
            return ("register", base_name(name), pin)
        return None

    def value(self, net, memo, functions, leaf_values):
        """The net's value on every pattern at once, one bit a pattern"""
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                memo[top] = leaf_values(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            waiting = [pins[p] for p in pins
                       if self.directions[master][p] == "INPUT" and pins[p] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            if (master, pin) not in functions:
                raise SystemExit(f"eco_cones: no function for {master}/{pin} ({name})")
            arguments = {p: memo[pins[p]] for p in pins if self.directions[master][p] == "INPUT"}
            memo[top] = functions[(master, pin)](arguments)
            stack.pop()
        return memo[net]

    def endpoints(self):
        """Every endpoint by a name that both netlists share, with its net"""
        found = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if self.directions[master][pin] == "INPUT" and net:
                    found[(base_name(name), pin)] = (name, net)
        for port in self.outputs:
            found[("port", port)] = (None, port)
        return found

    def cone_cells(self, net, cells, leaves):
        leaf = self.leaf(net)
        if leaf is not None:
            leaves[net] = leaf
            return
        name, _ = self.driver[net]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.instances[name]
        for pin, input_net in pins.items():
            if self.directions[master][pin] == "INPUT":
                self.cone_cells(input_net, cells, leaves)


PATTERN_BITS = 1024
MASK = (1 << PATTERN_BITS) - 1


def compile_function(text):
    """A Liberty function (!, *, +, ^, parentheses) as a Python function of pin values"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*+^()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(MASK ^ {factor()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            return inner
        if token == "1":
            return "MASK"
        if token == "0":
            return "0"
        return f"v[{token!r}]"

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result} ^ {factor()})"
        return result

    def product():
        result = exclusive()
        while peek() == "*":
            take()
            result = f"({result} & {exclusive()})"
        return result

    def expression():
        result = product()
        while peek() == "+":
            take()
            result = f"({result} | {product()})"
        return result

    code = expression()
    if position[0] != len(tokens):
        raise ValueError(text)
    return eval(f"lambda v: {code}", {"MASK": MASK})


def read_functions(paths):
    """Combinational output functions of every cell in the Liberty files"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return functions


def read_lefs(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-endpoints", type=int, default=64)
    parser.add_argument("--prefix", default="eco1")
    arguments = parser.parse_args()

    directions, blocks = read_lefs(arguments.lef)
    sequential = {master for master, pins in directions.items() if "CLK" in pins}
    boundary = sequential | blocks

    old = Netlist(arguments.old, directions, boundary)
    new = Netlist(arguments.new, directions, boundary)

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    missing = sorted(set(old_endpoints) - set(new_endpoints))
    added = sorted(set(new_endpoints) - set(old_endpoints))
    if missing or added:
        raise SystemExit(f"eco_cones: endpoints differ, missing {missing[:8]}, added {added[:8]}; "
                         "the ECO changes no register, gate or port")

    functions = read_functions(arguments.lib)
    generator = random.Random(arguments.seed)
    leaf_table = {}

    def leaf_values(leaf):
        if leaf[0] == "constant":
            return MASK if leaf[1] == "1'b1" else 0
        if leaf not in leaf_table:
            leaf_table[leaf] = generator.getrandbits(PATTERN_BITS)
        return leaf_table[leaf]

    old_memo = {}
    new_memo = {}
    changed = []
    for key in sorted(new_endpoints):
        old_value = old.value(old_endpoints[key][1], old_memo, functions, leaf_values)
        new_value = new.value(new_endpoints[key][1], new_memo, functions, leaf_values)
        if old_value != new_value:
            changed.append(key)
    if not changed:
        raise SystemExit("eco_cones: no endpoint's cone changed")
    if len(changed) > arguments.max_endpoints:
        raise SystemExit(f"eco_cones: {len(changed)} endpoints changed, more than {arguments.max_endpoints}: "
                         + ", ".join("/".join(key) for key in changed[:12]))

    # New cells and nets, one set for all changed endpoints
    cells = set()
    leaves = {}
    for key in changed:
        new.cone_cells(new_endpoints[key][1], cells, leaves)

    net_names = {}

    def eco_net(net):
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}_net_{len(net_names)}"
        return net_names[net]

    lines = ["# Database edits of the ECO, written by scripts/eco_cones.py"]
    lines.append("set eco_cells {}")
    lines.append("set eco_endpoints {}")
    for index, name in enumerate(sorted(cells)):
        master, pins = new.instances[name]
        cell = f"{arguments.prefix}_cell_{index}"
        lines.append(f"eco_add_cell {cell} {master}")
        for pin in sorted(pins):
            net = pins[pin]
            if not net:
                continue
            leaf = leaves.get(net) if directions[master][pin] == "INPUT" else None
            if leaf is None:
                lines.append(f"eco_connect {cell} {pin} net {eco_net(net)}")
            elif leaf[0] == "register":
                lines.append(f"eco_connect {cell} {pin} register {{{leaf[1]}}} {leaf[2]}")
            else:
                lines.append(f"eco_connect {cell} {pin} {leaf[0]} {{{leaf[1]}}}")
    for key in changed:
        name, net = new_endpoints[key]
        leaf = leaves.get(net)
        target = f"net {eco_net(net)}" if leaf is None else \
            (f"register {{{leaf[1]}}} {leaf[2]}" if leaf[0] == "register" else f"{leaf[0]} {{{leaf[1]}}}")
        if key[0] == "port":
            lines.append(f"eco_drive_port {{{key[1]}}} {target}")
        else:
            lines.append(f"eco_move_input {{{key[0]}}} {key[1]} {target}")

    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in cells:
        masters[new.instances[name][0]] += 1
    with open(arguments.report, "w") as handle:
        handle.write(f"endpoints_changed {len(changed)}\n")
        for key in changed:
            handle.write(f"endpoint {'/'.join(key)}\n")
        handle.write(f"cells_copied {len(cells)}\n")
        for master in sorted(masters):
            handle.write(f"master {master} {masters[master]}\n")
        handle.write(f"leaves {len(leaves)}\n")
        for net in sorted(leaves):
            handle.write(f"leaf {' '.join(leaves[net])}\n")
    print(f"eco_cones: {len(changed)} endpoints changed, {len(cells)} cells copied, {len(leaves)} leaves")


if __name__ == "__main__":
    sys.exit(main())
