#!/usr/bin/env python3
"""Read the hand-off views back: port timing of the scratch top against the block, GDS, LEF and Liberty."""

import argparse
import collections
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb

import lef_antenna

CLOCKS = ("clk", "ring_clk")
SLACK_TOLERANCE = 0.010
# The fast corner's clock-to-output and minimum period must be well below the slow corner's. A model
# written with both corners loaded carries slow figures in the fast view.
FAST_TO_SLOW_LIMIT = 0.8
PIN_CLEARANCE = 1.0
# The scratch top's wire into this pin is twice as long as the kit's cumulative ratio allows.
ANTENNA_PIN = "s_axis_tvalid"
ANTENNA_OVERSHOOT = 2.0
SPEF_CORNERS = ("slow", "typical", "fast")
CELL = "pilotfish"


def view_name():
    """Stem of the views' file and Liberty library names, which differs between grades of one cell."""
    return os.environ.get("VIEW_NAME") or CELL


class Findings:
    def __init__(self):
        self.failures = 0

    def check(self, good, message):
        print(f"{'ok  ' if good else 'FAIL'} {message}")
        self.failures += not good


def netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"module {top} not found in {path}")
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;"
    for direction, high, low, name in re.findall(pattern, module.group(1), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


# lef

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": collections.defaultdict(list)}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": [], "gate": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "ANTENNAGATEAREA" and pin is not None:
                pin["gate"].append(float(words[1]))
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obstruction:
                    macro["obstructions"][layer].append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    return macro


def region(boxes):
    shapes = kdb.Region()
    for left, bottom, right, top in boxes:
        shapes.insert(kdb.Box(round(left * 1000), round(bottom * 1000), round(right * 1000), round(top * 1000)))
    return shapes.merged()


def check_lef(findings, path, ports):
    macro = read_lef(path)
    width, height = macro["size"] or (0.0, 0.0)
    findings.check(macro["name"] == CELL and width > 0, f"LEF macro {macro['name']}, {width} x {height} um")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    findings.check(set(signals) == set(ports),
                   f"LEF has {len(signals)} signal pins, the netlist {len(ports)} ports"
                   + "".join(f"; {name} only in the {side}" for name, side in
                             [(name, "LEF") for name in sorted(set(signals) - set(ports))[:3]]
                             + [(name, "netlist") for name in sorted(set(ports) - set(signals))[:3]]))
    wrong = []
    for name, pin in sorted(signals.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        expected = None
        for layer, (left, bottom, right, top) in pin["shapes"]:
            if left == 0 or right == width:
                expected = "Metal3"
            elif bottom == 0 or top == height:
                expected = "Metal2"
        if len(layers) != 1 or expected not in layers or pin["direction"] != ports.get(name):
            wrong.append(f"{name} ({', '.join(sorted(layers)) or 'no layer'}, {pin['direction']})")
    findings.check(not wrong, f"every signal pin on the edge, Metal3 west and east, Metal2 north and south, "
                   f"direction as in the netlist{': ' + ', '.join(wrong[:4]) if wrong else ''}")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(supply)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        findings.check(pin is not None and pin["use"] == use and layers == {"TopMetal1"},
                       f"{supply} pin, USE {pin['use'] if pin else 'missing'}, "
                       f"{len(pin['shapes']) if pin else 0} shapes on {', '.join(sorted(layers)) or 'no layer'}")

    outline = region([(0.0, 0.0, width, height)])
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        blocked = region(macro["obstructions"].get(layer, []))
        pins = region([box for pin in macro["pins"].values() for shape_layer, box in pin["shapes"] if shape_layer == layer])
        open_area = (outline - blocked) - pins.sized(round(PIN_CLEARANCE * 1000))
        findings.check(layer in macro["obstructions"] and open_area.is_empty() and (blocked - outline).is_empty(),
                       f"{layer} obstruction covers the outline but for {PIN_CLEARANCE} um round its pins "
                       f"({open_area.area() / 1e6:.3f} um2 open elsewhere)")

    supplies = region([box for name in ("VDD", "VSS") for shape_layer, box in macro["pins"].get(name, {"shapes": []})["shapes"]
                       if shape_layer == "TopMetal1"])
    covered = supplies & region(macro["obstructions"].get("TopMetal1", []))
    findings.check(not supplies.is_empty() and covered.is_empty(),
                   f"VDD and VSS pins open on TopMetal1 ({covered.area() / 1e6:.3f} um2 under obstructions)")
    return macro


# gds

def check_gds(findings, path, macro, netlist_path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    findings.check(len(tops) == 1 and tops[0].name == macro["name"],
                   f"GDS top cells {[cell.name for cell in tops]}")
    if not tops:
        return
    top = tops[0]
    box = top.dbbox()
    width, height = macro["size"]
    findings.check(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.right - width) < 1e-3
                   and abs(box.top - height) < 1e-3,
                   f"GDS bounding box {box} against the LEF outline 0 0 {width} {height}")

    with open(netlist_path) as handle:
        expected = collections.Counter(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), re.M))
    placed = collections.Counter()
    empty = set()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("RM_IHPSG13_"):
            placed[cell.name] += 1
        if cell.bbox().empty():
            empty.add(cell.name)
    findings.check(placed == expected and sum(placed.values()) == 6,
                   f"GDS places {sum(placed.values())} SRAMs ({', '.join(f'{name} x{count}' for name, count in sorted(placed.items()))}), "
                   f"the netlist {sum(expected.values())}")
    findings.check(not empty, f"every placed cell has its layout{': empty ' + ', '.join(sorted(empty)[:4]) if empty else ''}")


