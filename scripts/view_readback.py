#!/usr/bin/env python3
"""Read-back of a level's timing view: the wrapper that times it, and the comparison with the layout."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = "DFFHQNx1_ASAP7_75t_R"

# Bound on the difference between the view and the layout at one port, in ps:
# BOUND_PS plus BOUND_SHARE of the port's arc (derived in the integration notes)
BOUND_PS = 3.0
BOUND_SHARE = 0.02


# ---------------------------------------------------------------- The view

def liberty_pins(path):
    """{pin: (direction, is_clock, related clocks)} of the view's one cell."""
    pins = {}
    current = None
    text = Path(path).read_text()
    for line in text.splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            current = match.group(1)
            pins[current] = {"direction": None, "clock": False, "related": set(), "arcs": set()}
            continue
        if re.match(r'\s*bus\(', line):
            current = None
        if current is None:
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match:
            pins[current]["direction"] = match.group(1)
        if re.match(r"\s*clock\s*:\s*true\s*;", line):
            pins[current]["clock"] = True
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
        if match:
            pins[current]["related"].add(match.group(1))
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            pins[current]["arcs"].add(match.group(1))
    if not pins:
        sys.exit(f"view_readback: {path} has no pins")
    # Bits of a bus take the bus's direction
    buses = dict(re.findall(r'bus\("(\w+)"\)\s*\{[^{}]*?direction\s*:\s*(\w+)\s*;', text))
    for name, pin in pins.items():
        if pin["direction"] is None:
            bus = name.split("[")[0]
            if bus not in buses:
                sys.exit(f"view_readback: {name} has no direction")
            pin["direction"] = buses[bus]
    return pins


def clock_tree_latency(path, clock):
    """The view's max_clock_tree_path of a clock pin at its first slew, in ps."""
    text = Path(path).read_text()
    block = re.search(rf'pin\("{re.escape(clock)}"\)\s*\{{(.*?)\n    \}}', text, re.S)
    if not block:
        sys.exit(f"view_readback: {path} has no pin {clock}")
    arc = re.search(r"timing_type : max_clock_tree_path;.*?values\(\"([-0-9.]+)", block.group(1), re.S)
    if not arc:
        sys.exit(f"view_readback: {clock} has no max_clock_tree_path arc")
    return float(arc.group(1))


def sdc_budgets(path):
    """{port: {"input"|"output": (clock, max delay)}} of a written SDC."""
    budgets = defaultdict(dict)
    pattern = re.compile(r"set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\].* -max .*"
                         r"\[get_ports \{(\S+)\}\]")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            kind, delay, clock, port = match.groups()
            budgets[port][kind] = (clock, float(delay))
    return budgets


def sdc_clocks(path):
    """{clock: (period, setup uncertainty, hold uncertainty)} of a written SDC."""
    text = Path(path).read_text()
    clocks = {}
    for name, period in re.findall(r"create_clock -name (\S+) -period ([-0-9.]+)", text):
        setup = re.search(rf"set_clock_uncertainty -setup ([-0-9.]+) {re.escape(name)}\b", text)
        hold = re.search(rf"set_clock_uncertainty -hold ([-0-9.]+) {re.escape(name)}\b", text)
        clocks[name] = (float(period), float(setup.group(1)) if setup else 0.0, float(hold.group(1)) if hold else 0.0)
    if not clocks:
        sys.exit(f"view_readback: {path} creates no clock")
    return clocks


# ---------------------------------------------------------------- Wrapper

def bit_name(pin):
    return re.sub(r"\W", "_", pin)


