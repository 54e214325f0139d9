import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--spares", required=True, help="spare list: group, kind, instance, origin in um")
parser.add_argument("--beyond", help="cells beyond the coverage limit, as scripts/spare_coverage.py writes them")
parser.add_argument("--used", help="spares used and nets joined by a metal fix, one a line: 'cell NAME' or 'net NAME'")
parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# layer: fill, frame, frame width in pixels, dither (0 solid, 1 hollow).
# the last is drawn on top
STYLE = {
    "row": (0xf0f0f0, 0xf0f0f0, 0, 0),
    "cell": (0xb8b8b8, 0xb8b8b8, 0, 0),
    "block": (0xd8e4f0, 0x607890, 1, 0),
    "spare": (0x0050ff, 0x0050ff, 1, 0),
    "group": (0x0050ff, 0x0050ff, 2, 1),
    "beyond": (0xff0000, 0xa00000, 1, 0),
    "used": (0x00c000, 0x006000, 2, 0),
    "wire": (0xff00ff, 0xff00ff, 1, 0),
}

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
chip = database.getChip()
if chip is None:
    sys.exit(f"FAIL {arguments.db}: no design")
block = chip.getBlock()
unit = block.getDbUnitsPerMicron()

layout = kdb.Layout()
layout.dbu = 1 / unit
top = layout.create_cell(block.getName())
layers = {name: layout.layer(number, 0, name) for number, name in enumerate(STYLE)}


def box_of(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# rows and cells, blocks with their names
rows = kdb.Region([box_of(row.getBBox()) for row in block.getRows()])
if rows.is_empty():
    sys.exit(f"FAIL {arguments.db}: no rows")
top.shapes(layers["row"]).insert(rows.merged())
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        outline = inst.getBBox()
        top.shapes(layers["block"]).insert(box_of(outline))
        name = kdb.Text(inst.getName(), (outline.xMin() + outline.xMax()) // 2, (outline.yMin() + outline.yMax()) // 2)
        name.halign = kdb.HAlign.HAlignCenter
        name.valign = kdb.VAlign.VAlignCenter
        top.shapes(layers["block"]).insert(name)
    elif not master.getName().startswith("sg13g2_fill") and not inst.getName().startswith("spare_"):
        top.shapes(layers["cell"]).insert(box_of(inst.getBBox()))

# the picture covers the rows with a margin
area = rows.bbox().enlarged(int(20 * unit))
scale = area.width() / unit / arguments.width


def square(x, y, pixels):
    half = int(pixels * scale * unit / 2)
    return kdb.Box(int(x * unit) - half, int(y * unit) - half, int(x * unit) + half, int(y * unit) + half)


# spare groups from the list, each member found in the database
groups = {}
with open(arguments.spares) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"FAIL {arguments.spares}:{number}: not 'group kind instance x y': {line.strip()}")
        inst = block.findInst(fields[2])
        if inst is None:
            sys.exit(f"FAIL {arguments.spares}:{number}: {fields[2]} is not in {arguments.db}")
        groups.setdefault(fields[0], []).append(box_of(inst.getBBox()))
listed = sum(len(members) for members in groups.values())
held = sum(1 for inst in block.getInsts() if inst.getName().startswith("spare_"))
if listed == 0 or listed != held:
    sys.exit(f"FAIL {arguments.spares} lists {listed} spare cells, {arguments.db} holds {held}")
for members in groups.values():
    region = kdb.Region(members)
    top.shapes(layers["spare"]).insert(region)
    top.shapes(layers["group"]).insert(region.bbox().enlarged(int(2 * scale * unit)))

# cells beyond the limit, each as a square of 5 pixels
beyond = 0
if arguments.beyond:
    with open(arguments.beyond) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"FAIL {arguments.beyond}:{number}: not 'instance x y distance group': {line.strip()}")
            top.shapes(layers["beyond"]).insert(square(float(fields[1]), float(fields[2]), 5))
            beyond += 1

# spares used and the wires of the nets they join
used_cells = 0
used_nets = 0
if arguments.used:
    with open(arguments.used) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("cell", "net"):
                sys.exit(f"FAIL {arguments.used}:{number}: not 'cell NAME' or 'net NAME': {line.strip()}")
            if fields[0] == "cell":
                inst = block.findInst(fields[1])
                if inst is None:
                    sys.exit(f"FAIL {arguments.used}:{number}: no instance {fields[1]}")
                cell = inst.getBBox()
                top.shapes(layers["used"]).insert(square((cell.xMin() + cell.xMax()) / 2 / unit,
                                                         (cell.yMin() + cell.yMax()) / 2 / unit, 9))
                used_cells += 1
                continue
            net = block.findNet(fields[1])
            if net is None or net.getWire() is None:
                sys.exit(f"FAIL {arguments.used}:{number}: no routed net {fields[1]}")
            # wires at least two pixels wide
            wires = kdb.Region()
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    if not shape.shape.isVia():
                        wires.insert(box_of(shape.shape.getBox()))
            top.shapes(layers["wire"]).insert(wires.sized(int(scale * unit)))
            used_nets += 1

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#304060")
view.show_layout(layout, False)
view.clear_layers()
for number, (name, (fill, frame, width, dither)) in enumerate(STYLE.items()):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = round(arguments.width * area.height() / area.width())
view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, kdb.DBox(area.to_dtype(layout.dbu)), False)
print(f"{arguments.out}: {len(groups)} groups, {beyond} cells beyond the limit, "
      f"{used_cells} spares used, {used_nets} nets marked, {arguments.width} x {height} pixels")
