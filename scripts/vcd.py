"""Value change dump reading shared by the activity checks."""

import re

from netlist import CheckError


class Variable:
    __slots__ = ("code", "scope", "name", "width")

    def __init__(self, code, scope, name, width):
        self.code = code
        self.scope = scope
        self.name = name
        self.width = width


class Dump:
    """Header of a dump, and a stream of its value changes."""

    def __init__(self, path):
        self.path = path
        self.variables = []
        self.timescale_ps = None
        self.header = []
        self.header_bytes = 0
        self._handle = open(path, "r", buffering=1 << 22)
        self._read_header()

    def _read_header(self):
        scope = []
        text = []
        for line in self._handle:
            self.header.append(line)
            self.header_bytes += len(line)
            text.append(line)
            if "$end" not in line:
                continue
            statement = " ".join(text).split()
            text = []
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "$scope":
                scope.append(statement[2])
            elif keyword == "$upscope":
                scope.pop()
            elif keyword == "$var":
                name = statement[4].lstrip("\\")
                if len(statement) == 7 and ":" not in statement[5]:
                    name += statement[5]
                self.variables.append(Variable(statement[3], ".".join(scope), name, int(statement[2])))
            elif keyword == "$timescale":
                self.timescale_ps = _picoseconds(" ".join(statement[1:-1]))
            elif keyword == "$enddefinitions":
                break
        else:
            raise CheckError(f"{self.path}: no $enddefinitions")
        if self.timescale_ps is None:
            raise CheckError(f"{self.path}: no $timescale")

    def find(self, scope, name):
        for variable in self.variables:
            if variable.scope == scope and variable.name == name:
                return variable
        raise CheckError(f"{self.path}: no {name} in {scope}")

    def lines(self):
        return self._handle


def _picoseconds(text):
    match = re.fullmatch(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*", text)
    if not match:
        raise CheckError(f"timescale {text} not understood")
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * scale
