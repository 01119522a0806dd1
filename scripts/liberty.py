"""A reader for Liberty files, enough for timing models of one cell."""

import bisect
import re


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([^\s(){};:,"]+)|(.))', re.S)


def read(path):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        quoted, word, mark = match.groups()
        if quoted is not None:
            tokens.append(("text", quoted))
        elif word is not None:
            tokens.append(("text", word))
        elif mark is not None and not mark.isspace():
            tokens.append(("mark", mark))
    top, _ = _group(tokens, 0, path)
    return top


def _group(tokens, position, path):
    """Parses 'kind (args) { body }' from position."""
    kind = tokens[position][1]
    args, position = _args(tokens, position + 1, path)
    if tokens[position] != ("mark", "{"):
        raise LibertyError(f"{path}: {kind} has no body")
    group = Group(kind, args)
    position += 1
    while tokens[position] != ("mark", "}"):
        name = tokens[position][1]
        following = tokens[position + 1]
        if following == ("mark", ":"):
            value = tokens[position + 2][1]
            position += 3
            if tokens[position] == ("mark", ";"):
                position += 1
            group.attributes[name] = value
        elif following == ("mark", "("):
            values, after = _args(tokens, position + 1, path)
            if tokens[after] == ("mark", "{"):
                child, position = _group(tokens, position, path)
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, values)
                position = after + (tokens[after] == ("mark", ";"))
        else:
            raise LibertyError(f"{path}: unparsed statement at {name!r} in {kind}")
    return group, position + 1


def _args(tokens, position, path):
    if tokens[position] != ("mark", "("):
        raise LibertyError(f"{path}: expected '(' at {tokens[position][1]!r}")
    values = []
    position += 1
    while tokens[position] != ("mark", ")"):
        if tokens[position][0] == "text":
            values.append(tokens[position][1])
        position += 1
    return values, position + 1


def numbers(values):
    return [float(value) for text in values for value in text.replace(",", " ").split()]


class Table:
    """A delay or constraint table, with index_1 and index_2 where it has them."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.index = []
        for name in ("index_1", "index_2"):
            if name in group.attributes:
                self.index.append(numbers(group.attributes[name]))
            elif template is not None and name in template.attributes:
                self.index.append(numbers(template.attributes[name]))
        rows = [numbers([row]) for row in group.attributes.get("values", [])]
        if not rows:
            raise LibertyError(f"{group.kind} has no values")
        if len(self.index) == 2:
            self.values = rows
        elif len(rows) == 1:
            self.values = [rows[0]]
        else:
            self.values = [[row[0]] for row in rows]
        if self.index and len(self.index[0]) != len(self.values) and len(self.index) == 2:
            raise LibertyError(f"{group.kind}: {len(self.values)} rows for {len(self.index[0])} index values")

    def points(self):
        """[((x, y), value)] over the table's own grid."""
        if len(self.index) == 2:
            return [((x, y), self.values[i][j]) for i, x in enumerate(self.index[0]) for j, y in enumerate(self.index[1])]
        if len(self.index) == 1:
            return [((x, None), value) for x, value in zip(self.index[0], self.values[0])]
        return [((None, None), self.values[0][0])]

    def at(self, x, y):
        """Bilinear interpolation, held at the table's edges."""
        if len(self.index) == 2:
            i, u = _place(self.index[0], x)
            j, v = _place(self.index[1], y)
            row = lambda k: _mix(self.values[k][j], self.values[k][j + 1] if len(self.index[1]) > 1 else self.values[k][j], v)
            return _mix(row(i), row(i + 1) if len(self.index[0]) > 1 else row(i), u)
        if len(self.index) == 1:
            i, u = _place(self.index[0], x)
            line = self.values[0]
            return _mix(line[i], line[i + 1] if len(line) > 1 else line[i], u)
        return self.values[0][0]


def _place(index, value):
    if len(index) == 1:
        return 0, 0.0
    value = min(max(value, index[0]), index[-1])
    i = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return i, (value - index[i]) / (index[i + 1] - index[i])


def _mix(a, b, share):
    return a + (b - a) * share
