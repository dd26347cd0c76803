"""Gate-level netlist and Liberty reading shared by the project's own checks."""

import re
import sys


class CheckError(Exception):
    pass


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = _group_body(text, match.end() - 1)
            cells[name] = _cell_facts(body)
    if not cells:
        raise CheckError(f"no cells in {paths}")
    return cells


def _group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise CheckError("unbalanced braces in Liberty")


def _cell_facts(body):
    facts = {"inputs": [], "outputs": {}, "ff_clock": None, "latch": False, "clock_gate": False}
    if "clock_gating_integrated_cell" in body:
        facts["clock_gate"] = True
    ff = re.search(r"\bff\s*\([^)]*\)\s*\{", body)
    if ff:
        clocked = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", _group_body(body, ff.end() - 1))
        facts["ff_clock"] = clocked.group(1).strip() if clocked else None
    if re.search(r"\blatch\s*\([^)]*\)\s*\{", body):
        facts["latch"] = True
    for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
        pin_body = _group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        if not direction:
            continue
        if direction.group(1) == "input":
            facts["inputs"].append(match.group(1))
        elif direction.group(1) == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            facts["outputs"][match.group(1)] = function.group(1).strip() if function else None
    return facts


_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def _tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return _TOKEN.findall(text)


def _net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat gate-level module: instances with their pin nets, and net aliases."""

    def __init__(self, path, top):
        self.instances = {}
        self.ports = {}
        self.parent = {}
        self._read(path, top)

    def _read(self, path, top):
        with open(path) as handle:
            tokens = _tokens(handle.read())
        modules = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                end = tokens.index("endmodule", index)
                modules[_net_name(tokens[index + 1])] = tokens[index + 2:end]
                index = end
            index += 1
        if top not in modules:
            raise CheckError(f"module {top} not found in {path}")
        others = set(modules) - {top}
        self._parse_module(modules[top], others)

    def _parse_module(self, body, submodules):
        index = 0
        while index < len(body):
            word = body[index]
            if word in ("input", "output", "inout"):
                end = body.index(";", index)
                names = [_net_name(token) for token in body[index + 1:end] if token not in (",", "wire", "reg", "[", "]", ":") and not token.isdigit()]
                for name in names:
                    self.ports[name] = word
                index = end
            elif word in ("wire", "reg", "supply0", "supply1", "tri"):
                index = body.index(";", index)
            elif word == "assign":
                end = body.index(";", index)
                statement = body[index + 1:end]
                equal = statement.index("=")
                left = self._expression(statement[:equal])
                right = self._expression(statement[equal + 1:])
                if len(left) != len(right):
                    raise CheckError(f"assign of unequal widths: {' '.join(statement)}")
                for one, other in zip(left, right):
                    self._join(one, other)
                index = end
            elif re.match(r"[A-Za-z_\\]", word) and index + 2 < len(body) and body[index + 2] == "(":
                cell = word
                name = _net_name(body[index + 1])
                if cell in submodules:
                    raise CheckError(f"hierarchical netlist: instance {name} of module {cell}")
                end = self._matching(body, index + 2)
                self.instances[name] = (cell, self._connections(body[index + 3:end]))
                index = body.index(";", end)
            index += 1

    @staticmethod
    def _matching(tokens, open_index):
        depth = 0
        for index in range(open_index, len(tokens)):
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    return index
        raise CheckError("unbalanced parentheses in netlist")

    def _connections(self, tokens):
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                end = self._matching(tokens, index + 2)
                nets = self._expression(tokens[index + 3:end])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    # macro buses are listed most significant bit first, down to bit 0
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                index = end
            index += 1
        return pins

    def _expression(self, tokens):
        tokens = [token for token in tokens if token not in ("{", "}")]
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ",":
                index += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                nets += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
                index += 1
                continue
            name = _net_name(token)
            if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                name = f"{name}[{tokens[index + 2]}]"
                index += 3
            nets.append(name)
            index += 1
        return nets

    def _join(self, one, other):
        self.parent[self.find(one)] = self.find(other)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root


def drivers(netlist, cells):
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        facts = cells.get(cell)
        if facts is None:
            raise CheckError(f"cell {cell} of {name} is not in the Liberty files")
        for pin, net in pins.items():
            if pin.split("[")[0] in facts["outputs"]:
                found[netlist.find(net)] = (name, pin)
    return found


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)
