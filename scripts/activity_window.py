#!/usr/bin/env python3
"""Cut a dump down to its streaming window, from the first rise of s_axis_tvalid to its last fall."""

import argparse
import sys

from netlist import CheckError
from vcd import Dump

CHUNK = 1 << 26


def last_fall(handle, start, valid):
    # The window's end is found by byte search, because the dumps of the long runs hold gigabytes.
    fall = b"\n0" + valid + b"\n"
    rise = b"\n1" + valid + b"\n"
    found = None
    position = start
    handle.seek(start)
    while True:
        chunk = handle.read(CHUNK)
        if not chunk:
            break
        for pattern, kind in ((fall, "fall"), (rise, "rise")):
            index = chunk.rfind(pattern)
            if index >= 0 and (found is None or position + index > found[0]):
                found = (position + index, kind)
        position += len(chunk) - len(fall)
        if len(chunk) < CHUNK:
            break
        handle.seek(position)
    if found is None or found[1] != "fall":
        return None
    return found[0] + 1


def time_before(handle, offset):
    back = max(0, offset - CHUNK)
    handle.seek(back)
    chunk = handle.read(offset - back)
    index = chunk.rfind(b"\n#")
    if index < 0:
        raise CheckError("no time before the last fall")
    line = chunk[index + 2:chunk.index(b"\n", index + 1)]
    return int(line)


def next_time(handle, offset):
    handle.seek(offset)
    position = offset
    while True:
        chunk = handle.read(CHUNK)
        if not chunk:
            return None
        index = chunk.find(b"\n#")
        if index >= 0:
            return position + index + 1
        position += len(chunk)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="scope of the design top, dot separated")
    parser.add_argument("--valid", default="s_axis_tvalid")
    arguments = parser.parse_args()

    try:
        dump = Dump(arguments.dump)
        valid = dump.find(arguments.scope, arguments.valid).code
        rise = f"1{valid}\n"
        values = {}
        start = None
        time = 0
        offset = dump.header_bytes
        for line in dump.lines():
            offset += len(line)
            first = line[0]
            if first == "#":
                time = int(line[1:])
            elif first in "bBrR":
                values[line[1:].split()[1]] = line
            elif first in "01xzXZ":
                if line == rise:
                    start = time
                    break
                values[line[1:-1]] = line
        if start is None:
            raise CheckError(f"{arguments.dump}: {arguments.valid} never rises")
        values[valid] = rise

        with open(arguments.dump, "rb") as handle:
            fall = last_fall(handle, offset - 1, valid.encode())
            if fall is None:
                raise CheckError(f"{arguments.dump}: {arguments.valid} does not fall after its last rise")
            end = time_before(handle, fall)
            cut = next_time(handle, fall)
            with open(arguments.output, "wb") as output:
                output.write("".join(dump.header).encode())
                output.write(f"#{start}\n$dumpvars\n".encode())
                output.write("".join(values.values()).encode())
                output.write(b"$end\n")
                handle.seek(offset)
                remaining = (cut if cut is not None else handle.seek(0, 2)) - offset
                handle.seek(offset)
                while remaining > 0:
                    chunk = handle.read(min(CHUNK, remaining))
                    if not chunk:
                        break
                    output.write(chunk)
                    remaining -= len(chunk)
                output.write(f"#{end}\n".encode())
        if end <= start:
            raise CheckError(f"{arguments.dump}: empty streaming window")
    except (CheckError, OSError, ValueError) as error:
        print(f"WINDOW FAIL: {error}")
        return 1

    scale = dump.timescale_ps / 1000.0
    print(f"WINDOW {start * scale:.3f} {end * scale:.3f} ns, {(end - start) * scale:.1f} ns of streaming")
    return 0


if __name__ == "__main__":
    sys.exit(main())
