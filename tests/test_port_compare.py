import json
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import port_compare  # noqa: E402

REFERENCE = ROOT / "tests" / "reference" / "release_1.2"
WRAPPER = ROOT / "tests" / "port_compare_top.sv"
COMMIT = "aba3d11"


def write_design(path, plusargs, period=6.25):
    path.write_text(json.dumps({"clocks": [{"port": "clk", "period_ns": period}], "bench": {"plusargs": plusargs}}))
    return path


def log(name, compare="PASS", bench="PASS", status=0, mismatches=(), lanes=16, reference_lanes=None, capability=None):
    sides = [] if lanes is None else [f"PORT COMPARE LANES {name}: design {lanes}, release 1.2 {reference_lanes or lanes}"]
    value = 0x50460200 | (capability or lanes or 0)
    lines = [*sides, "NOTE start", f"NOTE {name} cycle 120: CAPABILITY {value:08x}, {capability or lanes} lanes",
             *mismatches, f"BENCH {bench}",
             f"PORT COMPARE {name}: 10 clk edges, 2 ring_clk edges, 3 output changes, {len(mismatches)} port mismatches"]
    if compare:
        lines.append(f"PORT COMPARE {compare} {name}")
    if status is not None:
        lines.append(f"simulator exit {status} after 4 s")
    return "\n".join(lines) + "\n"


# renaming

SOURCE = """module top #(parameter int N = 2) (input logic clk, output logic q);
    // leaf in a comment
    leaf #(.N(N)) u_leaf (.clk(clk), .q(q));
    leaf u_other[1:0] (.clk(clk), .q());
    logic [7:0] leaf_count = 8'hb0;
    initial $display("leaf %m");
endmodule

module leaf #(parameter int N = 1) (input logic clk, output logic q);
    assign q = 1'b0;
endmodule
"""


def test_declared_names():
    assert port_compare.declared_names(SOURCE) == ["top", "leaf"]


def test_rename_touches_code_only():
    text = port_compare.rename(SOURCE, {"top", "leaf"}, "reference_")
    assert "module reference_top" in text
    assert "module reference_leaf" in text
    assert "reference_leaf #(.N(N)) u_leaf" in text
    assert "reference_leaf u_other[1:0]" in text
    assert "// leaf in a comment" in text
    assert '"leaf %m"' in text
    assert "leaf_count = 8'hb0" in text


def test_include_is_refused():
    with pytest.raises(port_compare.CompareError):
        port_compare.rename('`include "defs.svh"\n' + SOURCE, {"top"}, "x_")


def test_reference_resolves_inside_its_copy(tmp_path):
    names = port_compare.rename_design(REFERENCE / "rtl" / "files.f", REFERENCE, "reference_", tmp_path / "out",
                                       inside=REFERENCE)
    assert "pilotfish" in names
    for path in (tmp_path / "out").glob("*.sv"):
        text = path.read_text()
        for match in port_compare.code_tokens(text):
            assert match.group() not in names, f"{path.name}: {match.group()} left unrenamed"
    listed = (tmp_path / "out" / "files.f").read_text().split()
    assert len(listed) == len(list((REFERENCE / "rtl").glob("*.sv")))
    assert all(pathlib.Path(entry).parent == tmp_path / "out" for entry in listed)


def test_source_outside_the_reference_is_refused(tmp_path):
    (tmp_path / "files.f").write_text(f"{ROOT / 'rtl' / 'pilotfish.sv'}\n")
    with pytest.raises(port_compare.CompareError, match="outside"):
        port_compare.rename_design(tmp_path / "files.f", REFERENCE, "reference_", tmp_path / "out", inside=REFERENCE)


def test_missing_source_and_options_are_refused(tmp_path):
    (tmp_path / "files.f").write_text("rtl/absent.sv\n")
    with pytest.raises(port_compare.CompareError, match="does not exist"):
        port_compare.list_entries(tmp_path / "files.f", tmp_path)
    (tmp_path / "files.f").write_text("-v cells.v\n")
    with pytest.raises(port_compare.CompareError, match="option"):
        port_compare.list_entries(tmp_path / "files.f", tmp_path)


