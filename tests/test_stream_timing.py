import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import stream_timing  # noqa: E402

FIGURES = [8, 2, 4]
WRAPPER = ROOT / "tests" / "stream_timing_top.sv"


def measure_line(run, measure, timed, low=None, high=None, specified=None):
    specified = specified or dict(zip(stream_timing.MEASURES, FIGURES))[measure]
    if not timed:
        return f"STREAM TIMING {run} {measure}: 0 timed, {specified} specified"
    low = specified if low is None else low
    high = specified if high is None else high
    return f"STREAM TIMING {run} {measure}: {timed} timed, min {low}, max {high}, {specified} specified"


def log(run, timed=(48, 48, 130), verdict="PASS", bench="PASS", status=0, lines=(), figures=None):
    body = ["NOTE start", *lines, f"BENCH {bench}" if bench else "NOTE no bench verdict"]
    for measure, count in zip(stream_timing.MEASURES, timed):
        body.append(figures.get(measure, measure_line(run, measure, count)) if figures else
                    measure_line(run, measure, count))
    if verdict:
        body.append(f"STREAM TIMING {verdict} {run}")
    if status is not None:
        body.append(f"simulator exit {status} after 12 s")
    return "\n".join(body) + "\n"


def write_logs(folder, logs):
    for name, text in logs.items():
        (folder / f"{name}.sim.log").write_text(text)
    return list(logs)


def judge(folder, names, capsys):
    status = stream_timing.summary(folder, names, FIGURES)
    return status, capsys.readouterr().out


def test_good_logs_pass(tmp_path, capsys):
    names = write_logs(tmp_path, {"workload": log("workload", (48, 48, 0)), "registers": log("registers", (0, 0, 94))})
    status, out = judge(tmp_path, names, capsys)
    assert status == 0
    assert "workload: PASS, write_to_header 48 (8 to 8), header_to_sums 48 (2 to 2), drain 0, 12 s" in out
    assert "drain: 94 timed in 1 runs, min 4, max 4, 4 specified" in out
    assert out.splitlines()[-1] == "STREAM TIMING PASS: 2 of 2 runs"


def test_missing_verdict_fails(tmp_path, capsys):
    names = write_logs(tmp_path, {"workload": log("workload", verdict=None)})
    status, out = judge(tmp_path, names, capsys)
    assert status == 1
    assert "workload: FAIL (no stream timing verdict" in out


def test_verdict_of_another_run_fails(tmp_path, capsys):
    text = log("workload").replace("STREAM TIMING PASS workload", "STREAM TIMING PASS gaps")
    names = write_logs(tmp_path, {"workload": text})
    status, out = judge(tmp_path, names, capsys)
    assert status == 1
    assert "verdict of run gaps" in out


def test_measure_timed_in_no_run_fails(tmp_path, capsys):
    names = write_logs(tmp_path, {"workload": log("workload", (48, 48, 0)), "gaps": log("gaps", (12, 12, 0))})
    status, out = judge(tmp_path, names, capsys)
    assert status == 1
    assert "workload: PASS" in out and "gaps: PASS" in out
    assert "drain: timed in no run, 4 specified" in out
    assert out.splitlines()[-1] == "STREAM TIMING FAIL: 2 of 2 runs"


def test_failed_run_fails_with_its_misses(tmp_path, capsys):
    miss = "STREAM MISS workload write_to_header: report 0 header taken at cycle 38676, 9 cycles after its write, 8 specified"
    text = log("workload", verdict="FAIL", lines=[miss], figures={
        "write_to_header": measure_line("workload", "write_to_header", 48, 8, 9)})
    names = write_logs(tmp_path, {"workload": text, "registers": log("registers", (0, 0, 94))})
    status, out = judge(tmp_path, names, capsys)
    assert status == 1
    assert "workload: FAIL (stream timing fails, write_to_header from 8 to 9 cycles, 8 specified, 1 timing misses shown" in out
    assert "    write_to_header: report 0 header taken at cycle 38676, 9 cycles after its write, 8 specified" in out
    assert "registers: PASS" in out


def test_figures_off_the_specified_fail_under_a_pass(tmp_path, capsys):
    text = log("registers", (0, 0, 94), figures={"drain": measure_line("registers", "drain", 94, 4, 5)})
    names = write_logs(tmp_path, {"registers": text, "workload": log("workload")})
    status, out = judge(tmp_path, names, capsys)
    assert status == 1
    assert "registers: FAIL (drain from 4 to 5 cycles, 4 specified)" in out


def test_other_specified_figure_fails(tmp_path, capsys):
    text = log("workload", figures={"drain": measure_line("workload", "drain", 130, specified=5)})
    names = write_logs(tmp_path, {"workload": text})
    status, out = judge(tmp_path, names, capsys)
    assert status == 1
    assert "drain at 5 cycles in the run, 4 specified" in out


def test_missing_figures_fail(tmp_path, capsys):
    text = "\n".join(line for line in log("workload").splitlines() if " header_to_sums: " not in line) + "\n"
    names = write_logs(tmp_path, {"workload": text})
    status, out = judge(tmp_path, names, capsys)
    assert status == 1
    assert "no figures of header_to_sums" in out


def test_bench_failure_fails(tmp_path, capsys):
    names = write_logs(tmp_path, {"workload": log("workload", bench="FAIL", status=1)})
    status, out = judge(tmp_path, names, capsys)
    assert status == 1
    assert "the bench failed, simulator exit 1" in out


