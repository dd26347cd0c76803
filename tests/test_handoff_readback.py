"""The antenna and parasitics read-backs must pass good outcomes and fail bad ones.

Each test writes the files that the layout sessions would write, or a small LEF, and runs the checks.
"""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

pytest.importorskip("klayout.db")


def run(*arguments):
    # the views here carry the cell's own name, whatever configuration make exports
    environment = {key: value for key, value in os.environ.items() if key != "VIEW_NAME"}
    result = subprocess.run([sys.executable, ROOT / "scripts" / "readback.py", *map(str, arguments)],
                            capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout


@pytest.mark.parametrize("data, bare, good", [
    ("check 1\nrepair 1\nrecheck 0\n", "check 0\n", True),
    ("check 0\nrepair 0\nrecheck 0\n", "check 0\n", False),
    ("check 1\nrepair 0\nrecheck 1\n", "check 0\n", False),
    ("check 1\nrepair 2\nrecheck 1\n", "check 0\n", False),
    ("check 1\nrepair 1\nrecheck 0\n", "check 1\n", False),
    ("check 1\nrepair 1\n", "check 0\n", False),
    ("check 1\nrepair 1\nrecheck 0\n", "check none\n", False),
])
def test_antenna_outcomes(tmp_path, data, bare, good):
    (tmp_path / "antenna_data.txt").write_text(data)
    (tmp_path / "antenna_bare.txt").write_text(bare)
    code, output = run("antenna", tmp_path)
    assert (code == 0) == good and (("ANTENNA PASS" in output) == good), output


def test_antenna_outcomes_missing_fail(tmp_path):
    (tmp_path / "antenna_data.txt").write_text("check 1\nrepair 1\nrecheck 0\n")
    code, output = run("antenna", tmp_path)
    assert code == 1 and "FAIL" in output


TECH = """LAYER Metal3
  TYPE ROUTING ;
  WIDTH 0.20 ;
  ANTENNACUMAREARATIO 200 ;
END Metal3
END LIBRARY
"""


def block_lef(gate=True):
    antenna = ["    ANTENNAMODEL OXIDE1 ;", "    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;"] if gate else []
    return "\n".join(["VERSION 5.8 ;", "MACRO pilotfish", "  CLASS BLOCK ;", "  SIZE 100 BY 60 ;",
                      "  PIN s_axis_tvalid", "    DIRECTION INPUT ;", "    USE SIGNAL ;", *antenna, "    PORT",
                      "      LAYER Metal3 ;", "        RECT 0 29.9 0.72 30.1 ;", "    END", "  END s_axis_tvalid",
                      "END pilotfish", "END LIBRARY"]) + "\n"


def test_antenna_top_wire_twice_the_rule(tmp_path):
    (tmp_path / "tech.lef").write_text(TECH)
    (tmp_path / "pilotfish.lef").write_text(block_lef())
    code, output = run("antenna-top", tmp_path, tmp_path / "top", "--tech", tmp_path / "tech.lef")
    assert code == 0, output
    # 2 x 200 x 0.3146 / 0.2 = 629.2 um, so the block stands at 629.28 um, on the site grid
    top = (tmp_path / "top" / "antenna_top.def").read_text()
    assert "- u_block pilotfish + FIXED ( 629280 0 ) N ;" in top
    assert "+ ROUTED Metal3 ( 100 30000 ) ( 629640 * ) ;" in top
    assert "ratio 400.2 against 200" in output
    bare = (tmp_path / "top" / "pilotfish_bare.lef").read_text()
    assert "ANTENNA" not in bare and "PIN s_axis_tvalid" in bare and "RECT 0 29.9 0.72 30.1" in bare


def test_antenna_top_without_gate_area_fails(tmp_path):
    (tmp_path / "tech.lef").write_text(TECH)
    (tmp_path / "pilotfish.lef").write_text(block_lef(gate=False))
    code, output = run("antenna-top", tmp_path, tmp_path / "top", "--tech", tmp_path / "tech.lef")
    assert code == 1 and "no ANTENNAGATEAREA" in output


ROWS = [("parasitics", "unannotated", 1), ("parasitics", "partial", 0), ("design", "setup", 0.733),
        ("design", "hold", 0.239), ("irq", "setup", 3.372), ("irq", "hold", 0.373)]


def write_spef_slacks(directory, shift=0.0, drop=None, none=None, skip=None):
    for mode in ("func", "shift"):
        for corner in ("slow", "typical", "fast"):
            for side in ("routed", "netlist"):
                if (side, corner) == skip:
                    continue
                lines = []
                for item, check, value in ROWS:
                    if side == "netlist" and (item, check) == drop:
                        continue
                    if side == "netlist" and item != "parasitics":
                        value += shift
                    text = "none" if side == "netlist" and (item, check) == none else f"{value:.6f}"
                    lines.append(f"{item} {check} {text} somewhere")
                (directory / f"spef_{side}_{mode}_{corner}.txt").write_text("\n".join(lines) + "\n")


@pytest.mark.parametrize("settings, good", [
    ({}, True),
    ({"shift": 0.006}, True),
    ({"shift": 0.02}, False),
    ({"drop": ("irq", "hold")}, False),
    ({"none": ("design", "setup")}, False),
    ({"skip": ("netlist", "typical")}, False),
])
def test_netlist_and_spef_against_the_routed_database(tmp_path, settings, good):
    write_spef_slacks(tmp_path, **settings)
    code, output = run("spef", tmp_path, "--modes", "func", "shift")
    assert (code == 0) == good and (("SPEF TIMING PASS" in output) == good), output


def test_unannotated_driver_count_must_agree(tmp_path):
    write_spef_slacks(tmp_path)
    path = tmp_path / "spef_netlist_shift_fast.txt"
    path.write_text(path.read_text().replace("parasitics unannotated 1.000000", "parasitics unannotated 4.000000"))
    code, output = run("spef", tmp_path, "--modes", "func", "shift")
    assert code == 1 and "SPEF TIMING FAIL: netlist and SPEF within 0.01 ns of the routed database, 1 rows failed" in output
