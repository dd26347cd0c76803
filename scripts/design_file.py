"""Reads a design file for make: design_file.py defines|cases|lanes|period DESIGN.json

defines: the RTL's macros as NAME=VALUE words; cases: the bench's case folder (+cases=, else
tests/cases); lanes: PILOTFISH_LANES, else the RTL's default of 16; period: the period of clk in ns.
"""

import json
import sys

DEFAULT_CASES = "tests/cases"
DEFAULT_LANES = 16


def defines(design):
    words = design.get("defines") or []
    if not isinstance(words, list) or not all(isinstance(word, str) for word in words):
        raise SystemExit("design_file: defines is not a list of words")
    return words


def cases(design):
    folders = set()
    for plusargs in design["bench"]["plusargs"]:
        found = [word[len("+cases="):] for word in plusargs.split() if word.startswith("+cases=")]
        folders.add(found[-1].rstrip("/") if found else DEFAULT_CASES)
    if len(folders) != 1:
        raise SystemExit(f"design_file: the bench's runs use several case folders {sorted(folders)}")
    return folders.pop()


def lanes(design):
    for word in defines(design):
        name, _, value = word.partition("=")
        if name == "PILOTFISH_LANES":
            if not value.isdigit():
                raise SystemExit(f"design_file: PILOTFISH_LANES has no number ({word})")
            return int(value)
    return DEFAULT_LANES


def period(design):
    found = [clock.get("period_ns") for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(found) != 1 or not isinstance(found[0], (int, float)) or found[0] <= 0:
        raise SystemExit("design_file: no single period of clk")
    return found[0]


def main(argv):
    if len(argv) != 3 or argv[1] not in ("defines", "cases", "lanes", "period"):
        raise SystemExit(__doc__.strip().splitlines()[0])
    with open(argv[2]) as handle:
        design = json.load(handle)
    value = {"defines": lambda: " ".join(defines(design)), "cases": lambda: cases(design),
             "lanes": lambda: lanes(design), "period": lambda: period(design)}[argv[1]]()
    print(value)


if __name__ == "__main__":
    main(sys.argv)
