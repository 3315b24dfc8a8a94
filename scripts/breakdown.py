#!/usr/bin/env python3
"""Power, placed cells and hold buffers of a routed level, by unit and by kind of cell."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from itertools import chain
from pathlib import Path

# Kinds of cell: key, label, power group. The groups are the columns of the
# power tables; None marks what sign-off does not count as placed.
KINDS = [
    ("logic", "synthesis logic", "logic"),
    ("eco", "ECO logic", "logic"),
    ("spares", "spare gates and their tie cells", "logic"),
    ("registers", "registers", "registers"),
    ("clock_gates", "clock gates", "gates"),
    ("gate_copies", "clock gate copies by area", "gates"),
    ("clock_buffers", "clock tree buffers", "clock"),
    ("clock_taps", "clock taps on the spine", "clock"),
    ("clock_align", "buffers before the partitions' clock pins", "clock"),
    ("hold", "hold buffers", "hold"),
    ("placement_repeaters", "repeaters from global placement", "repair"),
    ("repeaters", "repeaters from later repair", "repair"),
    ("tie_copies", "tie cell copies", "repair"),
    ("setup", "setup repair buffers", "repair"),
    ("setup_logic", "logic rebuilt by setup repair", "repair"),
    ("ports", "port buffers", "ports"),
    ("scan_enable", "scan enable buffers", "scan"),
    ("scan_out", "scan output buffers", "scan"),
    ("macros", "key macros", "macros"),
    ("partitions", "partitions", "partitions"),
    ("taps", "taps", "physical"),
    ("row_ends", "row end cells", "physical"),
    ("fillers", "fillers", "physical"),
    ("decaps", "decap cells", "physical"),
]
LABEL = {key: label for key, label, _ in KINDS}
GROUP = {key: group for key, _, group in KINDS}
NOT_PLACED = {"macros", "partitions", "taps", "row_ends", "fillers", "decaps"}
GROUPS = [
    ("clock", "clock tree buffers"),
    ("gates", "clock gates"),
    ("registers", "registers"),
    ("logic", "combinational logic"),
    ("hold", "hold buffers"),
    ("repair", "repair (repeaters and setup repair)"),
    ("ports", "port buffers"),
    ("scan", "scan buffers"),
    ("macros", "key macros, Liberty"),
    ("physical", "taps, row ends, fillers, decap"),
]
# Sign-off's own split of the table, by the groups here
SHARES = {"clock": ("clock", "gates"), "sequential": ("registers",),
          "combinational": ("logic", "hold", "repair", "ports", "scan")}
SHORT = {"clock": "clock", "gates": "gates", "registers": "regs", "logic": "logic", "hold": "hold",
         "repair": "repair", "ports": "ports", "scan": "scan", "macros": "macros", "physical": "phys"}

# Names that layout gives the cells it adds, as this flow's stages make them
LAYOUT_NAMES = [
    (re.compile(r"clkbuf_.+|clkload\d+"), "clock_buffers"),
    (re.compile(r"clock_tap_\w+"), "clock_taps"),
    (re.compile(r"u_partition_\d_clock_align\d*"), "clock_align"),
    (re.compile(r"hold\d+"), "hold"),
    (re.compile(r"(input|output)\d+"), "ports"),
    (re.compile(r"(load_slew|max_length)\d+"), "repeaters"),
    (re.compile(r"rebuffer\d+"), "rebuffer"),
    (re.compile(r"(split|clone)\d+"), "setup"),
    (re.compile(r"remap\d+"), "setup_logic"),
    (re.compile(r"scan_out_buffer_\d+"), "scan_out"),
    (re.compile(r"eco\d+_cell_\d+"), "eco"),
    (re.compile(r"_\d+_"), "logic"),
]
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFERS = re.compile(r"^(BUF|HB|INV)")
SEVERAL = "several units"
NO_UNIT = "no unit"
PHYSICAL = "physical cells"
MW = 1e3

failures = 0


def verdict(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures += 1


def stop(item, detail):
    verdict(item, False, detail)
    sys.exit(1)


def read_table(path, header, item):
    """Rows of a tab-separated file whose first line must be the header."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        stop(item, f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        stop(item, f"{path} does not begin with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            stop(item, f"{path} line {number} has {len(fields)} fields, {len(header)} expected: {line[:80]!r}")
        rows.append((number, fields))
    return rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for index, (cell, width) in enumerate(zip(row, widths)):
            cells.append(str(cell).ljust(width) if index == 0 else str(cell).rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def figure(report, name, item):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        stop(item, f"sign-off's report has no figure {name}")
    return float(value)


def read_report(path, item):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        stop(item, f"cannot read sign-off's report {path}: {error}")


# ---------------------------------------------------------------- Kinds

def def_components(path):
    names = set()
    inside = False
    seen = False
    try:
        with open(path) as text:
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = seen = True
                elif line.startswith("END COMPONENTS"):
                    inside = False
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)\s", line)
                    if match:
                        names.add(match.group(1).replace("\\", ""))
    except OSError as error:
        stop("kinds/placement", f"cannot read {path}: {error.strerror}")
    if not seen:
        stop("kinds/placement", f"{path} has no COMPONENTS section")
    return names


