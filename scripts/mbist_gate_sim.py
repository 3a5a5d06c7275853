#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mbist_gate_sim.py  MBIST runs on the final netlist with slow SDF
# ---------------------------------------------------------------------------
# Run as: python3 scripts/mbist_gate_sim.py --odb DB --netlist V --spef SPEF --out DIR

import argparse
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = f"{PDK}/ihp-sg13g2/libs.ref"

CELL_MODEL = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
UDP_MODEL = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"
PAD_MODEL = f"{KIT}/sg13g2_io/verilog/sg13g2_io.v"
# Standard cells from the folder that flow/liberty.mk sets and the Makefile
# exports
STDCELL_LIB_DIR = os.environ.get("IRB_STDCELL_LIB_DIR")
if not STDCELL_LIB_DIR:
    sys.exit("mbist_gate: FAIL IRB_STDCELL_LIB_DIR is not set (flow/liberty.mk)")
SLOW_LIBS = [f"{STDCELL_LIB_DIR}/sg13g2_stdcell_slow_1p08V_125C.lib",
             f"{KIT}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
SRAM_LIB = KIT + "/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"

BENCH = os.path.join(REPOSITORY, "tb/irb_chip_tb.sv")
MONITOR = os.path.join(REPOSITORY, "tb/mbist_tap_monitor.v")
SRAM_MODELS = os.path.join(REPOSITORY, "tb/models")
SDF_SCRIPT = os.path.join(REPOSITORY, "scripts/write_slow_sdf.tcl")

# ===========================================================================
# Runs
# ===========================================================================
# FAIL bits of the MBIST register, from the interface specification,
# section 5.2
FAIL_BITS = {"u_hist.u_mem0": 4, "u_hist.u_mem1": 5, "u_hist.u_mem2": 6, "u_hist.u_mem3": 7,
             "u_hist.u_mem4": 8, "u_hist.u_mem5": 9, "u_trk.u_desc_mem": 10, "u_trk.u_rec_mem": 11,
             "u_trk.u_pri_mem": 12, "u_pred.u_bitmap_mem": 13}

# One pass run, then one fault for each macro type. Addresses and bits
# reach both ends of the arrays, and the two-port fault sits on port B's
# read path, which only the second March pass reads.
RUNS = [
    {"name": "pass", "macro": None, "type": None, "plusargs": ["+test=mbist"]},
    {"name": "fault_512x32", "macro": "u_hist.u_mem3", "type": "RM_IHPSG13_1P_512x32_c2_bm_bist",
     "plusargs": ["+test=mbist_fault", "+mem_fault=u_hist.u_mem3", "+mem_fault_addr=300",
                  "+mem_fault_bit=17", "+mem_fault_value=0"]},
    {"name": "fault_256x48", "macro": "u_trk.u_desc_mem", "type": "RM_IHPSG13_1P_256x48_c2_bm_bist",
     "plusargs": ["+test=mbist_fault", "+mem_fault=u_trk.u_desc_mem", "+mem_fault_addr=129",
                  "+mem_fault_bit=40", "+mem_fault_value=1"]},
    {"name": "fault_64x64", "macro": "u_trk.u_rec_mem", "type": "RM_IHPSG13_1P_64x64_c2_bm_bist",
     "plusargs": ["+test=mbist_fault", "+mem_fault=u_trk.u_rec_mem", "+mem_fault_addr=63",
                  "+mem_fault_bit=63", "+mem_fault_value=0"]},
    {"name": "fault_256x16", "macro": "u_trk.u_pri_mem", "type": "RM_IHPSG13_1P_256x16_c2_bm_bist",
     "plusargs": ["+test=mbist_fault", "+mem_fault=u_trk.u_pri_mem", "+mem_fault_addr=0",
                  "+mem_fault_bit=0", "+mem_fault_value=1"]},
    {"name": "fault_2p_256x16", "macro": "u_pred.u_bitmap_mem", "type": "RM_IHPSG13_2P_256x16_c2_bm_bist",
     "plusargs": ["+test=mbist_fault", "+mem_fault=u_pred.u_bitmap_mem", "+mem_fault_port=1",
                  "+mem_fault_addr=77", "+mem_fault_bit=9", "+mem_fault_value=0"]},
]

MB_DONE = 2
MB_PASS = 3

# The tdo pad alone takes nanoseconds at the slow corner
MIN_TDO_DELAY_NS = 1.0


def fail(message):
    print(f"mbist_gate: FAIL {message}", flush=True)
    sys.exit(1)


def run_tool(command, log, timeout, cwd=None, env=None):
    """Runs a command into a log and returns its status; a time-out or a
    tool that cannot start fails the check."""
    try:
        with open(log, "w") as target:
            result = subprocess.run(command, stdout=target, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd, env=env)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{os.path.basename(command[0])} did not finish: {error}")
    return result.returncode


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return os.path.abspath(path)


# ===========================================================================
# SDF
# ===========================================================================
def write_sdf(odb, spef, macro_types, out, threads):
    libraries = SLOW_LIBS + [SRAM_LIB.format(name) for name in sorted(macro_types)]
    for path in libraries + [odb, spef, SDF_SCRIPT]:
        need(path)
    sdf = os.path.join(out, "irb_chip_slow.sdf")
    if os.path.exists(sdf):
        os.remove(sdf)
    env = dict(os.environ, IRB_SDF_LIBS=" ".join(libraries), IRB_SDF_ODB=odb, IRB_SDF_SPEF=spef,
               IRB_SDF_OUT=sdf)
    log = os.path.join(out, "write_sdf.log")
    status = run_tool(["openroad", "-exit", "-no_init", "-threads", str(threads), SDF_SCRIPT], log, 1800,
                      cwd=REPOSITORY, env=env)
    with open(log) as source:
        text = source.read()
    if status or not os.path.isfile(sdf) or re.search(r"^\[ERROR", text, re.M):
        print(text.strip()[-2000:])
        fail(f"openroad did not write the SDF (status {status}), see {log}")
    slacks = re.findall(r"^SLACK (\w+) (-?[\d.]+) (\S+)$", text, re.M)
    if len(slacks) != 2:
        fail(f"no setup slack in {log}")
    return sdf, libraries, slacks


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(token):
    """Instance and pin of an SDF pin name, or None and the port."""
    match = re.match(r"^(.*[^\\])/([^/]+)$", token)
    if match is None:
        return None, token
    return unescape(match.group(1)), match.group(2)


def delay_values(text):
    """Largest rise and fall of the delay values of an SDF entry, None
    where a value is empty."""
    values = []
    for triple in re.findall(r"\(([^()]*)\)", text):
        numbers = [float(field) for field in triple.split(":") if field.strip()]
        values.append(max(numbers) if numbers else None)
    if len(values) == 1:
        values.append(values[0])
    return values[:2]


def worst(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return max(first, second)


IOPATH = re.compile(r"\(IOPATH (?:\((?:posedge|negedge) ([^()]+)\)|(\S+)) (\S+)((?: \([^()]*\))+)\)")
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+)((?: \([^()]*\))+)\)")
CLOCK_PINS = ("CLK", "BIST_CLK")