# the reference copy and the wrapper

def test_reference_copy_is_complete():
    assert "make reference-1.2" in (REFERENCE / "SOURCE").read_text()
    assert COMMIT in (REFERENCE / "SOURCE").read_text()
    for path in port_compare.list_entries(REFERENCE / "rtl" / "files.f", REFERENCE):
        assert path.is_relative_to(REFERENCE)


def test_reference_copy_matches_its_commit():
    probe = subprocess.run(["git", "cat-file", "-e", f"{COMMIT}^{{commit}}"], cwd=ROOT, capture_output=True)
    if probe.returncode != 0:
        pytest.skip("clone without the release commit")
    listed = subprocess.run(["git", "ls-tree", "-r", "--name-only", COMMIT, "rtl"], cwd=ROOT, capture_output=True,
                            text=True, check=True).stdout.split()
    copied = sorted(str(path.relative_to(REFERENCE)) for path in (REFERENCE / "rtl").iterdir())
    assert copied == sorted(listed)
    for name in listed:
        committed = subprocess.run(["git", "show", f"{COMMIT}:{name}"], cwd=ROOT, capture_output=True, check=True).stdout
        assert (REFERENCE / name).read_bytes() == committed, name


def ports(text, module):
    header = re.search(rf"module {module}\b.*?\((.*?)\);", text, re.S).group(1)
    return re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header)


def test_wrapper_compares_every_output():
    wrapper = WRAPPER.read_text()
    reference = ports((REFERENCE / "rtl" / "pilotfish.sv").read_text(), "pilotfish")
    assert ports(wrapper, "pilotfish") == reference
    outputs = [name for direction, _, name in reference if direction == "output"]
    assert "scan_out" in outputs
    # the design's tvalid is compared before the late receiver masks it for the bench
    design_side = re.search(r"assign design_ports = \{(.*?)\};", wrapper, re.S).group(1).replace(" ", "").split(",")
    assert design_side == ["design_tvalid" if name == "m_axis_tvalid" else name for name in outputs]
    assert ".m_axis_tvalid (design_tvalid)," in wrapper
    names = re.search(r"string names \[PORTS\] = '\{(.*?)\};", wrapper, re.S).group(1)
    assert [name.strip().strip('"') for name in names.split(",")] == outputs
    widths = re.search(r"int widths \[PORTS\] = '\{(.*?)\};", wrapper).group(1).split(",")
    width = int(re.search(r"localparam int WIDTH = (\d+);", wrapper).group(1))
    assert sum(int(value) for value in widths) == width


def test_wrapper_shows_both_lane_counts():
    wrapper = WRAPPER.read_text()
    assert "$bits(u_design.lane_mask)" in wrapper and "$bits(u_reference.lane_mask)" in wrapper
    assert re.search(r"reference_pilotfish #\(\s*\.LANES \(LANES\)\s*\)", wrapper)


# runs

def test_runs_come_from_the_design_file(tmp_path):
    design = write_design(tmp_path / "design.json", ["+test=workload", "+test=stalls +seed=2"])
    runs = port_compare.bench_runs(design, ["long_lanes8"])
    assert list(runs) == ["long_lanes8", "workload", "stalls_seed-2"]
    assert runs["stalls_seed-2"] == "+test=stalls +seed=2 +period_ns=6.25"
    assert runs["long_lanes8"] == "+test=long_lanes8 +period_ns=6.25"


def test_long_case_already_listed_is_not_doubled(tmp_path):
    design = write_design(tmp_path / "design.json", ["+test=workload", "+test=long_lanes16"])
    assert list(port_compare.bench_runs(design, ["long_lanes16"])) == ["workload", "long_lanes16"]


