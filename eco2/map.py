#!/usr/bin/env python3
# ============================================================================
# map.py  ECO 2's logic mapped onto the spare cell types
# ============================================================================

import argparse
import csv
import gzip
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Gates that the spare types give (specification, sections 10.8 and 10.9),
# each as one or more spare masters with their unused inputs tied. An input
# that must be 0 stays on its group's TIELO net. An input that must be 1
# takes the net of another input of the gate (named by the gate's pin), so
# that A AND A is A; the group's TIEHI is not used, because its output was
# open and sign-off counts a tie cell that gains its first connection as a
# cell added. ABC maps onto these in a genlib of their own; the spare
# choice takes the nearest free spare of any master that gives the gate.
FLAVOUR = "_ASAP7_75t_R"
ABCD = {p: p for p in "ABCD"}
GATES = {
    # gate       function            masters: (master, pins of the gate, ties)
    "INV":     ("!A",               [("INVx1", {"A": "A"}, {}),
                                     ("NOR3x1", {"A": "A"}, {"B": 0, "C": 0})]),
    "BUF":     ("A",                [("BUFx2", {"A": "A"}, {})]),
    "AND2":    ("A*B",              [("AND4x1", {"A": "A", "B": "B"}, {"C": "A", "D": "B"}),
                                     ("AND5x1", {"A": "A", "B": "B"}, {"C": "A", "D": "B", "E": "A"})]),
    "AND3":    ("A*B*C",            [("AND4x1", {"A": "A", "B": "B", "C": "C"}, {"D": "A"}),
                                     ("AND5x1", {"A": "A", "B": "B", "C": "C"}, {"D": "A", "E": "B"})]),
    "AND4":    ("A*B*C*D",          [("AND4x1", ABCD, {}),
                                     ("AND5x1", ABCD, {"E": "A"})]),
    "AND5":    ("A*B*C*D*E",        [("AND5x1", {p: p for p in "ABCDE"}, {})]),
    "OR2":     ("A+B",              [("OR4x1", {"A": "A", "B": "B"}, {"C": 0, "D": 0})]),
    "OR3":     ("A+B+C",            [("OR4x1", {"A": "A", "B": "B", "C": "C"}, {"D": 0})]),
    "OR4":     ("A+B+C+D",          [("OR4x1", ABCD, {})]),
    "NOR2":    ("!(A+B)",           [("NOR3x1", {"A": "A", "B": "B"}, {"C": 0}),
                                     ("AOI22x1", {"A": "A1", "B": "B1"}, {"A2": "A", "B2": "B"})]),
    "NOR3":    ("!(A+B+C)",         [("NOR3x1", {p: p for p in "ABC"}, {}),
                                     ("AOI221x1", {"A": "A1", "B": "B1", "C": "C"}, {"A2": "A", "B2": "B"})]),
    "NAND2":   ("!(A*B)",           [("AOI22x1", {"A": "A1", "B": "A2"}, {"B1": 0, "B2": 0})]),
    "AOI21":   ("!(A*B+C)",         [("AOI22x1", {"A": "A1", "B": "A2", "C": "B1"}, {"B2": "C"}),
                                     ("AOI221x1", {"A": "A1", "B": "A2", "C": "C"}, {"B1": 0, "B2": 0})]),
    "AOI22":   ("!(A*B+C*D)",       [("AOI22x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}, {}),
                                     ("AOI221x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}, {"C": 0})]),
    "AOI211":  ("!(A*B+C+D)",       [("AOI221x1", {"A": "A1", "B": "A2", "C": "B1", "D": "C"}, {"B2": "C"})]),
    "AOI221":  ("!(A*B+C*D+E)",     [("AOI221x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2", "E": "C"}, {})]),
    "AO21":    ("A*B+C",            [("AO21x1", {"A": "A1", "B": "A2", "C": "B"}, {}),
                                     ("AO221x1", {"A": "A1", "B": "A2", "C": "C"}, {"B1": 0, "B2": 0})]),
    "AO22":    ("A*B+C*D",          [("AO221x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}, {"C": 0})]),
    "AO211":   ("A*B+C+D",          [("AO221x1", {"A": "A1", "B": "A2", "C": "B1", "D": "C"}, {"B2": "C"})]),
    "AO221":   ("A*B+C*D+E",        [("AO221x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2", "E": "C"}, {})]),
}
LIBERTY = ["asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
           "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]

# Inputs of sltx_eco2_patch: a tap of eco2/taps.py, a register's own value
# (read from its QN), or a register's D net.
REGISTERS = {
    "clamp_seen_0":   "u_readout.clamp_seen[0]",
    "clamp_seen_1":   "u_readout.clamp_seen[1]",
    "clamp_seen_2":   "u_readout.clamp_seen[2]",
    "slot_end":       "u_readout.slot_end",
    "slot_clamp":     "u_readout.slot_clamp",
    "slot_pending":   "u_readout.slot_pending",
    "slot_clamped":   "u_readout.slot_clamped",
    "send_clamped":   "u_apb_regs.status_send[50]",
    "hold_clamped":   "u_apb_regs.status_hold[50]",
    "mirror_clamped": "u_apb_regs.mirror[50]",
    "irq_status_3":   "u_apb_regs.irq_status[3]",
    "irq_status_4":   "u_apb_regs.irq_status[4]",
    "irq_enable_3":   "u_apb_regs.irq_enable[3]",
    "irq_enable_4":   "u_apb_regs.irq_enable[4]",
}
D_NETS = {
    "d_commit_queued":    "u_apb_regs.commit_queued",
    "d_commit_in_flight": "u_apb_regs.commit_in_flight",
    "d_irq_old":          "u_apb_regs.irq",
    "d_prdata_3_old":     "u_apb_regs.prdata[3]",
    "d_prdata_4_old":     "u_apb_regs.prdata[4]",
}
# Outputs: the new registers' D pins, and the old registers whose D pin
# moves to a new net.
OUTPUTS = {f"d_{name}": register for name, register in REGISTERS.items()}
OUTPUTS.update({"d_irq": "u_apb_regs.irq", "d_prdata_3": "u_apb_regs.prdata[3]",
                "d_prdata_4": "u_apb_regs.prdata[4]"})


# ============================================================================
# Gate library
# ============================================================================

def master_areas(lib_dir):
    areas = {}
    for name in LIBERTY:
        path = Path(lib_dir) / name
        if not path.exists():
            sys.exit(f"map: no Liberty file {path}")
        with gzip.open(path, "rt") as file:
            text = file.read()
        for cell, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text):
            areas[cell] = float(area)
    return areas


# Every gate costs one spare, whatever its area. An inverter costs three,
# so that ABC folds inversions into the complex gates where it can, and a
# buffer is never logic.
def genlib(lib_dir, out, blackboxes):
    areas = master_areas(lib_dir)
    lines, modules = [], []
    for gate, (function, masters) in GATES.items():
        for master, _, _ in masters:
            if master + FLAVOUR not in areas:
                sys.exit(f"map: no Liberty cell {master}{FLAVOUR}")
        pins = masters[0][1]
        cost = {"BUF": 100.0, "INV": 3.0}.get(gate, 1.0)
        phase = "INV" if function.startswith("!") else "NONINV"
        lines.append(f"GATE {gate} {cost:.1f} Y={function};")
        lines.append(f"PIN * {phase} 1 999 1 0 1 0")
        ports = ", ".join([f"input {pin}" for pin in pins] + ["output Y"])
        modules.append(f"(* blackbox *) module {gate} ({ports}); endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    Path(blackboxes).write_text("\n".join(modules) + "\n")


# ============================================================================
# Wrapper on the chosen polarities
# ============================================================================

# Polarities found for each signal. ABC's part takes a signal true where a
# net carries it so and inverted otherwise.
def candidates(taps_csv):
    found = {}
    with open(taps_csv) as file:
        for row in csv.DictReader(file):
            found.setdefault(row["signal"], set()).add(row["polarity"])
    return found


def polarities(found):
    return {signal: "+" if "+" in kinds else "-" for signal, kinds in found.items()}


def ports_of(path):
    return re.findall(r"^\s*(input|output)\s+wire\s+(\[\d+:\d+\]\s+)?(\w+)", Path(path).read_text(), re.M)


def tap(signal, polarity, inputs):
    if signal not in polarity:
        sys.exit(f"map: no tap for {signal}")
    inputs.append(f"tap_{signal}")
    return f"tap_{signal}" if polarity[signal] == "+" else f"~tap_{signal}"


def wrapper(found, out):
    polarity = polarities(found)
    patch = ports_of(HERE / "patch.v")
    clamp = ports_of(HERE / "clamp.v")
    internal = {name for direction, _, name in patch if direction == "output"} & \
        {name for direction, _, name in clamp if direction == "input"}
    inputs, outputs, assigns, wires = [], [], [], []
    for direction, width, name in patch:
        if direction == "output":
            if name not in internal:
                outputs.append(name)
            continue
        wires.append(f"  wire {name};")
        if name in REGISTERS:
            inputs.append(f"qn_{name}")
            assigns.append(f"  assign {name} = ~qn_{name};")
        elif name in D_NETS:
            inputs.append(f"net_{name}")
            assigns.append(f"  assign {name} = net_{name};")
        else:
            assigns.append(f"  assign {name} = {tap(name, polarity, inputs)};")
    for direction, width, name in clamp:
        if direction == "output":
            outputs.append(name)
        elif name in internal:
            wires.append(f"  wire {name};")
        else:
            # The hand-mapped clamp takes each tap in the polarity that its
            # port name gives: a name ending in _n takes the inverted signal.
            signal, kind = (name[:-2], "n") if name.endswith("_n") else (name, "p")
            if ("-" if kind == "n" else "+") not in found.get(signal, set()):
                sys.exit(f"map: no net carries {signal} in the polarity of {name}")
            inputs.append(f"tap{kind}_{signal}")
            wires.append(f"  wire {name} = tap{kind}_{signal};")
    lines = ["module sltx_eco2_mapped ("]
    lines.append(",\n".join([f"  input  wire {name}" for name in inputs] + [f"  output wire {name}" for name in outputs]))
    lines.append(");")
    lines.extend(wires)
    lines.extend(assigns)
    lines.append(f"  sltx_eco2_patch u_patch ({', '.join(f'.{name}({name})' for _, _, name in patch)});")
    lines.append(f"  sltx_eco2_clamp u_clamp ({', '.join(f'.{name}({name})' for _, _, name in clamp)});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    genlib(args.lib_dir, build / "spares.genlib", build / "gates.v")
    found = candidates(args.taps)
    wrapper(found, build / "wrapper.v")
    with open(build / "polarity.csv", "w") as file:
        file.write("signal,polarity\n")
        for signal, kind in sorted(polarities(found).items()):
            file.write(f"{signal},{kind}\n")

    script = f"""
read_verilog -lib {build / 'gates.v'}
read_verilog {HERE / 'patch.v'} {HERE / 'clamp.v'} {build / 'wrapper.v'}
hierarchy -check -top sltx_eco2_mapped
flatten
synth -top sltx_eco2_mapped -flatten
abc -genlib {build / 'spares.genlib'} -script +strash;dch,-f;map,-a;topo
opt_clean -purge
check -assert
stat
write_verilog -noattr {build / 'mapped.v'}
"""
    (build / "map.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", str(build / "map.log"), "-s", str(build / "map.ys")])
    if result.returncode:
        sys.exit("map: yosys failed, see map.log")
    mapped = (build / "mapped.v").read_text()
    counts = {}
    for gate in re.findall(r"^\s*(\w+)\s+(?:\\\S+|_\d+_)\s*\(", mapped, re.M):
        if gate not in GATES:
            sys.exit(f"map: {gate} in mapped.v is no spare gate")
        counts[gate] = counts.get(gate, 0) + 1
    print("map: " + ", ".join(f"{counts[gate]} {gate}" for gate in sorted(counts)) + f", {sum(counts.values())} gates")


if __name__ == "__main__":
    main()