# liberty

def read_model(path):
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"\blibrary\s*\(\s*\"?([\w$]+)", text)
    cell = re.search(r"\bcell\s*\(\s*\"?([\w$]+)", text)
    pins = {}
    for chunk in re.split(r"\n\s*pin\s*\(\s*\"", text)[1:]:
        name = chunk.split('"', 1)[0]
        direction = re.search(r"direction\s*:\s*(\w+)", chunk)
        arcs = []
        for body in re.split(r"\btiming\s*\(\s*\)\s*\{", chunk)[1:]:
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            first = re.search(r"(?:cell_rise|rise_constraint)\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([-\d.e]+)", body)
            arcs.append({"related": related.group(1) if related else None,
                         "type": kind.group(1) if kind else None,
                         "early": "sdf_cond" in body,
                         "rise": float(first.group(1)) if first else None})
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "capacitance": re.search(r"\bcapacitance\s*:", chunk) is not None,
                      "clock": re.search(r"\bclock\s*:\s*true", chunk) is not None,
                      "arcs": arcs}
    return {"library": library.group(1) if library else None, "cell": cell.group(1) if cell else None, "pins": pins}


def check_model(findings, path, corner, ports, view=CELL):
    model = read_model(path)
    findings.check(model["library"] == f"{view}_{corner}" and model["cell"] == CELL,
                   f"{corner} model: library {model['library']}, cell {model['cell']}")
    pins = model["pins"]
    findings.check(set(pins) == set(ports), f"{corner} model has {len(pins)} pins, the netlist {len(ports)} ports")
    missing = []
    for name, pin in sorted(pins.items()):
        kinds = {(arc["type"], arc["related"]) for arc in pin["arcs"]}
        if not pin["capacitance"]:
            missing.append(f"{name} capacitance")
        if name in CLOCKS:
            if not pin["clock"]:
                missing.append(f"{name} clock")
        elif pin["direction"] == "input":
            if not any(kind == "setup_rising" and related in CLOCKS for kind, related in kinds):
                missing.append(f"{name} setup")
            if not any(kind == "hold_rising" and related in CLOCKS for kind, related in kinds):
                missing.append(f"{name} hold")
        elif not any(kind == "rising_edge" and related in CLOCKS for kind, related in kinds):
            missing.append(f"{name} clock-to-output")
    findings.check(not missing, f"{corner} model: setup and hold of every input, clock-to-output of every output, "
                   f"capacitance of every pin{': missing ' + ', '.join(missing[:5]) if missing else ''}")
    return model


def corner_figures(model):
    """Late clock-to-output of each output and the minimum period of each clock, at the first table entry."""
    found = {}
    for name, pin in model["pins"].items():
        late = [arc["rise"] for arc in pin["arcs"]
                if arc["type"] in ("rising_edge", "minimum_period") and not arc["early"] and arc["rise"] is not None]
        if late:
            found[name] = max(late)
    return found


