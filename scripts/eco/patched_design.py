#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""

import argparse
import json
import sys


def prefixed(path, prefix):
    if path.startswith("/") or path.startswith("$"):
        return path
    return f"{prefix}/{path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy, rewritten in place")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # point every source, bench file and case folder at the copy
    design["files"] = [prefixed(path, args.prefix) for path in design["files"]]
    design["inc"] = [prefixed(path, args.prefix) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [prefixed(path, args.prefix) for path in bench["files"]]
    bench["inc"] = [prefixed(path, args.prefix) for path in bench.get("inc", [])]
    bench["data"] = [prefixed(path, args.prefix) for path in bench.get("data", [])]
    cases = prefixed("tests/cases", args.prefix)
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
    if "model" in design:
        design["model"] = prefixed(design["model"], args.prefix)

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"patched_design: {args.design} points at {args.prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