def wrapper(args):
    pins = liberty_pins(args.view)
    budgets = sdc_budgets(args.sdc)
    clocks = sdc_clocks(args.sdc)
    clock_pins = sorted(name for name, pin in pins.items() if pin["clock"])
    held = set(args.held)
    first_clock = clock_pins[0]

    buses = defaultdict(dict)
    scalars = {}
    flops = []
    seeds = []
    table = []
    edges = {}
    joins = {}
    for name, pin in sorted(pins.items()):
        if name in clock_pins:
            net = name
            joins[name] = (name, name, f"*P {name} I")
        elif name in held:
            net = "held"
            joins[name] = (net, net, f"*P {net} I")
        else:
            kind = "launch" if pin["direction"] == "input" else "capture"
            related = sorted(pin["related"] - {name}) or [first_clock]
            clock = related[0]
            net = f"{kind}_{bit_name(name)}"
            period = clocks[clock][0]
            latency = clock_tree_latency(args.view, clock)
            budget = budgets.get(name, {}).get(pin["direction"])
            # The register's clock edge stands where the level's SDC puts the
            # port budget, counted from the view's clock latency
            if budget is None:
                edge = 0.0
            elif kind == "launch":
                edge = latency + budget[1]
            else:
                edge = latency - budget[1]
            edges.setdefault((clock, round(edge, 3)), f"{clock}_edge_{len(edges)}")
            register_clock = edges[(clock, round(edge, 3))]
            register_pin, role = ("QN", "O") if kind == "launch" else ("D", "I")
            joins[name] = (net, f"{net}_reg:{register_pin}", f"*I {net}_reg:{register_pin} {role} *D {FLOP}")
            if kind == "launch":
                # A D input of its own: registers on one clock that share a D
                # net carry one signal to the timer, which then times the
                # gates where two ports meet as switching together.
                seeds.append(f"seed_{net}")
                flops.append(f"  {FLOP} {net}_reg (.CLK({register_clock}), .D(seed_{net}), .QN({net}));")
            else:
                flops.append(f"  {FLOP} {net}_reg (.CLK({register_clock}), .D({net}), .QN({net}_q));")
            setup, hold = clocks[clock][1:]
            table.append(f"{name} {pin['direction']} {clock} {edge:.3f} {net}_reg {period:g} {setup:g} {hold:g}")
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)][int(match.group(2))] = net
        else:
            scalars[name] = net

    inputs = clock_pins + sorted(edges.values()) + ["held"] + seeds
    lines = ["// Read-back wrapper of " + args.level + ", generated by scripts/view_readback.py",
             f"module readback_wrapper ({', '.join(inputs)});"]
    lines += [f"  input {name};" for name in inputs]
    nets = sorted({line.split()[4] for line in table})
    lines += [f"  wire {net.removesuffix('_reg')};" for net in nets]
    lines += [f"  wire {net.removesuffix('_reg')}_q;" for net in nets if net.startswith("capture_")]
    lines += flops
    connections = [f"    .{name}({net})" for name, net in sorted(scalars.items())]
    for bus, bits in sorted(buses.items()):
        top = max(bits)
        if sorted(bits) != list(range(top + 1)):
            sys.exit(f"view_readback: bus {bus} is not numbered from 0 to {top}")
        connections.append(f"    .{bus}({{{', '.join(bits[index] for index in range(top, -1, -1))}}})")
    lines.append(f"  {args.level} u_block (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")
    Path(args.verilog).write_text("\n".join(lines) + "\n")

    # Clocks and derates of the level's SDC, the registers' edges as ideal latency
    constraints = [f"# Read-back constraints of {args.level}, generated by scripts/view_readback.py"]
    for clock in clock_pins:
        period, setup, hold = clocks[clock]
        constraints += [f"create_clock -name {clock} -period {period:g} [get_ports {clock}]",
                        f"set_clock_uncertainty -setup {setup:g} [get_clocks {clock}]",
                        f"set_clock_uncertainty -hold {hold:g} [get_clocks {clock}]"]
    # Each group of the wrapper's registers has a clock of its own that
    # stands at the port budget by its source latency, so that the level's
    # own clock is propagated through it as when the view was written
    for (clock, edge), name in sorted(edges.items(), key=lambda item: item[1]):
        period, setup, hold = clocks[clock]
        constraints += [f"create_clock -name {name} -period {period:g} [get_ports {name}]",
                        f"set_clock_latency -source {edge:g} [get_clocks {name}]",
                        f"set_clock_uncertainty -setup {setup:g} [get_clocks {name}]",
                        f"set_clock_uncertainty -hold {hold:g} [get_clocks {name}]"]
    constraints.append("set_propagated_clock [all_clocks]")
    constraints.append(f"set_case_analysis {args.held_value} [get_ports held]")
    # Hold exceptions from a port of the level hold through the block's pin
    sdc_text = Path(args.sdc).read_text().replace("\\\n", " ")
    for port in re.findall(r"set_false_path -hold\s+-from \[get_ports \{(\S+)\}\]\s*$", sdc_text, re.M):
        constraints.append(f"set_false_path -hold -through [get_pins u_block/{port}]")
    constraints += [line.strip() for line in Path(args.sdc).read_text().splitlines()
                    if line.startswith("set_timing_derate")]
    Path(args.constraints).write_text("\n".join(constraints) + "\n")
    Path(args.ports).write_text("\n".join(table) + "\n")
    print(f"view_readback: {len(table)} ports of {args.level} between registers, {len(clock_pins)} clocks")
    if args.spef:
        wrapper_spef(args.spef, args.layout_spef, args.level, joins)


