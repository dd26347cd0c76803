#!/usr/bin/env python3
"""Judges the report stream's timing over the bench runs, and the check itself on a late-report mutant."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import mutate
import port_compare

ROOT = Path(__file__).resolve().parent.parent
MEASURES = ("write_to_header", "header_to_sums", "drain")
MESSAGE_LINES = 10

FIGURES = re.compile(r"STREAM TIMING (\S+) (\w+): (\d+) timed(?:, min (-?\d+), max (-?\d+))?, (-?\d+) specified")
VERDICT = re.compile(r"STREAM TIMING (PASS|FAIL) (\S+)")
MISS = re.compile(r"STREAM MISS (\S+) (\w+): (.+)")
ERROR = re.compile(r"STREAM ERROR (\S+): (.+)")
NOTE = re.compile(r"STREAM NOTE (\S+): further messages are counted only")
STATUS = re.compile(r"simulator exit (\d+) after (\d+) s")


class Figure:
    def __init__(self, timed, low, high, specified):
        self.timed = timed
        self.low = low
        self.high = high
        self.specified = specified

    def text(self):
        if not self.timed:
            return "0"
        return f"{self.timed} ({self.low} to {self.high})"


class Result:
    def __init__(self, name, text):
        self.name = name
        self.figures = {}
        self.verdicts = []
        self.misses = []
        self.errors = []
        self.unparsed = []
        self.duplicates = []
        self.bench = None
        self.exit = None
        self.seconds = None
        for line in text.splitlines():
            if line in ("BENCH PASS", "BENCH FAIL"):
                self.bench = line.split()[1]
            elif match := STATUS.fullmatch(line):
                self.exit, self.seconds = int(match.group(1)), int(match.group(2))
            elif line.startswith("STREAM "):
                self.parse(line)

    def parse(self, line):
        match = FIGURES.fullmatch(line)
        if match and match.group(2) in MEASURES and (match.group(4) is None) == (match.group(3) == "0"):
            if match.group(1) != self.name:
                self.unparsed.append(line)
            elif match.group(2) in self.figures:
                self.duplicates.append(match.group(2))
            else:
                low = None if match.group(4) is None else int(match.group(4))
                high = None if match.group(5) is None else int(match.group(5))
                self.figures[match.group(2)] = Figure(int(match.group(3)), low, high, int(match.group(6)))
            return
        for pattern, found in ((VERDICT, self.verdicts), (MISS, self.misses), (ERROR, self.errors), (NOTE, None)):
            match = pattern.fullmatch(line)
            if not match:
                continue
            if pattern is VERDICT:
                found.append((match.group(1), match.group(2)))
            elif pattern is MISS and match.group(1) == self.name and match.group(2) in MEASURES:
                found.append((match.group(2), match.group(3)))
            elif pattern is ERROR and match.group(1) == self.name:
                found.append(match.group(2))
            elif pattern is NOTE and match.group(1) == self.name:
                pass
            else:
                self.unparsed.append(line)
            return
        self.unparsed.append(line)

    def problems(self, specified):
        problems = []
        if not self.verdicts:
            problems.append("no stream timing verdict")
        elif len(self.verdicts) > 1:
            problems.append(f"{len(self.verdicts)} stream timing verdicts")
        elif self.verdicts[0][1] != self.name:
            problems.append(f"verdict of run {self.verdicts[0][1]}")
        elif self.verdicts[0][0] != "PASS":
            problems.append("stream timing fails")
        for measure, wanted in zip(MEASURES, specified):
            figure = self.figures.get(measure)
            if figure is None:
                problems.append(f"no figures of {measure}")
            elif figure.specified != wanted:
                problems.append(f"{measure} at {figure.specified} cycles in the run, {wanted} specified")
            elif figure.timed and (figure.low != wanted or figure.high != wanted):
                problems.append(f"{measure} from {figure.low} to {figure.high} cycles, {wanted} specified")
        problems += [f"{measure} given twice" for measure in self.duplicates]
        if self.misses:
            problems.append(f"{len(self.misses)} timing misses shown")
        if self.errors:
            problems.append(f"{len(self.errors)} errors")
        problems += [f"unparsed line '{line}'" for line in self.unparsed[:3]]
        if self.bench is None:
            problems.append("the bench gave no verdict")
        elif self.bench != "PASS":
            problems.append("the bench failed")
        if self.exit is None:
            problems.append("no simulator exit status")
        elif self.exit != 0:
            problems.append(f"simulator exit {self.exit}")
        return problems

    def line(self, specified):
        problems = self.problems(specified)
        verdict = "PASS" if not problems else f"FAIL ({', '.join(problems)})"
        figures = ", ".join(f"{measure} {self.figures[measure].text()}" for measure in MEASURES
                            if measure in self.figures)
        seconds = "" if self.seconds is None else f", {self.seconds} s"
        return f"{self.name}: {verdict}{', ' if figures else ''}{figures}{seconds}"


def read_results(folder, names):
    return {name: Result(name, (folder / f"{name}.sim.log").read_text(errors="replace"))
            for name in names if (folder / f"{name}.sim.log").exists()}


def summary(folder, names, specified):
    results = read_results(folder, names)
    passed = 0
    for name in names:
        result = results.get(name)
        if result is None:
            print(f"{name}: FAIL (no log)")
            continue
        print(result.line(specified))
        for measure, text in result.misses[:MESSAGE_LINES]:
            print(f"    {measure}: {text}")
        for text in result.errors[:MESSAGE_LINES]:
            print(f"    error: {text}")
        passed += not result.problems(specified)

    unmeasured = []
    for measure, wanted in zip(MEASURES, specified):
        figures = [result.figures[measure] for result in results.values()
                   if measure in result.figures and result.figures[measure].timed]
        timed = sum(figure.timed for figure in figures)
        if timed:
            low = min(figure.low for figure in figures)
            high = max(figure.high for figure in figures)
            print(f"{measure}: {timed} timed in {len(figures)} runs, min {low}, max {high}, {wanted} specified")
        else:
            print(f"{measure}: timed in no run, {wanted} specified")
            unmeasured.append(measure)

    verdict = "PASS" if names and passed == len(names) and not unmeasured else "FAIL"
    print(f"STREAM TIMING {verdict}: {passed} of {len(names)} runs")
    return 0 if verdict == "PASS" else 1


# the check on a copy of the working RTL and on a copy with port comparison's late-report mutant

def run_copy(folder, runs, make, config):
    command = [*shlex.split(make), "--no-print-directory", "stream-timing", *([f"CONFIG={config}"] if config else []),
               f"STREAM_TIMING_RTL_LIST={folder / 'files.f'}", f"STREAM_TIMING_DIR={folder / 'timing'}",
               f"STREAM_TIMING_ONLY={' '.join(runs)}"]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "make.log").write_text(result.stdout)
    return result.returncode, read_results(folder / "timing", runs)


def mutant_check(scratch, runs, make, config=None, list_path=None):
    start = time.monotonic()
    problems = 0
    for name, changes in (("unmodified", []), (port_compare.MUTANT[0].name, port_compare.MUTANT)):
        folder = scratch / name
        try:
            port_compare.prepare(changes, folder, list_path)
        except (mutate.MutateError, OSError) as error:
            print(f"{name}: FAIL: {error}")
            problems += 1
            continue
        returncode, results = run_copy(folder, runs, make, config)
        for result in results.values():
            verdict = f"stream timing {result.verdicts[0][0]}" if result.verdicts else "no stream timing verdict"
            bench = {"PASS": "bench passes", "FAIL": "bench fails", None: "no bench verdict"}[result.bench]
            print(f"{name} {result.name}: {verdict}, {bench}, {len(result.misses)} misses, {len(result.errors)} errors")
            for measure, text in result.misses[:4]:
                print(f"    {measure}: {text}")
            for text in result.errors[:4]:
                print(f"    error: {text}")
        caught = [result.name for result in results.values()
                  if any(measure == "write_to_header" for measure, _ in result.misses)
                  and result.verdicts == [("FAIL", result.name)]]
        if len(results) != len(runs):
            problem = f"{len(results)} of {len(runs)} run logs, see {folder / 'make.log'}"
        elif any(not result.verdicts for result in results.values()):
            problem = "a run gave no stream timing verdict"
        elif not changes:
            problem = "the unmodified copy fails" if returncode != 0 else None
        elif not caught:
            problem = "no write_to_header miss"
        elif returncode == 0:
            problem = "stream-timing exits 0 on a failed run"
        else:
            problem = None
        outcome = f"write_to_header missed in {len(caught)} of {len(runs)} runs" if changes else "passes"
        print(f"{name}: {'FAIL: ' + problem if problem else outcome}")
        problems += problem is not None
    print(f"mutant check took {time.monotonic() - start:.0f} s")
    print(f"STREAM TIMING MUTANT {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("summary", help="verdict over the run logs")
    command.add_argument("folder", type=Path)
    command.add_argument("names", nargs="*")
    command.add_argument("--figures", type=int, nargs=3, required=True, metavar=("HEADER", "SUMS", "DRAIN"),
                         help="specified cycles: write to header, header to sums, header to header in a drain")

    command = commands.add_parser("mutant", help="the check must pass on a copy and fail on the mutant")
    command.add_argument("--scratch", type=Path, required=True)
    command.add_argument("--runs", nargs="+", required=True)
    command.add_argument("--make", default="make")
    command.add_argument("--config", help="configuration of the make runs")
    command.add_argument("--list", type=Path, help="file list of the configuration's RTL")

    arguments = parser.parse_args()
    try:
        if arguments.command == "summary":
            return summary(arguments.folder, arguments.names, arguments.figures)
        list_path = arguments.list if arguments.list is None or arguments.list.is_absolute() else ROOT / arguments.list
        return mutant_check(arguments.scratch.resolve(), arguments.runs, arguments.make, arguments.config, list_path)
    except OSError as error:
        print(f"stream timing: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
