#!/usr/bin/env python3
"""Antenna figures of the abstract's signal pins, from the routed DEF and the kit's LEF."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

MODEL = "OXIDE1"
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}


class AntennaError(Exception):
    pass


def area(value):
    return f"{value:.4f}"


# kit lef

def read_kit(paths):
    kit = {"layers": {}, "vias": {}, "macros": {}}
    for path in paths:
        read_kit_file(kit, path)
    return kit


def read_kit_file(kit, path):
    stack = []
    model = MODEL
    via_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            closed = ";" in words
            context = stack[-1][0] if stack else None
            if key == "END":
                if stack and (len(words) == 1 or words[1] == stack[-1][1] or stack[-1][0] in ("PORT", "OBS")):
                    stack.pop()
                continue
            if not closed:
                if context is None and len(words) >= 2:
                    stack.append((key, words[1]))
                    if key == "LAYER":
                        kit["layers"].setdefault(words[1], {"type": None, "width": None, "pitch": None,
                                                            "cumulative_ratio": None})
                    elif key == "VIA":
                        kit["vias"][words[1]] = []
                    elif key == "MACRO":
                        kit["macros"][words[1]] = {}
                elif context == "MACRO" and key == "PIN":
                    stack.append(("PIN", words[1]))
                    kit["macros"][stack[-2][1]][words[1]] = {"direction": None, "gate": [], "diff": []}
                    model = MODEL
                elif context == "MACRO" and key == "OBS":
                    stack.append(("OBS", None))
                elif context == "PIN" and key == "PORT":
                    stack.append(("PORT", None))
                continue
            if context == "LAYER":
                layer = kit["layers"][stack[-1][1]]
                if key == "TYPE":
                    layer["type"] = words[1].upper()
                elif key == "WIDTH" and len(words) == 3:
                    layer["width"] = float(words[1])
                elif key == "PITCH" and len(words) == 3:
                    layer["pitch"] = float(words[1])
                elif key == "ANTENNACUMAREARATIO":
                    layer["cumulative_ratio"] = float(words[1])
            elif context == "VIA":
                if key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT":
                    kit["vias"][stack[-1][1]].append((via_layer, tuple(float(value) for value in words[1:5])))
            elif context == "PIN":
                pin = kit["macros"][stack[-2][1]][stack[-1][1]]
                if key == "DIRECTION":
                    pin["direction"] = words[1].upper()
                elif key == "ANTENNAMODEL":
                    model = words[1].upper()
                elif key == "ANTENNAGATEAREA" and model == MODEL:
                    pin["gate"].append(float(words[1]))
                elif key == "ANTENNADIFFAREA":
                    pin["diff"].append(float(words[1]))


# def

def sections(text, names):
    found = {}
    for name in names:
        match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def def_vias(body, kit, scale):
    vias = {name: [(layer, tuple(round(value * scale) for value in box)) for layer, box in shapes]
            for name, shapes in kit["vias"].items()}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        options = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            keyword = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values = [word for word in words[index + 2:end] if word not in ("(", ")")]
            if keyword == "RECT":
                rects.append((values[0], tuple(int(value) for value in values[1:5])))
            else:
                options[keyword] = values
            index = end
        if "VIARULE" in options:
            vias[name] = generated_via(name, options)
        elif rects:
            vias[name] = rects
        else:
            raise AntennaError(f"DEF via {name}: neither RECT shapes nor a VIARULE")
    return vias


def generated_via(name, options):
    unknown = set(options) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
    if unknown:
        raise AntennaError(f"DEF via {name}: {', '.join(sorted(unknown))} not read")
    cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
    space_x, space_y = (int(value) for value in options["CUTSPACING"])
    bottom, cut, top = options["LAYERS"]
    below_x, below_y, above_x, above_y = (int(value) for value in options["ENCLOSURE"])
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width // 2, origin_y - height // 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, below_x, below_y, offsets[0], offsets[1]),
                                                    (top, above_x, above_y, offsets[2], offsets[3])):
        shapes.append((layer, (left - grow_x + shift_x, low - grow_y + shift_y,
                               left + width + grow_x + shift_x, low + height + grow_y + shift_y)))
    return shapes


def def_rules(body):
    rules = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        rules[words[1]] = widths
    return rules


def net_statements(body, names):
    found = {}
    for statement in body.split(";"):
        head = statement.split(None, 2)
        if len(head) >= 2 and head[0] == "-" and head[1] in names:
            found[head[1]] = statement.split()
    return found


def read_def(path, kit):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise AntennaError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))
    parts = sections(text, ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS"))

    masters = {}
    for statement in parts["COMPONENTS"].split(";"):
        words = statement.split(None, 3)
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]
    pins = {}
    for statement in parts["PINS"].split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        options = {words[index + 1]: words[index + 2] for index, word in enumerate(words[:-2]) if word == "+"}
        pins[words[1]] = {"net": options.get("NET"), "use": options.get("USE", "SIGNAL")}
    if not masters or not pins:
        raise AntennaError(f"{path}: no components or no pins")

    ports = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    nets = net_statements(parts["NETS"], {pin["net"] for pin in ports.values()})
    return {"scale": scale, "masters": masters, "ports": ports, "nets": nets,
            "vias": def_vias(parts["VIAS"], kit, scale), "rules": def_rules(parts["NONDEFAULTRULES"])}


def net_options(words):
    """Connections and option groups of one net statement."""
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index = words.index(")", index) + 1
    groups = []
    while index < len(words):
        if words[index] == "+":
            groups.append([words[index + 1]])
            index += 2
            continue
        if not groups:
            raise AntennaError(f"net {words[1]}: '{words[index]}' outside any option")
        groups[-1].append(words[index])
        index += 1
    return connections, groups


def wire_shapes(net, groups, design, kit):
    """Merged metal and cut shapes of a net's wiring, by layer."""
    shapes = {}
    rule = None
    for group in groups:
        if group[0] == "NONDEFAULTRULE":
            rule = design["rules"].get(group[1])
            if rule is None:
                raise AntennaError(f"net {net}: rule {group[1]} not in the DEF")

    def add(layer, box):
        shapes.setdefault(layer, kdb.Region()).insert(kdb.Box(*box))

    for group in groups:
        if group[0] not in WIRING:
            continue
        tokens = group[1:]
        index = 0
        layer = None
        width = 0
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW" or layer is None:
                if token == "NEW":
                    index += 1
                layer = tokens[index]
                if layer not in kit["layers"] or kit["layers"][layer]["width"] is None:
                    raise AntennaError(f"net {net}: layer {layer} has no width in the technology LEF")
                width = (rule or {}).get(layer, round(kit["layers"][layer]["width"] * design["scale"]))
                point = None
                index += 1
                continue
            if token == "TAPER":
                width = round(kit["layers"][layer]["width"] * design["scale"])
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                if token == "TAPERRULE":
                    width = design["rules"].get(tokens[index + 1], {}).get(layer, width)
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    if x != point[0] and y != point[1]:
                        raise AntennaError(f"net {net}: diagonal wire on {layer}")
                    add(layer, segment(point, (x, y, extension), width))
                point = (x, y, extension)
                index = close + 1
            elif point is None and (token == "RECT" or token in design["vias"]):
                raise AntennaError(f"net {net}: {token} before the first point on {layer}")
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                add(layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index = close + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                point = (int(values[0]), int(values[1]), width // 2)
                index = close + 1
            elif token in design["vias"]:
                turned = index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS
                if turned and tokens[index + 1] not in ("N", "R0"):
                    raise AntennaError(f"net {net}: via {token} turned {tokens[index + 1]}, which is not read")
                via = design["vias"][token]
                for via_layer, (x1, y1, x2, y2) in via:
                    add(via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                metals = [via_layer for via_layer, _ in via
                          if kit["layers"].get(via_layer, {}).get("type") == "ROUTING"]
                others = [other for other in metals if other != layer]
                if others:
                    layer = others[0]
                    width = (rule or {}).get(layer, round(kit["layers"][layer]["width"] * design["scale"]))
                index += 2 if turned else 1
            else:
                raise AntennaError(f"net {net}: '{token}' in the wiring not read")
    return {layer: region.merged() for layer, region in shapes.items()}


def segment(start, end, width):
    half = width // 2
    left = min(start[0] - start[2], end[0] - end[2])
    right = max(start[0] + start[2], end[0] + end[2])
    bottom = min(start[1] - start[2], end[1] - end[2])
    top = max(start[1] + start[2], end[1] + end[2])
    if start[1] == end[1]:
        return (left, start[1] - half, right, start[1] + half)
    return (start[0] - half, bottom, start[0] + half, top)


# figures

def cell_pin(kit, folders, master, terminal):
    if master not in kit["macros"]:
        for folder in folders:
            path = Path(folder) / f"{master}.lef"
            if path.exists():
                read_kit_file(kit, path)
                break
    if master not in kit["macros"]:
        raise AntennaError(f"no LEF of {master}")
    pin = kit["macros"][master].get(terminal)
    if pin is None:
        raise AntennaError(f"{master} has no pin {terminal}")
    return pin


def port_figures(design, kit, folders):
    figures = {}
    for name, port in design["ports"].items():
        words = design["nets"].get(port["net"])
        if words is None:
            raise AntennaError(f"port {name}: net {port['net']} not in the DEF")
        connections, groups = net_options(words)
        found = {"gate": 0.0, "diff": 0.0, "bare_drivers": []}
        for instance, terminal in connections:
            if instance == "PIN":
                continue
            master = design["masters"].get(instance)
            if master is None:
                raise AntennaError(f"port {name}: instance {instance} not in the DEF")
            pin = cell_pin(kit, folders, master, terminal)
            # Several entries of one pin name the same gate at several layers, so the largest is taken.
            if pin["gate"]:
                found["gate"] += max(pin["gate"])
            elif pin["direction"] == "INPUT":
                raise AntennaError(f"port {name}: {master}/{terminal} is an input without ANTENNAGATEAREA")
            if pin["diff"]:
                found["diff"] += max(pin["diff"])
            elif pin["direction"] == "OUTPUT":
                found["bare_drivers"].append(f"{master}/{terminal}")
        square = design["scale"] ** 2
        found["areas"] = {layer: region.area() / square
                          for layer, region in wire_shapes(port["net"], groups, design, kit).items()}
        figures[name] = found
    return figures


# abstract

def pin_blocks(lines):
    """Index ranges of the PIN blocks of the abstract's macro."""
    blocks = []
    start = None
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and len(words) == 2 and words[0] == "PIN":
            start, name = index, words[1]
        elif start is not None and words == ["END", name]:
            blocks.append((name, start, index))
            start = None
    if start is not None:
        raise AntennaError(f"pin {name} has no END")
    return blocks


def antenna_lines(found, layer, kit):
    lines = []
    for kind, keyword in (("ROUTING", "ANTENNAPARTIALMETALAREA"), ("CUT", "ANTENNAPARTIALCUTAREA")):
        for name, properties in kit["layers"].items():
            if properties["type"] == kind and found["areas"].get(name, 0) > 0:
                lines.append(f"    {keyword} {area(found['areas'][name])} LAYER {name} ;\n")
    if found["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {area(found['diff'])} LAYER {layer} ;\n")
    if found["gate"] > 0:
        lines.append(f"    ANTENNAMODEL {MODEL} ;\n")
        lines.append(f"    ANTENNAGATEAREA {area(found['gate'])} LAYER {layer} ;\n")
    return lines


def edit_abstract(text, figures, kit):
    lines = text.splitlines(keepends=True)
    blocks = pin_blocks(lines)
    edited = []
    earlier = {}
    for name, start, end in blocks:
        block = lines[start:end + 1]
        uses = [line.split()[1] for line in block if line.split()[:1] == ["USE"]]
        if uses and uses[0] in ("POWER", "GROUND"):
            continue
        if name not in figures:
            raise AntennaError(f"pin {name} of the abstract is no port of the DEF")
        layers = [line.split()[1] for line in block if line.split()[:1] == ["LAYER"]]
        if not layers:
            raise AntennaError(f"pin {name} has no shape")
        order = list(kit["layers"])
        layer = min(layers, key=order.index)
        kept = []
        for line in block:
            words = line.split()
            if words and words[0].startswith("ANTENNA"):
                earlier.setdefault((name, words[0]), []).append(float(words[1]) if words[0] != "ANTENNAMODEL" else 0.0)
                continue
            kept.append(line)
        port = next(index for index, line in enumerate(kept) if line.split() == ["PORT"])
        edited.append((start, end, kept[:port] + antenna_lines(figures[name], layer, kit) + kept[port:]))
    missing = set(figures) - {name for name, _, _ in blocks}
    if missing:
        raise AntennaError(f"ports without a pin in the abstract: {', '.join(sorted(missing)[:5])}")
    for start, end, block in reversed(edited):
        lines[start:end + 1] = block
    return "".join(lines), earlier


def compare(figures, earlier):
    differences = []
    for name, found in sorted(figures.items()):
        for keyword, mine in (("ANTENNAGATEAREA", found["gate"]), ("ANTENNADIFFAREA", found["diff"])):
            theirs = max(earlier.get((name, keyword), [mine]))
            if abs(theirs - mine) > 5e-5:
                differences.append(f"{name} {keyword} {area(theirs)} in the abstract, {area(mine)} from the kit")
    return differences


def span(values):
    return f"{area(min(values))} to {area(max(values))} um2" if values else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF abstract, edited in place")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF")
    parser.add_argument("--macro-folder", action="append", default=[], help="folder of MASTER.lef files")
    arguments = parser.parse_args()
    try:
        kit = read_kit(arguments.lef)
        design = read_def(arguments.def_path, kit)
        figures = port_figures(design, kit, arguments.macro_folder)
        text, earlier = edit_abstract(Path(arguments.abstract).read_text(), figures, kit)
    except (OSError, ValueError, KeyError, IndexError, StopIteration, AntennaError) as error:
        print(f"antenna: FAIL: {error}")
        return 1
    Path(arguments.abstract).write_text(text)

    gates = [found["gate"] for found in figures.values() if found["gate"] > 0]
    diffs = [found["diff"] for found in figures.values() if found["diff"] > 0]
    wired = [name for name, found in figures.items() if found["areas"]]
    bare = sorted(name for name, found in figures.items() if found["gate"] == 0 and found["diff"] == 0)
    print(f"antenna: {len(figures)} signal pins, {len(gates)} with gate area ({span(gates)}), "
          f"{len(diffs)} with diffusion area ({span(diffs)}), {len(wired)} with metal area, {len(bare)} with none")
    if bare:
        print(f"antenna: no gate and no driver behind {', '.join(bare)}")
    undriven = sorted(f"{name} ({', '.join(found['bare_drivers'])})"
                      for name, found in figures.items() if found["bare_drivers"])
    if undriven:
        print(f"antenna: drivers without ANTENNADIFFAREA at {', '.join(undriven)}")
    differences = compare(figures, earlier)
    if earlier:
        kinds = sorted({keyword for _, keyword in earlier})
        print(f"antenna: {', '.join(kinds)} of the abstract replaced, gate or diffusion area differs at "
              f"{len(differences)} pins")
        for line in differences[:10]:
            print(f"antenna:   {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
