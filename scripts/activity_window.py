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


def last_time(handle):
    size = handle.seek(0, 2)
    back = max(0, size - CHUNK)
    handle.seek(back)
    chunk = handle.read(size - back)
    index = chunk.rfind(b"\n#")
    if index < 0:
        raise CheckError("no time stamp at the end of the dump")
    return int(chunk[index + 2:chunk.index(b"\n", index + 1)])


def copy(handle, output, offset, stop):
    handle.seek(offset)
    remaining = stop - offset
    while remaining > 0:
        chunk = handle.read(min(CHUNK, remaining))
        if not chunk:
            break
        output.write(chunk)
        remaining -= len(chunk)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="scope of the design top, dot separated")
    parser.add_argument("--valid", default="s_axis_tvalid")
    parser.add_argument("--part", choices=("stream", "before", "after"), default="stream",
                        help="the streaming window, or the run before or after it")
    arguments = parser.parse_args()

    try:
        dump = Dump(arguments.dump)
        valid = dump.find(arguments.scope, arguments.valid).code
        rise = f"1{valid}\n"
        values = {}
        start = None
        time = 0
        offset = dump.header_bytes
        stamp = offset
        for line in dump.lines():
            offset += len(line)
            first = line[0]
            if first == "#":
                time = int(line[1:])
                stamp = offset - len(line)
            elif first in "bBrR":
                values[line[1:].split()[1]] = line
            elif first in "01xzXZ":
                if line == rise:
                    start = time
                    break
                values[line[1:-1]] = line
        if start is None:
            raise CheckError(f"{arguments.dump}: {arguments.valid} never rises")
        if arguments.part == "before":
            return cut_before(dump, arguments, stamp, start)
        values[valid] = rise

        with open(arguments.dump, "rb") as handle:
            fall = last_fall(handle, offset - 1, valid.encode())
            if fall is None:
                raise CheckError(f"{arguments.dump}: {arguments.valid} does not fall after its last rise")
            end = time_before(handle, fall)
            cut = next_time(handle, fall)
            if arguments.part == "after":
                return cut_after(dump, arguments, handle, values, offset, end, cut)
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


def cut_before(dump, arguments, stamp, start):
    with open(arguments.dump, "rb") as handle, open(arguments.output, "wb") as output:
        output.write("".join(dump.header).encode())
        copy(handle, output, dump.header_bytes, stamp)
        output.write(f"#{start}\n".encode())
        begin = first_time(dump)
    return report(dump, "before", begin, start)


def cut_after(dump, arguments, handle, values, offset, end, cut):
    # The values at the end of the stream are needed to start the window, so the stream is read through.
    if cut is None:
        raise CheckError(f"{arguments.dump}: nothing after the streaming window")
    lines = dump.lines()
    for line in lines:
        offset += len(line)
        first = line[0]
        if first in "bBrR":
            values[line[1:].split()[1]] = line
        elif first in "01xzXZ":
            values[line[1:-1]] = line
        if offset >= cut:
            break
    if offset != cut:
        raise CheckError(f"{arguments.dump}: lost the end of the streaming window")
    last = last_time(handle)
    with open(arguments.output, "wb") as output:
        output.write("".join(dump.header).encode())
        output.write(f"#{end}\n$dumpvars\n".encode())
        output.write("".join(values.values()).encode())
        output.write(b"$end\n")
        copy(handle, output, cut, handle.seek(0, 2))
    return report(dump, "after", end, last)


def first_time(dump):
    with open(dump.path, "rb") as handle:
        handle.seek(dump.header_bytes)
        for line in handle:
            if line.startswith(b"#"):
                return int(line[1:])
    raise CheckError(f"{dump.path}: no time stamp")


def report(dump, part, begin, end):
    if end <= begin:
        print(f"WINDOW FAIL: {dump.path}: nothing {part} the streaming window")
        return 1
    scale = dump.timescale_ps / 1000.0
    print(f"WINDOW {begin * scale:.3f} {end * scale:.3f} ns, {(end - begin) * scale:.1f} ns {part} the stream")
    return 0


if __name__ == "__main__":
    sys.exit(main())
