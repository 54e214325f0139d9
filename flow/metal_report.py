"""Figures of the metal-only release against its start, run by openroad
-python: cells added, removed, moved and resized, the nets whose wires
changed, each spare's dont_touch, and the timing of both databases."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_wires  # noqa: E402


def cells(block):
    table = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        table[inst.getName()] = (master, *inst.getLocation(), inst.getOrient())
    return table


def wires(block):
    table = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        table[net.getName()] = [metal_wires.shape_key(shape) for shape in metal_wires.wire_shapes(net)]
    return table


def timing_line(path):
    with open(path) as lines:
        for line in lines:
            if line.startswith("timing "):
                fields = line.split()
                return fields[4], fields[6]
    sys.exit(f"{path} holds no timing line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    _, start = metal_wires.read_db(arguments.start)
    _, final = metal_wires.read_db(arguments.final)
    before = cells(start)
    after = cells(final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1:] != after[name][1:])
    start_wires = wires(start)
    final_wires = wires(final)
    rerouted = sorted(name for name in final_wires if start_wires.get(name) != final_wires[name])

    with open(arguments.out, "w") as out:
        print(f"figures of {arguments.final} against {arguments.start}", file=out)
        for figure, items in (("cells_added", added), ("cells_removed", removed), ("cells_resized", resized), ("cells_moved", moved)):
            print(f"{figure:24s} {len(items):6d}", file=out)
        new = [name for name in rerouted if name not in start_wires]
        print(f"{'nets_rerouted':24s} {len(rerouted):6d}  ({len(rerouted) - len(new)} of the start's nets, {len(new)} new)", file=out)
        for name in rerouted:
            print(f"  {name}", file=out)

        # every spare stays dont_touch, the used ones set again after the change
        print("", file=out)
        print("spares and dont_touch in the final database", file=out)
        spares = [inst for inst in final.getInsts() if inst.getName().startswith("spare_")]
        used = []
        free = 0
        held = 0
        for inst in spares:
            joined = any(iterm.getNet() is not None and not iterm.getNet().getName().startswith("spare_")
                         for iterm in inst.getITerms() if iterm.isInputSignal() or iterm.isOutputSignal())
            if joined:
                used.append(inst)
            else:
                free += 1
            held += inst.isDoNotTouch()
        flops = sum(1 for inst in spares if "sdfrbpq" in inst.getMaster().getName())
        print(f"  spare cells {len(spares)}, dont_touch {held}, not dont_touch {len(spares) - held} "
              f"(the {flops} spare flip-flops are never dont_touch, since the tree builder stops on them)", file=out)
        print(f"  used {len(used)}, still free with every input on its group's tie nets {free}", file=out)
        for inst in used:
            pins = ", ".join(f"{iterm.getMTerm().getName()} {iterm.getNet().getName()}" for iterm in inst.getITerms()
                             if iterm.getNet() is not None and iterm.getMTerm().getSigType() == "SIGNAL")
            x, y = inst.getLocation()
            scale = final.getDbUnitsPerMicron()
            print(f"  {inst.getName()} {inst.getMaster().getName()} at {x / scale:.2f} {y / scale:.2f}, "
                  f"dont_touch {int(inst.isDoNotTouch())}: {pins}", file=out)
        wrong = [inst.getName() for inst in spares if not inst.isDoNotTouch() and "sdfrbpq" not in inst.getMaster().getName()]

        print("", file=out)
        print("timing, ns (worst slack, one mode and corner a session)", file=out)
        print(f"{'mode':6s} {'corner':5s} {'setup':>9s} {'':>9s} {'hold':>9s} {'':>9s}", file=out)
        print(f"{'':6s} {'':5s} {'before':>9s} {'after':>9s} {'before':>9s} {'after':>9s}", file=out)
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                setup_before, hold_before = timing_line(f"{arguments.build}/eco_start_timing_{mode}_{corner}.rpt")
                setup_after, hold_after = timing_line(f"{arguments.build}/eco_timing_{mode}_{corner}.rpt")
                print(f"{mode:6s} {corner:5s} {setup_before:>9s} {setup_after:>9s} {hold_before:>9s} {hold_after:>9s}", file=out)

        print("", file=out)
        print("stages", file=out)
        for stage in ("1_synth", "eco_cones/eco_cones", "2_metal_edit", "2_metal_nets", "3_metal_hold", "3_metal_scratch", "3_metal_route", "6_final"):
            with open(f"{arguments.build}/{stage}.time") as handle:
                seconds = handle.read().split()[0]
            print(f"  {os.path.basename(stage):16s} {seconds:>5s} s", file=out)
        with open(f"{arguments.build}/3_metal_scratch.log") as handle:
            passes = re.findall(r"Number of violations = (\d+)", handle.read())
        print(f"  scratch routing: {len(passes)} detailed route passes, violations {' '.join(passes)}", file=out)

        for title, items in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            if items:
                print("", file=out)
                print(f"cells {title}", file=out)
                for name in items:
                    print(f"  {name}", file=out)
    with open(arguments.out) as handle:
        print(handle.read(), end="")
    if wrong:
        sys.exit(f"{len(wrong)} spare gates are not dont_touch: {' '.join(wrong[:10])}")


if __name__ == "__main__":
    main()
