import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import rtl_mutants  # noqa: E402


@pytest.mark.parametrize("changes", [rtl_mutants.EXTRA_STAGE, rtl_mutants.LANE_RESTART_ON_PLUS,
                                     rtl_mutants.LAG_RESTART_ON_PLUS, rtl_mutants.LANE11_RESTART_ON_PLUS,
                                     rtl_mutants.STATUS_REPORTS_BIT3])
def test_each_change_applies_once(tmp_path, changes):
    rtl_mutants.prepare(ROOT / "rtl" / "files.f", changes, tmp_path / "copy")
    for change in changes:
        assert change.new in (tmp_path / "copy" / "rtl" / change.path).read_text()
    listed = (tmp_path / "copy" / "files.f").read_text().split()
    assert all(pathlib.Path(entry).parent == tmp_path / "copy" / "rtl" for entry in listed)


REPORT_BUFFER_CHANGES = [rtl_mutants.READ_GRANT_UNSPACED, rtl_mutants.TABLE_UNHELD, rtl_mutants.ROOM_AT_256]


@pytest.mark.parametrize("changes", REPORT_BUFFER_CHANGES)
def test_report_buffer_changes_apply_once(tmp_path, changes):
    for change in changes:
        assert (ROOT / "rtl" / change.path).read_text().count(change.old) == 1, change.old
    rtl_mutants.prepare(ROOT / "rtl" / "files_rb512.f", changes, tmp_path / "copy")
    for change in changes:
        text = (tmp_path / "copy" / "rtl" / change.path).read_text()
        assert change.new in text and change.old not in text
    listed = (tmp_path / "copy" / "files.f").read_text().split()
    assert str(tmp_path / "copy" / "rtl" / "sram_512x64.sv") in listed


def test_spacing_message_is_the_wrappers():
    assert f'$error("{rtl_mutants.SPACING_MESSAGE}")' in (ROOT / "rtl" / "sram_512x64.sv").read_text()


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
    rtl_mutants.run_make("directed", tmp_path, "make", ["-k"], "pilotfish_l12")
    rtl_mutants.run_make("latency-rtl", tmp_path, "make")
    assert seen[0][:4] == ["make", "--no-print-directory", "directed", "CONFIG=pilotfish_l12"]
    assert seen[0][-1] == "-k"
    assert not any(word.startswith("CONFIG=") for word in seen[1])


def test_bench_runs_share_one_make(tmp_path, monkeypatch):
    seen = []

    class Finished:
        returncode = 0
        stdout = ""

    monkeypatch.setattr(rtl_mutants.subprocess, "run", lambda command, **options: seen.append(command) or Finished())
    logs = [tmp_path / "table_unheld" / "registers.sim.log", tmp_path / "unmodified" / "registers.sim.log"]
    rtl_mutants.run_bench(tmp_path, logs, "make", "pilotfish_rb512", 4)
    assert seen == [["make", "--no-print-directory", "-k", "-j4", "CONFIG=pilotfish_rb512",
                     f"REPORT_MUTANT_DIR={tmp_path}", *[str(log) for log in logs]]]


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


def fake_bench(monkeypatch, outcomes):
    # outcomes[copy][run] is the log's verdict: "pass", "fail", "spacing" (assertion and failed checks), "asserted"
    # (assertion alone) or "none"
    seen = {}

    def run_bench(scratch, logs, make, config=None, jobs=4):
        for log in logs:
            copy, run = log.parent.name, log.name.split(".")[0]
            seen.setdefault(copy, []).append(run)
            outcome = outcomes.get(copy, {}).get(run, "pass")
            lines = {"pass": ["BENCH PASS", "simulator exit 0 after 3 s"],
                     "fail": ["ERROR backpressure cycle 9 word 20: ring read of 0013 gave data 8f", "BENCH FAIL",
                              "simulator exit 1 after 3 s"],
                     "spacing": [f"ERROR: sram_512x64.sv:85: {rtl_mutants.SPACING_MESSAGE}",
                                 "ERROR registers cycle 9 word 2: beat 9", "BENCH FAIL", "simulator exit 1 after 3 s"],
                     "asserted": [f"ERROR: sram_512x64.sv:85: {rtl_mutants.SPACING_MESSAGE}", "BENCH PASS",
                                  "simulator exit 0 after 3 s"],
                     "none": ["simulator exit 124 after 600 s"]}[outcome]
            log.write_text("\n".join(lines) + "\n")
        return 0

    monkeypatch.setattr(rtl_mutants, "run_bench", run_bench)
    return seen


BENCH_RUNS = ["workload", "registers", "backpressure"]
KILLED = {"read_grant_unspaced": {"registers": "spacing"}, "table_unheld": {"registers": "spacing"},
          "room_at_256": {"backpressure": "fail", "registers": "fail"}}


def report_buffer(tmp_path, capsys):
    status = rtl_mutants.report_buffer(ROOT / "rtl" / "files_rb512.f", tmp_path, "make", ["registers"], BENCH_RUNS,
                                       "backpressure", "pilotfish_rb512")
    return status, capsys.readouterr().out


def test_report_buffer_mutants_are_killed(tmp_path, monkeypatch, capsys):
    seen = fake_bench(monkeypatch, KILLED)
    status, out = report_buffer(tmp_path, capsys)
    assert status == 0, out
    assert seen == {"unmodified": ["registers", "workload", "backpressure"], "read_grant_unspaced": ["registers"],
                    "table_unheld": ["registers"], "room_at_256": BENCH_RUNS}
    assert list(seen)[-1] == "unmodified"
    assert "room_at_256: fails registers, backpressure" in out
    assert "read_grant_unspaced registers: bench FAIL, 1 checks failed, 1 read spacing assertions, simulator exit 1" in out
    assert "REPORT BUFFER MUTANTS PASS" in out


@pytest.mark.parametrize("outcomes, problem", [
    ({**KILLED, "table_unheld": {}}, "table_unheld: FAIL: registers without the read spacing assertion"),
    ({**KILLED, "read_grant_unspaced": {"registers": "fail"}},
     "read_grant_unspaced: FAIL: registers without the read spacing assertion"),
    ({**KILLED, "room_at_256": {"registers": "fail"}}, "room_at_256: FAIL: not caught by backpressure"),
    ({**KILLED, "unmodified": {"workload": "fail"}}, "unmodified: FAIL: the unmodified copy fails"),
    ({**KILLED, "unmodified": {"registers": "asserted"}}, "unmodified: FAIL: the unmodified copy fails"),
    ({**KILLED, "room_at_256": {"backpressure": "none"}}, "room_at_256: FAIL: a run gave no verdict"),
])
def test_report_buffer_mutant_that_survives_fails_the_target(tmp_path, monkeypatch, capsys, outcomes, problem):
    fake_bench(monkeypatch, outcomes)
    status, out = report_buffer(tmp_path, capsys)
    assert status == 1
    assert problem in out and "REPORT BUFFER MUTANTS FAIL" in out
