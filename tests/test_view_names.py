"""Views named by VIEW_NAME: the read-back must take the files and Liberty library of that name, with
the cell still named pilotfish, and fail on views of another name."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

pytest.importorskip("klayout.db")

import readback  # noqa: E402

PORTS = {"clk": "input", "din": "input", "dout": "output"}


def model_text(library, cell="pilotfish"):
    return f"""library ({library}) {{
  cell ("{cell}") {{
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 0.02;
    }}
    pin("din") {{
      direction : input;
      capacitance : 0.005;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
      }}
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
      }}
    }}
    pin("dout") {{
      direction : output;
      capacitance : 0.003;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
      }}
    }}
  }}
}}
"""


@pytest.mark.parametrize("library, cell, failures", [
    ("pilotfish_l12_slow", "pilotfish", 0),
    ("pilotfish_slow", "pilotfish", 1),
    ("pilotfish_l12_slow", "pilotfish_l12", 1),
])
def test_model_library_carries_the_view_name(tmp_path, library, cell, failures):
    (tmp_path / "model.lib").write_text(model_text(library, cell))
    findings = readback.Findings()
    readback.check_model(findings, tmp_path / "model.lib", "slow", PORTS, "pilotfish_l12")
    assert findings.failures == failures


def run(view, *arguments):
    environment = dict(os.environ, VIEW_NAME=view)
    result = subprocess.run([sys.executable, ROOT / "scripts" / "readback.py", *map(str, arguments)],
                            capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout


TECH = """LAYER Metal3
  TYPE ROUTING ;
  WIDTH 0.20 ;
  ANTENNACUMAREARATIO 200 ;
END Metal3
END LIBRARY
"""
LEF = "\n".join(["VERSION 5.8 ;", "MACRO pilotfish", "  CLASS BLOCK ;", "  SIZE 100 BY 60 ;", "  PIN s_axis_tvalid",
                 "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    ANTENNAMODEL OXIDE1 ;",
                 "    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;", "    PORT", "      LAYER Metal3 ;",
                 "        RECT 0 29.9 0.72 30.1 ;", "    END", "  END s_axis_tvalid", "END pilotfish",
                 "END LIBRARY"]) + "\n"


def test_antenna_top_reads_and_writes_the_view_name(tmp_path):
    (tmp_path / "tech.lef").write_text(TECH)
    (tmp_path / "pilotfish_l12.lef").write_text(LEF)
    code, output = run("pilotfish_l12", "antenna-top", tmp_path, tmp_path / "top", "--tech", tmp_path / "tech.lef")
    assert code == 0, output
    assert "- u_block pilotfish + FIXED" in (tmp_path / "top" / "antenna_top.def").read_text()
    assert "ANTENNA" not in (tmp_path / "top" / "pilotfish_l12_bare.lef").read_text()


def test_antenna_top_without_a_lef_of_the_view_name_fails(tmp_path):
    (tmp_path / "tech.lef").write_text(TECH)
    (tmp_path / "pilotfish.lef").write_text(LEF)
    code, output = run("pilotfish_l12", "antenna-top", tmp_path, tmp_path / "top", "--tech", tmp_path / "tech.lef")
    assert code == 1 and "pilotfish_l12.lef" in output, output


def test_views_of_another_name_fail(tmp_path):
    (tmp_path / "pilotfish.v").write_text("module pilotfish (clk);\n  input clk;\nendmodule\n")
    code, output = run("pilotfish_l12", "views", tmp_path)
    assert code == 1 and "FAIL" in output and "pilotfish_l12.v" in output, output
