#!/usr/bin/env python3
"""Figures of a views folder's func timing models, as doc/integration.rst quotes them.

Reads oolong_qp_func_{slow,typ,fast}.lib of the folder given and prints, all in ns:
- per corner, the clock tree path arcs of clk and s_axi_aclk (the single value of the
  cell_rise table of the min_clock_tree_path and max_clock_tree_path arcs on the clock pin);
- at slow, the range of the clock-to-output arcs from each clock (the cell_rise tables of the
  rising_edge arcs, over every output and every load of the table);
- at slow, the range of the hold arcs of the inputs referred to each clock (the rise_constraint
  of the hold arcs, over every input).
Only rise values are read, as the notes quote them. Exit 1, with a message, on a missing file,
a model that does not parse, or an arc without the table or values the figures need.
"""
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk", "s_axi_aclk")
MODEL = "oolong_qp_func_{}.lib"


class ModelError(Exception):
    pass


# LIBERTY
# Groups name(args) { ... }, complex attributes name(args); and simple attributes name : value;
# where the semicolon may be left out at the end of a line, as OpenSTA writes the cell's area.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|\n|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        item = match.group(0)
        tokens.append((item, line))
        if item == "\n":
            line += 1
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0
        self.open = []

    def fail(self, message, line=None):
        if line is None and self.position >= len(self.tokens):
            raise ModelError(f"{self.path}: {message}")
        if line is None:
            line = self.tokens[self.position][1]
        raise ModelError(f"{self.path}: line {line}: {message}")

    def peek(self, newlines=False):
        while not newlines and self.position < len(self.tokens) and self.tokens[self.position][0] == "\n":
            self.position += 1
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            inside = f" inside {self.open[-1]}" if self.open else ""
            self.fail(f"the file ends{inside}, in the middle of a statement")
        if expected is not None and item != expected:
            self.fail(f"expected '{expected}', found '{item}'")
        self.position += 1
        return item

    def arguments(self):
        self.take("(")
        args = []
        while self.peek() != ")":
            item = self.take()
            if item == ",":
                continue
            if item in "{}(:;":
                self.fail(f"'{item}' inside an argument list")
            args.append(item.strip('"'))
        self.take(")")
        return args

    def body(self, group):
        while True:
            item = self.peek()
            if item is None:
                self.fail(f"the file ends inside {self.open[-1]}")
            if item == "}":
                self.take("}")
                self.open.pop()
                return group
            if item == ";":
                self.take(";")
                continue
            line = self.tokens[self.position][1]
            name = self.take()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_.]*", name):
                self.fail(f"'{name}' is not a statement name")
            following = self.peek()
            if following == ":":
                self.take(":")
                words = []
                while self.peek(newlines=True) not in (";", "\n", "}", None):
                    words.append(self.take().strip('"'))
                if not words:
                    self.fail(f"attribute {name} has no value", line)
                group.attributes.setdefault(name, []).append(" ".join(words))
            elif following == "(":
                args = self.arguments()
                if self.peek() == "{":
                    self.take("{")
                    self.open.append(f"{name}({', '.join(args)}) opened at line {line}")
                    group.groups.append(self.body(Group(name, args, line)))
                else:
                    group.complex.setdefault(name, []).append(args)
            else:
                self.fail(f"statement {name} is followed by '{following}'", line)

    def library(self):
        if self.peek() != "library":
            self.fail("the file does not start with a library group")
        line = self.tokens[self.position][1]
        self.take("library")
        args = self.arguments()
        self.take("{")
        self.open.append(f"library({', '.join(args)}) opened at line {line}")
        library = self.body(Group("library", args, line))
        if self.peek() is not None:
            self.fail(f"'{self.peek()}' after the end of the library group")
        return library


# ARCS
def one(group, name, where):
    values = group.attributes.get(name, [])
    if len(values) != 1:
        raise ModelError(f"{where}: {len(values)} '{name}' attributes, not one")
    return values[0]


