#!/usr/bin/env python3
"""Runs the kit's antenna deck, made stricter at run time, on a GDS and reports
the worst ratios. The stricter copy counts a diode only where it joins the
gate's net at or below the layer being judged, and never credits a driver that
only a higher metal joins. The copy is written into the output folder; the
kit's deck is not changed."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as tree

CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
EDITS = [("area(d) > 0.16 ? 1 : 0", "0"),
         ("{ var =>", '{ "d" => diode, var =>'),
         ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"")]


def fail(message):
    print(f"FAIL {message}")
    print("antenna, stricter deck: FAIL")
    sys.exit(1)


def strict_deck(kit_deck, path):
    text = open(kit_deck).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"{kit_deck}: '{old}' found {text.count(old)} times, expected once")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{os.path.dirname(kit_deck)}'", text, flags=re.M)
    if count != 1:
        fail(f"{kit_deck}: no single script_dir line")
    open(path, "w").write(text)


def read_report(path):
    items = []
    for item in tree.parse(path).getroot().iter("item"):
        category = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        ratios = dict(re.findall(r"\[#(\w+)\] float: ([-0-9.e+]+)", "\n".join(values)))
        rule, _, layer = category.partition("_")
        if polygon is None or layer not in CUMULATIVE:
            fail(f"{path}: unread item in {category}")
        ratio = float(ratios.get(CUMULATIVE[layer], "nan")) if rule in ("Ant.b", "Ant.e") else float("nan")
        corner = re.match(r"polygon: \(([-0-9.]+),([-0-9.]+)", polygon).groups()
        items.append((category, ratio, float(corner[0]), float(corner[1])))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=200.0, help="ratio that fails, the kit's Ant.b")
    parser.add_argument("--threads", type=int, help="klayout's threads, by default one a processor")
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    for path in (kit_deck, args.gds):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}", "-rd", f"report={report}"]
        if args.threads:
            command += ["-rd", f"threads={args.threads}"]
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(report):
        fail(f"klayout stopped with status {status}, see {args.out}/klayout.log")

    items = read_report(report)
    # one gate can be reported at several layers; its worst cumulative ratio counts
    gates = {}
    for category, ratio, x, y in items:
        key = (round(x, 2), round(y, 2))
        if key not in gates or ratio > gates[key][0]:
            gates[key] = (ratio, category)
    print(f"{args.top}: {len(items)} items, {len(gates)} gate shapes")
    print(f"{'gate at (um)':<24} {'worst ratio':>11}  rule")
    for (x, y), (ratio, category) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        print(f"({x:.2f}, {y:.2f}){'':<6} {ratio:>11.1f}  {category}")
    over = [ratio for ratio, _ in gates.values() if not ratio <= args.limit]
    worst = max((ratio for ratio, _ in gates.values()), default=0.0)
    print(f"worst ratio {worst:.1f}, {len(over)} gate shapes over {args.limit:.0f}")
    verdict = "PASS" if not over else "FAIL"
    print(f"antenna, stricter deck: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
