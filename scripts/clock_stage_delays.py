# ============================================================================
# clock_stage_delays.py : writes runs/clock-stage-delays.txt
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

LIBERTY = "sky130_fd_sc_hd__ss_100C_1v60.lib"
PREFIX = "sky130_fd_sc_hd__"
DRIVERS = ["clkbuf_8", "clkbuf_16", "buf_16"]
SLEWS = [0.1, 0.2, 0.3]
LENGTHS = [250, 500, 1000, 1500]
LAYERS = ["met3", "met4"]
FANOUT = 10
SECTION = 10.0

# Leaf spines: the cluster's diameter, and the mean placement estimate of
# the block's leaf nets of that fanout in cts-11
LEAF_LAYER = "met3"
LEAF_SINK = ("sdfxtp_1", "CLK")
LEAF_CASES = [(20, 100), (20, 184), (30, 100), (30, 226)]


def layer_rc(set_rc):
    rc = {}
    pattern = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)")
    for line in set_rc.read_text().splitlines():
        found = pattern.match(line.strip())
        if found:
            rc[found.group(1)] = (float(found.group(3)), float(found.group(2)))
    for layer in LAYERS + [LEAF_LAYER]:
        if layer not in rc:
            sys.exit(f"no set_layer_rc line for {layer} in {set_rc}")
    return rc


# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

def spine(name, driver_pin, loads, length, r_per_um, c_per_um):
    """Distributed RC line of SECTION-long pi sections; each load sits at its
    own distance along it."""
    sections = max(1, round(length / SECTION))
    step = length / sections
    lines = [f"*D_NET {name} {c_per_um * length:.6g}", "*CONN", f"*I {driver_pin} O"]
    lines += [f"*I {pin} I" for pin, _ in loads]
    caps = {}
    for index in range(sections + 1):
        share = 0.5 if index in (0, sections) else 1.0
        caps[f"{name}:{index}"] = share * c_per_um * step
    lines.append("*CAP")
    lines += [f"{count} {node} {cap:.6g}" for count, (node, cap) in enumerate(caps.items(), 1)]
    lines.append("*RES")
    resistors = [(driver_pin, f"{name}:0", 1e-6)]
    resistors += [(f"{name}:{index}", f"{name}:{index + 1}", r_per_um * step) for index in range(sections)]
    for pin, distance in loads:
        resistors.append((f"{name}:{min(sections, round(distance / step))}", pin, 1e-6))
    lines += [f"{count} {a} {b} {r:.6g}" for count, (a, b, r) in enumerate(resistors, 1)]
    lines.append("*END")
    return lines


def build(rc):
    cases = []
    verilog = [""]
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "stages"', '*DATE "0"', '*VENDOR "none"',
            '*PROGRAM "clock_stage_delays.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"',
            "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
            "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]

    def add(kind, driver, layer, length, slew, sinks, sink_cell, sink_pin, spread):
        index = len(cases)
        net = f"w{index}"
        verilog.append(f"  input in{index};")
        verilog.append(f"  wire {net};")
        verilog.append(f"  {PREFIX}{driver} d{index} (.A(in{index}), .X({net}));")
        loads = []
        for load in range(sinks):
            if sink_pin == "A":
                verilog.append(f"  {PREFIX}{sink_cell} l{index}_{load} (.A({net}));")
            else:
                verilog.append(f"  {PREFIX}{sink_cell} l{index}_{load} (.{sink_pin}({net}));")
            distance = length * (load + 1) / sinks if spread else length
            loads.append((f"l{index}_{load}:{sink_pin}", distance))
        r_per_um, c_per_um = rc[layer]
        spef.extend(spine(net, f"d{index}:X", loads, length, r_per_um, c_per_um))
        cases.append(dict(kind=kind, driver=driver, layer=layer, length=length, slew=slew, sinks=sinks,
                          sink=sink_cell, port=f"in{index}", out=f"d{index}/X",
                          loads=[f"l{index}_{load}/{sink_pin}" for load in range(sinks)]))

    for driver in DRIVERS:
        for layer in LAYERS:
            for length in LENGTHS:
                for slew in SLEWS:
                    add("wire", driver, layer, length, slew, FANOUT, driver, "A", False)
    for driver in DRIVERS:
        for sinks, length in LEAF_CASES:
            for slew in SLEWS:
                add("leaf", driver, LEAF_LAYER, length, slew, sinks, LEAF_SINK[0], LEAF_SINK[1], True)

    verilog[0] = "module stages (" + ", ".join(case["port"] for case in cases) + ");"
    verilog.append("endmodule")
    return cases, "\n".join(verilog) + "\n", "\n".join(spef) + "\n"


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def timing_script(cases, liberty, directory):
    lines = [f"read_liberty {liberty}", f"read_verilog {directory}/stages.v", "link_design stages",
             f"read_spef {directory}/stages.spef", "create_clock -name virtual -period 20"]
    for case in cases:
        lines.append(f"set_input_delay 0 -clock virtual [get_ports {case['port']}]")
        lines.append(f"set_input_transition {case['slew']} [get_ports {case['port']}]")

    # Timing is brought up to date before the first query. The sta binary
    # crashed when an arrival property was asked for first.
    lines.append("report_tns")
    for index, case in enumerate(cases):
        for pin in [case["out"]] + case["loads"]:
            lines.append(f'puts "PIN {index} {pin} [get_property [get_pins {pin}] arrival_max_rise] '
                         f'[get_property [get_pins {pin}] slew_max_rise]"')
    return "\n".join(lines) + "\n"


