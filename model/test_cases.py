import shutil

import pytest

import cases
import pilotfish as pf

L12_DIR = cases.CASE_DIR / "l12"
RB512_DIR = cases.CASE_DIR / "rb512"
DOC = cases.ROOT / "doc" / "verification.rst"


@pytest.fixture(scope="module")
def programs12():
    return cases.build(12)


@pytest.fixture(scope="module")
def programs16():
    return cases.build(16, long=False)


@pytest.fixture(scope="module")
def programs512():
    return cases.build(16, depth=512)


def by_name(programs):
    return {program.name: program for program in programs}


def accessed(program, op, address):
    # data of the accesses of one op to one address, in program order
    return [word & 0xFFFFFFFF for word, _ in program.lines
            if word >> 56 == op and (word >> 32) & 0x3FFF == address]


def streams(program):
    return [word & 0xFFFFFFFF for word, _ in program.lines if word >> 56 == cases.STREAM]


def ops(program):
    return [word >> 56 for word, _ in program.lines]


def locked_files():
    return {path: path.read_bytes() for folder in (cases.CASE_DIR, L12_DIR, RB512_DIR)
            for path in folder.glob("*.hex")}


# folders

def test_folder_lanes():
    assert cases.folder_lanes(cases.CASE_DIR) == 16
    assert cases.folder_lanes(cases.CASE_DIR / "l12") == 12
    assert cases.folder_lanes(cases.ROOT / "tests" / "cases" / "." / "l12") == 12
    assert cases.folder_lanes(cases.ROOT / "tests") is None
    assert cases.default_folder(16) == cases.CASE_DIR
    assert cases.default_folder(12) == L12_DIR


@pytest.mark.parametrize("out", ["tests/cases", "tests/cases/", "tests/cases/l12/..",
                                 str(cases.CASE_DIR)])
def test_other_lanes_never_write_the_locked_folder(out, monkeypatch, capsys):
    monkeypatch.chdir(cases.ROOT)
    monkeypatch.setattr(cases, "build", lambda *args, **kwargs: pytest.fail("built"))
    before = {path: path.read_bytes() for path in cases.CASE_DIR.glob("*.hex")}
    for extra in ([], ["--check"]):
        assert cases.main(["--lanes", "12", "--out", out] + extra) == 2
        assert "holds the 16-lane cases" in capsys.readouterr().err
    assert {path: path.read_bytes() for path in cases.CASE_DIR.glob("*.hex")} == before


def test_lane_folder_refuses_another_count(monkeypatch, capsys):
    monkeypatch.setattr(cases, "build", lambda *args, **kwargs: pytest.fail("built"))
    assert cases.main(["--out", str(L12_DIR)]) == 2
    assert cases.main(["--lanes", "8", "--out", str(L12_DIR), "--check"]) == 2
    assert "holds the 12-lane cases" in capsys.readouterr().err


def test_lanes_out_of_range():
    with pytest.raises(SystemExit):
        cases.main(["--lanes", "17", "--check"])


def test_folder_configuration():
    assert cases.folder_configuration(cases.CASE_DIR) == (16, 256)
    assert cases.folder_configuration(L12_DIR) == (12, 256)
    assert cases.folder_configuration(RB512_DIR) == (16, 512)
    assert cases.folder_configuration(cases.ROOT / "tests") is None
    assert cases.default_folder(16, 512) == RB512_DIR


@pytest.mark.parametrize("arguments, held", [
    (["--depth", "512", "--out", "tests/cases"], "16-lane"),
    (["--depth", "512", "--out", "tests/cases/l12/"], "12-lane"),
    (["--out", "tests/cases/rb512"], "16-lane 512-word"),
    (["--lanes", "12", "--out", str(RB512_DIR)], "16-lane 512-word"),
])
def test_no_configuration_writes_another_folder(arguments, held, monkeypatch, capsys):
    monkeypatch.chdir(cases.ROOT)
    monkeypatch.setattr(cases, "build", lambda *args, **kwargs: pytest.fail("built"))
    before = locked_files()
    for extra in ([], ["--check"]):
        assert cases.main(arguments + extra) == 2
        assert "holds the %s cases, not" % held in capsys.readouterr().err
    assert locked_files() == before