def kind_of(name, master, kind_type, placed_names):
    if kind_type == "BLOCK":
        return "partitions" if master == "score_partition" else "macros"
    if kind_type == "CORE_SPACER" or master.startswith(("FILLER", "DECAP")):
        return "decaps" if master.startswith("DECAP") else "fillers"
    if kind_type == "CORE_WELLTAP" or master.startswith("TAPCELL"):
        if name.startswith("TAP_TAPCELL_ROW"):
            return "taps"
        if name.startswith("PHY_EDGE_ROW"):
            return "row_ends"
        return None
    if master.startswith("ICG"):
        return "clock_gates" if "." in name else "gate_copies"
    if SEQUENTIAL.match(master):
        return "registers"
    # Spare flops stay registers, as sign-off counts them sequential
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("TIE") and not re.fullmatch(r"_\d+_", name):
        return "tie_copies"
    for pattern, kind in LAYOUT_NAMES:
        if pattern.fullmatch(name):
            if kind == "rebuffer":
                return "placement_repeaters" if name in placed_names else "setup"
            return kind
    return None


def kinds(args):
    placed_names = def_components(args.placement_def)
    cells = {}
    for number, (name, master, kind_type, status) in read_table(args.cells, ["instance", "master", "type", "status"],
                                                                  "kinds/cells"):
        if name in cells:
            stop("kinds/cells", f"{args.cells} line {number}: {name} twice")
        cells[name] = (master, kind_type, status)

    # Connections: each instance's output and input nets
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    loads = {}
    drivers = {}
    for number, (net, driver_list, load_list) in read_table(args.nets, ["net", "drivers", "loads"], "kinds/nets"):
        drivers[net] = driver_list.split()
        loads[net] = load_list.split()
        for pin in drivers[net]:
            instance = None if pin.startswith("port:") else pin.rpartition("/")[0]
            if instance is not None:
                if instance not in cells:
                    stop("kinds/nets", f"{args.nets} line {number}: {instance} is no instance")
                outputs[instance].append(net)
        for pin in loads[net]:
            instance = None if pin.startswith("port:") else pin.rpartition("/")[0]
            if instance is not None:
                if instance not in cells:
                    stop("kinds/nets", f"{args.nets} line {number}: {instance} is no instance")
                inputs[instance].append(net)

    kind = {}
    unknown = []
    for name, (master, kind_type, _) in cells.items():
        kind[name] = kind_of(name, master, kind_type, placed_names)
        if kind[name] is None:
            unknown.append(f"{name} ({master})")
    verdict("kinds/names", not unknown,
            f"{len(unknown)} instances of no known kind" + (f", such as {', '.join(unknown[:5])}" if unknown else ""))

    # The scan enable tree: buffers and inverters behind the scan enable port
    front = [net for net, pins in drivers.items() if f"port:{args.scan_enable}" in pins]
    if not front:
        stop("kinds/scan_enable", f"no net is driven by the port {args.scan_enable}")
    seen = set(front)
    while front:
        net = front.pop()
        for pin in loads[net]:
            instance = pin.rpartition("/")[0]
            if pin.startswith("port:") or not BUFFERS.match(cells[instance][0]) or kind[instance] == "partitions":
                continue
            kind[instance] = "scan_enable"
            for out in outputs[instance]:
                if out not in seen:
                    seen.add(out)
                    front.append(out)

    # Units: registers, clock gates and macros are named in the RTL hierarchy,
    # and those outside every unit are the level's own. Gate copies take the
    # unit that begins their name.
    anchor = {}
    for name in cells:
        if kind[name] in ("registers", "clock_gates", "macros", "tie_copies") and "." in name:
            anchor[name] = name.split(".")[0]
        elif kind[name] in ("registers", "clock_gates"):
            anchor[name] = args.level
        elif kind[name] == "partitions":
            anchor[name] = None
    units = sorted({unit for unit in anchor.values() if unit and unit != args.level})
    for name in cells:
        if kind[name] == "gate_copies":
            owner = max((unit for unit in units if name.startswith(unit + "_")), key=len, default=None)
            if owner is None:
                stop("kinds/units", f"the gate copy {name} begins with no unit's name")
            anchor[name] = owner

    # Any other cell belongs to the one unit that its loads reach through
    # unnamed cells, else to the one unit that drives it, else to several or
    # none. Partitions and ports end a search and belong to no unit here.
    def cone(start, nets_of, pins_of):
        memo = {}
        for first in start:
            if first in memo:
                continue
            found = {first: set()}
            stack = [(first, chain.from_iterable(pins_of[net] for net in nets_of[first]))]
            while stack:
                instance, pins = stack[-1]
                for pin in pins:
                    if pin.startswith("port:"):
                        continue
                    other = pin.rpartition("/")[0]
                    if other in anchor:
                        if anchor[other]:
                            found[instance].add(anchor[other])
                    elif other in memo:
                        found[instance] |= memo[other]
                    elif other not in found:
                        found[other] = set()
                        stack.append((other, chain.from_iterable(pins_of[net] for net in nets_of[other])))
                        break
                else:
                    stack.pop()
                    memo[instance] = frozenset(found.pop(instance))
                    if stack:
                        found[stack[-1][0]] |= memo[instance]
        return memo

    loose = [name for name in cells if name not in anchor and kind[name] not in NOT_PLACED]
    fanout = cone(loose, outputs, loads)
    fanin = cone(loose, inputs, drivers)
    unit = dict(anchor)
    for name in loose:
        for reach in (fanout[name], fanin[name]):
            if len(reach) == 1:
                unit[name] = next(iter(reach))
                break
        else:
            unit[name] = SEVERAL if fanout[name] or fanin[name] else NO_UNIT
    for name in cells:
        if kind[name] in ("partitions", "taps", "row_ends", "fillers", "decaps"):
            unit[name] = PHYSICAL if kind[name] != "partitions" else name

    with open(args.out, "w") as table:
        table.write("instance\tmaster\tkind\tunit\tstatus\n")
        for name, (master, _, status) in cells.items():
            table.write(f"{name}\t{master}\t{kind[name] or 'unknown'}\t{unit.get(name, NO_UNIT)}\t{status}\n")
    counts = Counter(kind.values())
    print(f"kinds: {len(cells)} instances of {args.level}: "
          + ", ".join(f"{counts[key]} {LABEL[key]}" for key, _, _ in KINDS if counts[key]))
    return failures


