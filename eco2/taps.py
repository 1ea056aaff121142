#!/usr/bin/env python3
# ============================================================================
# taps.py  Existing nets that ECO 2's cones start from
# ============================================================================

# Every input of the change is a signal of release 2.0's RTL. The routed
# netlist keeps register names but not gate or net names, so each signal is
# found by simulating the netlist's logic from the registers and ports that
# it depends on, with biased random values, and matching every net's values
# against the signal's function. A net that matches inverted is a tap too.
# Sign-off's equiv and rtl checks of the ECO level then prove the result.

import argparse
import csv
import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


# ============================================================================
# Cell functions
# ============================================================================

def cell_functions(lib_dir):
    functions = {}
    for path in sorted(Path(lib_dir).glob("*_TT_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                    if function:
                        outputs[pin.group(1)] = compile_function(function.group(1))
            functions[cell.group(1)] = outputs
    if not functions:
        sys.exit(f"taps: no Liberty cells under {lib_dir}")
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: f"pins['{m.group(1)}']", expression)
    return compile(expression, text, "eval")


# ============================================================================
# Signals of the change
# ============================================================================

# Each group names its support (registers by netlist name, value = Q, and
# input ports), a pattern source, and the signals with their RTL function.
REGISTER = re.compile(r"^(.*?)(\$_[A-Z0-9_]+)?$")


def bit(value, index):
    return (value >> index) & 1


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def scaled(pattern, lane):
    value = signed16((pattern["data"] >> (16 * lane)) & 0xFFFF)
    wide = (value << 18) >> pattern["shift"]
    return wide >> 1


def readout_patterns(rng):
    data = 0
    for lane in range(8):
        value = rng.getrandbits(16) >> rng.randint(0, 16)
        if rng.random() < 0.5:
            value = ~value & 0xFFFF
        data |= value << (16 * lane)
    shift = rng.randint(0, 63) if rng.random() < 0.3 else rng.randint(10, 24)
    pattern = {"data": data, "shift": shift}
    for name in ("skid_valid", "fe_valid", "fe_ready", "fe_clamp_free", "slot_sent", "stage_early_n",
                 "stage_n", "test_mode", "rst_n"):
        pattern[name] = rng.getrandbits(1)
    pattern["fifo_count"] = rng.choice([0, 0, 1, 2, 3, 4, 5, 6, 7])
    pattern["symbol"] = 13 if rng.random() < 0.4 else rng.getrandbits(4)
    pattern["last"] = rng.getrandbits(1)
    pattern["sop"] = rng.getrandbits(1)
    return pattern


def readout_support(pattern):
    values = {}
    for index in range(128):
        values[f"u_readout.fifo[0][{index}]"] = bit(pattern["data"], index)
    for index in range(6):
        values[f"u_readout.fifo[0][{128 + index}]"] = bit(pattern["shift"], index)
    for index in range(4):
        values[f"u_readout.fifo[0][{134 + index}]"] = bit(pattern["symbol"], index)
    values["u_readout.fifo[0][138]"] = pattern["last"]
    values["u_readout.fifo[0][139]"] = pattern["sop"]
    for index in range(3):
        values[f"u_readout.fifo_count[{index}]"] = bit(pattern["fifo_count"], index)
    values["u_readout.skid_valid"] = pattern["skid_valid"]
    values["u_readout.fe_valid"] = pattern["fe_valid"]
    values["u_readout.slot_sent"] = pattern["slot_sent"]
    values["u_core_reset_sync.stage_n"] = pattern["stage_n"]
    values["u_core_reset_sync.stage_early_n"] = pattern["stage_early_n"]
    values["port:fe_ready"] = pattern["fe_ready"]
    values["port:test_mode"] = pattern["test_mode"]
    values["port:rst_n"] = pattern["rst_n"]
    return values


def core_reset(p):
    return (1 - p["rst_n"]) if p["test_mode"] else (1 - p["stage_n"])


def fifo_read(p):
    return int(not p["skid_valid"] and p["fifo_count"] != 0)


READOUT = {
    "support": readout_support,
    "patterns": readout_patterns,
    "signals": {
        **{f"clamp_high_{lane}": (lambda p, lane=lane: int(scaled(p, lane) > 32767)) for lane in range(8)},
        **{f"clamp_low_{lane}": (lambda p, lane=lane: int(scaled(p, lane) < -32768)) for lane in range(8)},
        "fifo_read": fifo_read,
        "fifo_empty": lambda p: int(p["fifo_count"] == 0),
        "head_last": lambda p: p["last"],
        **{f"head_symbol_{k}": (lambda p, k=k: bit(p["symbol"], k)) for k in range(4)},
        "output_load": lambda p: int((not p["fe_valid"] or p["fe_ready"]) and (p["skid_valid"] or fifo_read(p))),
        "skid_valid": lambda p: p["skid_valid"],
        "fe_valid": lambda p: p["fe_valid"],
        "fe_ready": lambda p: p["fe_ready"],
        "fe_accept?": lambda p: p["fe_valid"] & p["fe_ready"],
        "slot_sent": lambda p: p["slot_sent"],
        "core_reset": core_reset,
    },
}


def apb_patterns(rng):
    pattern = {}
    for name in ("prst_n", "core_reset_n", "status_loaded", "load_only", "psel", "penable", "pwrite",
                 "pready", "commit_queued", "commit_in_flight", "config_request", "config_acknowledge_sync",
                 "status_request_sync", "status_acknowledge", "status_request", "status_acknowledge_sync",
                 "core_stage_n", "apb_stage_n", "test_mode", "rst_n", "presetn"):
        pattern[name] = rng.getrandbits(1)
    if rng.random() < 0.5:
        pattern.update(psel=1, penable=1, pready=1, pwrite=1)
    pattern["paddr"] = rng.getrandbits(12)
    if rng.random() < 0.85:
        pattern["paddr"] &= 0x03C
    if rng.random() < 0.5:
        pattern["paddr"] = (pattern["paddr"] & ~0x03C) | (rng.choice([4, 5, 6, 7]) << 2)
    pattern["pwdata"] = rng.getrandbits(32)
    hold = rng.getrandbits(16)
    pattern["hold_slots"] = hold
    pattern["mirror_slots"] = hold if rng.random() < 0.5 else hold ^ (1 << rng.randint(0, 15))
    return pattern


def apb_support(pattern):
    values = {
        "u_apb_reset_sync.stage_n": pattern["apb_stage_n"],
        "u_core_reset_sync.stage_n": pattern["core_stage_n"],
        "u_apb_regs.u_rst_n_sync.data_out": pattern["core_reset_n"],
        "u_apb_regs.status_loaded": pattern["status_loaded"],
        "u_apb_regs.load_only": pattern["load_only"],
        "u_apb_regs.pready": pattern["pready"],
        "u_apb_regs.commit_queued": pattern["commit_queued"],
        "u_apb_regs.commit_in_flight": pattern["commit_in_flight"],
        "u_apb_regs.config_request": pattern["config_request"],
        "u_apb_regs.u_config_acknowledge_sync.data_out": pattern["config_acknowledge_sync"],
        "u_apb_regs.u_status_request_sync.data_out": pattern["status_request_sync"],
        "u_apb_regs.status_acknowledge": pattern["status_acknowledge"],
        "u_apb_regs.status_request": pattern["status_request"],
        "u_apb_regs.u_status_acknowledge_sync.data_out": pattern["status_acknowledge_sync"],
        "port:psel": pattern["psel"],
        "port:penable": pattern["penable"],
        "port:pwrite": pattern["pwrite"],
        "port:test_mode": pattern["test_mode"],
        "port:rst_n": pattern["rst_n"],
        "port:presetn": pattern["presetn"],
    }
    for index in range(12):
        values[f"port:paddr[{index}]"] = bit(pattern["paddr"], index)
    for index in range(32):
        values[f"port:pwdata[{index}]"] = bit(pattern["pwdata"], index)
    for index in range(16):
        values[f"u_apb_regs.status_hold[{index}]"] = bit(pattern["hold_slots"], index)
        values[f"u_apb_regs.mirror[{index}]"] = bit(pattern["mirror_slots"], index)
    return values


def apb_reset(p):
    return (1 - p["presetn"]) if p["test_mode"] else (1 - p["apb_stage_n"])


def core_reset_apb(p):
    return (1 - p["rst_n"]) if p["test_mode"] else (1 - p["core_stage_n"])


def index(p):
    return (p["paddr"] >> 2) & 0xF


def access_error(p):
    valid = (p["paddr"] & 3) == 0 and (p["paddr"] >> 6) == 0 and index(p) <= 9
    read_only = index(p) in (0, 5, 8, 9)
    return int(not valid or (p["pwrite"] and read_only))


def write_access(p):
    return int(p["psel"] and p["penable"] and p["pready"] and p["pwrite"] and not access_error(p))


def read_select(p, register):
    return int(p["psel"] and not (access_error(p) or p["pwrite"]) and index(p) == register)


def slot_event(p):
    core_reset_seen = 1 - p["core_reset_n"]
    return int(p["status_loaded"] and not core_reset_seen and not p["load_only"]
               and p["hold_slots"] != p["mirror_slots"])


APB = {
    "support": apb_support,
    "patterns": apb_patterns,
    "signals": {
        "apb_reset": apb_reset,
        "core_reset_seen": lambda p: 1 - p["core_reset_n"],
        "status_loaded": lambda p: p["status_loaded"],
        "status_capture": lambda p: int(p["status_request_sync"] and not p["status_acknowledge"] and not apb_reset(p)),
        "status_start": lambda p: int(not p["status_request"] and not p["status_acknowledge_sync"]
                                      and not core_reset_apb(p)),
        "slot_event": slot_event,
        "send_pending?": lambda p: p["commit_queued"] | p["commit_in_flight"],
        "commit_queued": lambda p: p["commit_queued"],
        "commit_in_flight": lambda p: p["commit_in_flight"],
        "irq_status_write": lambda p: int(write_access(p) and index(p) == 6),
        "irq_enable_write": lambda p: int(write_access(p) and index(p) == 7),
        "pwdata_3": lambda p: bit(p["pwdata"], 3),
        "pwdata_4": lambda p: bit(p["pwdata"], 4),
        "read_status?": lambda p: read_select(p, 5),
        "read_irq_status?": lambda p: read_select(p, 6),
        "read_irq_enable?": lambda p: read_select(p, 7),
        "index_status?": lambda p: int(index(p) == 5),
        "index_irq_status?": lambda p: int(index(p) == 6),
        "index_irq_enable?": lambda p: int(index(p) == 7),
        **{f"paddr_{k}": (lambda p, k=k: bit(p["paddr"], k)) for k in range(2, 6)},
        "read_status_live?": lambda p: int(read_select(p, 5) and not apb_reset(p)),
        "read_irq_status_live?": lambda p: int(read_select(p, 6) and not apb_reset(p)),
        "read_irq_enable_live?": lambda p: int(read_select(p, 7) and not apb_reset(p)),
        "read_enable?": lambda p: int(p["psel"] and not (access_error(p) or p["pwrite"])),
        "read_enable_live": lambda p: int(p["psel"] and not (access_error(p) or p["pwrite"]) and not apb_reset(p)),
    },
}

GROUPS = {"readout": READOUT, "apb": APB}


# ============================================================================
# Netlist simulation
# ============================================================================

def read_netlist(path):
    modules = netlist.read(Path(path).read_text())
    top = modules.get("sltx")
    if top is None:
        sys.exit(f"taps: no module sltx in {path}")
    return top


def index_netlist(top, functions):
    drivers, loads, registers = {}, {}, {}
    for instance in top.instances:
        outputs = functions.get(instance.cell, {})
        for pin, bits in instance.pins.items():
            for net in bits:
                if pin in OUTPUT_PINS:
                    drivers[net] = (instance, pin)
                else:
                    loads.setdefault(net, []).append((instance, pin))
        if "QN" in instance.pins and "CLK" in instance.pins:
            name = REGISTER.match(instance.name.lstrip("\\")).group(1)
            registers[name] = instance
        if instance.cell not in functions and "ASAP7" in instance.cell:
            sys.exit(f"taps: no Liberty function for {instance.cell} ({instance.name})")
    return drivers, loads, registers


def simulate(top, functions, loads, registers, support):
    values = {}
    for name, value in support.items():
        if name.startswith("port:"):
            net = name[5:]
            if net in loads:
                values[net] = value
        else:
            register = registers.get(name)
            if register is None:
                sys.exit(f"taps: no register {name} in the netlist")
            values[register.pins["QN"][0]] = MASK ^ value
    queue = list(values)
    seen = set()
    while queue:
        net = queue.pop()
        for instance, _ in loads.get(net, []):
            if instance.name in seen:
                continue
            outputs = functions.get(instance.cell)
            if not outputs or "CLK" in instance.pins:
                continue
            inputs = {pin: bits[0] for pin, bits in instance.pins.items() if pin not in outputs and bits}
            if not all(bit_net in values for bit_net in inputs.values()):
                continue
            seen.add(instance.name)
            pins = {pin: values[bit_net] for pin, bit_net in inputs.items()}
            for pin, code in outputs.items():
                if pin in instance.pins and instance.pins[pin]:
                    out = instance.pins[pin][0]
                    values[out] = eval(code) & MASK  # noqa: S307
                    queue.append(out)
    return values


def pack(patterns, function):
    value = 0
    for position, pattern in enumerate(patterns):
        if function(pattern):
            value |= 1 << position
    return value


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=21)
    args = parser.parse_args()

    functions = cell_functions(args.lib_dir)
    top = read_netlist(args.netlist)
    _, loads, registers = index_netlist(top, functions)

    rows = []
    missing = []
    for group_name, group in GROUPS.items():
        rng = random.Random(args.seed)
        patterns = [group["patterns"](rng) for _ in range(PATTERNS)]
        support = {}
        for position, pattern in enumerate(patterns):
            for name, value in group["support"](pattern).items():
                if value:
                    support[name] = support.get(name, 0) | (1 << position)
                else:
                    support.setdefault(name, 0)
        values = simulate(top, functions, loads, registers, support)
        by_value = {}
        for net, value in values.items():
            by_value.setdefault(value, []).append(net)
        for signal, function in group["signals"].items():
            reference = pack(patterns, function)
            ones = bin(reference).count("1")
            if ones in (0, PATTERNS):
                sys.exit(f"taps: {signal} is constant over the patterns, which prove nothing")
            found = [(net, "+") for net in sorted(by_value.get(reference, []))]
            found += [(net, "-") for net in sorted(by_value.get(MASK ^ reference, []))]
            if not found and not signal.endswith("?"):
                missing.append(signal)
            for net, polarity in found:
                rows.append({"group": group_name, "signal": signal, "net": net, "polarity": polarity,
                             "ones": ones})
            print(f"taps: {signal:22s} {len(found):3d} nets ({ones} of {PATTERNS} patterns high)")

    with open(args.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=["group", "signal", "net", "polarity", "ones"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"taps: {len(rows)} candidate nets written to {args.out}")
    if missing:
        sys.exit(f"taps: no net carries {', '.join(missing)}")


if __name__ == "__main__":
    main()
