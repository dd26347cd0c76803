import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import rtl_mutants  # noqa: E402


@pytest.mark.parametrize("changes", [rtl_mutants.EXTRA_STAGE, rtl_mutants.LANE_RESTART_ON_PLUS,
                                     rtl_mutants.LAG_RESTART_ON_PLUS, rtl_mutants.LANE11_RESTART_ON_PLUS,
                                     rtl_mutants.STATUS_REPORTS_BIT3, rtl_mutants.BEAT_BANK_CLEARED_AT_EDGE,
                                     rtl_mutants.BEAT_GATE_WITHOUT_RESET, rtl_mutants.READY_ALONE])
def test_each_change_applies_once(tmp_path, changes):
    rtl_mutants.prepare(ROOT / "rtl" / "files.f", changes, tmp_path / "copy")
    for change in changes:
        assert change.new in (tmp_path / "copy" / "rtl" / change.path).read_text()
    listed = (tmp_path / "copy" / "files.f").read_text().split()
    assert all(pathlib.Path(entry).parent == tmp_path / "copy" / "rtl" for entry in listed)


def test_missing_anchor_is_refused(tmp_path):
    change = rtl_mutants.Change("fine_lane.sv", "no such line\n", "x\n")
    with pytest.raises(rtl_mutants.MutantError):
        rtl_mutants.prepare(ROOT / "rtl" / "files.f", [change], tmp_path / "copy")


def test_configuration_reaches_make(tmp_path, monkeypatch):
    seen = []

    class Finished:
        returncode = 0
        stdout = ""

    monkeypatch.setattr(rtl_mutants.subprocess, "run", lambda command, **options: seen.append(command) or Finished())
    rtl_mutants.run_make("directed", tmp_path, "make", ["-k"], "pilotfish_180")
    rtl_mutants.run_make("latency-rtl", tmp_path, "make")
    assert seen[0][:4] == ["make", "--no-print-directory", "directed", "CONFIG=pilotfish_180"]
    assert seen[0][-1] == "-k"
    assert not any(word.startswith("CONFIG=") for word in seen[1])


RUNS_12 = ["restart_lanes", "restart_groups", "restart_top"]


def fake_directed(monkeypatch, failing):
    # each copy fails the runs that failing names for its folder, as the bench would report them
    seen = []

    def run_make(target, folder, make, extra=(), config=None):
        seen.append(folder.name)
        logs = folder / "checks" / "directed"
        logs.mkdir(parents=True)
        for run in RUNS_12:
            fails = run in failing.get(folder.name, ())
            (logs / f"{run}.{'failed' if fails else 'sim'}.log").write_text("BENCH FAIL\n" if fails else "BENCH PASS\n")
        return (1 if failing.get(folder.name) else 0), ""

    monkeypatch.setattr(rtl_mutants, "run_make", run_make)
    return seen


CAUGHT = {"lane_restart_on_plus": ["restart_lanes", "restart_top"], "lag_restart_on_plus": ["restart_groups"],
          "lane11_restart_on_plus": ["restart_top"]}


def test_lane11_mutant_runs_at_12_lanes(tmp_path, monkeypatch, capsys):
    seen = fake_directed(monkeypatch, CAUGHT)
    assert rtl_mutants.directed(ROOT / "rtl" / "files.f", tmp_path, "make", RUNS_12) == 0
    assert seen == ["unmodified", "lane_restart_on_plus", "lag_restart_on_plus", "lane11_restart_on_plus"]
    assert "lane11_restart_on_plus: fails restart_top, passes restart_lanes, restart_groups" in capsys.readouterr().out


def test_16_lane_runs_leave_the_lane11_mutant_out(tmp_path, monkeypatch, capsys):
    seen = fake_directed(monkeypatch, CAUGHT)
    assert rtl_mutants.directed(ROOT / "rtl" / "files.f", tmp_path, "make", RUNS_12[:2]) == 0
    assert seen == ["unmodified", "lane_restart_on_plus", "lag_restart_on_plus"]
    assert "lane11" not in capsys.readouterr().out


def test_lane11_mutant_that_passes_restart_top_fails_the_target(tmp_path, monkeypatch, capsys):
    fake_directed(monkeypatch, {**CAUGHT, "lane11_restart_on_plus": []})
    assert rtl_mutants.directed(ROOT / "rtl" / "files.f", tmp_path, "make", RUNS_12) == 1
    assert "lane11_restart_on_plus: FAIL: not caught by restart_top" in capsys.readouterr().out


