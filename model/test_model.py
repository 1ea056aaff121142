# ============================================================================
# test_model.py  Tests of the SLTX reference model
# ============================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bank_check
import gen_cases
import sltx_model as model

# ============================================================================
# Plain references
# ============================================================================


def gold_bitwise(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(length + model.GOLD_NC):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + model.GOLD_NC] + x2[n + model.GOLD_NC]) % 2 for n in range(length)]


def qam_level(bits):
    # TS 38.211 clause 5.1 amplitude on one axis, from b(i), b(i + 2), ...
    s = [1 - 2 * b for b in bits]
    if len(s) == 1:
        return s[0]
    if len(s) == 2:
        return s[0] * (2 - s[1])
    if len(s) == 3:
        return s[0] * (4 - s[1] * (2 - s[2]))
    return s[0] * (8 - s[1] * (4 - s[2] * (2 - s[3])))


def half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def plain_symbol(header, config, symbol, bits):
    """Subcarrier values of a data symbol, one RE at a time."""
    first = header.subch_start * config.subch_size
    last = first + header.subch_count * config.subch_size
    pscch_seq = gold_bitwise(model.dmrs_c_init(header.slot, symbol, config.pscch_id), 6 * config.n_prb)
    pssch_seq = gold_bitwise(model.dmrs_c_init(header.slot, symbol, header.pssch_id), 12 * config.n_prb)
    values = []
    position = 0
    for k in range(12 * config.n_prb):
        p, c = divmod(k, 12)
        in_pscch = first <= p < first + header.pscch_width and symbol <= header.pscch_symbols
        if not first <= p < last:
            values.append((0, 0))
        elif in_pscch and c in (1, 5, 9):
            m = 3 * p + (c - 1) // 4
            values.append(((1 - 2 * pscch_seq[2 * m]) * 2896, (1 - 2 * pscch_seq[2 * m + 1]) * 2896))
        elif in_pscch:
            b = bits[position:position + 2]
            position += 2
            values.append((half_away(qam_level(b[0::2]) * 4096 / math.sqrt(2)),
                           half_away(qam_level(b[1::2]) * 4096 / math.sqrt(2))))
        elif (header.dmrs_mask >> symbol) & 1 and c % 2 == 0:
            m = 6 * p + c // 2
            values.append(((1 - 2 * pssch_seq[2 * m]) * 2896, (1 - 2 * pssch_seq[2 * m + 1]) * 2896))
        else:
            qm = header.qm
            b = bits[position:position + qm]
            position += qm
            energy = model.QAM_ENERGY[qm]
            values.append((half_away(qam_level(b[0::2]) * 4096 / math.sqrt(energy)),
                           half_away(qam_level(b[1::2]) * 4096 / math.sqrt(energy))))
    assert position == len(bits)
    return values


def sqnr(real, imag, width):
    reference = np.fft.ifft(real + 1j * imag) * model.FFT_SIZE
    out_words, exponent = model.transform(model.pack_words(real, imag), 133, width)
    out_real, out_imag = model.natural_order(out_words)
    error = (out_real + 1j * out_imag) * 2.0 ** exponent - reference
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(error) ** 2))

# ============================================================================
# Tests
# ============================================================================


def test_gold_jump_ahead_matches_definition():
    rng = np.random.default_rng(11)
    for c_init in [0, 1, (1 << 31) - 1, model.dmrs_c_init(19, 12, 0xFFFF)] + list(rng.integers(0, 1 << 31, 4)):
        assert list(model.gold_sequence(int(c_init), 3200)) == gold_bitwise(int(c_init), 3200)


def test_modulation_magnitudes():
    expected = {
        2: [2896],
        4: [1295, 3886],
        6: [632, 1896, 3160, 4424],
        8: [314, 942, 1571, 2199, 2827, 3456, 4084, 4712],
    }
    for qm, magnitudes in expected.items():
        levels = np.arange(1, 2 * len(magnitudes), 2)
        assert list(model.axis_value(levels, qm)) == magnitudes
        assert list(model.axis_value(-levels, qm)) == [-m for m in magnitudes]