def read_kinds(path):
    rows = read_table(path, ["instance", "master", "kind", "unit", "status"], "kinds")
    cells = {}
    for number, (name, master, kind, unit, status) in rows:
        if kind not in LABEL:
            stop("kinds", f"{path} line {number}: {name} is of no known kind ({kind})")
        cells[name] = (master, kind, unit, status)
    return cells


# ---------------------------------------------------------------- Power

def config_power(path, seen=None):
    """The [power] tables of a sign-off configuration and all it includes."""
    seen = seen or set()
    if path in seen:
        return {}
    seen.add(path)
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop("power/config", f"cannot read {path}: {error}")
    macro_mw = {}
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        macro_mw.update(config_power(name, seen))
    macro_mw.update(data.get("power", {}).get("macro_mw", {}))
    return macro_mw


def power_method(folder):
    script = Path(folder, "power.tcl")
    log = Path(folder, "power.log")
    try:
        text = script.read_text()
        log_text = log.read_text()
    except OSError as error:
        stop("power/method", f"cannot read sign-off's power script or log: {error}")
    method = {}
    for key in ("odb", "spef", "annotate"):
        match = re.search(rf'^set ::so::{key} "([^"]*)"', text, re.M)
        if not match:
            stop("power/method", f"{script} sets no ::so::{key}")
        method[key] = match.group(1)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        stop("power/method", f"{script} sets no ::so::libs")
    method["libs"] = re.findall(r'"([^"]+)"', match.group(1))
    pins = re.search(r"^PINS (\d+)$", log_text, re.M)
    if "SCRIPT FINISHED" not in log_text or not pins:
        stop("power/method", f"{log} does not end its run")
    method["pins"] = int(pins.group(1))
    return method


