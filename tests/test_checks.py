import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELLS = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM = KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
DUT = "activity_dump.bench.dut"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)], capture_output=True, text=True)


# scan flush

def shift_log(lengths, cycles, broken=None):
    marker = "0111110"
    inputs = [marker[cycle] if cycle < 7 else ("1" if (cycle - 7) % 4 >= 2 else "0") for cycle in range(cycles)]
    lines = []
    for cycle in range(cycles):
        bits = []
        for chain, length in enumerate(lengths):
            source = cycle + 1 - length
            bit = inputs[source] if source >= 0 else "x"
            if chain == broken:
                bit = "0"
            bits.append(bit)
        lines.append(f"SHIFT {cycle} {inputs[cycle]} {''.join(reversed(bits))}")
    return "\n".join(lines + ["SHIFT END"]) + "\n"


def chain_list(lengths):
    return "".join(f"{chain} {length} " + " ".join(f"c{chain}_{index}" for index in range(length)) + "\n"
                   for chain, length in enumerate(lengths))


def test_scan_flush_passes(tmp_path):
    lengths = [20, 20, 20, 19, 19, 19, 19, 19]
    (tmp_path / "chains.txt").write_text(chain_list(lengths))
    (tmp_path / "shift.log").write_text(shift_log(lengths, 60))
    result = run("check_scan_flush.py", tmp_path / "shift.log", "--chains", tmp_path / "chains.txt")
    assert result.returncode == 0, result.stdout
    assert "SCAN PASS" in result.stdout


def test_scan_flush_broken_chain(tmp_path):
    lengths = [20] * 8
    (tmp_path / "chains.txt").write_text(chain_list(lengths))
    (tmp_path / "shift.log").write_text(shift_log(lengths, 60, broken=5))
    result = run("check_scan_flush.py", tmp_path / "shift.log", "--chains", tmp_path / "chains.txt")
    assert result.returncode == 1
    assert "SCAN FAIL" in result.stdout


def test_scan_flush_short_chain(tmp_path):
    (tmp_path / "chains.txt").write_text(chain_list([20] * 8))
    (tmp_path / "shift.log").write_text(shift_log([20, 20, 19, 20, 20, 20, 20, 20], 60))
    result = run("check_scan_flush.py", tmp_path / "shift.log", "--chains", tmp_path / "chains.txt")
    assert result.returncode == 1


def test_scan_flush_unfinished(tmp_path):
    lengths = [20] * 8
    (tmp_path / "chains.txt").write_text(chain_list(lengths))
    (tmp_path / "shift.log").write_text(shift_log(lengths, 60).replace("SHIFT END\n", ""))
    result = run("check_scan_flush.py", tmp_path / "shift.log", "--chains", tmp_path / "chains.txt")
    assert result.returncode == 1
    assert "did not finish" in result.stdout


# clock gating with macro buses

def test_gating_reads_macro_buses(tmp_path):
    address = ", ".join("d" for _ in range(6))
    data = ", ".join("d" for _ in range(64))
    text = "\n".join([
        "module top (clk, scan_en, d);", "input clk;", "input scan_en;", "input d;", "wire gclk;",
        "sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(d), .SCE(scan_en), .GCLK(gclk));",
        *[f"sg13g2_dfrbp_1 u_flop_{index} (.CLK(gclk), .D(d), .RESET_B(d), .Q(), .Q_N());" for index in range(9)],
        f"RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (.A_CLK(gclk), .A_ADDR({{{address}}}), .A_DIN({{{data}}}), .A_DOUT());",
        "endmodule", ""])
    (tmp_path / "net.v").write_text(text)
    result = run("check_clock_gating.py", tmp_path / "net.v", "--top", "top", "--lib", CELLS, "--lib", SRAM)
    assert result.returncode == 0, result.stdout
    assert "GATING PASS" in result.stdout


# dumps

