#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_split  # noqa: E402
from power_memory import read_liberty, state_energy  # noqa: E402

RELEASES = {
    "1.3": {"channel": "das_channel_spares", "top": "das_top_metal"},
    "2.0": {"channel": "das_channel_r2", "top": "das_top_r2"},
}
MACROS = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": ("A", "B"),
    "RM_IHPSG13_1P_512x16_c2_bm_bist": ("A",),
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ("A",),
}
MEMORY_COUNT = {"channel": 4, "top": 1}

# release 2.0's new cells, which the split must find
REQUIRED = {"das_channel_r2": ("feedback registers", "feedback clock gate"), "das_top_r2": ("NCO clock gates",)}
CHANNELS = 4

# release 1.3 on the measure, as the plan states it, and release 2.0's bounds
BASELINE = {"design": 173.7, "channel": 36.1, "top": 29.3}
TARGETS = {"design": 142.0, "channel": 30.0, "top": 22.0}
GOALS = {"channel": 17.5, "top": 92.0}
LABELS = {"design": "whole design, steady (W5)", "channel": "channel, steady (W1)", "top": "top's own, steady (W3)"}

# the toml states a channel's power to two decimals
STATED_TOLERANCE = 0.006
CYCLE_TOLERANCE = 1.0
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")


def fail(message):
    sys.exit(f"power_compare: {message}")


def need(path):
    if not path.exists():
        fail(f"missing {path}")
    return path


