"""A reader for flat gate-level Verilog netlists, as the layout writes them."""

import re


class NetlistError(Exception):
    pass


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def _name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []

    def aliases(self):
        """{net: representative} over the assign statements."""
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.assigns:
            parent[find(left)] = find(right)
        return {net: find(net) for net in parent}


def read(path):
    """{module name: Module} of a netlist file."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(_name(match.group(1)))
        for statement in _statements(match.group(3)):
            _statement(module, statement, path)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def _statements(body):
    """Statements split at semicolons outside escaped names."""
    statements, start, index = [], 0, 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1
    return [statement for statement in statements if statement]


def _statement(module, statement, path):
    words = statement.split(None, 1)
    keyword = words[0]
    if keyword in ("input", "output", "inout"):
        rest = re.sub(r"^\[\s*\d+\s*:\s*\d+\s*\]", "", words[1].strip()).strip()
        width = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", words[1].strip())
        for name in rest.split(","):
            module.ports[_name(name)] = (keyword, (int(width.group(1)), int(width.group(2))) if width else None)
    elif keyword in ("wire", "supply0", "supply1", "tri"):
        return
    elif keyword == "assign":
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if not match:
            raise NetlistError(f"{path}: unparsed '{statement[:80]}'")
        module.assigns.append((_name(match.group(1)), _name(match.group(2))))
    else:
        match = re.match(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"{path}: unparsed '{statement[:80]}'")
        pins = {}
        for pin in re.finditer(r"\.(" + IDENTIFIER + r")\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)", match.group(3)):
            pins[_name(pin.group(1))] = _name(pin.group(2)) if pin.group(2) else None
        module.instances[_name(match.group(2))] = (_name(match.group(1)), pins)