def test_configuration_cases_stay_out_of_the_names(tmp_path):
    cases = "+cases=tests/cases/l12/"
    design = write_design(tmp_path / "design.json", [f"+test=workload {cases}", f"+test=idle {cases}"])
    runs = port_compare.bench_runs(design, ["long_lanes12"], ["restart_lanes"], "tests/directed/l12/")
    assert list(runs) == ["long_lanes12", "workload", "idle", "restart_lanes"]
    assert runs["long_lanes12"] == f"+test=long_lanes12 {cases} +period_ns=6.25"
    assert runs["workload"] == f"+test=workload {cases} +period_ns=6.25"
    assert runs["restart_lanes"] == "+test=restart_lanes +cases=tests/directed/l12/ +period_ns=6.25"


def test_mixed_case_folders_stay_in_the_names(tmp_path):
    design = write_design(tmp_path / "design.json", ["+test=workload +cases=a/", "+test=idle"])
    assert list(port_compare.bench_runs(design)) == ["workload_cases-a-", "idle"]


def test_run_lanes():
    assert port_compare.run_lanes("long_lanes8", 16) == 8
    assert port_compare.run_lanes("long_lanes12", 12) == 12
    assert port_compare.run_lanes("workload", 12) == 12


def test_project_runs():
    design = json.loads((ROOT / "design.json").read_text())
    runs = port_compare.bench_runs(ROOT / "design.json")
    assert len(runs) == len(design["bench"]["plusargs"])
    assert all(value.endswith(f"+period_ns={design['clocks'][0]['period_ns']:g}") for value in runs.values())


@pytest.mark.parametrize("plusargs", [[], ["+seed=2"], ["+test=a", "+test=a"], ["test=a"]])
def test_bad_bench_runs_are_refused(tmp_path, plusargs):
    with pytest.raises(port_compare.CompareError):
        port_compare.bench_runs(write_design(tmp_path / "design.json", plusargs))


# verdicts

def test_clean_run_passes():
    result = port_compare.Result("workload", log("workload"))
    assert result.problems() == []
    assert result.line().startswith("workload: PASS, 10 clk edges")
    assert result.seconds == 4


@pytest.mark.parametrize("text, problem", [
    (log("workload", compare="FAIL", status=1, mismatches=["PORT MISMATCH workload sampled at 5.000 ns: irq"]),
     "ports differ"),
    (log("workload", compare=None), "no port comparison verdict"),
    (log("other"), "no port comparison verdict"),
    (log("workload", bench="FAIL"), "the bench failed"),
    (log("workload", status=124), "simulator exit 124"),
    (log("workload", status=None), "no simulator exit status"),
    ("", "the bench gave no verdict"),
])
def test_failed_runs(text, problem):
    assert problem in port_compare.Result("workload", text).problems()


@pytest.mark.parametrize("name", ["reset_core"])
def test_bench_failures_fail_with_matching_ports(name):
    # every run's own check counts, reset_core's too
    result = port_compare.Result(name, log(name, bench="FAIL", status=1))
    assert "the bench failed" in result.problems()
    assert "simulator exit 1" in result.problems()
    assert result.line().startswith(f"{name}: FAIL")


def test_other_bench_failures_stay_failures():
    assert "the bench failed" in port_compare.Result("gaps", log("gaps", bench="FAIL", status=1)).problems()


def test_lane_counts_pass():
    result = port_compare.Result("workload", log("workload", lanes=12), 12)
    assert result.problems() == []
    assert "CAPABILITY 5046020c" in result.line()


@pytest.mark.parametrize("options, problem", [
    ({"lanes": 12, "reference_lanes": 16}, "release 1.2 at 16"),
    ({"lanes": 16}, "design at 16 lanes"),
    ({"lanes": None}, "no lane count of the two sides"),
    ({"lanes": 12, "capability": 16}, "CAPABILITY 50460210"),
])
def test_wrong_lane_counts_fail(options, problem):
    problems = port_compare.Result("workload", log("workload", **options), 12).problems()
    assert any(problem in text for text in problems), problems


