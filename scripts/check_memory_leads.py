#!/usr/bin/env python3
"""Clock lead of each memory over its capture registers, from the slow corner's memory lines.

A memory read in one cycle needs its clock to lead its capture registers by at least the default
bound (0.35 ns, Pilotfish-RTC specification, Budgets at 6.25 ns). A memory read in two cycles has a
bound of its own, which may be negative (a lag): --bound WRAPPER=NS.
"""

import argparse
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
MEMORY = re.compile(rf"^MEMORY (\S+) (\S+) setup {NUMBER} macro clock {NUMBER} capture clock {NUMBER} at (\S+), "
                    rf"inputs setup {NUMBER} hold {NUMBER}$")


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


def read(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("MEMORY"):
                continue
            match = MEMORY.match(line.rstrip("\n"))
            if not match:
                raise LeadError(f"{path}: unread memory line: {line.strip()}")
            mode, wrapper, setup, macro, capture, endpoint, _, _ = match.groups()
            if mode != "func":
                raise LeadError(f"{path}: memory line of mode {mode}, expected func")
            rows[wrapper] = (float(setup), float(macro), float(capture), endpoint)
    if not rows:
        raise LeadError(f"{path}: no memory lines")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="fill-timing log of the functional mode at the slow corner")
    parser.add_argument("--default", type=float, default=0.35, help="lead bound of a memory read in one cycle, ns")
    parser.add_argument("--bound", action="append", default=[], metavar="WRAPPER=NS")
    parser.add_argument("--memories", type=int, default=6, help="memories that the log must hold")
    arguments = parser.parse_args()
    try:
        bounds = bounds_of(arguments.bound)
        rows = read(arguments.log)
        if len(rows) != arguments.memories:
            raise LeadError(f"{arguments.log}: {len(rows)} memories, expected {arguments.memories}")
        missing = sorted(set(bounds) - set(rows))
        if missing:
            raise LeadError(f"{arguments.log}: no memory line of {', '.join(missing)}")
    except (LeadError, OSError) as error:
        print(f"MEMORY LEADS FAIL: {error}")
        return 1

    failed = []
    print(f"{'memory':<14} {'macro clock':>11} {'capture':>8} {'lead':>7} {'bound':>7} {'read slack':>10}")
    for wrapper, (setup, macro, capture, _) in sorted(rows.items()):
        lead = capture - macro
        bound = bounds.get(wrapper, arguments.default)
        mark = "" if lead >= bound else "  below bound"
        print(f"{wrapper:<14} {macro:>11.3f} {capture:>8.3f} {lead:>+7.3f} {bound:>+7.2f} {setup:>+10.3f}{mark}")
        if lead < bound:
            failed.append(f"{wrapper} {lead:+.3f} ns against {bound:+.2f} ns")
    if failed:
        print(f"MEMORY LEADS FAIL: {'; '.join(failed)}")
        return 1
    print("MEMORY LEADS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
