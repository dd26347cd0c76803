import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELLS = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
DUT = "activity_dump.bench.dut"

NETLIST = r"""
module pilotfish (clk, d, en, q);
  input clk;
  input d;
  input en;
  output q;
  wire root, gated, leaf, n1, n2, n3, q0, q1, q2;
  sg13g2_buf_1 clkbuf_0_clk (.A(clk), .X(root));
  sg13g2_slgcp_1 \gen_lane[0].u_lane.u_lane_gate.u_cell  (.GATE(en), .SCE(1'b0), .CLK(root), .GCLK(gated));
  sg13g2_buf_1 clkbuf_leaf_1__0_ (.A(gated), .X(leaf));
  sg13g2_sdfrbpq_1 \gen_lane[0].u_lane.acc[0]$_DFF_PN0_  (.CLK(leaf), .D(n1), .RESET_B(en), .SCD(1'b0), .SCE(1'b0), .Q(q0));
  sg13g2_sdfrbpq_1 \gen_lane[1].u_lane.acc[0]$_DFF_PN0_  (.CLK(root), .D(n1), .RESET_B(en), .SCD(1'b0), .SCE(1'b0), .Q(q1));
  sg13g2_sdfrbpq_1 \u_coarse_bank.acc[0]$_DFF_PN0_  (.CLK(root), .D(n3), .RESET_B(en), .SCD(1'b0), .SCE(1'b0), .Q(q2));
  sg13g2_inv_1 _101_ (.A(d), .Y(n1));
  sg13g2_nand2_1 _102_ (.A(q0), .B(q1), .Y(n2));
  sg13g2_buf_1 rebuffer1 (.A(n2), .X(n3));
  sg13g2_buf_1 output1 (.A(q2), .X(q));
  sg13g2_inv_1 spare_c0_inv_0 (.A(1'b0), .Y());
  sg13g2_fill_1 FILLER_0_1 ();
endmodule
"""

POWER = {
    "clkbuf_0_clk": 4e-6,
    "gen_lane[0].u_lane.u_lane_gate.u_cell": 2e-6,
    "clkbuf_leaf_1__0_": 1e-6,
    "gen_lane[0].u_lane.acc[0]$_DFF_PN0_": 10e-6,
    "gen_lane[1].u_lane.acc[0]$_DFF_PN0_": 20e-6,
    "u_coarse_bank.acc[0]$_DFF_PN0_": 30e-6,
    "_101_": 3e-6,
    "_102_": 5e-6,
    "rebuffer1": 6e-6,
    "output1": 7e-6,
    "spare_c0_inv_0": 1e-9,
    "FILLER_0_1": 0.0,
}


def run(script, *arguments):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)], capture_output=True, text=True)


def write_table(path, power, scale=1.0, broken=None):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, total in power.items():
        total *= scale
        internal, switching, leakage = 0.6 * total, 0.3 * total, 0.1 * total
        if name == broken:
            total *= 2
        lines.append(f"{name}\tcell\t{internal!r}\t{switching!r}\t{leakage!r}\t{total!r}")
    path.write_text("\n".join(lines) + "\n")
    return path


def breakdown(tmp_path, *arguments):
    netlist = tmp_path / "final.v"
    netlist.write_text(NETLIST)
    return run("power_breakdown.py", netlist, "--top", "pilotfish", "--lib", CELLS, *arguments)


def row(text, label):
    for line in text.splitlines():
        if line.startswith(label + " "):
            return line.split()[len(label.split()):]
    raise AssertionError(f"no row {label}")


def test_units_and_kinds(tmp_path):
    table = write_table(tmp_path / "run.tsv", POWER)
    result = breakdown(tmp_path, "--table", f"run={table}")
    assert result.returncode == 0, result.stdout
    text = result.stdout
    # the trunk buffer clocks two lanes and the bank, the leaf buffer only lane 0
    assert row(text, "clock trunk")[-2] == "0.004"
    assert row(text, "lane 0")[0] == "0.003"
    # the inverter feeds one register of each lane, and a port drives it, so the tie goes to lane 0 by order
    assert row(text, "lane 0")[-2] == "0.016"
    assert row(text, "lane 1")[-2] == "0.020"
    assert row(text, "coarse bank")[-2] == "0.041"
    assert row(text, "top level and ports")[-2] == "0.007"
    assert row(text, "clock network")[-2] == "0.007"
    assert row(text, "sequential")[-2] == "0.060"
    assert row(text, "total")[-2] == f"{sum(POWER.values()) * 1e3:.3f}"
    assert "BREAKDOWN PASS" in text