def measure(cases, verilog, spef, liberty, sta):
    with tempfile.TemporaryDirectory() as directory:
        Path(directory, "stages.v").write_text(verilog)
        Path(directory, "stages.spef").write_text(spef)
        Path(directory, "stages.tcl").write_text(timing_script(cases, liberty, directory))
        run = subprocess.run([sta, "-no_splash", "-exit", f"{directory}/stages.tcl"],
                             capture_output=True, text=True, timeout=600)
    if run.returncode != 0:
        sys.exit(f"sta failed with status {run.returncode}:\n{run.stdout}{run.stderr}")
    pins = {}
    for line in run.stdout.splitlines():
        if line.startswith("PIN "):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"unparsed sta line: {line}")
            pins[(int(fields[1]), fields[2])] = (float(fields[3]), float(fields[4]))
        elif re.search(r"\b(Error|Warning)\b", line):
            sys.exit(f"sta reported: {line}")
    results = {}
    for index, case in enumerate(cases):
        wanted = [case["out"]] + case["loads"]
        if any((index, pin) not in pins for pin in wanted):
            sys.exit(f"sta gave no timing for stage {index} ({case['driver']}, {case['length']} um)")
        out_arrival, out_slew = pins[(index, case["out"])]
        load_arrival = max(pins[(index, pin)][0] for pin in case["loads"])
        load_slew = max(pins[(index, pin)][1] for pin in case["loads"])
        results[index] = (out_arrival, out_slew, load_arrival, load_slew)
    return results


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def render(cases, results, rc, liberty_name):
    met3 = rc["met3"]
    met4 = rc["met4"]
    def header(label):
        return [f"{'driver':<10} {label:>6} {'length':>7} {'slew in':>8} {'cell':>7} {'wire':>7} "
                f"{'stage':>7} {'slew X':>7} {'slew load':>10}",
                f"{'':<10} {'':>6} {'(um)':>7} {'(ns)':>8} {'(ns)':>7} {'(ns)':>7} {'(ns)':>7} "
                f"{'(ns)':>7} {'(ns)':>10}"]

    out = [
        "Clock stage delays at ss",
        "========================",
        "",
        f"Generated by scripts/clock_stage_delays.py with OpenSTA from {liberty_name}. Do not edit.",
        "",
        "Every stage is timed on the rising edge with the sta binary's default delay calculator. The",
        f"wire is distributed, in {SECTION:.0f} um pi sections, with the layer RC of the platform's setRC.tcl",
        f"(met3 {met3[0] * 1e3:.4f} ohm/um and {met3[1] * 1e3:.4f} fF/um, met4 {met4[0] * 1e3:.4f} ohm/um and "
        f"{met4[1] * 1e3:.4f} fF/um).",
        "Cell delay runs from the driver's input to its output, wire delay from the driver's output to the",
        "latest load, and the stage delay is their sum. Slews are the library's, at the driver's output",
        "(slew X) and at the latest load.",
        "",
        "1 Driver and wire with ten loads of its own kind",
        "",
        f"Each driver below sees a single wire with {FANOUT} loads of its own cell at the far end.",
        "",
    ] + header("layer")

    def row(case, label, values):
        out_arrival, out_slew, load_arrival, load_slew = values
        return (f"{case['driver']:<10} {label:>6} {case['length']:>7} {case['slew']:>8.2f} "
                f"{out_arrival:>7.3f} {load_arrival - out_arrival:>7.3f} {load_arrival:>7.3f} "
                f"{out_slew:>7.3f} {load_slew:>10.3f}")

    out += [row(case, case["layer"], results[index]) for index, case in enumerate(cases) if case["kind"] == "wire"]
    out += [
        "",
        "2 Leaf driver",
        "",
        f"Each driver below sees {LEAF_SINK[0]} {LEAF_SINK[1]} pins evenly spaced along a {LEAF_LAYER} spine, "
        "with the driver at one end.",
        "The spine is 100 um, the cluster's diameter, or the mean placement estimate of the block's leaf",
        "nets of that fanout in cts-11 (184 um at 20 sinks and 226 um at 30).",
        "",
    ] + header("sinks")
    out += [row(case, case["sinks"], results[index]) for index, case in enumerate(cases) if case["kind"] == "leaf"]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent / "runs/clock-stage-delays.txt"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib", LIBERTY))
    parser.add_argument("--set-rc", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/sky130hd/setRC.tcl"))
    parser.add_argument("--sta", default=shutil.which("sta") or "sta")
    arguments = parser.parse_args()

    for path in (arguments.liberty, arguments.set_rc):
        if not Path(path).is_file():
            sys.exit(f"cannot read {path}")
    if shutil.which(arguments.sta) is None:
        sys.exit(f"no OpenSTA binary {arguments.sta}")

    rc = layer_rc(Path(arguments.set_rc))
    cases, verilog, spef = build(rc)
    results = measure(cases, verilog, spef, arguments.liberty, arguments.sta)
    Path(arguments.output).write_text(render(cases, results, rc, Path(arguments.liberty).name))
    print(f"wrote {arguments.output}, {len(cases)} stages")


if __name__ == "__main__":
    main()
