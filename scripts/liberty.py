# ============================================================================
# liberty.py
# Liberty reader and table lookup
# ============================================================================

import bisect
import re


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def get(self, key, default=None):
        values = self.attributes.get(key)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class ParseError(Exception):
    pass


token = re.compile(r"""
    (?P<space>[ \t\r]+|/\*.*?\*/|//[^\n]*|\\\n)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[^\s{}();:,"]+)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = token.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        line += value.count("\n")
        position = match.end()
        if kind == "space":
            continue
        if kind == "string":
            value = value[1:-1].replace("\\\n", "")
        yield kind, value, line


def parse(text):
    stream = list(tokens(text))
    index = 0

    def peek(skip_newlines=True):
        nonlocal index
        while skip_newlines and index < len(stream) and stream[index][0] == "newline":
            index += 1
        return stream[index] if index < len(stream) else ("end", "", -1)

    def take(expected=None):
        nonlocal index
        kind, value, line = peek()
        if expected is not None and value != expected:
            raise ParseError(f"line {line}: expected {expected!r}, found {value!r}")
        index += 1
        return kind, value, line

    def body(group):
        while True:
            kind, value, line = peek()
            if value == "}" or kind == "end":
                return
            if kind not in ("word", "string"):
                raise ParseError(f"line {line}: unexpected {value!r}")
            take()
            key = value
            _, follow, line = peek()

            # Simple attribute, whose semicolon some kit files leave out
            if follow == ":":
                take(":")
                parts = []
                while True:
                    kind, value, line = peek(skip_newlines=False)
                    if kind in ("newline", "end") or value in (";", "}"):
                        break
                    take()
                    parts.append(value)
                if peek(skip_newlines=False)[1] == ";":
                    take(";")
                group.attributes.setdefault(key, []).append(" ".join(parts))
                continue

            # Group or complex attribute
            if follow != "(":
                raise ParseError(f"line {line}: {key!r} is followed by {follow!r}")
            take("(")
            args = []
            current = []
            while True:
                kind, value, line = take()
                if kind == "end":
                    raise ParseError(f"unclosed argument list of {key!r}")
                if value == ")":
                    break
                if value == ",":
                    args.append(" ".join(current))
                    current = []
                else:
                    current.append(value)
            if current:
                args.append(" ".join(current))
            if peek()[1] == "{":
                take("{")
                child = Group(key, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if peek(skip_newlines=False)[1] == ";":
                    take(";")
                group.attributes.setdefault(key, []).append(args)

    root = Group("file", [])
    body(root)
    if peek()[0] != "end":
        raise ParseError(f"line {peek()[2]}: text after the last group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ParseError(f"{len(libraries)} library groups")
    return libraries[0]


def read(path):
    with open(path) as file:
        try:
            return parse(file.read())
        except ParseError as error:
            raise ParseError(f"{path}: {error}") from None


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


# ----------------------------------------------------------------------------
# Cells, pins and tables
# ----------------------------------------------------------------------------

def cells(library):
    return {cell.name(): cell for cell in library.children("cell")}


def pins(cell):
    """Pins of a cell by name, bus pins under their bus name."""
    found = {}
    for pin in cell.children("pin"):
        found[pin.name()] = [pin]
    for bus in cell.children("bus"):
        found[bus.name()] = [bus] + bus.children("pin")
    return found


def direction(cell, pin):
    for group in pins(cell).get(pin, []):
        value = group.get("direction")
        if value:
            return value
    return None


class Table:
    def __init__(self, library, group):
        template = None
        if group.args and group.args[0] != "scalar":
            templates = {item.name(): item for item in library.children("lu_table_template")}
            if group.args[0] not in templates:
                raise ParseError(f"table template {group.args[0]} is not defined")
            template = templates[group.args[0]]
        self.variables = []
        self.indices = []
        for number in (1, 2, 3):
            variable = template.get(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group.attributes["values"][0]]
        if len(self.variables) == 2:
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise ParseError(f"table {group.kind} does not match its indices")
            self.values = rows
        elif len(self.variables) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        else:
            self.values = rows[0][0]

    def __call__(self, **point):
        """Value at the named variables, interpolated and extrapolated linearly."""
        if not self.variables:
            return self.values
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise KeyError(f"table needs {variable}")
            coordinates.append(point[variable])
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def timings(cell, pin, timing_type, related_pin=None):
    found = []
    for group in pins(cell).get(pin, []):
        for timing in group.children("timing"):
            if timing.get("timing_type") != timing_type:
                continue
            if related_pin is not None and timing.get("related_pin") != related_pin:
                continue
            found.append(timing)
    return found
