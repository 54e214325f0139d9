#!/usr/bin/env python3
"""Compare the pins and timing arcs of two timing views of one cell."""
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    text = text.replace("\\\n", " ")
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise SystemExit(f"unparsed text at {text[position:position + 40]!r}")
            return
        position = match.end()
        if match.group(1):
            continue
        yield next(group for group in match.groups()[1:] if group is not None)


class Stream:
    def __init__(self, items):
        self.items = list(items)
        self.position = 0

    def __iter__(self):
        return self

    def __next__(self):
        if self.position >= len(self.items):
            raise StopIteration
        self.position += 1
        return self.items[self.position - 1]

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None


def parse(stream, end="}"):
    """Return a list of (name, arguments, body or value)."""
    items = []
    for token in stream:
        if token == end:
            return items
        name = token
        mark = next(stream)
        if mark == ":":
            value = next(stream)
            # the timing model writer leaves the semicolon off some attributes
            if stream.peek() == ";":
                next(stream)
            items.append((name, None, value.strip('"')))
        elif mark == "(":
            arguments = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    arguments.append(token.strip('"'))
            following = stream.peek()
            if following == "{":
                next(stream)
                items.append((name, arguments, parse(stream)))
            else:
                if following == ";":
                    next(stream)
                items.append((name, arguments, None))
        else:
            raise SystemExit(f"{name} followed by {mark!r}")
    if end is not None:
        raise SystemExit("the view ends inside a group")
    return items


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


def read_view(path):
    with open(path) as handle:
        top = parse(Stream(tokens(handle.read())), end=None)
    libraries = [item for item in top if item[0] == "library"]
    if len(libraries) != 1:
        raise SystemExit(f"{path}: {len(libraries)} libraries")
    cells = [item for item in libraries[0][2] if item[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells")
    pins = {}
    for name, arguments, body in cells[0][2]:
        if name == "bus":
            members = [item for item in body if item[0] == "pin"]
        elif name == "pin":
            members = [(name, arguments, body)]
        else:
            continue
        for _, pin_arguments, pin_body in members:
            pin = {"attributes": {}, "arcs": {}}
            for key, key_arguments, value in pin_body:
                if key_arguments is None:
                    pin["attributes"][key] = value
                elif key == "timing":
                    attributes = {item[0]: item[2] for item in value if item[1] is None}
                    arc = (attributes.get("related_pin"), attributes.get("timing_type", "combinational"),
                           attributes.get("timing_sense", ""))
                    tables = {}
                    for table, table_arguments, table_body in value:
                        if table_arguments is None:
                            continue
                        values = [item for item in table_body if item[0] == "values"]
                        tables[table] = numbers(values[0][1]) if values else []
                    pin["arcs"][arc] = tables
            pins[pin_arguments[0]] = pin
    if not pins:
        raise SystemExit(f"{path}: no pins")
    return pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_liberty.py REFERENCE.lib NEW.lib")
    reference_path, new_path = sys.argv[1:]
    reference = read_view(reference_path)
    new = read_view(new_path)
    failures = []
    changes = []
    for name in sorted(set(reference) | set(new)):
        if name not in new:
            failures.append(f"pin {name}: only in {reference_path}")
            continue
        if name not in reference:
            failures.append(f"pin {name}: only in {new_path}")
            continue
        old_pin = reference[name]
        new_pin = new[name]
        if old_pin["attributes"].get("direction") != new_pin["attributes"].get("direction"):
            failures.append(f"pin {name}: direction changed")
        for key in ("capacitance", "max_capacitance", "max_transition"):
            if key in old_pin["attributes"] or key in new_pin["attributes"]:
                old_value = float(old_pin["attributes"].get(key, "nan"))
                new_value = float(new_pin["attributes"].get(key, "nan"))
                if old_value != new_value:
                    changes.append((abs(new_value - old_value), f"pin {name} {key}: {old_value:g} to {new_value:g}"))
        for arc in sorted(set(old_pin["arcs"]) | set(new_pin["arcs"]), key=str):
            where = f"pin {name} arc from {arc[0]} ({arc[1]}{', ' + arc[2] if arc[2] else ''})"
            if arc not in new_pin["arcs"] or arc not in old_pin["arcs"]:
                failures.append(f"{where}: only in {reference_path if arc not in new_pin['arcs'] else new_path}")
                continue
            for table in sorted(set(old_pin["arcs"][arc]) | set(new_pin["arcs"][arc])):
                old_values = old_pin["arcs"][arc].get(table)
                new_values = new_pin["arcs"][arc].get(table)
                if old_values is None or new_values is None or len(old_values) != len(new_values):
                    failures.append(f"{where}: table {table} differs in shape")
                    continue
                difference = max((abs(a - b) for a, b in zip(old_values, new_values)), default=0.0)
                if difference > 0:
                    changes.append((difference, f"{where} {table}: up to {difference:.5f}"))
    for failure in failures:
        print(f"FAIL {failure}")
    arcs = sum(len(pin["arcs"]) for pin in reference.values())
    print(f"{new_path} against {reference_path}: {len(reference)} pins, {arcs} arcs, "
          f"{len(changes)} values changed, largest change {max((item[0] for item in changes), default=0.0):.5f}")
    for difference, text in sorted(changes, reverse=True)[:10]:
        print(f"  {text}")
    if failures:
        print(f"liberty comparison: FAIL, {len(failures)} pins or arcs differ")
        sys.exit(1)
    print("liberty comparison: PASS, same pins and arcs")


main()