def read_sdf(sdf, cells):
    """Cell arcs, with the worst value over the conditions of an arc,
    wires into cell pins, and the read delay of each macro made of its
    clock wire, its slowest DOUT arc and its DOUT wire."""
    with open(sdf) as source:
        text = source.read()
    blocks = text.split("\n (CELL\n")
    if len(blocks) < 2:
        fail(f"no CELL in {sdf}")

    arcs = {}
    wires = {}
    macros = {name: {} for name, cell in cells.items() if cell.startswith("RM_IHPSG13")}
    left_out = {}
    spread = []

    def leave_out(kind, value):
        count, largest = left_out.get(kind, (0, 0.0))
        left_out[kind] = (count + 1, max(largest, value or 0.0))

    def add_macro(name, key, value):
        macros[name][key] = worst(macros[name].get(key), value)

    for block in blocks[1:]:
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', block)
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", block)
        if celltype is None or instance is None:
            fail(f"a CELL of {sdf} has no CELLTYPE or INSTANCE")
        celltype, name = celltype.group(1), unescape(instance.group(1).strip())

        # Wires, all in the top cell
        if name == "":
            for source_pin, load_pin, values in INTERCONNECT.findall(block):
                source_instance, source_port = split_pin(source_pin)
                load_instance, load_port = split_pin(load_pin)
                rise, fall = delay_values(values)
                delay = max(rise or 0.0, fall or 0.0)
                if source_instance is None or load_instance is None:
                    leave_out("wires to and from chip ports", delay)
                elif source_instance in macros:
                    add_macro(source_instance, f"{source_port.split('_')[0]}_wire", delay)
                elif load_instance in macros:
                    pin = re.sub(r"\[\d+\]$", "", load_port)
                    if pin.partition("_")[2] in CLOCK_PINS:
                        add_macro(load_instance, f"{pin.split('_')[0]}_clock", delay)
                    else:
                        leave_out("wires into macro inputs", delay)
                elif load_instance not in cells:
                    leave_out("wires to cells not in the netlist", delay)
                elif delay > 0.0:
                    wires.setdefault(load_instance, {})[load_port] = (rise or 0.0, fall or 0.0)
            continue

        if name not in cells:
            leave_out(f"arcs of {celltype} (not in the netlist)", 0.0)
            continue
        if cells[name] != celltype:
            fail(f"{name} is a {cells[name]} in the netlist and a {celltype} in the SDF")
        found = {}
        for edge_source, source_pin, load_pin, values in IOPATH.findall(block):
            source_pin = (edge_source or source_pin).strip()
            rise, fall = delay_values(values)
            found.setdefault((source_pin, load_pin), []).append((rise, fall))
        for (source_pin, load_pin), values in found.items():
            rise = max((value[0] for value in values if value[0] is not None), default=None)
            fall = max((value[1] for value in values if value[1] is not None), default=None)
            for value in values:
                for index, largest in ((0, rise), (1, fall)):
                    if value[index] is not None and largest - value[index] > 0.0:
                        spread.append(largest - value[index])
            if name in macros:
                prefix = load_pin.split("_")[0]
                add_macro(name, f"{prefix}_rise", rise)
                add_macro(name, f"{prefix}_fall", fall)
            else:
                arcs.setdefault(name, {})[(source_pin, load_pin)] = (rise or 0.0, fall or 0.0)
    return arcs, wires, macros, left_out, spread


