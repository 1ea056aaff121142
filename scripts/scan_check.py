#!/usr/bin/env python3
# ============================================================================
# scan_check.py  Scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import os
import re
import shutil
from pathlib import Path

import netlist
from checklib import ROOT, CannotRun, finish, main_guard, need_file, run

BENCH = ROOT / "tests/scan/sltx_scan_tb.sv"
MODELS = ROOT / "tests/models"
CHAINS = 6
WINDOW = 64
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB[1-4]xp67|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
LATCH = re.compile(r"^(DLLx|DHLx)")
ICG = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
VTS = ("LVT", "RVT", "SLVT")


# ============================================================================
# Cell models
# ============================================================================

def liberty_files(kit):
    files = []
    for vt in VTS:
        found = sorted(path for path in (kit / "lib/NLDM").glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*")
                       if "FAKE" not in path.name)
        if len(found) < 5:
            raise CannotRun(f"{kit / 'lib/NLDM'} has {len(found)} {vt} Liberty files at TT, expected five")
        files += found
    return files


def icg_model(name):
    return f"""module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def cell_models(kit, cells, build, timeout):
    """Verilog models of the netlist's cells, from the kit's Liberty."""
    library = build / "cells_liberty.v"
    script = build / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(kit)]
    script.write_text("\n".join(lines + [f"write_verilog -noattr {library}"]) + "\n")
    code, _ = run(["yosys", "-q", "-s", script], build / "cells.log", timeout)
    if code != 0 or not library.is_file():
        raise CannotRun(f"yosys could not read the Liberty files, see {build / 'cells.log'}")
    directions = netlist.port_directions(library.read_text())

    # The Liberty reader leaves out clock gates, which are modelled here
    # with their latch.
    gates = build / "cells_icg.v"
    gate_cells = sorted(cell for cell in cells if ICG.match(cell))
    gates.write_text("".join(icg_model(cell) for cell in gate_cells))
    for cell in gate_cells:
        directions[cell] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}

    models = [library, gates]
    for path in sorted(MODELS.glob("*.v")):
        found = netlist.port_directions(path.read_text())
        if any(name in cells and name not in directions for name in found):
            models.append(path)
            directions.update({name: pins for name, pins in found.items() if name not in directions})

    # Fill, decap and tap cells have no Liberty function and no pins.
    physical = build / "cells_physical.v"
    empty = sorted(cell for cell in cells if PHYSICAL.match(cell) and cell not in directions)
    physical.write_text("".join(f"module {cell};\nendmodule\n" for cell in empty))
    models.append(physical)
    directions.update({cell: {} for cell in empty})

    missing = sorted(cell for cell in cells if cell not in directions)
    if missing:
        raise CannotRun("no model for " + ", ".join(missing[:10]))
    return models, directions


# ============================================================================
# Chain trace
# ============================================================================

class Nets:
    """Connectivity of the flat top, with assign aliases merged."""

    def __init__(self, top, directions):
        self.parent = {}
        for left, right in top.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = {}
        for instance in top.instances:
            pins = directions[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise CannotRun(f"{instance.name} connects {pin}, which {instance.cell} lacks")
                if pins[pin] == "output":
                    continue
                for bit in bits:
                    self.loads.setdefault(self.find(bit), []).append((instance, pin))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def trace(nets, chain, ports):
    """Flops, inversions and first fault on the path from scan_in[chain]."""
    flops = []
    inversions = 0
    net = nets.find(f"scan_in[{chain}]")
    seen = set()
    while True:
        # The path to the next position is followed through buffers,
        # inverters and lockup latches only, and it must not fork.
        ends = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for port, bit in ports.items():
                if bit == current:
                    ends.append(("port", port, parity))
            for instance, pin in nets.loads.get(current, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    ends.append(("flop", instance, parity))
                elif BUFFER.match(instance.cell) or LATCH.match(instance.cell):
                    for output in output_nets(instance, nets):
                        frontier.append((output, parity))
                elif INVERTER.match(instance.cell):
                    for output in output_nets(instance, nets):
                        frontier.append((output, parity ^ 1))
        if not ends:
            where = f"after {flops[-1].name}" if flops else "at its input"
            return flops, inversions, f"chain {chain} is cut {where}: no scan input or scan output follows"
        if len(ends) > 1:
            names = ", ".join(end[1] if end[0] == "port" else end[1].name for end in ends[:4])
            return flops, inversions, f"chain {chain} forks after {len(flops)} flops into {names}"
        kind, end, parity = ends[0]
        inversions += parity
        if kind == "port":
            if end != f"scan_out[{chain}]":
                return flops, inversions, f"chain {chain} ends at {end} after {len(flops)} flops"
            return flops, inversions, None
        if end.name in seen:
            return flops, inversions, f"chain {chain} loops at {end.name}"
        seen.add(end.name)
        flops.append(end)
        inversions += 1
        outputs = end.pins.get("QN", [])
        if not outputs:
            return flops, inversions, f"chain {chain} is cut at {end.name}, whose QN is open"
        net = nets.find(outputs[0])


def output_nets(instance, nets):
    return [nets.find(bit) for pin in ("Y", "Q") for bit in instance.pins.get(pin, [])]


# ============================================================================
# Bad input
# ============================================================================

def cross_chains(source, target, first, second):
    """Swaps the scan inputs of two flops, so that two chains cross."""
    text = source.read_text()
    spans = []
    for flop in (first, second):
        start = re.search(rf"\b{re.escape(flop.cell)}\s+\\?{re.escape(flop.name)}\s*\(", text)
        if not start:
            raise CannotRun(f"cannot find {flop.name} in {source}")
        pin = re.compile(r"\.SI\s*\(([^()]*)\)").search(text, start.end())
        if not pin:
            raise CannotRun(f"cannot find the SI pin of {flop.name} in {source}")
        spans.append(pin.span(1))
    (a_start, a_end), (b_start, b_end) = sorted(spans)
    a_text, b_text = text[a_start:a_end], text[b_start:b_end]
    target.write_text(text[:a_start] + b_text + text[a_end:b_start] + a_text + text[b_end:])


# ============================================================================
# Simulation
# ============================================================================

def as_bits(values):
    """Sequence of bit strings to an integer per position, with a known mask."""
    value = 0
    known = 0
    for index, bit in enumerate(values):
        if bit in "01":
            known |= 1 << index
            value |= int(bit) << index
    return value, known


def arrival(inputs, output, known, cycles, window):
    """Delays and inversions at which output repeats inputs over the window."""
    matches = []
    full = (1 << cycles) - 1
    for chain, value in enumerate(inputs):
        for delay in range(0, cycles - window):
            span = full & ~((1 << delay) - 1)
            shifted = (value << delay) & full
            if (known & span) != span:
                continue
            for inverted in (0, 1):
                difference = (output ^ shifted ^ (full if inverted else 0)) & span
                if difference == 0:
                    matches.append((chain, delay + 1, inverted))
    return matches


def simulate(netlist_path, models, longest, build, timeout):
    cycles = longest + WINDOW + 8
    image = build / "scan.vvp"
    command = ["iverilog", "-g2012", "-o", image, "-s", "sltx_scan_tb", BENCH, netlist_path, *models]
    code, output = run(command, build / "compile.log", timeout)
    if code != 0 or not image.is_file():
        errors = [line for line in output.splitlines() if "error" in line.lower()]
        raise CannotRun(f"iverilog failed, see {build / 'compile.log'}: " + "; ".join(errors[:5]))
    code, output = run(["vvp", "-n", image, f"+shift_cycles={cycles}"], build / "run.log", timeout)
    if code != 0:
        raise CannotRun(f"vvp exited with {code}, see {build / 'run.log'}")

    shifts = []
    misses = []
    notes = []
    done = False
    for line in output.splitlines():
        if line.startswith("SHIFT "):
            _, _, taken, seen = line.split()
            shifts.append((taken, seen))
        elif line.startswith("MISS "):
            misses.append(line[5:])
        elif line.startswith("APB read"):
            notes.append(line)
        elif line.startswith("SCANTB DONE"):
            done = True
    if not done or len(shifts) != cycles:
        raise CannotRun(f"the bench stopped after {len(shifts)} of {cycles} shift cycles, see {build / 'run.log'}")

    # Bit strings are printed MSB first, so chain c is character 5 - c.
    inputs = [as_bits([taken[CHAINS - 1 - chain] for taken, _ in shifts])[0] for chain in range(CHAINS)]
    outputs = [as_bits([seen[CHAINS - 1 - chain] for _, seen in shifts]) for chain in range(CHAINS)]
    return inputs, outputs, cycles, misses, notes


# ============================================================================
# Main
# ============================================================================

def load(source, top_name, build, timeout):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    try:
        modules = netlist.read(need_file(source, "netlist").read_text())
    except ValueError as error:
        raise CannotRun(str(error))
    if top_name not in modules:
        raise CannotRun(f"{source} has no module {top_name}")
    top = modules[top_name]
    cells = {instance.cell for instance in top.instances}
    hierarchy = cells & set(modules)
    if hierarchy:
        raise CannotRun(f"{source} is hierarchical ({', '.join(sorted(hierarchy)[:3])})")
    models, directions = cell_models(kit, cells, build, timeout)

    nets = Nets(top, directions)
    ends = {}
    for chain in range(CHAINS):
        for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if name.split("[")[0] not in top.directions:
                raise CannotRun(f"{source} has no port {name}")
        ends[f"scan_out[{chain}]"] = nets.find(f"scan_out[{chain}]")
    chains = [trace(nets, chain, ends) for chain in range(CHAINS)]
    return top, models, chains


def examine(source, arguments, build, notes):
    top, models, chains = load(source, arguments.top, build, arguments.timeout)

    # Spare flops (spare_*) stay out of the chains, with every input on a tie
    # net, so they are not counted as scan flops.
    scan_flops = [instance for instance in top.instances
                  if SCAN_FLOP.match(instance.cell) and not instance.name.startswith("spare_")]
    spares = sum(1 for instance in top.instances if SCAN_FLOP.match(instance.cell)) - len(scan_flops)
    if spares:
        notes.append(f"{spares} spare flops left out of the chains")
    if not scan_flops:
        raise CannotRun(f"{source} holds no scan flops")

    # Structure
    misses = [problem for _, _, problem in chains if problem]
    in_chains = {flop.name for flops, _, _ in chains for flop in flops}
    outside = [flop.name for flop in scan_flops if flop.name not in in_chains]
    if outside:
        misses.append(f"{len(outside)} scan flops are in no chain, such as {', '.join(outside[:3])}")
    lengths = [len(flops) for flops, _, _ in chains]
    notes.append(f"{len(scan_flops)} scan flops; chain lengths {', '.join(str(length) for length in lengths)}")
    whole = [len(flops) for flops, _, problem in chains if not problem]
    if whole and max(whole) - min(whole) > 1:
        misses.append(f"chain lengths differ by {max(whole) - min(whole)} flops, more than one")

    # Shift
    # A chain that the trace could not follow still gets a window long enough
    # for a balanced chain.
    longest = max(lengths + [-(-len(scan_flops) // CHAINS)])
    inputs, outputs, cycles, bench_misses, bench_notes = simulate(source, models, longest, build, arguments.timeout)
    notes += bench_notes
    for chain, (flops, inversions, problem) in enumerate(chains):
        output, known = outputs[chain]
        matches = arrival(inputs, output, known, cycles, WINDOW)
        if not problem:
            expected = (chain, len(flops), inversions % 2)
            if expected in matches:
                notes.append(f"chain {chain}: {len(flops)} flops, a bit taken at edge t is at scan_out[{chain}] "
                             f"after edge t + {len(flops) - 1}, {'inverted' if inversions % 2 else 'not inverted'}")
                continue
        seen = ", ".join(f"scan_in[{source_chain}] after {delay} edges{' inverted' if inverted else ''}"
                         for source_chain, delay, inverted in matches[:3]) or "no scan input"
        wanted = f"scan_in[{chain}] after {len(flops)} edges" if not problem else "its own scan input"
        misses.append(f"chain {chain}: scan_out[{chain}] repeats {seen}, expected {wanted}")
    return misses + bench_misses


def check(arguments):
    build = Path(arguments.build).resolve()
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)
    need_file(BENCH, "testbench")
    source = need_file(arguments.netlist, "netlist").resolve()
    notes = []

    # Netlist of a database
    if source.suffix == ".odb":
        written = build / f"{source.stem}.v"
        script = build / "write_netlist.tcl"
        script.write_text(f"read_db {source.resolve()}\nwrite_verilog {written}\n")
        code, _ = run(["openroad", "-no_init", "-no_splash", "-exit", script], build / "write_netlist.log",
                      arguments.timeout)
        if code != 0 or not written.is_file():
            raise CannotRun(f"OpenROAD could not write the netlist of {source}, see {build / 'write_netlist.log'}")
        notes.append(f"netlist written from {source}")
        source = written

    # Bad input
    if arguments.cross:
        original = source
        _, _, chains = load(source, arguments.top, build, arguments.timeout)
        first, second = chains[0][0], chains[1][0]
        if chains[0][2] or chains[1][2] or len(first) < 2 or len(second) < 2:
            raise CannotRun("chains 0 and 1 must be whole to be crossed")
        first, second = first[len(first) // 2], second[len(second) // 2]
        source = build / "crossed.v"
        cross_chains(original, source, first, second)
        notes.append(f"scan inputs of {first.name} and {second.name} swapped in a copy of the netlist")

    misses = examine(source, arguments, build, notes)
    finish("SCAN", misses, notes)


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a stitched netlist")
    parser.add_argument("netlist", help="Verilog netlist or .odb database")
    parser.add_argument("--top", default="sltx")
    parser.add_argument("--build", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--cross", action="store_true", help="cross chains 0 and 1 in a copy of the netlist")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    main_guard("SCAN", lambda: check(arguments))


if __name__ == "__main__":
    main()
