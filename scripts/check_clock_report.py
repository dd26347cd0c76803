#!/usr/bin/env python3
"""Clock tree figures of a layout: utilization, insertion delay and skew of each clock, held to budgets."""

import argparse
import re
import sys

from netlist import CheckError

NUMBER = r"(-?\d+(?:\.\d+)?)"
CLOCK = re.compile(rf"^CLOCK (\S+) period {NUMBER} port_sinks (-?\d+) registers (\d+)"
                   rf"(?: earliest {NUMBER}(?: mean {NUMBER})? latest {NUMBER})?"
                   rf"(?: trunk {NUMBER} uncommon {NUMBER} pairs (\d+)(?: paired {NUMBER} spread {NUMBER})?)?$", re.M)


def parse(path):
    with open(path) as handle:
        text = handle.read()
    if "CLOCK END" not in text:
        raise CheckError(f"{path}: the report did not finish")
    utilization = re.search(rf"^UTILIZATION {NUMBER}$", text, re.M)
    if not utilization:
        raise CheckError(f"{path}: no utilization")
    corner = re.search(r"^CORNER (\S+)$", text, re.M)
    for line in re.findall(r"^CLOCK (?!END$).*$", text, re.M):
        if not CLOCK.match(line):
            raise CheckError(f"{path}: unread clock line: {line}")
    clocks = {}
    for match in CLOCK.finditer(text):
        name, period, sinks, registers, earliest, mean, latest, trunk, _, pairs, paired, spread = match.groups()
        if int(registers) == 0 or earliest is None:
            raise CheckError(f"{path}: no register clocked by {name}")
        if pairs is not None and int(pairs) > 0 and paired is None:
            raise CheckError(f"{path}: no worst timed pair of {name}")
        clocks[name] = {
            "period": float(period),
            "port_sinks": int(sinks),
            "registers": int(registers),
            "earliest": float(earliest),
            "mean": None if mean is None else float(mean),
            "latest": float(latest),
            "trunk": None if trunk is None else float(trunk),
            "paired": None if paired is None else float(paired),
            "spread": None if spread is None else float(spread),
        }
    if not clocks:
        raise CheckError(f"{path}: no clocks")
    return float(utilization.group(1)), corner.group(1) if corner else "slow", clocks


def arrival_figures(path, expected_corner):
    """Arrival figures of one corner for the chip's tree, without budgets."""
    _, corner, clocks = parse(path)
    if expected_corner and corner != expected_corner:
        raise CheckError(f"{path}: the report is of the {corner} corner, not {expected_corner}")
    print(f"{corner} corner, late arrival at the register clock pins (ns)")
    print(f"{'clock':<10} {'registers':>9} {'earliest':>9} {'mean':>7} {'latest':>7} {'skew':>6}")
    for name, figure in clocks.items():
        if figure["mean"] is None:
            raise CheckError(f"{path}: no mean arrival of {name}")
        print(f"{name:<10} {figure['registers']:>9} {figure['earliest']:>9.3f} {figure['mean']:>7.3f} "
              f"{figure['latest']:>7.3f} {figure['latest'] - figure['earliest']:>6.3f}")
    summary = ", ".join(f"{name} {f['earliest']:.3f} / {f['mean']:.3f} / {f['latest']:.3f} ns" for name, f in clocks.items())
    print(f"CLOCK FIGURES {corner}: {summary}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--setup-percent", type=float, default=3.0, help="setup uncertainty, percent of the period")
    parser.add_argument("--hold-ns", type=float, default=0.05, help="hold uncertainty")
    parser.add_argument("--derate", type=float, default=0.05, help="on-chip variation of the clock network")
    parser.add_argument("--starting-utilization", type=float, default=56.0)
    parser.add_argument("--root-sinks", type=int, default=4, help="most sinks on a clock port net with a built tree")
    parser.add_argument("--figures", action="store_true", help="print the arrival figures only, no budgets")
    parser.add_argument("--corner", choices=("slow", "fast"), help="corner that the report must be of")
    arguments = parser.parse_args()

    if arguments.figures:
        try:
            arrival_figures(arguments.report, arguments.corner)
        except (CheckError, OSError, ValueError) as error:
            print(f"CLOCK FIGURES FAIL: {error}")
            return 1
        return 0

    try:
        utilization, corner, clocks = parse(arguments.report)
        if corner != "slow":
            raise CheckError(f"{arguments.report}: the budgets hold at the slow corner, and the report is of the {corner} corner")
        for name, figures in clocks.items():
            if figures["trunk"] is None:
                raise CheckError(f"{arguments.report}: no common trunk arrival of {name}")
            if not 0 <= figures["trunk"] <= figures["earliest"]:
                raise CheckError(f"{arguments.report}: the trunk arrival of {name} is not between zero and the earliest register")
    except (CheckError, OSError, ValueError) as error:
        print(f"CLOCKS FAIL: {error}")
        return 1

    failed = False
    print(f"utilization {utilization:.2f}% (starting target {arguments.starting_utilization:.0f}%)")
    print(f"{'clock':<10} {'period':>7} {'registers':>9} {'insertion':>16} {'trunk':>6} {'uncommon':>8} {'paired':>6} "
          f"{'budget':>7} {'span':>6} {'skew':>6} {'budget':>7}")
    for name, figures in clocks.items():
        period = figures["period"]
        skew_budget = period * arguments.setup_percent / 100.0 - arguments.hold_ns
        # Sign-off removes the derate of the clock path that launch and capture share, so only the
        # delay below the common trunk pays the on-chip variation.
        uncommon_budget = skew_budget / (2 * arguments.derate)
        # Skew costs only between registers that a path joins, so it is the widest spread of arrivals
        # over the timed pairs; a clock without timed pairs is judged over all its registers.
        span = figures["latest"] - figures["earliest"]
        skew = span if figures["spread"] is None else figures["spread"]
        uncommon = figures["latest"] - figures["trunk"]
        figures["skew"] = skew
        figures["uncommon"] = uncommon
        notes = []
        if figures["port_sinks"] > arguments.root_sinks:
            notes.append(f"no clock tree ({figures['port_sinks']} sinks on the port net)")
        if uncommon > uncommon_budget:
            notes.append("uncommon insertion over budget")
        if skew > skew_budget:
            notes.append("skew over budget")
        failed |= bool(notes)
        paired = "-" if figures["paired"] is None else f"{figures['paired']:.3f}"
        print(f"{name:<10} {period:>7.3f} {figures['registers']:>9} {figures['earliest']:>7.3f} to {figures['latest']:>6.3f} "
              f"{figures['trunk']:>6.3f} {uncommon:>8.3f} {paired:>6} {uncommon_budget:>7.3f} {span:>6.3f} {skew:>6.3f} {skew_budget:>7.3f}"
              f"{'  FAIL: ' + ', '.join(notes) if notes else ''}")
    summary = ", ".join(f"{name} skew {f['skew']:.3f} ns insertion {f['latest']:.3f} ns uncommon {f['uncommon']:.3f} ns"
                        for name, f in clocks.items())
    print(f"CLOCKS {'FAIL' if failed else 'PASS'}: utilization {utilization:.2f}%, {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
