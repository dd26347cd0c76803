"""The design description of the patched copy, with its files and case folder under the copy's path."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("prefix", help="folder of the patched copy, relative to the repository")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    prefix = args.prefix.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench.get("data") or []]
    # run names stay those of the released bench
    bench["plusargs"] = {entry.lstrip("+").replace(" +", ","): f"{entry} +cases={prefix}tests/cases/"
                         for entry in bench["plusargs"]}
    design["spec"] = design["spec"]
    design["model"] = prefix + design["model"]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
