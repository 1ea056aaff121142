#!/usr/bin/env python3
# ============================================================================
# front_vectors.py  Expected mapper traffic for the front-end unit bench
# ============================================================================

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import sltx_model as model
from sltx_model import Config, Entry, Header

KIND_DATA  = 0
KIND_COPY  = 1
KIND_GUARD = 2

# ============================================================================
# Port streams
# ============================================================================


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def read_case(name):
    prefix = os.path.join(ROOT, "tests", "cases", name)
    cfg = [((v >> 44) & 0xFFFFF, (v >> 32) & 0xFFF, v & 0xFFFFFFFF) for v in read_hex(prefix + ".cfg.hex")]
    desc = [((v >> 64) & 1, v & ((1 << 64) - 1)) for v in read_hex(prefix + ".desc.hex")]
    bits = [((v >> 64) & 1, v & ((1 << 64) - 1)) for v in read_hex(prefix + ".bits.hex")]
    return cfg, desc, bits


class Stream:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.cfg = []
        self.desc = []
        self.bits = []

    def configure(self, config):
        for address, data in config.writes():
            self.cfg.append((len(self.desc), address, data))

    def slot(self, header, config, entries=(), drop_bits=0, extra_bits=0, raw_entries=None, desc_tail=None):
        words = list(raw_entries) if raw_entries is not None else [model.encode_entry(e) for e in entries]
        beats = [model.encode_header(header)]
        for i in range(0, len(words), 2):
            beats.append(words[i] | ((words[i + 1] if i + 1 < len(words) else 0) << 32))
        desc = [(int(i == len(beats) - 1), data) for i, data in enumerate(beats)]
        if desc_tail is not None:
            desc = desc_tail(desc)
        self.desc.extend(desc)
        beats = []
        if model.header_valid(header, config):
            for symbol in range(1, header.last_data_symbol + 1):
                count = model.symbol_bit_count(header, config, symbol)
                beats.extend(model.bits_to_beats(self.rng.integers(0, 2, count)))
        else:
            beats = [int(self.rng.integers(0, 1 << 63)) for _ in range(3)]
        if drop_bits:
            beats = beats[:-drop_bits]
        beats += [int(self.rng.integers(0, 1 << 63)) for _ in range(extra_bits)]
        self.bits.extend((int(i == len(beats) - 1), b) for i, b in enumerate(beats))

    def random_header(self, config, psfch):
        rng = self.rng
        subchannels = config.n_prb // config.subch_size
        count = int(rng.integers(1, subchannels + 1))
        start = int(rng.integers(0, subchannels - count + 1))
        widths = [i for i, w in enumerate(model.PSCCH_WIDTHS) if w <= config.subch_size]
        last = 9 if psfch else 12
        mask = 0
        for symbol in range(1, last + 1):
            if rng.random() < 0.3:
                mask |= 1 << symbol
        return Header(
            slot=int(rng.integers(0, 20)),
            subch_start=start,
            subch_count=count,
            pscch_prbs=int(rng.choice(widths)),
            pscch_3sym=int(rng.integers(0, 2)),
            dmrs_mask=mask,
            mod_order=int(rng.integers(0, 4)),
            psfch=int(psfch),
            psfch_count=0,
            pssch_id=int(rng.integers(0, 1 << 16)),
        )

    def random_entries(self, config, count):
        prbs = np.sort(self.rng.choice(config.n_prb, count, replace=False))
        return [Entry(int(p), int(self.rng.integers(0, 30)), int(self.rng.integers(0, 12)), int(self.rng.integers(0, 2))) for p in prbs]


def random_config(rng):
    while True:
        subch = int(rng.choice(model.SUBCH_SIZES))
        n_prb = int(rng.integers(max(10, subch), 134))
        if n_prb // subch >= 1:
            return Config(n_prb, subch, int(rng.integers(0, 1 << 16)), int(rng.integers(0, 32)))


def random_stream(seed, slots, errors):
    stream = Stream(seed)
    rng = stream.rng
    config = random_config(rng)
    stream.configure(config)
    for index in range(slots):
        if rng.random() < 0.3:
            config = random_config(rng)
            stream.configure(config)
        psfch = rng.random() < 0.5
        header = stream.random_header(config, psfch)
        entries = []
        if psfch:
            count = int(rng.integers(0, min(16, config.n_prb) + 1))
            entries = stream.random_entries(config, count)
            header = Header(**{**header.__dict__, "psfch_count": count})
        fault = int(rng.integers(0, 8)) if errors else 0
        if fault == 1:
            header = Header(**{**header.__dict__, "slot": 25})
            stream.slot(header, config)
        elif fault == 2:
            stream.slot(header, config, entries, drop_bits=int(rng.integers(1, 4)))
        elif fault == 3:
            stream.slot(header, config, entries, extra_bits=int(rng.integers(1, 4)))
        elif fault == 4 and len(entries) >= 2:
            raw = [model.encode_entry(e) for e in entries]
            raw[1] = raw[0]
            raw[-1] |= 31 << 8
            stream.slot(header, config, raw_entries=raw)
        elif fault == 5 and len(entries) >= 3:
            stream.slot(header, config, entries, desc_tail=lambda d: [(0, d[0][1]), (1, d[1][1])])
        elif fault == 7 and entries:
            stream.slot(header, config, entries, desc_tail=lambda d: [(1, d[0][1])])
        elif fault == 6:
            stream.slot(header, config, entries, desc_tail=lambda d: [(0, v) for l, v in d] + [(0, 5), (1, 7)])
        else:
            stream.slot(header, config, entries)
    return stream.cfg, stream.desc, stream.bits

