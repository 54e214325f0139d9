"""Registers that a functional change adds or changes, and their fan-in
cones for the ECO stage on the released database.

Cones run back to flip-flop, clock gate, macro and partition outputs, input
ports and constants, and are compared by structure with leaves matched by
name. Yosys then proves each cone of other structure equal or not, because
ABC restructures the whole flattened netlist after any change.

usage: python3 flow/eco_cones.py --old OLD.v --new NEW.v --liberty LIB
         [--liberty LIB ...] --out DIR [--jobs N]
         [--changed POINT ...] [--named-leaf PATTERN ...]

--changed takes a point as changed whatever the proof says. --named-leaf
keeps the tie cells whose names match out of the constants: they are leaves
matched by name, and those that the old netlist lacks are copied as cells,
loaded or not.
"""
import argparse
import fnmatch
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$")
IDENTIFIER = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)")


def read_liberty_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lines:
            for line in lines:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match and cell:
                    pin = re.sub(r"\[.*$", "", match.group(2))
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Netlist:
    def __init__(self, path, directions, named=()):
        self.directions = directions
        self.named = named
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.alias = {}
        self.read(path)
        self.index()

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        match = CONSTANT.match(expression)
        if match:
            width = int(match.group(1))
            digits = match.group(3)
            value = int(digits, 16 if match.group(2) == "h" else 2) if not re.search("[xXzZ]", digits) else 0
            return [f"const:{(value >> bit) & 1}" for bit in reversed(range(width))]
        if expression.startswith("\\"):
            name = expression[1:].strip()
        else:
            name = expression
        match = re.match(r"^(\S+?)\[(\d+):(\d+)\]$", name)
        if match and not expression.startswith("\\"):
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.widths and not expression.startswith("\\"):
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            match = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*$", statement)
            if match:
                kind, high, low, name = match.groups()
                name = name.lstrip("\\")
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                if kind in ("input", "output"):
                    self.ports[name] = kind
                continue
            match = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if match:
                left = self.bits(match.group(1))
                right = self.bits(match.group(2))
                if len(left) != len(right):
                    raise SystemExit(f"unparsed assignment: {statement[:120]}")
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"unparsed statement: {statement[:120]}")
            master, name, connections = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
            pins = {}
            for connection in split_top(connections):
                pin_match = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
                if not pin_match:
                    raise SystemExit(f"unparsed connection of {name}: {connection[:120]}")
                pins[pin_match.group(1)] = self.bits(pin_match.group(2)) if pin_match.group(2).strip() else []
            self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def direction(self, master, pin):
        if master not in self.directions:
            raise SystemExit(f"no Liberty view of {master}")
        if pin not in self.directions[master]:
            raise SystemExit(f"no pin {pin} on {master}")
        return self.directions[master][pin]

    def index(self):
        self.port_bits = {}
        for name, kind in self.ports.items():
            for bit in self.bits(name):
                self.port_bits[bit] = kind
        self.driver = {}
        self.inputs = {}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    net = self.resolve(net)
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if self.direction(master, pin) == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.inputs.setdefault(name, []).append((pin_bit, net))

    def is_named(self, name):
        return self.cells[name][0].startswith("sg13g2_tie") and any(fnmatch.fnmatchcase(name, pattern) for pattern in self.named)

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return (master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf") or re.match(r"sg13g2_dl[hl]", master)
                or "gcp" in master or not master.startswith("sg13g2_") or master.startswith("sg13g2_tie"))

    def is_register(self, name):
        master = self.cells[name][0]
        return master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf") or "gcp" in master

    def leaf(self, net):
        if net.startswith("const:"):
            return net
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.cells[name][0]
            if self.is_named(name):
                return f"inst:{name}/{pin}"
            if master == "sg13g2_tiehi":
                return "const:1"
            if master == "sg13g2_tielo":
                return "const:0"
            if self.is_leaf_cell(name):
                return f"inst:{name}/{pin}"
            return None
        if self.port_bits.get(net) == "input":
            return f"port:{net}"
        return f"undriven:{net}"

    def sinks(self):
        result = {}
        for name in self.cells:
            if not self.is_leaf_cell(name) or self.cells[name][0].startswith("sg13g2_tie"):
                continue
            for pin, net in self.inputs.get(name, []):
                result[f"{name}/{pin}"] = net
        for bit, kind in self.port_bits.items():
            if kind == "output":
                result[f"port:{bit}"] = self.resolve(bit)
        return result