def test_lane11_mutant_that_fails_restart_lanes_fails_the_target(tmp_path, monkeypatch, capsys):
    fake_directed(monkeypatch, {**CAUGHT, "lane11_restart_on_plus": ["restart_lanes", "restart_top"]})
    assert rtl_mutants.directed(ROOT / "rtl" / "files.f", tmp_path, "make", RUNS_12) == 1
    assert "lane11_restart_on_plus: FAIL: fails restart_lanes as well" in capsys.readouterr().out


# the report stream's output bank: its gate's reset term and its enable

RUNS_STALL = ["restart_lanes", "restart_groups", "status_queue", "reset_stall", "late_ready"]
CAUGHT_STALL = {"lane_restart_on_plus": ["restart_lanes", "status_queue", "reset_stall", "late_ready"],
                "lag_restart_on_plus": ["restart_groups"], "status_reports_bit3": ["status_queue", "reset_stall"],
                "beat_gate_without_reset": ["reset_stall"], "ready_alone": ["status_queue", "reset_stall", "late_ready"]}


def fake_stall_runs(monkeypatch, failing):
    seen = []

    def run_make(target, folder, make, extra=(), config=None):
        seen.append((folder.name, list(extra)))
        logs = folder / "checks" / "directed"
        logs.mkdir(parents=True)
        for run in RUNS_STALL:
            fails = run in failing.get(folder.name, ())
            (logs / f"{run}.{'failed' if fails else 'sim'}.log").write_text("BENCH FAIL\n" if fails else "BENCH PASS\n")
        return (1 if failing.get(folder.name) else 0), ""

    monkeypatch.setattr(rtl_mutants, "run_make", run_make)
    return seen


def test_beat_gate_copy_loses_the_reset_term_alone(tmp_path):
    rtl_mutants.prepare(ROOT / "rtl" / "files.f", rtl_mutants.BEAT_GATE_WITHOUT_RESET, tmp_path / "copy")
    text = (tmp_path / "copy" / "rtl" / "report_out.sv").read_text()
    beat_gate = text[text.index("clock_gate u_beat_gate ("):]
    assert beat_gate[:beat_gate.index(");")].count(".rst_n       (1'b1)") == 1
    assert text.count(".rst_n       (rst_n)") == 1
    assert "always @(posedge beat_clk) begin" in text and "posedge beat_clk or negedge rst_n" not in text
    assert "assign beat_advance = busy & (~m_axis_tvalid | m_axis_tready);" in text
    control = tmp_path / "control"
    rtl_mutants.prepare(ROOT / "rtl" / "files.f", rtl_mutants.BEAT_BANK_CLEARED_AT_EDGE, control)
    assert (control / "rtl" / "report_out.sv").read_text().count(".rst_n       (rst_n)") == 2


def test_beat_mutants_fail_their_runs(tmp_path, monkeypatch, capsys):
    seen = fake_stall_runs(monkeypatch, CAUGHT_STALL)
    assert rtl_mutants.directed(ROOT / "rtl" / "files.f", tmp_path, "make", RUNS_STALL) == 0
    out = capsys.readouterr().out
    assert [name for name, _ in seen] == ["unmodified", "lane_restart_on_plus", "lag_restart_on_plus", "status_reports_bit3",
                                          "beat_bank_cleared_at_edge", "beat_gate_without_reset", "ready_alone"]
    assert all(extra == ["-k", "-j4", "DIRECTED_RUNS=" + " ".join(RUNS_STALL)] for _, extra in seen)
    assert "beat_bank_cleared_at_edge: passes\n" in out
    assert ("beat_gate_without_reset: fails reset_stall, passes restart_lanes, restart_groups, status_queue, late_ready"
            in out)
    assert "ready_alone: fails status_queue, reset_stall, late_ready, passes restart_lanes, restart_groups" in out
    assert "DIRECTED MUTANTS PASS" in out