def test_scratch_folder_of_another_configuration_is_refused(programs512, monkeypatch, tmp_path, capsys):
    monkeypatch.setattr(cases, "build", lambda *args, **kwargs: pytest.fail("built"))
    folder = tmp_path / "scratch"
    folder.mkdir()
    (folder / "registers.prog.hex").write_text(by_name(programs512)["registers"].program_text())
    assert cases.main(["--out", str(folder)]) == 2
    assert "holds a case of the 16-lane 512-word cases" in capsys.readouterr().err
    assert cases.main(["--lanes", "12", "--out", str(folder), "--check"]) == 2


def test_lanes_and_depth_together_are_refused():
    with pytest.raises(SystemExit):
        cases.main(["--lanes", "12", "--depth", "512", "--check"])
    with pytest.raises(SystemExit):
        cases.main(["--depth", "384", "--check"])
    with pytest.raises(SystemExit):
        cases.main(["--differences"])


# l12 folder

def test_l12_folder_is_up_to_date(programs12, monkeypatch, capsys):
    monkeypatch.setattr(cases, "build", lambda *args, **kwargs: programs12)
    assert cases.main(["--lanes", "12", "--out", str(L12_DIR), "--check"]) == 0
    output = capsys.readouterr().out
    assert "differs" not in output and "unexpected" not in output


def test_l12_check_fails_on_a_changed_file(programs12, monkeypatch, tmp_path, capsys):
    folder = tmp_path / "l12"
    shutil.copytree(L12_DIR, folder)
    monkeypatch.setattr(cases, "build", lambda *args, **kwargs: programs12)
    assert cases.main(["--lanes", "12", "--out", str(folder), "--check"]) == 0

    path = folder / "workload.exp.hex"
    lines = path.read_text().splitlines(keepends=True)
    word = lines[2][:16]
    lines[2] = "%016x" % (int(word, 16) ^ 1) + lines[2][16:]
    path.write_text("".join(lines))
    (folder / "stray.prog.hex").write_text("00\n")
    (folder / "tracking.prog.hex").unlink()
    capsys.readouterr()
    assert cases.main(["--lanes", "12", "--out", str(folder), "--check"]) == 1
    output = capsys.readouterr().out
    assert "differs: %s" % path in output
    assert "differs: %s" % (folder / "tracking.prog.hex") in output
    assert "unexpected: %s" % (folder / "stray.prog.hex") in output


def test_l12_files_name_their_command(programs12):
    for program in programs12:
        assert program.program_text().startswith(
            "// generated by model/cases.py --lanes 12, do not edit\n")
    assert [program.name for program in programs12][-1] == "long_lanes12"


def test_writes_a_scratch_folder(programs12, monkeypatch, tmp_path):
    monkeypatch.setattr(cases, "build", lambda *args, **kwargs: programs12)
    folder = tmp_path / "out"
    assert cases.main(["--lanes", "12", "--out", str(folder)]) == 0
    assert len(list(folder.glob("*.hex"))) == 2 * len(programs12)
    assert cases.main(["--lanes", "12", "--out", str(folder), "--check"]) == 0


# 512-word cases

def test_rb512_check_fails_on_a_changed_file(programs512, monkeypatch, tmp_path, capsys):
    folder = tmp_path / "rb512"
    folder.mkdir()
    for path, text in cases.case_files(programs512, folder).items():
        path.write_text(text)
    monkeypatch.setattr(cases, "build", lambda *args, **kwargs: programs512)
    assert cases.main(["--depth", "512", "--out", str(folder), "--check"]) == 0

    path = folder / "registers.prog.hex"
    lines = path.read_text().splitlines(keepends=True)
    number = next(index for index, line in enumerate(lines) if "read report_depth" in line)
    lines[number] = lines[number].replace("00000200", "00000100")
    path.write_text("".join(lines))
    (folder / "long_lanes16.prog.hex").write_text("00\n")
    capsys.readouterr()
    assert cases.main(["--depth", "512", "--out", str(folder), "--check"]) == 1
    output = capsys.readouterr().out
    assert "differs: %s" % path in output
    assert "unexpected: %s" % (folder / "long_lanes16.prog.hex") in output


