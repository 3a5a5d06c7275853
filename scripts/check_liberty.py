#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_liberty.py  Flow and sign-off read the same cell Liberty
# ---------------------------------------------------------------------------
# Run as: python3 scripts/check_liberty.py [--settings flow/liberty.mk]
#         [--config signoff/irb_chip.toml]

import argparse
import os
import re
import sys
import tomllib

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def fail(message):
    print(f"liberty: FAIL {message}")
    sys.exit(1)


def make_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def expand(text, values):
    text = re.sub(r"\$\((\w+)\)", lambda match: values.get(match.group(1), match.group(0)), text)
    text = re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), text)
    if "$" in text:
        fail(f"unresolved name in {text}")
    return os.path.normpath(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/liberty.mk")
    parser.add_argument("--config", default="signoff/irb_chip.toml")
    parser.add_argument("--flow-config", default="flow/config.mk")
    args = parser.parse_args()

    # Flow setting
    values = {"PDK_ROOT": os.environ.get("PDK_ROOT", "/opt/pdk")}
    settings = make_settings(args.settings)
    for name in ("IRB_STDCELL_LIB_DIR", "IRB_STDCELL_REVISION"):
        if name not in settings:
            fail(f"{name} not set in {args.settings}")
    folder = expand(settings["IRB_STDCELL_LIB_DIR"], values)
    revision = settings["IRB_STDCELL_REVISION"]

    # Flow corners
    flow = make_settings(args.flow_config)
    for corner, name in (("slow_1p08V_125C", "SLOW_LIB_FILES"), ("fast_1p32V_m40C", "FAST_LIB_FILES")):
        words = flow.get(name, "").split()
        expected = f"$(IRB_STDCELL_LIB_DIR)/sg13g2_stdcell_{corner}.lib"
        if not words or words[0] != expected:
            fail(f"{name} in {args.flow_config} does not start with {expected}")

    # Sign-off corners
    with open(args.config, "rb") as source:
        config = tomllib.load(source)
    entries = {entry.get("name"): entry for entry in config.get("corner", [])}
    for corner in CORNERS:
        expected = os.path.join(folder, f"sg13g2_stdcell_{corner}.lib")
        if corner not in entries:
            fail(f"no [[corner]] {corner} in {args.config}")
        libs = entries[corner].get("lib")
        if not libs:
            fail(f"[[corner]] {corner} has no lib entry in {args.config}")
        libs = [libs] if isinstance(libs, str) else libs
        named = [expand(lib, values) for lib in libs]
        if named != [expected]:
            fail(f"[[corner]] {corner} reads {named}, the flow reads {expected}")
        if not os.path.isfile(expected):
            fail(f"{expected} not found")
        with open(expected) as source:
            head = source.read(4000)
        match = re.search(r'revision\s*:\s*"\$Revision:\s*([\d.]+)\s*\$"', head)
        if not match:
            fail(f"no revision line in {expected}")
        if match.group(1) != revision:
            fail(f"{expected} is revision {match.group(1)}, the flow setting says {revision}")
        print(f"liberty: {corner} {expected} revision {revision}")

    print(f"liberty: PASS flow and sign-off read revision {revision} at {len(CORNERS)} corners")


if __name__ == "__main__":
    main()