# ============================================================================
# Expected traffic
# ============================================================================


def group_words(config, real, imag):
    grid_real, grid_imag = model.grid_bins(config, real, imag)
    words = []
    for g in model.mapper_groups(config.n_prb):
        data = 0
        for lane in range(4):
            b = 4 * g + lane
            data |= ((int(grid_imag[b]) & 0xFFFF) << 16 | (int(grid_real[b]) & 0xFFFF)) << (32 * lane)
        words.append((g, data))
    return words


def expected(cfg, desc, bits):
    writes = []
    queue = []
    symbols = []
    bounds = []
    result = model.SlotsResult()
    registers = model.Registers()
    pending = list(cfg)
    desc_position = 0
    bits_position = 0

    while desc_position < len(desc):
        while pending and pending[0][0] <= desc_position:
            _, address, data = pending.pop(0)
            registers.write(address, data)
        config = registers.committed
        header = model.decode_header(desc[desc_position][1])

        if not model.header_valid(header, config):
            result.desc_errors += 1
            desc_position = model._skip_to_last(desc, desc_position)
            bits_position = model._skip_to_last(bits, bits_position)
            for symbol in range(model.SYMBOLS):
                queue.append((symbol, KIND_GUARD, 0, int(symbol == 0), config.out_shift))
            bounds.append((desc_position, bits_position))
            continue

        entries, _, desc_position = model._take_descriptor(desc, desc_position, header, config, result)
        taken, _, bits_position = model._take_bits(bits, bits_position, header, config, result)
        bounds.append((desc_position, bits_position))
        last = header.last_data_symbol

        for symbol in range(1, model.SYMBOLS):
            if header.psfch and symbol in (10, 13) or symbol == 13:
                queue.append((symbol, KIND_GUARD, 0, 0, config.out_shift))
                continue
            if header.psfch and symbol == 11:
                continue
            if symbol == 1:
                queue.append((0, KIND_COPY, 0, 1, config.out_shift))
            if symbol == 12 and header.psfch:
                queue.append((11, KIND_COPY, 0, 0, config.out_shift))
                real, imag = model.map_psfch_symbol(config, entries)
            else:
                stream = model.beats_to_bits(taken[symbol])
                real, imag = model.map_data_symbol(header, config, symbol, stream, len(stream))
            queue.append((symbol, KIND_DATA, 1, 0, config.out_shift))
            words = group_words(config, real, imag)
            writes.extend(words)
            symbols.append(len(words) | (config.n_prb << 16))
    return writes, queue, symbols, bounds, result.desc_errors, result.bits_errors

# ============================================================================
# Files
# ============================================================================


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("// generated by tests/unit/front_vectors.py\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Expected mapper traffic for the front-end unit bench")
    parser.add_argument("source", help="a case of tests/cases, or random:SEED:SLOTS[:errors]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.source.startswith("random:"):
        parts = args.source.split(":")
        cfg, desc, bits = random_stream(int(parts[1]), int(parts[2]), len(parts) > 3)
    else:
        cfg, desc, bits = read_case(args.source)
    writes, queue, symbols, bounds, desc_errors, bits_errors = expected(cfg, desc, bits)

    os.makedirs(args.out, exist_ok=True)
    write_lines(os.path.join(args.out, "cfg.hex"), [f"{i:05X}{a:03X}{d:08X}" for i, a, d in cfg])
    write_lines(os.path.join(args.out, "desc.hex"), [f"{l:01X}{d:016X}" for l, d in desc])
    write_lines(os.path.join(args.out, "bits.hex"), [f"{l:01X}{d:016X}" for l, d in bits])
    write_lines(os.path.join(args.out, "writes.hex"), [f"{g:03X}{d:032X}" for g, d in writes])
    write_lines(os.path.join(args.out, "queue.hex"), [f"{s:01X}{k:01X}{r:01X}{p:01X}{o:02X}" for s, k, r, p, o in queue])
    write_lines(os.path.join(args.out, "symbols.hex"), [f"{s:08X}" for s in symbols])
    write_lines(os.path.join(args.out, "bounds.hex"), [f"{d:08X}{b:08X}" for d, b in bounds])
    counts = [len(cfg), len(desc), len(bits), len(writes), len(queue), len(symbols), len(bounds), desc_errors, bits_errors]
    write_lines(os.path.join(args.out, "counts.hex"), [f"{c:08X}" for c in counts])
    print(f"{args.source}: {len(bounds)} slots, {len(symbols)} symbols, {len(writes)} groups, "
          f"{desc_errors} descriptor and {bits_errors} coded-bit errors")


if __name__ == "__main__":
    main()
