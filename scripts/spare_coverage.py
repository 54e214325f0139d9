"""Spare groups of a final database: their count, each kind's count, and the
largest distance from a standard cell to the nearest complete group.

Run by openroad -python. The distance to a group is measured, as x plus y,
from the cell's centre to the centre of the group's farthest member, so a
cell within the limit has every kind of the group within it.
"""
import argparse
import re
import sys

import numpy as np
import odb

GROUP = {"sdfrbpq_1": 2, "nand2_1": 2, "nor2_1": 2, "inv_1": 2, "a21oi_1": 1, "o21ai_1": 1, "mux2_1": 1,
         "xor2_1": 1, "buf_4": 1, "tielo": 4, "tiehi": 1}
NAME = re.compile(r"spare_(g\d+)_(.+)_(\d+)$")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--limit", type=float, default=200.0)
parser.add_argument("--list", help="write the spare list (group, kind, instance, origin in um)")
parser.add_argument("--beyond", help="write the cells beyond the limit (instance, centre in um, distance, nearest group)")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
chip = database.getChip()
if chip is None:
    sys.exit(f"FAIL {arguments.db}: no design")
block = chip.getBlock()
unit = block.getDbUnitsPerMicron()

groups = {}
cells = []
cell_names = []
failures = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    centre = ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)
    name = inst.getName()
    if name.startswith("spare_"):
        match = NAME.match(name)
        kind = master.getName().removeprefix("sg13g2_")
        if not match or match.group(2) != kind:
            failures.append(f"spare {name} ({master.getName()}) does not follow the naming of a group")
            continue
        origin = inst.getLocation()
        groups.setdefault(match.group(1), []).append((kind, name, centre, origin[0] / unit, origin[1] / unit))
        continue
    if master.isBlock() or master.getName().startswith("sg13g2_fill") or "tap" in master.getName():
        continue
    cells.append(centre)
    cell_names.append(name)

kind_counts = {kind: 0 for kind in GROUP}
complete = []
for group, members in sorted(groups.items()):
    counts = {}
    for kind, *_ in members:
        counts[kind] = counts.get(kind, 0) + 1
        kind_counts[kind] = kind_counts.get(kind, 0) + 1
    if counts != GROUP:
        missing = {kind: GROUP[kind] - counts.get(kind, 0) for kind in GROUP if counts.get(kind, 0) != GROUP[kind]}
        failures.append(f"incomplete group {group}: {', '.join(f'{kind} {number:+d}' for kind, number in sorted(missing.items()))} "
                        f"against a complete group")
        continue
    complete.append((group, np.array([member[2] for member in members])))

print(f"{arguments.db}: {len(groups)} groups, {len(complete)} complete, {sum(len(m) for m in groups.values())} spare cells, "
      f"{len(cells)} standard cells to cover")
for kind in GROUP:
    print(f"  {kind:10s} {kind_counts[kind]:5d}")

if arguments.list:
    with open(arguments.list, "w") as handle:
        for group, members in sorted(groups.items()):
            for kind, name, centre, x, y in sorted(members, key=lambda member: member[1]):
                handle.write(f"{group} {kind} {name} {x:.2f} {y:.2f}\n")

# a group's farthest member from a point is the largest of its four corner sums
worst = None
if not cells:
    failures.append("no standard cell to cover")
elif not complete:
    failures.append("no complete spare group")
else:
    points = np.array(cells)
    signs = np.array([[1, 1], [1, -1], [-1, 1], [-1, -1]], float)
    lows = np.array([(members @ signs.T).min(axis=0) for _, members in complete])
    sums = points @ signs.T
    distances = np.full(len(points), np.inf)
    nearest = np.zeros(len(points), int)
    for index, low in enumerate(lows):
        distance = (sums - low).max(axis=1)
        closer = distance < distances
        distances[closer] = distance[closer]
        nearest[closer] = index
    worst = int(distances.argmax())
    over = int((distances > arguments.limit).sum())
    print(f"largest distance to the nearest complete group's farthest member: {distances[worst]:.1f} um, "
          f"from the cell at {points[worst][0]:.1f} {points[worst][1]:.1f} to {complete[nearest[worst]][0]}")
    print(f"cells beyond {arguments.limit:.0f} um: {over}")
    if arguments.beyond:
        with open(arguments.beyond, "w") as handle:
            for index in np.argsort(-distances, kind="stable")[:over]:
                handle.write(f"{cell_names[index]} {points[index][0]:.2f} {points[index][1]:.2f} "
                             f"{distances[index]:.1f} {complete[nearest[index]][0]}\n")
    if over:
        failures.append(f"{over} cells beyond {arguments.limit:.0f} um of a complete group, at most {distances[worst]:.1f} um")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print("spare coverage: FAIL")
    sys.exit(1)
print("spare coverage: PASS")
