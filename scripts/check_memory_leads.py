#!/usr/bin/env python3
"""Clock lead of each memory over its capture registers, and the hold of its read paths.

A memory read in one cycle needs its clock to lead its capture registers by the bound of its macro,
given as --bound WRAPPER=NS (Pilotfish-RTC specification, Release 5.0, Budgets at 5.555 ns); a memory
without a bound fails. The leads come from the slow corner. Every read path must meet hold at the slow
and fast corners at the launch edge: a capture edge a period later would hide a race.
"""

import argparse
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
MEMORY = re.compile(rf"^MEMORY (\S+) (\S+) setup {NUMBER} macro clock {NUMBER} capture clock {NUMBER} at (\S+), "
                    rf"inputs setup {NUMBER} hold {NUMBER}, read hold {NUMBER} required {NUMBER} capture clock {NUMBER}$")


class LeadError(Exception):
    pass


def bounds_of(words):
    bounds = {}
    for word in words:
        wrapper, _, value = word.partition("=")
        try:
            bounds[wrapper] = float(value)
        except ValueError:
            raise LeadError(f"bound '{word}' is not WRAPPER=NS")
    return bounds


def read(path, memories):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("MEMORY"):
                continue
            match = MEMORY.match(line.rstrip("\n"))
            if not match:
                raise LeadError(f"{path}: unread memory line: {line.strip()}")
            mode, wrapper, setup, macro, capture, endpoint, _, _, hold, required, hold_capture = match.groups()
            if mode != "func":
                raise LeadError(f"{path}: memory line of mode {mode}, expected func")
            if wrapper in rows:
                raise LeadError(f"{path}: two memory lines of {wrapper}")
            rows[wrapper] = {"setup": float(setup), "macro": float(macro), "capture": float(capture),
                             "hold": float(hold), "edge": float(required) - float(hold_capture)}
    if len(rows) != memories:
        raise LeadError(f"{path}: {len(rows)} memories, expected {memories}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="fill-timing log of the functional mode at the slow corner")
    parser.add_argument("--fast", required=True, help="fill-timing log of the functional mode at the fast corner")
    parser.add_argument("--bound", action="append", default=[], metavar="WRAPPER=NS")
    parser.add_argument("--memories", type=int, default=6, help="memories that each log must hold")
    parser.add_argument("--period", type=float, required=True, help="clock period, ns")
    arguments = parser.parse_args()
    try:
        bounds = bounds_of(arguments.bound)
        slow = read(arguments.log, arguments.memories)
        fast = read(arguments.fast, arguments.memories)
        if set(slow) != set(fast):
            raise LeadError("the slow and fast logs name different memories")
        missing = sorted(set(bounds) - set(slow))
        if missing:
            raise LeadError(f"{arguments.log}: no memory line of {', '.join(missing)}")
        unbounded = sorted(set(slow) - set(bounds))
        if unbounded:
            raise LeadError(f"no lead bound for {', '.join(unbounded)}")
    except (LeadError, OSError) as error:
        print(f"MEMORY LEADS FAIL: {error}")
        return 1

    leads_failed = []
    holds_failed = []
    print(f"{'memory':<14} {'macro clock':>11} {'capture':>8} {'lead':>7} {'bound':>7} {'read slack':>10} "
          f"{'hold slow':>9} {'hold fast':>9}")
    for wrapper, row in sorted(slow.items()):
        lead = row["capture"] - row["macro"]
        bound = bounds[wrapper]
        marks = []
        if lead < bound:
            marks.append("below bound")
            leads_failed.append(f"{wrapper} {lead:+.3f} ns against {bound:+.2f} ns")
        for corner, rows in (("slow", slow), ("fast", fast)):
            hold, edge = rows[wrapper]["hold"], rows[wrapper]["edge"]
            if abs(edge) >= arguments.period / 2:
                marks.append(f"{corner} hold not at the launch edge")
                holds_failed.append(f"{wrapper} {corner} hold captured {edge:+.3f} ns from the launch edge")
            elif hold < 0:
                marks.append(f"{corner} hold missed")
                holds_failed.append(f"{wrapper} {corner} read hold {hold:+.3f} ns")
        mark = f"  {', '.join(marks)}" if marks else ""
        print(f"{wrapper:<14} {row['macro']:>11.3f} {row['capture']:>8.3f} {lead:>+7.3f} {bound:>+7.2f} {row['setup']:>+10.3f} "
              f"{row['hold']:>+9.3f} {fast[wrapper]['hold']:>+9.3f}{mark}")
    print(f"MEMORY LEADS {'FAIL: ' + '; '.join(leads_failed) if leads_failed else 'PASS'}")
    print(f"MEMORY READ HOLD {'FAIL: ' + '; '.join(holds_failed) if holds_failed else 'PASS'}")
    return 1 if leads_failed or holds_failed else 0


if __name__ == "__main__":
    sys.exit(main())