def test_no_bench_verdict_or_exit_fails(tmp_path, capsys):
    names = write_logs(tmp_path, {"workload": log("workload", bench=None, status=None)})
    status, out = judge(tmp_path, names, capsys)
    assert status == 1
    assert "the bench gave no verdict, no simulator exit status" in out


def test_missing_log_fails(tmp_path, capsys):
    write_logs(tmp_path, {"workload": log("workload")})
    status, out = judge(tmp_path, ["workload", "backpressure"], capsys)
    assert status == 1
    assert "backpressure: FAIL (no log)" in out


def test_unparsed_line_fails(tmp_path, capsys):
    names = write_logs(tmp_path, {"workload": log("workload", lines=["STREAM TIMING workload drain: many"])})
    status, out = judge(tmp_path, names, capsys)
    assert status == 1
    assert "unparsed line 'STREAM TIMING workload drain: many'" in out


def test_wrapper_error_fails(tmp_path, capsys):
    error = "STREAM ERROR workload: cycle 900: report 3 header beat with no header written"
    names = write_logs(tmp_path, {"workload": log("workload", lines=[error])})
    status, out = judge(tmp_path, names, capsys)
    assert status == 1
    assert "    error: cycle 900: report 3 header beat with no header written" in out


def test_no_runs_fail(tmp_path, capsys):
    status, out = judge(tmp_path, [], capsys)
    assert status == 1


def test_command_line_exit_status(tmp_path):
    names = write_logs(tmp_path, {"workload": log("workload", verdict=None)})
    command = [sys.executable, str(ROOT / "scripts" / "stream_timing.py"), "summary", str(tmp_path), *names,
               "--figures", *map(str, FIGURES)]
    result = subprocess.run(command, stdout=subprocess.PIPE, text=True)
    assert result.returncode == 1
    assert "STREAM TIMING FAIL: 0 of 1 runs" in result.stdout


def test_wrapper_prints_what_the_summary_reads():
    text = WRAPPER.read_text()
    for measure in stream_timing.MEASURES:
        assert re.search(rf'\$display\("STREAM TIMING %s {measure}: %s"', text)
    assert '"%s %s: %s, %0d specified"' in text
    assert '$display("STREAM TIMING PASS %s", run)' in text
    assert '$display("STREAM TIMING FAIL %s", run)' in text


# the mutant check's judgement, with the make runs replaced

def fake_copies(monkeypatch, outcomes):
    def prepare(changes, folder, list_path=None):
        folder.mkdir(parents=True, exist_ok=True)

    def run_copy(folder, runs, make, config):
        returncode, texts = outcomes[folder.name]
        return returncode, {run: stream_timing.Result(run, texts[run]) for run in runs if run in texts}

    monkeypatch.setattr(stream_timing.port_compare, "prepare", prepare)
    monkeypatch.setattr(stream_timing, "run_copy", run_copy)


LATE = "STREAM MISS workload write_to_header: report 0 header taken at cycle 38676, 9 cycles after its write, 8 specified"


def test_mutant_caught(tmp_path, monkeypatch, capsys):
    fake_copies(monkeypatch, {"unmodified": (0, {"workload": log("workload")}),
                              "first_report_late": (1, {"workload": log("workload", verdict="FAIL", lines=[LATE])})})
    assert stream_timing.mutant_check(tmp_path, ["workload"], "make") == 0
    assert capsys.readouterr().out.splitlines()[-1] == "STREAM TIMING MUTANT PASS"


def test_mutant_caught_only_by_another_failure(tmp_path, monkeypatch, capsys):
    drain = "STREAM MISS workload drain: report 5 header taken at cycle 900, 5 cycles after report 4 header, 4 specified"
    fake_copies(monkeypatch, {"unmodified": (0, {"workload": log("workload")}),
                              "first_report_late": (1, {"workload": log("workload", verdict="FAIL", bench="FAIL",
                                                                        lines=[drain])})})
    assert stream_timing.mutant_check(tmp_path, ["workload"], "make") == 1
    out = capsys.readouterr().out
    assert "first_report_late: FAIL: no write_to_header miss" in out
    assert out.splitlines()[-1] == "STREAM TIMING MUTANT FAIL"


def test_mutant_check_fails_on_a_failing_unmodified_copy(tmp_path, monkeypatch, capsys):
    fake_copies(monkeypatch, {"unmodified": (1, {"workload": log("workload", verdict="FAIL", lines=[LATE])}),
                              "first_report_late": (1, {"workload": log("workload", verdict="FAIL", lines=[LATE])})})
    assert stream_timing.mutant_check(tmp_path, ["workload"], "make") == 1
    assert "unmodified: FAIL: the unmodified copy fails" in capsys.readouterr().out


@pytest.mark.parametrize("outcome", [(1, {}), (1, {"workload": log("workload", verdict=None, status=1)})])
def test_mutant_check_fails_without_verdicts(tmp_path, monkeypatch, capsys, outcome):
    fake_copies(monkeypatch, {"unmodified": (0, {"workload": log("workload")}), "first_report_late": outcome})
    assert stream_timing.mutant_check(tmp_path, ["workload"], "make") == 1
    assert capsys.readouterr().out.splitlines()[-1] == "STREAM TIMING MUTANT FAIL"
