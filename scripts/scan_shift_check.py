#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIB = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_DIR = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram"
CLOCK_GATES = os.path.join(ROOT, "tests/models/sg13g2_clock_gates.v")
WALKING_ONE = 2


def fail(message):
    print(f"FAIL {message}")
    print("scan shift check: FAIL")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with status {result.returncode}, see {log}")


# scan pins of each scan cell, plain flip-flops, and cells that only buffer or invert
def read_liberty(path):
    text = open(path).read()
    scan_cells = {}
    buffers = {}
    plain_flops = set()
    for match in re.finditer(r"\n  cell \(\"?(\w+)\"?\) \{", text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        test = body.find("test_cell")
        if test >= 0:
            pins = {}
            for pin, attributes in re.findall(r"pin \((\w+)\) \{([^{}]*)\}", body[test:]):
                kind = re.search(r"signal_type : \"?(\w+)", attributes)
                if kind:
                    pins[kind.group(1)] = pin
            scan_cells[name] = pins
            continue
        if re.search(r"\n\s*ff \(", body):
            plain_flops.add(name)
            continue
        outputs = re.findall(r"pin \((\w+)\) \{\s*direction : \"?output\"?;\s*function : \"([^\"]*)\"", body)
        inputs = re.findall(r"pin \((\w+)\) \{[^{}]*?direction : \"?input\"?;", body)
        if len(outputs) == 1 and len(inputs) == 1:
            output, function = outputs[0]
            function = function.replace(" ", "").replace("(", "").replace(")", "")
            if function == inputs[0]:
                buffers[name] = (inputs[0], output, 0)
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                buffers[name] = (inputs[0], output, 1)
    return scan_cells, buffers, plain_flops


# clock pin of each flip-flop, and the tie cells
def read_spare_pins(path):
    text = open(path).read()
    clock_pins = {}
    ties = set()
    for match in re.finditer(r"\n  cell \(\"?(\w+)\"?\) \{", text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        clocked = re.search(r"\n\s*ff \([^{}]*\{[^{}]*clocked_on : \"!?(\w+)\"", body)
        if clocked:
            clock_pins[name] = clocked.group(1)
            continue
        functions = re.findall(r"direction : \"?output\"?;[^{}]*?function : \"([01])\"", body)
        if functions and not re.search(r"direction : \"?input\"?;", body):
            ties.add(name)
    return clock_pins, ties


def is_spare(name):
    return name.rsplit(".", 1)[-1].startswith("spare_")


# spare flip-flops stand outside every chain, each clock pin on a tie cell
def check_spares(module, top, clock_pins, ties, on_chain):
    drivers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers.setdefault(bit, []).append((cell_name, cell["type"]))
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers.setdefault(bit, []).append((f"port {name}", None))
    counts = {}
    tied = 0
    problems = []
    for cell_name, cell in sorted(module["cells"].items()):
        if not is_spare(cell_name) or cell["type"] not in clock_pins:
            continue
        scope = cell_name.rsplit(".", 1)[0] if "." in cell_name else top
        counts[scope] = counts.get(scope, 0) + 1
        if cell_name in on_chain:
            problems.append(f"spare flip-flop {cell_name} is on a scan chain")
        pin = clock_pins[cell["type"]]
        bits = cell["connections"].get(pin, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            problems.append(f"spare flip-flop {cell_name}: clock pin {pin} is on no net")
            continue
        found = drivers.get(bits[0], [])
        if len(found) != 1 or found[0][1] not in ties:
            named = ", ".join(name + (f" ({kind})" if kind else "") for name, kind in found[:3])
            problems.append(f"spare flip-flop {cell_name}: clock pin {pin} is driven by {named or 'nothing'}, not by a tie cell")
            continue
        tied += 1
    return counts, tied, problems


def trace_chains(module, scan_cells, buffers, spares=frozenset()):
    sinks = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "input":
                for bit in bits:
                    sinks.setdefault(bit, []).append((cell_name, pin))
    outputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                outputs.setdefault(bit, []).append(f"{name}[{index}]")
    cells = module["cells"]

    # endpoints one net reaches through buffers and inverters
    def reach(bit):
        found = []
        frontier = [(bit, 0)]
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for port in outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for cell_name, pin in sinks.get(net, []):
                kind = cells[cell_name]["type"]
                if kind in buffers and pin == buffers[kind][0]:
                    frontier += [(out, inverted ^ buffers[kind][2]) for out in cells[cell_name]["connections"][buffers[kind][1]]]
                elif kind in scan_cells and pin == scan_cells[kind].get("test_scan_in"):
                    found.append(("flop", cell_name, inverted))
        return found

    chains = []
    problems = []
    on_chain = set()
    for index, bit in enumerate(module["ports"]["scan_in"]["bits"]):
        start = f"scan_in[{index}]"
        flops = []
        inverted = 0
        end = None
        net = bit
        while True:
            found = reach(net)
            if len(found) != 1:
                where = f"after {flops[-1]}" if flops else f"at {start}"
                problems.append(f"chain {start}: {'no' if not found else len(found)} successors {where}"
                                + ("" if not found else f" ({', '.join(item[1] for item in found[:4])})"))
                break
            kind, name, parity = found[0]
            inverted ^= parity
            if kind == "port":
                end = name
                break
            if name in on_chain:
                problems.append(f"chain {start}: {name} is reached twice")
                break
            on_chain.add(name)
            flops.append(name)
            cell = cells[name]
            pins = scan_cells[cell["type"]]
            if "test_scan_out" in pins and cell["connections"].get(pins["test_scan_out"]):
                net = cell["connections"][pins["test_scan_out"]][0]
                next_found = reach(net)
                if not next_found and "test_scan_out_inverted" in pins and cell["connections"].get(pins["test_scan_out_inverted"]):
                    net = cell["connections"][pins["test_scan_out_inverted"]][0]
                    inverted ^= 1
            else:
                net = cell["connections"][pins["test_scan_out_inverted"]][0]
                inverted ^= 1
        chains.append({"index": index, "start": start, "end": end, "length": len(flops), "inverted": inverted})
    scan_flops = [name for name, cell in cells.items() if cell["type"] in scan_cells and name not in spares]
    return chains, problems, len(set(scan_flops) - on_chain), on_chain


# a walking one, an alternating pattern, the chain's index and a pseudo-random tail, different in every chain
def stimulus(index, count):
    bits = [0] * (WALKING_ONE + index) + [1] + [0] * (count - index + 2)
    bits += [(cycle + index) % 2 for cycle in range(16)]
    bits += [1, 0] + [(index >> shift) & 1 for shift in range(7, -1, -1)] + [0, 1]
    generator = random.Random(0x5C4 + index)
    bits += [generator.randint(0, 1) for _ in range(48)]
    return bits


def write_bench(path, top, module, clocks, high, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;"]
    width_in = len(module["ports"]["scan_in"]["bits"])
    width_out = len(module["ports"]["scan_out"]["bits"])
    lines += [f"  reg [{width_in - 1}:0] stimulus [0:{cycles - 1}];", f"  reg [{width_in - 1}:0] scan_in;",
              f"  wire [{width_out - 1}:0] scan_out;", "  integer cycle;", "  integer record;", ""]
    connections = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif port["direction"] == "output":
            connections.append(f".{name}()")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif name in high:
            connections.append(f".{name}({width}'b{'1' * width})")
        else:
            connections.append(f".{name}({width}'b0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines += ["",
              "  // 25 MHz shift clock",
              "  always #20 clock = ~clock;",
              "",
              "  initial begin",
              "    $readmemb(\"stimulus.mem\", stimulus);",
              "    record = $fopen(\"scan_out.mem\", \"w\");",
              "    scan_in = '0;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);",
              "      $fdisplay(record, \"%b\", scan_out);",
              "      scan_in = stimulus[cycle];",
              "    end",
              "    $fclose(record);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--spares", action="store_true", help="the netlist must carry spare flip-flops (cells named spare_)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    for path in args.netlist + [STDCELL_LIB, CLOCK_GATES]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # a database is written out as a netlist first
    netlists = []
    for path in args.netlist:
        if path.endswith(".odb"):
            level = os.path.basename(os.path.dirname(os.path.abspath(path)))
            netlist = os.path.join(args.out, f"{level}_{os.path.basename(path)[:-4]}.v")
            script = os.path.join(args.out, f"{level}_write_netlist.tcl")
            open(script, "w").write(f"read_db {path}\nwrite_verilog {netlist}\n")
            run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                os.path.join(args.out, f"{level}_write_netlist.log"), args.timeout)
            path = netlist
        netlists.append(path)
    args.netlist = netlists
    text = "".join(open(path).read() for path in args.netlist)
    macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s", text)))

    # netlist, flattened, with cells and memories as black boxes
    scan_cells, buffers, plain_flops = read_liberty(STDCELL_LIB)
    design = os.path.join(args.out, "design.json")
    script = [f"read_liberty -lib {STDCELL_LIB}"]
    script += [f"read_liberty -lib {SRAM_DIR}/lib/{macro}_typ_1p20V_25C.lib" for macro in macros]
    script += [f"read_verilog {path}" for path in args.netlist]
    script += [f"hierarchy -check -top {args.top}", "flatten", f"write_json {design}"]
    open(os.path.join(args.out, "flatten.ys"), "w").write("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", os.path.join(args.out, "flatten.ys")], os.path.join(args.out, "yosys.log"), args.timeout)
    module = json.load(open(design))["modules"][args.top]
    for name in ("scan_in", "scan_out"):
        if name not in module["ports"]:
            fail(f"{args.top} has no port {name}")

    # spare flip-flops are counted apart from the chains
    clock_pins, ties = read_spare_pins(STDCELL_LIB)
    spares = {name for name, cell in module["cells"].items() if is_spare(name) and cell["type"] in clock_pins}
    chains, problems, unchained, on_chain = trace_chains(module, scan_cells, buffers, spares)
    unscanned = sum(1 for name, cell in module["cells"].items() if cell["type"] in plain_flops and name not in spares)
    print(f"{args.top}: {len(chains)} chains traced from the netlist, {sum(c['length'] for c in chains)} flip-flops on them, "
          f"{unchained} scan flip-flops on no chain, {unscanned} flip-flops without scan")
    if spares or args.spares:
        counts, tied, spare_problems = check_spares(module, args.top, clock_pins, ties, on_chain)
        where = ", ".join(f"{scope} {count}" for scope, count in sorted(counts.items()))
        print(f"{args.top}: {len(spares)} spare flip-flops set apart ({where or 'none'}), {tied} with the clock pin on a tie cell")
        problems += spare_problems
        if not spares:
            problems.append("no spare flip-flop (a flip-flop named spare_) in the netlist")
    if unchained or unscanned:
        problems.append(f"full scan: {unchained} scan flip-flops on no chain, {unscanned} flip-flops without scan")
    for chain in chains:
        if chain["end"] != f"scan_out[{chain['index']}]":
            problems.append(f"chain {chain['start']} ends at {chain['end'] or 'no scan output'}")
        if chain["length"] == 0:
            problems.append(f"chain {chain['start']} holds no flip-flop")

    # cell models from the kit's liberty, clock gates written by hand
    cells = os.path.join(args.out, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {cells}"],
        os.path.join(args.out, "cells.log"), args.timeout)
    models = [cells, CLOCK_GATES]
    if macros:
        models += [f"{SRAM_DIR}/verilog/{macro}.v" for macro in macros]
        models += sorted(glob.glob(f"{SRAM_DIR}/verilog/RM_IHPSG13_*_core_behavioral_bm_bist*.v"))

    # every chain shifts at once, each with its own pattern
    longest = max(chain["length"] for chain in chains)
    patterns = [stimulus(chain["index"], len(chains)) for chain in chains]
    cycles = longest + max(len(bits) for bits in patterns) + 2
    with open(os.path.join(args.out, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            word = "".join(str(patterns[index][cycle]) if cycle < len(patterns[index]) else "0"
                           for index in reversed(range(len(chains))))
            handle.write(word + "\n")
    bench = os.path.join(args.out, "scan_shift_tb.v")
    write_bench(bench, args.top, module, set(args.clock), set(args.high), cycles)
    simulation = os.path.join(args.out, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", simulation, "-s", "scan_shift_tb", bench] + args.netlist + models,
        os.path.join(args.out, "iverilog.log"), args.timeout)
    record = os.path.join(args.out, "scan_out.mem")
    if os.path.exists(record):
        os.remove(record)
    subprocess_start = time.time()
    with open(os.path.join(args.out, "vvp.log"), "w") as handle:
        try:
            subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=args.out, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=args.timeout, check=True)
        except (subprocess.TimeoutExpired, subprocess.CalledProcessError) as error:
            fail(f"vvp did not finish: {error}")
    shift_seconds = time.time() - subprocess_start
    observed = [line.strip() for line in open(record)]
    if len(observed) != cycles:
        fail(f"{record} holds {len(observed)} cycles, {cycles} were shifted")

    # each output against its own chain's pattern, delayed by the traced length
    print(f"{'chain':<14} {'traced to':<14} {'length':>6} {'inverted':>8} {'shifted':>7} {'mismatches':>10}  result")
    for chain in chains:
        index = chain["index"]
        column = len(chains) - 1 - index
        seen = [row[column] for row in observed]
        bits = patterns[index]
        polarity = chain["inverted"]
        length = chain["length"]
        shifted = next((cycle - (WALKING_ONE + index) for cycle, value in enumerate(seen)
                        if cycle > WALKING_ONE + index and value == str(1 ^ polarity)), None)
        mismatches = 0
        first = None
        for cycle in range(length, cycles):
            source = cycle - length
            expected = str((bits[source] if source < len(bits) else 0) ^ polarity)
            if seen[cycle] != expected:
                mismatches += 1
                if first is None:
                    first = f"cycle {cycle} shows {seen[cycle]} for {expected}"
        good = mismatches == 0 and shifted == length
        if not good:
            problems.append(f"chain {chain['start']} at scan_out[{index}]: the walking one took "
                            f"{shifted if shifted is not None else 'no'} cycles for a traced length of {length}, "
                            f"{mismatches} mismatches" + (f", first at {first}" if first else ""))
        print(f"{chain['start']:<14} {chain['end'] or '-':<14} {length:>6} {'yes' if polarity else 'no':>8} "
              f"{shifted if shifted is not None else '-':>7} {mismatches:>10}  {'pass' if good else 'FAIL'}")

    print(f"{cycles} shift cycles in {shift_seconds:.1f} s of simulation, {time.time() - start:.1f} s in all")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"scan shift check: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