def test_mapping_matches_plain_rules():
    rng = np.random.default_rng(12)
    config = model.Config(51, 12, 0x3210, 5)
    header = model.Header(slot=13, subch_start=1, subch_count=3, pscch_prbs=1, pscch_3sym=1,
                          dmrs_mask=(1 << 2) | (1 << 5), mod_order=2, pssch_id=0xABCD)
    for symbol in (1, 2, 3, 5, 9):
        count = model.symbol_bit_count(header, config, symbol)
        bits = [int(b) for b in rng.integers(0, 2, count)]
        real, imag = model.map_data_symbol(header, config, symbol, np.array(bits), count)
        assert list(zip(real.tolist(), imag.tolist())) == plain_symbol(header, config, symbol, bits)


def test_psfch_sequence():
    for group, shift, ack in [(0, 0, 0), (7, 3, 1), (29, 11, 1)]:
        real, imag = model.psfch_values(group, shift, ack)
        cyclic_shift = (shift + 6 * ack) % 12
        for n in range(12):
            value = 4096 * np.exp(1j * (np.pi * model.PSFCH_PHI[group][n] / 4 + 2 * np.pi * cyclic_shift * n / 12))
            assert abs(real[n] - value.real) <= 0.5 and abs(imag[n] - value.imag) <= 0.5


def test_transform_against_float_ifft():
    rng = np.random.default_rng(13)
    levels = np.arange(1, 16, 2)
    k = 12 * 133
    bins = (np.arange(k) - 6 * 133) % model.FFT_SIZE
    real = np.zeros(model.FFT_SIZE, dtype=np.int64)
    imag = np.zeros(model.FFT_SIZE, dtype=np.int64)
    real[bins] = model.axis_value(rng.choice(levels, k) * rng.choice([-1, 1], k), 8)
    imag[bins] = model.axis_value(rng.choice(levels, k) * rng.choice([-1, 1], k), 8)
    bounds = {16: 48.0, 17: 54.0, 18: 60.0, 19: 60.0, 20: 60.0}
    for width, bound in bounds.items():
        assert sqnr(real, imag, width) > bound

    tone_real = np.zeros(model.FFT_SIZE, dtype=np.int64)
    tone_imag = np.zeros(model.FFT_SIZE, dtype=np.int64)
    tone_real[5] = tone_imag[5] = model.MAX_MAGNITUDE
    assert sqnr(tone_real, tone_imag, 18) > 65.0


def test_transform_reads_unwritten_words_as_zero():
    rng = np.random.default_rng(14)
    words = [int(w) for w in rng.integers(0, 1 << 63, model.WORDS, dtype=np.int64)]
    keep = set(model.written_words(11))
    clean = [w if i in keep else 0 for i, w in enumerate(words)]
    clean_real, clean_imag = model.unpack_words(clean)
    clean_real = np.clip(clean_real, -model.MAX_MAGNITUDE, model.MAX_MAGNITUDE)
    clean_imag = np.clip(clean_imag, -model.MAX_MAGNITUDE, model.MAX_MAGNITUDE)
    clean = model.pack_words(clean_real, clean_imag)
    dirty = [clean[i] if i in keep else words[i] for i in range(model.WORDS)]
    assert model.transform(dirty, 11, 18) == model.transform(clean, 11, 18)


def test_bank_check_passes_and_margin():
    passed, margins = bank_check.run(model.bank, verbose=False)
    assert passed
    assert min(margins.values()) == 115


def test_bank_check_fails_on_wrong_function():
    for name in ("d0+d1", "d0"):
        passed, _ = bank_check.run(bank_check.BANK_FUNCTIONS[name], verbose=False)
        assert not passed


def test_bank_check_fails_on_even_latency():
    passed, _ = bank_check.run(model.bank, latency=16, verbose=False)
    assert not passed


