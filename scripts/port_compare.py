#!/usr/bin/env python3
"""Builds and judges the port comparison of the working RTL against the release 1.2 reference."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import mutate

ROOT = Path(__file__).resolve().parent.parent

TOKEN = re.compile(r"""//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\S+|\d*'[sS]?[bodhBODH]\s*[0-9a-fA-FxXzZ_?]+|"""
                   r"""[`$]?[A-Za-z_][A-Za-z0-9_$]*""", re.S)
DECLARATION = re.compile(r"\b(?:module|macromodule|interface|program|package)\s+(?:static\s+|automatic\s+)?([A-Za-z_][A-Za-z0-9_$]*)")
MESSAGE_LINES = 12


class CompareError(Exception):
    pass


# file lists and renaming

def list_entries(list_path, base):
    """Source files of a list, resolved against base first and the list's own folder second."""
    files = []
    for line in Path(list_path).read_text().splitlines():
        entry = line.split("//")[0].split("#")[0].strip()
        if not entry:
            continue
        if entry.startswith(("-", "+")):
            raise CompareError(f"{list_path}: option '{entry}' in a file list is not supported")
        path = Path(entry)
        if not path.is_absolute():
            beside = Path(list_path).parent / entry
            path = base / entry if (base / entry).exists() or not beside.exists() else beside
        if not path.exists():
            raise CompareError(f"{list_path}: {entry} does not exist")
        files.append(path.resolve())
    if not files:
        raise CompareError(f"{list_path}: no source files")
    return files


def code_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0] not in '/"\\`$\'' and not token[0].isdigit():
            yield match


def declared_names(text):
    code = " ".join(match.group() for match in code_tokens(text))
    return DECLARATION.findall(code)


def rename(text, names, prefix):
    """Prefixes every identifier in names, leaving comments, strings and macros alone."""
    if re.search(r"^\s*`include\b", text, re.M):
        raise CompareError("an included file would escape the renaming")
    pieces = []
    last = 0
    for match in code_tokens(text):
        if match.group() in names:
            pieces.append(text[last:match.start()])
            pieces.append(prefix + match.group())
            last = match.end()
    pieces.append(text[last:])
    return "".join(pieces)


def rename_design(list_path, base, prefix, out, inside=None, top="pilotfish"):
    files = list_entries(list_path, base)
    if inside is not None:
        inside = inside.resolve()
        for path in files:
            if not path.is_relative_to(inside):
                raise CompareError(f"{path} lies outside {inside}")
    if len({path.name for path in files}) != len(files):
        raise CompareError(f"{list_path}: two sources share a file name")
    texts = {path: path.read_text() for path in files}
    names = set()
    for text in texts.values():
        names.update(declared_names(text))
    if top not in names:
        raise CompareError(f"{list_path}: no module {top}")

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for path, text in texts.items():
        (out / path.name).write_text(rename(text, names, prefix))
    (out / "files.f").write_text("".join(f"{out / path.name}\n" for path in files))
    return sorted(names)


# runs of the bench

DIRECTED_CASES = "tests/directed/"
LONG_LANES = re.compile(r"long_lanes(\d+)")


def shared_cases(entries):
    """The +cases= word that every bench run carries, or None."""
    found = {tuple(word for word in entry.split() if word.startswith("+cases=")) for entry in entries}
    if len(found) == 1:
        words = found.pop()
        if len(words) == 1:
            return words[0]
    return None


