#!/usr/bin/env python3
"""Scan chain list of the hand-off, and a trace of every chain through the netlist."""

import argparse
import collections
import sys

from netlist import CheckError, Netlist, drivers, read_liberty

HEADER = "# chain scan_in scan_out flops"


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 2 or not words[0].isdigit() or not words[1].isdigit():
                raise CheckError(f"{path} line {number}: not a chain")
            chain, length = int(words[0]), int(words[1])
            if len(words) - 2 != length:
                raise CheckError(f"{path} line {number}: chain {chain} lists {len(words) - 2} flops, not {length}")
            chains[chain] = words[2:]
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def read_handoff_list(path):
    lengths = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or " ".join(lines[0]) != HEADER:
        raise CheckError(f"{path}: first line is not '{HEADER}'")
    for words in lines[1:]:
        if len(words) != 4 or not words[0].isdigit() or not words[3].isdigit():
            raise CheckError(f"{path}: not a chain: {' '.join(words)}")
        chain = int(words[0])
        if words[1] != f"scan_in[{chain}]" or words[2] != f"scan_out[{chain}]":
            raise CheckError(f"{path}: chain {chain} names {words[1]} and {words[2]}")
        lengths[chain] = int(words[3])
    return lengths


def write(arguments):
    chains = read_chains(arguments.chains)
    with open(arguments.output, "w") as handle:
        handle.write(HEADER + "\n")
        for chain in sorted(chains):
            handle.write(f"{chain} scan_in[{chain}] scan_out[{chain}] {len(chains[chain])}\n")
    return 0


def passes_through(facts):
    """The input that a buffer, inverter or transparent latch passes to its one output."""
    if facts["latch"] and "D" in facts["inputs"]:
        return "D"
    if len(facts["inputs"]) == 1 and len(facts["outputs"]) == 1 and not facts["ff_clock"]:
        source = facts["inputs"][0]
        function = "".join(character for character in next(iter(facts["outputs"].values())) or "" if character not in " ()")
        if function in (source, f"!{source}"):
            return source
    return None


def trace(netlist, cells, loads, start, end_net):
    """Scan flops from the scan input net to the scan output net, in shift order."""
    order = []
    seen = set()
    net = netlist.find(start)
    while net != end_net:
        if net in seen:
            raise CheckError(f"loop at net {net}")
        seen.add(net)
        frontier = [net]
        found = []
        reached_end = False
        while frontier:
            here = frontier.pop()
            if here == end_net:
                reached_end = True
                continue
            for name, pin in loads.get(here, ()):
                cell, pins = netlist.instances[name]
                facts = cells[cell]
                if facts["ff_clock"] and pin == "SCD":
                    found.append(name)
                elif passes_through(facts) == pin:
                    output = next(iter(facts["outputs"]))
                    if facts["latch"]:
                        found.append(name)
                    elif output in pins:
                        frontier.append(netlist.find(pins[output]))
        if len(found) + reached_end != 1:
            raise CheckError(f"net {net} leads to {len(found) + reached_end} chain elements, not one: {found[:4]}")
        if reached_end:
            break
        name = found[0]
        cell, pins = netlist.instances[name]
        if not cells[cell]["latch"]:
            order.append(name)
        output = "Q" if "Q" in pins else next(iter(cells[cell]["outputs"]))
        net = netlist.find(pins[output])
    return order


def check(arguments):
    cells = read_liberty(arguments.lib)
    netlist = Netlist(arguments.netlist, arguments.top)
    drivers(netlist, cells)
    chains = read_chains(arguments.chains)
    listed = read_handoff_list(arguments.list) if arguments.list else None
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in cells[cell]["inputs"]:
                loads[netlist.find(net)].append((name, pin))

    failures = 0
    print(f"{'chain':>5} {'listed':>7} {'traced':>7} {'list':>5}")
    for chain in sorted(chains):
        expected = [name.replace("\\", "") for name in chains[chain]]
        try:
            traced = trace(netlist, cells, loads, f"scan_in[{chain}]", netlist.find(f"scan_out[{chain}]"))
            error = ""
        except CheckError as problem:
            traced, error = [], str(problem)
        handoff = listed.get(chain) if listed is not None else None
        good = not error and traced == expected and (listed is None or handoff == len(expected))
        failures += not good
        note = "" if good else "  FAIL"
        if not error and traced != expected and len(traced) == len(expected):
            note += " (same count, other order)"
        if error:
            note += f" ({error})"
        print(f"{chain:>5} {len(expected):>7} {len(traced):>7} {handoff if handoff is not None else '-':>5}{note}")
    if listed is not None and set(listed) != set(chains):
        print(f"hand-off list names chains {sorted(listed)}, the stitch list {sorted(chains)}  FAIL")
        failures += 1
    total = sum(len(flops) for flops in chains.values())
    verdict = "PASS" if not failures else "FAIL"
    print(f"SCAN NETLIST {verdict}: {len(chains)} chains, {total} flops listed")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="chain list of the hand-off from the stitch list")
    writer.add_argument("chains")
    writer.add_argument("output")
    checker = commands.add_parser("check", help="trace each chain through the netlist")
    checker.add_argument("netlist")
    checker.add_argument("--chains", required=True, help="chain list written by the stitch step")
    checker.add_argument("--list", help="chain list of the hand-off")
    checker.add_argument("--top", default="pilotfish")
    checker.add_argument("--lib", action="append", required=True)
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
