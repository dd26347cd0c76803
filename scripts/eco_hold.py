"""Held wiring for an ECO route.

special: every routed net of a DEF (or every routed clock net) becomes a special net whose shapes are
its wires, so that a router in a scratch session takes them as fixed and changes only the others. A net with a
wire or via on Metal1 or Metal2 over a pin of a cell that the ECO added is released and routed again,
since that pin may have no access through it.
splice: the wiring that the scratch session gave the regular nets goes back into the DEF, whose held
nets keep their wiring as it was.
"""

import argparse
import re
import sys


class HoldError(Exception):
    pass


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                routing = False
            elif layer and words[0] == "TYPE" and words[1] == "ROUTING":
                routing = True
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not widths:
        raise HoldError(f"{lef_path}: no routing layer widths")
    return widths


def sections(text, name):
    start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        raise HoldError(f"no {name} section")
    return start, end


def entries(body):
    """Entries of a NETS or SPECIALNETS section, each from its '-' to its ';'."""
    return [entry.strip() for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]]


def split_entry(entry):
    """Name, connections and other properties, and the wiring text of a net."""
    body = entry.rstrip().rstrip(";").rstrip()
    name = body.split(None, 1)[0]
    routed = body.find("+ ROUTED")
    if routed < 0:
        return name, body, ""
    return name, body[:routed].rstrip(), body[routed:]


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def shapes(wiring, widths, units):
    """Paths (layer, width, points) and vias (layer, x, y, name) of a net's wiring, with every wire end
    taken out to the extension that the regular wiring gives it."""
    paths = []
    vias = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", wiring)[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            raise HoldError(f"wiring on unknown layer {layer}")
        width = int(round(widths[layer] * units))
        index = 1
        if index < len(tokens) and tokens[index] in ("TAPER",):
            index += 1
        points = []
        x = y = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise HoldError(f"point {' '.join(values)}")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else width // 2
                points.append((x, y, extension))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index + 1)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                paths.append((layer, None, [(x + dx1, y + dy1), (x + dx2, y + dy2)]))
                index = close + 1
            elif token in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                raise HoldError(f"wiring keyword {token} is not handled")
            else:
                if x is None:
                    raise HoldError(f"via {token} before a point")
                vias.append((layer, x, y, token))
                index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if x1 == x2 and y1 == y2:
                continue
            if y1 == y2:
                low, high = (x1 - e1, x2 + e2) if x1 < x2 else (x2 - e2, x1 + e1)
                paths.append((layer, width, [(low, y1), (high, y1)]))
            elif x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 < y2 else (y2 - e2, y1 + e1)
                paths.append((layer, width, [(x1, low), (x1, high)]))
            else:
                raise HoldError(f"diagonal wire ({x1} {y1}) ({x2} {y2})")
    return paths, vias


def special_wiring(paths, vias):
    statements = []
    rects = []
    for layer, width, points in paths:
        (x1, y1), (x2, y2) = points
        if width is None:
            # The reader takes a rectangle as a path, so one side must be even: the odd longer side
            # grows by one unit, which only widens what the router keeps clear of.
            x1, x2 = sorted((x1, x2))
            y1, y2 = sorted((y1, y2))
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                if x2 - x1 >= y2 - y1:
                    x2 += 1
                else:
                    y2 += 1
            rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        else:
            statements.append(f"{layer} {width} ( {x1} {y1} ) ( {x2} {y2} )")
    for layer, x, y, name in vias:
        statements.append(f"{layer} 0 ( {x} {y} ) {name}")
    text = "".join(f"\n      {rect}" for rect in rects)
    if statements:
        text += "\n      + ROUTED " + "\n      NEW ".join(statements)
    return text


