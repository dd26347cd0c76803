#!/usr/bin/env python3
"""Standard-cell power of the idle and tracking workloads against full load, from the power reports."""

import argparse
import re
import sys

from netlist import CheckError

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def parse(path):
    with open(path) as handle:
        text = handle.read()
    if "POWER END" not in text:
        raise CheckError(f"{path}: the power report did not finish")
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    pins = re.search(r"^PINS (\d+)$", text, re.M)
    if not annotated or not pins:
        raise CheckError(f"{path}: no activity annotation")
    design = text[text.index("POWER design"):text.index("POWER macros")]
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", design, re.M)
        if not match:
            raise CheckError(f"{path}: no {group} line")
        groups[group] = float(match.group(4)) * 1e3
    macros = text[text.index("POWER macros"):text.index("POWER END")]
    instances = re.findall(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)$", macros, re.M)
    return {
        "cells": groups["Total"] - groups["Macro"] - groups["Pad"],
        "clock": groups["Clock"],
        "macros": groups["Macro"],
        "macro count": len(instances),
        "coverage": min(1.0, int(annotated.group(1)) / max(1, int(pins.group(1)))),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--tracking", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--idle-percent", type=float, default=15.0)
    parser.add_argument("--tracking-percent", type=float, default=40.0)
    parser.add_argument("--least-coverage", type=float, default=0.95, help="share of pins with activity from the dump")
    parser.add_argument("--estimated-parasitics", action="store_true")
    arguments = parser.parse_args()

    try:
        figures = {name: parse(path) for name, path in
                   (("full load", arguments.full), ("tracking", arguments.tracking), ("idle", arguments.idle))}
    except (CheckError, OSError, ValueError) as error:
        print(f"POWER FAIL: {error}")
        return 1

    failed = False
    print(f"{'workload':<10} {'cells mW':>9} {'clock mW':>9} {'macros mW':>10} {'activity':>9}")
    for name, figure in figures.items():
        short = figure["coverage"] < arguments.least_coverage
        failed |= short
        print(f"{name:<10} {figure['cells']:>9.3f} {figure['clock']:>9.3f} {figure['macros']:>9.3f}* "
              f"{100 * figure['coverage']:>8.1f}%{'  FAIL: activity too sparse' if short else ''}")
    print("* estimate: the SRAM power rests on the typical-only model of the macros")
    if arguments.estimated_parasitics:
        print("parasitics are estimated from placement, not extracted")

    full = figures["full load"]["cells"]
    if full <= 0:
        print("POWER FAIL: no full-load power")
        return 1
    idle = 100.0 * figures["idle"]["cells"] / full
    tracking = 100.0 * figures["tracking"]["cells"] / full
    idle_good = idle <= arguments.idle_percent
    tracking_good = tracking <= arguments.tracking_percent
    failed |= not idle_good or not tracking_good
    print(f"idle / full load {idle:.1f}% (at most {arguments.idle_percent:.0f}%){'' if idle_good else '  FAIL'}")
    print(f"tracking / full load {tracking:.1f}% (at most {arguments.tracking_percent:.0f}%){'' if tracking_good else '  FAIL'}")
    print(f"POWER {'FAIL' if failed else 'PASS'}: cells {full:.3f} mW at full load, idle {idle:.1f}%, tracking {tracking:.1f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