def views(arguments):
    findings = Findings()
    stem = f"{arguments.handoff}/{view_name()}"
    ports = netlist_ports(f"{stem}.v", CELL)
    macro = check_lef(findings, f"{stem}.lef", ports)
    check_gds(findings, f"{stem}.gds", macro, f"{stem}.v")
    slow = corner_figures(check_model(findings, f"{stem}_slow.lib", "slow", ports, view_name()))
    fast = corner_figures(check_model(findings, f"{stem}_fast.lib", "fast", ports, view_name()))
    ratios = {name: fast[name] / slow[name] for name in slow if name in fast and slow[name] > 0}
    worst = max(ratios, key=ratios.get) if ratios else None
    findings.check(bool(ratios) and len(ratios) == len(slow) and ratios[worst] <= FAST_TO_SLOW_LIMIT,
                   f"fast clock-to-output and minimum period below {FAST_TO_SLOW_LIMIT} of the slow ones at "
                   f"{len(ratios)} pins"
                   + (f", highest {ratios[worst]:.2f} at {worst} ({fast[worst]:.3f} against {slow[worst]:.3f} ns)" if worst else ""))
    print(f"VIEWS {'PASS' if not findings.failures else 'FAIL'}: {findings.failures} failed")
    return 0 if not findings.failures else 1


# timing

def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3:
                slacks[(words[0], words[1])] = None if words[2] == "none" else (float(words[2]), " ".join(words[3:]))
    if not slacks:
        raise ValueError(f"{path}: no slacks")
    return slacks


def timing(arguments):
    findings = Findings()
    print(f"{'mode':<6}{'corner':<7}{'group':<18}{'check':<7}{'own':>9}{'block':>9}{'top':>9}{'top-block':>11}")
    for mode in arguments.modes:
        for corner in ("slow", "fast"):
            sides = {side: read_slacks(f"{arguments.directory}/{side}_{mode}_{corner}.txt") for side in ("own", "block", "top")}
            for key in sides["block"]:
                values = {side: sides[side].get(key) for side in sides}
                block, top = values["block"], values["top"]
                cells = "".join(f"{values[side][0]:>9.3f}" if values[side] else f"{'none':>9}" for side in sides)
                if block is None or top is None:
                    good = block is None and top is None
                    difference = ""
                else:
                    delta = top[0] - block[0]
                    good = abs(delta) <= SLACK_TOLERANCE and top[0] >= 0
                    difference = f"{delta:>+11.4f}"
                print(f"{mode:<6}{corner:<7}{key[0]:<18}{key[1]:<7}{cells}{difference}{'' if good else '  FAIL'}")
                findings.failures += not good
    print(f"PORT TIMING {'PASS' if not findings.failures else 'FAIL'}: top within {SLACK_TOLERANCE} ns of the block "
          f"and met, {findings.failures} rows failed")
    return 0 if not findings.failures else 1


# antenna

def antenna_top(arguments):
    """Scratch top with one long wire into one input of the block, and a copy of the LEF without antenna data."""
    handoff, out_dir = Path(arguments.handoff), Path(arguments.directory)
    out_dir.mkdir(parents=True, exist_ok=True)
    view = view_name()
    macro = read_lef(handoff / f"{view}.lef")
    pin = macro["pins"].get(ANTENNA_PIN)
    if pin is None or not pin["shapes"]:
        raise ValueError(f"no pin {ANTENNA_PIN} in the LEF")
    layer, (left, bottom, right, top) = pin["shapes"][0]
    if left != 0:
        raise ValueError(f"{ANTENNA_PIN} is not on the west edge")
    if not pin["gate"]:
        raise ValueError(f"{ANTENNA_PIN} has no ANTENNAGATEAREA in the LEF")
    gate = max(pin["gate"])
    rules = lef_antenna.read_kit([arguments.tech])["layers"][layer]
    if not rules["cumulative_ratio"] or not rules["width"]:
        raise ValueError(f"{layer} has no ANTENNACUMAREARATIO or WIDTH in {arguments.tech}")

    # wire from the west edge of the top to the block, which stands on the site grid, and rows for
    # the diode beside it
    site_width, row_height = 480, 3780
    length = ANTENNA_OVERSHOOT * rules["cumulative_ratio"] * gate / rules["width"]
    block_x = math.ceil(length * 1000 / site_width) * site_width
    width, height = (round(value * 1000) for value in macro["size"])
    pin_y = round((bottom + top) / 2 * 1000)
    pin_x = block_x + round((left + right) / 2 * 1000)
    first_row = (pin_y // row_height - 10) * row_height
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN antenna_top ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {block_x + width} {height} ) ;"]
    for index in range(20):
        lines.append(f"ROW row_{index} CoreSite 0 {first_row + index * row_height} {'FS' if index % 2 else 'N'} "
                     f"DO {(block_x - 10000) // site_width} BY 1 STEP {site_width} 0 ;")
    lines += ["COMPONENTS 1 ;", f"- u_block {CELL} + FIXED ( {block_x} 0 ) N ;", "END COMPONENTS",
              "PINS 1 ;", f"- far_end + NET far_end + DIRECTION INPUT + USE SIGNAL + LAYER {layer} ( -100 -100 ) "
              f"( 100 100 ) + FIXED ( 100 {pin_y} ) N ;", "END PINS",
              "NETS 1 ;", f"- far_end ( PIN far_end ) ( u_block {ANTENNA_PIN} ) + USE SIGNAL",
              f"  + ROUTED {layer} ( 100 {pin_y} ) ( {pin_x} * ) ;", "END NETS", "END DESIGN"]
    (out_dir / "antenna_top.def").write_text("\n".join(lines) + "\n")

    text = (handoff / f"{view}.lef").read_text()
    bare = [line for line in text.splitlines(keepends=True) if not line.lstrip().startswith("ANTENNA")]
    (out_dir / f"{view}_bare.lef").write_text("".join(bare))
    wire = (pin_x - 100) / 1000
    print(f"antenna top: {wire:.2f} um of {layer} into {ANTENNA_PIN} (gate area {gate} um2), ratio "
          f"{wire * rules['width'] / gate:.1f} against {rules['cumulative_ratio']:g}")
    return 0


