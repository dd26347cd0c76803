"""Streams the ECO's final DEF to GDS as the flow does, and adds the DEF's metal fill to the top cell.

$PYTHON_EXE flow/eco_gds.py FINAL.def FINAL.gds

The flow's stream takes every placed master from a layout library, and the DEF reader would put the
fill in a cell of its own, so the stream gets a copy of the DEF without its FILLS, and the fill's
rectangles are drawn afterwards on the fill datatype that flow/eco_fill.json gives each layer.
"""

import json
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db


def fail(text):
    sys.stderr.write(f"eco gds: {text}\n")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_gds.py FINAL.def FINAL.gds")
    def_path, gds_path = Path(sys.argv[1]), Path(sys.argv[2])
    text = def_path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    fills = re.search(r"^FILLS (\d+) ;\n(.*?)^END FILLS\n", text, re.M | re.S)
    rects = []
    if fills:
        for layer, x1, y1, x2, y2 in re.findall(r"- LAYER (\S+)[^\n]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fills.group(2)):
            rects.append((layer, int(x1), int(y1), int(x2), int(y2)))
        if len(rects) != int(fills.group(1)):
            fail(f"read {len(rects)} of the {fills.group(1)} fill rectangles")
        text = text[:fills.start()] + text[fills.end():]
    # beside the DEF, since the stream finds the views relative to it
    stripped = def_path.with_name(def_path.stem + "_nofill.def")
    stripped.write_text(text)
    result = subprocess.run(["klayout", "-zz", "-r", "flow/gds.py", "-rd", f"def_path={stripped}",
                             "-rd", f"gds_path={gds_path}"], capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    if result.returncode != 0 or not gds_path.exists():
        fail("the stream of the DEF failed")
    if not rects:
        print("eco gds: the DEF holds no fill")
        return 0
    rules = json.loads(Path("flow/eco_fill.json").read_text())["layers"]
    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.top_cells()
    if len(top) != 1:
        fail(f"expected one top cell, found {len(top)}")
    scale = 1.0 / (units * layout.dbu)
    counts = {}
    for layer, x1, y1, x2, y2 in rects:
        if layer not in rules:
            fail(f"fill on {layer}, which has no fill rule")
        index = layout.layer(rules[layer]["layer"], rules[layer]["non-opc"]["datatype"])
        top[0].shapes(index).insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
        counts[layer] = counts.get(layer, 0) + 1
    layout.write(str(gds_path))
    print("eco gds: fill " + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
