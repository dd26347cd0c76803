"""Functional ECO plan: the fan-in cones of changed registers, from the patched synthesis into the layout.

Both synthesized netlists keep their register names. The inputs that the patch changes are listed by
name (synthesis restructures far more logic than the patch changes, so a structural difference alone
would take in most of the design), and every input of a new register is changed. Each changed input
takes its cone from the patched netlist down to nets that the released layout already carries:
register, memory and clock-gate outputs, ports, and internal nets of the released synthesis with the
same structure (buffers and inverter pairs aside) that still exist under their name and driver in the
routed netlist. The layout stage reads the plan, builds it and sweeps what the change leaves unloaded.
The proofs of sign-off then compare the result with the patched synthesis and the patched RTL.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import sys

from netlist import CheckError, Netlist, read_liberty


def boundary_cell(facts):
    return facts is None or facts["ff_clock"] or facts["latch"] or facts["clock_gate"] or facts["macro"]


def base(pin):
    return pin.split("[")[0]


def is_output(facts, pin):
    return facts is not None and base(pin) in facts["outputs"]


def is_input(facts, pin):
    return facts is not None and base(pin) in facts["inputs"]


PATTERNS = 4096
ALL = (1 << PATTERNS) - 1


def python_function(function):
    """A Liberty function as a Python expression over v[PIN], on integers that hold one pattern a bit."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)


