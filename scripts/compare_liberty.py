#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

TOKEN = re.compile(
    r"""(?P<space>[ \t\r\f]+|\\\r?\n)
      | (?P<newline>\n)
      | (?P<comment>/\*.*?\*/|//[^\n]*)
      | (?P<string>"(?:\\.|[^"\\])*")
      | (?P<punct>[(){}:;,])
      | (?P<word>[^\s(){}:;,"]+)
      | (?P<other>.)""",
    re.VERBOSE | re.DOTALL,
)
TABLE_KINDS = (
    "cell_rise", "cell_fall", "rise_transition", "fall_transition",
    "rise_constraint", "fall_constraint",
)
TIME_UNITS = {"ps": 1.0, "ns": 1e3, "us": 1e6, "fs": 1e-3}
CAP_UNITS = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
CAP_ATTRIBUTES = ("capacitance", "rise_capacitance", "fall_capacitance")
CAP_RANGES = ("rise_capacitance_range", "fall_capacitance_range")
SHORT_VARIABLES = {
    "related_pin_transition": "related",
    "constrained_pin_transition": "constrained",
    "input_net_transition": "input",
    "total_output_net_capacitance": "load",
}


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def tokenize(text):
    line = 1
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise ParseError(f"line {line}: unexpected character {value!r}")
        if kind in ("word", "string", "punct"):
            result.append((kind, value, line))
        line += value.count("\n")
    return result


def parse(text):
    stream = tokenize(text)
    position = 0

    def peek():
        if position >= len(stream):
            raise ParseError("the file ends inside a group")
        return stream[position]

    def expect(value):
        nonlocal position
        token = peek()
        if token[1] != value:
            raise ParseError(f"line {token[2]}: expected {value!r}, found {token[1]!r}")
        position += 1

    def read_arguments():
        nonlocal position
        expect("(")
        arguments = []
        current = []
        while True:
            kind, value, line = peek()
            position += 1
            if value == ")":
                break
            if value == ",":
                arguments.append(" ".join(current))
                current = []
            elif kind in ("word", "string"):
                current.append(unquote(value))
            else:
                raise ParseError(f"line {line}: unexpected {value!r} in an argument list")
        if current or arguments:
            arguments.append(" ".join(current))
        return arguments

    def read_body(group):
        nonlocal position
        while True:
            kind, value, line = peek()
            if value == "}":
                position += 1
                return
            if kind != "word":
                raise ParseError(f"line {line}: expected a name, found {value!r}")
            position += 1
            name = value
            following = peek()
            if following[1] == ":":
                position += 1
                parts = []
                while peek()[1] not in (";", "}"):
                    token = peek()
                    if token[1] in ("{", ":"):
                        raise ParseError(f"line {token[2]}: unexpected {token[1]!r} in attribute {name}")
                    parts.append(unquote(token[1]))
                    position += 1
                if not parts:
                    raise ParseError(f"line {line}: attribute {name} has no value")
                if peek()[1] == ";":
                    position += 1
                group.simple[name] = " ".join(parts)
            elif following[1] == "(":
                arguments = read_arguments()
                after = peek()
                if after[1] == "{":
                    position += 1
                    child = Group(name, arguments, line)
                    read_body(child)
                    group.groups.append(child)
                elif after[1] == ";":
                    position += 1
                    group.complex.setdefault(name, []).append(arguments)
                elif after[1] == "}" or after[0] == "word":
                    group.complex.setdefault(name, []).append(arguments)
                else:
                    raise ParseError(f"line {after[2]}: unexpected {after[1]!r} after {name}(...)")
            else:
                raise ParseError(f"line {following[2]}: unexpected {following[1]!r} after {name}")

    top = Group("file", [], 0)
    while position < len(stream):
        kind, value, line = stream[position]
        if value != "library":
            raise ParseError(f"line {line}: expected a library group, found {value!r}")
        position += 1
        arguments = read_arguments()
        expect("{")
        library = Group("library", arguments, line)
        read_body(library)
        top.groups.append(library)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ParseError(f"expected one library group, found {len(libraries)}")
    return libraries[0]


