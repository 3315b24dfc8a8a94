#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' own layouts merged in."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def lef_macros(lefs):
    names = set()
    for lef in lefs:
        with open(lef) as text:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.MULTILINE))
    return names


def def_masters(def_file):
    """Masters of the DEF's components. The reader only warns of one that no
    LEF has, and then places a flipped instance of it wrongly."""
    masters = set()
    inside = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-":
                    masters.add(fields[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="GDS files of hardened blocks, each with its own cells inside")
    parser.add_argument("--allow-empty", default="", help="glob of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # Routing, vias, pins and labels from the DEF; every cell stays an empty
    # instance to be filled from its GDS, never from its LEF
    lefdef = options.lefdef_config
    # LEF paths would count from the DEF's folder
    lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    unknown = sorted(def_masters(args.def_file) - lef_macros(args.lef))
    if unknown:
        sys.exit(f"def_to_gds: no LEF has {len(unknown)} of the DEF's cells, first {unknown[0]}")

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"def_to_gds: the DEF gave {len(top)} top cells")
    design = top[0].name

    # Each cell file adds the layouts of its cells to the empty cells of the
    # same name
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for cells in args.cells:
        layout.read(cells, merge)

    # A block's GDS holds its own copies of the library cells. Those that the
    # top already has are skipped, so that no cell gets its shapes twice;
    # the block's own cell, still empty, takes the block's layout.
    keep = db.LoadLayoutOptions()
    keep.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for block in args.blocks:
        probe = db.Layout()
        probe.read(block)
        if len(probe.top_cells()) != 1:
            sys.exit(f"def_to_gds: {block} has {len(probe.top_cells())} top cells")
        name = probe.top_cells()[0].name
        target = layout.cell(name)
        if target is None or target.cell_index() not in layout.cell(design).called_cells():
            sys.exit(f"def_to_gds: the DEF has no instance of block {name}")
        if not target.is_empty():
            sys.exit(f"def_to_gds: block {name} already has a layout before {block}")
        layout.read(block, keep)
        if layout.cell(name).is_empty():
            sys.exit(f"def_to_gds: block {name} took no layout from {block}")
        print(f"def_to_gds: block {name} from {block}")

    # Cells of the libraries that the design does not use
    used = {design} | {layout.cell(index).name for index in layout.cell(design).called_cells()}
    for cell in list(layout.each_cell()):
        if cell.name not in used:
            cell.delete()

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.name != design and cell.is_empty() and cell.child_instances() == 0)
    missing = [name for name in empty
               if not (args.allow_empty and fnmatch.fnmatch(name, args.allow_empty))]
    if missing:
        sys.exit("def_to_gds: no layout for " + ", ".join(missing))
    for name in empty:
        print(f"def_to_gds: {name} has no layout and is kept as an empty cell")

    if len(layout.top_cells()) != 1:
        names = ", ".join(cell.name for cell in layout.top_cells())
        sys.exit(f"def_to_gds: more than one top cell after the merge: {names}")

    # Zero time stamps, so that one DEF always streams to the same bytes and a
    # rebuilt block still matches the GDS that its sign-off run judged
    save = technology.save_layout_options
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"def_to_gds: wrote {args.output}, top cell {design}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
