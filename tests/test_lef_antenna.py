"""The antenna figures written into the abstract must follow the kit's cell data and the routed wires.

Each test writes a small technology LEF, cell LEF, routed DEF and abstract, and runs the script on them.
"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

pytest.importorskip("klayout.db")

TECH = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
  ANTENNACUMAREARATIO 200 ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  PITCH 0.48 ;
  WIDTH 0.20 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00
  WIDTH 0.00 0.21 0.21
  WIDTH 0.39 0.21 0.24 ;
  ANTENNACUMAREARATIO 200 ;
END Metal2
LAYER Via2
  TYPE CUT ;
END Via2
LAYER Metal3
  TYPE ROUTING ;
  PITCH 0.42 ;
  WIDTH 0.20 ;
  ANTENNACUMAREARATIO 200 ;
END Metal3
Via Via2_YX DEFAULT
  LAYER Metal2 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via2_YX
END LIBRARY
"""

CELLS = """VERSION 5.8 ;
MACRO buf
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.3146 LAYER Metal1 ;
      ANTENNAGATEAREA 0.3146 LAYER Metal2 ;
    PORT
      LAYER Metal1 ;
        RECT 0 0 0.2 0.2 ;
    END
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 1 0 1.2 0.2 ;
    END
  END X
END buf
MACRO tie
  CLASS CORE ;
  PIN L_HI
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.3927 LAYER Metal1 ;
  END L_HI
END tie
MACRO bare
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
END bare
END LIBRARY
"""

# din runs 10 um on Metal3 and 3 um on Metal2 to its buffer
DEF = """VERSION 5.8 ;
DESIGN pilotfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 4 ;
    - in0 buf + PLACED ( 10000 5000 ) N ;
    - out0 buf + PLACED ( 40000 5000 ) N ;
    - tie0 tie + PLACED ( 60000 5000 ) N ;
    - {third} + PLACED ( 80000 5000 ) N ;
END COMPONENTS
PINS 5 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 5000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - dtie + NET dtie + DIRECTION OUTPUT + USE SIGNAL ;
    - dfree + NET dfree + DIRECTION INPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
NETS 4 ;
    - din ( PIN din ) ( in0 A ) ( {load} ) + USE SIGNAL
      + ROUTED Metal3 ( 0 5000 ) ( 10000 * )
      NEW Metal2 ( 10000 5000 ) ( * 8000 )
      NEW Metal2 ( 10000 5000 ) Via2_YX ;
    - dout ( PIN dout ) ( out0 X ) + USE SIGNAL
      + ROUTED Metal3 ( 40000 0 ) ( * 5000 ) {token};
    - dtie ( PIN dtie ) ( tie0 L_HI ) + USE SIGNAL ;
    - dfree ( PIN dfree ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def abstract(pins=("din", "dout", "dtie", "dfree")):
    lines = ["VERSION 5.8 ;", "MACRO pilotfish", "  CLASS BLOCK ;", "  SIZE 100 BY 60 ;"]
    for name in pins:
        direction = "INPUT" if name in ("din", "dfree") else "OUTPUT"
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;",
                  "    ANTENNAMAXAREACAR 7.25 LAYER Metal3 ;", "    PORT", "      LAYER Metal3 ;",
                  "        RECT 0 4.9 0.72 5.1 ;", "    END", f"  END {name}"]
    lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "    ANTENNADIFFAREA 9 ;", "    PORT",
              "      LAYER Metal3 ;", "        RECT 10 0 14 60 ;", "    END", "  END VDD", "END pilotfish", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def run(tmp_path, third="spare buf", load="spare A", token="", pins=("din", "dout", "dtie", "dfree")):
    (tmp_path / "tech.lef").write_text(TECH)
    (tmp_path / "cells.lef").write_text(CELLS)
    (tmp_path / "block.def").write_text(DEF.format(third=third, load=load, token=token))
    (tmp_path / "pilotfish.lef").write_text(abstract(pins))
    result = subprocess.run([sys.executable, ROOT / "scripts" / "lef_antenna.py", tmp_path / "pilotfish.lef",
                             "--def", tmp_path / "block.def", "--lef", tmp_path / "tech.lef", "--lef", tmp_path / "cells.lef"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout, (tmp_path / "pilotfish.lef").read_text()


def pin_lines(text, name):
    block = text.split(f"  PIN {name}\n", 1)[1].split(f"  END {name}\n", 1)[0]
    return [" ".join(line.split()[:-1]) for line in block.splitlines() if line.split()[0].startswith("ANTENNA")]


def test_figures_from_the_kit_and_the_wires(tmp_path):
    code, output, text = run(tmp_path)
    assert code == 0, output
    # Two gates, each listed at two layers: 0.3146 each, not 0.6292 each. Metal3 is 10.2 x 0.2 um and
    # Metal2 3.2 x 0.2 um, with the via's pads inside both.
    assert pin_lines(text, "din") == ["ANTENNAPARTIALMETALAREA 0.6400 LAYER Metal2",
                                      "ANTENNAPARTIALMETALAREA 2.0400 LAYER Metal3",
                                      "ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2",
                                      "ANTENNAMODEL OXIDE1", "ANTENNAGATEAREA 0.6292 LAYER Metal3"]
    assert pin_lines(text, "dout") == ["ANTENNAPARTIALMETALAREA 1.0400 LAYER Metal3",
                                       "ANTENNADIFFAREA 1.4136 LAYER Metal3"]
    assert pin_lines(text, "dtie") == ["ANTENNADIFFAREA 0.3927 LAYER Metal3"]
    assert pin_lines(text, "dfree") == []
    assert pin_lines(text, "VDD") == ["ANTENNADIFFAREA 9"]
    assert "4 signal pins, 1 with gate area (0.6292 to 0.6292 um2), 2 with diffusion area" in output
    assert "1 with none" in output and "no gate and no driver behind dfree" in output


def test_input_without_gate_data_fails(tmp_path):
    code, output, _ = run(tmp_path, third="spare bare")
    assert code == 1 and "bare/A is an input without ANTENNAGATEAREA" in output


def test_unread_wiring_fails(tmp_path):
    code, output, _ = run(tmp_path, token="Via2_YX ")
    assert code == 0, output
    code, output, _ = run(tmp_path, token="Via2_YX R90 ")
    assert code == 1 and "turned R90" in output
    code, output, _ = run(tmp_path, token="SHIELD ")
    assert code == 1 and "'SHIELD' in the wiring not read" in output


def test_port_without_a_pin_in_the_abstract_fails(tmp_path):
    code, output, _ = run(tmp_path, pins=("din", "dout", "dtie"))
    assert code == 1 and "dfree" in output
