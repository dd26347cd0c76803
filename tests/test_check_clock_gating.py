import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")


def netlist(gated, free, test_enable="scan_en"):
    lines = ["module top (clk, scan_en, d, q);", "input clk;", "input scan_en;", "input d;", "output q;", "wire gclk;", "wire clk_buf;"]
    lines.append("sg13g2_buf_2 u_clock_buffer (.A(clk), .X(clk_buf));")
    lines.append(f"sg13g2_slgcp_1 u_gate (.CLK(clk_buf), .GATE(d), .SCE({test_enable}), .GCLK(gclk));")
    for index in range(gated):
        lines.append(f"sg13g2_dfrbp_1 u_gated_{index} (.CLK(gclk), .D(d), .RESET_B(d), .Q(), .Q_N());")
    for index in range(free):
        lines.append(f"sg13g2_dfrbp_1 u_free_{index} (.CLK(clk), .D(d), .RESET_B(d), .Q(), .Q_N());")
    lines.append("assign q = d;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(tmp_path, text):
    path = tmp_path / "net.v"
    path.write_text(text)
    return subprocess.run([sys.executable, str(ROOT / "scripts/check_clock_gating.py"), str(path), "--top", "top", "--lib", LIBERTY],
                          capture_output=True, text=True)


def test_coverage_met(tmp_path):
    result = run(tmp_path, netlist(9, 1))
    assert result.returncode == 0, result.stdout
    assert "(90.00%)" in result.stdout


def test_coverage_short(tmp_path):
    result = run(tmp_path, netlist(8, 2))
    assert result.returncode == 1
    assert "below 90.0%" in result.stdout


def test_test_enable_tied_low(tmp_path):
    result = run(tmp_path, netlist(10, 0, test_enable="1'b0"))
    assert result.returncode == 1
    assert "test enable from 1'b0" in result.stdout


def test_unknown_cell_fails(tmp_path):
    result = run(tmp_path, netlist(10, 0).replace("sg13g2_buf_2", "no_such_cell"))
    assert result.returncode == 1
