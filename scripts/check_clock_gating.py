#!/usr/bin/env python3
"""Clock-gating coverage and clock-gate test enables of a gate-level netlist."""

import argparse
import collections
import re
import sys

from netlist import CheckError, Netlist, drivers, read_liberty


def through_buffers(net, netlist, cells, driven_by):
    seen = set()
    while True:
        net = netlist.find(net)
        if net in seen:
            raise CheckError(f"loop through buffers at {net}")
        seen.add(net)
        driver = driven_by.get(net)
        if driver is None:
            return net, None
        name, pin = driver
        cell, pins = netlist.instances[name]
        facts = cells[cell]
        function = (facts["outputs"].get(pin) or "").replace(" ", "")
        inputs = facts["inputs"]
        if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"!({inputs[0]})"):
            net = pins[inputs[0]]
            continue
        return net, driver


def group_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--min-percent", type=float, default=90.0)
    parser.add_argument("--test-enable", default="scan_en")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.lib)
        netlist = Netlist(arguments.netlist, arguments.top)
        driven_by = drivers(netlist, cells)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    flops = 0
    gated = 0
    ungated = collections.Counter()
    bad_gates = []
    gates = 0
    for name, (cell, pins) in sorted(netlist.instances.items()):
        facts = cells[cell]
        if facts["clock_gate"]:
            gates += 1
            source, driver = through_buffers(pins.get("SCE", "1'b0"), netlist, cells, driven_by)
            if driver is not None or source != arguments.test_enable:
                bad_gates.append(f"{name} test enable from {source if driver is None else driver[0]}")
            continue
        clock_pin = facts["ff_clock"]
        if not clock_pin:
            continue
        flops += 1
        if clock_pin not in pins:
            bad_gates.append(f"{name} has no clock connection")
            continue
        source, driver = through_buffers(pins[clock_pin], netlist, cells, driven_by)
        if driver is not None and cells[netlist.instances[driver[0]][0]]["clock_gate"]:
            gated += 1
        else:
            ungated[group_of(name)] += 1

    if flops == 0:
        print("FAIL: no flip-flops found")
        return 1
    percent = 100.0 * gated / flops
    print(f"flip-flops {flops}")
    print(f"behind a clock gate {gated} ({percent:.2f}%)")
    print(f"clock gates {gates}")
    for group, count in ungated.most_common():
        print(f"ungated {group} {count}")
    failed = False
    for line in bad_gates:
        print(f"FAIL: {line}")
        failed = True
    if percent < arguments.min_percent:
        print(f"FAIL: clock-gating coverage {percent:.2f}% is below {arguments.min_percent}%")
        failed = True
    print(f"GATING {'FAIL' if failed else 'PASS'}: {arguments.netlist}: {percent:.2f}% of {flops} flip-flops "
          f"behind {gates} clock gates, {len(bad_gates)} bad test enables")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
