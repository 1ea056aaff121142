#!/usr/bin/env python3
# ============================================================================
# abstract_compare.py  Abstract against a released reference abstract
# ============================================================================

import argparse
import csv
import re
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

from checklib import CannotRun, main_guard, need_file

GRID_PER_UM = 1000
LISTED = 10
EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")


# ============================================================================
# Reading
# ============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.pins = {}
        self.obstructions = Counter()


class Pin:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.ports = 0
        self.shapes = Counter()


class Abstract:
    def __init__(self, path, label):
        self.path = path
        self.label = label
        self.header = {}
        self.macros = []
        self.unparsed = []
        self.off_grid = []


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            for token in re.findall(r'"[^"]*"|[^\s"]+', line):
                if token.startswith("#"):
                    break
                self.items.append((token, number))
        self.position = 0

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0

    def take(self):
        if self.position >= len(self.items):
            raise CannotRun(f"{self.path} ends inside a statement or section")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def statement(self):
        """Tokens up to the next semicolon, without it."""
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)


def grid(abstract, line, text):
    try:
        value = Decimal(text) * GRID_PER_UM
    except InvalidOperation:
        abstract.unparsed.append((line, f"the number '{text}'"))
        return 0
    if value != value.to_integral_value():
        abstract.off_grid.append((line, text))
    return int(value.to_integral_value())


def skip(abstract, tokens, where):
    line = tokens.line()
    words = tokens.statement()
    abstract.unparsed.append((line, f"{' '.join(words)} ; in {where}"))


def read_port(abstract, tokens, pin):
    layer = None
    while True:
        line = tokens.line()
        if tokens.peek() == "END":
            tokens.take()
            return
        words = tokens.statement()
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "CLASS" and len(words) == 2:
            classes = set(pin.statements.get("PORT CLASS", words[1]).split(",")) | {words[1]}
            pin.statements["PORT CLASS"] = ",".join(sorted(classes))
        elif words[0] == "RECT" and layer:
            coordinates = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if len(coordinates) != 4:
                abstract.unparsed.append((line, f"{' '.join(words)} ; in PIN {pin.name}"))
                continue
            x0, y0, x1, y1 = (grid(abstract, line, text) for text in coordinates)
            mask = tuple(words[1:3]) if words[1:2] == ["MASK"] else ()
            pin.shapes[(layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)) + mask] += 1
        else:
            abstract.unparsed.append((line, f"{' '.join(words)} ; in PIN {pin.name}"))


def read_pin(abstract, tokens, pin):
    while True:
        line = tokens.line()
        token = tokens.peek()
        if token == "END":
            tokens.take()
            closing = tokens.take()
            if closing != pin.name:
                abstract.unparsed.append((line, f"END {closing} closes PIN {pin.name}"))
            return
        if token == "PORT":
            tokens.take()
            pin.ports += 1
            read_port(abstract, tokens, pin)
            continue
        words = tokens.statement()
        if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) >= 2:
            pin.statements[words[0]] = " ".join(words[1:])
        else:
            abstract.unparsed.append((line, f"{' '.join(words)} ; in PIN {pin.name}"))


def read_obstructions(tokens, macro):
    layer = None
    while True:
        if tokens.peek() == "END":
            tokens.take()
            return
        words = tokens.statement()
        if words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
        else:
            macro.obstructions[layer] += 1


def read_macro(abstract, tokens, macro):
    while True:
        line = tokens.line()
        token = tokens.peek()
        if token == "END":
            tokens.take()
            closing = tokens.take()
            if closing != macro.name:
                abstract.unparsed.append((line, f"END {closing} closes MACRO {macro.name}"))
            return
        if token == "PIN":
            tokens.take()
            name = tokens.take()
            if name in macro.pins:
                abstract.unparsed.append((line, f"PIN {name} is given twice"))
            pin = macro.pins[name] = Pin(name)
            read_pin(abstract, tokens, pin)
            continue
        if token == "OBS":
            tokens.take()
            read_obstructions(tokens, macro)
            continue
        words = tokens.statement()
        if words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro.statements[words[0]] = (line, words[1:])
        else:
            abstract.unparsed.append((line, f"{' '.join(words)} ; in MACRO {macro.name}"))