# ============================================================================
# PSFCH output shift
# ============================================================================


def release_11_cases():
    # The release 1.1 vectors, from the project root or above this folder.
    places = [os.getcwd()]
    folder = os.path.dirname(os.path.abspath(__file__))
    while os.path.dirname(folder) != folder:
        places.append(folder)
        folder = os.path.dirname(folder)
    for place in places:
        path = os.path.join(place, "tests", "cases")
        if os.path.exists(os.path.join(path, "workload.fe.hex")):
            return path
    raise AssertionError("release 1.1 vectors (tests/cases) not found")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if not line.startswith("//")]


def psfch_slot_writes(psfch_shift, out_shift=5):
    return [(0, address, data) for address, data in model.Config(133, 10, 0x0F3C, out_shift, psfch_shift).writes()]


def symbol_range(record, symbol):
    first = record.first_beat + model.symbol_first_beat(symbol)
    return range(first, first + (model.BEATS_LONG if symbol == 0 else model.BEATS_SHORT))


def test_equal_shifts_give_release_11_output():
    folder = release_11_cases()
    for build in (gen_cases.case_workload, gen_cases.case_qam, gen_cases.case_errors):
        case = build()
        writes = case.replayed_writes()
        assert all((data >> 8) & 0x1F == data & 0x1F for _, address, data in writes if address == model.ADDR_OUTPUT)
        result = model.run_slots(writes, case.desc, case.bits, 16)
        expected = read_hex(os.path.join(folder, f"{case.name}.fe.hex"))
        seen = [(sop << 132) | (symbol << 128) | data for sop, symbol, data in result.fe]
        assert seen == expected, case.name


