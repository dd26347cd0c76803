import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "respin_points.py"

LIBERTY = """
library (cells) {
  cell (inv) { pin (A) { direction : input; } pin (Y) { direction : output; function : "!A"; } }
  cell (nand2) { pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; } }
  cell (nor2) { pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A|B)"; } }
  cell (tielo) { pin (L_LO) { direction : output; function : "0"; } }
  cell (dff) { ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; } pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; } }
}
"""

# Release netlist: the clear is nor2(~data, ~write); it clears the count register. A spare nand2 of
# cluster 0 is tied low.
ROUTED = """
module pilotfish (clk);
  input clk;
  wire data, write, report, count, data_n, write_n, clear, count_next, tie, spare_y;
  dff data_reg (.CLK(clk), .D(data), .Q(data));
  dff write_reg (.CLK(clk), .D(write), .Q(write));
  dff report_reg (.CLK(clk), .D(report), .Q(report));
  dff count_reg (.CLK(clk), .D(count_next), .Q(count));
  inv u_data_n (.A(data), .Y(data_n));
  inv u_write_n (.A(write), .Y(write_n));
  nor2 u_clear (.A(data_n), .B(write_n), .Y(clear));
  nor2 u_next (.A(clear), .B(count), .Y(count_next));
  tielo spare_c0_tielo_0 (.L_LO(tie));
  nand2 spare_c0_nand2_0 (.A(tie), .B(tie), .Y(spare_y));
endmodule
"""

# Patched synthesis: the clear also needs the report register.
PATCHED = """
module pilotfish (clk);
  input clk;
  wire data, write, report, count, clear, count_next, both, write_n;
  dff data_reg (.CLK(clk), .D(data), .Q(data));
  dff write_reg (.CLK(clk), .D(write), .Q(write));
  dff report_reg (.CLK(clk), .D(report), .Q(report));
  dff count_reg (.CLK(clk), .D(count_next), .Q(count));
  nand2 u_both (.A(data), .B(report), .Y(both));
  nor2 u_clear (.A(both), .B(write_n), .Y(clear));
  inv u_write_n (.A(write), .Y(write_n));
  nor2 u_next (.A(clear), .B(count), .Y(count_next));
endmodule
"""

DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - data_reg dff + PLACED ( 0 0 ) N ;
    - write_reg dff + PLACED ( 10000 0 ) N ;
    - report_reg dff + PLACED ( 20000 0 ) N ;
    - count_reg dff + PLACED ( 30000 0 ) N ;
    - u_clear nor2 + PLACED ( 5000 5000 ) N ;
    - spare_c0_tielo_0 tielo + FIXED ( 8000 8000 ) N ;
    - spare_c0_nand2_0 nand2 + FIXED ( 9000 8000 ) N ;
END COMPONENTS
END DESIGN
"""


def run(tmp_path, fix_lines, patched=PATCHED):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "routed.v").write_text(ROUTED)
    (tmp_path / "patched.v").write_text(patched)
    (tmp_path / "routed.def").write_text(DEF)
    (tmp_path / "fix.txt").write_text("\n".join(fix_lines) + "\n")
    return subprocess.run(
        [sys.executable, SCRIPT, tmp_path / "routed.v", tmp_path / "patched.v", "--lib", tmp_path / "cells.lib",
         "--fix", tmp_path / "fix.txt", "--def", tmp_path / "routed.def", "--plan", tmp_path / "plan.tcl"],
        capture_output=True, text=True)


def test_points_and_plan(tmp_path):
    result = run(tmp_path, ["gate report_reg", "use u_clear/A nand2 data_reg report_reg"])
    assert result.returncode == 0, result.stdout
    assert "count_reg/D" in result.stdout
    assert "fit pin data_n driver u_data_n/Y load u_clear/A form or_not" in result.stdout
    assert result.stdout.splitlines()[-1] == "PLAN WRITTEN"
    plan = (tmp_path / "plan.tcl").read_text()
    assert "spare spare_c0_nand2_0" in plan and "load {u_clear A} was {data_n}" in plan


def test_a_wrong_fix_fails(tmp_path):
    result = run(tmp_path, ["gate report_reg", "use u_clear/A nand2 data_reg write_reg"])
    assert result.returncode == 1
    assert "the fix leaves 1 inputs different" in result.stdout
    assert not (tmp_path / "plan.tcl").exists()


def test_matching_netlists_fail(tmp_path):
    result = run(tmp_path, ["gate report_reg"], patched=ROUTED)
    assert result.returncode == 1
    assert "nothing to fix" in result.stdout
