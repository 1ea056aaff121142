#!/usr/bin/env python3
# ============================================================================
# bank_check.py  Exhaustive bank-conflict and loop-hazard check
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sltx_model as model

# ============================================================================
# Bank functions
# ============================================================================


def digit(word, position):
    return (word >> (2 * position)) & 3


BANK_FUNCTIONS = {
    "digit-sum": model.bank,
    "d0+d1":     lambda word: (digit(word, 0) + digit(word, 1)) & 3,
    "d0":        lambda word: digit(word, 0),
}

# ============================================================================
# Checks
# ============================================================================


def check_engine(bank):
    failures = []
    for number in range(1, 7):
        seen = set()
        for cycle in range(256):
            words = model.pass_read_words(number, cycle)
            seen.update(words)
            if len({bank(w) for w in words}) != 4:
                failures.append(f"pass {number} cycle {cycle}: words {words} share a bank")
        if seen != set(range(model.WORDS)):
            failures.append(f"pass {number} does not read every word once")
    return failures


def check_mapper(bank):
    failures = []
    for n_prb in range(1, 134):
        groups = model.mapper_groups(n_prb)
        words = []
        for group in groups:
            pair = [2 * group, 2 * group + 1]
            words.extend(pair)
            if bank(pair[0]) == bank(pair[1]):
                failures.append(f"N_PRB {n_prb} group {group}: words {pair} share a bank")
        if sorted(words) != sorted(model.written_words(n_prb)):
            failures.append(f"N_PRB {n_prb}: written words differ from the stated range")
        carrier = {(k - 6 * n_prb) % model.FFT_SIZE for k in range(12 * n_prb)}
        written = {2 * w + half for w in words for half in (0, 1)}
        if not carrier <= written or len(written - carrier) != (2 if n_prb & 1 else 0) * 2:
            failures.append(f"N_PRB {n_prb}: groups do not cover the carrier as stated")
        if len(groups) > 400:
            failures.append(f"N_PRB {n_prb}: {len(groups)} mapper cycles")
    return failures


def check_readout(bank):
    failures = []
    for first in range(0, model.FFT_SIZE, model.SAMPLES_PER_BEAT):
        words = model.readout_beat_words(first)
        if len({bank(w) for w in words}) != 4:
            failures.append(f"readout samples {first} to {first + 3}: words {words} share a bank")
    return failures


def loop_margins(latency):
    """Smallest cycles from a write of pass q to the read of pass q + 1 of the same word."""
    margins = {}
    for number in range(1, 6):
        write_time = {}
        read_time = {}
        for cycle in range(256):
            for word in model.pass_read_words(number, cycle):
                write_time[word] = model.pass_start(number) + 2 * cycle + latency
            for word in model.pass_read_words(number + 1, cycle):
                read_time[word] = model.pass_start(number + 1) + 2 * cycle
        margins[number] = min(read_time[w] - write_time[w] for w in range(model.WORDS))
    return margins


def check_loop(latency):
    failures = []
    if latency % 2 == 0:
        failures.append(f"loop latency {latency} puts writes into read cycles")
    margins = loop_margins(latency)
    for number, margin in margins.items():
        if margin <= 0:
            failures.append(f"pass {number + 1} reads a word {-margin} cycles before pass {number} writes it")
    return failures, margins

# ============================================================================
# Main
# ============================================================================


def run(bank, latency=model.LOOP_LATENCY, verbose=True):
    results = [
        ("engine read cycles", check_engine(bank)),
        ("mapper groups",      check_mapper(bank)),
        ("readout beats",      check_readout(bank)),
    ]
    loop_failures, margins = check_loop(latency)
    results.append((f"loop hazard, L = {latency}", loop_failures))

    if verbose:
        for name, failures in results:
            print(f"{name:<22} {'pass' if not failures else f'FAIL ({len(failures)})'}")
            for line in failures[:5]:
                print(f"    {line}")
        print("smallest write-to-read margin by hand-over:")
        for number, margin in margins.items():
            print(f"    pass {number} to {number + 1}: {margin:>4} cycles")
        print(f"smallest margin {min(margins.values())} cycles")
    return all(not failures for _, failures in results), margins


def main():
    parser = argparse.ArgumentParser(description="Check the grid bank function and the loop schedule.")
    parser.add_argument("--bank-function", choices=sorted(BANK_FUNCTIONS), default="digit-sum")
    parser.add_argument("--latency", type=int, default=model.LOOP_LATENCY, help="read-to-write loop latency L")
    args = parser.parse_args()

    print(f"bank function {args.bank_function}")
    passed, _ = run(BANK_FUNCTIONS[args.bank_function], args.latency)
    print("BANK CHECK PASS" if passed else "BANK CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
