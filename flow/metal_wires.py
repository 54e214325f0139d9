"""Wires of a metal-only change, run by openroad -python.

report: layers, length and vias of nets, and how far they run beside the
reset and scan enable trees. With --check, a net of the --nets list that
uses a held layer or runs beside the trees fails the report, since it must
keep its wire; one named by --net is only listed.
hold: every net but the changed ones becomes a special net with its shapes
as special wires, so that the router of a scratch session keeps them; the
reset and scan enable trees' wires are widened there to keep new wires off
the tracks beside them.
splice: the changed nets' routing of the scratch session is copied into the
edited database, and must then read in DEF exactly as the scratch session
wrote it.
"""
import argparse
import collections
import os
import re
import sys

import odb

# a wire this close to a tree wire on its layer couples to it (one track),
# and a net that runs beside the trees for longer keeps its wire
NEIGHBOUR_UM = 0.6
BESIDE_LIMIT_UM = 5.0

# long held tree wires are widened sideways by one track in the
# scratch session, so that no new wire takes the track beside them; their
# ends and short pieces stay as drawn, or pins beside them become unreachable
KEEP_CLEAR_UM = 0.48
KEEP_CLEAR_FROM_UM = 10.0
KEEP_CLEAR_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")


def read_db(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_names(path):
    with open(path) as lines:
        return [line.strip() for line in lines if line.strip()]


def wire_shapes(net):
    wire = net.getWire()
    shapes = []
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            point = path_shape.point
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, point.getX(), point.getY(), shape))
            else:
                shapes.append(("wire", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def tree_nets(block):
    """The clk_core port net, and the nets that reach a flip-flop's RESET_B
    or SCE pin through buffers only."""
    nets = {block.findBTerm("clk_core").getNet().getName()}
    work = []
    for inst in block.getInsts():
        for pin in ("RESET_B", "SCE"):
            iterm = inst.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                work.append(iterm.getNet())
    while work:
        net = work.pop()
        if net.getName() in nets or net.getSigType() != "SIGNAL":
            continue
        if any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_tie") for iterm in net.getITerms()):
            continue
        nets.add(net.getName())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isOutputSignal() and (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_")):
                source = iterm.getInst().findITerm("A").getNet()
                if source is not None:
                    work.append(source)
    return nets


def report(arguments):
    db, block = read_db(arguments.db)
    scale = block.getDbUnitsPerMicron()
    reach = int(NEIGHBOUR_UM * scale)
    trees = tree_nets(block)
    grid = collections.defaultdict(list)
    bucket = 20 * scale
    for name in trees:
        for kind, layer, x1, y1, x2, *rest in wire_shapes(block.findNet(name)):
            if kind != "wire":
                continue
            y2 = rest[0]
            for bx in range(x1 // bucket, x2 // bucket + 1):
                for by in range(y1 // bucket, y2 // bucket + 1):
                    grid[(layer.getName(), bx, by)].append((x1, y1, x2, y2, name))
    names = arguments.net + (read_names(arguments.nets) if arguments.nets else [])
    held_layers = set(arguments.held_layer)
    out = open(arguments.out, "w") if arguments.out else sys.stdout
    print(f"{'net':44s} {'length um':>9s}  layers and vias; um beside the reset and scan enable trees and the clk_core port net", file=out)
    keep = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            print(f"{name:44s} {'new':>9s}", file=out)
            continue
        lengths = collections.Counter()
        vias = collections.Counter()
        beside = collections.Counter()
        for kind, layer, x1, y1, *rest in wire_shapes(net):
            if kind == "via":
                vias[layer.getName()] += 1
                continue
            x2, y2 = rest
            lengths[layer.getName()] += max(x2 - x1, y2 - y1) / scale
            seen = set()
            for bx in range(x1 // bucket, x2 // bucket + 1):
                for by in range(y1 // bucket, y2 // bucket + 1):
                    for tx1, ty1, tx2, ty2, tree in grid.get((layer.getName(), bx, by), []):
                        if (tx1, ty1, tx2, ty2) in seen or tree == name:
                            continue
                        seen.add((tx1, ty1, tx2, ty2))
                        gap_x = max(tx1 - x2, x1 - tx2)
                        gap_y = max(ty1 - y2, y1 - ty2)
                        if gap_y > 0 and gap_y <= reach and gap_x < 0:
                            beside[tree] += (min(x2, tx2) - max(x1, tx1)) / scale
                        elif gap_x > 0 and gap_x <= reach and gap_y < 0:
                            beside[tree] += (min(y2, ty2) - max(y1, ty1)) / scale
        layers = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
        cuts = " ".join(f"{via} x{count}" for via, count in sorted(vias.items()))
        near = ", ".join(f"{tree} {length:.1f}" for tree, length in beside.most_common())
        total = sum(lengths.values())
        print(f"{name:44s} {total:9.1f}  {layers}; {cuts}; beside trees: {near or 'none'}", file=out)
        used = set(lengths) | {cut_layer(block, via) for via in vias}
        if arguments.check and name not in arguments.net and (used & held_layers or sum(beside.values()) >= BESIDE_LIMIT_UM):
            keep.append(name)
    for name in keep:
        print(f"{name} uses a held layer or runs beside the trees, so it must keep its wire", file=out)
    if out is not sys.stdout:
        out.close()
    if keep:
        sys.exit(f"{len(keep)} changed nets must keep their wires: {' '.join(keep)}")


def cut_layer(block, name):
    via = block.getDb().getTech().findVia(name) or block.findVia(name)
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    return name


def hold(arguments):
    db = odb.dbDatabase.create()
    for lef in arguments.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), arguments.defin)
    block = db.getChip().getBlock()
    changed = set(read_names(arguments.nets))
    trees = tree_nets(block)
    clear = int(KEEP_CLEAR_UM * block.getDbUnitsPerMicron())
    long_wire = int(KEEP_CLEAR_FROM_UM * block.getDbUnitsPerMicron())
    held = 0
    widened = 0
    for net in block.getNets():
        if net.getName() in changed or net.isSpecial() or net.getWire() is None:
            continue
        shapes = wire_shapes(net)
        net.setSpecial()
        swire = odb.dbSWire.create(net, "ROUTED")
        for kind, item, x1, y1, *rest in shapes:
            if kind == "via":
                odb.dbSBox.create(swire, item, x1, y1, "NONE")
            else:
                x2, y2 = rest
                direction = odb.dbSBox.HORIZONTAL if x2 - x1 >= y2 - y1 else odb.dbSBox.VERTICAL
                if net.getName() in trees and item.getName() in KEEP_CLEAR_LAYERS and max(x2 - x1, y2 - y1) >= long_wire:
                    if direction == odb.dbSBox.HORIZONTAL:
                        y1, y2 = y1 - clear, y2 + clear
                    else:
                        x1, x2 = x1 - clear, x2 + clear
                    widened += 1
                odb.dbSBox.create(swire, item, x1, y1, x2, y2, "NONE", direction)
        odb.dbWire.destroy(net.getWire())
        held += 1
    odb.write_def(block, arguments.out)
    print(f"{held} nets held as special wires, {widened} wires of the reset and scan enable trees widened, {len(changed)} nets left to route")


def def_routing(path, names):
    """Each named net's routing statements in a DEF, as written."""
    routing = {}
    current = None
    in_nets = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                current = name if name in names else None
                if current:
                    routing[current] = []
            if current and ("ROUTED" in text or text.startswith("NEW ")):
                routing[current].append(text.replace("+ ROUTED ", "NEW ").rstrip(" ;"))
            if text.endswith(";"):
                current = None
    return routing


def patches(statements):
    """The patch rectangles of a net's routing, in order."""
    found = []
    for statement in statements:
        match = re.match(r"NEW (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement)
        if match:
            found.append((match.group(1), *map(int, match.groups()[1:])))
    return found


def splice(arguments):
    db, block = read_db(arguments.db)
    scratch_db, scratch = read_db(arguments.routed)
    tech = db.getTech()
    copied = 0
    names = read_names(arguments.nets)
    routed_text = def_routing(arguments.routed_def, set(names))
    for name in names:
        source = scratch.findNet(name)
        target = block.findNet(name)
        if target.getWire() is not None:
            sys.exit(f"{name} still has its old wire")
        if source.getWire() is None:
            if len(source.getITerms()) + len(source.getBTerms()) > 1:
                sys.exit(f"{name} was not routed")
            continue
        wire = odb.dbWire.create(target)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        decoder = odb.dbWireDecoder()
        decoder.begin(source.getWire())
        junctions = {}
        layer = None
        rectangles = patches(routed_text.get(name, []))
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            if code == odb.dbWireDecoder.PATH:
                layer = tech.findLayer(decoder.getLayer().getName())
                encoder.newPath(layer, decoder.getWireType())
            elif code == odb.dbWireDecoder.JUNCTION:
                layer = tech.findLayer(decoder.getLayer().getName())
                encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
            elif code == odb.dbWireDecoder.SHORT:
                layer = tech.findLayer(decoder.getLayer().getName())
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
            elif code == odb.dbWireDecoder.VWIRE:
                layer = tech.findLayer(decoder.getLayer().getName())
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
            elif code == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                last = (x, y)
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            elif code == odb.dbWireDecoder.POINT_EXT:
                x, y, extension = decoder.getPoint_ext()
                last = (x, y)
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
            elif code == odb.dbWireDecoder.TECH_VIA:
                junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
            elif code == odb.dbWireDecoder.VIA:
                via = block.findVia(decoder.getVia().getName())
                if via is None:
                    via = odb.dbVia.copy(block, decoder.getVia())
                junctions[decoder.getJunctionId()] = encoder.addVia(via)
            elif code == odb.dbWireDecoder.RECT:
                # the decoder gives python no patch, so it is taken from the
                # scratch session's DEF, where patches come in the same order
                if not rectangles:
                    sys.exit(f"{name}: more patches in the wire than in the scratch DEF")
                patch_layer, x, y, *deltas = rectangles.pop(0)
                if (patch_layer, x, y) != (layer.getName(), *last):
                    sys.exit(f"{name}: the scratch DEF's patch at {x} {y} on {patch_layer} is out of order")
                encoder.addRect(*deltas)
            elif code == odb.dbWireDecoder.ITERM:
                iterm = decoder.getITerm()
                instance = block.findInst(iterm.getInst().getName())
                encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
            elif code == odb.dbWireDecoder.BTERM:
                encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
            elif code == odb.dbWireDecoder.RULE:
                sys.exit(f"{name}: a non-default rule in the scratch routing")
        encoder.end()
        if rectangles:
            sys.exit(f"{name}: {len(rectangles)} patches of the scratch DEF not copied")
        copied += 1

    # the spliced nets must read exactly as the scratch session wrote them
    odb.write_def(block, arguments.out + ".def")
    spliced_text = def_routing(arguments.out + ".def", set(names))
    for name in names:
        if spliced_text.get(name, []) != routed_text.get(name, []):
            sys.exit(f"{name}: the spliced routing differs from the scratch session's")
    os.remove(arguments.out + ".def")
    odb.write_db(db, arguments.out)
    print(f"{copied} nets spliced, their DEF routing equal to the scratch session's statement for statement")


def shape_key(shape):
    kind, item, *coordinates = shape
    if kind == "via":
        return (kind, item.getName(), *coordinates[:2])
    return (kind, item.getName(), *coordinates)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("report")
    command.add_argument("--db", required=True)
    command.add_argument("--nets")
    command.add_argument("--net", action="append", default=[])
    command.add_argument("--out")
    command.add_argument("--check", action="store_true")
    command.add_argument("--held-layer", action="append", default=[])
    command = commands.add_parser("hold")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--defin", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--db", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--routed-def", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"report": report, "hold": hold, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
