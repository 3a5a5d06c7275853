#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_compare.py  Hand-off timing against sign-off and the models
# ---------------------------------------------------------------------------
# Run as: python3 flow/handoff_compare.py --report REPORT_JSON --odb ODB --odb-key KEY
#           --modes "func ..." --corners "slow_... ..." --results DIR
#           --models "irb_chip_slow_... ..." --model-dir DIR

import argparse
import hashlib
import json
import os
import re
import sys

from liberty_text import attribute, groups

# Both sides time the same netlist, parasitics and constraints, so they
# differ only by the rounding of written numbers (below 1 ps). 10 ps is a
# fifth of the least slack that sign-off reports and 0.12% of the clk
# period, so no view that passes can turn a met check into a failed one by
# more than that.
TOLERANCE_NS = 0.010

CHECKS = {
    "setup_rising": ("setup", "^"),
    "setup_falling": ("setup", "v"),
    "hold_rising": ("hold", "^"),
    "hold_falling": ("hold", "v"),
}

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff_compare: FAIL {message}", flush=True)


def stop(message):
    print(f"handoff_compare: FAIL {message}", flush=True)
    sys.exit(1)


def read_rows(path, kind):
    if not os.path.exists(path):
        stop(f"{path} not found")
    rows = []
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != kind:
                stop(f"unparsed line in {path}: {line.strip()}")
            rows.append(fields[1:])
    return rows


def numbers(table):
    values = re.search(r'values\("([^"]*)"\)', table)
    if not values:
        stop("table without values")
    return [float(value) for value in values.group(1).split(",")]


def model_arcs(path):
    """Check values and clock-to-output tables of a model, keyed as the flat rows."""
    if not os.path.exists(path):
        stop(f"{path} not found")
    with open(path) as source:
        text = source.read()
    loads = None
    for template in groups(text, "lu_table_template"):
        loads = [float(value) for value in
                 re.search(r'index_1\("([^"]*)"\)', template).group(1).split(",")]
    checks = {}
    outputs = {}
    for pin in groups(text, "pin"):
        name = re.match(r'\s*pin\("([^"]+)"\)', pin).group(1)
        for timing in groups(pin, "timing"):
            kind = attribute(timing, "timing_type")
            related = attribute(timing, "related_pin")
            if kind in CHECKS:
                check, edge = CHECKS[kind]
                for data_edge in ("rise", "fall"):
                    for table in groups(timing, f"{data_edge}_constraint"):
                        checks[(name, related, edge, check, data_edge)] = numbers(table)[0]
            elif kind in ("rising_edge", "falling_edge", "combinational"):
                for data_edge in ("rise", "fall"):
                    if kind == "combinational":
                        launch = data_edge
                    else:
                        launch = "rise" if kind == "rising_edge" else "fall"
                    for table in groups(timing, f"cell_{data_edge}"):
                        outputs[(name, related, launch, data_edge)] = numbers(table)
    return loads, checks, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--odb-key", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--model-dir", required=True)
    args = parser.parse_args()

    # Sign-off report of this database
    if not os.path.exists(args.report):
        stop(f"sign-off report {args.report} not found")
    with open(args.report) as source:
        report = json.load(source)
    with open(args.odb, "rb") as source:
        odb_hash = hashlib.sha256(source.read()).hexdigest()
    signed = report.get("inputs", {}).get(args.odb_key)
    if signed != odb_hash:
        stop(f"sign-off report {args.report} is of another database "
             f"({args.odb_key} {signed}, hand-off {odb_hash})")
    figures = report.get("figures", {})

    # Slack of every mode and corner
    print(f"{'Mode':8s} {'Corner':17s} {'Check':6s} {'Sign-off':>10s} {'Hand-off':>10s} {'Diff':>8s}")
    compared = 0
    for corner in args.corners.split():
        for mode in args.modes.split():
            rows = read_rows(os.path.join(args.results, f"slack_{mode}_{corner}.tsv"), "slack")
            found = {(row[0], row[1], row[2]): float(row[3]) for row in rows}
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                signoff = figures.get(name)
                if isinstance(signoff, dict):
                    signoff = signoff.get("value")
                if not isinstance(signoff, (int, float)):
                    fail(f"sign-off report has no figure {name}")
                    continue
                if (mode, corner, check) not in found:
                    fail(f"no hand-off {check} slack for {mode} at {corner}")
                    continue
                handoff = found[(mode, corner, check)]
                difference = handoff - signoff
                print(f"{mode:8s} {corner:17s} {check:6s} {signoff:10.4f} {handoff:10.4f} {difference:8.4f}")
                compared += 1
                if abs(difference) > TOLERANCE_NS:
                    fail(f"{check} slack of {mode} at {corner}: hand-off {handoff:.4f} ns, "
                         f"sign-off {signoff:.4f} ns")

    # Models against flat port timing
    worst_check = 0.0
    worst_output = 0.0
    arcs = 0
    for model in args.models.split():
        loads, checks, outputs = model_arcs(os.path.join(args.model_dir, f"{model}.lib"))
        flat_checks = {}
        flat_outputs = {}
        path = os.path.join(args.results, f"model_{model}.tsv")
        if not os.path.exists(path):
            stop(f"{path} not found")
        with open(path) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "check" and len(fields) == 7:
                    flat_checks[tuple(fields[1:6])] = float(fields[6])
                elif fields[0] == "output" and len(fields) == 7:
                    flat_outputs.setdefault(tuple(fields[1:5]), {})[float(fields[5])] = float(fields[6])
                else:
                    stop(f"unparsed line in {path}: {line.strip()}")

        for key in sorted(set(checks) | set(flat_checks)):
            if key not in checks:
                fail(f"{model}: flat {key[3]} check {' '.join(key)} has no arc in the model")
            elif key not in flat_checks:
                fail(f"{model}: model arc {' '.join(key)} has no flat path")
            else:
                difference = checks[key] - flat_checks[key]
                worst_check = max(worst_check, abs(difference))
                arcs += 1
                if abs(difference) > TOLERANCE_NS:
                    fail(f"{model}: {' '.join(key)} model {checks[key]:.4f} ns, flat {flat_checks[key]:.4f} ns")

        for key in sorted(set(outputs) | set(flat_outputs)):
            if key not in outputs:
                fail(f"{model}: flat output path {' '.join(key)} has no arc in the model")
            elif key not in flat_outputs:
                fail(f"{model}: model arc {' '.join(key)} has no flat path")
            else:
                for load, value in zip(loads, outputs[key]):
                    if load not in flat_outputs[key]:
                        fail(f"{model}: no flat value of {' '.join(key)} at {load} pF")
                        continue
                    difference = value - flat_outputs[key][load]
                    worst_output = max(worst_output, abs(difference))
                    if abs(difference) > TOLERANCE_NS:
                        fail(f"{model}: {' '.join(key)} at {load} pF model {value:.4f} ns, "
                             f"flat {flat_outputs[key][load]:.4f} ns")
                arcs += 1

    print(f"handoff_compare: {compared} slacks against sign-off, {arcs} model arcs against flat timing, "
          f"worst model difference {worst_check * 1000:.2f} ps checks, {worst_output * 1000:.2f} ps outputs")
    if failures:
        stop(f"{len(failures)} differences over {TOLERANCE_NS * 1000:.0f} ps or missing")
    print(f"handoff_compare: PASS within {TOLERANCE_NS * 1000:.0f} ps")


if __name__ == "__main__":
    main()
