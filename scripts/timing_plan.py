"""Endpoint groups of a timing plan: the failing or near endpoints of scripts/timing_plan.tcl, grouped
by the unit at each end and by cause, with counts and worst slack."""

import argparse
import collections
import csv
import re
import sys

FIELDS = ["slack_ns", "endpoint", "startpoint", "cells", "buffers", "distance_um", "path_um", "max_fanout",
          "arrival_ns", "clock_skew_ns"]
MEMORY_PIN = re.compile(r"\.u_sram/A_")
ACROSS_UM = 800.0
FANOUT_BUFFERS = 4


def unit(name):
    match = re.match(r"(gen_lane|u_[a-z_]+)", name)
    if match:
        return match.group(1)
    if "/" not in name and "." not in name:
        return "port " + name.split("[")[0]
    raise ValueError(f"no unit in {name}")


def cause(row):
    if MEMORY_PIN.search(row["startpoint"]) or MEMORY_PIN.search(row["endpoint"]):
        return "SRAM access"
    if "/" not in row["startpoint"]:
        return "input port"
    if "/" not in row["endpoint"]:
        return "output port"
    if float(row["path_um"]) > ACROSS_UM:
        return "wire across the die"
    if int(row["buffers"]) >= FANOUT_BUFFERS:
        return "fan-out"
    return "logic depth"


def read(path):
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {FIELDS}")
        return list(reader)


def groups(rows):
    found = collections.defaultdict(list)
    for row in rows:
        found[(unit(row["startpoint"]), unit(row["endpoint"]), cause(row))].append(row)
    return sorted(found.items(), key=lambda item: min(float(row["slack_ns"]) for row in item[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", nargs="+", help="CSV files of scripts/timing_plan.tcl")
    arguments = parser.parse_args()
    for path in arguments.endpoints:
        try:
            rows = read(path)
        except (OSError, ValueError) as error:
            print(f"TIMING PLAN ERROR: {error}")
            return 1
        failing = sum(1 for row in rows if float(row["slack_ns"]) < 0)
        print(f"{path}: {len(rows)} endpoints, {failing} failing")
        print(f"{'from':<16} {'to':<16} {'cause':<20} {'count':>5} {'worst':>7} {'cells':>5} {'buffers':>7} {'path um':>8}  worst endpoint")
        for (start, end, kind), members in groups(rows):
            worst = min(members, key=lambda row: float(row["slack_ns"]))
            print(f"{start:<16} {end:<16} {kind:<20} {len(members):>5} {float(worst['slack_ns']):>+7.3f} "
                  f"{worst['cells']:>5} {worst['buffers']:>7} {float(worst['path_um']):>8.0f}  {worst['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
