#!/usr/bin/env python3
"""Power of the layout by unit and by kind, from per-instance power tables and the routed netlist."""

import argparse
import collections
import json
import math
import re
import sys

from netlist import CheckError, Netlist, read_liberty

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
MEMORIES = ("u_code_table", "u_cand_list", "u_hyp_table", "u_trig_table", "u_dwell_store", "u_report_buf")
NAMED_UNITS = {
    "u_sample_in": "sample distribution",
    "u_code_gen": "code generator",
    "u_coarse_bank": "coarse bank",
    "u_period_proc": "period processor",
    "u_scheduler": "scheduler",
    "u_reg_file": "register file and ring",
    "u_ring_if": "register file and ring",
    "u_reset_core": "register file and ring",
    "u_reset_ring": "register file and ring",
    "u_report_out": "report output",
}
MACROS = "SRAM macros"
WRAPPERS = "SRAM wrappers"
TRUNK = "clock trunk"
SPARES = "spares and fill"
TOP = "top level and ports"
UNATTRIBUTED = "unattributed"
KINDS = ("clock network", "sequential", "combinational", MACROS)
LANE = re.compile(r"gen_lane\[(\d+)\]$")
TOLERANCE = 1e-6


def normal(name):
    return name.replace("\\", "")


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: not a per-instance power table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise CheckError(f"{path}:{number}: short line")
            internal, switching, leakage, total = (float(field) for field in fields[2:6])
            if any(math.isnan(value) for value in (internal, switching, leakage, total)):
                raise CheckError(f"{path}:{number}: not a number")
            if abs(internal + switching + leakage - total) > TOLERANCE * max(abs(total), 1e-9):
                raise CheckError(f"{path}:{number}: total is not internal + switching + leakage")
            name = normal(fields[0])
            if name in rows:
                raise CheckError(f"{path}:{number}: {name} listed twice")
            rows[name] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise CheckError(f"{path}: no instances")
    return rows


