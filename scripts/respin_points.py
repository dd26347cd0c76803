"""Where one spare gate makes a routed netlist match a patched synthesis: the metal-only fix search.

python3 scripts/respin_points.py ROUTED.v PATCHED.v --lib LIB ... --fix FIX.txt [--out POINTS.txt]
    [--def ROUTED.def --plan PLAN.tcl]

Both netlists are simulated over the same random register, memory and port values (registers keep
their names through synthesis and layout). The fix file names the gating register ("gate NAME"),
ports held in functional mode ("hold PORT 0") and register values that half of the patterns carry
("bias NAME[MSB:LSB] VALUE"), so that the access that the change concerns, rare among random values,
is simulated often. The register inputs that differ are the change. A point
is a net of the routed netlist, or one load pin of it, and a form gates it with the register's
output: "and" (x & q), "and_not" (x & ~q), "or" (x | q) or "or_not" (x | ~q). A point and form fit
when every register input and output port then matches the patched netlist. The fitting points are
listed with the loads that they drive, one a line, and the last line is POINTS FOUND or POINTS NONE.
"""

import argparse
import fnmatch
import random
import re
import sys
from pathlib import Path

from eco_cones import ALL, Design, PATTERNS, boundary_cell, is_input, is_output, python_function
from netlist import CheckError, read_liberty
from spare_map import DefError, components

FORMS = {
    "and": lambda x, q: x & q,
    "and_not": lambda x, q: x & ~q & ALL,
    "or": lambda x, q: x | q,
    "or_not": lambda x, q: (x | ~q) & ALL,
}