def test_lanes_unchecked_without_a_count():
    assert port_compare.Result("workload", log("workload", lanes=None)).problems() == []


def test_summary_takes_a_long_case_at_its_own_count(tmp_path, capsys):
    (tmp_path / "long_lanes8.sim.log").write_text(log("long_lanes8", lanes=8))
    (tmp_path / "workload.sim.log").write_text(log("workload", lanes=16))
    assert port_compare.summary(tmp_path, ["long_lanes8", "workload"], 16) == 0
    (tmp_path / "workload.sim.log").write_text(log("workload", lanes=12))
    assert port_compare.summary(tmp_path, ["long_lanes8", "workload"], 16) == 1
    assert "PORT COMPARE FAIL: 1 of 2 runs" in capsys.readouterr().out


def test_summary_counts_runs(tmp_path, capsys):
    (tmp_path / "workload.sim.log").write_text(log("workload"))
    (tmp_path / "idle.sim.log").write_text(log("idle", compare="FAIL", status=1,
                                               mismatches=["PORT MISMATCH idle sampled at 5.000 ns: irq"]))
    assert port_compare.summary(tmp_path, ["workload"]) == 0
    assert port_compare.summary(tmp_path, ["workload", "idle", "gaps"]) == 1
    out = capsys.readouterr().out
    assert "PORT COMPARE PASS: 1 of 1 runs" in out
    assert "gaps: FAIL (no log)" in out
    assert "    PORT MISMATCH idle" in out
    assert "PORT COMPARE FAIL: 1 of 3 runs" in out
    assert port_compare.summary(tmp_path, []) == 1


# the mutant

def test_mutant_applies_to_the_working_rtl():
    text = (ROOT / "rtl" / "report_out.sv").read_text()
    for change in port_compare.MUTANT:
        text = port_compare.mutate.mutate(text, change)
    assert text.count("first_read_seen") == 4
    assert text.index("logic first_read_seen;") < text.index("&& first_read_seen")


def test_mutant_needs_its_anchor():
    with pytest.raises(port_compare.mutate.MutateError):
        port_compare.mutate.mutate("module report_out; endmodule\n", port_compare.MUTANT[0])


def test_mutant_copy_runs_in_its_configuration(tmp_path, monkeypatch):
    seen = []

    class Finished:
        returncode = 0
        stdout = ""

    monkeypatch.setattr(port_compare.subprocess, "run", lambda command, **options: seen.append(command) or Finished())
    port_compare.run_copy(tmp_path, ["workload"], "make", tmp_path / "build", "pilotfish_l12")
    assert seen[0][:4] == ["make", "--no-print-directory", "port-compare", "CONFIG=pilotfish_l12"]
    assert "PORT_COMPARE_ONLY=workload" in seen[0] and "PORT_COMPARE_LONG=" in seen[0]


# the 512-word derivative, compared in stream mode

def stream_log(name, differences=(), bench="PASS", compare=None, stream=True):
    lines = [f"PORT COMPARE LANES {name}: design 16, release 1.2 16", f"NOTE {name} cycle 120: CAPABILITY 50460210, 16 lanes",
             f"BENCH {bench}"]
    if stream:
        lines.append(f"PORT STREAM {name}: 8 beats paired, design 8 beats and 0 drops, release 1.2 8 beats and 0 drops")
    lines.append(f"PORT COMPARE {name}: 10 clk edges, 2 ring_clk edges, 3 output changes, {len(differences)} port mismatches")
    lines += [f"PORT DIFFERENCE {name}: {difference}, 3 mismatches, first at 1000.000 ns" for difference in differences]
    lines.append(f"PORT COMPARE {compare or ('FAIL' if differences else 'PASS')} {name}")
    lines.append("simulator exit 0 after 4 s")
    return "\n".join(lines) + "\n"


