#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# model_ocv.py  Sign-off derates folded into a written timing model
# ---------------------------------------------------------------------------
# Run as: python3 flow/model_ocv.py --lib RAW --margins TSV --sdc MODEL_SDC --out LIB

import argparse
import re
import sys

from liberty_text import attribute, groups

CHECKS = {
    "setup_rising": ("setup", "^"),
    "setup_falling": ("setup", "v"),
    "hold_rising": ("hold", "^"),
    "hold_falling": ("hold", "v"),
}


def fail(message):
    print(f"model_ocv: FAIL {message}", flush=True)
    sys.exit(1)


def derates(sdc_path):
    found = {}
    with open(sdc_path) as source:
        for line in source:
            if not line.startswith("set_timing_derate"):
                continue
            match = re.fullmatch(r"set_timing_derate -(early|late) ([0-9.]+)", line.strip())
            if not match or match.group(1) in found:
                fail(f"derate line not of the one global form: {line.strip()}")
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        fail(f"{sdc_path} gives derates {sorted(found)}, expected early and late")
    return found["early"], found["late"]


def scaled(table, factor):
    values = re.search(r"values\(([^)]*)\)", table)
    if not values:
        fail("table without values")
    numbers = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?",
                     lambda number: f"{float(number.group(0)) * factor:.5f}", values.group(1))
    return table[:values.start(1)] + numbers + table[values.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    early, late = derates(args.sdc)

    margins = {}
    with open(args.margins) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed margin line: {line.strip()}")
            key = tuple(fields[:5])
            if key in margins:
                fail(f"two margins for {' '.join(key)}")
            margins[key] = float(fields[5])

    with open(args.lib) as source:
        text = source.read()

    # Checks take the measured margins, delays the late derate
    used = set()
    delays = 0
    for pin in groups(text, "pin"):
        name = re.match(r'\s*pin\("([^"]+)"\)', pin).group(1)
        new_pin = pin
        for timing in groups(pin, "timing"):
            kind = attribute(timing, "timing_type")
            related = attribute(timing, "related_pin")
            new_timing = timing
            if kind in CHECKS:
                check, edge = CHECKS[kind]
                for data_edge in ("rise", "fall"):
                    for table in groups(timing, f"{data_edge}_constraint"):
                        key = (name, related, edge, check, data_edge)
                        if key not in margins:
                            fail(f"no measured margin for {' '.join(key)}")
                        used.add(key)
                        value = re.sub(r'values\("[^"]*"\)', f'values("{margins[key]:.5f}")', table)
                        new_timing = new_timing.replace(table, value, 1)
            elif kind in ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"):
                factor = early if kind == "min_clock_tree_path" else late
                for head in ("cell_rise", "cell_fall"):
                    for table in groups(timing, head):
                        new_timing = new_timing.replace(table, scaled(table, factor), 1)
                        delays += 1
            else:
                fail(f"pin {name} has a {kind} arc, which this script does not derate")
            new_pin = new_pin.replace(timing, new_timing, 1)
        text = text.replace(pin, new_pin, 1)

    unused = sorted(set(margins) - used)
    if unused:
        fail(f"{len(unused)} measured margins have no arc in the model, first {' '.join(unused[0])}")

    with open(args.out, "w") as target:
        target.write(text)
    print(f"model_ocv: PASS {len(used)} check values measured with derates, "
          f"{delays} delay tables scaled by {late} (min clock tree {early})", flush=True)


if __name__ == "__main__":
    main()