class Evaluator:
    """Every net of a netlist in topological order, so that a changed net can be propagated."""

    def __init__(self, design, sources):
        self.design = design
        self.functions = {}
        self.order = []
        self.level = {}
        self.gate_inputs = {}
        for net in design.drivers:
            self._levelize(net)
        for net in list(design.drivers):
            design.simulate(net, sources)
        for net in design.loads:
            if design.find(net) not in design.values:
                design.simulate(net, sources)

    def _levelize(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.level:
                stack.pop()
                continue
            kind = self.design.kind(net)
            if kind[0] != "gate":
                self.level[net] = 0
                stack.pop()
                continue
            inst, pin = kind[1], kind[2]
            cell, pins = self.design.netlist.instances[inst]
            facts = self.design.cells[cell]
            inputs = {name: self.design.find(pins[name]) for name in pins if is_input(facts, name)}
            missing = [item for item in inputs.values() if item not in self.level]
            if missing:
                stack.extend(missing)
                continue
            self.level[net] = 1 + max([self.level[item] for item in inputs.values()] or [0])
            self.gate_inputs[net] = (inputs, compile(python_function(facts["outputs"][pin]), net, "eval"))
            stack.pop()

    def propagate(self, changes, pin_changes=None):
        """Values after overriding some nets, and some (instance, pin) inputs, as a dict of the nets that moved."""
        pin_changes = pin_changes or {}
        moved = dict(changes)
        queue = set()
        for net in changes:
            queue.update(self._fanout(net))
        for (inst, _pin) in pin_changes:
            queue.update(self._outputs(inst))
        while queue:
            net = min(queue, key=lambda item: self.level[item])
            queue.discard(net)
            if net in changes:
                continue
            inputs, code = self.gate_inputs[net]
            inst = self.design.drivers[net][0]
            values = {}
            for name, source in inputs.items():
                if (inst, name) in pin_changes:
                    values[name] = pin_changes[(inst, name)]
                else:
                    values[name] = moved.get(source, self.design.values[source])
            value = eval(code, {"v": values}) & ALL
            if value != moved.get(net, self.design.values[net]):
                moved[net] = value
                queue.update(self._fanout(net))
        return moved

    def _outputs(self, inst):
        cell, pins = self.design.netlist.instances[inst]
        facts = self.design.cells.get(cell)
        return [self.design.find(net) for pin, net in pins.items()
                if is_output(facts, pin) and self.design.find(net) in self.gate_inputs]

    def _fanout(self, net):
        found = []
        for inst, _pin in self.design.loads.get(net, []):
            found.extend(self._outputs(inst))
        return found


def endpoint_values(design, points, moved, pin_changes):
    values = {}
    for (inst, pin), net in points.items():
        if (inst, pin) in pin_changes:
            values[(inst, pin)] = pin_changes[(inst, pin)]
        else:
            net = design.find(net)
            values[(inst, pin)] = moved.get(net, design.values.get(net))
    return values


def endpoints(design, sources):
    """Register, clock-gate and memory inputs, and each bit of the output ports."""
    points = {point: net for point, net in design.endpoints().items() if point[0] != "port"}
    nets = {design.find(net) for _cell, pins in design.netlist.instances.values() for net in pins.values()}
    for port, direction in design.netlist.ports.items():
        if direction != "output":
            continue
        for name in list(design.netlist.parent) + sorted(nets):
            if name == port or name.startswith(port + "["):
                points[("port", name)] = name
    for net in points.values():
        design.simulate(net, sources)
    return points


EVEN = int("01" * (PATTERNS // 2), 2)


def read_fix(path, design):
    gate = None
    inserted = []
    uses = []
    sources = {}
    registers = {}
    for inst, (cell, pins) in design.netlist.instances.items():
        facts = design.cells.get(cell)
        if facts and facts["ff_clock"]:
            outputs = [pin for pin in pins if is_output(facts, pin)]
            if outputs:
                registers[inst.split("$")[0]] = (inst, outputs[0])
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "gate" and len(words) == 2:
                gate = words[1]
            elif words[0] == "use" and len(words) >= 4 and "/" in words[1]:
                uses.append((words[1], words[2], words[3:]))
            elif words[0] == "inserted" and len(words) == 2:
                inserted.append(words[1])
            elif words[0] == "hold" and len(words) == 3:
                if words[1] not in design.netlist.ports:
                    raise CheckError(f"{path}:{number}: no port {words[1]}")
                sources[("port", words[1])] = ALL if words[2] == "1" else 0
            elif words[0] == "bias" and len(words) == 3:
                name, value = words[1], int(words[2], 0)
                if name.endswith("]") and ":" in name:
                    stem, bits = name[:-1].split("[")
                    high, low = (int(item) for item in bits.split(":"))
                    names = [(f"{stem}[{bit}]", (value >> (bit - low)) & 1) for bit in range(low, high + 1)]
                else:
                    names = [(name, value & 1)]
                for bit_name, bit in names:
                    if bit_name not in registers:
                        raise CheckError(f"{path}:{number}: no register {bit_name}")
                    inst, pin = registers[bit_name]
                    noise = random.getrandbits(PATTERNS) & ~EVEN
                    sources[("boundary", inst, pin)] = noise | (EVEN if bit else 0)
            else:
                raise CheckError(f"{path}:{number}: can't read {line.strip()!r}")
    if gate is None:
        raise CheckError(f"{path}: no gate line")
    return gate, inserted, uses, sources


def register_output(design, pattern):
    found = [inst for inst in design.netlist.instances if inst.split("$")[0] == pattern]
    if len(found) != 1:
        raise CheckError(f"gate {pattern} names {len(found)} instances of the routed netlist, not one")
    inst = found[0]
    cell, pins = design.netlist.instances[inst]
    facts = design.cells[cell]
    if not facts["ff_clock"]:
        raise CheckError(f"{inst} is not a register")
    outputs = [design.find(net) for pin, net in pins.items() if is_output(facts, pin)]
    return inst, outputs[0]


SPARE = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)")


def spare_cells(design):
    """Spare cells by kind: (cluster, instance, cell), where every input is on its cluster's ties."""
    found = {}
    for inst, (cell, pins) in design.netlist.instances.items():
        match = SPARE.fullmatch(inst)
        if not match or match.group(2) in ("tiehi", "tielo"):
            continue
        facts = design.cells[cell]
        free = True
        for pin, net in pins.items():
            net = design.find(net)
            if is_output(facts, pin):
                free = free and not design.loads.get(net)
            elif is_input(facts, pin):
                driver = design.drivers.get(net, ("", ""))[0]
                free = free and bool(re.fullmatch(rf"spare_c{match.group(1)}_tie(hi|lo)_\d+", driver))
        if free:
            found.setdefault(match.group(2), []).append((int(match.group(1)), inst, cell))
    return found


def check_uses(design, evaluator, compared, target, uses, lines):
    """Each fix simulated with its spare's function, and the spares that it may take."""
    spares = spare_cells(design)
    pin_changes = {}
    taken = []
    for load, kind, registers in uses:
        inst, pin = load.split("/")
        if inst not in design.netlist.instances or pin not in design.netlist.instances[inst][1]:
            raise CheckError(f"use {load}: no such pin")
        if kind not in spares:
            raise CheckError(f"use {load}: no spare {kind} is left")
        cell = spares[kind][0][2]
        facts = design.cells[cell]
        inputs = sorted(facts["inputs"])
        outputs = list(facts["outputs"])
        if len(inputs) != len(registers) or len(outputs) != 1:
            raise CheckError(f"use {load}: {cell} has inputs {inputs}, and {len(registers)} registers are given")
        values = {}
        nets = {}
        for name, register in zip(inputs, registers):
            reg_inst, net = register_output(design, register)
            values[name] = design.values[net]
            nets[name] = net
        value = eval(python_function(facts["outputs"][outputs[0]]), {"v": values}) & ALL
        pin_changes[(inst, pin)] = value
        taken.append({"load": (inst, pin), "kind": kind, "inputs": nets, "output": outputs[0],
                      "candidates": spares[kind]})
    moved = evaluator.propagate({}, pin_changes)
    after = endpoint_values(design, compared, moved, {point: value for point, value in pin_changes.items() if point in compared})
    wrong = [point for point in compared if after[point] != target[point]]
    if wrong:
        raise CheckError(f"the fix leaves {len(wrong)} inputs different, such as {'/'.join(wrong[0])}")
    lines.append(f"fix: {len(uses)} spare cells make every input match")
    return taken


def write_plan(design, taken, def_path, plan_path, lines):
    scale, entries = components(Path(def_path).read_text())
    places = {}
    for entry in entries:
        words = entry.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place:
            places[words[1].replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    used = set()
    items = []
    for number, fix in enumerate(taken):
        inst, pin = fix["load"]
        ends = [places[inst]] + [places[design.drivers[net][0]] for net in fix["inputs"].values()]
        best = None
        for cluster, spare, cell in fix["candidates"]:
            if spare in used:
                continue
            x, y = places[spare]
            length = sum(abs(x - ex) + abs(y - ey) for ex, ey in ends)
            if best is None or length < best[0]:
                best = (length, cluster, spare, cell)
        if best is None:
            raise CheckError(f"no spare {fix['kind']} left for {inst}/{pin}")
        length, cluster, spare, cell = best
        used.add(spare)
        net = f"respin_n{number}"
        lines.append(f"plan: {spare} ({cell}, cluster {cluster}) drives {inst}/{pin} on {net}, "
                     f"{length:.1f} um from the load and its sources")
        connections = " ".join(f"{name} {{{source}}}" for name, source in fix["inputs"].items())
        items.append(f"{{spare {spare} cell {cell} cluster {cluster} output {{{fix['output']} {net}}} "
                     f"inputs {{{connections}}} load {{{inst} {pin}}} was {{{design.find(design.netlist.instances[inst][1][pin])}}}}}")
    with open(plan_path, "w") as handle:
        handle.write(f"# generated by scripts/respin_points.py from {def_path}\n")
        handle.write("set respin_fixes {\n    " + "\n    ".join(items) + "\n}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed")
    parser.add_argument("patched")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--fix", required=True, help="gate, held ports and biased registers")
    parser.add_argument("--out")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--plan")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    lines = []
    try:
        cells = read_liberty(args.lib)
        for name, facts in cells.items():
            facts["macro"] = name.startswith("RM_IHPSG13_")
        routed = Design(args.routed, cells)
        patched = Design(args.patched, cells)
        random.seed(1)
        gate, inserted, uses, sources = read_fix(args.fix, routed)
        routed_eval = Evaluator(routed, sources)
        Evaluator(patched, sources)

        routed_points = endpoints(routed, sources)
        patched_points = endpoints(patched, sources)
        missing = sorted(point for point in patched_points if point not in routed_points)
        if missing:
            raise CheckError(f"{len(missing)} inputs of the patched netlist are not in the routed one, such as {missing[0]}")
        target = {point: patched.values[patched.find(net)] for point, net in patched_points.items()}
        compared = {point: net for point, net in routed_points.items() if point in target and not
                    (point[0] == "port" and any(fnmatch.fnmatchcase(point[1], item.replace("[", "[[]")) for item in inserted))}
        before = endpoint_values(routed, compared, {}, {})
        differing = sorted(point for point in compared if before[point] != target[point])
        if not differing:
            raise CheckError("the netlists already match: nothing to fix")
        lines.append(f"differing inputs: {len(differing)}")
        for point in differing:
            lines.append(f"  {'/'.join(point)}")

        gate_inst, gate_net = register_output(routed, gate)
        gate_value = routed.values[gate_net]

        # candidate nets: gate outputs in the fan-in of every differing input
        reach = {}
        for point in differing:
            stack = [routed.find(compared[point])]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in routed_eval.gate_inputs:
                    stack.extend(routed_eval.gate_inputs[net][0].values())
            for net in seen:
                reach.setdefault(net, set()).add(point)
        candidates = sorted((net for net, points in reach.items() if len(points) == len(differing)),
                            key=lambda net: routed_eval.level.get(net, 0))
        lines.append(f"candidate nets in the fan-in of all of them: {len(candidates)}")

        fits = []
        for net in candidates:
            for form, function in FORMS.items():
                new_value = function(routed.values[net], gate_value)
                if new_value == routed.values[net]:
                    continue
                moved = routed_eval.propagate({net: new_value})
                after = endpoint_values(routed, compared, moved, {})
                if all(after[point] == target[point] for point in compared):
                    fits.append(("net", net, "*", form))
            for inst, pin in routed.loads.get(net, []):
                if inst == gate_inst:
                    continue
                for form, function in FORMS.items():
                    new_value = function(routed.values[net], gate_value)
                    if new_value == routed.values[net]:
                        continue
                    moved = routed_eval.propagate({}, {(inst, pin): new_value})
                    after = endpoint_values(routed, compared, moved, {(inst, pin): new_value}
                                            if (inst, pin) in compared else {})
                    if all(after[point] == target[point] for point in compared):
                        fits.append(("pin", net, f"{inst}/{pin}", form))
        for kind, net, load, form in fits:
            driver = "/".join(routed.drivers[net]) if net in routed.drivers else "port"
            loads = len(routed.loads.get(net, []))
            lines.append(f"fit {kind} {net} driver {driver} load {load} form {form} gate {gate_inst} fanout {loads}")
        lines.append("POINTS FOUND" if fits else "POINTS NONE")
        if uses and fits:
            taken = check_uses(routed, routed_eval, compared, target, uses, lines)
            if args.plan:
                if not args.def_path:
                    raise CheckError("--plan needs --def")
                write_plan(routed, taken, args.def_path, args.plan, lines)
                lines.append("PLAN WRITTEN")
    except (CheckError, DefError) as error:
        lines.append(f"respin points: {error}")
        lines.append("POINTS NONE")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0 if lines[-1] in ("POINTS FOUND", "PLAN WRITTEN") else 1


if __name__ == "__main__":
    sys.exit(main())