class DumpWriter:
    def __init__(self):
        self.variables = []
        self.events = {}

    def variable(self, scope, name, width=1):
        code = f"v{len(self.variables)}"
        self.variables.append((scope, name, width, code))
        return code

    def change(self, time, code, value):
        self.events.setdefault(time, []).append((code, value))

    def text(self):
        lines = ["$timescale 1 ps $end"]
        tree = {}
        for scope, name, width, code in self.variables:
            tree.setdefault(scope, []).append((name, width, code))
        for scope, entries in tree.items():
            parts = scope.split(".")
            lines += [f"$scope module {part} $end" for part in parts]
            for name, width, code in entries:
                shown = name if width == 1 else f"{name} [{width - 1}:0]"
                lines.append(f"$var wire {width} {code} {shown} $end")
            lines += ["$upscope $end"] * len(parts)
        lines.append("$enddefinitions $end")
        widths = {code: width for _, _, width, code in self.variables}
        for time in sorted(self.events):
            lines.append(f"#{time}")
            for code, value in self.events[time]:
                lines.append(f"{value}{code}" if widths[code] == 1 else f"b{value:b} {code}")
        return "\n".join(lines) + "\n"


PERIOD = 1000


def stream_dump(cycles, first, last, lane_flop=None):
    writer = DumpWriter()
    clock = writer.variable(DUT, "clk")
    valid = writer.variable(DUT, "s_axis_tvalid")
    data = writer.variable(DUT, "s_axis_tdata", 16)
    gate = writer.variable(f"{DUT}.gen_lane[0].u_lane.u_lane_gate.u_cell", "GCLK")
    writer.variable(f"{DUT}.gen_lane[0].u_lane.u_lane_gate.u_cell", "CLK")
    operand = writer.variable(f"{DUT}.gen_lane[0].u_lane.op_i[0]$_DFF_PP0_", "Q")
    writer.variable(f"{DUT}.gen_lane[0].u_lane.op_i[0]$_DFF_PP0_", "CLK")
    for cycle in range(cycles):
        writer.change(cycle * PERIOD, clock, 1)
        writer.change(cycle * PERIOD + PERIOD // 2, clock, 0)
        if cycle == first:
            writer.change(cycle * PERIOD + PERIOD // 2, valid, 1)
        if cycle == last:
            writer.change(cycle * PERIOD + PERIOD // 2, valid, 0)
        writer.change(cycle * PERIOD + PERIOD // 2, data, (cycle * 37) & 0xFFFF)
        if lane_flop is not None and first < cycle < last and cycle % 3 == 0:
            writer.change(cycle * PERIOD, gate, 1)
            writer.change(cycle * PERIOD, operand, cycle % 2)
    return writer.text()


def test_window_cut(tmp_path):
    (tmp_path / "run.vcd").write_text(stream_dump(40, 10, 30))
    result = run("activity_window.py", tmp_path / "run.vcd", tmp_path / "window.vcd", "--scope", DUT)
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "window.vcd").read_text()
    times = [int(line[1:]) for line in text.splitlines() if line.startswith("#")]
    assert times[0] == 10 * PERIOD + PERIOD // 2
    assert times[-1] == 30 * PERIOD + PERIOD // 2


def test_window_without_stream(tmp_path):
    (tmp_path / "run.vcd").write_text(stream_dump(40, 100, 100))
    result = run("activity_window.py", tmp_path / "run.vcd", tmp_path / "window.vcd", "--scope", DUT)
    assert result.returncode == 1
    assert "WINDOW FAIL" in result.stdout


def idle_program(tmp_path):
    path = tmp_path / "idle.prog.hex"
    path.write_text("// generated for the test\n0211000100000000 // read control\n0000000000000000 // end\n")
    return path


def test_isolation_quiet_lane(tmp_path):
    (tmp_path / "run.vcd").write_text(stream_dump(40, 10, 30))
    result = run("check_isolation.py", tmp_path / "run.vcd", "--program", idle_program(tmp_path), "--name", "idle")
    assert result.returncode == 0, result.stdout
    assert "ISOLATION PASS" in result.stdout


def test_isolation_lane_count(tmp_path):
    (tmp_path / "run.vcd").write_text(stream_dump(40, 10, 30))
    program = idle_program(tmp_path)
    assert run("check_isolation.py", tmp_path / "run.vcd", "--program", program, "--name", "idle", "--lanes", 1).returncode == 0
    result = run("check_isolation.py", tmp_path / "run.vcd", "--program", program, "--name", "idle", "--lanes", 12)
    assert result.returncode == 1
    assert "ISOLATION FAIL" in result.stdout and "1 lanes" in result.stdout and "12 expected" in result.stdout


def test_isolation_clocked_lane(tmp_path):
    (tmp_path / "run.vcd").write_text(stream_dump(40, 10, 30, lane_flop=True))
    result = run("check_isolation.py", tmp_path / "run.vcd", "--program", idle_program(tmp_path), "--name", "idle")
    assert result.returncode == 1
    assert "ISOLATION FAIL" in result.stdout


# latency

def latency_dump(delay, cycles=400, plus_only=False, vectors=False, window=50, strobe_shift=0, lag_bits=17):
    # chips alternate, -1 on every first sample of a window
    writer = DumpWriter()
    clock = writer.variable(DUT, "clk")
    valid = writer.variable(DUT, "s_axis_tvalid")
    strobe = writer.variable(DUT, "period_strobe")
    data = writer.variable(DUT, "s_axis_tdata", 16)
    if vectors:
        lane = writer.variable(f"{DUT}.gen_lane[0].u_lane", "acc_early_i", 16)
        bank = writer.variable(f"{DUT}.u_coarse_bank", "acc_i", 16 * 17)
    else:
        registers = []
        for name, width in (("gen_lane[0].u_lane.acc_early_i", 16), ("u_coarse_bank.acc_i", lag_bits)):
            registers.append([writer.variable(f"{DUT}.{name}[{bit}]$_DFF_PP0_", "Q") for bit in range(width)])
    samples = [((cycle * 73 + 11) % 251) & 0xFF for cycle in range(cycles)]
    sums = [0, 0]
    for cycle in range(cycles):
        time = cycle * PERIOD
        writer.change(time, clock, 1)
        if cycle >= delay + 1:
            number = cycle - delay
            value = samples[number]
            value = value - 256 if value >= 128 else value
            plus = number % 2 == 1
            first = number % window == 0
            added = (value if plus else 0) if plus_only else (value if plus else -value)
            before = list(sums)
            sums = [((0 if first else total) + added) % (1 << width) for total, width in zip(sums, (16, lag_bits))]
            if vectors:
                if sums[0] != before[0]:
                    writer.change(time, lane, sums[0])
                if sums[1] != before[1]:
                    writer.change(time, bank, sum(sums[1] << (lag_bits * lag) for lag in range(16)))
            else:
                for index, bits in enumerate(registers):
                    for bit in range(len(bits)):
                        if (before[index] ^ sums[index]) >> bit & 1:
                            writer.change(time, bits[bit], sums[index] >> bit & 1)
        writer.change(time + PERIOD // 2, clock, 0)
        if cycle == 0:
            writer.change(time + PERIOD // 2, valid, 1)
        following = cycle + 1 - strobe_shift
        writer.change(time + PERIOD // 2, strobe, int(following > 0 and following % window == 0))
        writer.change(time + PERIOD // 2, data, samples[cycle + 1] if cycle + 1 < cycles else 0)
    return writer.text()


def latency_run(tmp_path, *arguments, **options):
    (tmp_path / "run.vcd").write_text(latency_dump(*arguments, **options))
    return run("check_latency.py", tmp_path / "run.vcd", "--least-changes", 50)


def test_latency_fixed(tmp_path):
    result = latency_run(tmp_path, 3)
    assert result.returncode == 0, result.stdout
    assert "LATENCY PASS" in result.stdout


def test_latency_one_stage_more(tmp_path):
    result = latency_run(tmp_path, 4)
    assert result.returncode == 1
    assert "LATENCY FAIL" in result.stdout


def test_latency_plus_chips_restart_to_zero(tmp_path):
    result = latency_run(tmp_path, 3, plus_only=True)
    assert result.returncode == 0, result.stdout
    assert "LATENCY PASS" in result.stdout


def test_latency_plus_chips_one_stage_more(tmp_path):
    result = latency_run(tmp_path, 4, plus_only=True)
    assert result.returncode == 1
    assert "LATENCY FAIL" in result.stdout


def test_latency_restart_off_the_first_sample(tmp_path):
    result = latency_run(tmp_path, 3, plus_only=True, strobe_shift=1)
    assert result.returncode == 1
    assert "LATENCY FAIL" in result.stdout


def test_latency_netlist_without_top_lag_bit(tmp_path):
    # synthesis keeps 16 flops of a lag whose top bit nothing reads, so its steps wrap at 16 bits
    (tmp_path / "run.vcd").write_text(latency_dump(3, plus_only=True, lag_bits=16))
    result = run("check_latency.py", tmp_path / "run.vcd", "--least-changes", 50)
    assert result.returncode == 0, result.stdout
    (tmp_path / "late.vcd").write_text(latency_dump(4, plus_only=True, lag_bits=16))
    assert run("check_latency.py", tmp_path / "late.vcd", "--least-changes", 50).returncode == 1


def test_latency_rtl_vectors(tmp_path):
    # the lane vector goes from a sum to 0 at each of the seven restarts
    assert latency_dump(3, plus_only=True, vectors=True).count("b0 v4\n") == 7
    result = latency_run(tmp_path, 3, plus_only=True, vectors=True)
    assert result.returncode == 0, result.stdout
    assert "lag 15" in result.stdout and "LATENCY PASS" in result.stdout


def test_latency_rtl_vectors_one_stage_more(tmp_path):
    result = latency_run(tmp_path, 4, plus_only=True, vectors=True)
    assert result.returncode == 1
    assert "LATENCY FAIL" in result.stdout


def test_latency_lane_count(tmp_path):
    (tmp_path / "run.vcd").write_text(latency_dump(3))
    assert run("check_latency.py", tmp_path / "run.vcd", "--least-changes", 50, "--lanes", 1).returncode == 0
    result = run("check_latency.py", tmp_path / "run.vcd", "--least-changes", 50, "--lanes", 12)
    assert result.returncode == 1
    assert "1 lanes in the dump, 12 expected" in result.stdout
    assert "LATENCY FAIL: 1 lanes and 1 lags, fixed at 4 registers" in result.stdout


def test_latency_without_strobe(tmp_path):
    text = latency_dump(3).replace(" period_strobe ", " other_strobe ")
    (tmp_path / "run.vcd").write_text(text)
    result = run("check_latency.py", tmp_path / "run.vcd", "--least-changes", 50)
    assert result.returncode == 1
    assert "no period_strobe" in result.stdout


# clock tree figures

def clock_text(insertion=1.2, skew=0.1, trunk=0.3, period=7.142, sinks=1, finished=True, with_trunk=True, spread=None):
    text = "UTILIZATION 57.10\n"
    spread = skew if spread is None else spread
    tree = (f" trunk {trunk:.4f} uncommon {insertion - trunk:.4f} pairs 90000 paired {insertion - trunk:.4f}"
            f" spread {spread:.4f}") if with_trunk else ""
    text += (f"CLOCK clk period {period:.6f} port_sinks {sinks} registers 7000 earliest {insertion - skew:.4f} "
             f"latest {insertion:.4f}{tree}\n")
    tree = " trunk 0.6000 uncommon 0.2000 pairs 500 paired 0.1500 spread 0.0900" if with_trunk else ""
    text += f"CLOCK ring_clk period 50.000000 port_sinks 1 registers 100 earliest 0.7000 latest 0.8000{tree}\n"
    return text + ("CLOCK END\n" if finished else "")


def test_clock_report_within_budget(tmp_path):
    (tmp_path / "clock.rpt").write_text(clock_text())
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 0, result.stdout
    assert "CLOCKS PASS" in result.stdout
    assert "clk skew 0.100 ns insertion 1.200 ns uncommon 0.900 ns" in result.stdout


def test_clock_report_skew_over_budget(tmp_path):
    (tmp_path / "clock.rpt").write_text(clock_text(skew=0.2))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 1
    assert "skew over budget" in result.stdout


def test_clock_report_span_outside_timed_pairs(tmp_path):
    # registers 0.2 ns apart that no path joins, timed pairs within the budget
    (tmp_path / "clock.rpt").write_text(clock_text(skew=0.2, spread=0.12, period=6.25))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 0, result.stdout
    assert "clk skew 0.120 ns" in result.stdout


def test_clock_report_timed_pairs_over_budget(tmp_path):
    (tmp_path / "clock.rpt").write_text(clock_text(skew=0.2, spread=0.14, period=6.25))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 1
    assert "skew over budget" in result.stdout


def test_clock_report_without_tree(tmp_path):
    (tmp_path / "clock.rpt").write_text(clock_text(sinks=92))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 1
    assert "no clock tree" in result.stdout


def test_clock_report_insertion_over_budget(tmp_path):
    (tmp_path / "clock.rpt").write_text(clock_text(insertion=1.7, trunk=0.0))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 1
    assert "insertion over budget" in result.stdout


def test_clock_report_uncommon_over_budget(tmp_path):
    # budgets at 6.25 ns: 1.375 ns below the trunk, 0.1375 ns of skew
    (tmp_path / "clock.rpt").write_text(clock_text(insertion=1.6, skew=0.1, trunk=0.2, period=6.25))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 1
    assert "CLOCKS FAIL" in result.stdout
    assert "uncommon insertion over budget" in result.stdout
    assert "skew over budget" not in result.stdout


def test_clock_report_trunk_takes_insertion(tmp_path):
    (tmp_path / "clock.rpt").write_text(clock_text(insertion=1.622, skew=0.1, trunk=0.4325, period=6.25))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 0, result.stdout
    assert "CLOCKS PASS" in result.stdout
    assert "clk skew 0.100 ns insertion 1.622 ns uncommon 1.190 ns" in result.stdout


def test_clock_report_without_trunk(tmp_path):
    (tmp_path / "clock.rpt").write_text(clock_text(with_trunk=False))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 1
    assert "CLOCKS FAIL" in result.stdout
    assert "no common trunk arrival of clk" in result.stdout


def test_clock_report_trunk_after_registers(tmp_path):
    (tmp_path / "clock.rpt").write_text(clock_text(insertion=1.2, skew=0.1, trunk=1.15))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 1
    assert "not between zero and the earliest register" in result.stdout


def test_clock_report_unread_line(tmp_path):
    (tmp_path / "clock.rpt").write_text(clock_text().replace(" pairs 500 paired 0.1500 spread 0.0900", " pairs 500 paired 0.1500"))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 1
    assert "unread clock line" in result.stdout


def test_clock_report_cut_short(tmp_path):
    (tmp_path / "clock.rpt").write_text(clock_text(finished=False))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 1


# clock figures of one corner

def corner_text(corner, mean=True):
    text = f"UTILIZATION 57.10\nCORNER {corner}\n"
    for name, registers, earliest, latest in (("clk", 7000, 0.62, 0.70), ("ring_clk", 100, 0.66, 0.68)):
        middle = f" mean {(earliest + latest) / 2:.4f}" if mean else ""
        text += (f"CLOCK {name} period 7.142000 port_sinks 1 registers {registers} "
                 f"earliest {earliest:.4f}{middle} latest {latest:.4f}\n")
    return text + "CLOCK END\n"


def test_clock_figures_fast(tmp_path):
    (tmp_path / "clock_fast.rpt").write_text(corner_text("fast"))
    result = run("check_clock_report.py", tmp_path / "clock_fast.rpt", "--figures", "--corner", "fast")
    assert result.returncode == 0, result.stdout
    assert "CLOCK FIGURES fast: clk 0.620 / 0.660 / 0.700 ns" in result.stdout


def test_clock_figures_wrong_corner(tmp_path):
    (tmp_path / "clock_fast.rpt").write_text(corner_text("slow"))
    result = run("check_clock_report.py", tmp_path / "clock_fast.rpt", "--figures", "--corner", "fast")
    assert result.returncode == 1
    assert "not fast" in result.stdout


def test_clock_figures_without_mean(tmp_path):
    (tmp_path / "clock_slow.rpt").write_text(corner_text("slow", mean=False))
    result = run("check_clock_report.py", tmp_path / "clock_slow.rpt", "--figures", "--corner", "slow")
    assert result.returncode == 1
    assert "no mean arrival" in result.stdout


def test_clock_budgets_refuse_fast_report(tmp_path):
    (tmp_path / "clock.rpt").write_text(corner_text("fast"))
    result = run("check_clock_report.py", tmp_path / "clock.rpt")
    assert result.returncode == 1
    assert "slow corner" in result.stdout


# power

def power_text(cells_watts, macro_watts=2e-4, annotated=980, finished=True):
    lines = [f"Annotated {annotated} pin activities.", "PINS 1000", "POWER design",
             "Group                    Internal    Switching      Leakage        Total",
             f"Sequential           1.0e-04 1.0e-05 1.0e-06 {cells_watts / 2:e}  50.0%",
             f"Combinational        1.0e-04 1.0e-05 1.0e-06 {cells_watts / 4:e}  25.0%",
             f"Clock                1.0e-04 1.0e-05 1.0e-06 {cells_watts / 4:e}  25.0%",
             f"Macro                1.0e-04 0.0e+00 1.0e-06 {macro_watts:e}  10.0%",
             "Pad                  0.0e+00 0.0e+00 0.0e+00 0.0e+00   0.0%",
             f"Total                1.0e-04 1.0e-05 1.0e-06 {cells_watts + macro_watts:e} 100.0%",
             "POWER macros", f" 1.0e-04 0.0e+00 1.0e-06 {macro_watts:e} u_sram"]
    if finished:
        lines.append("POWER END")
    return "\n".join(lines) + "\n"


def power_run(tmp_path, full, tracking, idle, annotated=980, idle_finished=True):
    arguments = []
    for name, watts in (("full", full), ("tracking", tracking), ("idle", idle)):
        path = tmp_path / f"{name}.rpt"
        path.write_text(power_text(watts, annotated=annotated, finished=idle_finished or name != "idle"))
        arguments += [f"--{name}", path]
    return run("check_power.py", *arguments)


def test_power_ratios_met(tmp_path):
    result = power_run(tmp_path, 10e-3, 3.5e-3, 1.2e-3)
    assert result.returncode == 0, result.stdout
    assert "POWER PASS" in result.stdout


def test_power_idle_too_high(tmp_path):
    result = power_run(tmp_path, 10e-3, 3.5e-3, 2.0e-3)
    assert result.returncode == 1
    assert "idle / full load 20.0%" in result.stdout


def test_power_sparse_activity(tmp_path):
    result = power_run(tmp_path, 10e-3, 3.5e-3, 1.2e-3, annotated=10)
    assert result.returncode == 1
    assert "activity too sparse" in result.stdout


def test_power_report_cut_short(tmp_path):
    result = power_run(tmp_path, 10e-3, 3.5e-3, 1.2e-3, idle_finished=False)
    assert result.returncode == 1
    assert "did not finish" in result.stdout


# memory clock leads and read holds

MEMORY_LINE = ("MEMORY func {wrapper} setup {setup:.3f} macro clock {macro:.3f} capture clock {capture:.3f} "
               "at {wrapper}.rdata[0]$_DFF_PN0_/D, inputs setup 1.200 hold 0.150, read hold {hold:.3f} "
               "required {required:.3f} capture clock 0.700\n")
WRAPPERS = ("u_cand_list", "u_code_table", "u_dwell_store", "u_hyp_table", "u_report_buf", "u_trig_table")


def memory_log(path, leads, holds=None, edges=None):
    holds = holds or {}
    edges = edges or {}
    lines = ["TIMING func slow setup 0.500\n"]
    for wrapper in WRAPPERS:
        lines.append(MEMORY_LINE.format(wrapper=wrapper, setup=0.8, macro=1.0, capture=1.0 + leads.get(wrapper, 0.6),
                                        hold=holds.get(wrapper, 1.5), required=0.6 + edges.get(wrapper, 0.0)))
    path.write_text("".join(lines))
    return path


BOUNDS = ["--period", "5.555", "--bound", "u_code_table=0.34", "--bound", "u_cand_list=0.48",
          "--bound", "u_trig_table=0.48", "--bound", "u_hyp_table=0.50", "--bound", "u_report_buf=0.50",
          "--bound", "u_dwell_store=0.50"]


def leads_run(tmp_path, leads, *arguments, holds=None, edges=None, fast_holds=None, bounds=BOUNDS):
    slow = memory_log(tmp_path / "func_slow.log", leads, holds, edges)
    fast = memory_log(tmp_path / "func_fast.log", leads, fast_holds, edges)
    return run("check_memory_leads.py", slow, "--fast", fast, *bounds, *arguments)


def test_memory_leads_met(tmp_path):
    result = leads_run(tmp_path, {})
    assert result.returncode == 0, result.stdout
    assert "MEMORY LEADS PASS" in result.stdout
    assert "MEMORY READ HOLD PASS" in result.stdout


def test_memory_lead_below_bound(tmp_path):
    result = leads_run(tmp_path, {"u_cand_list": 0.45})
    assert result.returncode == 1
    assert "u_cand_list +0.450 ns against +0.48 ns" in result.stdout


def test_memory_lead_bound_is_the_macros(tmp_path):
    # the 256x16 macro's shorter access lets the code table lead by less than the others
    assert leads_run(tmp_path, {"u_code_table": 0.36}).returncode == 0
    assert leads_run(tmp_path, {"u_hyp_table": 0.36}).returncode == 1


def test_memory_without_bound(tmp_path):
    result = leads_run(tmp_path, {}, bounds=BOUNDS[:-2])
    assert result.returncode == 1
    assert "no lead bound for u_dwell_store" in result.stdout


def test_memory_period_required(tmp_path):
    result = leads_run(tmp_path, {}, bounds=BOUNDS[2:])
    assert result.returncode != 0


def test_memory_read_hold_missed_fast(tmp_path):
    result = leads_run(tmp_path, {}, fast_holds={"u_report_buf": -0.02})
    assert result.returncode == 1
    assert "MEMORY READ HOLD FAIL: u_report_buf fast read hold -0.020 ns" in result.stdout


def test_memory_read_hold_at_the_next_edge(tmp_path):
    # a hold checked a period after the launch edge is refused even where its slack reads positive
    result = leads_run(tmp_path, {}, edges={"u_report_buf": 5.555})
    assert result.returncode == 1
    assert "u_report_buf slow hold captured +5.455 ns from the launch edge" in result.stdout


def test_memory_leads_missing_memory(tmp_path):
    log = memory_log(tmp_path / "func_slow.log", {})
    log.write_text("".join(line for line in log.read_text().splitlines(True) if "u_trig_table" not in line))
    fast = memory_log(tmp_path / "func_fast.log", {})
    result = run("check_memory_leads.py", log, "--fast", fast, *BOUNDS)
    assert result.returncode == 1
    assert "5 memories, expected 6" in result.stdout


def test_memory_leads_missing_fast_log(tmp_path):
    log = memory_log(tmp_path / "func_slow.log", {})
    result = run("check_memory_leads.py", log, "--fast", tmp_path / "func_fast.log", *BOUNDS)
    assert result.returncode == 1
    assert "MEMORY LEADS FAIL" in result.stdout


def test_memory_leads_unread_line(tmp_path):
    log = memory_log(tmp_path / "func_slow.log", {})
    log.write_text(log.read_text() + "MEMORY func u_extra setup x\n")
    fast = memory_log(tmp_path / "func_fast.log", {})
    result = run("check_memory_leads.py", log, "--fast", fast, *BOUNDS)
    assert result.returncode == 1
    assert "unread memory line" in result.stdout


def test_memory_leads_bound_of_absent_memory(tmp_path):
    result = leads_run(tmp_path, {}, "--bound", "u_report=0.50")
    assert result.returncode == 1
    assert "no memory line of u_report" in result.stdout