def expected_total(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".json"):
        return json.loads(text)["figures"]["power_mw"] / 1e3
    match = re.search(rf"^Total\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)
    if not match:
        raise CheckError(f"{path}: no Total line")
    return float(match.group(4))


def read_window(path):
    with open(path) as handle:
        match = re.search(rf"^WINDOW {NUMBER} {NUMBER} ns", handle.read(), re.M)
    if not match:
        raise CheckError(f"{path}: no WINDOW line")
    return float(match.group(1)), float(match.group(2))


class Design:
    def __init__(self, path, top, libraries):
        self.netlist = Netlist(path, top)
        self.cells = read_liberty(libraries)
        self.memories = set()
        for library in libraries:
            with open(library) as handle:
                text = handle.read()
            if re.search(r"\bmemory\s*\(\s*\)\s*\{", text):
                self.memories.update(re.findall(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text))
        self.instances = {normal(name): entry for name, entry in self.netlist.instances.items()}
        self._connect()
        self.kind = {name: self._kind(name) for name in self.instances}
        self.unit = {}
        self.method = {}
        self._attribute()

    # drivers and loads of every net
    def _connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            facts = self.cells.get(cell)
            if facts is None:
                if pins:
                    raise CheckError(f"cell {cell} of {name} is not in the Liberty files")
                continue
            for pin, net in pins.items():
                net = self.netlist.find(net)
                if pin.split("[")[0] in facts["outputs"]:
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append(net)
        self.port_nets = {self.netlist.find(port) for port, direction in self.netlist.ports.items() if direction == "output"}

    def _facts(self, name):
        return self.cells.get(self.instances[name][0])

    def is_buffer(self, name):
        facts = self._facts(name)
        if facts is None or len(facts["inputs"]) != 1 or len(facts["outputs"]) != 1:
            return False
        function = re.sub(r"[\s()]", "", next(iter(facts["outputs"].values())) or "")
        return function in (facts["inputs"][0], "!" + facts["inputs"][0])

    def is_register(self, name):
        facts = self._facts(name)
        return facts is not None and not facts["clock_gate"] and (facts["ff_clock"] is not None or facts["latch"])

    def is_gate(self, name):
        facts = self._facts(name)
        return facts is not None and facts["clock_gate"]

    def is_macro(self, name):
        return self.instances[name][0] in self.memories

    # clock network from the clock ports through buffers and gates to the register clock pins
    def clock_cone(self, ports=("clk", "ring_clk")):
        self.clock_cells = set()
        self.clock_sinks = collections.defaultdict(set)
        children = collections.defaultdict(set)
        queue = [(None, self.netlist.find(port)) for port in ports if port in self.netlist.ports]
        while queue:
            parent, net = queue.pop()
            for load, pin in self.loads.get(net, ()):
                if self.is_buffer(load) or self.is_gate(load):
                    if parent is not None:
                        children[parent].add(load)
                    if load not in self.clock_cells:
                        self.clock_cells.add(load)
                        queue.extend((load, output) for output in self.outputs[load])
                elif parent is not None and (self.is_register(load) or self.is_macro(load)):
                    self.clock_sinks[parent].add(load)
        return children

    def _kind(self, name):
        if self.is_macro(name):
            return MACROS
        if self.is_register(name):
            return "sequential"
        return "combinational"

    def _named_unit(self, name):
        head = name.split(".")[0]
        lane = LANE.match(head)
        if lane:
            return f"lane {int(lane.group(1))}"
        if head in NAMED_UNITS and "." in name:
            return NAMED_UNITS[head]
        if head in MEMORIES and "." in name:
            return MACROS if self.is_macro(name) else WRAPPERS
        if name.startswith(("spare_", "FILLER_", "TAP_", "DECAP_")) or self.instances[name][0].startswith(
                ("sg13g2_fill", "sg13g2_decap")):
            return SPARES
        if name.startswith("scan_lockup"):
            return TOP
        return None

    def _vote(self, name, nets, side):
        # macro pins count for their wrapper, so that the macro row holds the six macros alone
        votes = collections.Counter()
        for net in nets:
            if side == "loads":
                ends = [load for load, _ in self.loads.get(net, ())]
                if net in self.port_nets:
                    votes[TOP] += 1
            else:
                ends = [self.driver[net][0]] if net in self.driver else []
            for end in ends:
                unit = self.unit.get(end)
                if unit is not None and unit != UNATTRIBUTED:
                    votes[WRAPPERS if unit == MACROS else unit] += 1
        return votes

    # Named cells keep the unit of their name. Clock cells take the unit of the registers below them,
    # or the trunk when those registers lie in more than one unit. Every other cell takes the unit most
    # of its loads belong to, passes repeat so that a cell whose loads are themselves unnamed is reached
    # once they are resolved, and ties go to the unit of the cell's drivers. Cells that reach no named
    # load (left over spare logic, dangling ends) are given the unit of their drivers in the same way.
    def _attribute(self):
        for name in self.instances:
            unit = self._named_unit(name)
            if unit is not None:
                self.unit[name] = unit
                self.method[name] = "name"

        children = self.clock_cone()
        self.kind.update({name: "clock network" for name in self.clock_cells})
        below = {}

        def registers(cell):
            if cell not in below:
                found = set(self.clock_sinks.get(cell, ()))
                for child in children.get(cell, ()):
                    found |= registers(child)
                below[cell] = found
            return below[cell]

        sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
        for cell in self.clock_cells:
            if cell in self.unit:
                continue
            units = {WRAPPERS if self.unit.get(sink) == MACROS else self.unit.get(sink, UNATTRIBUTED)
                     for sink in registers(cell)}
            units.discard(UNATTRIBUTED)
            self.unit[cell] = units.pop() if len(units) == 1 else TRUNK
            self.method[cell] = "clock"

        for side in ("loads", "drivers"):
            pending = [name for name in self.instances if name not in self.unit]
            while pending:
                resolved = {}
                for name in pending:
                    votes = self._vote(name, self.outputs[name] if side == "loads" else self.inputs[name], side)
                    if not votes:
                        continue
                    best = max(votes.values())
                    tied = sorted(unit for unit, count in votes.items() if count == best)
                    if len(tied) > 1 and side == "loads":
                        behind = self._vote(name, self.inputs[name], "drivers")
                        tied.sort(key=lambda unit: -behind.get(unit, 0))
                    resolved[name] = tied[0]
                if not resolved:
                    break
                for name, unit in resolved.items():
                    self.unit[name] = unit
                    self.method[name] = side
                pending = [name for name in pending if name not in resolved]
        for name in self.instances:
            if name not in self.unit:
                self.unit[name] = UNATTRIBUTED
                self.method[name] = UNATTRIBUTED

    def lanes(self):
        return sorted({int(unit.split()[1]) for unit in self.unit.values() if unit.startswith("lane ")})


def unit_order(design):
    lanes = [f"lane {lane}" for lane in design.lanes()]
    return (["sample distribution", "code generator", "coarse bank"] + lanes +
            ["period processor", "scheduler", "register file and ring", "report output", MACROS, WRAPPERS, TRUNK,
             SPARES, TOP, UNATTRIBUTED])


class Breakdown:
    def __init__(self, name, rows, design):
        unknown = sorted(set(rows) - set(design.instances))
        if unknown:
            raise CheckError(f"{name}: {len(unknown)} instances not in the netlist, first {unknown[0]}")
        missing = sorted(set(design.instances) - set(rows))
        if missing:
            raise CheckError(f"{name}: {len(missing)} instances of the netlist not in the table, first {missing[0]}")
        self.name = name
        self.total = [sum(row[index] for row in rows.values()) for index in range(1, 5)]
        self.units = collections.defaultdict(lambda: collections.defaultdict(float))
        self.kinds = collections.defaultdict(lambda: [0.0] * 4)
        self.methods = collections.Counter()
        self.unattributed = []
        for instance, (_, internal, switching, leakage, total) in rows.items():
            unit = design.unit[instance]
            kind = design.kind[instance]
            self.units[unit][kind] += total
            self.units[unit]["leakage"] += leakage
            self.units[unit]["total"] += total
            for index, value in enumerate((internal, switching, leakage, total)):
                self.kinds[kind][index] += value
            self.methods[design.method[instance]] += total
            if unit == UNATTRIBUTED:
                self.unattributed.append((total, instance, rows[instance][0]))
        self.unattributed.sort(reverse=True)

        # every watt of the table must land in exactly one row of each breakdown
        for label, figure in (("units", sum(row["total"] for row in self.units.values())),
                              ("kinds", sum(row[3] for row in self.kinds.values())),
                              ("methods", sum(self.methods.values()))):
            if abs(figure - self.total[3]) > TOLERANCE * self.total[3]:
                raise CheckError(f"{name}: the {label} add up to {figure * 1e3:.6f} mW, "
                                 f"the table to {self.total[3] * 1e3:.6f} mW")


def table(headers, rows, first=30, width=11):
    widths = [first] + [width] * (len(headers) - 1)
    rule = " ".join("=" * size for size in widths)
    lines = [rule, " ".join(f"{header:<{size}}" if index == 0 else f"{header:>{size}}"
                            for index, (header, size) in enumerate(zip(headers, widths))).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(" ".join("-" * size for size in widths))
            continue
        lines.append(" ".join(f"{cell:<{size}}" if index == 0 else f"{cell:>{size}}"
                              for index, (cell, size) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def unit_table(breakdown, order):
    total = breakdown.total[3]

    def cells(label, figures):
        return ([label] + [milliwatts(figures.get(kind, 0.0)) for kind in KINDS] +
                [milliwatts(figures.get("leakage", 0.0)), milliwatts(figures.get("total", 0.0)),
                 f"{100 * figures.get('total', 0.0) / total:.1f}"])

    lanes = [unit for unit in order if unit.startswith("lane ")]
    together = collections.Counter()
    rows = []
    for unit in order:
        figures = breakdown.units.get(unit, {})
        if unit == UNATTRIBUTED and not figures:
            continue
        rows.append(cells(unit, figures))
        if unit in lanes:
            together.update(figures)
            if unit == lanes[-1]:
                rows.append(cells("lanes together", together))
    rows.append(None)
    macros = breakdown.units.get(MACROS, {}).get("total", 0.0)
    rows.append(["total"] + [milliwatts(breakdown.kinds[kind][3]) for kind in KINDS] +
                [milliwatts(breakdown.total[2]), milliwatts(total), "100.0"])
    rows.append(["standard cells"] + [""] * 5 + [milliwatts(total - macros), f"{100 * (total - macros) / total:.1f}"])
    return table(["unit (mW)", "clock", "sequential", "combinational", "SRAM", "leakage", "total", "share %"], rows,
                 width=13)


def kind_table(breakdown):
    total = breakdown.total[3]
    rows = [[kind] + [milliwatts(value) for value in breakdown.kinds[kind]] +
            [f"{100 * breakdown.kinds[kind][3] / total:.1f}"] for kind in KINDS]
    rows.append(None)
    rows.append(["total"] + [milliwatts(value) for value in breakdown.total] + ["100.0"])
    return table(["kind (mW)", "internal", "switching", "leakage", "total", "share %"], rows, first=16)


def attribution(breakdown):
    total = breakdown.total[3]
    labels = {"name": "by name", "clock": "clock cells by the registers below",
              "loads": "by the units of the loads", "drivers": "by the units of the drivers",
              UNATTRIBUTED: UNATTRIBUTED}
    rows = [[labels[method], milliwatts(breakdown.methods.get(method, 0.0)),
             f"{100 * breakdown.methods.get(method, 0.0) / total:.2f}"] for method in labels]
    text = table(["attribution", "mW", "share %"], rows, first=36)
    worst = ", ".join(f"{instance} ({cell}, {value * 1e9:.3f} nW)" for value, instance, cell in breakdown.unattributed[:5])
    together = sum(value for value, _, _ in breakdown.unattributed)
    return text + (f"\n\n{len(breakdown.unattributed)} instances stay unattributed, {together * 1e9:.3f} nW together"
                   + (f", the largest {worst}." if worst else ".") + "\n")


def split_section(breakdowns, windows, split, whole):
    rows = []
    duration = sum(windows[name][1] - windows[name][0] for name in split)
    energy = {name: breakdowns[name].total[3] * (windows[name][1] - windows[name][0]) for name in split}
    run_energy = sum(energy.values())
    for name in split:
        begin, end = windows[name]
        rows.append([name, f"{begin:.1f}", f"{end:.1f}", f"{100 * (end - begin) / duration:.1f}",
                     milliwatts(breakdowns[name].total[3]), f"{energy[name]:.1f}",
                     f"{100 * energy[name] / run_energy:.1f}"])
    rows.append(None)
    rows.append(["whole run", f"{windows[split[0]][0]:.1f}", f"{windows[split[-1]][1]:.1f}", "100.0",
                 milliwatts(run_energy / duration), f"{run_energy:.1f}", "100.0"])
    text = [table(["window", "from ns", "to ns", "time %", "mW", "energy nJ", "energy %"], rows, first=16)]
    for name in whole:
        figure = breakdowns[name].total[3]
        text.append(f"\nThe windows give {run_energy / duration * 1e3:.3f} mW over the whole run, against "
                    f"{figure * 1e3:.3f} mW in the {name} table ({100 * (run_energy / duration / figure - 1):+.1f}%).")
    return "\n".join(text), energy, duration


def energy_table(breakdowns, energy, split, order):
    rows = []
    outside = [name for name in split if name != split[len(split) // 2]]
    for unit in order:
        values = [breakdowns[name].units.get(unit, {}).get("total", 0.0) *
                  (energy[name] / breakdowns[name].total[3]) for name in split]
        if not any(values):
            continue
        whole = sum(values)
        away = sum(value for name, value in zip(split, values) if name in outside)
        rows.append([unit] + [f"{value:.1f}" for value in values] + [f"{whole:.1f}", f"{100 * away / whole:.1f}"])
    return table(["unit (nJ)"] + list(split) + ["run", "outside %"], rows, width=11)


def pairs(items):
    return dict(item.split("=", 1) for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--table", action="append", required=True, help="NAME=PATH of a per-instance power table")
    parser.add_argument("--window", action="append", default=[], help="NAME=PATH of the window log of that table")
    parser.add_argument("--expect", action="append", default=[],
                        help="NAME=PATH of the tool's own total for that table, a power report or a report.json")
    parser.add_argument("--split", help="comma separated tables that cut one run into before, stream and after")
    parser.add_argument("--whole-run", action="append", default=[], help="table of the same run taken as a whole")
    arguments = parser.parse_args()

    try:
        tables = pairs(arguments.table)
        windows = {name: read_window(path) for name, path in pairs(arguments.window).items()}
        design = Design(arguments.netlist, arguments.top, arguments.lib)
        order = unit_order(design)
        breakdowns = {name: Breakdown(name, read_table(path), design) for name, path in tables.items()}
        for name, path in pairs(arguments.expect).items():
            figure = expected_total(path)
            if abs(breakdowns[name].total[3] - figure) > 1e-4 * figure:
                raise CheckError(f"{name}: the table adds up to {breakdowns[name].total[3] * 1e3:.4f} mW, "
                                 f"{path} gives {figure * 1e3:.4f} mW")
        split = arguments.split.split(",") if arguments.split else []
        for name in split:
            if name not in breakdowns or name not in windows:
                raise CheckError(f"split window {name} has no table or no window log")
        for first, second in zip(split, split[1:]):
            if windows[first][1] != windows[second][0]:
                raise CheckError(f"windows {first} and {second} do not meet")
        for name in arguments.whole_run:
            if name not in breakdowns:
                raise CheckError(f"no table {name}")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"BREAKDOWN FAIL: {error}")
        return 1

    clocks = len(design.clock_cells)
    output = [heading("Power breakdown", "="),
              f"Netlist {arguments.netlist}, {len(design.instances)} instances, {clocks} clock cells, "
              f"{len(design.lanes())} lanes. Figures in mW at the typical corner.\n"]
    for name, breakdown in breakdowns.items():
        output.append(heading(name, "-"))
        if name in windows:
            begin, end = windows[name]
            output.append(f"Window {begin:.1f} to {end:.1f} ns ({end - begin:.1f} ns), table {tables[name]}.\n")
        else:
            output.append(f"Table {tables[name]}.\n")
        output += [unit_table(breakdown, order), "", kind_table(breakdown), "", attribution(breakdown)]
    if split:
        text, energy, _ = split_section(breakdowns, windows, split, arguments.whole_run)
        output += [heading("Energy of the run in and out of the stream", "-"), text, "",
                   energy_table(breakdowns, energy, split, order), ""]
    print("\n".join(output))
    totals = ", ".join(f"{name} {breakdown.total[3] * 1e3:.3f} mW" for name, breakdown in breakdowns.items())
    print(f"BREAKDOWN PASS: {totals}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
