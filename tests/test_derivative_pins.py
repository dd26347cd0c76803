"""The derivatives' pins: the rules of their own floorplan sections, and release 1.2's edges and order.

The pin check runs against the floorplan chapter itself, on an abstract of the derivative's outline
with every port placed by its section's spans.
"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
DOC = ROOT / "doc" / "floorplan.rst"
SECTION = "12-lane derivative"

pytest.importorskip("klayout.db")

WIDTH, HEIGHT = 1608.48, 1073.52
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
    "west": (["clk", "rst_n", "s_axis_tdata", "s_axis_tvalid", "period_strobe"], "Metal3", 357.32),
    "east": (["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tready"], "Metal3", 860.96),
    "north": (["ring_clk", "ring_rst_n", "ring_in", "ring_shift", "ring_update", "ring_out", "status", "irq"],
              "Metal2", 688.24),
    "south": (["scan_en", "test_mode", "scan_in", "scan_out"], "Metal2", 799.28),
}


def shape(edge, centre, width=WIDTH, height=HEIGHT):
    low, high = round(centre - 0.1, 3), round(centre + 0.1, 3)
    return {"west": (0, low, 0.72, high), "east": (width - 0.72, low, width, high),
            "north": (low, height - 0.72, high, height), "south": (low, 0, high, 0.72)}[edge]


def placed(edges=EDGES, width=WIDTH, height=HEIGHT):
    """Every pin by the derivative's rules: two tracks apart from the start of its span, clk at the middle."""
    pins = {}
    for edge, (ports, layer, start) in edges.items():
        pitch = 0.42 if layer == "Metal3" else 0.48
        names = []
        for port in ports:
            names += [f"{port}[{bit}]" for bit in range(BUSES[port])] if port in BUSES else [port]
        slot = 1
        for name in names:
            if name == "clk":
                pins[name] = (layer, shape(edge, height / 2, width, height))
                continue
            pins[name] = (layer, shape(edge, round(start + 2 * pitch * slot, 2), width, height))
            slot += 1
    return pins