def bench_runs(design_path, long_runs=(), directed=(), directed_cases=DIRECTED_CASES):
    """Run names with their plusargs, the first clock's period added last as the sign-off bench does."""
    design = json.loads(Path(design_path).read_text())
    try:
        entries = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (KeyError, IndexError, TypeError) as error:
        raise CompareError(f"{design_path}: no bench plusargs or clock period ({error})")
    if not entries:
        raise CompareError(f"{design_path}: no bench runs")
    # A case folder that every bench run names is the configuration's: the long cases read from it
    # too, and it stays out of the run names.
    cases = shared_cases(entries)
    suffix = f" {cases}" if cases else ""
    # long cases first, so that they start first in a parallel make
    entries = [f"+test={name}{suffix}" for name in long_runs if f"+test={name}{suffix}" not in entries] + list(entries)
    directed_entries = {f"+test={name} +cases={directed_cases}": name for name in directed}
    entries += list(directed_entries)
    runs = {}
    for entry in entries:
        words = entry.split()
        tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if len(tests) != 1 or not all(word.startswith("+") for word in words):
            raise CompareError(f"bench run '{entry}' has no single +test=NAME")
        others = [re.sub(r"[^A-Za-z0-9_.-]", "-", word[1:]) for word in words
                  if not word.startswith("+test=") and word != cases]
        name = directed_entries.get(entry) or "_".join([tests[0]] + others)
        if name in runs:
            raise CompareError(f"two bench runs named {name}")
        runs[name] = " ".join(words + [f"+period_ns={period:g}"])
    return runs


def run_lanes(name, lanes):
    """Lane count that a run must show: a long case's own, else the configuration's."""
    match = LONG_LANES.fullmatch(name)
    return int(match.group(1)) if match else lanes


# verdicts

class Result:
    def __init__(self, name, text, lanes=None):
        lines = text.splitlines()
        self.name = name
        self.lanes = lanes
        sides = [re.fullmatch(rf"PORT COMPARE LANES {re.escape(name)}: design (\d+), release 1\.2 (\d+)", line)
                 for line in lines]
        self.sides = [(int(match.group(1)), int(match.group(2))) for match in sides if match]
        capability = [re.search(r": CAPABILITY ([0-9a-fA-F]{8}), (\d+) lanes$", line) for line in lines
                      if line.startswith("NOTE ")]
        self.capability = [(int(match.group(1), 16), int(match.group(2))) for match in capability if match]
        self.mismatches = [line for line in lines if line.startswith("PORT MISMATCH")]
        verdicts = [line.split() for line in lines if re.match(r"PORT COMPARE (PASS|FAIL) ", line)]
        counts = [line for line in lines if line.startswith(f"PORT COMPARE {name}: ")]
        bench = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        status = [line.split() for line in lines if re.match(r"simulator exit \d+ after \d+ s$", line)]
        self.compare = verdicts[0][2] if len(verdicts) == 1 and verdicts[0][3:] == [name] else None
        self.counts = counts[-1].split(": ", 1)[1] if counts else ""
        self.bench = bench[-1].split()[1] if bench else None
        self.exit = int(status[-1][2]) if status else None
        self.seconds = int(status[-1][4]) if status else None

    def problems(self):
        problems = []
        if self.compare is None:
            problems.append("no port comparison verdict")
        elif self.compare != "PASS":
            problems.append("ports differ")
        if self.bench is None:
            problems.append("the bench gave no verdict")
        elif self.bench != "PASS":
            problems.append("the bench failed")
        if self.exit is None:
            problems.append("no simulator exit status")
        elif self.exit != 0:
            problems.append(f"simulator exit {self.exit}")
        if self.lanes is not None:
            problems += self.lane_problems()
        return problems

    def lane_problems(self):
        # Both sides elaborate at the lane count, and the bench reads it back through the ring, whose
        # output is compared, so the reference answered the same CAPABILITY.
        problems = []
        if len(self.sides) != 1:
            problems.append("no lane count of the two sides")
        elif self.sides[0] != (self.lanes, self.lanes):
            problems.append(f"design at {self.sides[0][0]} lanes and release 1.2 at {self.sides[0][1]}, "
                            f"{self.lanes} wanted")
        if not self.capability:
            problems.append("no CAPABILITY read")
        elif any(value & 0xFF != self.lanes or count != self.lanes for value, count in self.capability):
            problems.append(f"CAPABILITY {self.capability[0][0]:08x}, {self.lanes} lanes wanted")
        return problems

    def line(self):
        problems = self.problems()
        verdict = "PASS" if not problems else f"FAIL ({', '.join(problems)})"
        seconds = "" if self.seconds is None else f", {self.seconds} s"
        lanes = ""
        if self.lanes is not None and self.capability:
            lanes = f", CAPABILITY {self.capability[0][0]:08x}"
        return f"{self.name}: {verdict}{lanes}{', ' if self.counts else ''}{self.counts}{seconds}"


