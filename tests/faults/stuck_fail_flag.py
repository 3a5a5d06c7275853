#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stuck_fail_flag.py  MBIST fail flag of one macro held at zero
# ---------------------------------------------------------------------------
# Run as: python3 tests/faults/stuck_fail_flag.py --netlist V

import argparse
import re
import sys

# FAIL bit 7 of the MBIST register, macro u_hist.u_mem3
REGISTER = r"\u_core.mbist_fail[3]_reg"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist, written back in place")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    pattern = re.compile(r"(" + re.escape(REGISTER) + r" +\([^;]*?\.D\()([^()]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)
    if count != 1:
        sys.exit(f"{count} D pins of {REGISTER} found")
    with open(args.netlist, "w") as target:
        target.write(text)
    print(f"D of {REGISTER} tied to 1'b0")


if __name__ == "__main__":
    main()
