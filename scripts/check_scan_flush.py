#!/usr/bin/env python3
"""Scan shift through every chain: each scan output repeats the input after exactly its chain length."""

import argparse
import sys

from netlist import CheckError

MARKER_BITS = 7


def read_chains(path):
    lengths = {}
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
            lengths[chain] = length
    if not lengths:
        raise CheckError(f"{path}: no chains")
    return lengths


def read_shift(path, chains):
    inputs = []
    outputs = {chain: [] for chain in range(chains)}
    ended = False
    with open(path) as handle:
        for line in handle:
            if not line.startswith("SHIFT"):
                continue
            words = line.split()
            if words == ["SHIFT", "END"]:
                ended = True
                break
            if len(words) != 4 or int(words[1]) != len(inputs) or len(words[3]) < chains or words[2] not in ("0", "1"):
                raise CheckError(f"{path}: unread line {line.strip()}")
            inputs.append(words[2])
            bits = words[3][::-1]
            for chain in range(chains):
                outputs[chain].append(bits[chain].lower())
    if not ended:
        raise CheckError(f"{path}: the shift did not finish")
    return "".join(inputs), {chain: "".join(bits) for chain, bits in outputs.items()}


def delay_of(inputs, outputs):
    # output bit k repeats input bit k + 1 - length, so the length is one more than the delay
    for delay in range(len(outputs) - MARKER_BITS - 4):
        tail = outputs[delay:]
        if tail == inputs[:len(tail)]:
            return delay + 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="simulation log with SHIFT lines")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch step")
    parser.add_argument("--expect", type=int, default=8, help="number of chains")
    arguments = parser.parse_args()

    try:
        lengths = read_chains(arguments.chains)
        if sorted(lengths) != list(range(arguments.expect)):
            raise CheckError(f"chains {sorted(lengths)} listed, expected 0 to {arguments.expect - 1}")
        inputs, outputs = read_shift(arguments.log, arguments.expect)
        if len(inputs) < max(lengths.values()) + MARKER_BITS + 8:
            raise CheckError(f"{len(inputs)} shift cycles are too few for a chain of {max(lengths.values())}")
    except (CheckError, OSError, ValueError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    failed = False
    print(f"{'chain':>5} {'listed':>7} {'shifted':>8}")
    for chain in sorted(lengths):
        shifted = delay_of(inputs, outputs[chain])
        good = shifted == lengths[chain]
        failed |= not good
        print(f"{chain:>5} {lengths[chain]:>7} {shifted if shifted else 'none':>8}{'' if good else '  FAIL'}")
    spread = max(lengths.values()) - min(lengths.values())
    if spread > 1:
        print(f"chains differ by {spread} flops")
        failed = True
    total = sum(lengths.values())
    verdict = "FAIL" if failed else "PASS"
    print(f"SCAN {verdict}: {len(lengths)} chains, {total} flops, lengths {min(lengths.values())} to {max(lengths.values())}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
