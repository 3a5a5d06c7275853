#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# liberty_compare.py  Cell delays of two Liberty revisions
# ---------------------------------------------------------------------------
# Run as: python3 scripts/liberty_compare.py OLD.lib NEW.lib [--slew NS] [--load PF]
#         [--cells CELL ...]

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from liberty_text import attribute, groups  # noqa: E402


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table_value(table, slew, load):
    index_1 = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', table).group(1))
    index_2 = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', table).group(1))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))]

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    row = bracket(index_1, slew)
    column = bracket(index_2, load)
    fraction_1 = (slew - index_1[row]) / (index_1[row + 1] - index_1[row])
    fraction_2 = (load - index_2[column]) / (index_2[column + 1] - index_2[column])
    low = rows[row][column] + fraction_2 * (rows[row][column + 1] - rows[row][column])
    high = rows[row + 1][column] + fraction_2 * (rows[row + 1][column + 1] - rows[row + 1][column])
    return low + fraction_1 * (high - low)


def cell_delays(path, slew, load, wanted):
    text = open(path).read()
    delays = {}
    for cell in groups(text, "cell"):
        name = re.match(r'\s*cell\s*\(\s*"?([\w]+)', cell).group(1)
        if wanted and name not in wanted:
            continue
        values = []
        for timing in groups(cell, "timing"):
            if attribute(timing, "timing_type") not in (None, "combinational", "rising_edge", "falling_edge"):
                continue
            for kind in ("cell_rise", "cell_fall"):
                for table in groups(timing, kind):
                    values.append(table_value(table, slew, load))
        if values:
            delays[name] = sum(values) / len(values)
    return delays


def pin_capacitances(path):
    ranges = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)', line)
        if match:
            cell = match.group(1)
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*(rise|fall)_capacitance_range\s*\(([^,]+),([^)]+)\)", line)
        if match:
            ranges[(cell, pin, match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return ranges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--slew", type=float, default=0.1)
    parser.add_argument("--load", type=float, default=0.005)
    parser.add_argument("--cells", nargs="*", default=[])
    args = parser.parse_args()

    # Input pin capacitance, whose range ends OpenSTA takes for max and min
    old_caps = pin_capacitances(args.old)
    new_caps = pin_capacitances(args.new)
    shared = [key for key in old_caps if key in new_caps and old_caps[key][0] > 0]
    if not shared:
        sys.exit("liberty_compare: no pin capacitance ranges read")
    for end, label in ((1, "max"), (0, "min")):
        changes = sorted(new_caps[key][end] / old_caps[key][end] - 1 for key in shared)
        print(f"pin capacitance, {label} of range: {len(changes)} pin ranges, mean {100 * sum(changes) / len(changes):+.1f}%, "
              f"median {100 * changes[len(changes) // 2]:+.1f}%, from {100 * changes[0]:+.1f}% to {100 * changes[-1]:+.1f}%")

    old = cell_delays(args.old, args.slew, args.load, set(args.cells))
    new = cell_delays(args.new, args.slew, args.load, set(args.cells))
    if not old or not new:
        sys.exit("liberty_compare: no cell delays read")
    print(f"{'cell':28s} {'old ns':>8s} {'new ns':>8s} {'change ps':>10s} {'change %':>9s}")
    for name in sorted(set(old) & set(new), key=lambda cell: new[cell] - old[cell], reverse=True):
        change = new[name] - old[name]
        print(f"{name:28s} {old[name]:8.4f} {new[name]:8.4f} {change * 1000:10.1f} {100 * change / old[name]:9.1f}")


if __name__ == "__main__":
    main()
