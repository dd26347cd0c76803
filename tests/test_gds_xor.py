import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "gds_xor.py"


def write_gds(path, metal2_shift=0.0, top="pilotfish"):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("inv")
    cell.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 2, 4))
    top_cell = layout.create_cell(top)
    for column in range(3):
        top_cell.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(column * 5.0, 0)))
    top_cell.shapes(layout.layer(10, 0)).insert(db.DBox(metal2_shift, 10, metal2_shift + 20, 10.3))
    top_cell.shapes(layout.layer(126, 0)).insert(db.DBox(0, 20, 30, 25))
    layout.write(str(path))


def run(old, new):
    return subprocess.run([sys.executable, SCRIPT, old, new], capture_output=True, text=True)


def test_only_the_moved_layer_changes(tmp_path):
    write_gds(tmp_path / "old.gds")
    write_gds(tmp_path / "new.gds", metal2_shift=1.0)
    result = run(tmp_path / "old.gds", tmp_path / "new.gds")
    assert result.returncode == 0, result.stderr
    rows = {line.split()[-3]: line.split()[-1] for line in result.stdout.splitlines()[2:-1]}
    assert rows == {"1/0": "no", "10/0": "yes", "126/0": "no"}
    assert result.stdout.splitlines()[-1] == "XOR DONE: 1 of 3 layers changed"


def test_different_tops_fail(tmp_path):
    write_gds(tmp_path / "old.gds")
    write_gds(tmp_path / "new.gds", top="other")
    result = run(tmp_path / "old.gds", tmp_path / "new.gds")
    assert result.returncode != 0
    assert "top cells pilotfish and other differ" in result.stderr
