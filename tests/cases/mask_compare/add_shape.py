"""Writes a copy of a GDS with one 2 x 2 um box added at the centre of a cell."""
import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--layer", required=True, help="GDS layer and datatype, such as 67/0")
parser.add_argument("--cell", help="by default the top cell")
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.gds)
cell = layout.cell(arguments.cell) if arguments.cell else layout.top_cell()
number, datatype = (int(field) for field in arguments.layer.split("/"))
centre = cell.bbox().center()
half = int(1.0 / layout.dbu)
cell.shapes(layout.layer(number, datatype)).insert(kdb.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(arguments.out)
print(f"{arguments.out}: one box on {number}/{datatype} at ({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f}) in {cell.name}")