def test_split_energy(tmp_path):
    arguments = []
    for name, scale, begin, end in (("before", 1.0, 0, 100), ("stream", 4.0, 100, 300), ("after", 1.0, 300, 400)):
        write_table(tmp_path / f"{name}.tsv", POWER, scale)
        (tmp_path / f"{name}.log").write_text(f"WINDOW {begin:.3f} {end:.3f} ns, {end - begin:.1f} ns\n")
        arguments += ["--table", f"{name}={tmp_path / name}.tsv", "--window", f"{name}={tmp_path / name}.log"]
    write_table(tmp_path / "whole.tsv", POWER, 2.5)
    result = breakdown(tmp_path, *arguments, "--table", f"whole={tmp_path / 'whole.tsv'}",
                       "--split", "before,stream,after", "--whole-run", "whole")
    assert result.returncode == 0, result.stdout
    stream = row(result.stdout, "stream")
    assert stream[2] == "50.0" and stream[5] == "80.0"
    assert "+0.0%" in result.stdout


def test_unknown_instance_fails(tmp_path):
    power = dict(POWER, stray_cell=1e-6)
    result = breakdown(tmp_path, "--table", f"run={write_table(tmp_path / 'run.tsv', power)}")
    assert result.returncode == 1
    assert "not in the netlist" in result.stdout


def test_missing_instance_fails(tmp_path):
    power = {name: value for name, value in POWER.items() if name != "_102_"}
    result = breakdown(tmp_path, "--table", f"run={write_table(tmp_path / 'run.tsv', power)}")
    assert result.returncode == 1
    assert "not in the table" in result.stdout


def test_row_total_mismatch_fails(tmp_path):
    result = breakdown(tmp_path, "--table", f"run={write_table(tmp_path / 'run.tsv', POWER, broken='_101_')}")
    assert result.returncode == 1
    assert "total is not" in result.stdout


def test_report_total_mismatch_fails(tmp_path):
    table = write_table(tmp_path / "run.tsv", POWER)
    report = tmp_path / "power.log"
    report.write_text("Total                1.0e-04 0.0 0.0 1.0e-04 100.0%\n")
    result = breakdown(tmp_path, "--table", f"run={table}", "--expect", f"run={report}")
    assert result.returncode == 1
    assert "adds up to" in result.stdout
    report.write_text(f"Total                1.0e-04 0.0 0.0 {sum(POWER.values())!r} 100.0%\n")
    assert breakdown(tmp_path, "--table", f"run={table}", "--expect", f"run={report}").returncode == 0


# windows of a run before, during and after its stream

def run_dump(cycles, first, last):
    lines = ["$timescale 1 ps $end", "$scope module activity_dump $end", "$scope module bench $end",
             "$scope module dut $end", "$var wire 1 ! clk $end", "$var wire 1 \" s_axis_tvalid $end",
             "$var wire 8 # data [7:0] $end", "$upscope $end", "$upscope $end", "$upscope $end",
             "$enddefinitions $end", "#0", "$dumpvars", "0!", "0\"", "b0 #", "$end"]
    for cycle in range(1, cycles):
        lines += [f"#{cycle * 1000}", "1!", f"b{cycle:b} #"]
        if cycle == first:
            lines.append("1\"")
        if cycle == last:
            lines.append("0\"")
        lines += [f"#{cycle * 1000 + 500}", "0!"]
    return "\n".join(lines) + "\n"


def stamps(path):
    return [int(line[1:]) for line in path.read_text().splitlines() if line.startswith("#")]


def test_window_parts(tmp_path):
    dump = tmp_path / "run.vcd"
    dump.write_text(run_dump(40, 10, 30))
    for part in ("before", "stream", "after"):
        result = run("activity_window.py", dump, tmp_path / f"{part}.vcd", "--scope", DUT, "--part", part)
        assert result.returncode == 0, result.stdout
    assert stamps(tmp_path / "before.vcd")[0] == 0 and stamps(tmp_path / "before.vcd")[-1] == 10000
    assert stamps(tmp_path / "stream.vcd")[0] == 10000 and stamps(tmp_path / "stream.vcd")[-1] == 30000
    assert stamps(tmp_path / "after.vcd")[0] == 30000 and stamps(tmp_path / "after.vcd")[-1] == 39500
    after = (tmp_path / "after.vcd").read_text()
    start = after[after.index("$dumpvars"):after.index("$end", after.index("$dumpvars"))]
    assert "0\"" in start and f"b{30:b} #" in start
    assert "1\"" not in after.split("$enddefinitions")[1]


def test_window_parts_without_stream(tmp_path):
    dump = tmp_path / "run.vcd"
    dump.write_text(run_dump(40, 100, 100))
    for part in ("before", "after"):
        result = run("activity_window.py", dump, tmp_path / f"{part}.vcd", "--scope", DUT, "--part", part)
        assert result.returncode == 1
        assert "WINDOW FAIL" in result.stdout
