#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

LEF = "oolong_qp.lef"
PIN_LIST = "oolong_qp_pins.csv"
PIN_COLUMNS = ["port", "direction", "edge", "order", "x_um", "y_um", "layer"]
MOVED_PREFIX = "ld_"
MOVED_COUNT = 67


class ViewError(Exception):
    pass


# ABSTRACT
class Tokens:
    def __init__(self, path):
        text = re.sub(r"#[^\n]*", "", path.read_text())
        self.items = re.findall(r";|[^\s;]+", text)
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.items):
            raise ViewError(f"{self.path}: ends inside a statement")
        return self.items[self.position]

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item != expected:
            raise ViewError(f"{self.path}: expected '{expected}', found '{item}' at token {self.position}")
        self.position += 1
        return item

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def done(self):
        return self.position >= len(self.items)


def read_shapes(tokens, shapes):
    layer = None
    while tokens.peek() != "END":
        words = tokens.statement()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise ViewError(f"{tokens.path}: {words[0]} before any LAYER")
            numbers = [word for word in words[1:] if word != "MASK"]
            shapes.add((layer, words[0], tuple(float(number) for number in numbers)))
        else:
            raise ViewError(f"{tokens.path}: unexpected '{' '.join(words)}' in a shape list")
    tokens.take("END")


def read_pin(tokens, name):
    pin = {"attributes": {}, "shapes": set()}
    while True:
        word = tokens.peek()
        if word == "PORT":
            tokens.take()
            read_shapes(tokens, pin["shapes"])
        elif word == "END":
            tokens.take()
            tokens.take(name)
            return pin
        else:
            words = tokens.statement()
            pin["attributes"][words[0]] = " ".join(words[1:])


def read_lef(path):
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    tokens = Tokens(path)
    macro = None
    while not tokens.done():
        word = tokens.take()
        if word == "MACRO":
            if macro is not None:
                raise ViewError(f"{path}: more than one MACRO")
            name = tokens.take()
            macro = {"name": name, "attributes": {}, "pins": {}, "obstructions": set()}
            while True:
                word = tokens.peek()
                if word == "PIN":
                    tokens.take()
                    pin_name = tokens.take()
                    if pin_name in macro["pins"]:
                        raise ViewError(f"{path}: pin {pin_name} twice")
                    macro["pins"][pin_name] = read_pin(tokens, pin_name)
                elif word == "OBS":
                    tokens.take()
                    read_shapes(tokens, macro["obstructions"])
                elif word == "END":
                    tokens.take()
                    tokens.take(name)
                    break
                else:
                    words = tokens.statement()
                    macro["attributes"][words[0]] = " ".join(words[1:])
        elif word == "UNITS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take("END")
            tokens.take("UNITS")
        elif word == "END":
            tokens.take("LIBRARY")
        else:
            while tokens.peek() != ";":
                tokens.take()
            tokens.take(";")
    if macro is None:
        raise ViewError(f"{path}: no MACRO")
    return macro


def shape_text(shape):
    layer, kind, numbers = shape
    return f"{layer} {kind} " + " ".join(f"{number:g}" for number in numbers)


def compare_lef(base, eco):
    differing = set()
    other = []
    for key in sorted(set(base["attributes"]) | set(eco["attributes"])):
        old, new = base["attributes"].get(key), eco["attributes"].get(key)
        if old != new:
            print(f"lef macro {key}: {old} -> {new}")
            other.append(f"macro {key}")

    for name in sorted(set(base["pins"]) | set(eco["pins"])):
        if name not in eco["pins"] or name not in base["pins"]:
            print(f"lef pin {name}: only in the {'base' if name in base['pins'] else 'ECO'}")
            other.append(f"pin {name} missing")
            continue
        old, new = base["pins"][name], eco["pins"][name]
        changes = []
        for key in sorted(set(old["attributes"]) | set(new["attributes"])):
            if old["attributes"].get(key) != new["attributes"].get(key):
                changes.append(f"{key} {old['attributes'].get(key)} -> {new['attributes'].get(key)}")
        removed = sorted(old["shapes"] - new["shapes"])
        added = sorted(new["shapes"] - old["shapes"])
        if removed or added:
            changes.append("; ".join(shape_text(shape) for shape in removed) + " -> "
                           + "; ".join(shape_text(shape) for shape in added))
        if changes:
            differing.add(name)
            print(f"lef pin {name}: " + ", ".join(changes))

    removed = base["obstructions"] - eco["obstructions"]
    added = eco["obstructions"] - base["obstructions"]
    for shape in sorted(removed):
        print(f"lef obstruction only in the base: {shape_text(shape)}")
    for shape in sorted(added):
        print(f"lef obstruction only in the ECO: {shape_text(shape)}")
    if removed or added:
        other.append("obstructions")
    return differing, other