@pytest.mark.parametrize("failing, problem", [
    ({"beat_gate_without_reset": []}, "beat_gate_without_reset: FAIL: not caught by reset_stall"),
    ({"beat_gate_without_reset": ["reset_stall", "late_ready"]}, "beat_gate_without_reset: FAIL: fails late_ready as well"),
    ({"beat_bank_cleared_at_edge": ["reset_stall"]},
     "beat_bank_cleared_at_edge: FAIL: the beat_bank_cleared_at_edge copy fails"),
    ({"ready_alone": ["status_queue"]}, "ready_alone: FAIL: not caught by late_ready"),
    ({"ready_alone": ["late_ready", "restart_lanes"]}, "ready_alone: FAIL: fails restart_lanes as well"),
])
def test_beat_mutant_that_escapes_fails_the_target(tmp_path, monkeypatch, capsys, failing, problem):
    fake_stall_runs(monkeypatch, {**CAUGHT_STALL, **failing})
    assert rtl_mutants.directed(ROOT / "rtl" / "files.f", tmp_path, "make", RUNS_STALL) == 1
    out = capsys.readouterr().out
    assert problem in out and "DIRECTED MUTANTS FAIL" in out


def test_beat_copies_wait_for_their_runs(tmp_path, monkeypatch):
    seen = fake_stall_runs(monkeypatch, CAUGHT_STALL)
    assert rtl_mutants.directed(ROOT / "rtl" / "files.f", tmp_path, "make", RUNS_STALL[:3]) == 0
    assert [name for name, _ in seen] == ["unmodified", "lane_restart_on_plus", "lag_restart_on_plus", "status_reports_bit3"]


FAULT_COPIES = {
    "queue_updates_after_stop": ("scheduler.sv", "    assign cand_added = cand_push;"),
    "code_read_outside_busy": ("coarse_bank.sv", "(judge_valid != 4'd0) | (read_pending"),
    "answer_gates_in_reset": ("reg_file.sv", "        .rst_n       (rst_n),\n        .enable      (respond),"),
    "held_gate_in_reset": ("ring_if.sv", "        .rst_n       (rst_n),\n        .enable      (accept),"),
    "answer_after_reset": ("reg_file.sv", "            core_ready <= 1'b1;"),
    "ack_before_word": ("reg_file.sv", "            if (respond)\n                ring_ack <= 1'b1;"),
}


@pytest.mark.parametrize("name", sorted(FAULT_COPIES))
def test_fault_copy_carries_its_fault(tmp_path, name):
    entry = [case for case in rtl_mutants.DIRECTED_MUTANTS if case[0] == name]
    assert len(entry) == 1
    path, text = FAULT_COPIES[name]
    rtl_mutants.prepare(ROOT / "rtl" / "files.f", entry[0][1], tmp_path / "copy")
    assert text in (tmp_path / "copy" / "rtl" / path).read_text()
    assert text not in (ROOT / "rtl" / path).read_text()


def test_assertion_fails_a_run_that_the_bench_passed(tmp_path, monkeypatch, capsys):
    # the make rule moves a run aside on a non-zero exit, with the bench's own pass in its log
    runs = ["reset_handshake"]

    def run_make(target, folder, make, extra=(), config=None):
        logs = folder / "checks" / "directed"
        logs.mkdir(parents=True)
        caught = folder.name in ("answer_gates_in_reset", "held_gate_in_reset", "answer_after_reset",
                                 "ack_before_word")
        text = "ERROR: pilotfish.sv:1: pilotfish: response word changed\nBENCH PASS\n" if caught else "BENCH PASS\n"
        (logs / f"reset_handshake.{'failed' if caught else 'sim'}.log").write_text(text)
        return (1 if caught else 0), ""

    monkeypatch.setattr(rtl_mutants, "run_make", run_make)
    assert rtl_mutants.directed(ROOT / "rtl" / "files.f", tmp_path, "make", runs) == 0
    out = capsys.readouterr().out
    assert "answer_after_reset: fails reset_handshake" in out
    assert "    ERROR: pilotfish.sv:1: pilotfish: response word changed" in out


def test_assertion_missed_fails_the_target(tmp_path, monkeypatch, capsys):
    def run_make(target, folder, make, extra=(), config=None):
        logs = folder / "checks" / "directed"
        logs.mkdir(parents=True)
        (logs / "reset_handshake.sim.log").write_text("BENCH PASS\n")
        return 0, ""

    monkeypatch.setattr(rtl_mutants, "run_make", run_make)
    assert rtl_mutants.directed(ROOT / "rtl" / "files.f", tmp_path, "make", ["reset_handshake"]) == 1
    assert "held_gate_in_reset: FAIL: not caught by reset_handshake" in capsys.readouterr().out
