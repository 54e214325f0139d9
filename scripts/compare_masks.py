#!/usr/bin/env python3
"""Compares two GDS files layer by layer and lists every layer whose shapes
differ, under the kit's layer names, with the count of shapes found in one
file only. Cells are matched by name and compared once each, so the channel
copies, memories and vias are not flattened. A difference inside a cell
counts once for every place of that cell under the top cell, and an
instance found in one file only counts every shape of the cell it places.
A layer named by --held must not differ in any of its datatypes."""

import argparse
import collections
import os
import sys
import xml.etree.ElementTree as tree

import klayout.db as kdb

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")


def fail(lines, message):
    lines.append(f"FAIL {message}")
    lines.append("mask comparison: FAIL")
    return 1


def read_map(path):
    """Layer names of the kit's stream map by GDS layer and datatype, in the
    map's order, and the GDS layer numbers of each name."""
    names = {}
    numbers = collections.defaultdict(set)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("#") or len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
                continue
            name, purposes, number, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
            # text layers are listed as NAME Metal1/PIN
            if name == "NAME":
                name = purposes.split("/")[0]
            names.setdefault((number, datatype), name)
            numbers[name].add(number)
    return names, numbers


def read_properties(path):
    """Names of the kit's layer properties (Activ.drawing) by GDS layer and
    datatype, for the base layers that the stream map leaves out."""
    names = {}
    for properties in tree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = (properties.findtext("source") or "").split("@")[0]
        number, _, datatype = source.partition("/")
        if name and number.isdigit() and datatype.isdigit():
            names.setdefault((int(number), int(datatype)), name)
    return names


def occurrences(layout, top):
    """How often each cell stands under the top cell."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for inst in layout.cell(index).each_inst():
            counts[inst.cell_index] += counts[index] * inst.size()
    return counts


def flat_shapes(layout, index, cache):
    """Shapes of a cell and everything below it, by layer and datatype."""
    if index not in cache:
        cell = layout.cell(index)
        counts = collections.Counter()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] += cell.shapes(layer).size()
        for inst in cell.each_inst():
            for key, count in flat_shapes(layout, inst.cell_index, cache).items():
                counts[key] += count * inst.size()
        cache[index] = +counts
    return cache[index]


def compare(first, second, top_name):
    layouts = []
    for path in (first, second):
        layout = kdb.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        name = top_name or (tops[0] if len(tops) == 1 else None)
        if name is None or not layout.has_cell(name):
            raise ValueError(f"{path}: top cells {' '.join(tops)}, no single top cell{' ' + top_name if top_name else ''}")
        layouts.append((layout, layout.cell(name)))
    (layout_a, top_a), (layout_b, top_b) = layouts
    if top_a.name != top_b.name:
        raise ValueError(f"top cells {top_a.name} and {top_b.name} differ")
    if layout_a.dbu != layout_b.dbu:
        raise ValueError(f"database units {layout_a.dbu} and {layout_b.dbu} differ")

    places = {"a": occurrences(layout_a, top_a), "b": occurrences(layout_b, top_b)}
    caches = {"a": {}, "b": {}}
    sides = {"a": layout_a, "b": layout_b}
    differences = collections.defaultdict(collections.Counter)
    cells = collections.Counter()
    state = {}

    def begin_cell(cell_a, cell_b):
        state["cells"] = {"a": cell_a, "b": cell_b}

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape_only(side):
        def count(*_):
            cell = state["cells"][side]
            times = places[side][cell.cell_index()]
            differences[state["layer"]][side] += times
            cells[cell.name] += times
        return count

    def instance_only(side):
        def count(instance, _):
            cell = state["cells"][side]
            times = places[side][cell.cell_index()] * instance.size()
            for key, shapes in flat_shapes(sides[side], instance.cell_index, caches[side]).items():
                differences[key][side] += shapes * times
                cells[cell.name] += shapes * times
        return count

    diff = kdb.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        for side in ("a", "b"):
            setattr(diff, f"on_{kind}_in_{side}_only", shape_only(side))
    diff.on_instance_in_a_only = instance_only("a")
    diff.on_instance_in_b_only = instance_only("b")
    # events fire in verbose mode only, and not when silent
    flags = kdb.LayoutDiff.Verbose | kdb.LayoutDiff.DontSummarizeMissingLayers | kdb.LayoutDiff.NoLayerNames
    diff.compare(top_a, top_b, flags, 0)
    placed = [sum(1 for count in places[side].values() if count) for side in ("a", "b")]
    return {key: sides for key, sides in differences.items() if sum(sides.values())}, +cells, top_a.name, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="the earlier GDS")
    parser.add_argument("second", help="the later GDS")
    parser.add_argument("--top", help="top cell, by default each file's single top cell")
    parser.add_argument("--held", action="append", default=[], help="a layer name of the map that must not differ")
    parser.add_argument("--map", default=os.path.join(KIT_TECH, "sg13g2.map"), help="the kit's stream layer map")
    parser.add_argument("--properties", default=os.path.join(KIT_TECH, "sg13g2.lyp"),
                        help="the kit's layer properties, which name the layers that the map leaves out")
    parser.add_argument("--out", help="a copy of the list")
    args = parser.parse_args()

    lines = []
    status = run(args, lines)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.exit(status)


def run(args, lines):
    for path in (args.first, args.second, args.map, args.properties):
        if not os.path.isfile(path):
            return fail(lines, f"{path} is missing")
    names, numbers = read_map(args.map)
    base_names = read_properties(args.properties)
    held = {}
    for name in " ".join(args.held).split():
        if name not in numbers:
            return fail(lines, f"held layer {name} is not in {args.map}")
        held[name] = numbers[name]

    try:
        differences, cells, top, (cells_a, cells_b) = compare(args.first, args.second, args.top)
    except (RuntimeError, ValueError) as error:
        return fail(lines, str(error))

    def layer_name(key):
        return names.get(key) or base_names.get(key) or "unnamed"

    lines.append(f"first:  {args.first} ({top}, {cells_a} cells)")
    lines.append(f"second: {args.second} ({top}, {cells_b} cells)")
    lines.append(f"layer names: {args.map}, else {args.properties}")
    lines.append("cells with differences (shapes as drawn, counted flat): "
                 + (", ".join(f"{name} {count}" for name, count in cells.most_common()) or "none"))
    lines.append("")
    # the map's order, from Metal1 up, then the layers that it leaves out
    order = list(names)
    keys = sorted(differences, key=lambda key: (order.index(key) if key in order else len(order), key))
    lines.append(f"{'layer':<16} {'gds':>7} {'only in first':>14} {'only in second':>15}")
    for key in keys:
        lines.append(f"{layer_name(key):<16} {f'{key[0]}/{key[1]}':>7} {differences[key]['a']:>14} {differences[key]['b']:>15}")
    changed = []
    for key in keys:
        if layer_name(key) not in changed:
            changed.append(layer_name(key))
    lines.append("")
    lines.append(f"{len(changed)} {'layer differs' if len(changed) == 1 else 'layers differ'}{': ' + ' '.join(changed) if changed else ''}")

    status = 0
    for name, layer_numbers in held.items():
        for key in [key for key in keys if key[0] in layer_numbers]:
            lines.append(f"FAIL held layer {name} differs at {key[0]}/{key[1]}: "
                         f"{differences[key]['a']} shapes only in first, {differences[key]['b']} only in second")
            status = 1
    if held and status == 0:
        lines.append(f"held layers unchanged: {' '.join(held)}")
    lines.append(f"mask comparison: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    main()
