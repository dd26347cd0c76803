"""Register settings that a testbench program makes, read from its case file."""

from netlist import CheckError

CONTROL = 0x0001
LANE_MASK = 0x0007
WRITE = 0x01
DONE = 1


def read_words(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise CheckError(f"{path} line {number}: not a program word") from None
    if not words:
        raise CheckError(f"{path}: empty program")
    return words


def settings(path, lanes):
    """Engine enable, coarse enable and lane mask as the program leaves them while samples stream."""
    enabled = False
    coarse = False
    mask = (1 << lanes) - 1
    for word in read_words(path):
        operation = word >> 56
        argument = (word >> 32) & 0xFFFFFF
        data = word & 0xFFFFFFFF
        if operation == 0x00:
            break
        if operation != WRITE or (argument >> 16) & 0x3 != DONE:
            continue
        address = argument & 0x3FFF
        if address == CONTROL:
            enabled |= bool(data & 1)
            coarse |= bool(data & 2)
        elif address == LANE_MASK:
            mask = data & ((1 << lanes) - 1)
    return enabled, coarse and enabled, mask if enabled else 0