# ===========================================================================
# Cell models with delays from parameters
# ===========================================================================
PATH = re.compile(r"(\(\s*(?:(?:posedge|negedge)\s+)?(\w+)\s*=>\s*\(?\s*(\w+)[^;]*?\)\s*=\s*)(\([^()]*\)|[\d.]+)(\s*;)")


def parameter(source_pin, load_pin, edge):
    return f"D_{source_pin}__{load_pin}_{edge}"


def timed_cells(out):
    """The kit's cell and pad models, copied, with each path delay of a
    specify block taken from a parameter. An instance then carries the
    delays of its SDF arcs as parameter values, so that nothing is looked
    up by name at run time. Delays keep 1 ps."""
    paths = {}
    files = []
    for model in (CELL_MODEL, PAD_MODEL):
        with open(need(model)) as source:
            text = source.read()
        parts = re.split(r"(?m)^(module\s+\w+\s*\([^;]*\);)", text)
        result = [parts[0]]
        for header, body in zip(parts[1::2], parts[2::2]):
            name = re.match(r"module\s+(\w+)", header).group(1)
            found = set()

            def timed(match):
                found.add((match.group(2), match.group(3)))
                return (f"{match.group(1)}({parameter(match.group(2), match.group(3), 'R')}, "
                        f"{parameter(match.group(2), match.group(3), 'F')}){match.group(5)}")

            body = PATH.sub(timed, body)
            declarations = "".join(f"\n  parameter real {parameter(source_pin, load_pin, edge)} = 0.0;"
                                   for source_pin, load_pin in sorted(found) for edge in "RF")
            paths[name] = found
            result.append(header + declarations + body)
        text = re.sub(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", "".join(result))
        path = os.path.join(out, os.path.basename(model).replace(".v", "_timed.v"))
        with open(path, "w") as target:
            target.write(text)
        files.append(path)
    return files, paths


# ===========================================================================
# Netlist with delays
# ===========================================================================
STATEMENT = re.compile(r"^([ \t]+)(\w+)([ \t]+)(\\\S+ |\w+)([ \t]*\()(.*?)\);", re.M | re.S)


def read_cells(netlist):
    with open(netlist) as source:
        text = source.read()
    if not re.search(r"^\s*module\s+irb_chip\b", text, re.M):
        fail(f"no module irb_chip in {netlist}")
    cells = {}
    for match in STATEMENT.finditer(text):
        cells[match.group(4).lstrip("\\").rstrip()] = match.group(2)
    return text, cells


def timed_netlist(text, arcs, wires, macros, paths, out):
    """The final netlist with each cell's arc delays as parameters, each
    wire delay as a delayed copy of the net at its load pin, and each
    macro's read delay on its shell."""
    added = []
    lost_arcs = {}
    lost_pins = []
    counts = {"arcs": 0, "wires": 0}

    def timed(match):
        indent, cell, space, name, opening, connections = match.groups()
        instance = name.lstrip("\\").rstrip()
        values = []
        if instance in macros:
            for key, (rise, fall) in sorted(macro_delays(macros[instance]).items()):
                values += [f".{key}_RISE({rise:.4f})", f".{key}_FALL({fall:.4f})"]
        for (source_pin, load_pin), (rise, fall) in sorted(arcs.get(instance, {}).items()):
            if (source_pin, load_pin) not in paths.get(cell, ()):
                lost_arcs[(cell, source_pin, load_pin)] = max(rise, fall)
                continue
            counts["arcs"] += 1
            values += [f".{parameter(source_pin, load_pin, 'R')}({rise:.4f})",
                       f".{parameter(source_pin, load_pin, 'F')}({fall:.4f})"]
        for pin, (rise, fall) in sorted(wires.get(instance, {}).items()):
            wire = f"wire_delay_{len(added)}"
            pattern = re.compile(rf"\.{re.escape(pin)}\(((?:\\\S+ |[^()\s])+)\)")
            found = pattern.search(connections)
            if found is None:
                lost_pins.append(f"{instance}/{pin}")
                continue
            connections = connections[:found.start(1)] + wire + connections[found.end(1):]
            added.append(f"  assign #({rise:.4f}, {fall:.4f}) {wire} = {found.group(1)};")
            counts["wires"] += 1
        delays = f" #({', '.join(values)})" if values else ""
        return f"{indent}{cell}{delays}{space}{name}{opening}{connections});"

    text = STATEMENT.sub(timed, text)
    if lost_pins:
        fail(f"{len(lost_pins)} wire delays found no load pin, first {lost_pins[0]}")
    header = re.search(r"^module\s+irb_chip\b[^;]*;\n", text, re.M).end()
    declarations = "".join(f"  wire wire_delay_{index};\n" for index in range(len(added)))
    end = text.rindex("endmodule")
    text = text[:header] + declarations + text[header:end] + "\n".join(added) + "\n" + text[end:]
    path = os.path.join(out, "irb_chip_final_timed.v")
    with open(path, "w") as target:
        target.write(text)
    return path, counts, lost_arcs


def macro_delays(values):
    delays = {}
    for prefix in sorted({key.split("_")[0] for key in values if key.endswith("_rise")}):
        extra = (values.get(f"{prefix}_clock") or 0.0) + (values.get(f"{prefix}_wire") or 0.0)
        delays[prefix] = (values[f"{prefix}_rise"] + extra, values[f"{prefix}_fall"] + extra)
    return delays


# ===========================================================================
# Macro shells
# ===========================================================================
def macro_shells(macro_types, out):
    """Each bench model under its kit name, with its read delay on DOUT
    from parameters. The model itself is renamed, not changed."""
    parts = []
    for name in sorted(macro_types):
        path = need(os.path.join(SRAM_MODELS, f"{name}.v"))
        with open(path) as source:
            text = source.read()
        ports = re.findall(r"^\s*(input|output)\s+wire\s+(\[\d+:0\]\s+)?(\w+)\s*,?\s*$", text, re.M)
        text, count = re.subn(rf"^module\s+{name}\b", f"module {name}_bench", text, flags=re.M)
        if count != 1 or not ports:
            fail(f"module {name} or its ports not found in {path}")
        outputs = [(width, port) for direction, width, port in ports if direction == "output"]
        prefixes = sorted({port.split("_")[0] for _, port in outputs})
        shell = [f"module {name} #("]
        shell.append(",\n".join(f"  parameter real {prefix}_{edge} = 0.0"
                                for prefix in prefixes for edge in ("RISE", "FALL")))
        shell.append(") (")
        shell.append(",\n".join(f"  {direction} wire {width or ''}{port}" for direction, width, port in ports))
        shell.append(");")
        for width, port in outputs:
            shell.append(f"  wire {width or ''}{port}_array;")
        shell.append(f"  {name}_bench u_model (")
        shell.append(",\n".join(f"    .{port}({port}_array)" if direction == "output" else f"    .{port}({port})"
                                for direction, _, port in ports))
        shell.append("  );")
        shell.append("  genvar i;")
        for width, port in outputs:
            bits = int(re.match(r"\[(\d+)", width).group(1)) + 1 if width else 1
            prefix = port.split("_")[0]
            shell += [f"  for (i = 0; i < {bits}; i = i + 1) begin : {port}_delay",
                      f"    assign #({prefix}_RISE, {prefix}_FALL) {port}[i] = {port}_array[i];",
                      "  end"]
        shell.append("endmodule")
        parts.append(text + "\n" + "\n".join(shell) + "\n")
    path = os.path.join(out, "sram_shells.v")
    with open(path, "w") as target:
        target.write("`timescale 1ns/1ps\n" + "\n".join(parts))
    return [path, need(os.path.join(SRAM_MODELS, "sram_model.v"))]


# ===========================================================================
# Simulation
# ===========================================================================
def compile_simulation(out, sources):
    binary = os.path.join(out, "mbist_gate.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    log = os.path.join(out, "compile.log")
    command = ["iverilog", "-g2012", "-gspecify", "-o", binary, "-s", "irb_chip_tb", "-s", "mbist_tap_monitor",
               *sources]
    status = run_tool(command, log, 1800)
    with open(log) as source:
        text = source.read()
    if status or not os.path.isfile(binary):
        print("\n".join(line for line in text.splitlines() if "Timing checks" not in line)[-2000:])
        fail(f"iverilog stopped with status {status}, see {log}")
    return binary


def start_runs(binary, runs, out, jobs, timeout, period_ns):
    """Runs up to jobs simulations side by side; each vvp is one thread.
    A run past its time limit is killed and judged as it stands."""
    waiting = list(runs)
    running = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            run = waiting.pop(0)
            folder = os.path.join(out, run["name"])
            os.makedirs(folder, exist_ok=True)
            for stale in ("run.log", "status.txt"):
                if os.path.exists(os.path.join(folder, stale)):
                    os.remove(os.path.join(folder, stale))
            log = open(os.path.join(folder, "run.log"), "w")
            command = ["vvp", "-n", binary, *run["plusargs"], f"+period_ns={period_ns}", f"+pad_ns={period_ns}"]
            with open(os.path.join(folder, "run.cmd"), "w") as target:
                target.write(f"cd {folder} && {' '.join(command)}\n")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
            running[run["name"]] = (process, log, time.time(), run)
            print(f"started  {run['name']}", flush=True)
        time.sleep(5)
        for name, (process, log, start, run) in list(running.items()):
            status = process.poll()
            if status is None and time.time() - start > timeout:
                process.kill()
                status = process.wait()
                run["timed_out"] = True
            if status is not None:
                log.close()
                run["status"] = status
                run["seconds"] = time.time() - start
                with open(os.path.join(out, name, "status.txt"), "w") as target:
                    target.write(f"{status} {run['seconds']:.0f} {int(run.get('timed_out', False))}\n")
                del running[name]
                print(f"finished {name} in {run['seconds']:.0f} s, status {status}", flush=True)


# ===========================================================================
# Verdict
# ===========================================================================
def judge(run, out):
    """Problems of one run: the bench's verdict, Icarus and SDF messages,
    and the MBIST register as read on tdo, with X or Z as a fault."""
    problems = []
    log = os.path.join(out, run["name"], "run.log")
    status = os.path.join(out, run["name"], "status.txt")
    if not os.path.isfile(log) or not os.path.isfile(status):
        return ["no log or no exit status"], None
    with open(log) as source:
        lines = [line.rstrip() for line in source]
    with open(status) as source:
        fields = source.read().split()
    run["status"], run["seconds"], run["timed_out"] = int(fields[0]), float(fields[1]), fields[2] == "1"
    if run.get("timed_out"):
        problems.append(f"killed after {run['seconds']:.0f} s")
    if run["status"] != 0:
        problems.append(f"vvp status {run['status']}")

    # Bench verdict, then the messages of Icarus, the SDF reader and the models
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        problems.append(f"bench verdict {verdicts[-1] if verdicts else 'missing'}")
    errors = [line for line in lines if re.search(r"\bERROR\b|\bWARNING\b|\bsorry\b", line)]
    if errors:
        problems.append(f"{len(errors)} error lines, first: {errors[0][:160]}")
    planted = [line for line in lines if line.startswith("sram fault:")]
    if run["macro"] is None and planted:
        problems.append(f"a fault was planted in the pass run: {planted[0]}")
    if run["macro"] is not None and (len(planted) != 1 or f".{run['macro']}." not in planted[0]):
        problems.append(f"the fault was not planted in {run['macro']} alone ({len(planted)} models took it)")

    # Every MBIST scan must be 14 known bits
    reads = []
    for line in lines:
        match = re.match(r"^MBIST_READ ([\d.]+) (\d+) (\S+)$", line)
        if match:
            if match.group(2) != "14" or re.search(r"[^01]", match.group(3)):
                problems.append(f"MBIST scan at {match.group(1)} ns: {match.group(2)} bits {match.group(3)}")
            else:
                reads.append(int(match.group(3), 2))
    done = [value for value in reads if value >> MB_DONE & 1]
    result = done[-1] if done else None
    if result is None:
        problems.append("no MBIST scan with DONE set")
    else:
        passed = result >> MB_PASS & 1
        failing = result >> 4
        expected_bit = run.get("expected_bit")
        if expected_bit is None and (not passed or failing):
            problems.append(f"PASS {passed} and FAIL 0x{failing:03x}, expected PASS 1 and FAIL 0")
        if expected_bit is not None and (passed or failing != 1 << (expected_bit - 4)):
            problems.append(f"PASS {passed} and FAIL 0x{failing:03x}, expected PASS 0 and FAIL bit "
                            f"{expected_bit} alone (0x{1 << (expected_bit - 4):03x})")

    # The pad and tree delays must show at tdo
    tdo = [line for line in lines if line.startswith("TDO_DELAY ")]
    if not tdo:
        problems.append("no tdo delay line")
    else:
        changes, shortest, longest = tdo[-1].split()[1:]
        run["tdo_ns"] = (float(shortest), float(longest))
        if int(changes) == 0 or float(shortest) < MIN_TDO_DELAY_NS:
            problems.append(f"tdo changed {changes} times, at least {shortest} ns after tck fell")
    return problems, result


def report(runs, out):
    failed = 0
    print(f"\n{'verdict':7s}  {'run':16s}  {'macro':20s}  {'result':22s}  {'tdo ns':>11s}  {'seconds':>7s}")
    for run in runs:
        problems, result = judge(run, out)
        failed += bool(problems)
        text = "none"
        if result is not None:
            failing = result >> 4
            bits = ",".join(str(bit + 4) for bit in range(10) if failing >> bit & 1) or "-"
            text = f"PASS {result >> MB_PASS & 1} FAIL 0x{failing:03x} ({bits})"
        tdo = "{:.2f}-{:.2f}".format(*run["tdo_ns"]) if "tdo_ns" in run else "-"
        print(f"{'FAIL' if problems else 'PASS':7s}  {run['name']:16s}  {run['macro'] or 'none':20s}  "
              f"{text:22s}  {tdo:>11s}  {run.get('seconds', 0):7.0f}")
        for problem in problems:
            print(f"         {problem}")
    return failed


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="final database, for the SDF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--spef", required=True, help="parasitics of the final layout")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each simulation")
    parser.add_argument("--period-ns", default="8.51", help="clk period")
    parser.add_argument("--only", help="runs to make, joined by commas")
    parser.add_argument("--expect", action="append", default=[], metavar="RUN=BIT",
                        help="FAIL bit expected of a run instead of the specified one")
    parser.add_argument("--plant", action="append", default=[], metavar="RUN=MACRO",
                        help="plants a fault in a run that expects none")
    parser.add_argument("--judge-only", action="store_true", help="judges the logs of an earlier run")
    args = parser.parse_args()

    start = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    runs = [dict(run) for run in RUNS]
    if args.only:
        names = args.only.split(",")
        unknown = sorted(set(names) - {run["name"] for run in runs})
        if unknown:
            fail(f"unknown runs {', '.join(unknown)}")
        runs = [run for run in runs if run["name"] in names]
    for run in runs:
        run["expected_bit"] = FAIL_BITS[run["macro"]] if run["macro"] else None
    for change in args.expect + args.plant:
        name, _, value = change.partition("=")
        matches = [run for run in runs if run["name"] == name]
        if not matches or not value:
            fail(f"{change} names no run of this session")
        if change in args.expect:
            matches[0]["expected_bit"] = int(value)
        else:
            matches[0]["plusargs"] = matches[0]["plusargs"] + [f"+mem_fault={value}"]

    if not args.judge_only:
        for tool in ("openroad", "iverilog", "vvp"):
            if subprocess.run(["which", tool], capture_output=True).returncode:
                fail(f"{tool} is not on the PATH")
        text, cells = read_cells(need(args.netlist))
        macro_types = {cell for cell in cells.values() if cell.startswith("RM_IHPSG13")}
        for run in runs:
            if run["macro"] is not None:
                instance = f"u_core.{run['macro']}.u_ram"
                if cells.get(instance) != run["type"]:
                    fail(f"{instance} is a {cells.get(instance)}, not a {run['type']}")
        print(f"netlist  {args.netlist}: {len(cells)} instances, {len(macro_types)} macro types")

        sdf, libraries, slacks = write_sdf(need(args.odb), need(args.spef), macro_types, out, args.jobs)
        print(f"sdf      {sdf}, slow corner, no derates")
        for group, slack, endpoint in slacks:
            print(f"         worst setup slack {group}: {slack} ns at {endpoint}")
        for library in libraries:
            print(f"         {os.path.basename(library)}")
        arcs, wires, macros, left_out, spread = read_sdf(sdf, cells)
        model_files, paths = timed_cells(out)
        netlist, counts, lost_arcs = timed_netlist(text, arcs, wires, macros, paths, out)
        print(f"delays   {counts['arcs']} cell arcs and {counts['wires']} wires taken from the SDF")
        print(f"         the largest condition of an arc is used: {len(spread)} values lie below it, "
              f"{sum(value > 0.1 for value in spread)} by over 0.1 ns, at most by {max(spread, default=0.0):.4f} ns")
        for kind, (count, largest) in sorted(left_out.items()):
            print(f"left out {count:6d} {kind}, largest {largest:.4f} ns")
        for (cell, source_pin, load_pin), largest in sorted(lost_arcs.items()):
            print(f"left out arc {source_pin} -> {load_pin} of {cell}, which has no such path, "
                  f"largest {largest:.4f} ns")
        for name in sorted(macros):
            for prefix, (rise, fall) in sorted(macro_delays(macros[name]).items()):
                print(f"macro    {name:34s} {prefix}_DOUT rise {rise:.3f} ns, fall {fall:.3f} ns")

        shells = macro_shells(macro_types, out)
        sources = [MONITOR, BENCH, netlist, *shells, model_files[0], UDP_MODEL, model_files[1]]
        binary = compile_simulation(out, [need(path) for path in sources])
        print(f"compiled {binary} ({time.time() - start:.0f} s)")
        start_runs(binary, runs, out, args.jobs, args.timeout, args.period_ns)

    failed = report(runs, out)
    summary = (f"{len(runs) - failed} of {len(runs)} MBIST runs on the final netlist with slow SDF at "
               f"{args.period_ns} ns ({time.time() - start:.0f} s)")
    if failed or not runs:
        fail(summary)
    print(f"mbist_gate: PASS {summary}")


if __name__ == "__main__":
    main()