def test_psfch_shift_scales_symbols_11_and_12_only():
    case = gen_cases.case_psfch_commit()
    desc, bits = case.desc[:9], case.bits[:len(case.bits) // 2]
    equal = model.run_slots(psfch_slot_writes(5), desc, bits, 16)
    real, imag, exponent = psfch_stored(equal.slots[0].config, case, 16)
    for psfch_shift in (0, 2, 9, 31):
        result = model.run_slots(psfch_slot_writes(psfch_shift), desc, bits, 16)
        record = result.slots[0]
        assert record.config.psfch_shift == psfch_shift and record.exponents[12] == exponent
        for symbol in range(model.SYMBOLS):
            beats = symbol_range(record, symbol)
            if symbol in (11, 12):
                samples = (model.scale_samples(real, exponent, psfch_shift), model.scale_samples(imag, exponent, psfch_shift))
                assert result.fe[beats.start:beats.stop] == model.symbol_beats(symbol, model.CP_SHORT, samples)
            else:
                assert result.fe[beats.start:beats.stop] == equal.fe[beats.start:beats.stop], symbol


def psfch_stored(config, case, width):
    header = model.decode_header(case.desc[0][1])
    entries = []
    for _, beat in case.desc[1:9]:
        entries += [model.decode_entry(beat), model.decode_entry(beat >> 32)]
    real, imag = model.map_psfch_symbol(config, entries[:header.psfch_count])
    return model._transform_symbol(config, real, imag, width)


def test_slot_without_psfch_ignores_psfch_shift():
    case = gen_cases.case_psfch_shift()
    header_index = max(i for i, (last, data) in enumerate(case.desc) if i == 0 or case.desc[i - 1][0])
    header = model.decode_header(case.desc[header_index][1])
    assert not header.psfch
    first_bit = len(case.bits) - sum(model.symbol_beat_count(header, model.Config(133, 10, 0x0ABC, 5), l)
                                     for l in range(1, 13))
    desc, bits = case.desc[header_index:], case.bits[first_bit:]
    outputs = []
    for psfch_shift in (None, 0, 5, 17, 31):
        writes = [(0, a, d) for a, d in model.Config(133, 10, 0x0ABC, 5, psfch_shift).writes()]
        outputs.append(model.run_slots(writes, desc, bits, 16).fe)
    assert all(fe == outputs[0] for fe in outputs[1:])


def test_output_register_fields():
    registers = model.Registers()
    assert registers.output == 0x505
    assert (registers.committed.out_shift, registers.committed.psfch_shift) == (5, 5)
    registers.write(model.ADDR_OUTPUT, 0xFFFFFFFF)
    assert registers.output == 0x1F1F
    registers.write(model.ADDR_OUTPUT, 0x0000001F)
    assert registers.output == 0x1F
    assert registers.committed.psfch_shift == 5
    registers.write(model.ADDR_COMMIT, 1)
    assert (registers.committed.out_shift, registers.committed.psfch_shift) == (31, 0)
    registers.write(model.ADDR_OUTPUT, 0x00000C03)
    registers.write(model.ADDR_COMMIT, 1)
    assert (registers.committed.out_shift, registers.committed.psfch_shift) == (3, 12)


def test_scaling_clamp_and_rounding():
    values = np.array([1, 2, 3, -1, -2, -3, 2048, -2049, 6, -6])
    assert model.scale_samples(values, 6, 2).tolist() == [16, 32, 48, -16, -32, -48, 32767, -32768, 96, -96]
    assert model.scale_samples(values, 6, 8).tolist() == [0, 1, 1, 0, 0, -1, 512, -512, 2, -1]


# ============================================================================
# Clamp record (release 2.1)
# ============================================================================


def saturated_lanes(data):
    values = [(data >> (16 * lane)) & 0xFFFF for lane in range(8)]
    return sum(value in (0x7FFF, 0x8000) for value in values), 0x7FFF in values


def test_clamped_samples_follow_sat16():
    rng = np.random.default_rng(31)
    values = rng.integers(-8191, 8192, 4000)
    for exponent, shift in ((17, 0), (11, 6), (11, 7), (5, 5), (3, 9), (0, 31)):
        d = exponent - shift
        unclipped = values << d if d >= 0 else (values + (1 << (-d - 1))) >> -d
        expected = unclipped != model.scale_samples(values, exponent, shift)
        assert (model.clamped_samples(values, exponent, shift) == expected).all()


def test_clamp_beats_match_the_output():
    cases = [gen_cases.case_fullscale(), gen_cases.case_errors(), gen_cases.case_psfch_shift(),
             gen_cases.case_clamp_slots(), gen_cases.case_clamp_malformed()]
    for case in cases:
        result = model.run_slots(case.replayed_writes(), case.desc, case.bits, 16)
        ends = [record.first_beat for record in result.slots[1:]] + [len(result.fe)]
        clamping = set()
        for record, end in zip(result.slots, ends):
            assert all(record.first_beat <= beat < end for beat in record.clamp_beats)
            if record.malformed:
                assert not record.clamp_beats, case.name
            clamping.update(record.clamp_beats)
        for index, (_, symbol, data) in enumerate(result.fe):
            count, positive = saturated_lanes(data)
            if index in clamping:
                assert count and symbol != 13, (case.name, index)
            else:
                assert not positive, (case.name, index)


def test_earlier_cases_clamp_where_expected():
    flags = {}
    for build in gen_cases.CASES + tuple(build for build, _ in gen_cases.ECO1_CASES):
        case = build()
        result = model.run_slots(case.replayed_writes(), case.desc, case.bits, 16)
        flags[case.name] = [record.clamped for record in result.slots]
    assert flags["fullscale"] == [True]
    assert flags["psfch_commit"] == [True, False]
    assert flags["errors"] == [False, False, True, False, False, False, True]
    assert not any(flags["workload"] + flags["qam"] + flags["small"] + flags["twoslots"] + flags["psfch_default"])


def test_peak_pattern_puts_the_peak_on_its_sample():
    config = model.Config(133, 10, 0x0B22, 6, 6)
    header = model.Header(slot=2, subch_start=0, subch_count=13, pscch_prbs=0, pscch_3sym=0,
                          dmrs_mask=gen_cases.dmrs_mask(4, 9), mod_order=3, pssch_id=0x2B2B)
    for sample in (gen_cases.PEAK_FIRST_BEAT, gen_cases.PEAK_LAST_BEAT, 700):
        pattern = gen_cases.peak_pattern(1, sample)
        count = model.symbol_bit_count(header, config, 1)
        bits = pattern(header, config, 1, count)
        assert pattern(header, config, 2, count) is None
        real, imag = model.map_data_symbol(header, config, 1, bits, count)
        real, imag, _ = model._transform_symbol(config, real, imag, 16)
        assert int(np.argmax(real.astype(np.float64) ** 2 + imag.astype(np.float64) ** 2)) == sample


def test_clamp_plan_rejects_a_wrong_plan():
    case = gen_cases.case_clamp_slots()
    result = model.run_slots(case.replayed_writes(), case.desc, case.bits, 16)
    plan = list(gen_cases.ECO2_CASES[0][1:])
    gen_cases.check_clamps(case, result, plan)
    plan[2] = ((12,), None)
    try:
        gen_cases.check_clamps(case, result, plan)
    except AssertionError:
        return
    raise AssertionError("a plan with the wrong symbols passed")

# ============================================================================
# Status, interrupts and commit flags (release 2.1)
# ============================================================================


def commit_and_send(domain):
    domain.edge(write=(model.ADDR_COMMIT, 1))
    domain.edge(start=True)
    for _ in range(3):
        domain.edge()


def test_commit_done_at_the_edge_of_the_fall():
    domain = model.ApbDomain()
    commit_and_send(domain)
    assert domain.read(model.ADDR_COMMIT) == 1 and domain.irq_status == 0
    domain.edge(acknowledge=True)
    assert domain.read(model.ADDR_COMMIT) == 0 and domain.irq_status == model.IRQ_COMMIT_DONE
    domain.edge(write=(model.ADDR_IRQ_ENABLE, model.IRQ_COMMIT_DONE))
    assert domain.irq
    domain.edge(write=(model.ADDR_IRQ_STATUS, model.IRQ_COMMIT_DONE))
    assert domain.irq_status == 0 and not domain.irq


def test_several_commits_give_one_commit_done():
    domain = model.ApbDomain()
    commit_and_send(domain)
    domain.edge(write=(model.ADDR_COMMIT, 1))
    domain.edge(write=(model.ADDR_COMMIT, 1))
    domain.edge(acknowledge=True)
    assert domain.read(model.ADDR_COMMIT) == 1 and domain.irq_status == 0
    domain.edge(start=True)
    domain.edge(acknowledge=True)
    assert domain.read(model.ADDR_COMMIT) == 0 and domain.irq_status == model.IRQ_COMMIT_DONE
    domain.edge(write=(model.ADDR_IRQ_STATUS, model.IRQ_MASK_21))
    for _ in range(8):
        domain.edge(start=True)
        domain.edge(acknowledge=True)
    assert domain.irq_status == 0


def test_commit_at_the_acknowledge_keeps_send_pending():
    domain = model.ApbDomain()
    commit_and_send(domain)
    domain.edge(write=(model.ADDR_COMMIT, 1), acknowledge=True)
    assert domain.read(model.ADDR_COMMIT) == 1 and domain.irq_status == 0
    domain.edge(start=True)
    domain.edge(acknowledge=True)
    assert domain.irq_status == model.IRQ_COMMIT_DONE


def test_core_reset_keeps_send_pending():
    domain = model.ApbDomain()
    commit_and_send(domain)
    domain.core_reset()
    domain.edge(acknowledge=True)
    assert domain.read(model.ADDR_COMMIT) == 1 and domain.irq_status == 0
    domain.edge(start=True)
    domain.edge(acknowledge=True)
    assert domain.read(model.ADDR_COMMIT) == 0 and domain.irq_status == model.IRQ_COMMIT_DONE


def test_apb_reset_drops_the_commit():
    domain = model.ApbDomain()
    commit_and_send(domain)
    domain.edge(write=(model.ADDR_IRQ_ENABLE, model.IRQ_MASK_21))
    domain.apb_reset()
    assert domain.read(model.ADDR_COMMIT) == 0 and domain.irq_status == 0 and domain.irq_enable == 0
    domain.edge(acknowledge=True)
    domain.edge(start=True)
    domain.edge(acknowledge=True)
    assert domain.irq_status == 0 and domain.read(model.ADDR_COMMIT) == 0


def test_clear_meeting_an_event_loses():
    for offset, kept in ((0, True), (1, False)):
        domain = model.ApbDomain()
        commit_and_send(domain)
        clear = (model.ADDR_IRQ_STATUS, model.IRQ_COMMIT_DONE)
        domain.edge(acknowledge=True, write=clear if offset == 0 else None)
        if offset:
            domain.edge(write=clear)
        assert bool(domain.irq_status & model.IRQ_COMMIT_DONE) == kept

        domain = model.ApbDomain()
        domain.edge(status=model.StatusWord(slot_count=1, valid=True))
        clear = (model.ADDR_IRQ_STATUS, model.IRQ_CLAMPED)
        domain.edge(status=model.StatusWord(slot_count=2, valid=True, clamped=True), write=clear if offset == 0 else None)
        if offset:
            domain.edge(write=clear)
        assert bool(domain.irq_status & model.IRQ_CLAMPED) == kept
        assert domain.irq_status & model.IRQ_SLOT_DONE


def test_clamped_interrupt_rules():
    domain = model.ApbDomain()
    domain.edge(status=model.StatusWord(slot_count=4, valid=True, clamped=True))
    assert domain.irq_status == 0 and domain.status() == model.STATUS_CONFIG_VALID | model.STATUS_CLAMPED
    domain.edge(status=model.StatusWord(slot_count=4, valid=True, clamped=True))
    assert domain.irq_status == 0
    domain.edge(status=model.StatusWord(slot_count=5, valid=True, clamped=False))
    assert domain.irq_status == model.IRQ_SLOT_DONE and domain.status() == model.STATUS_CONFIG_VALID
    domain.edge(status=model.StatusWord(slot_count=6, valid=True, clamped=True))
    assert domain.irq_status == model.IRQ_SLOT_DONE | model.IRQ_CLAMPED
    domain.core_reset()
    domain.edge(write=(model.ADDR_IRQ_STATUS, model.IRQ_MASK_21), status=model.StatusWord())
    domain.edge(status=model.StatusWord(slot_count=1, valid=True, clamped=True))
    assert domain.irq_status == model.IRQ_SLOT_DONE | model.IRQ_CLAMPED
    domain.apb_reset()
    domain.edge(status=model.StatusWord(slot_count=1, valid=True, clamped=True))
    assert domain.irq_status == 0 and domain.read(model.ADDR_SLOT_COUNT) == 1


def test_release_20_has_no_new_bits():
    domain = model.ApbDomain(release_21=False)
    domain.edge(write=(model.ADDR_IRQ_ENABLE, 0xFFFFFFFF))
    assert domain.irq_enable == 0x07
    domain.edge(status=model.StatusWord(slot_count=1, valid=True, clamped=True))
    domain.edge(status=model.StatusWord(slot_count=2, valid=True, clamped=True))
    assert domain.irq_status == model.IRQ_SLOT_DONE and domain.status() == model.STATUS_CONFIG_VALID
    commit_and_send(domain)
    domain.edge(acknowledge=True)
    assert domain.read(model.ADDR_COMMIT) == 0 and domain.irq_status == model.IRQ_SLOT_DONE


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass  {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL  {name} {error}")
    sys.exit(1 if failures else 0)