def read_outcomes(path):
    outcomes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or not words[1].isdigit():
                raise ValueError(f"{path}: unread line {line.strip()!r}")
            outcomes[words[0]] = int(words[1])
    return outcomes


def antenna(arguments):
    findings = Findings()
    data = read_outcomes(f"{arguments.directory}/antenna_data.txt")
    bare = read_outcomes(f"{arguments.directory}/antenna_bare.txt")
    findings.check(data.get("check", 0) >= 1, f"with the LEF's antenna data the wire breaks the rule "
                   f"({data.get('check', 'no')} violations)")
    findings.check(data.get("repair", 0) >= 1 and data.get("recheck") == 0,
                   f"repair adds {data.get('repair', 'no')} diodes, then {data.get('recheck', 'no')} violations")
    findings.check(bare.get("check") == 0, f"without antenna data the same wire passes "
                   f"({bare.get('check', 'no')} violations)")
    print(f"ANTENNA {'PASS' if not findings.failures else 'FAIL'}: {findings.failures} failed")
    return 0 if not findings.failures else 1


# parasitics

def spef(arguments):
    findings = Findings()
    print(f"{'mode':<6}{'corner':<9}{'item':<18}{'check':<13}{'routed':>10}{'netlist':>10}{'difference':>12}")
    for mode in arguments.modes:
        for corner in SPEF_CORNERS:
            sides = {side: read_slacks(f"{arguments.directory}/spef_{side}_{mode}_{corner}.txt")
                     for side in ("routed", "netlist")}
            keys = list(sides["routed"]) + [key for key in sides["netlist"] if key not in sides["routed"]]
            for key in keys:
                values = [sides[side].get(key) for side in ("routed", "netlist")]
                digits = 0 if key[0] == "parasitics" else 3
                cells = "".join(f"{value[0]:>10.{digits}f}" if value else f"{'none':>10}" for value in values)
                if None in values:
                    good, difference = False, ""
                else:
                    delta = values[1][0] - values[0][0]
                    good = abs(delta) <= SLACK_TOLERANCE
                    difference = f"{delta:>+12.4f}"
                print(f"{mode:<6}{corner:<9}{key[0]:<18}{key[1]:<13}{cells}{difference}{'' if good else '  FAIL'}")
                findings.failures += not good
    print(f"SPEF TIMING {'PASS' if not findings.failures else 'FAIL'}: netlist and SPEF within {SLACK_TOLERANCE} ns "
          f"of the routed database, {findings.failures} rows failed")
    return 0 if not findings.failures else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    timing_parser = commands.add_parser("timing", help="port slacks of the top against the block")
    timing_parser.add_argument("directory")
    timing_parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    views_parser = commands.add_parser("views", help="GDS, LEF and Liberty")
    views_parser.add_argument("handoff")
    top_parser = commands.add_parser("antenna-top", help="scratch top and bare LEF for the antenna read-back")
    top_parser.add_argument("handoff")
    top_parser.add_argument("directory")
    top_parser.add_argument("--tech", required=True)
    antenna_parser = commands.add_parser("antenna", help="outcomes of the antenna read-back")
    antenna_parser.add_argument("directory")
    spef_parser = commands.add_parser("spef", help="slacks of the hand-off netlist and SPEF against the routed database")
    spef_parser.add_argument("directory")
    spef_parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()
    actions = {"timing": timing, "views": views, "antenna-top": antenna_top, "antenna": antenna, "spef": spef}
    try:
        return actions[arguments.command](arguments)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