def read_abstract(path, label):
    abstract = Abstract(need_file(path, label), label)
    tokens = Tokens(abstract.path)
    ended = False
    while tokens.peek() is not None:
        line = tokens.line()
        token = tokens.peek()
        if ended:
            skip(abstract, tokens, "the text after END LIBRARY")
        elif token == "MACRO":
            tokens.take()
            macro = Macro(tokens.take())
            abstract.macros.append(macro)
            read_macro(abstract, tokens, macro)
        elif token == "UNITS":
            tokens.take()
            while tokens.peek() != "END":
                words = tokens.statement()
                abstract.header[f"UNITS {words[0]}"] = " ".join(words[1:])
            tokens.take()
            if tokens.take() != "UNITS":
                abstract.unparsed.append((line, "UNITS is not closed by END UNITS"))
        elif token == "END":
            tokens.take()
            if tokens.take() != "LIBRARY":
                abstract.unparsed.append((line, "END outside a section"))
            ended = True
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            words = tokens.statement()
            abstract.header[words[0]] = " ".join(words[1:])
        else:
            skip(abstract, tokens, "the library header")
    if not abstract.macros:
        raise CannotRun(f"{path} holds no MACRO")
    return abstract


# ============================================================================
# Facts derived from a macro
# ============================================================================

def micron(value):
    return f"{value / GRID_PER_UM:.3f}"


def shape_text(shape):
    layer, x0, y0, x1, y1 = shape[:5]
    mask = f" {' '.join(shape[5:])}" if len(shape) > 5 else ""
    return f"{layer}{mask} ({micron(x0)} {micron(y0)} {micron(x1)} {micron(y1)})"


def die_box(abstract, macro):
    if "SIZE" not in macro.statements:
        raise CannotRun(f"{abstract.path}: MACRO {macro.name} gives no SIZE")
    line, words = macro.statements["SIZE"]
    if len(words) != 3 or words[1] != "BY":
        raise CannotRun(f"{abstract.path} line {line}: cannot read SIZE {' '.join(words)}")
    width, height = (grid(abstract, line, text) for text in (words[0], words[2]))
    origin_x, origin_y = 0, 0
    if "ORIGIN" in macro.statements:
        line, words = macro.statements["ORIGIN"]
        if len(words) != 2:
            raise CannotRun(f"{abstract.path} line {line}: cannot read ORIGIN {' '.join(words)}")
        origin_x, origin_y = (grid(abstract, line, text) for text in words)
    return (-origin_x, -origin_y, width - origin_x, height - origin_y)


def is_supply(pin):
    return pin.statements.get("USE") in SUPPLY_USES


def pin_edge(pin, box):
    """Edges that the pin's shapes touch, and its position along the one edge."""
    touched = {}
    for shape in pin.shapes:
        _layer, x0, y0, x1, y1 = shape[:5]
        for edge, touches, centre in (("west", x0 == box[0], y0 + y1), ("east", x1 == box[2], y0 + y1),
                                      ("south", y0 == box[1], x0 + x1), ("north", y1 == box[3], x0 + x1)):
            if touches:
                touched.setdefault(edge, []).append(centre / 2)
    if len(touched) != 1:
        return "+".join(sorted(touched)) or "none", None
    edge, centres = touched.popitem()
    return edge, min(centres)


def edge_orders(macro, box):
    """Signal pins by edge, from the north-west corner: west and east downwards, north and south eastwards."""
    edges = {}
    orders = {edge: [] for edge in EDGES}
    for name, pin in macro.pins.items():
        if is_supply(pin):
            continue
        edge, position = pin_edge(pin, box)
        edges[name] = edge
        if position is not None:
            orders[edge].append((-position if edge in ("west", "east") else position, name))
    return edges, {edge: [name for _, name in sorted(pins)] for edge, pins in orders.items()}


# ============================================================================
# Comparison
# ============================================================================

class Report:
    def __init__(self):
        self.misses = 0
        self.lines = []

    def item(self, name, misses, detail):
        if not misses:
            self.lines.append(f"PASS {name}: {detail}")
            return
        self.misses += len(misses)
        for text in misses[:LISTED]:
            self.lines.append(f"MISS {name}: {text}")
        if len(misses) > LISTED:
            self.lines.append(f"MISS {name}: {len(misses) - LISTED} more differences not listed")


def canonical(words):
    """Numbers on the grid, so that 0 and 0.000 compare equal."""
    shown = []
    for word in words:
        try:
            shown.append(micron(int(Decimal(word) * GRID_PER_UM)))
        except InvalidOperation:
            shown.append(word)
    return " ".join(shown)


def compare_statement(report, key, new, reference, default=None, required=True):
    given = [canonical(macro.statements[key][1]) if key in macro.statements else None for macro in (new, reference)]
    if given == [None, None]:
        if required:
            report.item(key, [], f"{default}, the default, since neither abstract gives {key}" if default
                        else "given in neither abstract")
        return
    found = [value if value is not None else default or "not given" for value in given]
    misses = [] if found[0] == found[1] else [f"{found[0]} in the new abstract, {found[1]} in the reference"]
    report.item(key, misses, found[1])


