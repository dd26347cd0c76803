#!/usr/bin/env python3
"""Pins of a hand-off LEF against a pin list of an earlier release: name, direction, layer, edge and
place of every pin, and the outline, or on another outline the edge, shape size and order of every
signal pin."""

import argparse
import collections
import sys

from readback import read_lef

# positions in the LEF are on the manufacturing grid
GRID = 0.005


def edge(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    touching = [name for name, on in (("west", x0 <= GRID), ("east", x1 >= width - GRID),
                                      ("south", y0 <= GRID), ("north", y1 >= height - GRID)) if on]
    if len(touching) > 1:
        return "across"
    return touching[0] if touching else "inside"


def pin_lines(path):
    macro = read_lef(path)
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no outline or no pins")
    lines = [f"OUTLINE {macro['size'][0]:.3f} {macro['size'][1]:.3f}"]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        if not pin["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
        for layer, box in sorted(pin["shapes"]):
            corners = " ".join(f"{value:.3f}" for value in box)
            lines.append(f"PIN {name} {pin['direction']} {pin['use']} {layer} {edge(box, macro['size'])} {corners}")
    return lines


def signal_pins(lines):
    """Direction, use and shapes (layer, edge, width, height, centre along the edge) of each signal pin."""
    pins = {}
    for line in lines:
        words = line.split()
        if words[0] != "PIN" or words[3] in ("POWER", "GROUND"):
            continue
        name, direction, use, layer, side = words[1:6]
        x0, y0, x1, y1 = (float(value) for value in words[6:10])
        centre = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
        pin["shapes"].append((layer, side, round(x1 - x0, 3), round(y1 - y0, 3), centre))
    return pins


def edge_order(pins):
    """Signal pins of each edge, in order along it."""
    order = collections.defaultdict(list)
    for name, pin in pins.items():
        _, side, _, _, centre = pin["shapes"][0]
        order[side].append((centre, name))
    return {side: [name for _, name in sorted(row)] for side, row in order.items()}


def compare_order(lines, reference):
    """Differences in edge, layer, direction, use, shape size and order along the edge."""
    new, old = signal_pins(lines), signal_pins(reference)
    problems = [f"{name} only in the reference" for name in sorted(set(old) - set(new))]
    problems += [f"{name} only in the LEF" for name in sorted(set(new) - set(old))]
    for name in sorted(set(new) & set(old)):
        for key in ("direction", "use"):
            if new[name][key] != old[name][key]:
                problems.append(f"{name} {key} {new[name][key]}, reference {old[name][key]}")
        shapes = sorted(shape[:4] for shape in new[name]["shapes"])
        expected = sorted(shape[:4] for shape in old[name]["shapes"])
        if shapes != expected:
            problems.append(f"{name} {' '.join(map(str, shapes[0]))}, reference {' '.join(map(str, expected[0]))}")
    if not problems:
        new_order, old_order = edge_order(new), edge_order(old)
        for side in sorted(set(new_order) | set(old_order)):
            here, there = new_order.get(side, []), old_order.get(side, [])
            if here != there:
                index = next(index for index, (first, second) in enumerate(zip(here + [None], there + [None]))
                             if first != second)
                problems.append(f"{side} edge: pin {index + 1} along the edge is {here[index] if index < len(here) else 'none'}, "
                                f"reference {there[index] if index < len(there) else 'none'}")
    return problems, len(new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="write the pin list of a LEF")
    dump.add_argument("lef")
    dump.add_argument("output")
    dump.add_argument("--note", default="", help="comment line at the top of the list")
    check = commands.add_parser("check", help="compare a LEF with a pin list")
    check.add_argument("lef")
    check.add_argument("reference")
    order = commands.add_parser("order", help="compare the edge, layer, size and order of the signal pins "
                                "of a LEF on another outline with a pin list")
    order.add_argument("lef")
    order.add_argument("reference")
    arguments = parser.parse_args()

    try:
        lines = pin_lines(arguments.lef)
    except (OSError, ValueError) as error:
        print(f"PIN COMPARISON FAIL: {error}")
        return 1
    if arguments.command == "dump":
        with open(arguments.output, "w") as handle:
            if arguments.note:
                handle.write(f"# {arguments.note}\n")
            handle.write("\n".join(lines) + "\n")
        print(f"{arguments.output}: {len(lines) - 1} pin shapes")
        return 0

    try:
        with open(arguments.reference) as handle:
            reference = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"PIN COMPARISON FAIL: {error}")
        return 1
    if not reference or not reference[0].startswith("OUTLINE"):
        print(f"PIN COMPARISON FAIL: {arguments.reference} holds no outline")
        return 1
    if arguments.command == "order":
        problems, pins = compare_order(lines[1:], reference[1:])
        for line in problems[:20]:
            print(line)
        outlines = f"outline {' x '.join(lines[0].split()[1:])}, reference {' x '.join(reference[0].split()[1:])}"
        if problems or not pins:
            print(f"PIN COMPARISON FAIL: {len(problems)} differences in the signal pins' edge, layer, size or order ({outlines})")
            return 1
        print(f"PIN COMPARISON PASS: {pins} signal pins on the reference's edges and layers, in its order along "
              f"each edge, with its shape sizes ({outlines})")
        return 0
    missing = sorted(set(reference) - set(lines))
    extra = sorted(set(lines) - set(reference))
    for line in missing[:20]:
        print(f"only in the reference: {line}")
    for line in extra[:20]:
        print(f"only in the LEF: {line}")
    pins = len({line.split()[1] for line in lines if line.startswith("PIN ")})
    if missing or extra:
        print(f"PIN COMPARISON FAIL: {len(missing)} shapes of the reference and {len(extra)} of the LEF differ")
        return 1
    print(f"PIN COMPARISON PASS: outline and {pins} pins ({len(lines) - 1} shapes) as the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