class Structure:
    """Shared numbering of cone structures across both netlists."""

    def __init__(self):
        self.ids = {}

    def number(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def of(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        leaf = netlist.leaf(net)
        if leaf is not None:
            result = self.number(("leaf", leaf))
        else:
            name, pin = netlist.driver[net]
            master = netlist.cells[name][0]
            inputs = tuple(sorted((input_pin, self.of(netlist, input_net, memo))
                                  for input_pin, input_net in netlist.inputs.get(name, [])))
            result = self.number(("gate", master, pin, inputs))
        memo[net] = result
        return result


def cone(netlist, net, gates, leaves):
    stack = [net]
    while stack:
        net = stack.pop()
        leaf = netlist.leaf(net)
        if leaf is not None:
            leaves[net] = leaf
            continue
        name = netlist.driver[net][0]
        if name in gates:
            continue
        gates.add(name)
        for _, input_net in netlist.inputs.get(name, []):
            stack.append(input_net)


def verilog_name(text):
    return "\\" + text + " "


def cones_module(netlist, module, points, leaf_ports, prefix):
    """One module with an output a point, over the union of their cones."""
    gates = set()
    leaves = {}
    for _, net in points:
        cone(netlist, net, gates, leaves)

    def signal(bit):
        bit = netlist.resolve(bit)
        if bit.startswith("const:"):
            return "1'b" + bit[-1]
        if bit in leaves:
            leaf = leaves[bit]
            if leaf.startswith("const:"):
                return "1'b" + leaf[-1]
            return leaf_ports[leaf]
        return verilog_name(prefix + bit)

    ports = list(leaf_ports.values()) + [f"y{index}" for index in range(len(points))]
    lines = [f"module {module} ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in leaf_ports.values()]
    lines += [f"  output y{index};" for index in range(len(points))]
    wires = set()
    for name in gates:
        for nets in netlist.cells[name][1].values():
            for bit in nets:
                bit = netlist.resolve(bit)
                if bit not in leaves and not bit.startswith("const:"):
                    wires.add(bit)
    lines += [f"  wire {verilog_name(prefix + wire)};" for wire in sorted(wires)]
    for name in sorted(gates):
        master, pins = netlist.cells[name]
        connections = ", ".join(f".{pin}({signal(nets[0])})" for pin, nets in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name(prefix + name)}({connections});")
    for index, (_, net) in enumerate(points):
        lines.append(f"  assign y{index} = {signal(net)};")
    lines.append("endmodule")
    return "\n".join(lines)


def prove_group(points, old, new, liberty, work_dir):
    names = set()
    for _, old_net, new_net in points:
        for netlist, net in ((old, old_net), (new, new_net)):
            leaves = {}
            cone(netlist, net, set(), leaves)
            names.update(leaf for leaf in leaves.values() if not leaf.startswith("const:"))
    leaf_ports = {leaf: f"l{number}" for number, leaf in enumerate(sorted(names))}
    os.makedirs(work_dir, exist_ok=True)
    with open(f"{work_dir}/cones.v", "w") as handle:
        handle.write(cones_module(old, "old_cones", [(p, o) for p, o, _ in points], leaf_ports, "old.") + "\n\n")
        handle.write(cones_module(new, "new_cones", [(p, n) for p, _, n in points], leaf_ports, "new.") + "\n")
    with open(f"{work_dir}/points.txt", "w") as handle:
        for index, (point, _, _) in enumerate(points):
            handle.write(f"y{index} {point}\n")
        for leaf, port in sorted(leaf_ports.items(), key=lambda item: int(item[1][1:])):
            handle.write(f"{port} {leaf}\n")
    script = [f"read_liberty -ignore_miss_func {liberty}", f"read_verilog {work_dir}/cones.v",
              "hierarchy -check", "flatten old_cones new_cones", "opt_clean",
              "equiv_make old_cones new_cones equiv", "equiv_simple equiv",
              f"tee -o {work_dir}/equiv_status.log equiv_status equiv"]
    with open(f"{work_dir}/prove.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = open(f"{work_dir}/prove.log", "w")
    return subprocess.Popen(["yosys", "-q", "-s", f"{work_dir}/prove.ys"], stdout=log, stderr=subprocess.STDOUT)


def prove_verdicts(points, work_dir):
    with open(f"{work_dir}/equiv_status.log") as handle:
        status = handle.read()
    match = re.search(r"Found (\d+) \$equiv cells", status)
    if not match or int(match.group(1)) != len(points):
        raise SystemExit(f"{work_dir}/equiv_status.log does not list {len(points)} equivalence points")
    if "Of those cells" not in status and "Equivalence successfully proven" not in status:
        raise SystemExit(f"no verdict in {work_dir}/equiv_status.log")
    unproven = {int(number) for number in re.findall(r"Unproven \$equiv \S+: \\y(\d+)_gold", status)}
    return {point: "changed" if index in unproven else "equal" for index, (point, _, _) in enumerate(points)}


def prove(points, old, new, liberty, work_dir, jobs):
    """Yosys proves each point's old and new cone equal or not, in groups run
    side by side. Only the leaves and the points share names, so no inner
    signal is assumed equal."""
    groups = [points[index::jobs] for index in range(jobs) if points[index::jobs]]
    runs = [prove_group(group, old, new, liberty, f"{work_dir}/proof_{index}") for index, group in enumerate(groups)]
    result = {}
    for index, (group, run) in enumerate(zip(groups, runs)):
        if run.wait() != 0:
            raise SystemExit(f"yosys proof failed, see {work_dir}/proof_{index}/prove.log")
        result.update(prove_verdicts(group, f"{work_dir}/proof_{index}"))
    return result


def tcl_word(text):
    if re.search(r"[\s{}\[\]\\$\"]", text):
        return "{" + text + "}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--changed", action="append", default=[])
    parser.add_argument("--named-leaf", action="append", default=[])
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    directions = read_liberty_directions(arguments.liberty)
    old = Netlist(arguments.old, directions, arguments.named_leaf)
    new = Netlist(arguments.new, directions, arguments.named_leaf)
    named = sorted(name for name in new.cells if new.is_named(name) and name not in old.cells)
    if arguments.named_leaf and not any(new.is_named(name) for name in new.cells):
        raise SystemExit(f"no tie cell of the new netlist matches {' '.join(arguments.named_leaf)}")
    structure = Structure()
    old_memo, new_memo = {}, {}
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    old_registers = {name for name in old.cells if old.is_register(name)}
    new_registers = {name for name in new.cells if new.is_register(name)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit(f"registers gone from the new netlist: {' '.join(removed[:20])}")
    for name in new.cells:
        if not new.is_register(name) and new.is_leaf_cell(name) and not new.cells[name][0].startswith("sg13g2_tie"):
            if name not in old.cells or old.cells[name][0] != new.cells[name][0]:
                raise SystemExit(f"macro or partition {name} is new or of another master")

    # structure first, then a proof of every point whose structure differs
    candidates = []
    for point, new_net in sorted(new_sinks.items()):
        if point.split("/")[0] in added:
            continue
        if point not in old_sinks:
            raise SystemExit(f"{point} has no counterpart in the old netlist")
        if structure.of(old, old_sinks[point], old_memo) != structure.of(new, new_sinks[point], new_memo):
            candidates.append((point, old_sinks[point], new_net))
    verdicts = prove(candidates, old, new, arguments.liberty[0], arguments.out, arguments.jobs)
    changed = [point for point, verdict in verdicts.items() if verdict == "changed"]
    forced = {}
    for point in arguments.changed:
        if point not in new_sinks:
            raise SystemExit(f"changed point {point} is not a point of the new netlist")
        forced[point] = verdicts.get(point, "same structure")
        if point not in changed:
            changed.append(point)
    for point in changed:
        if point.endswith("/CLK"):
            raise SystemExit(f"the clock of {point} changed, which the ECO does not support")

    # cones to copy: every input of a new register but its clock, and every
    # changed point. reset inputs stop at any net that the old netlist builds
    # the same way, so that a new register joins the reset tree in place
    old_structure = {}
    for net in list(old.driver):
        if old.leaf(net) is None:
            old_structure.setdefault(structure.of(old, net, old_memo), net)
    copies = []
    for name in added:
        for pin, net in new.inputs.get(name, []):
            if pin != "CLK":
                copies.append((f"{name}/{pin}", net, pin == "RESET_B"))
    for point in changed:
        copies.append((point, new_sinks[point], point.endswith("/RESET_B")))

    gates = {}
    leaves = {}
    anchors = {}

    def copy(net, reuse):
        leaf = new.leaf(net)
        if leaf is not None:
            source = leaf[5:].rpartition("/")[0] if leaf.startswith("inst:") else None
            if source in named:
                gates[source] = new.cells[source]
            elif source not in added:
                leaves[net] = leaf
            return
        if reuse:
            twin = old_structure.get(structure.of(new, net, new_memo))
            if twin is not None:
                name, pin = old.driver[twin]
                anchors[net] = f"inst:{name}/{pin}"
                return
        name = new.driver[net][0]
        if name in gates:
            return
        gates[name] = new.cells[name]
        for _, input_net in new.inputs.get(name, []):
            copy(input_net, reuse)

    for point, net, reuse in copies:
        copy(net, reuse)
    for name in named:
        gates.setdefault(name, new.cells[name])
    for net, leaf in leaves.items():
        if leaf.startswith("undriven:"):
            raise SystemExit(f"cone leaf {net} has no driver")

    # the list for the ECO stage, one Tcl list a line
    with open(f"{arguments.out}/cones.txt", "w") as handle:
        for name in added:
            master, pins = new.cells[name]
            clock = new.resolve(pins["CLK"][0])
            reference = sorted(other for other in old_registers
                               if old.cells[other][0].startswith("sg13g2_df") and old.resolve(old.cells[other][1]["CLK"][0]) == clock)
            if not reference:
                raise SystemExit(f"no register of the old netlist shares the clock {clock} of {name}")
            connections = " ".join(f"{pin} {tcl_word(new.resolve(nets[0]))}" for pin, nets in sorted(pins.items()) if pin != "CLK")
            handle.write(f"register {tcl_word(name)} {master} {tcl_word(reference[0])} {{{connections}}}\n")
        for name, (master, pins) in sorted(gates.items()):
            # an output that drives nothing may be left open in the netlist
            connections = " ".join(f"{pin} {tcl_word(new.resolve(nets[0]) if nets else f'{name}.{pin}')}"
                                   for pin, nets in sorted(pins.items()))
            handle.write(f"cell {tcl_word(name)} {master} {{{connections}}}\n")
        for net, leaf in sorted(list(leaves.items()) + list(anchors.items())):
            kind, _, reference = leaf.partition(":")
            if kind == "inst":
                inst, _, pin = reference.rpartition("/")
                handle.write(f"leaf {tcl_word(net)} inst {tcl_word(inst)} {pin}\n")
            else:
                handle.write(f"leaf {tcl_word(net)} {kind} {tcl_word(reference)}\n")
        for point in changed:
            net = new.resolve(new_sinks[point])
            if point.startswith("port:"):
                handle.write(f"sink port {tcl_word(point[5:])} {tcl_word(net)}\n")
            else:
                inst, _, pin = point.rpartition("/")
                handle.write(f"sink inst {tcl_word(inst)} {pin} {tcl_word(net)}\n")

    with open(f"{arguments.out}/cones.rpt", "w") as report:
        report.write(f"old netlist {arguments.old}: {len(old.cells)} cells, {len(old_registers)} registers\n")
        report.write(f"new netlist {arguments.new}: {len(new.cells)} cells, {len(new_registers)} registers\n\n")
        report.write(f"new registers: {len(added)}\n")
        for name in added:
            report.write(f"  {name}\n")
        report.write(f"\npoints of other structure: {len(candidates)}, proved equal: "
                     f"{sum(1 for verdict in verdicts.values() if verdict == 'equal')}, changed: {len(changed)}\n")
        for point in changed:
            if point in forced:
                report.write(f"  changed {point} (taken as changed, proof: {forced[point]})\n")
            else:
                report.write(f"  changed {point}\n")
        report.write(f"\ncone copy: {len(gates)} gates, {len(leaves)} leaves, {len(anchors)} reset nets joined in place\n")
        if arguments.named_leaf:
            loaded = {net for pins in new.inputs.values() for _, net in pins}
            loaded.update(new.resolve(bit) for bit, kind in new.port_bits.items() if kind == "output")
            unloaded = [name for name in named
                        if not any(new.resolve(net) in loaded for nets in new.cells[name][1].values() for net in nets)]
            report.write(f"named tie cells copied: {len(named)}, {len(unloaded)} of them driving nothing\n")
            for name in named:
                report.write(f"  {name} ({new.cells[name][0]}{', drives nothing' if name in unloaded else ''})\n")
    with open(f"{arguments.out}/cones.rpt") as report:
        sys.stdout.write(report.read())


if __name__ == "__main__":
    main()
