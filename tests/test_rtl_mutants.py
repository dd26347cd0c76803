import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import rtl_mutants  # noqa: E402


@pytest.mark.parametrize("changes", [rtl_mutants.EXTRA_STAGE, rtl_mutants.LANE_RESTART_ON_PLUS,
                                     rtl_mutants.LAG_RESTART_ON_PLUS, rtl_mutants.LANE11_RESTART_ON_PLUS])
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
    rtl_mutants.run_make("directed", tmp_path, "make", ["-k"], "pilotfish_l12")
    rtl_mutants.run_make("latency-rtl", tmp_path, "make")
    assert seen[0][:4] == ["make", "--no-print-directory", "directed", "CONFIG=pilotfish_l12"]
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