def test_rb512_files_name_their_command(programs512):
    assert [program.name for program in programs512] == [
        scenario.__name__ for scenario in cases.SCENARIOS]
    for program in programs512:
        assert program.program_text().startswith(
            "// generated by model/cases.py --depth 512, do not edit\n")
        assert program.expected_text().startswith(
            "// generated by model/cases.py --depth 512, do not edit\n")


# what each run keeps at 512 words

def test_runs_without_a_depth_change_equal_the_16_lane_runs(programs512, programs16):
    for name in ("workload", "tracking", "idle", "lags", "gaps", "coalesce_timeout",
                 "coalesce_meet"):
        program512 = by_name(programs512)[name]
        program16 = by_name(programs16)[name]
        assert program512.program_text().split("\n", 1)[1] == \
            program16.program_text().split("\n", 1)[1], name
        assert program512.expected_text().split("\n", 1)[1] == \
            program16.expected_text().split("\n", 1)[1], name


def test_backpressure_keeps_257_and_drops_15(programs512):
    backpressure = by_name(programs512)["backpressure"]
    assert 1050 <= streams(backpressure)[0] <= 1150
    assert accessed(backpressure, cases.READ, pf.REPORTS)[0] == 257
    assert accessed(backpressure, cases.READ, pf.REPORT_DROPS)[0] == 15
    queue = accessed(backpressure, cases.READ, pf.REPORT_QUEUE)[0]
    assert queue >> 9 == 511
    assert accessed(backpressure, cases.WAIT_REPORTS, 0)[0] == 257

    # the header stall from the start, then a sums stall before the drain
    assert ops(backpressure).index(cases.TREADY) < ops(backpressure).index(cases.STREAM)
    assert ops(backpressure).count(cases.STALL_SUMS) == 1
    words = {(word >> 33) & 0x1FF for word, _ in backpressure.lines
             if word >> 56 == cases.READ and (word >> 42) & 0xF == 0x8 | pf.REPORT_BUFFER}
    assert {0, 1, 510, 511} <= words


def test_registers_cover_the_deep_buffer(programs512):
    registers = by_name(programs512)["registers"]
    statuses = [(word >> 48) & 0x3 for word, _ in registers.lines
                if word >> 56 == cases.WRITE and (word >> 32) & 0x3FFF == pf.REPORT_DEPTH]
    assert statuses == [pf.REJECTED]
    assert set(accessed(registers, cases.READ, pf.REPORT_DEPTH)) == {0x200}
    assert accessed(registers, cases.READ, 0x19) == [0]

    written = {(word >> 33) & 0x1FF for word, _ in registers.lines if word >> 56 == cases.WRITE
               and (word >> 42) & 0xF == 0x8 | pf.REPORT_BUFFER}
    assert {256, 511} <= written and all(word in written for word in cases.UPPER_WORDS)

    # a queue of more than 256 words, then reads of the window while it drains
    assert max(value >> 9 for value in accessed(registers, cases.READ, pf.REPORT_QUEUE)) > 256
    lines = registers.lines
    reads = [number for number, (word, _) in enumerate(lines) if word >> 56 == cases.PRELOAD
             and (word >> 42) & 0xF == 0x8 | pf.REPORT_BUFFER]
    assert len(reads) == cases.DRAIN_READS
    phases = set()
    for number in reads:
        following = [word >> 56 for word, _ in lines[number + 1:]]
        following = following[:following.index(cases.COLLECT)]
        assert following[-5:] == [cases.TREADY, cases.WAIT, cases.UPDATE, cases.WAIT,
                                  cases.TREADY]
        assert following[:-5] in ([], [cases.WAIT])
        word = lines[number + 1][0]
        phases.add(word & 0xFFFFFFFF if word >> 56 == cases.WAIT else 0)
    assert phases == set(range(cases.DRAIN_READS))
    assert len(registers.block.delivered) > 100


