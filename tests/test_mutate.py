import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import mutate  # noqa: E402


def logs(*texts):
    return {f"idle_clock_{number}.sim.log": text for number, text in enumerate(texts)}


PASSED = "BENCH PASS\nidle: 16 lanes\nIDLE CLOCK PASS\n"
CAUGHT = "MUTANT APPLIED idle_clock_tb.bench.dut.{}\nBENCH PASS\nidle: 16 lanes\nIDLE CLOCK FAIL\n"


@pytest.mark.parametrize("mutant", mutate.MUTANTS, ids=lambda mutant: mutant.name)
def test_each_change_applies_once(mutant):
    text = (mutate.RTL / mutant.path).read_text()
    changed = mutate.mutate(text, mutant)
    assert changed.count(mutant.new) == 1
    assert mutant.old not in changed
    if mutant.instance:
        assert f'"{mutate.TOP}{mutant.instance}"' in changed


def test_missing_text_is_refused():
    with pytest.raises(mutate.MutateError):
        mutate.mutate("module empty; endmodule\n", mutate.MUTANTS[0])


def test_file_list_points_into_the_copy(tmp_path):
    source = tmp_path / "files.f"
    source.write_text("rtl/clock_gate.sv\n// note\nother/model.sv\n")
    lines = mutate.file_list(source, tmp_path / "copy").splitlines()
    assert lines[0] == str(tmp_path / "copy" / "rtl" / "clock_gate.sv")
    assert lines[1] == ""
    assert lines[2] == "other/model.sv"


def test_unmodified_must_pass():
    assert mutate.judge(None, 0, logs(PASSED, PASSED), 2) is None
    assert mutate.judge(None, 1, logs(PASSED, PASSED.replace("PASS\n", "FAIL\n", 2)), 2) is not None


def test_mutant_must_fail_the_check():
    mutant = mutate.MUTANTS[0]
    caught = CAUGHT.format(mutant.instance)
    assert mutate.judge(mutant, 1, logs(caught, PASSED), 2) is None
    applied = f"MUTANT APPLIED idle_clock_tb.bench.dut.{mutant.instance}\n"
    assert mutate.judge(mutant, 0, logs(applied + PASSED, PASSED), 2) == "not caught"


def test_mutant_applied_nowhere_fails():
    mutant = mutate.MUTANTS[0]
    assert mutate.judge(mutant, 1, logs(CAUGHT.format("u_other"), PASSED), 2) == "the mutant was applied nowhere"


def test_bench_failure_or_missing_run_is_no_catch():
    mutant = mutate.MUTANTS[2]
    broken = "BENCH FAIL\nIDLE CLOCK FAIL\n"
    assert mutate.judge(mutant, 1, logs(broken, PASSED), 2) is not None
    assert mutate.judge(mutant, 1, logs("IDLE CLOCK FAIL\n"), 2) is not None
    assert mutate.judge(mutant, 1, logs("BENCH PASS\n", PASSED), 2) is not None


def test_configuration_reaches_make(tmp_path, monkeypatch):
    seen = []

    class Finished:
        returncode = 0
        stdout = ""

    monkeypatch.setattr(mutate.subprocess, "run", lambda command, **options: seen.append(command) or Finished())
    (tmp_path / "checks").mkdir()
    mutate.run_check(tmp_path, "make", "pilotfish_l12")
    mutate.run_check(tmp_path, "make")
    assert "CONFIG=pilotfish_l12" in seen[0]
    assert not any(word.startswith("CONFIG=") for word in seen[1])


@pytest.mark.parametrize("mutant", [mutant for mutant in mutate.MUTANTS if mutant.instance], ids=lambda mutant: mutant.name)
def test_drawn_instances_exist_at_12_lanes(mutant):
    lane = int(mutant.instance.split("[")[1].split("]")[0])
    assert lane < 12
