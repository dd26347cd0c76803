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

# Directed runs whose receiver is the wrapper's own, which raises tready only after it has seen tvalid.
# Such a run must show that receiver at work: headers taken in the cycle after tvalid rose, and headers
# that waited behind the sums of the report before.
LATE_READY_RUNS = {"late_ready"}
RECEIVER = re.compile(r"PORT RECEIVER (\S+): late, (\d+) beats, (\d+) headers, (\d+) after one cycle, (\d+) back to back, "
                      r"(\d+) sums kept, longest wait (\d+)")


def shared_cases(entries):
    """The +cases= word that every bench run carries, or None."""
    found = {tuple(word for word in entry.split() if word.startswith("+cases=")) for entry in entries}
    if len(found) == 1:
        words = found.pop()
        if len(words) == 1:
            return words[0]
    return None


def with_cases(entry, cases):
    words = [word for word in entry.split() if not word.startswith("+cases=")]
    return " ".join(words + [f"+cases={cases}"])


def bench_runs(design_path, long_runs=(), directed=(), directed_cases=DIRECTED_CASES, long_cases=None, cases=None):
    """Run names with their plusargs, the first clock's period added last as the sign-off bench does.
    cases replaces the case folder of the bench runs, and long_cases gives the long cases their own."""
    design = json.loads(Path(design_path).read_text())
    try:
        entries = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (KeyError, IndexError, TypeError) as error:
        raise CompareError(f"{design_path}: no bench plusargs or clock period ({error})")
    if not entries:
        raise CompareError(f"{design_path}: no bench runs")
    if cases:
        entries = [with_cases(entry, cases) for entry in entries]
    # A case folder that every bench run names is the configuration's: the long cases read from it
    # too, unless they have their own, and it stays out of the run names.
    cases = shared_cases(entries)
    suffix = f" {cases}" if cases else ""
    named = {}
    if long_cases:
        named = {f"+test={name} +cases={long_cases}": name for name in long_runs}
        long_entries = [entry for entry in named if entry not in entries]
    else:
        long_entries = [f"+test={name}{suffix}" for name in long_runs if f"+test={name}{suffix}" not in entries]
    # long cases first, so that they start first in a parallel make
    entries = long_entries + list(entries)
    directed_entries = {f"+test={name} +cases={directed_cases}{' +late_ready' if name in LATE_READY_RUNS else ''}": name
                        for name in directed}
    entries += list(directed_entries)
    named.update(directed_entries)
    runs = {}
    for entry in entries:
        words = entry.split()
        tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if len(tests) != 1 or not all(word.startswith("+") for word in words):
            raise CompareError(f"bench run '{entry}' has no single +test=NAME")
        others = [re.sub(r"[^A-Za-z0-9_.-]", "-", word[1:]) for word in words
                  if not word.startswith("+test=") and word != cases]
        name = named.get(entry) or "_".join([tests[0]] + others)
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
    def __init__(self, name, text, lanes=None, expected=None):
        lines = text.splitlines()
        self.name = name
        self.lanes = lanes
        self.expected = expected
        self.stream = [line for line in lines if line.startswith(f"PORT STREAM {name}: ")]
        self.differences = differences(name, lines)
        sides = [re.fullmatch(rf"PORT COMPARE LANES {re.escape(name)}: design (\d+), release 1\.2 (\d+)", line)
                 for line in lines]
        self.sides = [(int(match.group(1)), int(match.group(2))) for match in sides if match]
        capability = [re.search(r": CAPABILITY ([0-9a-fA-F]{8}), (\d+) lanes$", line) for line in lines
                      if line.startswith("NOTE ")]
        self.capability = [(int(match.group(1), 16), int(match.group(2))) for match in capability if match]
        self.mismatches = [line for line in lines if line.startswith("PORT MISMATCH")]
        self.receiver = [[int(field) for field in match.groups()[1:]] for match in map(RECEIVER.fullmatch, lines)
                         if match and match.group(1) == name]
        self.receiver_lines = [line for line in lines if line.startswith("PORT RECEIVER ")]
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
        elif self.expected is not None:
            problems += self.difference_problems()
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
        problems += self.receiver_problems()
        return problems

    def receiver_problems(self):
        if self.name not in LATE_READY_RUNS:
            return ["a late receiver in a run without it"] if self.receiver_lines else []
        if len(self.receiver) != 1 or len(self.receiver_lines) != 1:
            return ["no figures of the late receiver"]
        beats, headers, next_cycle, queued, _, _ = self.receiver[0]
        problems = []
        if headers == 0 or beats < 2 * headers:
            problems.append(f"the late receiver took {beats} beats and {headers} headers")
        if next_cycle == 0:
            problems.append("no header taken in the cycle after tvalid rose")
        if queued == 0:
            problems.append("no header waited behind the sums before it")
        return problems

    def difference_problems(self):
        """Against the expected list, for a run compared in stream mode."""
        if len(self.stream) != 1:
            return ["not compared in stream mode"]
        if self.compare == "FAIL" and not self.differences:
            return ["ports differ in no class"]
        problems = [f"unlisted difference {port} {kind}" for port, kind in self.differences
                    if (port, kind) not in self.expected]
        problems += [f"listed difference {port} {kind} did not occur" for port, kind in self.expected
                     if (port, kind) not in self.differences]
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
        receiver = ""
        if self.receiver:
            beats, headers, next_cycle, queued, kept, longest = self.receiver[0]
            receiver = (f", late receiver {beats} beats, {headers} headers, {next_cycle} after one cycle, "
                        f"{queued} back to back, {kept} sums kept, longest wait {longest}")
        return f"{self.name}: {verdict}{lanes}{', ' if self.counts else ''}{self.counts}{receiver}{seconds}"