def unit_factor(text, units, what):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([A-Za-z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ParseError(f"cannot read the {what} {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise ParseError(f"{where}: non-numeric table entry in {text!r}") from None


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def shape(self):
        return tuple(len(index) for index in self.indices)

    def at(self, position):
        offset = 0
        for size, item in zip(self.shape(), position):
            offset = offset * size + item
        return self.values[offset]

    def evaluate(self, point):
        if not self.indices:
            return self.values[0]
        # multilinear, extrapolated from the end segments
        corners = []
        for index, coordinate in zip(self.indices, point):
            if len(index) == 1:
                corners.append(((0, 1.0),))
                continue
            upper = 1
            while upper < len(index) - 1 and index[upper] < coordinate:
                upper += 1
            lower = upper - 1
            span = index[upper] - index[lower]
            weight = (coordinate - index[lower]) / span if span else 0.0
            corners.append(((lower, 1.0 - weight), (upper, weight)))
        total = 0.0
        for combination in itertools.product(*corners):
            weight = 1.0
            for _, factor in combination:
                weight *= factor
            total += weight * self.at(tuple(item for item, _ in combination))
        return total


class Library:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ParseError(str(error)) from None
        root = parse(text)
        self.name = root.arguments[0] if root.arguments else ""
        if "time_unit" not in root.simple:
            raise ParseError("the library has no time_unit")
        self.time_unit = root.simple["time_unit"]
        self.to_ps = unit_factor(self.time_unit, TIME_UNITS, "time_unit")
        if "capacitive_load_unit" not in root.complex:
            raise ParseError("the library has no capacitive_load_unit")
        load_unit = root.complex["capacitive_load_unit"][0]
        if len(load_unit) != 2:
            raise ParseError(f"cannot read capacitive_load_unit {load_unit}")
        self.cap_unit = " ".join(load_unit)
        self.to_ff = unit_factor("".join(load_unit), CAP_UNITS, "capacitive_load_unit")

        self.templates = {}
        for template in root.children("lu_table_template"):
            name = template.arguments[0]
            variables = []
            for number in (1, 2, 3):
                variable = template.simple.get(f"variable_{number}")
                if variable is None:
                    break
                variables.append(variable)
            indices = []
            for number in range(1, len(variables) + 1):
                entry = template.complex.get(f"index_{number}")
                indices.append(numbers(",".join(entry[0]), f"template {name}") if entry else None)
            self.templates[name] = (variables, indices)

        cells = root.children("cell")
        if not cells:
            raise ParseError("the library has no cell")
        self.cells = {}
        for cell in cells:
            arcs = {}
            pins = {}
            for pin in self.pins_of(cell):
                try:
                    self.read_pin(pin, pins)
                except ValueError as error:
                    raise ParseError(f"line {pin.line}: {error}") from None
                self.read_timing(pin, arcs)
            self.cells[cell.arguments[0]] = (arcs, pins)

    def pins_of(self, group):
        for child in group.groups:
            if child.kind == "pin":
                yield child
            elif child.kind in ("bus", "bundle"):
                # timing written on the bus itself applies to every bit, so the bus counts as a pin
                if child.children("timing"):
                    yield child
                yield from self.pins_of(child)

    def scale(self, variable):
        if "capacitance" in variable:
            return self.to_ff
        if "transition" in variable or "time" in variable:
            return self.to_ps
        return 1.0

    def read_table(self, group, where):
        template = group.arguments[0] if group.arguments else "scalar"
        if template == "scalar":
            variables, indices = [], []
        elif template in self.templates:
            variables, indices = self.templates[template]
            indices = list(indices)
        else:
            raise ParseError(f"{where}: unknown template {template}")
        for number in range(1, len(variables) + 1):
            entry = group.complex.get(f"index_{number}")
            if entry:
                indices[number - 1] = numbers(",".join(entry[0]), where)
            if indices[number - 1] is None:
                raise ParseError(f"{where}: index_{number} of template {template} is missing")
        if "values" not in group.complex:
            raise ParseError(f"{where}: table without values")
        values = []
        for row in group.complex["values"][0]:
            values.extend(numbers(row, where))
        expected = 1
        for index in indices:
            expected *= len(index)
        if len(values) != expected:
            raise ParseError(f"{where}: {len(values)} values for a table of {expected}")
        indices = [[value * self.scale(variable) for value in index] for variable, index in zip(variables, indices)]
        return Table(variables, indices, [value * self.to_ps for value in values])

    def read_pin(self, pin, pins):
        for name in pin.arguments:
            attributes = {"direction": pin.simple.get("direction", "")}
            for attribute in CAP_ATTRIBUTES + ("max_capacitance",):
                if attribute in pin.simple:
                    attributes[attribute] = float(pin.simple[attribute]) * self.to_ff
            for attribute in CAP_RANGES:
                if attribute in pin.complex:
                    low, high = (float(item) * self.to_ff for item in pin.complex[attribute][0])
                    attributes[attribute + "_low"] = low
                    attributes[attribute + "_high"] = high
            if "max_transition" in pin.simple:
                attributes["max_transition"] = float(pin.simple["max_transition"]) * self.to_ps
            pins[name] = attributes

    def read_timing(self, pin, arcs):
        for name in pin.arguments:
            for timing in pin.children("timing"):
                condition = timing.simple.get("sdf_cond", timing.simple.get("when", "-"))
                key = (
                    name,
                    timing.simple.get("related_pin", "-"),
                    timing.simple.get("timing_type", "combinational"),
                    timing.simple.get("timing_sense", "-"),
                    condition,
                )
                for table in timing.groups:
                    if table.kind not in TABLE_KINDS:
                        continue
                    where = f"line {table.line}"
                    arc = key + (table.kind,)
                    repeat = 1
                    while arc in arcs:
                        repeat += 1
                        arc = key + (f"{table.kind}#{repeat}",)
                    arcs[arc] = self.read_table(table, where)


def union(first, second):
    merged = []
    for value in sorted(first + second):
        if not merged or abs(value - merged[-1]) > 1e-6 * max(1.0, abs(value)):
            merged.append(value)
    return merged


def same_grid(old, new):
    if old.variables != new.variables or old.shape() != new.shape():
        return False
    return all(
        abs(a - b) <= 1e-6 * max(1.0, abs(a))
        for first, second in zip(old.indices, new.indices)
        for a, b in zip(first, second)
    )


def largest_move(old, new):
    """Largest change new - old, with the values, the grid and the position on it."""
    if old.variables != new.variables:
        raise ParseError(f"table variables differ: {old.variables} against {new.variables}")
    same = same_grid(old, new)
    grid = old.indices if same else [union(first, second) for first, second in zip(old.indices, new.indices)]
    best = None
    for position in itertools.product(*(range(len(index)) for index in grid)):
        if same:
            before, after = old.at(position), new.at(position)
        else:
            point = [index[item] for index, item in zip(grid, position)]
            before, after = old.evaluate(point), new.evaluate(point)
        if best is None or abs(after - before) > abs(best[0]):
            best = (after - before, before, after, position)
    change, before, after, position = best
    return change, before, after, describe(old.variables, grid, position), same


def describe(variables, grid, position):
    if not variables:
        return "scalar"
    parts = []
    for variable, index, item in zip(variables, grid, position):
        unit = "fF" if "capacitance" in variable else "ps"
        parts.append(f"{SHORT_VARIABLES.get(variable, variable)} {index[item]:g} {unit}")
    return "(" + ",".join(str(item) for item in position) + ") " + ", ".join(parts)


def simple_table(header, rows):
    rows = [[str(cell) if str(cell) != "" else "-" for cell in row] for row in rows]
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{item:<{width}}" for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{item:<{width}}" for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def section(title, lines):
    return ["", title, "-" * len(title), ""] + lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="Liberty view of the released level")
    parser.add_argument("new", help="Liberty view to compare against it")
    parser.add_argument("--threshold-ps", type=float, default=1.0)
    parser.add_argument("--threshold-ff", type=float, default=0.0, help="smallest pin capacitance change listed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # a failed run must not leave an earlier report behind
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    libraries = []
    for path in (arguments.old, arguments.new):
        try:
            library = Library(path)
        except ParseError as error:
            print(f"LIBERTY COMPARE FAILED: {path}: {error}", file=sys.stderr)
            return 1
        arcs = sum(len(cell[0]) for cell in library.cells.values())
        if arcs == 0:
            print(f"LIBERTY COMPARE FAILED: {path}: no timing arc found", file=sys.stderr)
            return 1
        libraries.append(library)
    old, new = libraries

    # cells matched by name, or the single cell of each view
    if len(old.cells) == 1 and len(new.cells) == 1:
        pairs = [(next(iter(old.cells)), next(iter(new.cells)))]
        unmatched_cells = []
    else:
        pairs = [(name, name) for name in sorted(old.cells) if name in new.cells]
        unmatched_cells = sorted(set(old.cells) ^ set(new.cells))

    threshold = arguments.threshold_ps
    moved = []
    only_old = []
    only_new = []
    pin_changes = []
    pins_only = []
    compared = 0
    largest = None
    for old_cell, new_cell in pairs:
        old_arcs, old_pins = old.cells[old_cell]
        new_arcs, new_pins = new.cells[new_cell]
        for arc in sorted(old_arcs):
            if arc not in new_arcs:
                only_old.append(arc)
                continue
            try:
                change, before, after, place, same = largest_move(old_arcs[arc], new_arcs[arc])
            except ParseError as error:
                print(f"LIBERTY COMPARE FAILED: arc {' '.join(arc)}: {error}", file=sys.stderr)
                return 1
            compared += 1
            entry = (arc, before, after, change, place, "same" if same else "changed")
            if largest is None or abs(change) > abs(largest[3]):
                largest = entry
            if abs(change) > threshold:
                moved.append(entry)
        only_new.extend(arc for arc in sorted(new_arcs) if arc not in old_arcs)

        for name in sorted(set(old_pins) | set(new_pins)):
            if name not in new_pins or name not in old_pins:
                pins_only.append((name, "released" if name in old_pins else "compared"))
                continue
            before, after = old_pins[name], new_pins[name]
            for attribute in sorted(set(before) | set(after)):
                first, second = before.get(attribute), after.get(attribute)
                if not isinstance(first, float) or not isinstance(second, float):
                    if first != second:
                        pin_changes.append((name, attribute, first, second, "-"))
                    continue
                limit = threshold if attribute == "max_transition" else arguments.threshold_ff
                if abs(second - first) > limit:
                    pin_changes.append((name, attribute, f"{first:g}", f"{second:g}", f"{second - first:+.6g}"))

    moved.sort(key=lambda entry: (-abs(entry[3]), entry[0]))
    lines = [
        "Liberty comparison",
        "==================",
        "",
        f"Released view: {old.path} (library {old.name}, time unit {old.time_unit}, load unit {old.cap_unit}).",
        f"Compared view: {new.path} (library {new.name}, time unit {new.time_unit}, load unit {new.cap_unit}).",
        "",
        f"An arc is listed when any entry of its table moved by more than {threshold:g} ps. "
        "An arc is one table of one timing group, matched by pin, related pin, timing type, timing sense and "
        "condition (sdf_cond or when). Times are in ps and capacitances in fF. Where the two tables have "
        "different index values, both are interpolated onto the union of the two grids, and the position "
        "given is on that grid.",
    ]
    if unmatched_cells:
        lines += ["", f"Cells in one view only: {', '.join(unmatched_cells)}."]

    arc_header = ("pin", "related", "type", "sense", "condition", "table")
    rows = [arc + (f"{before:.2f}", f"{after:.2f}", f"{change:+.2f}", place, grid)
            for arc, before, after, change, place, grid in moved]
    header = arc_header + ("old", "new", "change", "largest at", "grid")
    lines += section(f"Arcs moved by more than {threshold:g} ps ({len(moved)})",
                     simple_table(header, rows) if rows else ["None."])
    lines += section(f"Arcs in the released view only ({len(only_old)})",
                     simple_table(arc_header, only_old) if only_old else ["None."])
    lines += section(f"Arcs in the compared view only ({len(only_new)})",
                     simple_table(arc_header, only_new) if only_new else ["None."])
    lines += section(f"Pins in one view only ({len(pins_only)})",
                     simple_table(("pin", "view"), pins_only) if pins_only else ["None."])
    lines += section(f"Pin attribute changes ({len(pin_changes)})",
                     simple_table(("pin", "attribute", "old", "new", "change"), pin_changes)
                     if pin_changes else ["None."])

    if largest is None:
        largest_text = "largest move none"
    elif largest[3] == 0:
        largest_text = "largest move 0.00 ps"
    else:
        arc, _, _, change, place, _ = largest
        largest_text = f"largest move {change:+.2f} ps ({arc[0]} from {arc[1]}, {arc[2]} {arc[5]} at {place})"
    summary = (f"liberty compare: {compared} arcs compared, {len(moved)} moved by more than {threshold:g} ps, "
               f"{largest_text}, {len(only_old)} only in released, {len(only_new)} only in compared, "
               f"{len(pins_only)} pins in one view only, {len(pin_changes)} pin attribute changes")
    lines += section("Summary", [summary])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)

    if compared == 0:
        print("LIBERTY COMPARE FAILED: no arc is common to both views", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