def accessed_macros(annotate, macros):
    """Macros any of whose pins toggle on the workload, by the activity file."""
    toggling = set()
    pattern = re.compile(r'^set "::so::activity\((.+)\.[^.]+\)" \{(\S+) (\S+)\}$')
    try:
        with open(annotate) as text:
            for line in text:
                match = pattern.match(line)
                if match and float(match.group(2)) > 0:
                    toggling.add(match.group(1).replace("\\", ""))
    except OSError as error:
        stop("power/activity", f"cannot read {annotate}: {error.strerror}")
    return [name for name in macros if name in toggling]


def power(args):
    cells = read_kinds(args.kinds)
    report = read_report(args.report, "power/report")
    method = power_method(args.power_dir)
    macro_mw = config_power(args.config)
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        blocks[name] = figure(read_report(path, "power/block"), "power_mw", "power/block")

    # Sign-off's table, row by row
    table = Path(args.power_dir, "instances.tsv")
    rows = read_table(table, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"], "power/table")
    watts = {}
    for number, (name, cell, *values) in rows:
        try:
            internal, switching, leakage, total = (float(value) for value in values)
        except ValueError:
            stop("power/table", f"{table} line {number}: a power that is no number: {values}")
        if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
            stop("power/table", f"{table} line {number}: a power that is negative or not finite: {values}")
        if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-12):
            stop("power/table", f"{table} line {number}: {name} totals {total}, its parts {internal + switching + leakage}")
        if name in watts:
            stop("power/table", f"{table} line {number}: {name} twice")
        if name not in cells:
            stop("power/table", f"{table} line {number}: {name} is not in the stage's database")
        if cells[name][0] != cell:
            stop("power/table", f"{table} line {number}: {name} is {cell} here and {cells[name][0]} in the database")
        watts[name] = (internal, switching, leakage, total)
    missing = [name for name in cells if name not in watts]
    verdict("power/instances", not missing,
            f"{len(missing)} of the database's {len(cells)} instances are not in {table}"
            + (f", such as {', '.join(missing[:3])}" if missing else ""))

    # What sign-off adds for each macro and each hardened block
    estimates = Counter()
    added = {}
    for name, (master, kind, _, _) in cells.items():
        if kind == "macros" and master in macro_mw:
            added[name] = float(macro_mw[master])
            estimates["macros"] += added[name]
        elif kind == "partitions" and master in blocks:
            added[name] = blocks[master]
            estimates["partitions"] += added[name]
        elif kind in ("macros", "partitions"):
            stop("power/macros", f"{name} ({master}) has neither a power.macro_mw nor a block report")

    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, (master, kind, unit, _) in cells.items():
        parts = watts.get(name, (0.0, 0.0, 0.0, 0.0))
        row = by_kind[kind]
        row[0] += 1
        for index in range(4):
            row[index + 1] += parts[index] * MW
        if kind != "partitions":
            by_unit[unit][GROUP[kind]] += parts[3] * MW
            by_unit[unit]["cells"] += 1

    # Sums against sign-off's figures
    table_mw = [sum(parts[index] for parts in watts.values()) * MW for index in range(4)]
    computed = table_mw[3] + sum(estimates.values())
    stated = figure(report, "power_mw", "power/report")
    tolerance = args.tolerance_mw
    for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        value = figure(report, name, "power/report")
        verdict(f"power/{name}", abs(table_mw[index] - value) <= tolerance,
                f"the table sums to {table_mw[index]:.4f} mW, sign-off states {value:.4f} mW")
    macro_stated = figure(report, "macro_power_mw", "power/report")
    macro_sum = sum(by_kind[kind][4] for kind in ("macros", "partitions") if kind in by_kind) + sum(estimates.values())
    verdict("power/macro_power_mw", abs(macro_sum - macro_stated) <= tolerance,
            f"macros and blocks come to {macro_sum:.4f} mW, sign-off states {macro_stated:.4f} mW")
    shares = {}
    for name, groups in SHARES.items():
        shares[name] = sum(row[4] for kind, row in by_kind.items() if GROUP[kind] in groups)
        value = figure(report, f"{name}_power_mw", "power/report")
        verdict(f"power/{name}_power_mw", abs(shares[name] - value) <= tolerance,
                f"{' + '.join(groups)} come to {shares[name]:.4f} mW, sign-off states {value:.4f} mW")
    verdict("power/total", abs(computed - stated) <= tolerance,
            f"the kinds add up to {computed:.4f} mW, sign-off's power_mw is {stated:.4f} mW")

    macros = [name for name, (_, kind, _, _) in cells.items() if kind == "macros"]
    accessed = accessed_macros(method["annotate"], macros) if macros else []

    out = []
    level = report.get("name", args.level)
    out.append(f"Power of {level} on the workload at TT, from sign-off's run in {args.power_dir}")
    out.append("")
    checks = report.get("checks", {}).get("power", {})
    for item in checks.get("items", []):
        out.append(f"    sign-off power/{item.get('name')}: {item.get('status')}, {item.get('text')}")
    for note in checks.get("notes", []):
        out.append(f"    sign-off note: {note}")
    out.append(f"    database {method['odb']}")
    out.append(f"    parasitics {method['spef']}")
    out.append(f"    activity {method['annotate']} ({method['pins']} pins)")
    out.append(f"    Liberty ({len(method['libs'])} files):")
    out.extend(f"        {lib}" for lib in method["libs"])
    out.append("")

    total_rows = []
    for key, label, _ in KINDS:
        if key not in by_kind:
            continue
        count, internal, switching, leakage, total = by_kind[key]
        total_rows.append([label, f"{count:,}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}",
                           f"{100 * total / stated:.1f}"])
    if estimates["macros"]:
        each = sorted({added[name] for name in macros})
        total_rows.append([f"key macro estimate ({len(macros)} x {'/'.join(f'{value:g}' for value in each)} mW)", "",
                           "", "", "", f"{estimates['macros']:.3f}", f"{100 * estimates['macros'] / stated:.1f}"])
    if estimates["partitions"]:
        each = sorted({value for name, value in added.items() if cells[name][1] == "partitions"})
        count = by_kind["partitions"][0]
        total_rows.append([f"partitions at their own run ({count} x {'/'.join(f'{value:.3f}' for value in each)} mW)",
                           "", "", "", "", f"{estimates['partitions']:.3f}", f"{100 * estimates['partitions'] / stated:.1f}"])
    total_rows.append(["total", f"{len(cells):,}", f"{table_mw[0]:.3f}", f"{table_mw[1]:.3f}", f"{table_mw[2]:.3f}",
                       f"{computed:.3f}", "100.0"])
    out.append("By kind of cell (mW)")
    out.append("")
    out.append(rst_table(["kind", "cells", "internal", "switching", "leakage", "total", "%"], total_rows))
    out.append("")
    out.append(f"sign-off's power_mw {stated:.4f} mW, the kinds {computed:.4f} mW")
    for name, groups in SHARES.items():
        value = figure(report, f"{name}_power_mw", "power/report")
        out.append(f"sign-off's {name}_power_mw {value:.4f} mW, here {' + '.join(groups)} {shares[name]:.4f} mW")
    if macros:
        out.append(f"key macros accessed on the workload (a pin toggles): {len(accessed)} of {len(macros)}")
    out.append("")

    groups = [(group, label) for group, label in GROUPS if any(by_unit[unit][group] for unit in by_unit)]
    order = sorted((unit for unit in by_unit if unit not in (args.level, SEVERAL, NO_UNIT, PHYSICAL)),
                   key=lambda unit: -sum(by_unit[unit][group] for group, _ in GROUPS))
    order += [unit for unit in (args.level, SEVERAL, NO_UNIT, PHYSICAL) if unit in by_unit]
    unit_rows = []
    for unit in order:
        values = by_unit[unit]
        total = sum(values[group] for group, _ in groups)
        label = f"{unit} (own)" if unit == args.level else unit
        unit_rows.append([label, f"{int(values['cells']):,}"] + [f"{values[group]:.3f}" for group, _ in groups]
                         + [f"{total:.3f}"])
    column_sums = [sum(by_unit[unit][group] for unit in by_unit) for group, _ in groups]
    unit_rows.append(["total", f"{sum(int(by_unit[unit]['cells']) for unit in by_unit):,}"]
                     + [f"{value:.3f}" for value in column_sums] + [f"{sum(column_sums):.3f}"])
    out.append("By unit, from sign-off's table (mW); estimates and partitions apart")
    out.append("")
    out.append(rst_table(["unit", "cells"] + [SHORT[group] for group, _ in groups] + ["total"], unit_rows))
    out.append("")
    out.append("Columns: " + ", ".join(f"{SHORT[group]} = {label}" for group, label in groups) + ".")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"power: {level} {computed:.3f} mW by its kinds, sign-off {stated:.3f} mW (report {args.out})")
    return failures