def components(text):
    start, end = sections(text, "COMPONENTS")
    found = {}
    for entry in entries(text[start.end():end.start()]):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        found[words[0]] = (words[1], (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)
    return found


def cell_pins(lef_paths):
    """Size and signal-pin rectangles on Metal1 of each cell, in um."""
    cells = {}
    for path in lef_paths:
        macro = pin = layer = None
        signal = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "pins": []}
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    cells[macro]["size"] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    signal = True
                elif pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    signal = False
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and signal and layer == "Metal1" and words[0] == "RECT":
                    cells[macro]["pins"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = layer = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return cells


def new_pin_boxes(text, start_text, cells, units, halo):
    """Signal-pin rectangles of the cells that the start DEF does not hold, widened by a halo."""
    before = components(start_text)
    boxes = []
    count = 0
    for name, (master, place) in components(text).items():
        if name in before or place is None:
            continue
        if master not in cells or cells[master]["size"] is None:
            raise HoldError(f"no LEF view of {master}")
        count += 1
        width, height = cells[master]["size"]
        x, y, orient = place
        for x1, y1, x2, y2 in cells[master]["pins"]:
            if orient == "N":
                box = (x1, y1, x2, y2)
            elif orient == "FS":
                box = (x1, height - y2, x2, height - y1)
            elif orient == "S":
                box = (width - x2, height - y2, width - x1, height - y1)
            elif orient == "FN":
                box = (width - x2, y1, width - x1, y2)
            else:
                raise HoldError(f"{name} stands in orientation {orient}")
            boxes.append((x + int(box[0] * units) - halo, y + int(box[1] * units) - halo,
                          x + int(round(box[2] * units)) + halo, y + int(round(box[3] * units)) + halo))
    return boxes, count


class Grid:
    """Boxes binned on a coarse grid, for overlap queries."""

    def __init__(self, boxes, step=10000):
        self.step = step
        self.bins = {}
        for box in boxes:
            for key in self.keys(box):
                self.bins.setdefault(key, []).append(box)

    def keys(self, box):
        for i in range(box[0] // self.step, box[2] // self.step + 1):
            for j in range(box[1] // self.step, box[3] // self.step + 1):
                yield i, j

    def hits(self, box):
        for key in self.keys(box):
            for other in self.bins.get(key, ()):
                if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                    return True
        return False


LOWER_LAYERS = ("Metal1", "Metal2")


def over_new_cells(paths, vias, grid, widths, units):
    for layer, width, points in paths:
        if layer not in LOWER_LAYERS:
            continue
        (x1, y1), (x2, y2) = points
        half = (width if width is not None else 0) // 2
        box = (min(x1, x2) - (half if y1 == y2 or width is None else half), min(y1, y2) - half,
               max(x1, x2) + half, max(y1, y2) + half)
        if width is None:
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        if grid.hits(box):
            return True
    for layer, x, y, name in vias:
        if layer in LOWER_LAYERS and grid.hits((x - 300, y - 300, x + 300, y + 300)):
            return True
    return False


def make_special(text, widths, grid=None, clocks_only=False):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    nets_start, nets_end = sections(text, "NETS")
    special_start, special_end = sections(text, "SPECIALNETS")
    kept = []
    held = []
    released = []
    for entry in entries(text[nets_start.end():nets_end.start()]):
        name, head, wiring = split_entry(entry)
        if not wiring:
            kept.append(f"    - {entry}")
            continue
        if clocks_only and "+ USE CLOCK" not in head:
            kept.append(f"    - {entry}")
            continue
        paths, vias = shapes(wiring, widths, units)
        if grid is not None and over_new_cells(paths, vias, grid, widths, units):
            kept.append(f"    - {head} ;")
            released.append((name, "+ USE CLOCK" in head))
            continue
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        held.append(f"    - {head}{special_wiring(paths, vias)} ;")
    old_special = entries(text[special_start.end():special_end.start()])
    special = [f"    - {entry}" for entry in old_special] + held
    result = (text[:special_start.start()] + f"SPECIALNETS {len(special)} ;\n" + "\n".join(special) + "\n"
              + text[special_end.start():nets_start.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n"
              + text[nets_end.start():])
    return result, len(held), len(kept), released


def splice(held_text, routed_text):
    nets_start, nets_end = sections(held_text, "NETS")
    routed_start, routed_end = sections(routed_text, "NETS")
    routed = {}
    for entry in entries(routed_text[routed_start.end():routed_end.start()]):
        name, _head, wiring = split_entry(entry)
        routed[name] = wiring
    spliced = []
    filled = 0
    for entry in entries(held_text[nets_start.end():nets_end.start()]):
        name, head, wiring = split_entry(entry)
        if name not in routed:
            # held in the scratch session as a special net
            spliced.append(f"    - {entry}")
            continue
        if routed[name] != wiring:
            filled += 1
        spliced.append(f"    - {head}\n      {routed[name]} ;" if routed[name] else f"    - {head} ;")
    result = (held_text[:nets_start.start()] + f"NETS {len(spliced)} ;\n" + "\n".join(spliced) + "\n"
              + held_text[nets_end.start():])
    return result, filled


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    special = commands.add_parser("special")
    special.add_argument("held_def")
    special.add_argument("output")
    special.add_argument("--tech-lef", required=True)
    special.add_argument("--start-def", help="DEF before the ECO: cells that it lacks release the nets over them")
    special.add_argument("--cell-lef", action="append", default=[])
    special.add_argument("--halo", type=float, default=0.48, help="um around each pin of a new cell")
    special.add_argument("--released", help="file for the names of the released nets")
    special.add_argument("--clocks-only", action="store_true", help="hold the clock nets alone; the router may move the others")
    join = commands.add_parser("splice")
    join.add_argument("held_def")
    join.add_argument("routed_def")
    join.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.held_def) as handle:
            text = handle.read()
        if args.command == "special":
            grid = None
            if args.start_def:
                with open(args.start_def) as handle:
                    start_text = handle.read()
                units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
                boxes, count = new_pin_boxes(text, start_text, cell_pins(args.cell_lef), units, int(args.halo * units))
                grid = Grid(boxes)
                print(f"HOLD {count} cells are new, with {len(boxes)} pin shapes")
            result, held, left, released = make_special(text, layer_widths(args.tech_lef), grid, args.clocks_only)
            clocks = sum(1 for _name, clock in released if clock)
            print(f"HOLD {held} routed nets held as special nets, {len(released)} released over new cells "
                  f"({clocks} of them clock nets), {left} nets left to the router")
            if args.released:
                with open(args.released, "w") as handle:
                    handle.write("".join(f"{name}{' clock' if clock else ''}\n" for name, clock in released))
        else:
            with open(args.routed_def) as handle:
                result, filled = splice(text, handle.read())
            print(f"HOLD {filled} nets took new wiring from the scratch route")
    except (HoldError, OSError, AttributeError) as error:
        print(f"eco hold: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
