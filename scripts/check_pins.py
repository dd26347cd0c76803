#!/usr/bin/env python3
"""Pins of the hand-off LEF against the pin table and rules of the floorplan chapter."""

import argparse
import re
import sys

from lef_antenna import read_kit
from readback import Findings, read_lef

EDGES = ("west", "east", "north", "south")
COUNTS = {"one": 1, "two": 2, "three": 3, "four": 4}
# positions in the LEF are on the manufacturing grid
GRID = 0.005


def section(text, title):
    match = re.search(rf"^{re.escape(title)}\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.S | re.M)
    if not match:
        raise ValueError(f"no section {title}")
    return match.group(1)


def simple_table(text):
    """Rows of the first simple table in text, continuation lines joined to their row."""
    lines = text.splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(rules) < 3:
        raise ValueError("no table")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[start:end if index + 1 < len(columns) else None].strip()
                 for index, (start, end) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    return rows


def read_rules(path):
    text = section(open(path).read(), "Pins")
    rules = {"ports": {}, "spans": {}}
    for edge, ports, span in simple_table(text):
        edge = edge.lower()
        if edge not in EDGES:
            raise ValueError(f"pin table: edge {edge}")
        low_high = re.fullmatch(r"([\d.,]+) to ([\d.,]+)", span)
        if not low_high:
            raise ValueError(f"pin table: span {span!r} of the {edge} edge")
        rules["spans"][edge] = tuple(float(value.replace(",", "")) for value in low_high.groups())
        for port in ports.split(","):
            if port.strip():
                rules["ports"][port.strip()] = edge
    prose = " ".join(text.split())
    middle = re.search(r"``(\w+)`` is placed alone at the middle of the (\w+) edge \(([\d.,]+) um\)", prose)
    layers = re.search(r"Horizontal pins are on (\w+) and vertical pins on (\w+)", prose)
    spacing = re.search(r"at least (\w+) tracks apart", prose)
    if not middle or not layers or not spacing or spacing.group(1) not in COUNTS:
        raise ValueError("pin rules: the middle pin, the pin layers or the spacing not found")
    rules["middle"] = (middle.group(1), middle.group(2), float(middle.group(3).replace(",", "")))
    horizontal, vertical = layers.groups()
    rules["layers"] = {"west": horizontal, "east": horizontal, "north": vertical, "south": vertical}
    rules["tracks"] = COUNTS[spacing.group(1)]
    return rules


def place(pin, width, height):
    """Edge, layer and centre along the edge of a pin's first shape."""
    layer, (left, bottom, right, top) = pin["shapes"][0]
    if left == 0:
        return "west", layer, (bottom + top) / 2
    if right == width:
        return "east", layer, (bottom + top) / 2
    if top == height:
        return "north", layer, (left + right) / 2
    if bottom == 0:
        return "south", layer, (left + right) / 2
    return None, layer, None


def port_of(name, ports):
    if name in ports:
        return name
    bus = re.fullmatch(r"(.+)\[\d+\]", name)
    return bus.group(1) if bus and bus.group(1) in ports else None


def check(findings, lef_path, rules, pitches):
    macro = read_lef(lef_path)
    width, height = macro["size"]
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    unlisted = sorted(name for name in signals if port_of(name, rules["ports"]) is None)
    absent = sorted(set(rules["ports"]) - {port_of(name, rules["ports"]) for name in signals})
    findings.check(not unlisted and not absent and signals,
                   f"{len(signals)} signal pins, every one a port of the pin table"
                   + (f"; not in the table: {', '.join(unlisted[:4])}" if unlisted else "")
                   + (f"; without a pin: {', '.join(absent[:4])}" if absent else ""))

    places = {name: place(pin, width, height) for name, pin in signals.items() if pin["shapes"]}
    wrong = {"edge": [], "layer": [], "span": []}
    for name, (edge, layer, centre) in sorted(places.items()):
        expected = rules["ports"].get(port_of(name, rules["ports"]))
        if expected is None:
            continue
        if edge != expected:
            wrong["edge"].append(f"{name} on the {edge or 'no'} edge, not {expected}")
            continue
        if layer != rules["layers"][edge]:
            wrong["layer"].append(f"{name} on {layer}, not {rules['layers'][edge]}")
        low, high = rules["spans"][edge]
        if not low - GRID <= centre <= high + GRID:
                wrong["span"].append(f"{name} at {centre:.3f}, outside {low:g} to {high:g}")
    missing = sorted(set(signals) - set(places))
    wrong["edge"] += [f"{name} without a shape" for name in missing]
    findings.check(not wrong["edge"], "every pin on the edge of its table row"
                   + "".join(f"; {line}" for line in wrong["edge"][:4]))
    horizontal, vertical = rules["layers"]["west"], rules["layers"]["north"]
    findings.check(not wrong["layer"], f"west and east pins on {horizontal}, north and south pins on {vertical}"
                   + "".join(f"; {line}" for line in wrong["layer"][:4]))
    findings.check(not wrong["span"], "every pin centre inside the span of its edge"
                   + "".join(f"; {line}" for line in wrong["span"][:4]))

    # The middle is derived from the outline, and the figure in the text must agree with it.
    name, edge, position = rules["middle"]
    middle = height / 2 if edge in ("west", "east") else width / 2
    found = places.get(name)
    findings.check(abs(middle - position) <= GRID and found is not None and found[0] == edge
                   and abs(found[2] - middle) <= GRID,
                   f"{name} at the middle of the {edge} edge, {middle:.3f} um (text {position:g}, LEF "
                   f"{'none' if found is None else f'{found[0]} {found[2]:.3f}'})")

    close = []
    for edge in EDGES:
        layer = rules["layers"][edge]
        least = rules["tracks"] * pitches[layer]
        row = sorted((centre, name) for name, (pin_edge, pin_layer, centre) in places.items()
                     if pin_edge == edge and pin_layer == layer)
        for (first, first_name), (second, second_name) in zip(row, row[1:]):
            if second - first < least - GRID / 2:
                close.append(f"{first_name} and {second_name} {second - first:.3f} um apart on the {edge} edge")
    pitch_list = ", ".join(f"{layer} {pitches[layer]:g} um" for layer in sorted(pitches))
    findings.check(not close, f"pins at least {rules['tracks']} tracks apart ({pitch_list})"
                   + "".join(f"; {line}" for line in close[:4]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="hand-off LEF")
    parser.add_argument("--doc", required=True, help="floorplan chapter with the pin table")
    parser.add_argument("--tech", required=True, help="technology LEF, for the track pitch")
    arguments = parser.parse_args()
    findings = Findings()
    try:
        rules = read_rules(arguments.doc)
        layers = read_kit([arguments.tech])["layers"]
        pitches = {layer: layers[layer]["pitch"] for layer in set(rules["layers"].values())}
        if None in pitches.values():
            raise ValueError(f"no single PITCH for {', '.join(sorted(pitches))} in {arguments.tech}")
        check(findings, arguments.lef, rules, pitches)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"PIN PLACES {'PASS' if not findings.failures else 'FAIL'}: {findings.failures} failed")
    return 0 if not findings.failures else 1


if __name__ == "__main__":
    sys.exit(main())