def table(timing, kind, where):
    tables = timing.find(kind)
    if len(tables) != 1:
        raise ModelError(f"{where}: {len(tables)} {kind} tables, not one")
    rows = tables[0].complex.get("values", [])
    if len(rows) != 1 or not rows[0]:
        raise ModelError(f"{where}: {kind} has no values (line {tables[0].line})")
    values = []
    for text in rows[0]:
        for field in text.split(","):
            try:
                values.append(float(field))
            except ValueError:
                raise ModelError(f"{where}: {kind} value '{field.strip()}' is not a number (line {tables[0].line})")
    indexes = tables[0].complex.get("index_1", [])
    loads = []
    if indexes:
        try:
            loads = [float(field) for text in indexes[0] for field in text.split(",")]
        except ValueError:
            raise ModelError(f"{where}: {kind} index_1 is not a list of numbers (line {tables[0].line})")
        if len(loads) != len(values):
            raise ModelError(f"{where}: {kind} has {len(values)} values for {len(loads)} loads (line {tables[0].line})")
    return values, loads


def pins(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from group.find("pin")


def read_model(path):
    if not path.is_file():
        raise ModelError(f"{path}: missing")
    library = Parser(path).library()
    cells = library.find("cell")
    if len(cells) != 1:
        raise ModelError(f"{path}: {len(cells)} cells, not one")
    tree = {}
    outputs = {clock: [] for clock in CLOCKS}
    holds = {clock: [] for clock in CLOCKS}
    for pin in pins(cells[0]):
        if len(pin.args) != 1:
            raise ModelError(f"{path}: line {pin.line}: pin group with {len(pin.args)} names")
        name = pin.args[0]
        for timing in pin.find("timing"):
            where = f"{path}: line {timing.line}: pin {name}"
            kind = one(timing, "timing_type", where)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values, _ = table(timing, "cell_rise", where)
                if len(values) != 1:
                    raise ModelError(f"{where}: {kind} cell_rise has {len(values)} values, not one")
                if (name, kind) in tree:
                    raise ModelError(f"{where}: a second {kind} arc")
                tree[name, kind] = values[0]
            elif kind == "rising_edge" or kind.startswith("hold_"):
                clock = one(timing, "related_pin", where)
                if clock not in CLOCKS:
                    raise ModelError(f"{where}: {kind} arc related to '{clock}', not a clock pin")
                if kind == "rising_edge":
                    values, loads = table(timing, "cell_rise", where)
                    if not loads:
                        loads = [None] * len(values)
                    outputs[clock] += [(value, name, load) for value, load in zip(values, loads)]
                else:
                    values, _ = table(timing, "rise_constraint", where)
                    holds[clock] += [(value, name, kind) for value in values]
    for clock in CLOCKS:
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if (clock, kind) not in tree:
                raise ModelError(f"{path}: no {kind} arc on {clock}")
    return tree, outputs, holds


# FIGURES
def extent(arcs, path, clock, what):
    if not arcs:
        raise ModelError(f"{path}: no {what} arcs from {clock}")
    return min(arcs), max(arcs), len({arc[1] for arc in arcs})


def load(value):
    return "" if value is None else f", {value:.3f} pF"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=Path, help="views folder (build/views or build/views_eco)")
    args = parser.parse_args()
    try:
        models = {corner: read_model(args.views / MODEL.format(corner)) for corner in CORNERS}
        print(f"view_figures: {args.views}")
        print("clock tree path, func, cell_rise, ns: clk min, clk max, s_axi_aclk min, s_axi_aclk max")
        for corner in CORNERS:
            tree = models[corner][0]
            figures = [tree[clock, kind] for clock in CLOCKS for kind in ("min_clock_tree_path", "max_clock_tree_path")]
            print(f"  {corner:<4} " + " ".join(f"{value:.3f}" for value in figures))
        path = args.views / MODEL.format("slow")
        _, outputs, holds = models["slow"]
        print("clock-to-output, func slow, cell_rise over every output and load, ns")
        for clock in CLOCKS:
            low, high, count = extent(outputs[clock], path, clock, "clock-to-output")
            print(f"  {clock:<10} {low[0]:.3f} ({low[1]}{load(low[2])}) to {high[0]:.3f} ({high[1]}{load(high[2])}),"
                  f" {count} outputs")
        print("hold, func slow, rise_constraint over every input, ns")
        for clock in CLOCKS:
            low, high, count = extent(holds[clock], path, clock, "hold")
            print(f"  {clock:<10} {low[0]:.3f} ({low[1]}) to {high[0]:.3f} ({high[1]}), {count} inputs")
    except (ModelError, OSError, UnicodeDecodeError) as error:
        print(f"view_figures: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