@pytest.mark.parametrize("address, name", [
    (0x000F, "REPORT_QUEUE"), (0x0018, "REPORT_DEPTH"), (0x0013, "REPORT_DROPS"), (0x0019, "REGISTER_0019"),
    (0x3400, "REPORT_BUFFER"), (0x35FF, "REPORT_BUFFER"), (0x3600, "REPORT_BUFFER_HIGH"), (0x37FF, "REPORT_BUFFER_HIGH"),
    (0x2A58, "HYP_TABLE"), (0x2000, "CODE_TABLE"), (0x3800, "TABLE6"),
])
def test_ring_classes(address, name):
    assert port_compare.ring_class(address) == name


def test_differences_are_classified_by_port_and_kind():
    lines = stream_log("registers", ["ring_out 000f", "ring_out 3600", "ring_out 37fe", "status[7]", "irq",
                                     "stream beat_after_drop", "ring_out none"]).splitlines()
    found = port_compare.differences("registers", lines)
    assert found == {("ring_out", "REPORT_QUEUE"): (3, "1000.000"), ("ring_out", "REPORT_BUFFER_HIGH"): (6, "1000.000"),
                     ("status[7]", "value"): (3, "1000.000"), ("irq", "value"): (3, "1000.000"),
                     ("stream", "beat_after_drop"): (3, "1000.000"), ("ring_out", "NONE"): (3, "1000.000")}


@pytest.mark.parametrize("difference", ["stream late", "status[8]", "ring_out 00zz", "m_axis_tvalid"])
def test_unknown_differences_are_refused(difference):
    with pytest.raises(port_compare.CompareError):
        port_compare.differences("workload", stream_log("workload", [difference]).splitlines())


def test_unparsed_difference_line_is_refused():
    with pytest.raises(port_compare.CompareError, match="unparsed"):
        port_compare.differences("workload", ["PORT DIFFERENCE workload: irq, many mismatches"])


LIST = """# run port kind cause
registers     ring_out  REPORT_DEPTH        reads 0x200 in the derivative, unmapped in release 1.2
registers     ring_out  REPORT_BUFFER_HIGH  words 256 to 511 exist in the derivative alone
backpressure  stream    beat_after_drop     release 1.2 drops reports that the derivative keeps
backpressure  status[7] value               the REPORTS bit falls after the longer drain
"""


def test_differences_list_is_read(tmp_path):
    (tmp_path / "list.txt").write_text(LIST)
    expected = port_compare.read_differences(tmp_path / "list.txt")
    assert set(expected) == {"registers", "backpressure"}
    assert expected["backpressure"][("stream", "beat_after_drop")].startswith("release 1.2 drops")
    assert ("status[7]", "value") in expected["backpressure"]


@pytest.mark.parametrize("row, problem", [
    ("registers ring_out REPORT_DEPTH", "cause wanted"),
    ("registers stream late the stream is late", "no difference class"),
    ("registers status[7] REPORT_QUEUE cause", "no difference class"),
    ("registers ring_out report_queue cause", "no difference class"),
    ("registers ring_out REPORT_DEPTH again", "listed twice"),
])
def test_bad_differences_lists_are_refused(tmp_path, row, problem):
    (tmp_path / "list.txt").write_text(LIST + row + "\n")
    with pytest.raises(port_compare.CompareError, match=problem):
        port_compare.read_differences(tmp_path / "list.txt")


def expected_of(text, tmp_path):
    (tmp_path / "list.txt").write_text(text)
    return port_compare.read_differences(tmp_path / "list.txt")


def test_listed_differences_pass(tmp_path):
    expected = expected_of(LIST, tmp_path)
    text = stream_log("registers", ["ring_out 0018", "ring_out 3602", "ring_out 3603"])
    assert port_compare.Result("registers", text, 16, expected["registers"]).problems() == []
    assert port_compare.Result("workload", stream_log("workload"), 16, {}).problems() == []


