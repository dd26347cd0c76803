#!/usr/bin/env python3
"""Runs the idle clocking check on copies of the RTL that carry one power-only mutant each."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
TOP = "idle_clock_tb.bench.dut."

GATE_PIN = ".GATE (enable | ~rst_n),"
GATE_CELL = "    sg13g2_slgcp_1 u_cell ("
APPLIED = "MUTANT APPLIED"


class Mutant:
    def __init__(self, name, draw, path, old, new, instance=None):
        self.name = name
        self.draw = draw
        self.path = path
        self.old = old
        self.new = new
        self.instance = instance


# Each change is the one listed for the survivor in the sign-off draw (draw number, file and line).
# clock_gate has many instances and the draw changes one of them, so the copy compares its own
# instance path with the drawn one and inverts the reset term only there.
MUTANTS = [
    Mutant("gate_reset_lane", 2, "clock_gate.sv", GATE_PIN,
           ".GATE (enable | (mutated ? rst_n : ~rst_n)),",
           instance="gen_lane[9].u_lane.u_lane_gate"),
    Mutant("gate_reset_copy", 106, "clock_gate.sv", GATE_PIN,
           ".GATE (enable | (mutated ? rst_n : ~rst_n)),",
           instance="u_sample_in.gen_lane_copy[4].u_copy_gate"),
    Mutant("stage_enable", 103, "period_proc.sv",
           "if (at[12] && (dec_accumulate | dec_taken)) begin",
           "if (at[12] && 1'b1) begin"),
]


class MutateError(Exception):
    pass


def mutate(text, mutant):
    if text.count(mutant.old) != 1:
        raise MutateError(f"{mutant.path}: '{mutant.old}' found {text.count(mutant.old)} times")
    text = text.replace(mutant.old, mutant.new)
    if mutant.instance is None:
        return text
    if text.count(GATE_CELL) != 1:
        raise MutateError(f"{mutant.path}: no single gate cell")
    pick = (f"    logic mutated;\n"
            f"    initial mutated = $sformatf(\"%m\") == \"{TOP}{mutant.instance}\";\n"
            f"    initial if (mutated) $display(\"{APPLIED} %m\");\n\n")
    return text.replace(GATE_CELL, pick + GATE_CELL)


def file_list(source, scratch):
    lines = []
    for line in source.read_text().splitlines():
        entry = line.split("//")[0].split("#")[0].strip()
        if entry:
            path = (ROOT / entry).resolve()
            if path.is_relative_to(RTL):
                entry = str(scratch / "rtl" / path.relative_to(RTL))
        lines.append(entry)
    return "\n".join(lines) + "\n"


def prepare(mutant, folder, list_path):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(RTL, folder / "rtl")
    if mutant is not None:
        target = folder / "rtl" / mutant.path
        target.write_text(mutate(target.read_text(), mutant))
    (folder / "files.f").write_text(file_list(list_path, folder))


def run_check(folder, make, config=None):
    command = [make, "--no-print-directory", "idle-clock", *([f"CONFIG={config}"] if config else []),
               f"RTL_LIST={folder / 'files.f'}", f"CHECK_DIR={folder / 'checks'}"]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "make.log").write_text(result.stdout)
    logs = {path.name: path.read_text(errors="replace") for path in sorted((folder / "checks").glob("idle_clock_*.sim.log"))}
    return result.returncode, logs


def judge(mutant, returncode, logs, runs):
    """Returns a problem, or None when the outcome is the one required."""
    if len(logs) != runs:
        return f"{len(logs)} of {runs} run logs"
    for name, text in logs.items():
        lines = text.splitlines()
        if "BENCH PASS" not in lines:
            return f"{name}: the bench did not pass"
        if not any(line in ("IDLE CLOCK PASS", "IDLE CLOCK FAIL") for line in lines):
            return f"{name}: no verdict"
    failed = [name for name, text in logs.items() if "IDLE CLOCK FAIL" in text.splitlines()]
    if mutant is None:
        if returncode != 0 or failed:
            return "the unmodified RTL fails"
        return None
    if mutant.instance is not None and not any(f"{APPLIED} {TOP}{mutant.instance}" in text for text in logs.values()):
        return "the mutant was applied nowhere"
    if returncode == 0 or not failed:
        return "not caught"
    return None


def summary(logs):
    lines = []
    for text in logs.values():
        lines += [line for line in text.splitlines() if "idle cycles watched" in line]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scratch", type=Path, required=True, help="folder for the copies")
    parser.add_argument("--make", default="make")
    parser.add_argument("--runs", type=int, default=2, help="runs of the check")
    parser.add_argument("--config", help="configuration of the make runs")
    parser.add_argument("--list", type=Path, default=RTL / "files.f", help="the configuration's RTL file list")
    arguments = parser.parse_args()
    list_path = arguments.list if arguments.list.is_absolute() else ROOT / arguments.list
    scratch = arguments.scratch if arguments.scratch.is_absolute() else ROOT / arguments.scratch

    problems = 0
    for mutant in [None] + MUTANTS:
        name = "unmodified" if mutant is None else mutant.name
        folder = scratch / name
        try:
            prepare(mutant, folder, list_path)
        except (MutateError, OSError) as error:
            print(f"{name}: FAIL: {error}")
            problems += 1
            continue
        returncode, logs = run_check(folder, arguments.make, arguments.config)
        problem = judge(mutant, returncode, logs, arguments.runs)
        where = "" if mutant is None else f" (draw {mutant.draw}, {mutant.path})"
        outcome = "passes" if mutant is None else "fails the check"
        print(f"{name}{where}: {'FAIL: ' + problem if problem else outcome}")
        for line in summary(logs):
            print(f"    {line}")
        problems += problem is not None

    caught = len(MUTANTS) + 1 - problems
    verdict = "FAIL" if problems else "PASS"
    print(f"IDLE CLOCK MUTANTS {verdict}: {caught} of {len(MUTANTS) + 1} as required")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