# PIN LIST
def read_pin_list(path):
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    with path.open(newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != PIN_COLUMNS:
        raise ViewError(f"{path}: header {header}, expected {PIN_COLUMNS}")
    rows = {}
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(PIN_COLUMNS):
            raise ViewError(f"{path}: row {number} has {len(fields)} fields")
        row = dict(zip(PIN_COLUMNS, fields))
        try:
            row["order"] = int(row["order"])
            row["x_um"] = float(row["x_um"])
            row["y_um"] = float(row["y_um"])
        except ValueError as error:
            raise ViewError(f"{path}: row {number}: {error}") from None
        if row["port"] in rows:
            raise ViewError(f"{path}: {row['port']} listed twice")
        rows[row["port"]] = row
    if not rows:
        raise ViewError(f"{path}: no pins")
    return rows


def field_text(value):
    return f"{value:.3f}" if isinstance(value, float) else str(value)


def compare_pin_lists(base, eco):
    differing = set()
    other = []
    for name in sorted(set(base) | set(eco)):
        if name not in base or name not in eco:
            print(f"pin list {name}: only in the {'base' if name in base else 'ECO'}")
            other.append(f"row {name} missing")
            continue
        changes = [f"{column} {field_text(base[name][column])} -> {field_text(eco[name][column])}"
                   for column in PIN_COLUMNS[1:] if base[name][column] != eco[name][column]]
        if changes:
            differing.add(name)
            print(f"pin list {name}: " + ", ".join(changes))
    return differing, other


# The pin list and the abstract of one folder must describe the same pins, or the comparison of
# one would say nothing about the other.
def check_folder(label, lef, pins):
    problems = 0
    signal = {name for name, pin in lef["pins"].items() if pin["attributes"].get("USE") not in ("POWER", "GROUND")}
    for name in sorted(signal ^ set(pins)):
        print(f"{label}: {name} is in {'the abstract' if name in signal else 'the pin list'} only")
        problems += 1
    for name in sorted(signal & set(pins)):
        shapes = [shape for shape in lef["pins"][name]["shapes"] if shape[1] == "RECT"]
        row = pins[name]
        if len(shapes) != 1:
            print(f"{label}: {name} has {len(shapes)} rectangles in the abstract")
            problems += 1
            continue
        layer, _, (x1, y1, x2, y2) = shapes[0]
        if layer != row["layer"] or abs((x1 + x2) / 2 - row["x_um"]) > 0.0005 \
                or abs((y1 + y2) / 2 - row["y_um"]) > 0.0005:
            print(f"{label}: {name} is {shape_text(shapes[0])} in the abstract, "
                  f"{row['layer']} at {row['x_um']:.3f} {row['y_um']:.3f} in the pin list")
            problems += 1
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compares the ECO revision's hand-off views with the base's.")
    parser.add_argument("base", type=Path, help="the base revision's views folder")
    parser.add_argument("eco", type=Path, help="the ECO revision's views folder")
    arguments = parser.parse_args()

    try:
        base_lef = read_lef(arguments.base / LEF)
        eco_lef = read_lef(arguments.eco / LEF)
        base_pins = read_pin_list(arguments.base / PIN_LIST)
        eco_pins = read_pin_list(arguments.eco / PIN_LIST)
    except ViewError as error:
        print(f"compare_views: FAIL {error}")
        return 2

    failures = []
    for label, lef, pins in (("base", base_lef, base_pins), ("ECO", eco_lef, eco_pins)):
        problems = check_folder(label, lef, pins)
        if problems:
            failures.append(f"{problems} pins differ between the {label}'s abstract and pin list")

    moved = {name for name in base_pins if name.startswith(MOVED_PREFIX)}
    if len(moved) != MOVED_COUNT:
        failures.append(f"the base lists {len(moved)} {MOVED_PREFIX}* pins, not {MOVED_COUNT}")

    lef_differing, lef_other = compare_lef(base_lef, eco_lef)
    list_differing, list_other = compare_pin_lists(base_pins, eco_pins)
    for view, differing, other in (("abstract", lef_differing, lef_other), ("pin list", list_differing, list_other)):
        unexpected = sorted(differing - moved)
        unchanged = sorted(moved - differing)
        print(f"compare_views: {view}: {len(differing)} pins differ, {len(differing & moved)} of them "
              f"{MOVED_PREFIX}*, {len(unexpected)} others; {len(unchanged)} {MOVED_PREFIX}* pins unchanged; "
              f"other differences: {', '.join(other) if other else 'none'}")
        if unexpected:
            failures.append(f"{view}: pins other than {MOVED_PREFIX}* differ: {', '.join(unexpected[:5])}"
                            + (f" and {len(unexpected) - 5} more" if len(unexpected) > 5 else ""))
        if unchanged:
            failures.append(f"{view}: {len(unchanged)} {MOVED_PREFIX}* pins did not change")
        if other:
            failures.append(f"{view}: {', '.join(other)}")

    if failures:
        for failure in failures:
            print(f"compare_views: FAIL {failure}")
        return 1
    print(f"compare_views: PASS exactly the {MOVED_COUNT} {MOVED_PREFIX}* pins differ, in the abstract and in the pin list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
