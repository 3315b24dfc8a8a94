#!/usr/bin/env python3
"""Liberty headers, README, its release check and manifest of the hand-off folder."""

import argparse
import csv
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path
from typing import NamedTuple

LEVELS = ("score_partition", "selenge_idx")
CORNER_NAMES = {"ss": "SS", "tt": "TT", "ff": "FF"}

# Layout stage whose database each level hands off by default
STAGES = {"score_partition": "9_route", "selenge_idx": "9_threshold"}
VIEW_SCRIPTS = {"score_partition": "flow/partition_views.tcl", "selenge_idx": "flow/top_views.tcl"}

# For each stage that can be handed off: the script that wrote its netlist,
# the stage of its SPEF and the stage of its GDS
STAGE_FILES = {
    "9_route": ("flow/detail_route.tcl", "9_extract", "10_final"),
    "9_threshold": ("flow/threshold_recovery.tcl", "9_extract", "10_final"),
    "11_eco": ("flow/selenge_idx/eco.tcl", "11_extract", "12_final"),
}


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- Liberty header

def liberty_conditions(text):
    found = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", text, re.M)
        if not match:
            fail(f"the view has no {key}")
        found[key] = match.group(1)
    return found


def liberty_header(args, text):
    conditions = liberty_conditions(text)
    corner = CORNER_NAMES[args.corner]
    stage = args.stage or STAGES[args.level]
    lines = [
        f"Timing model of the routed {args.level} ({stage}), for the chip's timing. It is",
        "an extracted model of the layout, not of the RTL: paths that stay inside the",
        "level are not in it, and it holds only when the level is built as handed off.",
        "",
        f"Corner: {corner}, {conditions['nom_voltage']} V and {conditions['nom_temperature']} C, from the",
        f"platform's {corner} cell libraries (and the partition's {corner} view at the top).",
        f"Parasitics: {Path(args.spef).name}, extracted from the routed DEF by flow/extract.tcl",
        "with the platform's only set of extraction rules, as sign-off extracts them.",
        "The key macro fakeram_256x64 has a typical view only, read at every corner",
        "with its cell delays derated 10% early and late; its share of every arc is",
        "an estimate.",
        f"Constraints: {args.sdc} in the mode {args.mode} (scan_en held 0),",
        "without the driving cells of the inputs (SDC_NO_DRIVERS). The shift mode",
        "is not modelled.",
        "Derates: the setup and hold arcs hold the SDC's 5% on cells and wires",
        "already. The clock-to-output arcs hold none, so the reader must derate",
        "this cell's delays 5% early and late, as the level's SDC does.",
        "Arcs: the clock pins' latency (min and max clock_tree_path), setup and hold",
        "of the inputs at the port registers, clock to output of the outputs. Early",
        "clock-to-output times stand in the groups with an sdf_cond.",
        f"Written by make handoff from {Path(args.source).as_posix()}.",
    ]
    return "/*\n" + "".join(f" * {line}".rstrip() + "\n" for line in lines) + " */\n"


def liberty(args):
    text = Path(args.source).read_text()
    if "library (" not in text and "library(" not in text:
        fail(f"{args.source} is no Liberty file")
    for arc in ("max_clock_tree_path", "min_clock_tree_path", "setup_rising", "hold_rising", "rising_edge"):
        if f"timing_type : {arc};" not in text:
            fail(f"{args.source} has no {arc} arc")
    header = liberty_header(args, text)
    lines = text.splitlines(keepends=True)
    # After the writer's own first comment line, ahead of the library group
    at = 1 if lines and lines[0].startswith("/*") else 0
    Path(args.out).write_text("".join(lines[:at]) + header + "".join(lines[at:]))


# ---------------------------------------------------------------- README

README = """Release: {release}
Core clock: core_clk at {period} ns

Hand-off views of Selenge-IDX: the routed score_partition and the routed top
selenge_idx, one folder each, written by make handoff. manifest.csv lists every
file with its level and release, the stage that made it, the commit and its
sha256.

  LEVEL.gds          final GDS (the top's with the partitions merged)
  LEVEL.lef          abstract: size, pins, supply pins, obstructions
  LEVEL_ss.lib       timing model at SS, TT and FF, one corner a session;
  LEVEL_tt.lib       the header of each states what it rests on
  LEVEL_ff.lib
  LEVEL.v            routed netlist
  LEVEL.pg.v         routed netlist with supply connections, for LVS
  LEVEL.spef         parasitics of the signed-off layout (one set of rules)
  LEVEL.func.sdc     constraints of the functional and the scan shift mode,
  LEVEL.shift.sdc    as the level reads them, in plain SDC

{top}

strip_platform.sh removes the withdrawn 256x128 macro from a copy of the ASAP7
platform: run it as strip_platform.sh SOURCE_PLATFORM TARGET_PLATFORM, for
example strip_platform.sh $FLOW_HOME/platforms/asap7 build/platform/asap7.
"""


class Release(NamedTuple):
    name: str
    grade: str
    period: str
    earlier: tuple
    levels: str