# ---------------------------------------------------------------- Parasitics at the wrapper's level

def wrapper_spef(source, target, level, joins):
    """The level's SPEF as parasitics of the wrapper: every name inside the
    level goes under u_block, and each port net becomes the wrapper's net,
    with the port's node on the pin of the register that drives or captures
    it. joins is {port: (wrapper net, node, *CONN line)}."""
    header = {}
    ports = []
    in_ports = False
    with open(source) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            match = re.match(r"\*(DIVIDER|DELIMITER|BUS_DELIMITER)\s+(\S+)", line)
            if match:
                header[match.group(1)] = match.group(2)
            if line.startswith("*"):
                in_ports = line.startswith("*PORTS")
            elif in_ports and line.strip():
                ports.append(line.split()[0])
    if header.get("DIVIDER") != "/" or header.get("DELIMITER") != ":" or header.get("BUS_DELIMITER") != "[]":
        sys.exit(f"view_readback: {source} is not written with the divider /, delimiter : and bus []")
    unknown = sorted(set(ports) - set(joins))
    if not ports or unknown:
        sys.exit(f"view_readback: {source} has ports that the view does not: {', '.join(unknown[:5]) or 'none at all'}")

    def inside(token):
        """A name of the net section seen from the wrapper."""
        if token.startswith("*") or not token:
            return token
        if token in joins:
            return joins[token][1]
        if ":" in token:
            net, node = token.rsplit(":", 1)
            return f"{joins[net][0]}:{node}" if net in joins else f"u_block/{token}"
        return token

    section = None
    nets = 0
    with open(source) as spef, open(target, "w") as out:
        for number, line in enumerate(spef, 1):
            tokens = line.split()
            keyword = re.match(r"\*([A-Z_]+)\b", line)
            if keyword:
                word = keyword.group(1)
                if word in ("NAME_MAP", "PORTS", "D_NET"):
                    section = word
                elif word not in ("CONN", "CAP", "RES", "END", "P", "I", "C", "L", "D"):
                    section = None
            if line.startswith("*DESIGN "):
                line = '*DESIGN "readback_wrapper"\n'
            elif line.startswith("*PORTS"):
                out.write(line)
                for port in sorted({joins[port][0] for port in ports if joins[port][2].startswith("*P ")}):
                    out.write(f"{port} I\n")
                continue
            elif section == "PORTS":
                if not tokens:
                    out.write(line)
                continue
            elif section == "NAME_MAP" and not keyword and tokens:
                if len(tokens) != 2 or not re.match(r"\*\d+$", tokens[0]):
                    sys.exit(f"view_readback: {source} line {number}: not a name map entry")
                name = joins[tokens[1]][0] if tokens[1] in joins else f"u_block/{tokens[1]}"
                line = f"{tokens[0]} {name}\n"
            elif section == "D_NET" and tokens:
                if tokens[0] == "*D_NET":
                    nets += 1
                    net = tokens[1]
                    tokens[1] = net if net.startswith("*") else joins[net][0] if net in joins else f"u_block/{net}"
                    line = " ".join(tokens) + "\n"
                elif tokens[0] == "*P":
                    if tokens[1] not in joins:
                        sys.exit(f"view_readback: {source} line {number}: port {tokens[1]} is not a port of the view")
                    line = joins[tokens[1]][2] + "\n"
                else:
                    joined = [inside(token) for token in tokens]
                    if joined != tokens:
                        line = " ".join(joined) + "\n"
            out.write(line)
    if not nets:
        sys.exit(f"view_readback: {source} has no nets")
    print(f"view_readback: {nets} nets of {level} written at the wrapper's level, {len(ports)} port nets joined")