# ---------------------------------------------------------------- Placed cells

def placed(args):
    cells = read_kinds(args.kinds)
    report = read_report(args.report, "placed/report")
    stated = figure(report, "placed_cells", "placed/report")
    synthesized = figure(report, "synth_cells", "placed/report")
    counts = Counter(kind for _, kind, _, _ in cells.values())
    unplaced = [name for name, (_, _, _, status) in cells.items() if status not in ("PLACED", "FIRM", "FIXED", "LOCKED")]
    verdict("placed/status", not unplaced, f"{len(unplaced)} instances are not placed"
            + (f", such as {', '.join(unplaced[:3])}" if unplaced else ""))
    counted = sum(count for kind, count in counts.items() if kind not in NOT_PLACED)
    verdict("placed/total", counted == stated,
            f"the placed kinds add up to {counted:,} cells, sign-off's placed_cells is {int(stated):,}")

    rows = []
    for key, label, _ in KINDS:
        if counts[key] and key not in NOT_PLACED:
            rows.append([label, f"{counts[key]:,}", f"{100 * counts[key] / counted:.1f}"])
    rows.append(["placed cells", f"{counted:,}", "100.0"])
    for key, label, _ in KINDS:
        if counts[key] and key in NOT_PLACED:
            rows.append([f"{label} (not counted)", f"{counts[key]:,}", ""])
    synthesis_kept = counts["logic"] + counts["registers"] + counts["clock_gates"]
    level = report.get("name", args.level)
    out = [f"Placed cells of {level} by kind, from {args.kinds}", "",
           rst_table(["kind", "cells", "% of placed"], rows), "",
           f"sign-off's placed_cells {int(stated):,}, the kinds {counted:,}",
           f"synthesis made {int(synthesized):,} cells (sign-off's synth_cells); {synthesis_kept:,} cells by synthesis's "
           "names stand in the layout"]
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"placed: {level} {counted:,} placed cells by its kinds, sign-off {int(stated):,} (report {args.out})")
    return failures


