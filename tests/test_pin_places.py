"""The pin check must pass pins placed by the floorplan chapter's rules and fail a moved pin.

Each test writes an abstract with every port of the pin table placed by those rules, changes one pin,
and runs the check against the chapter itself.
"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
DOC = ROOT / "doc" / "floorplan.rst"

pytest.importorskip("klayout.db")

WIDTH, HEIGHT = 1674.72, 1118.88
BUSES = {"s_axis_tdata": 16, "m_axis_tdata": 64, "status": 8, "scan_in": 8, "scan_out": 8}
TECH = """LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.20 ;
END Metal2
LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.20 ;
END Metal3
END LIBRARY
"""
EDGES = {
    "west": (["clk", "rst_n", "s_axis_tdata", "s_axis_tvalid", "period_strobe"], "Metal3", 380.0),
    "east": (["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tready"], "Metal3", 906.32),
    "north": (["ring_clk", "ring_rst_n", "ring_in", "ring_shift", "ring_update", "ring_out", "status", "irq"],
              "Metal2", 688.24),
    "south": (["scan_en", "test_mode", "scan_in", "scan_out"], "Metal2", 799.28),
}


def shape(edge, centre):
    low, high = round(centre - 0.1, 3), round(centre + 0.1, 3)
    return {"west": (0, low, 0.72, high), "east": (WIDTH - 0.72, low, WIDTH, high),
            "north": (low, HEIGHT - 0.72, high, HEIGHT), "south": (low, 0, high, 0.72)}[edge]


def placed():
    """Every pin by the rules: two tracks apart from the start of its span, clk at the middle."""
    pins = {}
    for edge, (ports, layer, start) in EDGES.items():
        pitch = 0.42 if layer == "Metal3" else 0.48
        names = []
        for port in ports:
            names += [f"{port}[{bit}]" for bit in range(BUSES[port])] if port in BUSES else [port]
        slot = 1
        for name in names:
            if name == "clk":
                pins[name] = (layer, shape(edge, HEIGHT / 2))
                continue
            pins[name] = (layer, shape(edge, round(start + 2 * pitch * slot, 2)))
            slot += 1
    return pins


def lef_text(pins):
    lines = ["VERSION 5.8 ;", "MACRO pilotfish", "  CLASS BLOCK ;", f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    for name, (layer, box) in pins.items():
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                  f"        RECT {' '.join(f'{value:.3f}' for value in box)} ;", "    END", f"  END {name}"]
    lines += ["  PIN VDD", "    USE POWER ;", "    PORT", "      LAYER TopMetal1 ;", "        RECT 40.6 0 44.6 1118.88 ;",
              "    END", "  END VDD", "END pilotfish", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def check(tmp_path, pins, doc=DOC):
    (tmp_path / "tech.lef").write_text(TECH)
    (tmp_path / "pilotfish.lef").write_text(lef_text(pins))
    result = subprocess.run([sys.executable, ROOT / "scripts" / "check_pins.py", tmp_path / "pilotfish.lef",
                             "--doc", doc, "--tech", tmp_path / "tech.lef"], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_pins_placed_by_the_rules_pass(tmp_path):
    code, output = check(tmp_path, placed())
    assert code == 0 and "PIN PLACES PASS" in output, output


def moved(name, edge=None, shift=0.0, layer=None):
    pins = placed()
    old_layer, box = pins[name]
    if edge is not None:
        box = shape(edge, 900.0)
    elif box[0] == 0 or box[2] == WIDTH:
        box = (box[0], box[1] + shift, box[2], box[3] + shift)
    else:
        box = (box[0] + shift, box[1], box[2] + shift, box[3])
    pins[name] = (layer or old_layer, box)
    return pins


@pytest.mark.parametrize("pins, message", [
    (moved("irq", shift=200.0), "irq at 902.640, outside 688.24 to 875.44"),
    (moved("scan_en", edge="north"), "scan_en on the north edge, not south"),
    (moved("clk", shift=0.42), "clk at the middle of the west edge"),
    (moved("ring_in", layer="Metal3"), "ring_in on Metal3, not Metal2"),
    (moved("status[3]", shift=-0.96), "apart on the north edge"),
])
def test_moved_pin_fails(tmp_path, pins, message):
    code, output = check(tmp_path, pins)
    assert code == 1 and "PIN PLACES FAIL: 1 failed" in output and message in output, output


def test_missing_pin_fails(tmp_path):
    pins = placed()
    del pins["ring_update"]
    code, output = check(tmp_path, pins)
    assert code == 1 and "without a pin: ring_update" in output, output


def test_chapter_without_the_pin_table_fails(tmp_path):
    text = DOC.read_text()
    (tmp_path / "floorplan.rst").write_text(text.replace("Pins\n----\n", "Ports\n-----\n"))
    code, output = check(tmp_path, placed(), tmp_path / "floorplan.rst")
    assert code == 1 and "FAIL: no section Pins" in output, output
