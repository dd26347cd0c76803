import json
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "density.py"

OUTLINE = (189, 4)
METALS = [8, 10, 30, 50, 67, 126]
DRAWING, FILLER = 0, 22


def stripes(cell, layer, x0, x1, height, coverage, offset=0.0, pitch=10.0):
    """Upright stripes over x0..x1 that cover the given share of it, in um."""
    width = coverage * pitch
    x = x0 + offset
    while x + width <= x1 + 1e-6:
        cell.shapes(layer).insert(db.DBox(x, 0, x + width, height))
        x += pitch


def write_gds(path, width=1000.0, height=1000.0, drawing=0.20, filler=0.25, extra=None, outline=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pilotfish")
    if outline:
        top.shapes(layout.layer(*OUTLINE)).insert(db.DBox(0, 0, width, height))
    for number in METALS:
        stripes(top, layout.layer(number, DRAWING), 0, width, height, drawing)
        if filler:
            stripes(top, layout.layer(number, FILLER), 0, width, height, filler, offset=5.0)
    if extra:
        extra(layout, top)
    layout.write(str(path))
    return path


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout


def rows(output):
    found = {}
    for line in output.splitlines():
        words = line.split()
        if words and words[-1] in ("pass", "FAIL", "chip"):
            found[(words[0], " ".join(words[1:-5]))] = words[-1]
    return found


def test_filled_block_passes(tmp_path):
    code, output = run(write_gds(tmp_path / "filled.gds"))
    assert code == 0, output
    assert output.splitlines()[-1] == "DENSITY PASS"
    found = rows(output)
    assert found[("Metal1", "outline")] == "pass"
    assert found[("Metal5", "lowest window at 0,0")] == "pass"
    assert found[("TopMetal1", "outline")] == "pass"
    assert found[("TopMetal2", "outline")] == "chip"


def test_block_without_fill_fails(tmp_path):
    code, output = run(write_gds(tmp_path / "bare.gds", filler=0.0))
    assert code == 1
    assert output.splitlines()[-1] == "DENSITY FAIL"
    found = rows(output)
    assert found[("Metal2", "outline")] == "FAIL"
    assert found[("Metal2", "lowest window at 0,0")] == "FAIL"
    assert found[("TopMetal1", "outline")] == "FAIL"


def test_one_sparse_window_fails(tmp_path):
    # Metal3 is 60% on the west half and 12% on the east half, 36% in all, so only the
    # east window falls under the windowed bound.
    def sparse_east(layout, top):
        for datatype in (DRAWING, FILLER):
            top.shapes(layout.layer(30, datatype)).clear()
        stripes(top, layout.layer(30, DRAWING), 0, 800, 800, 0.60)
        stripes(top, layout.layer(30, DRAWING), 800, 1600, 800, 0.12)

    code, output = run(write_gds(tmp_path / "sparse.gds", width=1600, height=800, extra=sparse_east))
    assert code == 1
    found = rows(output)
    assert found[("Metal3", "outline")] == "pass"
    assert found[("Metal3", "lowest window at 800,0")] == "FAIL"
    assert found[("Metal4", "lowest window at 0,0")] == "pass"


def test_dense_layer_fails(tmp_path):
    def dense_metal2(layout, top):
        stripes(top, layout.layer(10, FILLER), 0, 1000, 1000, 0.90, offset=0.5)

    code, output = run(write_gds(tmp_path / "dense.gds", extra=dense_metal2))
    assert code == 1
    found = rows(output)
    assert found[("Metal2", "outline")] == "FAIL"
    assert found[("Metal2", "highest window at 0,0")] == "FAIL"


def test_bad_inputs_fail(tmp_path):
    code, output = run(tmp_path / "missing.gds")
    assert code == 1 and output.splitlines()[-1] == "DENSITY FAIL"

    code, output = run(write_gds(tmp_path / "no_outline.gds", outline=False))
    assert code == 1 and "no outline on 189/4" in output

    rules = tmp_path / "rules.json"
    rules.write_text(json.dumps({"drc_rules": {"M1_j": 0.35}}))
    code, output = run(write_gds(tmp_path / "filled.gds"), "--rules", rules)
    assert code == 1 and "the rule values lack" in output