def summary(folder, names, lanes=None, expected=None, known=None):
    """expected maps each run to its listed differences, for runs compared in stream mode."""
    passed = 0
    strays = sorted(set(expected or {}) - set(known or names))
    for name in strays:
        print(f"the list of differences names {name}, which is no run of this configuration")
    for name in names:
        log = folder / f"{name}.sim.log"
        if not log.exists():
            print(f"{name}: FAIL (no log)")
            continue
        listed = None if expected is None else expected.get(name, {})
        result = Result(name, log.read_text(errors="replace"), None if lanes is None else run_lanes(name, lanes), listed)
        print(result.line())
        if listed is not None:
            for (port, kind), (count, first) in result.differences.items():
                cause = listed.get((port, kind))
                print(f"    {port} {kind}: {count} mismatches from {first} ns, {'listed' if cause else 'NOT LISTED'}")
        if listed is None or result.problems():
            for line in result.mismatches[:MESSAGE_LINES]:
                print(f"    {line}")
        passed += not result.problems()
    verdict = "PASS" if names and passed == len(names) and not strays else "FAIL"
    print(f"PORT COMPARE {verdict}: {passed} of {len(names)} runs")
    return 0 if verdict == "PASS" else 1


# differences of the 512-word derivative, by port and kind

REGISTERS = {0x00: "CAPABILITY", 0x01: "CONTROL", 0x02: "STATUS", 0x03: "POLY", 0x04: "SEED", 0x05: "THRESHOLD",
             0x06: "DWELL", 0x07: "LANE_MASK", 0x08: "TEMPLATE0", 0x09: "TEMPLATE1", 0x0A: "TEMPLATE2",
             0x0B: "TEMPLATE3", 0x0C: "TEMPLATE_MASK", 0x0D: "CAND_QUEUE", 0x0E: "HYP_QUEUE", 0x0F: "REPORT_QUEUE",
             0x10: "IRQ_STATUS", 0x11: "IRQ_ENABLE", 0x12: "CAND_DROPS", 0x13: "REPORT_DROPS", 0x14: "REPORTS",
             0x15: "SWEEPS", 0x16: "PERIODS", 0x17: "IRQ_COALESCE", 0x18: "REPORT_DEPTH"}
TABLES = ["CODE_TABLE", "CAND_LIST", "HYP_TABLE", "COS_SIN_TABLE", "DWELL_STORE", "REPORT_BUFFER"]
STREAM_KINDS = {"beat", "beat_after_drop", "count", "reports"}
VALUE_PORTS = {"irq", "scan_out", *(f"status[{bit}]" for bit in range(8))}
DIFFERENCE = re.compile(r"PORT DIFFERENCE (\S+): (\S+)(?: (\S+))?, (\d+) mismatches, first at ([0-9.]+) ns")


