#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# forwarded_clock.py  Forwarded clock arc in a written timing model
# ---------------------------------------------------------------------------
# Run as: python3 flow/forwarded_clock.py --lib RAW --out LIB --pin vout_clk --clock smp_clk

import argparse
import re
import sys

from liberty_text import group_end, groups


def fail(message):
    print(f"forwarded_clock: FAIL {message}", flush=True)
    sys.exit(1)


def table(timing, name):
    found = groups(timing, name)
    if len(found) != 1:
        fail(f"{len(found)} {name} tables in one arc")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--clock", required=True)
    args = parser.parse_args()

    with open(args.lib) as source:
        text = source.read()

    pins = [match.start() for match in re.finditer(rf'^[ \t]*pin\("{re.escape(args.pin)}"\)', text, re.M)]
    if len(pins) != 1:
        fail(f"{len(pins)} pins named {args.pin} in {args.lib}")
    pin_start = pins[0]
    pin_end = group_end(text, pin_start)
    pin = text[pin_start:pin_end]

    # write_timing_model sees the forwarded clock as data launched by its
    # own clock edges: the rise of the rising-edge arc and the fall of the
    # falling-edge arc are the pad-to-pad delays, and the other two tables
    # are measured against the wrong edge. One positive-unate arc from the
    # source clock takes the two good halves, so that a generated clock can
    # be defined on the model's output.
    arcs = {}
    for timing in groups(pin, "timing"):
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        key = (related.group(1) if related else "", kind.group(1) if kind else "")
        if key in arcs:
            fail(f"two {key[1]} arcs from {key[0]} on {args.pin}")
        arcs[key] = timing
    # Arcs of other clocks stay as written (in shift mode a tck register
    # gates vout_clk while test_mode and QUIET are set)
    source_arcs = {key for key in arcs if key[0] == args.clock}
    if source_arcs != {(args.clock, "rising_edge"), (args.clock, "falling_edge")}:
        fail(f"arcs on {args.pin} from {args.clock} are {sorted(source_arcs)}, expected its two edges")
    others = len(arcs) - len(source_arcs)
    rise = arcs[(args.clock, "rising_edge")]
    fall = arcs[(args.clock, "falling_edge")]

    indent = re.match(r"[ \t]*", rise).group(0)
    body = indent + "  "
    arc = "\n".join([
        f"{indent}timing() {{",
        f'{body}related_pin : "{args.clock}";',
        f"{body}timing_sense : positive_unate;",
        f"{body}timing_type : combinational;",
        table(rise, "cell_rise"),
        table(rise, "rise_transition"),
        table(fall, "cell_fall"),
        table(fall, "fall_transition"),
        f"{indent}}}",
    ])

    kept = pin.replace(rise, "", 1).replace(fall, "", 1)
    kept = re.sub(r"\n[ \t]*(?=\n)", "", kept)
    close = kept.rindex("}")
    pin_indent = re.match(r"[ \t]*", pin).group(0)
    updated = kept[:close].rstrip() + "\n" + arc + "\n" + pin_indent + "}"

    with open(args.out, "w") as target:
        target.write(text[:pin_start] + updated + text[pin_end:])
    print(f"forwarded_clock: PASS {args.pin} from {args.clock} as one combinational arc, "
          f"{others} arcs of other clocks kept", flush=True)


if __name__ == "__main__":
    main()
