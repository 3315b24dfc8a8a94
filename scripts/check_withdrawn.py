#!/usr/bin/env python3
"""No name of a 256x128 macro in the sources, the hand-off, the layouts or the platform copy."""

import argparse
import gzip
import re
import sys
from pathlib import Path

WITHDRAWN = re.compile(r"[A-Za-z0-9_$]*256x128[A-Za-z0-9_$]*", re.I)
LEVEL_FILES = (".gds", ".lef", ".v", ".pg.v", ".spef", ".func.sdc", ".shift.sdc", "_ss.lib", "_tt.lib", "_ff.lib")
GDS_SUFFIXES = (".gds", ".gds.gz", ".gds2", ".oas")

failures = 0


def report(item, found, count):
    global failures
    if found:
        failures += 1
        print(f"FAIL withdrawn/{item}: {len(found)} names of a 256x128 macro in {count} files")
        for line in found[:10]:
            print(f"    {line}")
    else:
        print(f"PASS withdrawn/{item}: {count} files, no 256x128 name")


def missing(item, path):
    global failures
    failures += 1
    print(f"FAIL withdrawn/{item}: {path} is missing, so it was not read")


def gds_cells(path):
    try:
        import klayout.db as db
    except ImportError:
        print("FAIL withdrawn: the klayout module is missing, so no GDS can be read")
        sys.exit(1)
    layout = db.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.each_cell()]


def text_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        yield from stream


def scan(path):
    """Each withdrawn name in the file, as 'file:line: name' or 'file: cell name'."""
    if path.name.lower().endswith(GDS_SUFFIXES):
        return [f"{path}: cell {name}" for name in gds_cells(path) if WITHDRAWN.search(name)]
    found = []
    data = gzip.open(path).read() if path.suffix == ".gz" else path.read_bytes()
    if b"\0" in data[:8192]:
        # Other binary files carry no names of their own
        return found
    if b"256x128" not in data.lower():
        return found
    for number, line in enumerate(text_lines(path), 1):
        for match in WITHDRAWN.finditer(line):
            found.append(f"{path}:{number}: {match.group(0)}")
    return found


def scan_files(item, paths):
    found = []
    count = 0
    for path in paths:
        if not path.is_file():
            missing(item, path)
            continue
        found.extend(scan(path))
        count += 1
    report(item, found, count)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="*", default=[], help="RTL of both levels")
    parser.add_argument("--handoff", nargs="*", default=[], help="hand-off folders, one a level")
    parser.add_argument("--defs", nargs="*", default=[], help="routed DEFs")
    parser.add_argument("--platform", help="the platform copy")
    args = parser.parse_args()

    if args.sources:
        scan_files("sources", [Path(name) for name in args.sources])

    for folder in map(Path, args.handoff):
        level = folder.name
        expected = [folder / f"{level}{suffix}" for suffix in LEVEL_FILES]
        extra = sorted(path for path in folder.glob("*") if path.is_file() and path not in expected)
        scan_files(f"handoff/{level}", expected + extra)

    if args.defs:
        scan_files("def", [Path(name) for name in args.defs])

    if args.platform:
        platform = Path(args.platform)
        if not (platform / "MACROS").is_file():
            missing("platform", platform / "MACROS")
        else:
            files = sorted(path for path in platform.rglob("*") if path.is_file())
            scan_files("platform", files)
            gds = [path for path in files if path.name.lower().endswith(GDS_SUFFIXES)]
            if not gds:
                missing("platform", platform / "gds")

    if not (args.sources or args.handoff or args.defs or args.platform):
        print("FAIL withdrawn: nothing was given to read")
        sys.exit(1)
    if failures:
        print(f"FAIL check_withdrawn: {failures} items failed")
        sys.exit(1)
    print("PASS check_withdrawn: no 256x128 macro is named anywhere")


if __name__ == "__main__":
    main()