def ring_class(address):
    """Register or table of a ring access; words 256 to 511 of the report buffer apart."""
    if address >= 0x2000:
        select = (address >> 10) & 7
        word = (address >> 1) & 0x1FF
        if select == 5 and word >= 256:
            return "REPORT_BUFFER_HIGH"
        return TABLES[select] if select < len(TABLES) else f"TABLE{select}"
    return REGISTERS.get(address, f"REGISTER_{address:04X}")


def difference_class(port, detail):
    if port == "ring_out":
        if detail == "none":
            return port, "NONE"
        try:
            return port, ring_class(int(detail, 16))
        except (TypeError, ValueError):
            raise CompareError(f"ring_out difference without an access address: {detail}")
    if port == "stream" and detail in STREAM_KINDS:
        return port, detail
    if port in VALUE_PORTS and detail is None:
        return port, "value"
    raise CompareError(f"unknown difference {port} {detail or ''}".strip())


def differences(name, lines):
    """(port, kind) to (mismatches, first time) from a run's log."""
    found = {}
    for line in lines:
        match = DIFFERENCE.fullmatch(line)
        if match and match.group(1) == name:
            key = difference_class(match.group(2), match.group(3))
            count, first = found.get(key, (0, None))
            time = float(match.group(5))
            found[key] = (count + int(match.group(4)), match.group(5) if first is None or time < float(first) else first)
        elif line.startswith(f"PORT DIFFERENCE {name}:"):
            raise CompareError(f"{name}: unparsed line '{line}'")
    return found


def read_differences(path):
    """run to {(port, kind): cause} from the committed list: run, port, kind and the cause in words."""
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4:
            raise CompareError(f"{path}:{number}: run, port, kind and cause wanted")
        run, port, kind, cause = fields
        if port == "ring_out":
            valid = re.fullmatch(r"[A-Z][A-Z0-9_]*", kind) is not None
        elif port == "stream":
            valid = kind in STREAM_KINDS
        else:
            valid = port in VALUE_PORTS and kind == "value"
        if not valid:
            raise CompareError(f"{path}:{number}: no difference class {port} {kind}")
        rows = expected.setdefault(run, {})
        if (port, kind) in rows:
            raise CompareError(f"{path}:{number}: {run} {port} {kind} listed twice")
        rows[(port, kind)] = cause.strip()
    return expected


# the mutant: the first buffer read after each core reset waits one cycle, so the first report
# after a reset leaves one cycle late
HOLD = mutate.Mutant(
    "first_report_late", None, "report_out.sv",
    "    assign granted = buffer_read & buffer_grant;\n",
    "    logic first_read_seen;\n"
    "    always_ff @(posedge out_clk or negedge rst_n)\n"
    "        if (!rst_n) first_read_seen <= 1'b0;\n"
    "        else if (count != '0) first_read_seen <= 1'b1;\n\n"
    "    assign granted = buffer_read & buffer_grant;\n")
HOLD_READ = mutate.Mutant(
    "first_report_late", None, "report_out.sv",
    "end else if (!buffer_read && count != '0 && held < 3'(READ_CYCLES + 1)) begin",
    "end else if (!buffer_read && count != '0 && held < 3'(READ_CYCLES + 1) && first_read_seen) begin")
MUTANT = [HOLD, HOLD_READ]


def prepare(changes, folder, list_path=None):
    """A copy of the working RTL with the configuration's file list, with the changes applied in order."""
    mutate.prepare(None, folder, list_path or mutate.RTL / "files.f")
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


