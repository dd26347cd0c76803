#!/usr/bin/env python3
"""Runs the sample latency check and the directed runs on copies of the RTL that each carry one fault."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class MutantError(Exception):
    pass


class Change:
    def __init__(self, path, old, new):
        self.path = path
        self.old = old
        self.new = new


# one register more between the port register and the copies, taken by the first-sample flag as well
EXTRA_STAGE = [Change(
    "sample_in.sv",
    "    assign forward = {forward_first, forward_valid, port_data};\n",
    "    always_ff @(posedge clk or negedge rst_n)\n"
    "        if (!rst_n) forward <= '0;\n"
    "        else forward <= {forward_first, forward_valid, port_data};\n")]

# a lane window restarts only when its first chip is +1
LANE_RESTART_ON_PLUS = [
    Change("fine_lane.sv", "            restart_early <= load;\n", "            restart_early <= load & chips[0];\n"),
    Change("fine_lane.sv", "            restart_late <= load;\n", "            restart_late <= load & chips[1];\n"),
]

# lane 11 alone restarts its windows only when their first chip is +1, the other lanes as designed
LANE11_RESTART_ON_PLUS = [
    Change("pilotfish.sv", "        fine_lane u_lane (\n", "        fine_lane #(.NUMBER (i)) u_lane (\n"),
    Change("fine_lane.sv", "module fine_lane (\n", "module fine_lane #(\n    parameter int NUMBER = 0\n) (\n"),
    Change("fine_lane.sv", "            restart_early <= load;\n",
           "            restart_early <= load & (NUMBER != 11 || chips[0]);\n"),
    Change("fine_lane.sv", "            restart_late <= load;\n",
           "            restart_late <= load & (NUMBER != 11 || chips[1]);\n"),
]

# a coarse lag restarts only when its first chip is +1
LAG_RESTART_ON_PLUS = [Change(
    "coarse_bank.sv",
    "                    lag_start[lag] <= quad_load;\n",
    "                    lag_start[lag] <= quad_load & quad_chips[lag - 4 * quad];\n")]

# STATUS.REPORTS blind to bit 3 of the queue's word count, so it reads 0 with exactly 8 words waiting
STATUS_REPORTS_BIT3 = [Change(
    "reg_file.sv",
    "    assign status_bits = {report_count != '0,",
    "    assign status_bits = {{report_count[REPORT_AW:4], 1'b0, report_count[2:0]} != '0,")]

# The output bank clears asynchronously, so a beat gate without its reset term changes nothing in
# simulation. The bank of these copies is cleared only at an edge of its own clock, from zeros at
# power-up as the netlist starts in two states, so that only the gate's reset term clears a stalled
# beat. The first copy keeps the reset term and must pass every run.
BEAT_BANK_CLEARED_AT_EDGE = [Change(
    "report_out.sv",
    "    always_ff @(posedge beat_clk or negedge rst_n) begin\n",
    "    initial {m_axis_tdata, m_axis_tvalid, m_axis_tlast} = '0;\n\n"
    "    always @(posedge beat_clk) begin\n")]

BEAT_GATE_WITHOUT_RESET = [Change(
    "report_out.sv",
    "    clock_gate u_beat_gate (\n        .clk         (clk),\n        .rst_n       (rst_n),\n",
    "    clock_gate u_beat_gate (\n        .clk         (clk),\n        .rst_n       (1'b1),\n")] + BEAT_BANK_CLEARED_AT_EDGE

# the bank takes a word only while the receiver is ready, so m_axis_tvalid never rises to a receiver
# that waits for it
READY_ALONE = [Change("report_out.sv", "    assign beat_advance = busy & (~m_axis_tvalid | m_axis_tready);\n",
                      "    assign beat_advance = busy & m_axis_tready;\n")]

# the queues take the updates of the cycle after a disable's clear
QUEUE_UPDATES_AFTER_STOP = [
    Change("scheduler.sv", "    assign cand_pop = running & (state == EXPAND)", "    assign cand_pop = (state == EXPAND)"),
    Change("scheduler.sv", "    assign cand_added = running & cand_push;", "    assign cand_added = cand_push;"),
    Change("scheduler.sv", "    assign hyp_push = running & hyp_write & hyp_grant;", "    assign hyp_push = hyp_write & hyp_grant;"),
    Change("scheduler.sv", "    assign hyp_taken = running & hyp_take;", "    assign hyp_taken = hyp_take;"),
]

# the coarse bank's gate may close on a raised code-phase table read
CODE_READ_OUTSIDE_BUSY = [Change(
    "coarse_bank.sv", "(judge_valid != 4'd0) | code_read | (read_pending", "(judge_valid != 4'd0) | (read_pending")]

# the response word and its candidates are clocked through a core reset
ANSWER_GATES_IN_RESET = [
    Change("reg_file.sv", "        .rst_n       (1'b1),\n        .enable      (respond & rst_n),\n",
           "        .rst_n       (rst_n),\n        .enable      (respond),\n"),
    Change("reg_file.sv", "        .rst_n       (1'b1),\n        .enable      (answer_due),\n",
           "        .rst_n       (rst_n),\n        .enable      (answer_due),\n"),
]

# the held request frame is clocked through a ring reset
HELD_GATE_IN_RESET = [Change(
    "ring_if.sv", "        .rst_n       (1'b1),\n        .enable      (accept & rst_n),\n",
    "        .rst_n       (rst_n),\n        .enable      (accept),\n")]

# the core answers a request left raised by a reset with a not-ready word of its own, and shows itself
# ready at once
ANSWER_AFTER_RESET = [
    Change("reg_file.sv", "        if (execute && !is_table) begin\n",
           "        if (state == IDLE && request_sync && !ring_ack && !armed) begin\n"
           "            respond = 1'b1;\n"
           "            respond_status = 2'b10;\n"
           "        end else if (execute && !is_table) begin\n"),
    Change("reg_file.sv", "        response <= {answer_status, (answer_pick == PICK_SIDE) ? answer_side : answer_main};",
           "        response <= {answer_status, (answer_status == 2'b10) ? 32'd0 : (answer_pick == PICK_SIDE) ? answer_side : answer_main};"),
    Change("reg_file.sv", "            core_ready <= armed;", "            core_ready <= 1'b1;"),
]

# the acknowledge raised at the answer, a cycle before the response word is loaded
ACK_BEFORE_WORD = [
    Change("reg_file.sv", "            if (answer_due && request_sync)\n", "            if (respond)\n"),
    Change("reg_file.sv", " & ~ring_ack & ~answer_due & armed", " & ~ring_ack & armed"),
]


def sources(list_path):
    # entries resolve from the repository root first and from the list's folder second, as make does
    files = []
    for line in list_path.read_text().splitlines():
        entry = line.split("//")[0].split("#")[0].strip()
        if not entry:
            continue
        path = Path(entry)
        if not path.is_absolute():
            path = ROOT / entry if (ROOT / entry).exists() else list_path.parent / entry
        if not path.exists():
            raise MutantError(f"{list_path}: {entry} does not exist")
        files.append(path.resolve())
    if not files:
        raise MutantError(f"{list_path}: no source files")
    if len({path.name for path in files}) != len(files):
        raise MutantError(f"{list_path}: two sources share a file name")
    return files


def prepare(list_path, changes, folder):
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    copies = []
    for path in sources(list_path):
        copy = folder / "rtl" / path.name
        shutil.copyfile(path, copy)
        copies.append(copy)
    for change in changes:
        target = folder / "rtl" / change.path
        if not target.exists():
            raise MutantError(f"{change.path} is not in {list_path}")
        text = target.read_text()
        if text.count(change.old) != 1:
            raise MutantError(f"{change.path}: '{change.old.strip()}' found {text.count(change.old)} times")
        target.write_text(text.replace(change.old, change.new))
    (folder / "files.f").write_text("".join(f"{copy}\n" for copy in copies))


def run_make(target, folder, make, extra=(), config=None):
    command = [make, "--no-print-directory", target, *([f"CONFIG={config}"] if config else []),
               f"CHECK_RTL_LIST={folder / 'files.f'}", f"CHECK_DIR={folder / 'checks'}", *extra]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "make.log").write_text(result.stdout)
    return result.returncode, result.stdout


def latency(list_path, scratch, make, config=None):
    problems = 0
    for name, changes in (("unmodified", []), ("extra_stage", EXTRA_STAGE)):
        folder = scratch / name
        try:
            prepare(list_path, changes, folder)
        except (MutantError, OSError) as error:
            print(f"{name}: FAIL: {error}")
            problems += 1
            continue
        returncode, output = run_make("latency-rtl", folder, make, config=config)
        log = folder / "checks" / "latency_rtl.log"
        text = log.read_text() if log.exists() else output
        lines = text.splitlines()
        verdicts = [line for line in lines if line.startswith(("LATENCY PASS", "LATENCY FAIL"))]
        bench = [line for line in output.splitlines() if line.startswith("workload bench:")]
        for line in bench + [line for line in lines if line.endswith("FAIL")][:6] + verdicts:
            print(f"{name}: {line}")
        if len(verdicts) != 1:
            problem = f"no latency verdict, see {folder / 'make.log'}"
        elif not changes:
            problem = None if returncode == 0 and verdicts[0].startswith("LATENCY PASS") else "the unmodified copy fails"
        elif not verdicts[0].startswith("LATENCY FAIL") or "no accumulator" in verdicts[0]:
            problem = "not caught"
        elif returncode == 0:
            problem = "latency-rtl exits 0 on a failed check"
        else:
            problem = None
        print(f"{name}: {'FAIL: ' + problem if problem else ('fails the check' if changes else 'passes')}")
        problems += problem is not None
    print(f"LATENCY MUTANT {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


DIRECTED_MUTANTS = (
    ("unmodified", [], None, ()),
    ("lane_restart_on_plus", LANE_RESTART_ON_PLUS, "restart_lanes", ()),
    ("lag_restart_on_plus", LAG_RESTART_ON_PLUS, "restart_groups", ()),
    ("lane11_restart_on_plus", LANE11_RESTART_ON_PLUS, "restart_top", ("restart_lanes", "restart_groups")),
    ("status_reports_bit3", STATUS_REPORTS_BIT3, "status_queue", ("restart_lanes", "restart_groups", "restart_top")),
    ("beat_bank_cleared_at_edge", BEAT_BANK_CLEARED_AT_EDGE, None, ()),
    ("beat_gate_without_reset", BEAT_GATE_WITHOUT_RESET, "reset_stall",
     ("restart_lanes", "restart_groups", "status_queue", "late_ready")),
    ("ready_alone", READY_ALONE, "late_ready", ("restart_lanes", "restart_groups")),
    ("queue_updates_after_stop", QUEUE_UPDATES_AFTER_STOP, "disable_queues",
     ("restart_lanes", "restart_groups", "status_queue", "disable_table", "reset_handshake")),
    ("code_read_outside_busy", CODE_READ_OUTSIDE_BUSY, "disable_table",
     ("restart_lanes", "restart_groups", "status_queue", "disable_queues", "reset_handshake")),
    ("answer_gates_in_reset", ANSWER_GATES_IN_RESET, "reset_handshake", ()),
    ("held_gate_in_reset", HELD_GATE_IN_RESET, "reset_handshake", ()),
    ("answer_after_reset", ANSWER_AFTER_RESET, "reset_handshake", ("restart_lanes", "restart_groups", "status_queue")),
    ("ack_before_word", ACK_BEFORE_WORD, "reset_handshake", ()),
)


def directed(list_path, scratch, make, runs, config=None):
    # A mutant is tried only when the run meant to catch it is among the runs. The runs that it spares
    # must pass on it, since they never meet its fault. A copy without a catcher must pass every run,
    # and one with changes is tried beside the mutants that are built on it.
    problems = 0
    tried = [case for case in DIRECTED_MUTANTS if case[2] in runs]
    cases = [case for case in DIRECTED_MUTANTS if case in tried or case[2] is None and (
        not case[1] or any(all(change in other[1] for change in case[1]) for other in tried))]
    for name, changes, catcher, spared in cases:
        folder = scratch / name
        try:
            prepare(list_path, changes, folder)
        except (MutantError, OSError) as error:
            print(f"{name}: FAIL: {error}")
            problems += 1
            continue
        returncode, output = run_make("directed", folder, make, ["-k", "-j4", f"DIRECTED_RUNS={' '.join(runs)}"], config)
        verdicts = {}
        for run in runs:
            # a run that the make rule moved aside failed, on the bench's checks or on an assertion in
            # the RTL, which leaves the bench's own verdict standing
            passed = folder / "checks" / "directed" / f"{run}.sim.log"
            failed = folder / "checks" / "directed" / f"{run}.failed.log"
            log = failed if failed.exists() else passed
            lines = log.read_text(errors="replace").splitlines() if log.exists() else []
            judged = "BENCH PASS" in lines or "BENCH FAIL" in lines
            verdicts[run] = None if not judged else "FAIL" if log == failed else "PASS"
            shown = [line for line in lines if line.startswith(("ERROR ", "ERROR:"))][:3]
            print(f"{name} {run}: run {verdicts[run] or 'gave no verdict'}")
            for line in shown:
                print(f"    {line}")
        if any(verdict is None for verdict in verdicts.values()):
            problem = f"a run gave no verdict, see {folder / 'make.log'}"
        elif catcher is None:
            problem = None if returncode == 0 and all(v == "PASS" for v in verdicts.values()) else f"the {name} copy fails"
        elif verdicts.get(catcher) != "FAIL":
            problem = f"not caught by {catcher}"
        elif returncode == 0:
            problem = "directed exits 0 on a failed run"
        elif any(verdicts.get(run) != "PASS" for run in spared if run in runs):
            problem = f"fails {', '.join(run for run in spared if run in runs and verdicts.get(run) != 'PASS')} as well"
        else:
            problem = None
        caught = [run for run, verdict in verdicts.items() if verdict == "FAIL"]
        passed = [run for run in spared if verdicts.get(run) == "PASS"]
        outcome = f"fails {', '.join(caught)}" if catcher else "passes"
        outcome += f", passes {', '.join(passed)}" if passed else ""
        print(f"{name}: {'FAIL: ' + problem if problem else outcome}")
        problems += problem is not None
    print(f"DIRECTED MUTANTS {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["latency", "directed"])
    parser.add_argument("--list", type=Path, required=True, help="file list of the RTL to copy")
    parser.add_argument("--scratch", type=Path, required=True)
    parser.add_argument("--runs", nargs="*", default=["restart_lanes", "restart_groups"])
    parser.add_argument("--make", default="make")
    parser.add_argument("--config", help="configuration of the make runs")
    arguments = parser.parse_args()

    list_path = arguments.list if arguments.list.is_absolute() else ROOT / arguments.list
    scratch = arguments.scratch.resolve()
    if arguments.check == "latency":
        return latency(list_path, scratch, arguments.make, arguments.config)
    return directed(list_path, scratch, arguments.make, arguments.runs, arguments.config)


if __name__ == "__main__":
    sys.exit(main())
