#!/usr/bin/env python3
"""Holds the routed partition and top to the targets that sign-off does not measure."""

import argparse
import re
import sys
from pathlib import Path

SLVT_MOST = 28.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.10
# The floorplan sizes the core for exactly 54% and rounds its width up to a
# whole site and its height up to a whole row, which takes at most 0.16
# points off at the partition's outline
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.2
FLOORPLAN_ITEMS = ("cell_area_um2", "macro_area_um2", "core_width_um", "core_height_um")
CHANNEL_MOST = 12.0
PARTITION_SIGNAL_TOP = 6
TOP_SIGNAL_TOP = 7
SUPPLY_ONLY_LAYERS = (8, 9)
WITHDRAWN_MACRO = "fakeram_256x128"
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PIN_SIDES = {
    "west_": "west",
    "core_clk": "west",
    "core_rst_n": "west",
    "scan_": "west",
    "east_": "east",
    "ahb_": "north",
    "fabric_clk": "north",
}

failures = 0


def verdict(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures += 1


# ---------------------------------------------------------------- DEF reading

def statements(lines):
    """Joins a section's lines into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        yield " ".join(text)


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.sections = {}
        section = None
        with open(path) as handle:
            for line in handle:
                word = line.split(None, 1)[0] if line.strip() else ""
                if section:
                    if word == "END" and line.split()[1:2] == [section]:
                        section = None
                    else:
                        self.sections[section].append(line)
                    continue
                if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                    section = word
                    self.sections[section] = []
                elif word == "UNITS":
                    self.units = int(line.split()[3])
                elif word == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif word == "ROW":
                    self.rows.append(line.split())
        for needed in ("COMPONENTS", "PINS", "NETS"):
            if needed not in self.sections:
                raise SystemExit(f"FAIL def_read: {path} has no {needed} section")
        if self.units is None or self.die is None or not self.rows:
            raise SystemExit(f"FAIL def_read: {path} lacks its units, die area or rows")

    def um(self, value):
        return value / self.units

    def components(self):
        for statement in statements(self.sections["COMPONENTS"]):
            fields = statement.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            yield fields[1], fields[2], place

    def core(self):
        xs, ys, tops = [], [], []
        heights = sorted({int(row[4]) for row in self.rows})
        height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
        for row in self.rows:
            x, y = int(row[3]), int(row[4])
            count, step = int(row[7]), int(row[11])
            xs += [x, x + count * step]
            ys.append(y)
            tops.append(y + height)
        return min(xs), min(ys), max(xs), max(tops)


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def via_metals(tech_lef, design):
    """Highest metal of every via the layout can name: the technology's and the DEF's own."""
    vias = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["VIA"]:
                name = fields[1]
                vias[name] = 0
            elif name and fields[:1] == ["END"]:
                name = None
            elif name and fields[:1] == ["LAYER"] and metal(fields[1]):
                vias[name] = max(vias[name], metal(fields[1]))
    for statement in statements(design.sections.get("VIAS", [])):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        layers = [metal(layer) for layer in re.findall(r"(?:LAYERS|RECT|POLYGON) (\w+)", statement)]
        layers += [metal(layer) for layer in re.findall(r"LAYERS \w+ \w+ (\w+)", statement)]
        layers = [number for number in layers if number]
        if not layers:
            raise SystemExit(f"FAIL def_read: via {fields[1]} of {design.path} names no metal")
        vias[fields[1]] = max(layers)
    return vias


WIRE_STARTS = ("ROUTED", "NEW", "FIXED", "COVER")
AFTER_POINT = ("(", "+", ";", "RECT", "MASK", "VIRTUAL", "NEW")


def net_metals(design, section, vias):
    """Yields each net's name, use and the set of metals its wires and vias take."""
    for statement in statements(design.sections.get(section, [])):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        use = re.search(r"\+ USE (\w+)", statement)
        metals = set()
        for previous, field in zip(fields, fields[1:]):
            if previous in WIRE_STARTS and metal(field):
                metals.add(metal(field))
            elif previous == ")" and field not in AFTER_POINT:
                if field not in vias:
                    raise SystemExit(f"FAIL def_read: {design.path} net {fields[1]} names {field}, no known via")
                metals.add(vias[field])
        yield fields[1], use.group(1) if use else "SIGNAL", metals


# ---------------------------------------------------------------- Items

def slvt_share(level, design, netlist):
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = {"R": 0, "L": 0, "SL": 0}
    for _, master, _ in design.components():
        vt = CELL_VT.search(master)
        if vt:
            (physical if PHYSICAL_CELLS.match(master) else counts)[vt.group(1)] += 1
    listed = {"R": 0, "L": 0, "SL": 0}
    cell_line = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = cell_line.match(line)
            if match and not PHYSICAL_CELLS.match(match.group(1)):
                listed[match.group(2)] += 1
    cells = sum(counts.values())
    if cells == 0 or counts != listed:
        verdict(f"slvt_share/{level}", False,
                f"DEF and netlist disagree or hold no cells (DEF {counts}, netlist {listed})")
        return
    share = 100.0 * counts["SL"] / cells
    verdict(f"slvt_share/{level}", share <= SLVT_MOST,
            f"{counts['SL']} of {cells} logic cells are SLVT, {share:.1f}% (at most {SLVT_MOST:.0f}%); "
            f"LVT {counts['L']}, RVT {counts['R']}; with fill, decap and taps "
            f"{100.0 * (counts['SL'] + physical['SL']) / (cells + sum(physical.values())):.1f}%")


def master_sizes(lefs):
    sizes = {}
    name = None
    for lef in lefs:
        with open(lef) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif name and fields[:1] == ["SIZE"]:
                    sizes[name] = float(fields[1]) * float(fields[3])
                elif name and fields[:2] == ["END", name]:
                    name = None
    return sizes


def partition_outline(partition, sizes):
    """Judges the die's aspect and returns the placed area without and with
    fill and decap, and the core's area."""
    width = partition.um(partition.die[2] - partition.die[0])
    height = partition.um(partition.die[3] - partition.die[1])
    aspect = height / width
    x0, y0, x1, y1 = partition.core()
    core_area = partition.um(x1 - x0) * partition.um(y1 - y0)
    used, filler, missing = 0.0, 0.0, set()
    for _, master, _ in partition.components():
        if master not in sizes:
            missing.add(master)
        elif master.startswith(("FILLER", "DECAP")):
            filler += sizes[master]
        else:
            used += sizes[master]
    if missing:
        verdict("partition_outline", False, f"no LEF size for {', '.join(sorted(missing)[:4])}")
        return None
    verdict("partition_outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
            f"die {width:.3f} x {height:.3f} um, height over width {aspect:.3f} (1.3 within 10%)")
    return used, filler, core_area


def floorplan_report(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 2:
                    raise ValueError
                values[fields[0]] = float(fields[1])
            except ValueError:
                return None, f"{path} line {number} is not a name and a number: {line.strip()}"
    missing = [name for name in FLOORPLAN_ITEMS if name not in values]
    if missing:
        return None, f"{path} lacks {', '.join(missing)}"
    return values, ""


def partition_utilization(partition, report_path, placed):
    """Starting utilization as the floorplan sized it from the synthesized
    netlist, judged; the placed one after routing, printed."""
    item = "partition_utilization"
    if not Path(report_path).is_file():
        verdict(item, False, f"no floorplan report {report_path}")
        return
    values, problem = floorplan_report(report_path)
    if values is None:
        verdict(item, False, problem)
        return
    width, height = values["core_width_um"], values["core_height_um"]
    x0, y0, x1, y1 = partition.core()
    if abs(width - partition.um(x1 - x0)) > 0.001 or abs(height - partition.um(y1 - y0)) > 0.001:
        verdict(item, False, f"the floorplan report's core of {width:.3f} x {height:.3f} um is not the "
                f"routed partition's {partition.um(x1 - x0):.3f} x {partition.um(y1 - y0):.3f} um")
        return
    cells, macros = values["cell_area_um2"], values["macro_area_um2"]
    starting = 100.0 * (cells + macros) / (width * height)
    used, filler, core_area = placed
    verdict(item, abs(starting - UTILIZATION) <= UTILIZATION_TOLERANCE,
            f"starting {starting:.2f}% ({cells:.1f} um2 of cells and {macros:.1f} um2 of macros of the "
            f"synthesized netlist over the {width:.3f} x {height:.3f} um core; {UTILIZATION:.0f}% within "
            f"{UTILIZATION_TOLERANCE} points); placed {100.0 * used / core_area:.1f}% after routing "
            f"(cells, taps and macros), {100.0 * (used + filler) / core_area:.1f}% with fill and decap")


def partition_boxes(top, partition):
    width = partition.die[2] - partition.die[0]
    height = partition.die[3] - partition.die[1]
    boxes = {}
    for name, master, place in top.components():
        if master != "score_partition":
            continue
        if not place:
            raise SystemExit(f"FAIL def_read: {name} is not placed")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        dx, dy = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes[name] = (x, y, x + dx, y + dy)
    return boxes


def channels(top, partition):
    boxes = partition_boxes(top, partition)
    if len(boxes) != 8:
        verdict("channels", False, f"{len(boxes)} score_partition instances, 8 expected")
        return
    rows = {}
    for name, box in boxes.items():
        rows.setdefault(box[1], []).append((box, name))
    if len(rows) != 2 or any(len(row) != 4 for row in rows.values()):
        verdict("channels", False, f"partitions are not in two rows of four: rows at {sorted(rows)}")
        return
    south, north = (sorted(rows[y]) for y in sorted(rows))
    for label, row in (("north", north), ("south", south)):
        gaps = [top.um(right[0][0] - left[0][2]) for left, right in zip(row, row[1:])]
        verdict(f"channels/columns_{label}", all(0 < gap <= CHANNEL_MOST + 1e-6 for gap in gaps),
                "between " + ", ".join(f"{left[1]} and {right[1]} {gap:.3f} um"
                                       for (left, right), gap in zip(zip(row, row[1:]), gaps))
                + f" (at most {CHANNEL_MOST:.0f} um)")
    spine = top.um(min(box[1] for box, _ in north) - max(box[3] for box, _ in south))
    verdict("channels/spine", 0 < spine <= CHANNEL_MOST + 1e-6,
            f"{spine:.3f} um between the rows (at most {CHANNEL_MOST:.0f} um, planned 12 um)")
    core = top.core()
    outer_north = top.um(core[3] - max(box[3] for box, _ in north))
    outer_south = top.um(min(box[1] for box, _ in south) - core[1])
    verdict("channels/outer", 0 < outer_north <= CHANNEL_MOST + 1e-6 and 0 < outer_south <= CHANNEL_MOST + 1e-6,
            f"north {outer_north:.3f} um, south {outer_south:.3f} um from the core edge (at most "
            f"{CHANNEL_MOST:.0f} um)")


def pin_sides(top):
    x0, y0, x1, y1 = top.die
    wrong, judged = [], 0
    sides_seen = {}
    for statement in statements(top.sections["PINS"]):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-" or "+ SPECIAL" in statement:
            continue
        name = fields[1].replace("\\", "")
        wanted = next((side for prefix, side in PIN_SIDES.items() if name.startswith(prefix)), None)
        if wanted is None:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            wrong.append(f"{name} unplaced")
            continue
        x, y = int(place.group(1)), int(place.group(2))
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distance, key=distance.get)
        judged += 1
        sides_seen.setdefault(wanted, set()).add(side)
        if side != wanted:
            wrong.append(f"{name} on the {side} edge")
    verdict("pin_sides", judged > 0 and not wrong,
            f"{judged} signal pins judged" + (f", {len(wrong)} wrong: {', '.join(wrong[:4])}" if wrong else
                                              ": west_*, clock, reset and scan west, east_* east, ahb_* and "
                                              "fabric_clk north"))


def layers(level, design, tech_lef, signal_top):
    vias = via_metals(tech_lef, design)
    highest, above = 0, []
    for name, use, metals in net_metals(design, "NETS", vias):
        if metals:
            highest = max(highest, max(metals))
        if metals and max(metals) > signal_top:
            above.append(f"{name} M{max(metals)}")
    verdict(f"signal_layers/{level}", 0 < highest <= signal_top,
            f"signal wires reach M{highest} (at most M{signal_top})"
            + (f", {len(above)} nets above: {', '.join(above[:4])}" if above else ""))
    return vias


def supply_only(level, design, vias):
    on_layers, others = set(), []
    for name, use, metals in net_metals(design, "SPECIALNETS", vias):
        reached = metals & set(SUPPLY_ONLY_LAYERS)
        if not reached:
            continue
        if use in ("POWER", "GROUND"):
            on_layers.add(name)
        else:
            others.append(f"{name} ({use})")
    verdict(f"supply_only_layers/{level}", bool(on_layers) and not others,
            f"M8 and M9 carry {', '.join(sorted(on_layers)) or 'nothing'}"
            + (f", and also {', '.join(others[:4])}" if others else ", supply only"))


def withdrawn_macro(stage_dirs):
    found, read = [], 0
    for folder in stage_dirs:
        files = sorted(Path(folder).glob("*.v")) + sorted(Path(folder).glob("*.def"))
        if not any(path.suffix == ".v" for path in files) or not any(path.suffix == ".def" for path in files):
            verdict("withdrawn_macro", False, f"{folder} holds no netlist or no DEF to read")
            return
        for path in files:
            read += 1
            with open(path, "rb") as handle:
                tail = b""
                for block in iter(lambda: handle.read(1 << 24), b""):
                    if WITHDRAWN_MACRO.encode() in tail + block:
                        found.append(str(path))
                        break
                    tail = block[-len(WITHDRAWN_MACRO):]
    verdict("withdrawn_macro", not found,
            f"{WITHDRAWN_MACRO} in {', '.join(found)}" if found else
            f"no {WITHDRAWN_MACRO} in {read} netlists and DEFs of both levels")


def hold_buffers(level, layout, most):
    """The job's bound on the hold buffers that repair left in a routed level."""
    count = sum(1 for name, _, _ in layout.components() if name.startswith("hold"))
    verdict(f"hold_buffers/{level}", count <= most, f"{count} hold buffers (at most {most})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-floorplan", required=True, help="floorplan stage's utilization report")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--stage-dirs", nargs="+", required=True)
    parser.add_argument("--hold-buffers-most", type=int, help="bound on each level's hold buffers")
    args = parser.parse_args()

    partition = Def(args.partition_def)
    top = Def(args.top_def)

    slvt_share("score_partition", partition, args.partition_netlist)
    slvt_share("selenge_idx", top, args.top_netlist)
    placed = partition_outline(partition, master_sizes(args.lefs))
    if placed:
        partition_utilization(partition, args.partition_floorplan, placed)
    else:
        verdict("partition_utilization", False, "the placed partition could not be measured")
    channels(top, partition)
    pin_sides(top)
    layers("score_partition", partition, args.tech_lef, PARTITION_SIGNAL_TOP)
    top_vias = layers("selenge_idx", top, args.tech_lef, TOP_SIGNAL_TOP)
    supply_only("selenge_idx", top, top_vias)
    withdrawn_macro(args.stage_dirs)
    if args.hold_buffers_most is not None:
        hold_buffers("score_partition", partition, args.hold_buffers_most)
        hold_buffers("selenge_idx", top, args.hold_buffers_most)

    print(f"{'FAIL' if failures else 'PASS'} check_targets: {failures} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