def mutant_check(scratch, runs, make, build, config=None, lanes=None, list_path=None, expected=None):
    """expected, the listed differences of each run, judges runs compared in stream mode."""
    problems = 0
    for name, changes in (("unmodified", []), ("first_report_late", MUTANT)):
        folder = scratch / name
        try:
            prepare(changes, folder, list_path)
        except (mutate.MutateError, OSError) as error:
            print(f"{name}: FAIL: {error}")
            problems += 1
            continue
        returncode, logs = run_copy(folder, runs, make, build, config)
        results = [Result(run, text, None if lanes is None else run_lanes(run, lanes),
                          None if expected is None else expected.get(run, {})) for run, text in logs.items()]
        for result in results:
            bench = {"PASS": "bench passes", "FAIL": "bench fails", None: "no bench verdict"}[result.bench]
            if expected is None:
                compare = {"PASS": "ports equal", "FAIL": "ports differ", None: "no comparison verdict"}[result.compare]
            else:
                compare = "; ".join(result.difference_problems()) or "differences as listed"
            print(f"{name} {result.name}: {compare}, {bench}")
            for line in result.mismatches[:4]:
                print(f"    {line}")
        if expected is None:
            caught = [result.name for result in results if result.compare == "FAIL"]
        else:
            caught = [result.name for result in results if result.compare and result.difference_problems()]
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
    command.add_argument("--long-cases", help="folder of the long cases, if not the bench runs' own")
    command.add_argument("--cases", help="case folder of the bench runs in place of the design file's")
    command.add_argument("--only", nargs="*", help="keep these runs alone")

    command = commands.add_parser("plusargs", help="plusargs of one run")
    command.add_argument("design", type=Path)
    command.add_argument("name")
    command.add_argument("--long", nargs="*", default=[], help="long cases beside the bench runs")
    command.add_argument("--directed", nargs="*", default=[], help="directed cases beside the bench runs")
    command.add_argument("--directed-cases", default=DIRECTED_CASES, help="folder of the directed cases")
    command.add_argument("--long-cases", help="folder of the long cases, if not the bench runs' own")
    command.add_argument("--cases", help="case folder of the bench runs in place of the design file's")

    command = commands.add_parser("summary", help="verdict over the run logs")
    command.add_argument("folder", type=Path)
    command.add_argument("names", nargs="*")
    command.add_argument("--lanes", type=int, help="lane count that every run but a long case must show")
    command.add_argument("--differences", type=Path, help="expected differences of runs compared in stream mode")
    command.add_argument("--known", nargs="*", help="every run of the configuration")

    command = commands.add_parser("mutant", help="the comparison must pass on a copy and fail on the mutant")
    command.add_argument("--scratch", type=Path, required=True)
    command.add_argument("--build", type=Path, required=True)
    command.add_argument("--runs", nargs="+", required=True)
    command.add_argument("--make", default="make")
    command.add_argument("--config", help="configuration of the make runs")
    command.add_argument("--lanes", type=int, help="lane count that every run must show")
    command.add_argument("--list", type=Path, help="file list of the configuration's RTL")
    command.add_argument("--differences", type=Path, help="expected differences of runs compared in stream mode")

    arguments = parser.parse_args()
    try:
        if arguments.command == "rename":
            names = rename_design(arguments.list, arguments.base, arguments.prefix, arguments.out, arguments.inside)
            print(f"{len(names)} modules renamed with prefix {arguments.prefix}")
        elif arguments.command == "runs":
            runs = list(bench_runs(arguments.design, arguments.long, arguments.directed, arguments.directed_cases,
                                   arguments.long_cases, arguments.cases))
            if arguments.only:
                missing = [name for name in arguments.only if name not in runs]
                if missing:
                    raise CompareError(f"no bench run named {', '.join(missing)}")
                runs = arguments.only
            print("\n".join(runs))
        elif arguments.command == "plusargs":
            runs = bench_runs(arguments.design, arguments.long, arguments.directed, arguments.directed_cases,
                              arguments.long_cases, arguments.cases)
            if arguments.name not in runs:
                raise CompareError(f"no bench run named {arguments.name}")
            print(runs[arguments.name])
        elif arguments.command == "summary":
            expected = read_differences(arguments.differences) if arguments.differences else None
            return summary(arguments.folder, arguments.names, arguments.lanes, expected, arguments.known)
        elif arguments.command == "mutant":
            scratch = arguments.scratch.resolve()
            expected = read_differences(arguments.differences) if arguments.differences else None
            list_path = arguments.list if arguments.list is None or arguments.list.is_absolute() else ROOT / arguments.list
            return mutant_check(scratch, arguments.runs, arguments.make, arguments.build.resolve(), arguments.config,
                                arguments.lanes, list_path, expected)
    except (CompareError, OSError) as error:
        print(f"port compare: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