# ---------------------------------------------------------------- Hold buffers

def hold(args):
    cells = read_kinds(args.kinds)
    edges = [float(edge) for edge in args.bins.split(",")]
    names = ["below 0"] + [f"{low:g} to {high:g}" for low, high in zip(edges, edges[1:])] + [f"above {edges[-1]:g}"]

    def bin_of(slack):
        if slack < edges[0]:
            return 0
        for index, high in enumerate(edges[1:], 1):
            if slack < high:
                return index
        return len(edges)

    # An endpoint takes its worst slack over the modes that check it
    slack = {}
    pairs = None
    class_of = {}
    modes = []
    for entry in args.endpoints:
        mode, _, path = entry.partition("=")
        modes.append(mode)
        these = set()
        for number, (buffer, hold_class, endpoint, value) in read_table(
                path, ["buffer", "class", "endpoint", "slack_ps"], "hold/endpoints"):
            try:
                value = float(value)
            except ValueError:
                stop("hold/endpoints", f"{path} line {number}: the slack of {endpoint} is no number ({value!r})")
            these.add((buffer, endpoint))
            class_of[buffer] = hold_class
            slack.setdefault(endpoint, math.inf)
            if math.isfinite(value) and abs(value) < 1e29:
                slack[endpoint] = min(value, slack[endpoint])
        if pairs is None:
            pairs = these
        elif these != pairs:
            stop("hold/endpoints", f"{path} pairs other buffers and endpoints than {args.endpoints[0]}")
    unchecked = [endpoint for endpoint, value in slack.items() if not math.isfinite(value)]
    verdict("hold/checked", not unchecked, f"{len(unchecked)} served endpoints have no hold check in any mode"
            + (f", such as {', '.join(unchecked[:3])}" if unchecked else ""))
    buffers = {buffer for buffer, _ in pairs}
    listed = {name for name, (_, kind, _, _) in cells.items() if kind == "hold"}
    verdict("hold/buffers", buffers == listed,
            f"{len(buffers)} hold buffers timed, {len(listed)} in the database"
            + (f"; {len(listed - buffers)} not timed" if listed - buffers else "")
            + (f"; {len(buffers - listed)} timed that the database lacks" if buffers - listed else ""))

    # A buffer counts in the bin of the tightest endpoint it serves
    served = defaultdict(list)
    for buffer, endpoint in pairs:
        served[buffer].append(endpoint)
    endpoint_bins = Counter(bin_of(value) for value in slack.values())
    buffer_bins = Counter()
    by_class = defaultdict(Counter)
    for buffer, endpoints in served.items():
        index = bin_of(min(slack[endpoint] for endpoint in endpoints))
        buffer_bins[index] += 1
        by_class[class_of[buffer]][index] += 1

    rows = [[names[index], f"{endpoint_bins[index]:,}", f"{buffer_bins[index]:,}"] for index in range(len(names))]
    rows.append(["total", f"{len(slack):,}", f"{len(served):,}"])
    class_rows = []
    for hold_class in sorted(by_class, key=lambda name: -sum(by_class[name].values())):
        counts = by_class[hold_class]
        class_rows.append([hold_class] + [f"{counts[index]:,}" for index in range(len(names))]
                          + [f"{sum(counts.values()):,}"])
    class_rows.append(["total"] + [f"{buffer_bins[index]:,}" for index in range(len(names))] + [f"{len(served):,}"])
    worst = min(slack.values()) if slack else math.nan
    level = args.level
    out = [f"Hold buffers of {level} by the hold slack at FF of the endpoints they serve, the worst of the modes "
           f"{', '.join(modes)}", "",
           rst_table(["hold slack (ps)", "endpoints", "hold buffers"], rows), "",
           "Hold buffers by endpoint class and slack bin (ps)", "",
           rst_table(["class"] + names + ["total"], class_rows), "",
           f"worst hold slack of a served endpoint {worst:.2f} ps"]
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"hold: {level} {len(served):,} hold buffers before {len(slack):,} endpoints, worst {worst:.2f} ps "
          f"(report {args.out})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("kinds")
    command.add_argument("--level", required=True)
    command.add_argument("--cells", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--placement-def", required=True)
    command.add_argument("--scan-enable", default="scan_en")
    command.add_argument("--out", required=True)
    command.set_defaults(run=kinds)

    command = commands.add_parser("power")
    command.add_argument("--level", required=True)
    command.add_argument("--kinds", required=True)
    command.add_argument("--power-dir", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--block", action="append", default=[])
    command.add_argument("--tolerance-mw", type=float, default=0.0005)
    command.add_argument("--out", required=True)
    command.set_defaults(run=power)

    command = commands.add_parser("placed")
    command.add_argument("--level", required=True)
    command.add_argument("--kinds", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=placed)

    command = commands.add_parser("hold")
    command.add_argument("--level", required=True)
    command.add_argument("--kinds", required=True)
    command.add_argument("--endpoints", action="append", required=True)
    command.add_argument("--bins", default="0,5,10,20,30,40")
    command.add_argument("--out", required=True)
    command.set_defaults(run=hold)

    args = parser.parse_args()
    sys.exit(1 if args.run(args) else 0)


if __name__ == "__main__":
    main()
