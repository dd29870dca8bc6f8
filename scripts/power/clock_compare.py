"""Compare two dumps of scripts/power/clock_arrivals.tcl: an estimate and an extraction of the same tree.

Reports the latest register of each, the difference (second less first) over the registers that both
hold, by the number of sg13g2_buf_2 cells on the path, and the stages (a cell's input to the next cell's
input) whose delay differs most. Written for make clock-compare.
"""
import argparse
import collections
import statistics
import sys


def load(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] != "R" or len(fields) not in (3, 4):
                sys.exit(f"clock_compare: unparsed line in {path}: {line.rstrip()}")
            cells = [cell.split(":") for cell in fields[3].split(",")] if len(fields) == 4 else []
            if any(len(cell) != 3 for cell in cells):
                sys.exit(f"clock_compare: unparsed path in {path}: {line.rstrip()}")
            registers[fields[1]] = (float(fields[2]), cells)
    if not registers:
        sys.exit(f"clock_compare: no register in {path}")
    return registers


def stages(registers):
    delays = {}
    masters = {}
    for name, (arrival, cells) in registers.items():
        for index, (cell, master, start) in enumerate(cells):
            end = float(cells[index + 1][2]) if index + 1 < len(cells) else arrival
            following = cells[index + 1][0] if index + 1 < len(cells) else name
            delays[(cell, following)] = end - float(start)
            masters[cell] = master
    return delays, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--stages", type=int, default=10)
    args = parser.parse_args()
    first = load(args.first)
    second = load(args.second)
    common = sorted(set(first) & set(second))
    if not common:
        sys.exit("clock_compare: the dumps share no register")
    print(f"registers: {len(first)} and {len(second)}, {len(common)} in both")
    for label, registers in (("first", first), ("second", second)):
        latest = max(registers, key=lambda name: registers[name][0])
        earliest = min(registers, key=lambda name: registers[name][0])
        print(f"{label}: {registers[earliest][0]:.3f} to {registers[latest][0]:.3f} ns, latest {latest}")
    differences = sorted(second[name][0] - first[name][0] for name in common)
    count = len(differences)
    print("second less first: mean %.3f ns, standard deviation %.3f ns, 1st percentile %.3f ns, 99th %.3f ns"
          % (statistics.mean(differences), statistics.pstdev(differences),
             differences[count // 100], differences[-1 - count // 100]))
    by_cells = collections.defaultdict(list)
    for name in common:
        cells = sum(1 for cell in first[name][1] if cell[1] == "sg13g2_buf_2")
        by_cells[cells].append(second[name][0] - first[name][0])
    for cells in sorted(by_cells):
        values = by_cells[cells]
        print("  %d sg13g2_buf_2 on the path: %5d registers, mean %.3f ns, %.3f to %.3f ns"
              % (cells, len(values), statistics.mean(values), min(values), max(values)))
    first_stages, masters = stages(first)
    second_stages, _ = stages(second)
    rows = sorted((second_stages[key] - first_stages[key], key) for key in first_stages if key in second_stages)
    print(f"stages whose delay differs most (second less first), of {len(rows)}:")
    for delta, (cell, following) in rows[:args.stages] + rows[-args.stages:]:
        print("  %+.3f ns  %s (%s) to %s: %.3f against %.3f ns"
              % (delta, cell, masters[cell], following, second_stages[(cell, following)], first_stages[(cell, following)]))


if __name__ == "__main__":
    main()
