"""Pin timing tables of a Liberty model"""

import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!\'$]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    """The top group of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stack = [Group("file", [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following != "(":
            raise SystemExit(f"Liberty: unexpected '{token}' before '{following}'")
        close = tokens.index(")", position)
        args = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
        after = tokens[close + 1] if close + 1 < len(tokens) else ";"
        if after == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position = close + 2
        else:
            stack[-1].complex.setdefault(token, []).append(args)
            position = close + 1
    return stack[0].groups[0]


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",") if item.strip()]


class Table:
    """A table of one or two variables, looked up with linear interpolation."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        variables = {}
        indices = {}
        if template is not None:
            for number in (1, 2):
                name = template.attributes.get(f"variable_{number}")
                if name:
                    variables[number] = name
                if f"index_{number}" in template.complex:
                    indices[number] = numbers(",".join(template.complex[f"index_{number}"][0]))
        for number in (1, 2):
            if f"index_{number}" in group.complex:
                indices[number] = numbers(",".join(group.complex[f"index_{number}"][0]))
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.variables = variables
        self.index = indices
        self.values = rows

    def lookup(self, **points):
        """The value at the given variables, by their Liberty names; a scalar table ignores them."""
        if not self.index:
            return self.values[0][0]
        if 2 not in self.index:
            if len(self.values) == 1:
                row = self.values[0]
            else:
                row = [values[0] for values in self.values]
            return interpolate(self.index[1], row, points[self.variables[1]])
        first = points[self.variables[1]]
        second = points[self.variables[2]]
        column = [interpolate(self.index[2], row, second) for row in self.values]
        return interpolate(self.index[1], column, first)


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def pin_arcs(path):
    """{pin: [arc]} of a model's only cell, each arc a dict of its attributes and tables."""
    library = parse(open(path).read())
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise SystemExit(f"{path}: expected one cell, found {len(cells)}")
    pins = {}
    groups = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        groups += bus.children("pin")
    for pin in groups:
        arcs = []
        for timing in pin.children("timing"):
            arc = dict(timing.attributes)
            for table in timing.groups:
                arc[table.kind] = Table(table, templates)
            arcs.append(arc)
        pins[pin.args[0]] = {"direction": pin.attributes.get("direction"),
                             "capacitance": float(pin.attributes.get("capacitance", 0.0)), "arcs": arcs}
    return pins