# ---------------------------------------------------------------- Comparison

def read_table(path):
    """{port: (direction, period, setup uncertainty, hold uncertainty)} of the wrapper's port table."""
    ports = {}
    for line in Path(path).read_text().splitlines():
        port, direction, _, _, _, period, setup, hold = line.split()
        ports[port] = (direction, float(period), float(setup), float(hold))
    return ports


def read_timing(path, table):
    """{(port, check): time at the port's register, in ps} from a session's
    report, which must hold a setup and a hold time for every port."""
    times = {}
    finished = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("port "):
            _, port, check, value = line.split()
            times[(port, check)] = None if value == "none" else float(value)
        elif line == f"timed {len(table)}":
            finished = True
    expected = {(port, f"{check}_{direction}") for port, (direction, *_) in table.items() for check in ("setup", "hold")}
    if not finished or set(times) != expected:
        print(f"FAIL readback: {path} does not time every port of the table ({len(times)} of {len(expected)})")
        sys.exit(1)
    return times


def view_arc(port, check, time, table):
    """The view's arc behind a time of the view's session: setup or hold of an
    input at the level's clock pin, or clock to output as read (derated)."""
    direction, period, setup, hold = table[port]
    if direction == "output":
        return time
    return period - setup - time if check.startswith("setup") else time - hold


def compare(args):
    label = f"{args.level}/{args.case}" if args.case else args.level
    table = read_table(args.ports)
    view = read_timing(args.view_timing, table)
    layout = read_timing(args.layout_timing, table)
    failures = 0
    worst = {}
    rows = []
    compared = 0
    for key in sorted(set(view) | set(layout)):
        port, check = key
        model, routed = view.get(key), layout.get(key)
        if model is None and routed is None:
            continue
        if model is None or routed is None:
            failures += 1
            side = "the view" if model is None else "the layout"
            rows.append(f"FAIL readback/{label}/{check}/{port}: no path in {side}")
            continue
        compared += 1
        difference = model - routed
        arc = view_arc(port, check, model, table)
        bound = BOUND_PS + BOUND_SHARE * abs(arc)
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, port, arc, bound)
        if abs(difference) > bound:
            failures += 1
            rows.append(f"FAIL readback/{label}/{check}/{port}: arc {arc:.2f} ps in the view, "
                        f"{arc - difference if table[port][0] == 'output' else arc + (difference if check.startswith('setup') else -difference):.2f} ps "
                        f"in the layout, {abs(difference):.2f} ps apart against a bound of {bound:.2f}")
    for row in rows[:100]:
        print(row)
    if len(rows) > 100:
        print(f"    and {len(rows) - 100} more")
    for kind, (difference, port, arc, bound) in sorted(worst.items()):
        print(f"worst {kind}: {difference:+.2f} ps at {port} (arc {arc:.2f} ps, bound {bound:.2f} ps)")
    if failures or not compared:
        print(f"FAIL readback/{label}: {failures} of {compared} port times beyond the bound")
        sys.exit(1)
    print(f"PASS readback/{label}: {compared} port times of the view within the bound of the layout")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("wrapper", help="write the wrapper and its port table")
    command.add_argument("--level", required=True)
    command.add_argument("--view", required=True)
    command.add_argument("--sdc", required=True, help="the level's SDC of the mode, as handed off")
    command.add_argument("--held", nargs="*", default=[], help="inputs held by case analysis")
    command.add_argument("--held-value", type=int, choices=(0, 1), default=0, help="the value they are held at")
    command.add_argument("--verilog", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--constraints", required=True)
    command.add_argument("--spef", help="the level's SPEF, to be written at the wrapper's level")
    command.add_argument("--layout-spef", help="the SPEF of the wrapper with the layout in place")
    command.set_defaults(run=wrapper)

    command = commands.add_parser("compare", help="hold the view's port times to the layout's")
    command.add_argument("--level", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--view-timing", required=True)
    command.add_argument("--layout-timing", required=True)
    command.add_argument("--case", help="corner or mode, named in every result line")
    command.set_defaults(run=compare)

    args = parser.parse_args()
    if args.command == "wrapper" and bool(args.spef) != bool(args.layout_spef):
        parser.error("--spef and --layout-spef go together")
    args.run(args)


if __name__ == "__main__":
    main()