@pytest.mark.parametrize("text, problem", [
    (stream_log("registers", ["ring_out 0018", "ring_out 3602", "ring_out 000f"]),
     "unlisted difference ring_out REPORT_QUEUE"),
    (stream_log("registers", ["ring_out 0018"]), "listed difference ring_out REPORT_BUFFER_HIGH did not occur"),
    (stream_log("registers", ["ring_out 0018", "ring_out 3602"], stream=False), "not compared in stream mode"),
    (stream_log("registers", [], compare="FAIL"), "ports differ in no class"),
    (stream_log("registers", ["ring_out 0018", "ring_out 3602"], bench="FAIL"), "the bench failed"),
])
def test_differences_other_than_listed_fail(tmp_path, text, problem):
    expected = expected_of(LIST, tmp_path)
    problems = port_compare.Result("registers", text, 16, expected["registers"]).problems()
    assert any(problem in line for line in problems), problems


def test_stream_summary(tmp_path, capsys):
    expected = expected_of(LIST, tmp_path)
    (tmp_path / "registers.sim.log").write_text(stream_log("registers", ["ring_out 0018", "ring_out 3602"]))
    (tmp_path / "workload.sim.log").write_text(stream_log("workload"))
    known = ["workload", "registers", "backpressure"]
    assert port_compare.summary(tmp_path, ["workload", "registers"], 16, expected, known) == 0
    out = capsys.readouterr().out
    assert "    ring_out REPORT_DEPTH: 3 mismatches from 1000.000 ns, listed" in out
    assert "PORT COMPARE PASS: 2 of 2 runs" in out

    (tmp_path / "workload.sim.log").write_text(stream_log("workload", ["status[7]"]))
    assert port_compare.summary(tmp_path, ["workload", "registers"], 16, expected, known) == 1
    assert "    status[7] value: 3 mismatches from 1000.000 ns, NOT LISTED" in capsys.readouterr().out


def test_list_naming_no_run_fails(tmp_path, capsys):
    expected = expected_of(LIST, tmp_path)
    (tmp_path / "registers.sim.log").write_text(stream_log("registers", ["ring_out 0018", "ring_out 3602"]))
    assert port_compare.summary(tmp_path, ["registers"], 16, expected, ["registers", "workload"]) == 1
    assert "names backpressure, which is no run" in capsys.readouterr().out


def test_derivative_runs(tmp_path):
    cases = "+cases=tests/cases/rb512/"
    design = write_design(tmp_path / "design.json", [f"+test=workload {cases}", f"+test=registers {cases}"])
    runs = port_compare.bench_runs(design, ["long_lanes16"], ["restart_lanes"], "tests/directed/", "tests/cases/")
    assert list(runs) == ["long_lanes16", "workload", "registers", "restart_lanes"]
    assert runs["long_lanes16"] == "+test=long_lanes16 +cases=tests/cases/ +period_ns=6.25"
    assert runs["registers"] == f"+test=registers {cases} +period_ns=6.25"
    runs = port_compare.bench_runs(design, ["long_lanes16"], [], long_cases="tests/cases/", cases="tests/cases/")
    assert list(runs) == ["long_lanes16", "workload", "registers"]
    assert runs["workload"] == "+test=workload +cases=tests/cases/ +period_ns=6.25"


def test_mutant_copy_takes_the_configuration_list(tmp_path):
    port_compare.prepare(port_compare.MUTANT, tmp_path / "copy", ROOT / "rtl" / "files.f")
    listed = [pathlib.Path(entry) for entry in (tmp_path / "copy" / "files.f").read_text().split()]
    assert tmp_path / "copy" / "rtl" / "sram_256x64.sv" in listed
    assert "first_read_seen" in (tmp_path / "copy" / "rtl" / "report_out.sv").read_text()