def test_resets_meet_waiting_reports(programs512):
    reset_core = by_name(programs512)["reset_core"]
    lines = reset_core.lines
    reset = [number for number, (word, _) in enumerate(lines) if word >> 56 == cases.CORE_RESET][-1]
    assert lines[reset - 2][0] >> 56 == cases.READ
    assert ((lines[reset - 2][0] & 0xFFFFFFFF) >> 9) > 256
    assert [word >> 56 for word, _ in lines[reset + 1:reset + 4]] == [
        cases.TREADY, cases.WAIT, cases.UPDATE]
    assert (lines[reset + 3][0] >> 48) & 0x3 == pf.NOT_READY
    assert accessed(reset_core, cases.READ, pf.REPORT_QUEUE)[-1] == 0
    assert len(reset_core.block.delivered) == 4

    reset_ring = by_name(programs512)["reset_ring"]
    queue = accessed(reset_ring, cases.READ, pf.REPORT_QUEUE)
    assert queue[-3] == queue[-2] and queue[-3] >> 9 > 256
    assert ops(reset_ring).count(cases.RING_RESET) == 3
    assert len(reset_ring.block.delivered) > 128


def test_coalesce_count_splits_the_stall(programs512):
    coalesce = by_name(programs512)["coalesce_count"]
    counts = [value & 0xFF for value in accessed(coalesce, cases.WRITE, pf.IRQ_COALESCE)]
    assert all(value <= pf.COALESCE_LIMIT for value in accessed(coalesce, cases.WRITE,
                                                                pf.IRQ_COALESCE))
    assert 0x80 in counts and 0x82 in counts
    assert accessed(coalesce, cases.READ, pf.REPORT_DROPS)[0] == 7


# what each run keeps at 12 lanes

def test_workload_keeps_its_configuration(programs12, programs16):
    workload12 = by_name(programs12)["workload"]
    workload16 = by_name(programs16)["workload"]
    assert streams(workload12) == streams(workload16) == [204]
    assert workload12.block.dwell_periods == 64
    assert len(workload12.block.delivered) == 36
    for word12, word16 in zip(workload12.lines, workload16.lines):
        if word16[0] >> 56 == cases.WRITE:
            assert word12 == word16

    # the figure spans two whole dwells of all 12 lanes, each after a hand-over
    figure = [word for word, _ in workload12.lines if word >> 56 == cases.FIGURE][0]
    first = (figure >> 32) & 0xFFF
    last = figure & 0xFFFFFFFF
    assert last - first == 2 * 12
    reports = workload12.block.delivered
    assert {report.lane for report in reports[first + 1:last + 1]} == set(range(12))
    assert reports[last].period - reports[first].period == 2 * 64


def test_tracking_keeps_a_quarter_of_the_lanes(programs12):
    tracking = by_name(programs12)["tracking"]
    assert accessed(tracking, cases.WRITE, pf.LANE_MASK) == [0x111]
    assert {report.lane for report in tracking.block.delivered} == {0, 4, 8}
    assert len(tracking.block.delivered) == 9


def test_backpressure_fills_the_buffer_and_drops(programs12, programs16):
    for programs, periods in ((programs12, 780), (programs16, 590)):
        backpressure = by_name(programs)["backpressure"]
        assert streams(backpressure)[0] == periods
        assert accessed(backpressure, cases.READ, pf.REPORT_DROPS)[0] == 15


