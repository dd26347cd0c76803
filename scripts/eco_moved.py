"""Wiring that an ECO changed: the nets of the start DEF whose routes differ in the ECO's DEF."""

import argparse
import re
import sys


def routes(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise ValueError(f"{path}: no NETS section")
    found = {}
    for block in re.split(r"\n\s+- ", text[start.end():end.start()])[1:]:
        name = block.split(None, 1)[0]
        routed = block.find("+ ROUTED")
        use = re.search(r"\+ USE (\w+)", block)
        found[name] = (re.sub(r"\s+", " ", block[routed:]) if routed >= 0 else "", use.group(1) if use else "")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--changes", action="append", default=[], help="change lists of the ECO stages")
    args = parser.parse_args()
    try:
        before = routes(args.start)
        after = routes(args.eco)
    except (OSError, ValueError) as error:
        print(f"eco moved: {error}")
        return 1
    listed = set()
    for path in args.changes:
        with open(path) as handle:
            listed |= {line.split()[1] for line in handle if line.startswith("net ")}
    kept = [name for name in before if name in after]
    moved = [name for name in kept if before[name][0] != after[name][0]]
    clocks = [name for name in moved if before[name][1] == "CLOCK" and name not in listed]
    signals = [name for name in moved if before[name][1] != "CLOCK" and name not in listed]
    print(f"MOVED nets of the start {len(before)}, removed {len(before) - len(kept)}, new {len(after) - len(kept)}")
    print(f"MOVED kept nets with other wiring {len(moved)}: {len(moved) - len(clocks) - len(signals)} changed by the logic stage, "
          f"{len(signals)} other signal nets, {len(clocks)} other clock nets")
    for name in clocks:
        print(f"clock {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
