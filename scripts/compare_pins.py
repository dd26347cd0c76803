#!/usr/bin/env python3
"""Pins of a hand-off LEF against a pin list of an earlier release: name, direction, layer, edge and
place of every pin, and the outline."""

import argparse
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
