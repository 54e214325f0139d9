#!/usr/bin/env python3
"""Compare the pins and obstructions of two abstracts of one macro."""
import sys


def read_abstract(path):
    macro = {"size": None, "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                macro["size"] = (words[1], words[3])
            elif key == "PIN" and pin is None:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": set()}
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "OBS":
                in_obstructions = True
            elif key == "END" and in_obstructions and len(words) == 1:
                in_obstructions = False
            elif key == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif key == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                shape = (layer,) + tuple(round(float(value), 4) for value in words[1:5])
                if pin is not None:
                    macro["pins"][pin]["shapes"].add(shape)
                elif in_obstructions:
                    macro["obstructions"].add(shape)
                else:
                    raise SystemExit(f"{path}: a shape outside any pin or obstruction: {line.strip()}")
    if not macro["pins"] or macro["size"] is None:
        raise SystemExit(f"{path}: no macro with pins")
    return macro


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_abstract.py REFERENCE.lef NEW.lef")
    reference = read_abstract(sys.argv[1])
    new = read_abstract(sys.argv[2])
    failures = []
    if reference["size"] != new["size"]:
        failures.append(f"size: {reference['size']} against {new['size']}")
    for name in sorted(set(reference["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            failures.append(f"pin {name}: only in {sys.argv[1]}")
            continue
        if name not in reference["pins"]:
            failures.append(f"pin {name}: only in {sys.argv[2]}")
            continue
        old_pin = reference["pins"][name]
        new_pin = new["pins"][name]
        for field in ("direction", "use"):
            if old_pin[field] != new_pin[field]:
                failures.append(f"pin {name}: {field} {old_pin[field]} against {new_pin[field]}")
        if old_pin["shapes"] != new_pin["shapes"]:
            failures.append(f"pin {name}: shapes {sorted(old_pin['shapes'] - new_pin['shapes'])} "
                            f"became {sorted(new_pin['shapes'] - old_pin['shapes'])}")
    for shape in sorted(reference["obstructions"] - new["obstructions"]):
        failures.append(f"obstruction {shape[0]}: {shape[1:]} only in {sys.argv[1]}")
    for shape in sorted(new["obstructions"] - reference["obstructions"]):
        failures.append(f"obstruction {shape[0]}: {shape[1:]} only in {sys.argv[2]}")
    for failure in failures:
        print(f"FAIL {failure}")
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    if failures:
        print(f"abstract comparison: FAIL, {len(failures)} differences")
        sys.exit(1)
    print(f"abstract comparison: PASS, size {' x '.join(reference['size'])} um, {len(reference['pins'])} pins with "
          f"{shapes} shapes and {len(reference['obstructions'])} obstruction shapes equal")


main()
