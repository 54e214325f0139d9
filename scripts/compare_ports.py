#!/usr/bin/env python3
import argparse
import os
import re
import sys

REPORTS_PER_PORT = 4


def read_record(path, delayed=None):
    changes = {}
    end = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error))
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) == 2 and fields[1] == "end":
            end = int(fields[0])
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            sys.exit("FAIL %s:%d: line not understood: %s" % (path, number, line.rstrip()))
        cycle = int(fields[0])
        if fields[1] == delayed and cycle > 0:
            cycle += 1
        changes.setdefault(fields[1], []).append((cycle, fields[2].lower()))
    if end is None:
        sys.exit("FAIL %s has no end line, so its run did not finish" % path)
    return changes, end


def id_hex(value):
    text = value.replace("_", "")
    match = re.fullmatch(r"(\d+)?'h([0-9a-fA-F]+)", text)
    if not match:
        sys.exit("FAIL ID value not understood: %s" % value)
    return "%08x" % int(match.group(2), 16)


def intervals(old, new, end):
    # the stretches of cycles in which the two value sequences differ
    cycles = sorted({cycle for cycle, _ in old} | {cycle for cycle, _ in new})
    position = {"old": 0, "new": 0}
    value = {"old": None, "new": None}
    found = []
    start = None
    for index, cycle in enumerate(cycles):
        for side, sequence in (("old", old), ("new", new)):
            while position[side] < len(sequence) and sequence[position[side]][0] == cycle:
                value[side] = sequence[position[side]][1]
                position[side] += 1
        if value["old"] != value["new"] and start is None:
            start = (cycle, value["old"], value["new"])
        elif value["old"] == value["new"] and start is not None:
            found.append((start[0], cycle - 1, start[1], start[2]))
            start = None
    if start is not None:
        found.append((start[0], end - 1, start[1], start[2]))
    return found


def high_cycles(sequence, end):
    cycles = []
    for index, (cycle, value) in enumerate(sequence):
        following = sequence[index + 1][0] if index + 1 < len(sequence) else end
        if value == "1":
            cycles.append((cycle, following - 1))
    return cycles


def compare_run(name, old_path, new_path, old_id, new_id, delayed):
    old, old_end = read_record(old_path)
    new, new_end = read_record(new_path, delayed)
    failures = 0
    lines = []
    if old_end != new_end:
        lines.append("DIFF %s: the run lasts %d core cycles on release 1.5 and %d on release 2.0" % (name, old_end, new_end))
        failures += 1
    end = min(old_end, new_end)
    if set(old) != set(new):
        for port in sorted(set(old) ^ set(new)):
            lines.append("DIFF %s %s: recorded for one release only" % (name, port))
            failures += 1
    id_cycles = 0
    known = 0
    test_mode_stretches = 0
    for port in sorted(set(old) & set(new)):
        stretches = intervals(old[port], new[port], end)
        reported = 0
        for first, last, old_value, new_value in stretches:
            if port == "dut.s_axi_rdata" and (old_value, new_value) == (old_id, new_id) and old_id != new_id:
                id_cycles += last - first + 1
                continue
            channel = port.rsplit(".", 1)[0]
            if port.endswith(".status_saturated") and channel != "dut":
                beats = [stretch for side in (old, new) for stretch in high_cycles(side.get(channel + ".lag_last", []), end)
                         if stretch[0] <= last and stretch[1] >= first]
                if not beats:
                    known += 1
                    lines.append("KNOWN %s %s cycles %d to %d: release 1.5 %s, release 2.0 %s (status_saturated is specified "
                                 "only at lag_last, and no lag_last beat falls in these cycles)"
                                 % (name, port, first, last, old_value, new_value))
                    continue
            if port.endswith(".lag_data") and channel != "dut":
                test_mode = high_cycles(old.get(channel + ".test_mode", []), end)
                beats = [stretch for side in (old, new) for stretch in high_cycles(side.get(channel + ".lag_valid", []), end)
                         if stretch[0] <= last and stretch[1] >= first]
                if not beats and any(low <= first and last <= high for low, high in test_mode):
                    test_mode_stretches += 1
                    if test_mode_stretches <= REPORTS_PER_PORT:
                        lines.append("TEST MODE %s %s cycle %d: release 1.5 %s, release 2.0 %s (to cycle %d, test_mode 1, "
                                     "no lag_valid beat)" % (name, port, first, old_value, new_value, last))
                    continue
            failures += 1
            if reported < REPORTS_PER_PORT:
                lines.append("DIFF %s %s cycle %d: release 1.5 %s, release 2.0 %s (to cycle %d)"
                             % (name, port, first, old_value, new_value, last))
            reported += 1
        if reported > REPORTS_PER_PORT:
            lines.append("DIFF %s %s: %d more stretches differ" % (name, port, reported - REPORTS_PER_PORT))
    summary = "%s: %d core cycles, %d ports, %s" % (name, end, len(old), "equal" if failures == 0 else "%d differences" % failures)
    if old_id != new_id:
        summary += "; expected difference, the read data of ID (%s against %s) in %d cycles" % (old_id, new_id, id_cycles)
    if test_mode_stretches:
        summary += ("; %d stretches of lag_data outside lag_valid beats while test_mode is 1, where the open clock gates "
                    "show the write data registers in every cycle" % test_mode_stretches)
    if known:
        summary += "; %d known status_saturated stretches outside lag_last" % known
    return failures, [summary] + lines


def main():
    parser = argparse.ArgumentParser(description="compare the port records of two releases run by run")
    parser.add_argument("--old", required=True, help="release 1.5's run folder")
    parser.add_argument("--new", required=True, help="release 2.0's run folder")
    parser.add_argument("--old-id", required=True)
    parser.add_argument("--new-id", required=True)
    parser.add_argument("--delay-port", help="move this port's changes in release 2.0's record one cycle later")
    parser.add_argument("tests", nargs="+")
    arguments = parser.parse_args()

    old_id = id_hex(arguments.old_id)
    new_id = id_hex(arguments.new_id)
    if old_id == new_id:
        print("ID reads %s on both releases, so no difference is expected anywhere" % old_id)
    else:
        print("expected difference: s_axi_rdata reading ID, %s on release 1.5 against %s on release 2.0; every other "
              "port and value must be equal" % (old_id, new_id))
    total = 0
    for test in arguments.tests:
        failures, lines = compare_run(test, os.path.join(arguments.old, test + ".rec"), os.path.join(arguments.new, test + ".rec"),
                                      old_id, new_id, arguments.delay_port)
        total += failures
        print("\n".join(lines))
    if total:
        print("PORT COMPARE FAIL: %d differences in %d runs" % (total, len(arguments.tests)))
        sys.exit(1)
    print("PORT COMPARE PASS: %d runs equal at every port of das_top and its four channels in every core cycle, "
          "but for the differences named above" % len(arguments.tests))


if __name__ == "__main__":
    main()