def lef_text(pins, width=WIDTH, height=HEIGHT):
    lines = ["VERSION 5.8 ;", "MACRO pilotfish", "  CLASS BLOCK ;", f"  SIZE {width} BY {height} ;"]
    for name, (layer, box) in pins.items():
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                  f"        RECT {' '.join(f'{value:.3f}' for value in box)} ;", "    END", f"  END {name}"]
    lines += ["  PIN VDD", "    USE POWER ;", "    PORT", "      LAYER TopMetal1 ;",
              f"        RECT 40.6 0 44.6 {height} ;", "    END", "  END VDD", "END pilotfish", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def check(tmp_path, pins, doc=DOC, section=SECTION, width=WIDTH, height=HEIGHT):
    (tmp_path / "tech.lef").write_text(TECH)
    (tmp_path / "pilotfish_l12.lef").write_text(lef_text(pins, width, height))
    options = ["--section", section] if section else []
    result = subprocess.run([sys.executable, ROOT / "scripts" / "check_pins.py", tmp_path / "pilotfish_l12.lef",
                             "--doc", doc, *options, "--tech", tmp_path / "tech.lef"], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_pins_placed_by_the_derivative_rules_pass(tmp_path):
    code, output = check(tmp_path, placed())
    assert code == 0 and "PIN PLACES PASS" in output, output


def test_derivative_pins_fail_the_main_rules(tmp_path):
    code, output = check(tmp_path, placed(), section=None)
    assert code == 1 and "outside 906.32 to 986.32" in output and "clk at the middle of the west edge" in output, output


def moved(name, shift):
    pins = placed()
    layer, box = pins[name]
    if box[0] == 0 or box[2] == WIDTH:
        box = (box[0], box[1] + shift, box[2], box[3] + shift)
    else:
        box = (box[0] + shift, box[1], box[2] + shift, box[3])
    pins[name] = (layer, box)
    return pins


@pytest.mark.parametrize("pins, message", [
    (moved("m_axis_tready", 40.0), "m_axis_tready at 957.240, outside 860.96 to 940.96"),
    (moved("irq", 160.0), "irq at 862.640, outside 688.24 to 809.2"),
    (moved("clk", 22.68), "clk at the middle of the west edge, 536.760 um"),
])
def test_moved_pin_fails(tmp_path, pins, message):
    code, output = check(tmp_path, pins)
    assert code == 1 and "PIN PLACES FAIL: 1 failed" in output and message in output, output


def test_chapter_without_the_derivative_pins_fails(tmp_path):
    text = DOC.read_text()
    start = text.index(f"{SECTION}\n---")
    (tmp_path / "floorplan.rst").write_text(text[:start] + text[start:].replace("Pins\n~~~~\n", "Ports\n~~~~~\n"))
    code, output = check(tmp_path, placed(), tmp_path / "floorplan.rst")
    assert code == 1 and "FAIL: no section Pins" in output, output


def test_unknown_section_fails(tmp_path):
    code, output = check(tmp_path, placed(), section="8-lane derivative")
    assert code == 1 and "FAIL: no section 8-lane derivative" in output, output


# the 512-word report buffer derivative, on its own outline

RB512_SECTION = "512-word report buffer derivative"
RB512_WIDTH, RB512_HEIGHT = 1721.28, 1141.56
RB512_EDGES = {edge: (ports, layer, start) for (edge, (ports, layer, _)), start
               in zip(EDGES.items(), (391.34, 856.44, 688.24, 799.28))}


def rb512_check(tmp_path, pins, section=RB512_SECTION):
    return check(tmp_path, pins, section=section, width=RB512_WIDTH, height=RB512_HEIGHT)


def test_rb512_pins_placed_by_its_rules_pass(tmp_path):
    code, output = rb512_check(tmp_path, placed(RB512_EDGES, RB512_WIDTH, RB512_HEIGHT))
    assert code == 0 and "PIN PLACES PASS" in output, output


def test_rb512_pins_fail_the_12_lane_rules(tmp_path):
    code, output = rb512_check(tmp_path, placed(RB512_EDGES, RB512_WIDTH, RB512_HEIGHT), section=SECTION)
    assert code == 1 and "clk at the middle of the west edge, 570.780 um (text 536.76" in output, output


@pytest.mark.parametrize("name, shift, message", [
    ("irq", 220.0, "irq at 922.640, outside 688.24 to 922"),
    ("m_axis_tready", 80.0, "m_axis_tready at 992.720, outside 856.44 to 936.44"),
    ("clk", 0.42, "clk at the middle of the west edge, 570.780 um (text 570.78, LEF west 571.200)"),
])
def test_rb512_moved_pin_fails(tmp_path, name, shift, message):
    pins = placed(RB512_EDGES, RB512_WIDTH, RB512_HEIGHT)
    layer, box = pins[name]
    if box[0] == 0 or box[2] == RB512_WIDTH:
        box = (box[0], box[1] + shift, box[2], box[3] + shift)
    else:
        box = (box[0] + shift, box[1], box[2] + shift, box[3])
    pins[name] = (layer, box)
    code, output = rb512_check(tmp_path, pins)
    assert code == 1 and "PIN PLACES FAIL: 1 failed" in output and message in output, output


# release 1.2's edges and order on another outline

def compare(tmp_path, reference_pins, new_pins, width):
    script = ROOT / "scripts" / "compare_pins.py"
    (tmp_path / "old.lef").write_text(lef_text(reference_pins, 1674.72, 1118.88))
    subprocess.run([sys.executable, script, "dump", tmp_path / "old.lef", tmp_path / "pins.txt"], check=True,
                   capture_output=True)
    (tmp_path / "new.lef").write_text(lef_text(new_pins, width, HEIGHT))
    result = subprocess.run([sys.executable, script, "order", tmp_path / "new.lef", tmp_path / "pins.txt"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


REFERENCE = {"clk": ("Metal3", shape("west", 559.44)), "rst_n": ("Metal3", shape("west", 598.92)),
             "irq": ("Metal2", shape("north", 718.08, height=1118.88)),
             "ring_in": ("Metal2", shape("north", 829.44, height=1118.88))}


def derivative(**changes):
    pins = {"clk": ("Metal3", shape("west", 536.76)), "rst_n": ("Metal3", shape("west", 576.24)),
            "irq": ("Metal2", shape("north", 710.40)), "ring_in": ("Metal2", shape("north", 812.16))}
    pins.update(changes)
    return pins


def test_same_edges_and_order_on_another_outline_pass(tmp_path):
    code, output = compare(tmp_path, REFERENCE, derivative(), WIDTH)
    assert code == 0, output
    assert "PIN COMPARISON PASS: 4 signal pins" in output and "outline 1608.480 x 1073.520" in output


@pytest.mark.parametrize("changes, message", [
    ({"irq": ("Metal2", shape("north", 812.16)), "ring_in": ("Metal2", shape("north", 710.40))},
     "north edge: pin 1 along the edge is ring_in, reference irq"),
    ({"rst_n": ("Metal3", shape("east", 576.24))}, "rst_n Metal3 east"),
    ({"irq": ("Metal4", shape("north", 710.40))}, "irq Metal4 north"),
    ({"irq": ("Metal2", (710.30, HEIGHT - 1.0, 710.50, HEIGHT))}, "irq Metal2 north 0.2 1.0"),
])
def test_swapped_or_changed_pin_fails(tmp_path, changes, message):
    code, output = compare(tmp_path, REFERENCE, derivative(**changes), WIDTH)
    assert code == 1 and "PIN COMPARISON FAIL" in output and message in output, output


def test_missing_pin_fails(tmp_path):
    pins = derivative()
    del pins["ring_in"]
    code, output = compare(tmp_path, REFERENCE, pins, WIDTH)
    assert code == 1 and "ring_in only in the reference" in output, output
