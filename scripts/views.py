"""Readers for the parts of DEF and LEF views that the checks need."""

import re


class ViewError(Exception):
    pass


def _section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise ViewError(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def _statements(body):
    """The '- NAME ... ;' statements of a DEF section, each as one string."""
    return [" ".join(part.split()) for part in re.split(r"^\s*-\s+", body, flags=re.M)[1:]]


class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            text = file.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not units or not die:
            raise ViewError(f"{path} has no UNITS or no rectangular DIEAREA")
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        self._text = text

    def um(self, value):
        return value / self.units

    def components(self):
        """[(name, master, status)] of every component."""
        count, body = _section(self._text, "COMPONENTS", self.path)
        found = []
        for statement in _statements(body):
            match = re.match(r"(\S+)\s+(\S+)(.*)$", statement)
            if not match:
                raise ViewError(f"{self.path}: unparsed component '{statement[:80]}'")
            status = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b", match.group(3))
            found.append((match.group(1), match.group(2), status.group(1) if status else "UNPLACED"))
        if len(found) != count:
            raise ViewError(f"{self.path} announces {count} components and holds {len(found)}")
        return found

    def pins(self):
        """{name: [(layer, (x0, y0, x1, y1))]} of every signal pin, in database units."""
        count, body = _section(self._text, "PINS", self.path)
        statements = _statements(body)
        if len(statements) != count:
            raise ViewError(f"{self.path} announces {count} pins and holds {len(statements)}")
        found = {}
        for statement in statements:
            name = statement.split()[0]
            if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
                continue
            shapes = []
            for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if not place or not layers:
                    raise ViewError(f"{self.path}: pin {name} has no placed shape")
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                for layer, *corners in layers:
                    shapes.append((layer, _placed(tuple(int(value) for value in corners), x, y, orient)))
            found[name] = shapes
        return found


def _placed(rect, x, y, orient):
    """A pin shape, given about its placement point, in the die's frame."""
    x0, y0, x1, y1 = rect
    turn = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
        "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u),
    }
    if orient not in turn:
        raise ViewError(f"unknown orientation {orient}")
    points = [turn[orient](u, v) for u, v in ((x0, y0), (x1, y1))]
    xs = sorted(point[0] + x for point in points)
    ys = sorted(point[1] + y for point in points)
    return xs[0], ys[0], xs[1], ys[1]


class Lef:
    """One MACRO of a LEF file: its size and its pins' shapes, in microns."""

    def __init__(self, path, macro):
        self.path = path
        with open(path) as file:
            text = file.read()
        match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
        if not match:
            raise ViewError(f"{path} has no MACRO {macro}")
        body = match.group(1)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            raise ViewError(f"{path}: {macro} has no SIZE")
        self.size = (float(size.group(1)), float(size.group(2)))
        self.pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
            name, text, end = pin.groups()
            if end != name:
                raise ViewError(f"{path}: PIN {name} ends as {end}")
            if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", text, re.M):
                continue
            shapes = []
            layer = None
            statements = [statement.split() for statement in text.split(";")]
            for words in statements:
                while words and words[0] in ("PORT", "END"):
                    words = words[1:]
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                    try:
                        values = [float(value) for value in values]
                    except ValueError:
                        values = []
                    if len(values) != 4 or layer is None:
                        raise ViewError(f"{path}: unparsed shape of pin {name}: '{' '.join(words)}'")
                    shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                           max(values[0], values[2]), max(values[1], values[3]))))
                elif words[:1] == ["POLYGON"]:
                    raise ViewError(f"{path}: pin {name} has a polygon, which the checks don't read")
            self.pins[name] = shapes
