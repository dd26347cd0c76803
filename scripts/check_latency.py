#!/usr/bin/env python3
"""Sample latency from the port register to every lane and lag accumulator, from a netlist or RTL dump."""

import argparse
import re
import sys

from netlist import CheckError
from vcd import Dump

LANE_ACCUMULATOR = re.compile(r"gen_lane\[(\d+)\]\.u_lane\.acc_(early|late)_([iq])\[(\d+)\]")
LAG_ACCUMULATOR = re.compile(r"u_coarse_bank\.acc_([iq])\[(\d+)\]")
LANE_VECTOR = re.compile(r"gen_lane\[(\d+)\]\.u_lane")
LANE_NAME = re.compile(r"acc_(early|late)_([iq])")
LAG_NAME = re.compile(r"acc_([iq])")
LANE_BITS = 16
LAG_BITS = 17
LAGS = 16
LONGEST = 8
UNKNOWN = str.maketrans("xXzZ", "0000")


def lane_key(lane, side, part):
    return (f"lane {lane}", f"{side} {part.upper()}", part, LANE_BITS)


def lag_key(lag, part):
    return (f"lag {lag}", part.upper(), part, LAG_BITS)


def registers_of(dump, scope):
    """Accumulators by name, from the flops of a netlist dump or the vectors of an RTL dump."""
    prefix = scope + "."
    names = {}
    bits = {}
    vectors = {}
    for variable in dump.variables:
        if not variable.scope.startswith(prefix):
            continue
        inside = variable.scope[len(prefix):]
        if variable.name == "Q":
            instance = inside.split("$")[0]
            lane = LANE_ACCUMULATOR.fullmatch(instance)
            lag = LAG_ACCUMULATOR.fullmatch(instance)
            if lane:
                key = lane_key(lane.group(1), lane.group(2), lane.group(3))
                bit = int(lane.group(4))
            elif lag:
                index = int(lag.group(2))
                key = lag_key(index // LAG_BITS, lag.group(1))
                bit = index % LAG_BITS
            else:
                continue
            register = names.setdefault(key, len(names))
            bits.setdefault(variable.code, []).append((register, bit))
            continue

        # RTL: a lane register is one vector, the coarse bank packs its 16 lags into one
        lane = LANE_VECTOR.fullmatch(inside)
        lane_name = LANE_NAME.fullmatch(variable.name)
        lag_name = LAG_NAME.fullmatch(variable.name)
        if lane and lane_name and variable.width == LANE_BITS:
            key = lane_key(lane.group(1), lane_name.group(1), lane_name.group(2))
            slices = [(names.setdefault(key, len(names)), 0, LANE_BITS)]
        elif inside == "u_coarse_bank" and lag_name and variable.width == LAGS * LAG_BITS:
            slices = [(names.setdefault(lag_key(lag, lag_name.group(1)), len(names)), lag * LAG_BITS, LAG_BITS)
                      for lag in range(LAGS)]
        else:
            continue
        vectors.setdefault(variable.code, []).extend(slices)
    if not names:
        raise CheckError(f"{dump.path}: no accumulator registers under {scope}")
    if bits and vectors:
        raise CheckError(f"{dump.path}: accumulators both as flops and as vectors under {scope}")
    keys = [key for key, _ in sorted(names.items(), key=lambda item: item[1])]
    if bits:
        # Synthesis drops a top bit that nothing reads (a coarse lag's P is read only as 2P modulo
        # 2^17), so a netlist register wraps at the width of the flops that it kept.
        kept = [0] * len(keys)
        for found in bits.values():
            for register, bit in found:
                kept[register] = max(kept[register], bit + 1)
        keys = [(unit, name, part, min(width, kept[register])) for register, (unit, name, part, width) in enumerate(keys)]
    return keys, bits, vectors


def sample_edges(dump, scope, bits, vectors, count, enough):
    clock = dump.find(scope, "clk").code
    valid = dump.find(scope, "s_axis_tvalid").code
    data = dump.find(scope, "s_axis_tdata").code
    strobe = dump.find(scope, "period_strobe").code
    values = [0] * count
    sample = 0
    level = 0
    strobe_level = 0
    edge = False
    started = False
    edges = []
    steps = [0] * count
    short = count
    for line in dump.lines():
        first = line[0]
        if first == "#":
            if edge and started:
                snapshot = tuple(values)
                if edges:
                    previous = edges[-1][3]
                    for register in range(count):
                        if snapshot[register] != previous[register]:
                            steps[register] += 1
                            if steps[register] == enough:
                                short -= 1
                edges.append((sample, level, strobe_level, snapshot))
                # the dump of a long run holds far more steps than the judgement needs
                if short == 0:
                    break
            edge = False
            continue
        if first == "$":
            continue
        if first == "b" or first == "B":
            value, code = line[1:].split()
            if code == data:
                sample = int(value, 2) if set(value) <= {"0", "1"} else -1
                continue
            found = vectors.get(code)
            if found:
                # unknown bits read as zero
                word = int(value.translate(UNKNOWN), 2)
                for register, low, width in found:
                    values[register] = (word >> low) & ((1 << width) - 1)
            continue
        code = line[1:-1]
        if code == clock:
            edge = first == "1"
        elif code == valid:
            level = 1 if first == "1" else 0
            started |= level == 1
        elif code == strobe:
            strobe_level = 1 if first == "1" else 0
        else:
            found = bits.get(code)
            if found:
                for register, bit in found:
                    if first == "1":
                        values[register] |= 1 << bit
                    else:
                        values[register] &= ~(1 << bit)
    if not edges:
        raise CheckError(f"{dump.path}: no clock edges while samples stream")
    return edges


def signed_byte(value):
    return value - 256 if value >= 128 else value


def delays(edges, register, part, width):
    modulus = 1 << width
    shift = 0 if part == "i" else 8
    changed = 0
    matched = [0] * (LONGEST + 1)
    for index in range(1, len(edges)):
        now = edges[index][3][register]
        before = edges[index - 1][3][register]
        if now == before:
            continue
        changed += 1
        step = (now - before) % modulus
        for delay in range(1, LONGEST + 1):
            if index < delay:
                continue
            word, valid, first, _ = edges[index - delay]
            if not valid or word < 0:
                continue
            value = signed_byte((word >> shift) & 0xFF)
            plus = value % modulus
            minus = -value % modulus
            # A window restarts only at its first sample, where an accumulator that adds on +1 chips
            # alone goes to 0 on a -1 chip.
            if step in (plus, minus) or first and now in (0, plus, minus):
                matched[delay] += 1
    return changed, [delay for delay in range(1, LONGEST + 1) if changed and matched[delay] == changed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--scope", default="activity_dump.bench.dut")
    parser.add_argument("--registers", type=int, default=4, help="registers from the pins to the accumulator")
    parser.add_argument("--least-changes", type=int, default=100)
    parser.add_argument("--enough", type=int, default=1000, help="steps of every register after which reading stops")
    parser.add_argument("--lanes", type=int, help="lane count that the dump must hold")
    arguments = parser.parse_args()

    try:
        dump = Dump(arguments.dump)
        keys, bits, vectors = registers_of(dump, arguments.scope)
        edges = sample_edges(dump, arguments.scope, bits, vectors, len(keys), arguments.enough)
    except (CheckError, OSError, ValueError) as error:
        print(f"LATENCY FAIL: {error}")
        return 1

    wanted = arguments.registers - 1
    failed = False
    units = {}
    for register, (unit, name, part, width) in enumerate(keys):
        changed, found = delays(edges, register, part, width)
        good = changed >= arguments.least_changes and found == [wanted]
        failed |= not good
        units.setdefault(unit, []).append((name, changed, found, good))
    print(f"{len(edges)} clock edges read from the first sample on; a sample taken by the port register "
          f"at edge n must be in the accumulator at edge n + {wanted}")
    print(f"{'unit':<8} {'register':<9} {'steps':>6} {'edges after port':>17}")
    for unit in sorted(units, key=lambda text: (text.split()[0], int(text.split()[1]))):
        for name, changed, found, good in units[unit]:
            shown = ",".join(str(delay) for delay in found) or "none"
            print(f"{unit:<8} {name:<9} {changed:>6} {shown:>17}{'' if good else '  FAIL'}")
    fixed = not failed
    lanes = sum(1 for unit in units if unit.startswith("lane"))
    lags = sum(1 for unit in units if unit.startswith("lag"))
    if lanes == 0 or lags == 0:
        print("lanes or lags missing from the dump")
        failed = True
    elif arguments.lanes is not None and lanes != arguments.lanes:
        print(f"{lanes} lanes in the dump, {arguments.lanes} expected")
        failed = True
    verdict = "FAIL" if failed else "PASS"
    print(f"LATENCY {verdict}: {lanes} lanes and {lags} lags, "
          f"{'fixed at ' + str(arguments.registers) if fixed else 'not fixed at ' + str(arguments.registers)} "
          f"registers from the port pins to the accumulator")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
