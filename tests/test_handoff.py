"""The hand-off readback checks must pass good views and fail bad ones.

Each test writes small views of a two-port block, or slack tables, and runs the checks on them.
"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

kdb = pytest.importorskip("klayout.db")

import readback  # noqa: E402

LIBERTY = """library (cells) {
  cell (buf) { pin (A) { direction : input; } pin (X) { direction : output; function : "A"; } }
  cell (inv) { pin (A) { direction : input; } pin (Y) { direction : output; function : "!(A)"; } }
  cell (sdff) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "(SCE * SCD) + (!SCE * D)"; }
    pin (CLK) { direction : input; } pin (D) { direction : input; }
    pin (SCD) { direction : input; } pin (SCE) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}
"""

NETLIST = """module pilotfish (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 buf in0 (.A(scan_in[0]), .X(n0));
 sdff first (.CLK(clk), .D(d0), .SCD(n0), .SCE(scan_en), .Q(q0));
 inv hold0 (.A(q0), .Y(n1));
 inv hold1 (.A(n1), .Y(n2));
 sdff second (.CLK(clk), .D(q0), .SCD(n2), .SCE(scan_en), .Q(q1));
 buf out0 (.A(q1), .X(scan_out[0]));
endmodule
"""


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout


def scan_check(tmp_path, chains, handoff_list=None):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "block.v").write_text(NETLIST)
    (tmp_path / "chains.txt").write_text(chains)
    code, _ = run(ROOT / "scripts" / "scan_chains.py", "write", tmp_path / "chains.txt", tmp_path / "list.txt")
    assert code == 0
    if handoff_list is not None:
        (tmp_path / "list.txt").write_text(handoff_list)
    return run(ROOT / "scripts" / "scan_chains.py", "check", tmp_path / "block.v", "--chains", tmp_path / "chains.txt",
               "--list", tmp_path / "list.txt", "--lib", tmp_path / "cells.lib")


def test_scan_chain_traced_through_buffers_and_inverters(tmp_path):
    code, output = scan_check(tmp_path, "0 2 first second\n")
    assert code == 0, output
    assert (tmp_path / "list.txt").read_text() == "# chain scan_in scan_out flops\n0 scan_in[0] scan_out[0] 2\n"


def test_scan_chain_longer_than_the_netlist_fails(tmp_path):
    code, output = scan_check(tmp_path, "0 3 first second third\n")
    assert code == 1 and "SCAN NETLIST FAIL" in output


def test_scan_list_with_a_wrong_length_fails(tmp_path):
    code, output = scan_check(tmp_path, "0 2 first second\n", "# chain scan_in scan_out flops\n0 scan_in[0] scan_out[0] 3\n")
    assert code == 1 and "SCAN NETLIST FAIL" in output


def write_slacks(directory, top_shift=0.0, top_hold=None):
    for corner in ("slow", "fast"):
        for side in ("own", "block", "top"):
            lines = []
            for group in ("inputs_clk", "outputs_clk"):
                for check, slack in (("setup", 1.25), ("hold", 0.12)):
                    if side == "top":
                        slack = (top_hold if check == "hold" and top_hold is not None else slack) + top_shift
                    lines.append(f"{group} {check} {slack:.6f} start end")
            lines.append("inputs_ring_clk setup none")
            (directory / f"{side}_func_{corner}.txt").write_text("\n".join(lines) + "\n")


@pytest.mark.parametrize("shift, hold, good", [(0.004, None, True), (0.05, None, False), (0.0, -0.01, False)])
def test_port_slacks_of_top_against_block(tmp_path, shift, hold, good):
    write_slacks(tmp_path, shift, hold)
    code, output = run(ROOT / "scripts" / "readback.py", "timing", tmp_path, "--modes", "func")
    assert (code == 0) == good, output


WIDTH, HEIGHT = 100.0, 60.0
PINS = {"din": ("input", "Metal3", (0, 30, 0.72, 30.2)), "dout": ("output", "Metal2", (50, 0, 50.2, 0.72))}


def lef_text(pins=PINS, obstructed=("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"), straps_open=True):
    lines = ["VERSION 5.8 ;", "MACRO pilotfish", "  CLASS BLOCK ;", f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    for name, (direction, layer, box) in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {' '.join(map(str, box))} ;", "    END", f"  END {name}"]
    for name, use, x in (("VDD", "POWER", 10), ("VSS", "GROUND", 20)):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER TopMetal1 ;",
                  f"        RECT {x} 0 {x + 4} {HEIGHT} ;", "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in obstructed:
        lines.append(f"    LAYER {layer} ;")
        if layer == "Metal2":
            lines += ["      RECT 0 0.72 100 60 ;", "      RECT 0 0 49.7 0.72 ;", "      RECT 50.5 0 100 0.72 ;"]
        elif layer == "Metal3":
            lines += ["      RECT 0.72 0 100 60 ;", "      RECT 0 0 0.72 29.7 ;", "      RECT 0 30.5 0.72 60 ;"]
        elif layer == "TopMetal1" and straps_open:
            lines += ["      RECT 0 0 10 60 ;", "      RECT 14 0 20 60 ;", "      RECT 24 0 100 60 ;"]
        else:
            lines.append(f"      RECT 0 0 {WIDTH} {HEIGHT} ;")
    lines += ["  END", "END pilotfish", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def check_lef(tmp_path, text):
    (tmp_path / "pilotfish.lef").write_text(text)
    findings = readback.Findings()
    readback.check_lef(findings, tmp_path / "pilotfish.lef", {"din": "input", "dout": "output"})
    return findings.failures


def test_lef_with_pins_supplies_and_closed_layers_passes(tmp_path):
    assert check_lef(tmp_path, lef_text()) == 0


def test_truncated_lef_fails(tmp_path):
    assert check_lef(tmp_path, lef_text().split("  PIN dout")[0]) > 0


def test_lef_with_an_open_layer_fails(tmp_path):
    assert check_lef(tmp_path, lef_text(obstructed=("Metal1", "Metal2", "Metal3", "Metal5", "TopMetal1"))) == 1


def test_lef_with_supply_pins_under_obstructions_fails(tmp_path):
    assert check_lef(tmp_path, lef_text(straps_open=False)) == 1


def model_text(library, delay, period):
    return f"""library ({library}) {{
  cell (pilotfish) {{
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 0.02;
      timing() {{
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {{
          values("{period}");
        }}
      }}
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
        cell_rise(template_9) {{
          values("{delay},{delay}");
        }}
      }}
    }}
  }}
}}
"""


@pytest.mark.parametrize("fast_delay, fast_period, good", [(1.0, 2.5, True), (2.4, 2.5, False), (1.0, 6.4, False)])
def test_fast_model_below_the_slow_one(tmp_path, fast_delay, fast_period, good):
    ports = {"clk": "input", "din": "input", "dout": "output"}
    (tmp_path / "slow.lib").write_text(model_text("pilotfish_slow", 2.4, 6.4))
    (tmp_path / "fast.lib").write_text(model_text("pilotfish_fast", fast_delay, fast_period))
    findings = readback.Findings()
    slow = readback.corner_figures(readback.check_model(findings, tmp_path / "slow.lib", "slow", ports))
    fast = readback.corner_figures(readback.check_model(findings, tmp_path / "fast.lib", "fast", ports))
    assert findings.failures == 0
    assert (max(fast[name] / slow[name] for name in slow) <= readback.FAST_TO_SLOW_LIMIT) == good


def test_model_without_hold_fails(tmp_path):
    text = model_text("pilotfish_slow", 2.4, 6.4).replace("timing_type : hold_rising;", "timing_type : setup_falling;")
    (tmp_path / "slow.lib").write_text(text)
    findings = readback.Findings()
    readback.check_model(findings, tmp_path / "slow.lib", "slow", {"clk": "input", "din": "input", "dout": "output"})
    assert findings.failures == 1


SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def check_gds(tmp_path, placed):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pilotfish")
    layer = layout.layer(1, 0)
    top.shapes(layer).insert(kdb.Box(0, 0, int(WIDTH * 1000), int(HEIGHT * 1000)))
    for index, master in enumerate(placed):
        cell = layout.cell(layout.cell_by_name(master)) if layout.has_cell(master) else layout.create_cell(master)
        if cell.bbox().empty():
            cell.shapes(layer).insert(kdb.Box(0, 0, 5000, 5000))
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(index * 10000, 0)))
    layout.write(str(tmp_path / "pilotfish.gds"))
    (tmp_path / "pilotfish.v").write_text("".join(f" {master} \\u_{index}.u_sram  (.A_CLK(clk));\n"
                                                  for index, master in enumerate(SRAMS)))
    findings = readback.Findings()
    readback.check_gds(findings, tmp_path / "pilotfish.gds", {"name": "pilotfish", "size": (WIDTH, HEIGHT)},
                       tmp_path / "pilotfish.v")
    return findings.failures


def test_gds_with_six_srams_passes(tmp_path):
    assert check_gds(tmp_path, SRAMS) == 0


def test_gds_missing_an_sram_fails(tmp_path):
    assert check_gds(tmp_path, SRAMS[:-1]) == 1