# The release that a hand-off is of, by the make's release and the top's
# stage: its grade, its functional core_clk period in ns, the earlier
# releases that its text may name, and what the README says of the levels
RELEASES = {
    ("1.0", "9_threshold"): Release(
        "1.0", "", "1.000", (),
        "The top is release 1.0's routed top (stage 9_threshold)."),
    ("1.0", "11_eco"): Release(
        "1.1", "", "1.000", ("1.0",),
        "The top is release 1.1's: the routed top of release 1.0 after ECO 1, which\n"
        "changed the next state of seven registers in place (stage 11_eco). The\n"
        "partition is release 1.0's, unchanged."),
    ("1.2", "9_threshold"): Release(
        "1.2", "", "1.000", ("1.1",),
        "Both levels are release 1.2's: the partition (stage 9_route) and the top\n"
        "(stage 9_threshold) laid out again with the function of release 1.1."),
    ("1.3", "9_threshold"): Release(
        "1.3", "1.1 GHz", "0.909", ("1.2",),
        "Both levels are release 1.3's, the 1.1 GHz grade: the partition (stage\n"
        "9_route) and the top (stage 9_threshold) of release 1.2 laid out again at\n"
        "a core_clk period of 0.909 ns, with the same function."),
    ("1.4", "11_eco"): Release(
        "1.4", "1.1 GHz", "0.909", ("1.3",),
        "Both levels are release 1.4's, in the 1.1 GHz grade: the partition of the\n"
        "base (stage 9_route), laid out again with spare cells, and the base's\n"
        "routed top after ECO 2 (stage 11_eco), which moved the count snapshot's\n"
        "gate enable onto two spare cells in the metal and via layers alone."),
}


MAKE_RELEASES = sorted({release for release, _ in RELEASES})


def release_of(make_release, top_stage):
    key = (make_release, top_stage or STAGES["selenge_idx"])
    if key not in RELEASES:
        fail(f"no release {make_release} is known with the top's stage {key[1]}")
    return RELEASES[key]


def release_line(release):
    return f"{release.name}, the {release.grade} grade" if release.grade else release.name


def readme(args):
    release = release_of(args.release, args.top_stage)
    Path(args.out).write_text(README.format(release=release_line(release), period=release.period,
                                            top=release.levels))


# ---------------------------------------------------------------- README check

# A README of another release, or one whose release line was left behind,
# must fail: the release line and the core_clk line must state the expected
# release and period, every period in ns must be that one, and every release
# that the text names must be this one or one it states it comes from.
def check_readme(args):
    release = release_of(args.release, args.top_stage)
    path = Path(args.readme)
    if not path.is_file():
        print(f"FAIL readme: {path} is missing, so it was not read")
        sys.exit(1)
    text = path.read_text()
    failures = 0

    def verdict(item, good, passed, failed):
        nonlocal failures
        if good:
            print(f"PASS readme/{item}: {passed}")
        else:
            failures += 1
            print(f"FAIL readme/{item}: {failed}")

    lines = re.findall(r"^Release: (.*)$", text, re.M)
    expected = release_line(release)
    verdict("release", lines == [expected], f"names release {expected}",
            f"release lines {lines or 'none'}, expected exactly one naming {expected}")

    lines = re.findall(r"^Core clock: core_clk at ([0-9.]+) ns$", text, re.M)
    verdict("period", lines == [release.period], f"core_clk at {release.period} ns",
            f"core_clk periods {lines or 'none'}, expected exactly one of {release.period} ns")

    periods = sorted(set(re.findall(r"([0-9]+\.[0-9]+) ns\b", text)) - {release.period})
    verdict("other_periods", not periods, f"no period in ns but {release.period}",
            f"periods of another release: {', '.join(periods)} ns")

    grades = sorted(set(re.findall(r"([0-9.]+ GHz) grade", text)))
    verdict("grade", grades == ([release.grade] if release.grade else []),
            f"the {release.grade} grade" if release.grade else "no grade",
            f"names {', '.join(grades) or 'no'} grade, expected {release.grade or 'none'}")

    allowed = {release.name, *release.earlier}
    named = set(re.findall(r"\brelease ([0-9]+\.[0-9]+)", text, re.I))
    others = sorted(named - allowed)
    verdict("other_releases", not others,
            f"names releases {', '.join(sorted(named))}, all of them {' or '.join(sorted(allowed))}",
            f"names release {', '.join(others)} in the README of release {release.name}")

    if failures:
        print(f"FAIL check_readme: {failures} items failed in {path}")
        sys.exit(1)
    print(f"PASS check_readme: {path} is the README of release {release.name}")


# ---------------------------------------------------------------- Manifest