class Design:
    def __init__(self, path, cells):
        self.netlist = Netlist(path, "pilotfish")
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.netlist.instances.items():
            facts = cells.get(cell)
            for pin, net in pins.items():
                net = self.netlist.find(net)
                if is_output(facts, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}
        self.values = {}

    def simulate(self, start, sources):
        """Values of a net over random patterns, with sources keyed by what drives them."""
        stack = [self.find(start)]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            kind = self.kind(net)
            if kind[0] == "const":
                self.values[net] = ALL if kind[1] == "1" else 0
            elif kind[0] != "gate":
                key = kind[:2] + (kind[2],) if kind[0] == "boundary" else kind
                if key not in sources:
                    sources[key] = random.getrandbits(PATTERNS)
                self.values[net] = sources[key]
            else:
                inst, pin = kind[1], kind[2]
                cell, pins = self.netlist.instances[inst]
                facts = self.cells[cell]
                inputs = {name: self.find(pins[name]) for name in pins if is_input(facts, name)}
                missing = [net_in for net_in in inputs.values() if net_in not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                values = {name: self.values[net_in] for name, net_in in inputs.items()}
                self.values[net] = eval(python_function(facts["outputs"][pin]), {"v": values}) & ALL
            stack.pop()
        return self.values[self.find(start)]

    def find(self, net):
        return self.netlist.find(net)

    def kind(self, net):
        """What drives a net: ('const', v), ('port', name), ('boundary', inst, pin), ('gate', inst, pin) or ('none',)."""
        net = self.find(net)
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        if net in self.drivers:
            inst, pin = self.drivers[net]
            cell = self.netlist.instances[inst][0]
            if boundary_cell(self.cells.get(cell)):
                return ("boundary", inst, pin)
            return ("gate", inst, pin)
        if self.netlist.ports.get(net) == "input":
            return ("port", net)
        return ("none", net)

    def signature(self, start):
        """Structural digest of a net's cone down to boundaries, without gate or net names."""
        stack = [self.find(start)]
        while stack:
            net = stack[-1]
            if net in self.signatures:
                stack.pop()
                continue
            kind = self.kind(net)
            if kind[0] != "gate":
                self.signatures[net] = "|".join(kind)
                stack.pop()
                continue
            inst, pin = kind[1], kind[2]
            cell, pins = self.netlist.instances[inst]
            # Buffers and inverter pairs are transparent, so that two buffer trees of one signal
            # compare equal.
            function = (self.cells[cell]["outputs"].get(pin) or "").replace(" ", "").replace("(", "").replace(")", "")
            inverting = function.startswith("!")
            source_pin = function[1:] if inverting else function
            if source_pin in pins and is_input(self.cells[cell], source_pin):
                source = self.find(pins[source_pin])
                if source not in self.signatures:
                    stack.append(source)
                    continue
                digest = self.signatures[source]
                if inverting:
                    digest = digest[1:] if digest.startswith("~") else "~" + digest
                self.signatures[net] = digest
                stack.pop()
                continue
            inputs = [(name, self.find(pins[name])) for name in sorted(pins) if is_input(self.cells[cell], name)]
            missing = [net_in for _, net_in in inputs if net_in not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            text = cell + "." + pin + "(" + ",".join(f"{name}={self.signatures[net_in]}" for name, net_in in inputs) + ")"
            self.signatures[net] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[self.find(start)]

    def endpoints(self):
        """Inputs of registers, latches, clock gates and memories, and the output ports."""
        points = {}
        for name, (cell, pins) in self.netlist.instances.items():
            facts = self.cells.get(cell)
            if not boundary_cell(facts):
                continue
            for pin, net in pins.items():
                if is_input(facts, pin):
                    points[(name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def plan(released, patched, routed, prefix, patterns):
    layout = routed.netlist
    layout_drivers = {net: inst for net, (inst, _pin) in routed.drivers.items()}
    old_points = released.endpoints()
    new_points = patched.endpoints()

    # released nets by structure, kept where the routed netlist still has them under the same driver
    # Repair in the layout may have moved loads and a name away from the signal that synthesis gave
    # it, so a net is reused only where random patterns give the same values in both netlists.
    random.seed(1)
    sources = {}
    reusable = {}
    rejected = 0
    for net, (inst, _pin) in sorted(released.drivers.items()):
        if released.kind(net)[0] != "gate":
            continue
        if layout_drivers.get(net) != inst:
            continue
        digest = released.signature(net)
        if digest in reusable:
            continue
        if released.simulate(net, sources) != routed.simulate(net, sources):
            rejected += 1
            continue
        reusable[digest] = net

    changed = []
    matched = {pattern: 0 for pattern in patterns}
    for point in sorted(new_points):
        name = "/".join(point)
        hits = [pattern for pattern in patterns if fnmatch.fnmatchcase(name, pattern)]
        for pattern in hits:
            matched[pattern] += 1
        if point not in old_points or hits:
            changed.append(point)
    for pattern, count in matched.items():
        if count == 0:
            raise CheckError(f"changed input {pattern} matches nothing in the patched netlist")
    removed_registers = sorted({inst for inst, _pin in old_points if inst != "port"} -
                               {inst for inst, _pin in new_points if inst != "port"})
    new_registers = sorted({inst for inst, _pin in new_points if inst != "port"} -
                           {inst for inst, _pin in old_points if inst != "port"})
    for inst in new_registers:
        if inst not in layout.instances and patched.netlist.instances[inst][0] not in patched.cells:
            raise CheckError(f"new instance {inst} is not a standard cell")

    cells = {}
    nets = {}

    def reference(net):
        net = patched.find(net)
        kind = patched.kind(net)
        if kind[0] == "const":
            return ["const", kind[1]]
        if kind[0] == "port":
            return ["port", kind[1]]
        if kind[0] == "none":
            raise CheckError(f"undriven net {net} in the patched netlist")
        if kind[0] == "boundary":
            if kind[1] in new_registers:
                return ["new", nets.setdefault(net, f"{prefix}n{len(nets)}")]
            if kind[1] not in layout.instances:
                raise CheckError(f"{kind[1]} drives {net} but is not in the routed netlist")
            return ["pin", kind[1], kind[2]]
        digest = patched.signature(net)
        if digest in reusable:
            return ["net", reusable[digest]]
        inst = kind[1]
        # synthesis buffers are not copied, the layout's repair buffers the new nets for their places
        cell, pins = patched.netlist.instances[inst]
        if patched.cells[cell]["outputs"].get(kind[2]) in pins:
            return reference(pins[patched.cells[cell]["outputs"][kind[2]]])
        if inst not in cells:
            cells[inst] = None
            pending.append(inst)
        return ["new", nets.setdefault(net, f"{prefix}n{len(nets)}")]

    pending = []
    rewires = []
    for inst, pin in changed:
        if inst == "port":
            raise CheckError(f"output port {pin} changed: outputs are registered, so this is not expected")
        if inst in new_registers:
            continue
        rewires.append({"inst": inst, "pin": pin, "net": reference(new_points[(inst, pin)])})

    registers = []
    for inst in new_registers:
        cell, pins = patched.netlist.instances[inst]
        connections = {}
        for pin, net in pins.items():
            if is_output(patched.cells[cell], pin):
                connections[pin] = ["new", nets.setdefault(patched.find(net), f"{prefix}n{len(nets)}")]
            else:
                connections[pin] = reference(net)
        registers.append({"name": inst, "master": cell, "pins": connections})

    gates = []
    while pending:
        inst = pending.pop()
        cell, pins = patched.netlist.instances[inst]
        connections = {}
        for pin, net in pins.items():
            if is_output(patched.cells[cell], pin):
                if patched.find(net) in nets:
                    connections[pin] = ["new", nets[patched.find(net)]]
                elif patched.loads.get(patched.find(net)):
                    connections[pin] = ["new", nets.setdefault(patched.find(net), f"{prefix}n{len(nets)}")]
            else:
                connections[pin] = reference(net)
        name = f"{prefix}g{len(gates)}"
        cells[inst] = name
        gates.append({"name": name, "master": cell, "source": inst, "pins": connections})

    return {
        "changed": [f"{inst}/{pin}" for inst, pin in changed],
        "new_registers": registers,
        "removed_registers": removed_registers,
        "gates": gates,
        "rewires": rewires,
        "rejected_nets": rejected,
        "reused_nets": sorted({ref[1] for item in gates for ref in item["pins"].values() if ref[0] == "net"} |
                              {item["net"][1] for item in rewires if item["net"][0] == "net"}),
    }


def tcl(value):
    """A Tcl list or dict literal, for the layout tool, which may lack a JSON reader."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        raise CheckError(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="synthesized netlist of the released RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("routed", help="routed netlist of the released layout")
    parser.add_argument("output", help="plan, as a Tcl dict")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--changed", required=True, help="changed register inputs, INSTANCE/PIN with *, one a line")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        cells = read_liberty(args.lib)
        for name, facts in cells.items():
            facts["macro"] = name.startswith("RM_IHPSG13_")
        with open(args.changed) as handle:
            patterns = [line.split("#")[0].strip() for line in handle]
        patterns = [pattern.replace("[", "[[]") for pattern in patterns if pattern]
        result = plan(Design(args.released, cells), Design(args.patched, cells), Design(args.routed, cells), args.prefix, patterns)
    except CheckError as error:
        print(f"eco plan: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(f"# generated by scripts/eco_cones.py\nset plan {tcl(result)}\n")
    print(f"ECO PLAN changed inputs {len(result['changed'])}, new registers {len(result['new_registers'])}, "
          f"removed registers {len(result['removed_registers'])}, gates {len(result['gates'])}, "
          f"reused nets {len(result['reused_nets'])}, rejected {result['rejected_nets']}")
    for point in result["changed"]:
        print(f"changed {point}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