def read_report(folder):
    report = json.loads(need(folder / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{folder}/report.json: no {key}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        fail(f"{folder}/report.json: the power check is '{status}', not pass")
    return figures


def read_period(folder):
    text = need(folder / "activity" / "run.log").read_text()
    clock = re.findall(r"^SIGNOFF clock clk_core ([\d.]+) (\d+)$", text, re.M)
    if not clock or len(set(clock)) != 1:
        fail(f"{folder}/activity/run.log: no single clk_core line")
    if not re.search(r"^BENCH PASS", text, re.M) or "BENCH FAIL" in text:
        fail(f"{folder}/activity/run.log: the workload run did not pass")
    return float(clock[0][0])


# the check's activity file is one set line a pin, then the loop that applies them
def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("foreach "):
            break
        found = pattern.match(line)
        if not found:
            fail(f"{path}:{number}: unparsed line")
        try:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            fail(f"{path}:{number}: activity is not a number")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_instances(folder):
    rows = {}
    lines = need(folder / "power" / "instances.tsv").read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{folder}/power/instances.tsv:1: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = (fields[1], float(fields[5]) * 1e3)
        except (IndexError, ValueError):
            fail(f"{folder}/power/instances.tsv:{number}: unparsed line")
    return rows


# access counts of every memory in a window, from its pins' duties
def memories(folder, liberty, kind):
    figures = read_report(folder)
    period = read_period(folder)
    window_ns = figures["workload_ns"]
    cycles = window_ns / period
    activity_path = need(folder / "activity" / "activity.tcl")
    activity = read_activity(activity_path)
    rows = read_instances(folder)
    _, cells, _ = power_split.read_netlist(need(folder / "layout" / "final.v"))
    found = sorted(name for name, (cell, _) in rows.items() if cell in MACROS)
    if len(found) != MEMORY_COUNT[kind]:
        fail(f"{folder}: {len(found)} memory instances, {MEMORY_COUNT[kind]} expected")

    # a pin's signal is the net ahead of any buffers and hold delay cells
    drivers = {}
    for name, (cell, connections) in cells.items():
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name

    def signal(nets):
        seen = set()
        while len(nets) == 1 and nets[0] in drivers and nets[0] not in seen:
            seen.add(nets[0])
            cell, connections = cells[drivers[nets[0]]]
            if not re.match(r"sg13g2_(buf|dlygate)", cell):
                break
            nets = connections["A"]
        return tuple(nets)

    def duty(pin):
        if pin not in activity:
            fail(f"{activity_path}: no activity for {pin}")
        return activity[pin][1]

    ports = []
    for name in found:
        cell = rows[name][0]
        if name not in cells:
            fail(f"{folder}/layout/final.v: no instance {name}")
        connections = cells[name][1]
        for port in MACROS[cell]:
            pins = {}
            for pin in ("MEN", "WEN", "REN"):
                full = f"{port}_{pin}"
                if full not in connections:
                    fail(f"{folder}/layout/final.v: {name} has no pin {full}")
                pins[pin] = (duty(f"{name}.{full}"), signal(connections[full]))
            reads = pins["REN"][0] * cycles
            writes = (pins["MEN"][0] - pins["REN"][0]) * cycles
            strays = pins["WEN"][0] * cycles - writes
            if writes < -CYCLE_TOLERANCE or strays < -CYCLE_TOLERANCE:
                fail(f"{name}.{port}: REN is high in {reads:.1f} cycles, MEN in {pins['MEN'][0] * cycles:.1f} and "
                     f"WEN in {pins['WEN'][0] * cycles:.1f}, which no set of reads and writes gives")
            ports.append({"instance": name, "cell": cell, "port": port, "pins": pins,
                          "reads": round(reads), "writes": round(writes), "strays": round(max(strays, 0.0))})

    # a WEN shared by several ports is high for exactly their writes; a WEN of
    # its own is never high without a write, or reads and writes overlapped
    shared = {}
    for entry in ports:
        net = entry["pins"]["WEN"][1]
        shared.setdefault(net, []).append(entry)
    for net, group in shared.items():
        high = group[0]["pins"]["WEN"][0] * cycles
        if not net or len(group) == 1:
            if any(entry["strays"] > CYCLE_TOLERANCE for entry in group):
                fail(f"{group[0]['instance']}.{group[0]['port']}_WEN is high in {group[0]['strays']} cycles "
                     "without a write")
            continue
        total = sum(entry["writes"] for entry in group)
        if abs(total - high) > CYCLE_TOLERANCE * len(group):
            fail(f"WEN net {net[0]} is high in {high:.1f} cycles against {total} writes of "
                 f"{', '.join(entry['instance'] for entry in group)}")

    # liberty per instance
    total_cycles = round(cycles)
    result = {}
    for entry in ports:
        library = liberty[entry["cell"]]
        states = library["ports"].get(entry["port"])
        if not states:
            fail(f"no clock power of port {entry['port']} in the Liberty of {entry['cell']}")
        port = entry["port"]
        idle = total_cycles - entry["reads"] - entry["writes"] - entry["strays"]
        if idle < 0:
            fail(f"{entry['instance']}.{port}: more accesses than cycles")
        energy = (entry["reads"] * state_energy(states, port, 1, 0, 1)
                  + entry["writes"] * state_energy(states, port, 1, 1, 0)
                  + entry["strays"] * state_energy(states, port, 0, 1, 0)
                  + idle * state_energy(states, port, 0, 0, 0))
        line = result.setdefault(entry["instance"], {
            "cell": entry["cell"], "reads": 0, "writes": 0, "strays": 0, "idle": 0, "energy_pj": 0.0,
            "check_mw": rows[entry["instance"]][1], "leakage_mw": library["leakage_nw"] / 1e6})
        for key in ("reads", "writes", "strays", "idle"):
            line[key] += entry[key] if key != "idle" else idle
        line["energy_pj"] += energy
    for line in result.values():
        line["liberty_mw"] = line["energy_pj"] / window_ns + line["leakage_mw"]
    return {"figures": figures, "cycles": cycles, "window_ns": window_ns, "memories": result}


def require(level, suffix, table):
    for consumer in REQUIRED.get(level, ()):
        if consumer not in table:
            fail(f"the split of {level}{suffix} has no {consumer}")


def memory_consumer(level, instance):
    return power_split.name_consumer(level, instance)


def channel_window(signoff, level, suffix, liberty):
    folder = need(signoff / (level + suffix))
    window = memories(folder, liberty, "channel")
    _, table, _, _, _, _ = power_split.split(level, signoff, suffix)
    require(level, suffix, table)
    consumers = {}
    for consumer, line in table.items():
        consumers[consumer] = [line["total"], line["total"]]
    for instance, memory in window["memories"].items():
        consumer = memory_consumer(level, instance)
        if consumer not in consumers:
            fail(f"{instance} has no consumer in the split of {level}{suffix}")
        consumers[consumer][1] += memory["liberty_mw"] - memory["check_mw"]
    check = window["figures"]["power_mw"]
    same = check + sum(memory["liberty_mw"] - memory["check_mw"] for memory in window["memories"].values())
    return {"check": check, "same": same, "consumers": consumers, **window}


def top_window(signoff, level, liberty):
    folder = need(signoff / (level + "_steady"))
    window = memories(folder, liberty, "top")
    _, table, _, _, _, blocks = power_split.split(level, signoff, "_steady")
    require(level, "_steady", table)
    if len(blocks) != CHANNELS:
        fail(f"{folder}: {len(blocks)} channel instances, {CHANNELS} expected")
    consumers = {}
    pins = 0.0
    for consumer, line in table.items():
        if re.match(r"channel \d$", consumer):
            pins += line["total"] - line["macro"]
            continue
        consumers[consumer] = [line["total"], line["total"]]
    consumers["top cells at the channels' pins"] = [pins, pins]
    for instance, memory in window["memories"].items():
        consumer = memory_consumer(level, instance)
        consumers[consumer][1] += memory["liberty_mw"] - memory["check_mw"]
    check = window["figures"]["power_mw"] - sum(block["power_mw"] for block in blocks.values())
    same = check + sum(memory["liberty_mw"] - memory["check_mw"] for memory in window["memories"].values())
    own = sum(line[0] for line in consumers.values())
    if abs(own - check) > power_split.TOLERANCE * check:
        fail(f"{folder}: the top's own consumers sum to {own:.3f} mW against {check:.3f} mW")
    return {"check": check, "same": same, "consumers": consumers, **window}


def design_window(signoff, level, liberty, channel, top):
    folder = need(signoff / (level + "_steady_drop"))
    window = memories(folder, liberty, "top")
    cells = sum(memory["check_mw"] for memory in window["memories"].values())
    stated = (window["figures"]["macro_power_mw"] - cells) / CHANNELS
    if abs(stated - channel["check"]) > STATED_TOLERANCE:
        fail(f"{folder}: each channel counts with {stated:.3f} mW, but W1 gives {channel['check']:.3f} mW; set "
             "macro_mw.das_channel of its configuration to W1's figure")
    own = window["figures"]["power_mw"] - CHANNELS * stated
    if abs(own - top["check"]) > power_split.TOLERANCE * top["check"]:
        fail(f"{folder}: the top's own power is {own:.3f} mW against {top['check']:.3f} mW in W3")
    same_own = own + sum(memory["liberty_mw"] - memory["check_mw"] for memory in window["memories"].values())
    return {"check": window["figures"]["power_mw"], "same": same_own + CHANNELS * channel["same"],
            "stated": stated, **window}


def whole_run(signoff, level):
    return read_report(need(signoff / level))["power_mw"]


def measure(name, signoff, liberty):
    levels = RELEASES[name]
    channel = channel_window(signoff, levels["channel"], "_steady", liberty)
    before = channel_window(signoff, levels["channel"], "_before", liberty)
    top = top_window(signoff, levels["top"], liberty)
    design = design_window(signoff, levels["top"], liberty, channel, top)
    return {"name": name, "signoff": signoff, "levels": levels, "channel": channel, "before": before, "top": top,
            "design": design, "whole": {"channel": whole_run(signoff, levels["channel"]),
                                        "top": whole_run(signoff, levels["top"])}}


def committed_totals(path, title):
    text = need(path).read_text()
    start = text.find(f".. list-table:: {title}\n")
    if start < 0:
        fail(f"{path}: no table '{title}'")
    body = text[start:].split("\n\n.. ", 1)[0]
    totals = {}
    for row in re.finditer(r"^   \* - (.+)\n((?:     - .*\n?)+)", body, re.M):
        values = re.findall(r"^     - (.*)$", row.group(2), re.M)
        if len(values) != 10:
            fail(f"{path}: table '{title}', row '{row.group(1)}' has {len(values)} values")
        if row.group(1) != "Consumer":
            totals[row.group(1)] = float(values[4])
    if not totals:
        fail(f"{path}: table '{title}' is empty")
    return totals


def check_baseline(result, committed):
    levels = result["levels"]
    for kind, window in (("channel", result["channel"]), ("top", result["top"])):
        level = levels[kind]
        totals = committed_totals(committed, f"Power by consumer, {level}_steady")
        for consumer, total in totals.items():
            if consumer == "total":
                continue
            if kind == "top" and re.match(r"channel \d$", consumer):
                continue
            if consumer not in window["consumers"]:
                fail(f"{committed}: consumer '{consumer}' of {level}_steady is not in the restated split")
            if abs(window["consumers"][consumer][0] - total) > 0.0005 + 1e-9:
                fail(f"{consumer} of {level}_steady: {window['consumers'][consumer][0]:.3f} mW against "
                     f"{total:.3f} mW committed")
    for kind, value in BASELINE.items():
        if round(result[kind]["same"], 1) != value:
            fail(f"release 1.3 restated at {result[kind]['same']:.2f} mW for the {kind}, not the {value} mW "
                 "of the plan")


def read_spans(path):
    text = need(path).read_text()
    if not re.search(r"^BENCH PASS", text, re.M) or "BENCH FAIL" in text:
        fail(f"{path}: the workload run did not pass")
    spans = {}
    for line in text.splitlines():
        if not line.startswith("SPAN"):
            continue
        found = re.match(r"^SPAN ch(\d) cycle (\d+) time \d+ phase (\d)$", line)
        if not found:
            fail(f"{path}: unparsed line '{line}'")
        spans.setdefault(int(found.group(1)), []).append((int(found.group(2)), int(found.group(3))))
    if sorted(spans) != list(range(CHANNELS)):
        fail(f"{path}: SPAN lines for channels {sorted(spans)}, {CHANNELS} expected")
    return spans


def span_summary(spans):
    lines = []
    for channel, changes in sorted(spans.items()):
        starts = [cycle for cycle, phase in changes if phase == 1]
        busy = []
        begin = None
        for cycle, phase in changes:
            if phase == 1:
                begin = cycle
            elif phase == 0 and begin is not None:
                busy.append(cycle - begin)
                begin = None
        lines.append((channel, starts, sorted(set(busy))))
    return lines


# rendering
def mw(value):
    return f"{round(value, 3) + 0.0:.3f}"


def list_table(title, header, lines):
    return power_split.list_table(title, header, lines)


def render(results, spans, command):
    text = [f".. generated by {command}", ""]
    names = [result["name"] for result in results]
    title = "Power of release 2.0 against release 1.3" if {"1.3", "2.0"} <= set(names) else \
        f"Power of release {names[0]} on the like-for-like measure" if results else "Workload span of release 2.0"
    text += [title, "=" * len(title), ""]
    if results:
        text.append(
            "Each figure is the signoff command's power check over a window of the locked workload run: five trace "
            "periods of channel 0 from its first segment start for the channel (W1), four trace periods from "
            "channel 3's first segment start for the top (W3), and the same window with every channel counted at "
            "its W1 figure for the whole design (W5). The like-for-like figure replaces each memory macro's own "
            "line of the check's per-instance table by the kit's typical Liberty energies times the access counts "
            "of that window, plus the macro's leakage. The counts come from the window's activity: a cycle with "
            "REN high is a read, a cycle with MEN high and REN low is a write, a cycle with WEN high and MEN low "
            "(a raw buffer's shared WEN during the other buffer's write) is counted at the Liberty's energy for "
            "that state, and every other cycle is idle and counted at the idle state's energy, which is 0 pJ in "
            "the kit. The check itself weighs an access by the product of its pins' duties, which reads low "
            "because MEN and REN (or WEN) are one net.\n")
        sources = ", ".join(f"release {result['name']} from {result['signoff']} "
                            f"({result['levels']['channel']} and {result['levels']['top']})" for result in results)
        text.append(f"The folders read are those of {sources}.\n")
        text.append(render_targets(results))
        text.append(render_memories(results))
        text.append(render_consumers(results, "channel", "Channel by consumer, steady (W1, mW)"))
        text.append(render_consumers(results, "top", "Top's own power by consumer, steady (W3, mW)"))
        before = [[f"release {result['name']}", mw(result["before"]["check"]), mw(result["before"]["same"])]
                  for result in results]
        text += ["Before the first trace", "----------------------", "",
                 "W2 runs from the code load to channel 0's first segment start, with samples written to the raw "
                 "buffers and no trace. It has no target.\n",
                 list_table("Channel before the first trace (W2, mW)", ["Release", "Power check", "Like for like"],
                            before)]
    if spans:
        text.append(render_spans(*spans, heading=bool(results)))
    return "\n".join(text)


def render_targets(results):
    by_name = {result["name"]: result for result in results}
    header = ["Figure"]
    for name in by_name:
        header += [f"Release {name}, power check", f"Release {name}, like for like"]
    header += ["Release 2.0 target", "Met"]
    lines = []
    for kind in ("design", "channel", "top"):
        line = [LABELS[kind]]
        for result in results:
            line += [mw(result[kind]["check"]), mw(result[kind]["same"])]
        if "2.0" in by_name:
            met = "yes" if by_name["2.0"][kind]["same"] <= TARGETS[kind] else "no"
        else:
            met = "not built"
        lines.append(line + [f"at most {TARGETS[kind]:.1f}", met])
    for kind, label in (("channel", "channel, whole run, power_mw"), ("top", "top with its channels, whole run, "
                                                                        "power_mw")):
        line = [label]
        for result in results:
            line += [mw(result["whole"][kind]), ""]
        met = ("yes" if by_name["2.0"]["whole"][kind] <= GOALS[kind] else "no") if "2.0" in by_name else "not built"
        lines.append(line + [f"at most {GOALS[kind]:.1f}", met])
    text = ["Steady operation", "----------------", ""]
    stated = ", ".join(f"{result['design']['stated']:.2f} mW in release {result['name']}" for result in results)
    text.append(f"The whole design's figure is W5's, in which the top counts each channel at the power that its "
                f"configuration states ({stated}), W1's figure of the check. Its like-for-like figure is W5's top "
                "with its own memory replaced, plus four channels at their like-for-like W1 figure.\n")
    if any(result["name"] == "1.3" for result in results):
        text.append("Release 1.3 restated here gives the plan's 173.7, 36.1 and 29.3 mW to the first decimal, and "
                    "every consumer's power check figure equals the committed split of its steady windows.\n")
    text.append(list_table("Power against the targets (mW)", header, lines))
    return "\n".join(text)


def render_memories(results):
    header = ["Release", "Window", "Instance", "Reads", "Writes", "WEN without MEN", "Idle", "Liberty (mW)",
              "Power check (mW)"]
    lines = []
    for result in results:
        for window, key in (("W1", "channel"), ("W3", "top")):
            for instance, memory in sorted(result[key]["memories"].items()):
                lines.append([result["name"], window, f"``{instance.replace('.u_macro', '')}``", str(memory["reads"]),
                              str(memory["writes"]), str(memory["strays"]), str(memory["idle"]),
                              mw(memory["liberty_mw"]), mw(memory["check_mw"])])
    text = ["Memories", "--------", ""]
    windows = ", ".join(f"W1 holds {result['channel']['cycles']:,.0f} core cycles and W3 "
                        f"{result['top']['cycles']:,.0f} in release {result['name']}" for result in results)
    text.append(f"Counts are per instance over its window ({windows}). A frame bank's idle count adds the idle "
                "cycles of both its ports.\n")
    text.append(list_table("Memory accesses in the steady windows", header, lines))
    return "\n".join(text)


def render_consumers(results, kind, title):
    order = []
    for result in results:
        for consumer, (check, _) in sorted(result[kind]["consumers"].items(), key=lambda item: -item[1][0]):
            if consumer not in order:
                order.append(consumer)
    header = ["Consumer"]
    for result in results:
        header += [f"Release {result['name']}, power check", f"Release {result['name']}, like for like"]
    lines = []
    for consumer in order:
        line = [consumer]
        for result in results:
            value = result[kind]["consumers"].get(consumer)
            line += [mw(value[0]), mw(value[1])] if value else ["", ""]
        lines.append(line)
    total = ["total"]
    for result in results:
        total += [mw(result[kind]["check"]), mw(result[kind]["same"])]
    lines.append(total)
    heading = "Channel" if kind == "channel" else "Top"
    text = [heading, "-" * len(heading), ""]
    if kind == "channel":
        text.append("Consumers are those of power_split.py. The feedback registers and the feedback clock gate exist "
                    "in release 2.0 only.\n")
    else:
        text.append("The channel instances are left out. The top's cells at the channels' pins are one row, and "
                    "the NCO clock gates exist in release 2.0 only.\n")
    text.append(list_table(title, header, lines))
    return "\n".join(text)


def render_spans(spans, reference, paths, heading=True):
    text = ["Workload span", "-------------", ""] if heading else []
    mine = span_summary(spans)
    theirs = span_summary(reference) if reference else None
    header = ["Channel", "First segment start", "Segment starts", "Busy cycles a trace"]
    if theirs:
        header += ["Release 1.3 first start", "Release 1.3 busy cycles"]
    lines = []
    for index, (channel, starts, busy) in enumerate(mine):
        line = [f"ch{channel}", f"{starts[0]:,}", str(len(starts)), ", ".join(f"{value:,}" for value in busy)]
        if theirs:
            line += [f"{theirs[index][1][0]:,}", ", ".join(f"{value:,}" for value in theirs[index][2])]
        lines.append(line)
    changes = sum(len(value) for value in spans.values())
    if reference:
        text.append(f"The span run ({paths[0]}) changes a sequencer phase {changes} times, and each change falls in "
                    f"the same core cycle as in the reference run ({paths[1]}). The power windows therefore hold "
                    "the same trace periods in both releases.\n")
    else:
        text.append(f"The span run ({paths[0]}) changes a sequencer phase {changes} times.\n")
    text.append(list_table("Sequencer phases in the workload run", header, lines))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Power of release 2.0 against release 1.3 on the check's figure and "
                                     "like for like")
    parser.add_argument("--liberty", type=Path, help="folder of the kit's SRAM Liberty files")
    parser.add_argument("--release", action="append", default=[], metavar="NAME=SIGNOFF_DIR",
                        help="a release (1.3 or 2.0) and the signoff folder that holds its runs and windows")
    parser.add_argument("--committed", type=Path, default=Path("runs/power_split_steady.rst"),
                        help="the committed split of release 1.3's steady windows")
    parser.add_argument("--span-log", type=Path)
    parser.add_argument("--span-reference", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    if not arguments.release and not arguments.span_log:
        fail("nothing to compare")
    command = "python3 scripts/power_compare.py" + (f" --liberty {arguments.liberty}" if arguments.liberty else "")
    liberty = {}
    if arguments.release:
        if not arguments.liberty:
            fail("--liberty is needed with --release")
        for cell in MACROS:
            path = need(arguments.liberty / f"{cell}_typ_1p20V_25C.lib")
            liberty[cell] = read_liberty(str(path))
    results = []
    for item in arguments.release:
        name, _, folder = item.partition("=")
        if name not in RELEASES or not folder:
            fail(f"--release {item}: NAME=SIGNOFF_DIR with NAME one of {', '.join(RELEASES)}")
        command += f" --release {item}"
        result = measure(name, Path(folder), liberty)
        if name == "1.3":
            check_baseline(result, arguments.committed)
            command += f" --committed {arguments.committed}"
        results.append(result)
    spans = None
    if arguments.span_log:
        mine = read_spans(arguments.span_log)
        reference = read_spans(arguments.span_reference) if arguments.span_reference else None
        command += f" --span-log {arguments.span_log}"
        if reference:
            command += f" --span-reference {arguments.span_reference}"
            for channel in range(CHANNELS):
                if mine[channel] != reference[channel]:
                    first = next((pair for pair in zip(mine[channel], reference[channel]) if pair[0] != pair[1]),
                                 (mine[channel][len(reference[channel]):][:1], reference[channel][len(mine[channel]):][:1]))
                    fail(f"channel {channel}: phase change at {first[0]} against {first[1]} in the reference")
        spans = (mine, reference, (arguments.span_log, arguments.span_reference))
    command += f" --out {arguments.out}"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(render(results, spans, command) + "\n")


if __name__ == "__main__":
    main()