def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def made_by(level, name, stage=None, flow=None):
    stage = stage or STAGES[level]
    flow = flow or f"build/flow/{level}"
    if stage not in STAGE_FILES:
        fail(f"no hand-off is known for stage {stage}")
    netlist, extract, final = STAGE_FILES[stage]
    routed = "9_route" if extract == "9_extract" else stage
    spef = f"{extract}: flow/extract.tcl on {routed}.def"
    rules = [
        (r"\.gds$", f"{final}: scripts/def_to_gds.py on {stage}.def", f"{flow}/{final}.log"),
        (r"\.lef$", f"views_ss: {VIEW_SCRIPTS[level]} on {stage}", f"{flow}/views/views_ss.log"),
        (r"_(ss|tt|ff)\.lib$", f"views_{{corner}}: {VIEW_SCRIPTS[level]} on {stage}, header by scripts/handoff.py",
         f"{flow}/views/views_{{corner}}.log"),
        (r"\.pg\.v$", f"handoff_netlist: flow/handoff_netlist.tcl on {stage}", f"{flow}/handoff/handoff_netlist.log"),
        (r"\.v$", f"{stage}: {netlist}", f"{flow}/{stage}.log"),
        (r"\.spef$", spef, f"{flow}/{extract}.log"),
        (r"\.(func|shift)\.sdc$", f"sdc_{{mode}}: flow/handoff_sdc.tcl on {stage}", f"{flow}/handoff/sdc_{{mode}}.log"),
    ]
    for pattern, run, log in rules:
        match = re.search(pattern, name)
        if match:
            values = {"corner": match.group(1) if "lib" in pattern else "",
                      "mode": match.group(1) if "sdc" in pattern else ""}
            return run.format(**values), log.format(**values)
    fail(f"no stage makes {level}/{name}")


NOTES = {
    ".spef": "one SPEF a level: the platform has one set of extraction rules",
    ".lib": "timing model of the routed layout; header states its limits",
    ".pg.v": "supply pins connected",
}


def manifest(args):
    folder = Path(args.folder)
    release = release_of(args.release, args.top_stage)
    head = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--tags", "--dirty")
    changes = git("status", "--porcelain", "--untracked-files=normal")
    tree = "clean" if not changes else "modified"
    rows = []
    for path in sorted(folder.rglob("*")):
        if not path.is_file() or path.name == "manifest.csv":
            continue
        relative = path.relative_to(folder).as_posix()
        level = relative.split("/")[0] if "/" in relative else "both"
        if level == "both":
            run, log = ("committed: scripts/strip_platform.sh", "") if path.suffix == ".sh" \
                else ("handoff: scripts/handoff.py", "")
        else:
            if level not in LEVELS:
                fail(f"{relative} is in no level's folder")
            if level == "selenge_idx":
                run, log = made_by(level, path.name, args.top_stage, args.top_dir)
            else:
                run, log = made_by(level, path.name, None, args.partition_dir)
        note = next((text for suffix, text in NOTES.items() if path.name.endswith(suffix)), "")
        built = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        rows.append([relative, level, release.name, release.grade or "none", release.period, run, log,
                     built.strftime("%Y-%m-%dT%H:%M:%SZ"), head, described, tree,
                     hashlib.sha256(path.read_bytes()).hexdigest(), note])
    for level in LEVELS:
        if not any(row[1] == level for row in rows):
            fail(f"no file of {level} in {folder}")
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "level", "release", "grade", "core_clk_ns", "made_by", "log", "made_utc", "commit",
                         "describe", "tree", "sha256", "note"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files of release {release_line(release)} at {described} ({tree} tree) in {args.out}")
    if tree != "clean":
        print("handoff: the working tree has changes, so the files are not those of the commit alone")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("liberty", help="copy a view with its header")
    command.add_argument("--level", choices=LEVELS, required=True)
    command.add_argument("--corner", choices=sorted(CORNER_NAMES), required=True)
    command.add_argument("--source", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--mode", required=True)
    command.add_argument("--stage", help="the stage whose database the view was written from")
    command.add_argument("--out", required=True)
    command.set_defaults(run=liberty)

    command = commands.add_parser("readme", help="write the folder's README")
    command.add_argument("--top-stage", default=STAGES["selenge_idx"], help="the top's handed-off stage")
    command.add_argument("--release", choices=MAKE_RELEASES, required=True, help="the release that the make builds")
    command.add_argument("--out", required=True)
    command.set_defaults(run=readme)

    command = commands.add_parser("check-readme", help="check the release that a README names")
    command.add_argument("--top-stage", default=STAGES["selenge_idx"], help="the top's handed-off stage")
    command.add_argument("--release", choices=MAKE_RELEASES, required=True, help="the release that the make builds")
    command.add_argument("--readme", required=True)
    command.set_defaults(run=check_readme)

    command = commands.add_parser("manifest", help="list every file with its origin and sha256")
    command.add_argument("--folder", required=True)
    command.add_argument("--top-stage", help="the top's handed-off stage, if not the release's")
    command.add_argument("--release", choices=MAKE_RELEASES, required=True, help="the release that the make builds")
    command.add_argument("--top-dir", help="the folder of that stage")
    command.add_argument("--partition-dir", help="the partition's flow folder, if not build/flow/score_partition")
    command.add_argument("--out", required=True)
    command.set_defaults(run=manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