def test_coalesce_count_is_retimed(programs12):
    coalesce = by_name(programs12)["coalesce_count"]
    reports = coalesce.block.delivered
    assert reports[13].period == 133
    assert streams(coalesce)[:9] == [69, 1, 2, 2, 60, 2, 2, 60, 2]
    bursts = {}
    for report in reports:
        bursts.setdefault((report.run, report.period), []).append(report.lane)
    assert all(len(lanes) == 4 for key, lanes in bursts.items() if len(lanes) != 1)


def test_other_runs_differ_only_in_capability_and_lane_mask(programs12, programs16):
    # and reset_core in the wait ahead of its timed core reset, counted at the grade's cycle
    lane_registers = {pf.CAPABILITY, pf.LANE_MASK}
    for name in ("idle", "registers", "lags", "gaps", "reset_core", "reset_ring",
                 "coalesce_timeout", "coalesce_meet"):
        program12 = by_name(programs12)[name]
        program16 = by_name(programs16)[name]
        assert len(program12.lines) == len(program16.lines)
        for line, ((word12, _), (word16, _)) in enumerate(zip(program12.lines, program16.lines)):
            if word12 != word16 and program16.reasons[line] == cases.GRADE_SHIFT_REASON:
                assert name == "reset_core"
                assert (word12 & 0xFFFFFFFF) - (word16 & 0xFFFFFFFF) == \
                    cases.timed_shift(pf.LANES, pf.REPORT_WORDS) - cases.RING_SHIFT
            elif word12 != word16:
                assert word12 >> 56 in (cases.READ, cases.READ_START), name
                assert (word12 >> 32) & 0x3FFF in lane_registers, name
        assert program12.expected_text().split("\n", 1)[1] == \
            program16.expected_text().split("\n", 1)[1]


# differences

def test_every_difference_has_a_reason(programs12, programs16):
    rows = cases.differences(12, programs16, programs12)
    assert all(reason != cases.UNEXPLAINED for _, _, _, reason in rows)
    assert any(base == ["stream of 590 periods"] and other == ["stream of 780 periods"]
               for runs, base, other, _ in rows if runs == ["backpressure"])
    capability = [runs for runs, base, other, reason in rows
                  if other == ["read capability 0x5046020C"]]
    assert capability and "workload" in capability[0]


def test_a_difference_without_a_reason_fails():
    base = cases.Program("base")
    other = cases.Program("base", 12)
    base.wait(5)
    other.wait(6)
    rows = cases.program_differences(base, other)
    assert rows == [(cases.UNEXPLAINED, ["wait 5 cycles"], ["wait 6 cycles"])]


def test_the_document_holds_the_differences(programs12, programs16):
    table = cases.differences_rst(12, programs16, programs12)
    text = DOC.read_text()
    assert table in text, "python3 model/cases.py --lanes 12 --differences differs from %s" % DOC.name


def test_every_depth_difference_has_a_reason(programs512, programs16):
    rows = cases.differences(16, programs16, programs512, depth=512)
    assert all(reason != cases.UNEXPLAINED for _, _, _, reason in rows)
    assert [runs for runs, _, _, _ in rows if runs[0] == "every file"]
    changed = {run for runs, _, _, _ in rows for run in runs}
    assert changed == {"every file", "registers", "backpressure", "reset_core", "reset_ring",
                       "coalesce_count", "long cases"}


def test_the_document_holds_the_depth_differences(programs512, programs16):
    table = cases.differences_rst(16, programs16, programs512, depth=512)
    text = DOC.read_text()
    assert table in text, "python3 model/cases.py --depth 512 --differences differs from %s" % (
        DOC.name)


# lookahead

def test_lookahead_is_bounded(monkeypatch):
    monkeypatch.setattr(cases, "LOOKAHEAD", 3)
    program = cases.Program("quiet", 12)
    program.code(0xB8, 0x01)
    with pytest.raises(cases.CaseError):
        program.periods_to_reports()
    program.tready(0)
    with pytest.raises(cases.CaseError):
        program.periods_past_drop(cases.DROP_LEAD)
