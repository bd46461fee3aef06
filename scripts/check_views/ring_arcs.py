#!/usr/bin/env python3
# ============================================================================
# ring_arcs.py   no timing arc from a ring input to a ring output
# ============================================================================

import os
import re
import sys

CELL = "wpq_slice"
RING_INPUTS = ["ring_in_valid"] + [f"ring_in_data[{bit}]" for bit in range(8)]
RING_OUTPUTS = ["ring_out_valid"] + [f"ring_out_data[{bit}]" for bit in range(8)]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[(){};:,]|[^\s(){};:,"]+|[ \t\r\f\v]+', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"line {line}: unexpected character {text[position]!r}")
        word = match.group()
        position = match.end()
        if word == "\n":
            yield ("newline", word, line)
        elif word.startswith('"'):
            yield ("word", word[1:-1], line)
        elif word in "(){};:,":
            yield (word, word, line)
        elif not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield ("word", word, line)
        line += word.count("\n")
    yield ("end", "", line)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Reader:
    def __init__(self, text):
        self.stream = tokens(text)
        self.token = next(self.stream)

    def advance(self):
        self.token = next(self.stream)

    def skip(self, *kinds):
        while self.token[0] in kinds:
            self.advance()

    def fail(self, what):
        found = "the end of the file" if self.token[0] == "end" else repr(self.token[1])
        raise Unreadable(f"line {self.token[2]}: {what}, found {found}")

    def statements(self, group, closing):
        while True:
            self.skip("newline", ";")
            if self.token[0] == closing:
                return
            if self.token[0] != "word":
                self.fail("a statement must start with a name")
            name = self.token[1]
            self.advance()
            if self.token[0] == ":":
                self.advance()
                value = []
                while self.token[0] not in (";", "newline", "}", "end"):
                    value.append(self.token[1])
                    self.advance()
                if not value:
                    self.fail(f"attribute {name} has no value")
                group.attributes[name] = " ".join(value)
            elif self.token[0] == "(":
                self.advance()
                arguments = []
                while self.token[0] != ")":
                    if self.token[0] == "word":
                        arguments.append(self.token[1])
                    elif self.token[0] not in (",", "newline"):
                        self.fail(f"unexpected token in the arguments of {name}")
                    self.advance()
                self.advance()
                self.skip("newline")
                if self.token[0] == "{":
                    self.advance()
                    child = Group(name, arguments)
                    self.statements(child, "}")
                    self.advance()
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, " ".join(arguments))
            else:
                self.fail(f"{name} is neither an attribute nor a group")


def read_library(path):
    try:
        with open(path, encoding="ascii", errors="strict") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error))
    top = Group("file", [])
    Reader(text).statements(top, "end")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{len(libraries)} library groups")
    return libraries[0]


# ----------------------------------------------------------------------------
# Pins and arcs of the cell
# ----------------------------------------------------------------------------

def bus_bits(scopes, bus):
    types = {group.names[0]: group for scope in scopes for group in scope.children("type") if group.names}
    bus_type = bus.attributes.get("bus_type")
    if bus_type not in types:
        raise Unreadable(f"bus {bus.names[0]} has no type {bus_type}")
    width = types[bus_type].attributes
    first, last = int(width["bit_from"]), int(width["bit_to"])
    step = 1 if last >= first else -1
    return [f"{bus.names[0]}[{bit}]" for bit in range(first, last + step, step)]


def base_name(name):
    return name.split("[")[0]


def cell_pins(library, cell):
    """Direction and timing groups of every bit, a bus's own arcs included"""
    pins = {}

    def add(name, direction, arcs):
        entry = pins.setdefault(name, {"direction": None, "arcs": []})
        entry["direction"] = direction or entry["direction"]
        entry["arcs"].extend(arcs)

    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                add(name, group.attributes.get("direction"), group.children("timing"))
        elif group.kind in ("bus", "bundle"):
            direction = group.attributes.get("direction")
            bits = bus_bits([library, cell], group) if group.kind == "bus" else []
            for bit in bits:
                add(bit, direction, group.children("timing"))
            for pin in group.children("pin"):
                for name in pin.names:
                    if name in bits or base_name(name) == group.names[0]:
                        add(name, pin.attributes.get("direction") or direction, pin.children("timing"))
    return pins


def check_model(path):
    """Problems of one model, each a line of text"""
    if not os.path.isfile(path):
        return [f"no model at {path}"]
    try:
        library = read_library(path)
    except (Unreadable, KeyError, ValueError) as error:
        return [f"unreadable: {error}"]

    cells = [cell for cell in library.children("cell") if cell.names == [CELL]]
    if len(cells) != 1:
        return [f"no cell {CELL}"]
    try:
        pins = cell_pins(library, cells[0])
    except (Unreadable, KeyError, ValueError) as error:
        return [f"unreadable: {error}"]

    problems = []
    for name, direction in [(pin, "input") for pin in RING_INPUTS] + [(pin, "output") for pin in RING_OUTPUTS]:
        if name not in pins:
            problems.append(f"{name}: not in the model")
        elif pins[name]["direction"] != direction:
            problems.append(f"{name}: direction {pins[name]['direction']}, not {direction}")

    ring_inputs = {base_name(pin) for pin in RING_INPUTS}
    for name in RING_OUTPUTS:
        for arc in pins.get(name, {"arcs": []})["arcs"]:
            related = arc.attributes.get("related_pin", "").split()
            kind = arc.attributes.get("timing_type", "combinational")
            for source in related:
                if base_name(source) in ring_inputs:
                    problems.append(f"{name}: {kind} arc from {source}")
    return problems


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def main(paths):
    if not paths:
        print("VIEWS RING ARCS FAIL: no model named")
        return 1
    failed = 0
    for path in paths:
        problems = check_model(path)
        if problems:
            failed += 1
            print(f"{path}: FAIL, {len(problems)} items")
            for problem in problems:
                print(f"  FAIL {problem}")
        else:
            print(f"{path}: {len(RING_OUTPUTS)} ring outputs, no arc from a ring input")
    if failed:
        print(f"VIEWS RING ARCS FAIL: {failed} of {len(paths)} models with faults")
        return 1
    print(f"VIEWS RING ARCS PASS: no arc from a ring input to a ring output in {len(paths)} models")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