def compare(new_abstract, reference_abstract, build):
    report = Report()
    notes = []

    # Parsing
    for abstract in (new_abstract, reference_abstract):
        misses = [f"line {line}: cannot read {text}" for line, text in abstract.unparsed]
        misses += [f"line {line}: {text} um is off the {1 / GRID_PER_UM:g} um grid" for line, text in abstract.off_grid]
        if len(abstract.macros) != 1:
            misses.append(f"{len(abstract.macros)} macros ({', '.join(macro.name for macro in abstract.macros)}), "
                          f"where one is expected")
        report.item(f"read {abstract.label}", misses,
                    f"{abstract.path}, {len(abstract.macros[0].pins)} pins, every statement read")

    # Library header
    keys = sorted(set(new_abstract.header) | set(reference_abstract.header))
    misses = [f"{key} {new_abstract.header.get(key, 'not given')} in the new abstract, "
              f"{reference_abstract.header.get(key, 'not given')} in the reference"
              for key in keys if new_abstract.header.get(key) != reference_abstract.header.get(key)]
    report.item("header", misses, ", ".join(f"{key} {reference_abstract.header.get(key)}" for key in keys))

    # Macro
    new = new_abstract.macros[0]
    reference = reference_abstract.macros[0]
    report.item("macro name", [] if new.name == reference.name else
                [f"{new.name} in the new abstract, {reference.name} in the reference"], reference.name)
    new_box = die_box(new_abstract, new)
    reference_box = die_box(reference_abstract, reference)
    sizes = [(box[2] - box[0], box[3] - box[1]) for box in (new_box, reference_box)]
    report.item("SIZE", [] if sizes[0] == sizes[1] else
                [f"{micron(sizes[0][0])} BY {micron(sizes[0][1])} in the new abstract, "
                 f"{micron(sizes[1][0])} BY {micron(sizes[1][1])} in the reference"],
                f"{micron(sizes[1][0])} BY {micron(sizes[1][1])} um")
    report.item("die", [] if new_box == reference_box else
                [f"({', '.join(map(micron, new_box))}) um in the new abstract, "
                 f"({', '.join(map(micron, reference_box))}) um in the reference"],
                f"({', '.join(map(micron, reference_box))}) um")
    compare_statement(report, "CLASS", new, reference)
    compare_statement(report, "FOREIGN", new, reference)
    compare_statement(report, "ORIGIN", new, reference, default=canonical(["0", "0"]))
    compare_statement(report, "SYMMETRY", new, reference, required=False)
    compare_statement(report, "SITE", new, reference, required=False)

    # Pin set
    only_new = sorted(set(new.pins) - set(reference.pins))
    only_reference = sorted(set(reference.pins) - set(new.pins))
    report.item("pins", [f"{name} is in the reference only" for name in only_reference] +
                [f"{name} is in the new abstract only" for name in only_new],
                f"the same {len(reference.pins)} pins")
    common = [name for name in reference.pins if name in new.pins]

    # Pin statements
    for key in ("DIRECTION", "USE", "SHAPE", "PORT CLASS"):
        misses = []
        for name in common:
            mine = new.pins[name].statements.get(key)
            theirs = reference.pins[name].statements.get(key)
            if mine != theirs:
                misses.append(f"pin {name} has {mine or 'none'} in the new abstract, {theirs or 'none'} in the reference")
        given = sum(key in reference.pins[name].statements for name in common)
        if given or misses:
            report.item(key, misses, f"equal on {len(common)} pins")

    # Shapes of the signal and supply pins
    for label, supply in (("signal shapes", False), ("feed points", True)):
        misses = []
        names = [name for name in common if is_supply(reference.pins[name]) == supply]
        for name in names:
            mine = new.pins[name].shapes
            theirs = reference.pins[name].shapes
            if new.pins[name].ports != reference.pins[name].ports:
                misses.append(f"pin {name} has {new.pins[name].ports} ports in the new abstract, "
                              f"{reference.pins[name].ports} in the reference")
            if mine == theirs:
                continue
            extra = sorted((mine - theirs).elements())
            lost = sorted((theirs - mine).elements())
            if len(extra) == 1 and len(lost) == 1:
                misses.append(f"pin {name} has {shape_text(extra[0])} where the reference has {shape_text(lost[0])}")
                continue
            if supply and sum(mine.values()) != sum(theirs.values()):
                misses.append(f"pin {name} has {sum(mine.values())} shapes in the new abstract, "
                              f"{sum(theirs.values())} in the reference")
            for shape in lost[:3]:
                misses.append(f"pin {name}: {shape_text(shape)} is in the reference only")
            for shape in extra[:3]:
                misses.append(f"pin {name}: {shape_text(shape)} is in the new abstract only")
        if supply:
            detail = ", ".join(f"{name} {sum(reference.pins[name].shapes.values())} shapes on "
                               f"{'/'.join(sorted({shape[0] for shape in reference.pins[name].shapes}))}"
                               for name in names)
        else:
            detail = f"{sum(sum(reference.pins[name].shapes.values()) for name in names)} shapes of " \
                     f"{len(names)} pins, exact to {1 / GRID_PER_UM:g} um"
        if not names:
            misses.append("the reference holds no such pin")
        report.item(label, misses, detail)

    # Edges and order along each edge
    new_edges, new_orders = edge_orders(new, new_box)
    reference_edges, reference_orders = edge_orders(reference, reference_box)
    misses = []
    for name in common:
        if name not in reference_edges or name not in new_edges:
            continue
        mine, theirs = new_edges[name], reference_edges[name]
        for label, edge in (("new abstract", mine), ("reference", theirs)):
            if edge == "none":
                misses.append(f"pin {name} touches no edge of the die in the {label}")
            elif edge not in EDGES:
                misses.append(f"pin {name} touches the {edge.replace('+', ' and ')} edges of the die in the "
                              f"{label}, where one edge is expected")
        if mine in EDGES and theirs in EDGES and mine != theirs:
            misses.append(f"pin {name} is on the {mine} edge in the new abstract, on the {theirs} edge in the reference")
    counts = Counter(edge for edge in reference_edges.values())
    report.item("edges", misses, ", ".join(f"{edge} {counts[edge]}" for edge in EDGES))

    for edge in EDGES:
        if not new_orders[edge] and not reference_orders[edge]:
            notes.append(f"{edge} edge: no signal pin in either abstract")
            continue
        shared = set(new_orders[edge]) & set(reference_orders[edge])
        mine = [name for name in new_orders[edge] if name in shared]
        theirs = [name for name in reference_orders[edge] if name in shared]
        misses = []
        if mine != theirs:
            first = next(index for index, (got, want) in enumerate(zip(mine, theirs)) if got != want)
            misses.append(f"place {first + 1} holds {mine[first]} in the new abstract, {theirs[first]} "
                          f"in the reference")
            misses.append(f"{sum(got != want for got, want in zip(mine, theirs))} of {len(shared)} places differ")
        downward = edge in ("west", "east")
        report.item(f"{edge} order", misses,
                    f"{len(shared)} pins in the same order, {'north to south' if downward else 'west to east'}, "
                    f"{theirs[0]} to {theirs[-1]}" if theirs else "no pin on both")

    # Obstructions
    for abstract, macro in ((new_abstract, new), (reference_abstract, reference)):
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(macro.obstructions.items(), key=str))
        notes.append(f"OBS of the {abstract.label} not compared, since the logic inside may change "
                     f"(rectangles by layer: {layers or 'none'})")

    if build:
        write_table(Path(build), [(new_abstract, new, new_edges), (reference_abstract, reference, reference_edges)])
        notes.append(f"pin tables in {Path(build) / 'abstract_pins.csv'}")
    return report, notes


