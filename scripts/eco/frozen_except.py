#!/usr/bin/env python3
"""Write the ECO's frozen exceptions and cell goal into its sign-off configuration."""

import argparse
import re
import sys

BEGIN = "# Cells that the ECO removes, written by scripts/eco/frozen_except.py from the ECO's cell list"
END = "# End of the removed cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration, rewritten in place")
    parser.add_argument("--cells", required=True, help="the ECO's list of added, removed and resized cells")
    parser.add_argument("--summary", required=True, help="the ECO's summary")
    args = parser.parse_args()

    removed = []
    resized = []
    with open(args.cells) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "removed":
                removed.append(words[1].replace("\\", ""))
            elif words and words[0] == "resized":
                resized.append(words[1].replace("\\", ""))
    if resized:
        raise SystemExit(f"frozen_except: the ECO resized start cells, which need a reason each: {', '.join(resized)}")

    changed = None
    with open(args.summary) as handle:
        for line in handle:
            found = re.match(r"changed logic cells\s+(\d+)$", line.strip())
            if found:
                changed = int(found.group(1))
    if changed is None:
        raise SystemExit(f"frozen_except: {args.summary} has no line of changed logic cells")

    with open(args.config) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        raise SystemExit(f"frozen_except: {args.config} has no block of removed cells")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    block = BEGIN + "\n" + "".join(f'    "{name}",\n' for name in sorted(removed)) + "    " + END
    text = head + block + tail
    text, count = re.subn(r'(figure = "cells_added"\nmax = )\d+', rf"\g<1>{2 * changed}", text)
    if count != 1:
        raise SystemExit(f"frozen_except: {args.config} has no cells_added goal")
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"frozen_except: {len(removed)} removed cells listed, cells_added at most {2 * changed} "
          f"(twice {changed} cells of changed logic)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
