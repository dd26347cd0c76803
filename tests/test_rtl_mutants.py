import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import rtl_mutants  # noqa: E402


@pytest.mark.parametrize("changes", [rtl_mutants.EXTRA_STAGE, rtl_mutants.LANE_RESTART_ON_PLUS,
                                     rtl_mutants.LAG_RESTART_ON_PLUS])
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