def summary(folder, names, lanes=None):
    passed = 0
    for name in names:
        log = folder / f"{name}.sim.log"
        if not log.exists():
            print(f"{name}: FAIL (no log)")
            continue
        result = Result(name, log.read_text(errors="replace"), None if lanes is None else run_lanes(name, lanes))
        print(result.line())
        for line in result.mismatches[:MESSAGE_LINES]:
            print(f"    {line}")
        passed += not result.problems()
    verdict = "PASS" if names and passed == len(names) else "FAIL"
    print(f"PORT COMPARE {verdict}: {passed} of {len(names)} runs")
    return 0 if verdict == "PASS" else 1


# the mutant: the first buffer read after each core reset waits one cycle, so the first report
# after a reset leaves one cycle late
HOLD = mutate.Mutant(
    "first_report_late", None, "report_out.sv",
    "    assign granted = buffer_read & buffer_grant;\n",
    "    logic first_read_seen;\n"
    "    always_ff @(posedge out_clk or negedge rst_n)\n"
    "        if (!rst_n) first_read_seen <= 1'b0;\n"
    "        else if (count != 9'd0) first_read_seen <= 1'b1;\n\n"
    "    assign granted = buffer_read & buffer_grant;\n")
HOLD_READ = mutate.Mutant(
    "first_report_late", None, "report_out.sv",
    "end else if (!buffer_read && count != 9'd0 && held < 3'd2) begin",
    "end else if (!buffer_read && count != 9'd0 && held < 3'd2 && first_read_seen) begin")
MUTANT = [HOLD, HOLD_READ]


def prepare(changes, folder):
    """A copy of the working RTL with its file list, with the changes applied in order."""
    mutate.prepare(None, folder)
    for change in changes:
        target = folder / "rtl" / change.path
        target.write_text(mutate.mutate(target.read_text(), change))


def run_copy(folder, runs, make, build, config=None):
    command = [make, "--no-print-directory", "port-compare", *([f"CONFIG={config}"] if config else []), f"BUILD={build}",
               f"PORT_COMPARE_RTL_LIST={folder / 'files.f'}", f"PORT_COMPARE_DIR={folder / 'compare'}",
               "PORT_COMPARE_LONG=", f"PORT_COMPARE_ONLY={' '.join(runs)}"]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "make.log").write_text(result.stdout)
    logs = {name: folder / "compare" / f"{name}.sim.log" for name in runs}
    return result.returncode, {name: path.read_text(errors="replace") for name, path in logs.items() if path.exists()}


