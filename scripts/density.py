"""Metal density of a block's GDS against the kit's density rules.

python3 scripts/density.py BLOCK.gds [--outline 189/4] [--rules JSON]

The last line is DENSITY PASS or DENSITY FAIL, and the exit status 0 or 1.
"""

import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

# layer, GDS number, global rules (min, max) and the name of its windowed rules (MnFil.h, MnFil.k)
LAYERS = [
    ("Metal1", 8, ("M1.j", "M1.k"), "M1Fil"),
    ("Metal2", 10, ("M2.j", "M2.k"), "M2Fil"),
    ("Metal3", 30, ("M3.j", "M3.k"), "M3Fil"),
    ("Metal4", 50, ("M4.j", "M4.k"), "M4Fil"),
    ("Metal5", 67, ("M5.j", "M5.k"), "M5Fil"),
    ("TopMetal1", 126, ("TM1.c", "TM1.d"), None),
    ("TopMetal2", 134, ("TM2.c", "TM2.d"), None),
]
DRAWING, FILLER, SLIT = 0, 22, 24

# The chip fills TopMetal2 over the block, so the block's own figure is printed but not judged.
CHIP_LAYERS = {"TopMetal2"}

# rule names as the deck prints them, and their keys in the kit's rule values
RULE_KEYS = {"M1.j": "M1_j", "M1.k": "M1_k", "TM1.c": "TM1_c", "TM1.d": "TM1_d", "TM2.c": "TM2_c",
             "TM2.d": "TM2_d", "MFil.h": "MFil_h", "MFil.k": "MFil_k"}
for number in range(2, 6):
    RULE_KEYS[f"M{number}.j"] = "Mn_j"
    RULE_KEYS[f"M{number}.k"] = "Mn_k"


class InputError(Exception):
    pass


def rule_values(path):
    """Rule values as the kit's deck reads them: its defaults, overridden by the process file."""
    if path:
        files = [Path(path)]
    else:
        if "PDK_ROOT" not in os.environ:
            raise InputError("PDK_ROOT is not set, so the kit's density rules cannot be found")
        tech = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech"
        files = [tech / "klayout/tech/drc/rule_decks/sg13g2_tech_default.json"]
        process = tech / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
        if process.exists():
            files.append(process)
    values = {}
    for file in files:
        try:
            values.update(json.loads(file.read_text())["drc_rules"])
        except (OSError, ValueError, KeyError) as problem:
            raise InputError(f"cannot read rule values from {file}: {problem}") from problem
    needed = set(RULE_KEYS.values()) | {"MFil_h_w"}
    missing = sorted(needed - set(values))
    if missing:
        raise InputError(f"the rule values lack {', '.join(missing)}")
    return values


def read_layout(path, outline_spec):
    if not Path(path).is_file():
        raise InputError(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as problem:
        raise InputError(f"cannot read {path}: {problem}") from problem
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"expected one top cell, found {[cell.name for cell in tops]}")
    number, datatype = (int(part) for part in outline_spec.split("/"))
    outline = region(layout, tops[0], number, datatype)
    if outline.is_empty():
        raise InputError(f"no outline on {outline_spec} in {tops[0].name}")
    return layout, tops[0], outline


def region(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    result = db.Region(top.begin_shapes_rec(index))
    result.merge()
    return result


def windows(box, size, step):
    """Window origins as the kit's deck lays them: a grid from the lower left at the step, and one
    more row and column flush with the top and right edges where the grid falls short of them."""
    def origins(low, length):
        if length <= size:
            return [low]
        count = int((length - size) // step) + 1
        starts = [low + index * step for index in range(count)]
        if starts[-1] + size < low + length:
            starts.append(low + length - size)
        return starts
    return [db.Box(x, y, x + size, y + size)
            for x in origins(box.left, box.width())
            for y in origins(box.bottom, box.height())]


def measure(path, outline_spec, rules_path):
    values = rule_values(rules_path)
    layout, top, outline = read_layout(path, outline_spec)
    outline_area = outline.area()
    size = round(values["MFil_h_w"] / layout.dbu)
    frames = [(frame, outline & db.Region(frame)) for frame in windows(outline.bbox(), size, size // 2)]
    rows = []
    for name, number, (low_rule, high_rule), windowed in LAYERS:
        metal = region(layout, top, number, DRAWING) + region(layout, top, number, FILLER)
        metal = (metal - region(layout, top, number, SLIT)) & outline
        metal.merge()
        judged = name not in CHIP_LAYERS
        low, high = values[RULE_KEYS[low_rule]], values[RULE_KEYS[high_rule]]
        density = metal.area() / outline_area
        rows.append((name, "outline", density, low, high, f"{low_rule}/{high_rule}", judged))
        if not windowed:
            continue
        scores = []
        for frame, inside in frames:
            if inside.area():
                scores.append(((metal & inside).area() / inside.area(), frame))
        lowest = min(scores, key=lambda item: item[0])
        highest = max(scores, key=lambda item: item[0])
        for label, (score, frame), low, high, rule in (
                ("lowest window", lowest, values["MFil_h"], None, f"{windowed}.h"),
                ("highest window", highest, None, values["MFil_k"], f"{windowed}.k")):
            where = f"{label} at {frame.left * layout.dbu:.0f},{frame.bottom * layout.dbu:.0f}"
            rows.append((name, where, score, low, high, rule, judged))
    return top.name, outline_area * layout.dbu ** 2, values["MFil_h_w"], rows


def verdict(density, low, high, judged):
    if not judged:
        return "chip"
    if low is not None and density < low:
        return "FAIL"
    if high is not None and density > high:
        return "FAIL"
    return "pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--outline", default="189/4", help="layer/datatype of the block's outline")
    parser.add_argument("--rules", help="rule values (JSON with drc_rules), in place of the kit's")
    arguments = parser.parse_args()
    try:
        name, area, window, rows = measure(arguments.gds, arguments.outline, arguments.rules)
    except (InputError, ValueError) as problem:
        print(f"density: {problem}")
        print("DENSITY FAIL")
        return 1

    print(f"{name}: outline {area:,.0f} um2, windows of {window:.0f} um at half steps")
    print(f"{'layer':<10} {'where':<30} {'density':>8} {'min':>6} {'max':>6}  {'rule':<12} result")
    failures = 0
    for layer, where, density, low, high, rule, judged in rows:
        result = verdict(density, low, high, judged)
        failures += result == "FAIL"
        low_text = f"{low:.0%}" if low is not None else "-"
        high_text = f"{high:.0%}" if high is not None else "-"
        print(f"{layer:<10} {where:<30} {density:>8.1%} {low_text:>6} {high_text:>6}  {rule:<12} {result}")
    print("chip: the chip fills this layer over the block, so it is not judged here")
    print("DENSITY FAIL" if failures else "DENSITY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
