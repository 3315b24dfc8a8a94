#!/usr/bin/env python3
"""Plant the withdrawn macro's name in a scratch copy of the hand-off: a GDS cell and a netlist instance."""

import sys
from pathlib import Path

import klayout.db as db

scratch = Path(sys.argv[1])

# The key macro's cell of the partition's GDS takes the withdrawn name
gds = scratch / "score_partition" / "score_partition.gds"
layout = db.Layout()
layout.read(str(gds))
cell = layout.cell("fakeram_256x64")
if cell is None:
    sys.exit("plant_withdrawn: the partition's GDS has no fakeram_256x64 cell")
cell.name = "fakeram_256x128"
gds.unlink()
layout.write(str(gds))

# One partition instance of the top's supply netlist becomes the withdrawn macro
netlist = scratch / "selenge_idx" / "selenge_idx.pg.v"
text = netlist.read_text()
if " score_partition u_partition_0 " not in text:
    sys.exit("plant_withdrawn: the top's netlist has no u_partition_0")
netlist.unlink()
netlist.write_text(text.replace(" score_partition u_partition_0 ", " fakeram_256x128 u_partition_0 ", 1))
print(f"plant_withdrawn: {gds} and {netlist} name fakeram_256x128")