def mutant_check(scratch, runs, make, build, config=None, lanes=None):
    problems = 0
    for name, changes in (("unmodified", []), ("first_report_late", MUTANT)):
        folder = scratch / name
        try:
            prepare(changes, folder)
        except (mutate.MutateError, OSError) as error:
            print(f"{name}: FAIL: {error}")
            problems += 1
            continue
        returncode, logs = run_copy(folder, runs, make, build, config)
        results = [Result(run, text, None if lanes is None else run_lanes(run, lanes)) for run, text in logs.items()]
        for result in results:
            bench = {"PASS": "bench passes", "FAIL": "bench fails", None: "no bench verdict"}[result.bench]
            compare = {"PASS": "ports equal", "FAIL": "ports differ", None: "no comparison verdict"}[result.compare]
            print(f"{name} {result.name}: {compare}, {bench}")
            for line in result.mismatches[:4]:
                print(f"    {line}")
        caught = [result.name for result in results if result.compare == "FAIL"]
        if len(results) != len(runs):
            problem = f"{len(results)} of {len(runs)} run logs, see {folder / 'make.log'}"
        elif any(result.compare is None for result in results):
            problem = "a run gave no comparison verdict"
        elif not changes:
            problem = "the unmodified copy fails" if returncode != 0 or any(result.problems() for result in results) else None
        elif not caught:
            problem = "not caught"
        elif returncode == 0:
            problem = "port-compare exits 0 on a failed run"
        else:
            problem = None
        outcome = f"fails the comparison in {len(caught)} of {len(runs)} runs" if changes else "passes"
        print(f"{name}: {'FAIL: ' + problem if problem else outcome}")
        problems += problem is not None
    print(f"PORT COMPARE MUTANT {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rename", help="prefix every module of a file list into a folder")
    command.add_argument("list", type=Path)
    command.add_argument("--prefix", required=True)
    command.add_argument("--out", type=Path, required=True)
    command.add_argument("--base", type=Path, default=Path.cwd(), help="folder that list entries are relative to")
    command.add_argument("--inside", type=Path, help="refuse sources outside this folder")

    command = commands.add_parser("runs", help="run names, one a line")
    command.add_argument("design", type=Path)
    command.add_argument("long", nargs="*", help="long cases to add")
    command.add_argument("--directed", nargs="*", default=[], help="directed cases to add")
    command.add_argument("--directed-cases", default=DIRECTED_CASES, help="folder of the directed cases")
    command.add_argument("--only", nargs="*", help="keep these runs alone")

    command = commands.add_parser("plusargs", help="plusargs of one run")
    command.add_argument("design", type=Path)
    command.add_argument("name")
    command.add_argument("--long", nargs="*", default=[], help="long cases beside the bench runs")
    command.add_argument("--directed", nargs="*", default=[], help="directed cases beside the bench runs")
    command.add_argument("--directed-cases", default=DIRECTED_CASES, help="folder of the directed cases")

    command = commands.add_parser("summary", help="verdict over the run logs")
    command.add_argument("folder", type=Path)
    command.add_argument("names", nargs="*")
    command.add_argument("--lanes", type=int, help="lane count that every run but a long case must show")

    command = commands.add_parser("mutant", help="the comparison must pass on a copy and fail on the mutant")
    command.add_argument("--scratch", type=Path, required=True)
    command.add_argument("--build", type=Path, required=True)
    command.add_argument("--runs", nargs="+", required=True)
    command.add_argument("--make", default="make")
    command.add_argument("--config", help="configuration of the make runs")
    command.add_argument("--lanes", type=int, help="lane count that every run must show")

    arguments = parser.parse_args()
    try:
        if arguments.command == "rename":
            names = rename_design(arguments.list, arguments.base, arguments.prefix, arguments.out, arguments.inside)
            print(f"{len(names)} modules renamed with prefix {arguments.prefix}")
        elif arguments.command == "runs":
            runs = list(bench_runs(arguments.design, arguments.long, arguments.directed, arguments.directed_cases))
            if arguments.only:
                missing = [name for name in arguments.only if name not in runs]
                if missing:
                    raise CompareError(f"no bench run named {', '.join(missing)}")
                runs = arguments.only
            print("\n".join(runs))
        elif arguments.command == "plusargs":
            runs = bench_runs(arguments.design, arguments.long, arguments.directed, arguments.directed_cases)
            if arguments.name not in runs:
                raise CompareError(f"no bench run named {arguments.name}")
            print(runs[arguments.name])
        elif arguments.command == "summary":
            return summary(arguments.folder, arguments.names, arguments.lanes)
        elif arguments.command == "mutant":
            scratch = arguments.scratch.resolve()
            return mutant_check(scratch, arguments.runs, arguments.make, arguments.build.resolve(), arguments.config,
                                arguments.lanes)
    except (CompareError, OSError) as error:
        print(f"port compare: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
