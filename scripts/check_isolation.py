#!/usr/bin/env python3
"""Idle lanes and lags are neither clocked nor following the sample bus, from a netlist dump of a workload."""

import argparse
import collections
import re
import sys

from netlist import CheckError
from program import settings
from vcd import Dump

LANE = re.compile(r"gen_lane\[(\d+)\]\.u_lane\.(.*)")
LANE_COPY = re.compile(r"u_sample_in\.gen_lane_copy\[(\d+)\]\.copy\[")
LANE_OPERAND = re.compile(r"(op_[iq]|plus_(early|late))\b")
COARSE = re.compile(r"u_coarse_bank\.(.*)")
COARSE_OPERAND = re.compile(r"operand_([iq])\[(\d+)\]|plus\[(\d+)\]")
COARSE_COPY = re.compile(r"u_sample_in\.coarse_sample\[(\d+)\]")
LAGS = 16


def roles_of(dump, scope):
    prefix = scope + "."
    pins = collections.defaultdict(dict)
    for variable in dump.variables:
        if variable.scope.startswith(prefix) and variable.name in ("CLK", "Q", "GCLK"):
            pins[variable.scope[len(prefix):]][variable.name] = variable.code
    roles = collections.defaultdict(list)
    lanes = set()
    for instance, found in pins.items():
        name = instance.split("$")[0]
        clock = found.get("CLK")
        lane = LANE.match(name)
        if lane:
            index = int(lane.group(1))
            lanes.add(index)
            if "GCLK" in found:
                roles[found["GCLK"]].append(("lane clock", index))
            elif clock and "Q" in found:
                roles[clock].append(("lane clock", index))
                if LANE_OPERAND.match(lane.group(2)):
                    roles[found["Q"]].append(("lane operand", index))
            continue
        copy = LANE_COPY.match(name)
        if copy and clock and "Q" in found:
            roles[clock].append(("copy clock", int(copy.group(1))))
            roles[found["Q"]].append(("copy data", int(copy.group(1))))
            continue
        coarse = COARSE.match(name)
        if coarse and "GCLK" in found:
            roles[found["GCLK"]].append(("coarse clock", 0))
        elif coarse and clock:
            roles[clock].append(("coarse clock", 0))
            operand = COARSE_OPERAND.fullmatch(coarse.group(1))
            if operand and "Q" in found:
                # an operand byte serves the four lags of its copy, a chip flag one lag
                if operand.group(2):
                    quad = int(operand.group(2)) // 8
                    roles[found["Q"]].extend(("lag operand", lag) for lag in range(4 * quad, 4 * quad + 4))
                else:
                    roles[found["Q"]].append(("lag operand", int(operand.group(3))))
            continue
        quad = COARSE_COPY.match(name)
        if quad and clock and "Q" in found:
            roles[clock].append(("coarse clock", 0))
            roles[found["Q"]].append(("coarse copy", int(quad.group(1)) // 18))
    if not lanes:
        raise CheckError(f"{dump.path}: no lanes under {scope}")
    return roles, max(lanes) + 1


def count(dump, roles, scope):
    valid = dump.find(scope, "s_axis_tvalid").code
    data = dump.find(scope, "s_axis_tdata").code
    edge_roles = {code: [role for role in found if role[0].endswith("clock")] for code, found in roles.items()}
    change_roles = {code: [role for role in found if not role[0].endswith("clock")] for code, found in roles.items()}
    rising = collections.Counter()
    changes = collections.Counter()
    bus = 0
    started = False
    level = "0"
    kept = None
    for line in dump.lines():
        first = line[0]
        if first == "#" or first == "$":
            continue
        if first == "b" or first == "B":
            code = line.split()[1]
            if code == data and started:
                bus += 1
            continue
        code = line[1:-1]
        if code == valid:
            if first == "1" and level != "1":
                started = True
            elif first != "1" and level == "1" and started:
                kept = (dict(rising), dict(changes), bus)
            level = first
        if not started or code not in roles:
            continue
        if first == "1" and edge_roles[code]:
            rising[code] += 1
        for role in change_roles[code]:
            changes[role] += 1
    if kept is None or level == "1":
        raise CheckError(f"{dump.path}: no streaming window on s_axis_tvalid")

    # a unit's clock edges are those of its busiest clock pin
    by_code, changes, bus = kept
    edges = collections.Counter()
    for code, number in by_code.items():
        for role in edge_roles[code]:
            edges[role] = max(edges[role], number)
    return edges, changes, bus


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--program", required=True, help="the run's case program")
    parser.add_argument("--name", required=True)
    parser.add_argument("--scope", default="activity_dump.bench.dut")
    parser.add_argument("--lanes", type=int, help="lane count that the dump must hold")
    arguments = parser.parse_args()

    try:
        dump = Dump(arguments.dump)
        roles, lanes = roles_of(dump, arguments.scope)
        if arguments.lanes is not None and lanes != arguments.lanes:
            raise CheckError(f"{dump.path}: {lanes} lanes under {arguments.scope}, {arguments.lanes} expected")
        enabled, coarse_on, mask = settings(arguments.program, lanes)
        edges, changes, bus = count(dump, roles, arguments.scope)
    except (CheckError, OSError, ValueError) as error:
        print(f"ISOLATION FAIL: {arguments.name}: {error}")
        return 1

    failed = False
    if bus == 0:
        print("s_axis_tdata does not toggle in the streaming window")
        failed = True
    print(f"{arguments.name}: {lanes} lanes, engine {'enabled' if enabled else 'disabled'}, "
          f"coarse bank {'on' if coarse_on else 'off'}, lane mask 0x{mask:x}, {bus} changes of s_axis_tdata")
    print(f"{'lane':>4} {'state':<5} {'clock edges':>11} {'copy edges':>10} {'operand changes':>15} {'copy changes':>12}")
    idle_lanes = 0
    for lane in range(lanes):
        busy = bool(mask >> lane & 1)
        figures = (edges.get(("lane clock", lane), 0), edges.get(("copy clock", lane), 0),
                   changes.get(("lane operand", lane), 0), changes.get(("copy data", lane), 0))
        if busy:
            good = figures[0] > 0 and figures[2] > 0
        else:
            good = not any(figures)
            idle_lanes += 1
        failed |= not good
        print(f"{lane:>4} {'busy' if busy else 'idle':<5} {figures[0]:>11} {figures[1]:>10} {figures[2]:>15} {figures[3]:>12}"
              f"{'' if good else '  FAIL'}")

    coarse_edges = edges.get(("coarse clock", 0), 0)
    copy_changes = sum(changes.get(("coarse copy", quad), 0) for quad in range(4))
    print(f"coarse bank {'busy' if coarse_on else 'idle'}: clock edges {coarse_edges}, copy changes {copy_changes}")
    lag_changes = [changes.get(("lag operand", lag), 0) for lag in range(LAGS)]
    print("lag operand changes " + " ".join(str(figure) for figure in lag_changes))
    if coarse_on:
        coarse_good = coarse_edges > 0 and all(lag_changes)
    else:
        coarse_good = coarse_edges == 0 and copy_changes == 0 and not any(lag_changes)
    if not coarse_good:
        print("coarse bank FAIL")
        failed = True

    idle_lags = 0 if coarse_on else LAGS
    verdict = "FAIL" if failed else "PASS"
    print(f"ISOLATION {verdict}: {arguments.name}: {idle_lanes} idle lanes and {idle_lags} idle lags, "
          f"{bus} sample changes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