def write_table(build, abstracts):
    build.mkdir(parents=True, exist_ok=True)
    with open(build / "abstract_pins.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["abstract", "pin", "direction", "use", "edge", "shapes"])
        for abstract, macro, edges in abstracts:
            for name, pin in macro.pins.items():
                writer.writerow([abstract.label, name, pin.statements.get("DIRECTION", ""),
                                 pin.statements.get("USE", ""), edges.get(name, "supply"),
                                 " ".join(shape_text(shape) for shape in sorted(pin.shapes.elements()))])


# ============================================================================
# Main
# ============================================================================

def check(arguments):
    new = read_abstract(arguments.lef, "new abstract")
    reference = read_abstract(arguments.reference, "reference")
    report, notes = compare(new, reference, arguments.build)
    for line in report.lines:
        print(line)
    for note in notes:
        print(f"note: {note}")
    if report.misses:
        print(f"ABSTRACT FAIL ({report.misses} misses)")
        raise SystemExit(1)
    print("ABSTRACT PASS")


def main():
    parser = argparse.ArgumentParser(description="Compares an abstract with a released reference abstract")
    parser.add_argument("lef", help="the new abstract")
    parser.add_argument("--reference", required=True, help="the released abstract")
    parser.add_argument("--build", help="folder for the pin tables of both abstracts")
    arguments = parser.parse_args()
    main_guard("ABSTRACT", lambda: check(arguments))


if __name__ == "__main__":
    main()