def test_stream_mutant_is_caught_by_an_unlisted_difference(tmp_path, monkeypatch, capsys):
    # the unmodified copy differs from release 1.2 as listed, so only a difference off the list catches
    expected = expected_of(LIST, tmp_path)
    listed = ["ring_out 0018", "ring_out 3602"]
    texts = {"unmodified": stream_log("registers", listed), "first_report_late": stream_log("registers", listed + ["status[7]"])}
    monkeypatch.setattr(port_compare, "prepare", lambda changes, folder, list_path=None: None)
    monkeypatch.setattr(port_compare, "run_copy", lambda folder, runs, *rest: (1 if folder.name != "unmodified" else 0,
                                                                               {"registers": texts[folder.name]}))
    assert port_compare.mutant_check(tmp_path, ["registers"], "make", tmp_path, "pilotfish_rb512", 16, None, expected) == 0
    assert "first_report_late registers: unlisted difference status[7] value" in capsys.readouterr().out
    texts["first_report_late"] = stream_log("registers", listed)
    assert port_compare.mutant_check(tmp_path, ["registers"], "make", tmp_path, "pilotfish_rb512", 16, None, expected) == 1
    assert "first_report_late: FAIL: not caught" in capsys.readouterr().out


# the late receiver

def receiver_log(name, figures="98 beats, 49 headers, 15 after one cycle, 15 back to back, 16 sums kept, longest wait 1388"):
    lines = [f"PORT COMPARE LANES {name}: design 16, release 1.2 16", f"NOTE {name} cycle 9: CAPABILITY 50460210, 16 lanes",
             "BENCH PASS", f"PORT RECEIVER {name}: late, {figures}" if figures else None,
             f"PORT COMPARE {name}: 10 clk edges, 2 ring_clk edges, 3 output changes, 0 port mismatches",
             f"PORT COMPARE PASS {name}", "simulator exit 0 after 26 s"]
    return "\n".join(line for line in lines if line) + "\n"


def test_late_receiver_goes_to_late_ready_alone(tmp_path):
    design = write_design(tmp_path / "design.json", ["+test=workload"], 5.555)
    runs = port_compare.bench_runs(design, [], ["reset_stall", "late_ready"])
    assert runs["late_ready"] == "+test=late_ready +cases=tests/directed/ +late_ready +period_ns=5.555"
    assert runs["reset_stall"] == "+test=reset_stall +cases=tests/directed/ +period_ns=5.555"
    assert "+late_ready" not in runs["workload"]


def test_late_receiver_figures_pass():
    result = port_compare.Result("late_ready", receiver_log("late_ready"), 16)
    assert result.problems() == []
    assert "late receiver 98 beats, 49 headers, 15 after one cycle, 15 back to back" in result.line()


@pytest.mark.parametrize("figures, problem", [
    (None, "no figures of the late receiver"),
    ("0 beats, 0 headers, 0 after one cycle, 0 back to back, 0 sums kept, longest wait 0", "took 0 beats and 0 headers"),
    ("98 beats, 49 headers, 0 after one cycle, 15 back to back, 16 sums kept, longest wait 9",
     "no header taken in the cycle after tvalid rose"),
    ("98 beats, 49 headers, 15 after one cycle, 0 back to back, 16 sums kept, longest wait 9",
     "no header waited behind the sums before it"),
    ("98 beats, 49 headers, 15 after one cycle, 15 back to back, 16 sums kept", "no figures of the late receiver"),
])
def test_late_receiver_that_did_not_act_fails(figures, problem):
    problems = port_compare.Result("late_ready", receiver_log("late_ready", figures), 16).problems()
    assert any(problem in found for found in problems), problems


def test_late_receiver_in_another_run_fails():
    problems = port_compare.Result("reset_stall", receiver_log("reset_stall"), 16).problems()
    assert problems == ["a late receiver in a run without it"]
    assert port_compare.Result("reset_stall", receiver_log("reset_stall", None), 16).problems() == []


def test_wrapper_gives_both_sides_one_tready():
    wrapper = WRAPPER.read_text()
    assert wrapper.count(".m_axis_tready (tready),") == 2
    assert "assign tready = late ? m_axis_tready & receiver_ready : m_axis_tready;" in wrapper
    assert 'late = $test$plusargs("late_ready");' in wrapper
