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


def section(text, title, underline="-"):
    """Body of the section with the title and underline, up to the next heading of the same level."""
    level = re.escape(underline)
    match = re.search(rf"^{re.escape(title)}\n{level}+\n(.*?)(?=^\S[^\n]*\n{level}+\n|\Z)", text, re.S | re.M)
    if not match:
        raise ValueError(f"no section {title}")
    return match.group(1)


def simple_table(text):
    """Rows of the first simple table in text, keyed by the header, continuation lines joined to their row."""
    lines = text.splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(rules) < 3:
        raise ValueError("no table")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        return [line[start:end if index + 1 < len(columns) else None].strip()
                for index, (start, end) in enumerate(columns)]

    header = [" ".join(parts).strip() for parts in zip(*(cells(line) for line in lines[rules[0] + 1:rules[1]]))]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        row = cells(line)
        if row[0]:
            rows.append(row)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
    return [dict(zip(header, row)) for row in rows]


def number(text):
    return float(text.replace(",", ""))


def edge_spans(rows):
    spans = {}
    for row in rows:
        edge = row.get("Edge", "").lower()
        if edge not in EDGES:
            raise ValueError(f"pin table: edge {edge}")
        low_high = re.fullmatch(r"([\d.,]+) to ([\d.,]+)", row.get("Span (um)", ""))
        if not low_high:
            raise ValueError(f"pin table: span {row.get('Span (um)')!r} of the {edge} edge")
        spans[edge] = tuple(number(value) for value in low_high.groups())
    return spans


def read_rules(path, derivative=None):
    """Pin rules of the floorplan chapter, or of a derivative's Pins subsection over them."""
    text = open(path).read()
    pins = section(text, "Pins")
    rows = simple_table(pins)
    rules = {"ports": {}, "spans": edge_spans(rows)}
    for row in rows:
        for port in row.get("Ports", "").split(","):
            if port.strip():
                rules["ports"][port.strip()] = row["Edge"].lower()
    if not rules["ports"]:
        raise ValueError("pin table: no Ports column")
    prose = " ".join(pins.split())
    middle = re.search(r"``(\w+)`` is placed alone at the middle of the (\w+) edge \(([\d.,]+) um\)", prose)
    layers = re.search(r"Horizontal pins are on (\w+) and vertical pins on (\w+)", prose)
    spacing = re.search(r"at least (\w+) tracks apart", prose)
    if not middle or not layers or not spacing or spacing.group(1) not in COUNTS:
        raise ValueError("pin rules: the middle pin, the pin layers or the spacing not found")
    rules["middle"] = (middle.group(1), middle.group(2), number(middle.group(3)))
    horizontal, vertical = layers.groups()
    rules["layers"] = {"west": horizontal, "east": horizontal, "north": vertical, "south": vertical}
    rules["tracks"] = COUNTS[spacing.group(1)]
    if derivative is None:
        return rules

    # A derivative's pins keep the edges of the main table, and its own table gives new spans and the
    # place of the middle pin. Whatever its subsection leaves unsaid holds as in the main section.
    own = section(section(text, derivative), "Pins", "~")
    rows = simple_table(own)
    spans = edge_spans(rows)
    if set(spans) != set(EDGES):
        raise ValueError(f"{derivative} pin table: spans of {', '.join(sorted(spans))} only")
    rules["spans"] = spans
    middle = None
    for row in rows:
        found = re.search(r"middle of the edge, where ``(\w+)`` stands \(([\d.,]+) um\)", " ".join(row.values()))
        if found:
            middle = (found.group(1), row["Edge"].lower(), number(found.group(2)))
    if middle is None:
        raise ValueError(f"{derivative} pin rules: no middle pin in the pin table")
    rules["middle"] = middle
    spacing = re.search(r"at least (\w+) tracks apart", " ".join(own.split()))
    if spacing:
        if spacing.group(1) not in COUNTS:
            raise ValueError(f"{derivative} pin rules: spacing {spacing.group(1)}")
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
    parser.add_argument("--section", help="section of a derivative whose Pins subsection gives its own spans")
    parser.add_argument("--tech", required=True, help="technology LEF, for the track pitch")
    arguments = parser.parse_args()
    findings = Findings()
    try:
        rules = read_rules(arguments.doc, arguments.section)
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
