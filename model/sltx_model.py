# ============================================================================
# sltx_model.py  Bit-exact reference model of the SLTX transmit chain
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

# ============================================================================
# Slot and grid constants
# ============================================================================

FFT_SIZE         = 2048
WORDS            = 1024
SYMBOLS          = 14
CP_LONG          = 176
CP_SHORT         = 144
SAMPLES_PER_BEAT = 4
BEATS_LONG       = (CP_LONG + FFT_SIZE) // SAMPLES_PER_BEAT
BEATS_SHORT      = (CP_SHORT + FFT_SIZE) // SAMPLES_PER_BEAT

SUBCH_SIZES      = (10, 12, 15, 20, 25, 50, 75, 100)
PSCCH_WIDTHS     = (10, 12, 15, 20, 25)
MAX_PSFCH        = 16
MAX_MAGNITUDE    = 4712
GOLD_NC          = 1600

PASS_SPANS       = (512, 128, 32, 8, 2)
PASS_CYCLES      = 512
HANDOVER_CYCLES  = 2
LOOP_LATENCY     = 15

# ============================================================================
# Integer helpers
# ============================================================================


def round_away(values):
    values = np.asarray(values, dtype=np.float64)
    return (np.sign(values) * np.floor(np.abs(values) + 0.5)).astype(np.int64)


def round_shift(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def signed16(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFF
    return values - ((values & 0x8000) << 1)


def bit_length_or(values):
    folded = np.bitwise_or.reduce(values ^ (values >> 15), axis=None)
    return int(folded).bit_length()


# ============================================================================
# Grid words and banks
# ============================================================================


def bank(word):
    total = 0
    for _ in range(5):
        total += word & 3
        word >>= 2
    return total & 3


def row(word):
    return word >> 2


def pack_words(real, imag):
    real = np.asarray(real, dtype=np.int64) & 0xFFFF
    imag = np.asarray(imag, dtype=np.int64) & 0xFFFF
    bins = (real | (imag << 16)).astype(np.uint64)
    words = bins[0::2] | (bins[1::2] << np.uint64(32))
    return [int(w) for w in words]


def unpack_words(words):
    words = np.asarray([int(w) for w in words], dtype=np.uint64)
    bins = np.empty(2 * len(words), dtype=np.uint64)
    bins[0::2] = words & np.uint64(0xFFFFFFFF)
    bins[1::2] = words >> np.uint64(32)
    bins = bins.astype(np.int64)
    return signed16(bins), signed16(bins >> 16)


def written_halfspan(n_prb):
    return 3 * n_prb + (n_prb & 1)


def written_words(n_prb):
    half = written_halfspan(n_prb)
    return list(range(WORDS - half, WORDS)) + list(range(half))


def output_position(k):
    digits = [(k >> (2 * i)) & 3 for i in range(5)] + [(k >> 10) & 1]
    return 512 * digits[0] + 128 * digits[1] + 32 * digits[2] + 8 * digits[3] + 2 * digits[4] + digits[5]


OUTPUT_POSITION = np.array([output_position(k) for k in range(FFT_SIZE)], dtype=np.int64)

# ============================================================================
# Transform
# ============================================================================


def twiddle(tau):
    angle = 2.0 * np.pi * np.asarray(tau, dtype=np.float64) / FFT_SIZE
    return round_away(16384.0 * np.cos(angle)), round_away(16384.0 * np.sin(angle))


def rotate(real, imag, cos_part, sin_part):
    rotated_real = (real * cos_part - imag * sin_part + (1 << 13)) >> 14
    rotated_imag = (real * sin_part + imag * cos_part + (1 << 13)) >> 14
    return rotated_real, rotated_imag


def radix4_butterfly(x_real, x_imag, tw_real, tw_imag):
    """Sums and twiddle products of one radix-4 pass, before the shift.

    x_real and x_imag are sequences of the four inputs x0..x3, each an array
    over n; tw_real and tw_imag hold the twiddles of y1, y2 and y3.
    """
    x0r, x1r, x2r, x3r = x_real
    x0i, x1i, x2i, x3i = x_imag

    y0r = x0r + x1r + x2r + x3r
    y0i = x0i + x1i + x2i + x3i
    y1r = x0r - x1i - x2r + x3i
    y1i = x0i + x1r - x2i - x3r
    y2r = x0r - x1r + x2r - x3r
    y2i = x0i - x1i + x2i - x3i
    y3r = x0r + x1i - x2r - x3i
    y3i = x0i - x1r - x2i + x3r

    z1r, z1i = rotate(y1r, y1i, tw_real[0], tw_imag[0])
    z2r, z2i = rotate(y2r, y2i, tw_real[1], tw_imag[1])
    z3r, z3i = rotate(y3r, y3i, tw_real[2], tw_imag[2])
    sums = ((y0r, y1r, y2r, y3r), (y0i, y1i, y2i, y3i))
    products = ((y0r, z1r, z2r, z3r), (y0i, z1i, z2i, z3i))
    return sums, products


def width_parameters(width):
    if not 16 <= width <= 20:
        raise ValueError("SAMPLE_WIDTH must lie from 16 to 20")
    return max(0, width - 18), min(width - 3, 15)


def pass_shift(magnitude_bits, bound, radix):
    if radix == 4:
        return min(max(magnitude_bits + 3 - bound, 0), 3)
    return min(max(magnitude_bits + 2 - bound, 0), 2)


def transform_samples(real, imag, width=18, trace=None):
    """In-place IFFT on stored samples at positions 0..2047.

    Returns the stored samples in position order and the block exponent.
    When trace is a list, one dict per pass is appended with the shift, the
    largest sum and product magnitudes and the stored bit length.
    """
    fraction, bound = width_parameters(width)
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    magnitude_bits = 13
    exponent = 0

    # Radix-4 passes
    for span in PASS_SPANS:
        shift = pass_shift(magnitude_bits, bound, 4)
        group = 4 * span
        n = np.arange(span, dtype=np.int64)
        tw = [twiddle((i * n * FFT_SIZE // group) % FFT_SIZE) for i in (1, 2, 3)]
        tw_real = [t[0] for t in tw]
        tw_imag = [t[1] for t in tw]

        grid_real = (real << fraction).reshape(-1, 4, span)
        grid_imag = (imag << fraction).reshape(-1, 4, span)
        x_real = [grid_real[:, i, :] for i in range(4)]
        x_imag = [grid_imag[:, i, :] for i in range(4)]
        sums, products = radix4_butterfly(x_real, x_imag, tw_real, tw_imag)

        out_real = np.stack([round_shift(z, shift + fraction) for z in products[0]], axis=1)
        out_imag = np.stack([round_shift(z, shift + fraction) for z in products[1]], axis=1)
        real = out_real.reshape(-1)
        imag = out_imag.reshape(-1)
        if trace is not None:
            trace.append(_pass_record(shift, sums, products, real, imag))
        magnitude_bits = bit_length_or(np.concatenate([real, imag]))
        exponent += shift

    # Radix-2 pass
    shift = pass_shift(magnitude_bits, bound, 2)
    pair_real = (real << fraction).reshape(-1, 2)
    pair_imag = (imag << fraction).reshape(-1, 2)
    sum_real = pair_real[:, 0] + pair_real[:, 1]
    sum_imag = pair_imag[:, 0] + pair_imag[:, 1]
    diff_real = pair_real[:, 0] - pair_real[:, 1]
    diff_imag = pair_imag[:, 0] - pair_imag[:, 1]
    real = np.stack([round_shift(sum_real, shift + fraction), round_shift(diff_real, shift + fraction)], axis=1).reshape(-1)
    imag = np.stack([round_shift(sum_imag, shift + fraction), round_shift(diff_imag, shift + fraction)], axis=1).reshape(-1)
    if trace is not None:
        sums = ((sum_real, diff_real), (sum_imag, diff_imag))
        trace.append(_pass_record(shift, sums, sums, real, imag))
    exponent += shift

    if np.abs(np.concatenate([real, imag])).max(initial=0) >= (1 << bound):
        raise AssertionError("stored sample above the block floating point bound")
    return real, imag, exponent


def _pass_record(shift, sums, products, real, imag):
    largest_sum = max(int(np.abs(a).max()) for part in sums for a in part)
    largest_product = max(int(np.abs(a).max()) for part in products for a in part)
    stored = np.concatenate([real, imag])
    return {
        "shift": shift,
        "largest_sum": largest_sum,
        "largest_product": largest_product,
        "largest_stored": int(np.abs(stored).max()),
        "stored_bits": bit_length_or(stored),
        "real": real.copy(),
        "imag": imag.copy(),
    }


def transform(grid_words, prbs, width=18):
    """Transform one buffer as the engine does.

    grid_words holds the 1024 words of the buffer (bins 2w and 2w + 1 in
    bits 31:0 and 63:32, I low). Words that the mapper does not write for a
    carrier of prbs PRBs are read as zero, whatever they hold. Returns the
    1024 words that the engine leaves in the buffer (output sample k at
    position OUTPUT_POSITION[k]) and the block exponent.
    """
    words = [int(w) for w in grid_words]
    if len(words) != WORDS:
        raise ValueError("a buffer holds 1024 words")
    keep = set(written_words(prbs))
    words = [w if index in keep else 0 for index, w in enumerate(words)]
    real, imag = unpack_words(words)
    real, imag, exponent = transform_samples(real, imag, width)
    return pack_words(real, imag), exponent


def transform_passes(grid_words, prbs, width=18):
    """Buffer words and shift after each of the six passes."""
    keep = set(written_words(prbs))
    words = [int(w) if index in keep else 0 for index, w in enumerate(grid_words)]
    trace = []
    transform_samples(*unpack_words(words), width, trace)
    return [(pack_words(record["real"], record["imag"]), record["shift"]) for record in trace]


def natural_order(words):
    real, imag = unpack_words(words)
    return real[OUTPUT_POSITION], imag[OUTPUT_POSITION]

# ============================================================================
# Gold sequence
# ============================================================================

GOLD_MASK = (1 << 31) - 1
X1_TAPS   = (0, 3)
X2_TAPS   = (0, 1, 2, 3)


def _step_matrix_columns(taps):
    columns = []
    for j in range(31):
        state = 1 << j
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        columns.append((state >> 1) | (feedback << 30))
    return columns


def _apply(columns, state):
    result = 0
    j = 0
    while state:
        if state & 1:
            result ^= columns[j]
        state >>= 1
        j += 1
    return result


def _compose(outer, inner):
    return [_apply(outer, column) for column in inner]


def _power(columns, exponent):
    result = [1 << j for j in range(31)]
    while exponent:
        if exponent & 1:
            result = _compose(columns, result)
        columns = _compose(columns, columns)
        exponent >>= 1
    return result


X1_JUMP = _power(_step_matrix_columns(X1_TAPS), GOLD_NC)
X2_JUMP = _power(_step_matrix_columns(X2_TAPS), GOLD_NC)


def _extend(state, taps, count):
    # Each step appends 28 bits, because x(n + 31) needs x up to n + 3 only.
    bits = state
    have = 31
    while have < count:
        new = 0
        for tap in taps:
            new ^= bits >> (have - 31 + tap)
        bits |= (new & ((1 << 28) - 1)) << have
        have += 28
    return bits


def gold_sequence(c_init, length):
    """c(0) .. c(length - 1) of TS 38.211 clause 5.2.1, by jump-ahead."""
    x1 = _extend(_apply(X1_JUMP, 1), X1_TAPS, length)
    x2 = _extend(_apply(X2_JUMP, c_init & GOLD_MASK), X2_TAPS, length)
    merged = x1 ^ x2
    return np.array([(merged >> n) & 1 for n in range(length)], dtype=np.int64)


def dmrs_c_init(slot, symbol, n_id):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % (1 << 31)


def dmrs_values(slot, symbol, n_id, count):
    c = gold_sequence(dmrs_c_init(slot, symbol, n_id), 2 * count)
    return (1 - 2 * c[0::2]) * 2896, (1 - 2 * c[1::2]) * 2896

# ============================================================================
# Modulation
# ============================================================================

QM         = (2, 4, 6, 8)
QAM_ENERGY = {2: 2, 4: 10, 6: 42, 8: 170}


def axis_levels(bits):
    """Odd amplitude level on one axis from its bits b(0), b(2), ... ."""
    signs = 1 - 2 * np.asarray(bits, dtype=np.int64)
    level = np.ones(signs.shape[:-1], dtype=np.int64)
    scale = 2
    for index in range(signs.shape[-1] - 1, 0, -1):
        level = scale - signs[..., index] * level
        scale *= 2
    return signs[..., 0] * level


def axis_value(levels, qm):
    return round_away(np.asarray(levels) * 4096.0 / math.sqrt(QAM_ENERGY[qm]))


def modulate(bits, qm):
    """bits has shape (REs, qm); returns I and Q on the grid scale."""
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, qm)
    return axis_value(axis_levels(bits[:, 0::2]), qm), axis_value(axis_levels(bits[:, 1::2]), qm)

# ============================================================================
# PSFCH sequence
# ============================================================================

# phi(n) of TS 38.211 Table 5.2.2.2-2, one row for each sequence group u
PSFCH_PHI = (
    (-3,  1, -3, -3, -3,  3, -3, -1,  1,  1,  1, -3),
    (-3,  3,  1, -3,  1,  3, -1, -1,  1,  3,  3,  3),
    (-3,  3,  3,  1, -3,  3, -1,  1,  3, -3,  3, -3),
    (-3, -3, -1,  3,  3,  3, -3,  3, -3,  1, -1, -3),
    (-3, -1, -1,  1,  3,  1,  1, -1,  1, -1, -3,  1),
    (-3, -3,  3,  1, -3, -3, -3, -1,  3, -1,  1,  3),
    ( 1, -1,  3, -1, -1, -1, -3, -1,  1,  1,  1, -3),
    (-1, -3,  3, -1, -3, -3, -3, -1,  1, -1,  1, -3),
    (-3, -1,  3,  1, -3, -1, -3,  3,  1,  3,  3,  1),
    (-3, -1, -1, -3, -3, -1, -3,  3,  1,  3, -1, -3),
    (-3,  3, -3,  3,  3, -3, -1, -1,  3,  3,  1, -3),
    (-3, -1, -3, -1, -1, -3,  3,  3, -1, -1,  1, -3),
    (-3, -1,  3, -3, -3, -1, -3,  1, -1, -3,  3,  3),
    (-3,  1, -1, -1,  3,  3, -3, -1, -1, -3, -1, -3),
    ( 1,  3, -3,  1,  3,  3,  3,  1, -1,  1, -1,  3),
    (-3,  1,  3, -1, -1, -3, -3, -1, -1,  3,  1, -3),
    (-1, -1, -1, -1,  1, -3, -1,  3,  3, -1, -3,  1),
    (-1,  1,  1, -1,  1,  3,  3, -1, -1, -3,  1, -3),
    (-3,  1,  3,  3, -1, -1, -3,  3,  3, -3,  3, -3),
    (-3, -3,  3, -3, -1,  3,  3,  3, -1, -3,  1, -3),
    ( 3,  1,  3,  1,  3, -3, -1,  1,  3,  1, -1, -3),
    (-3,  3,  1,  3, -3,  1,  1,  1,  1,  3, -3,  3),
    (-3,  3,  3,  3, -1, -3, -3, -1, -3,  1,  3, -3),
    ( 3, -1, -3,  3, -3, -1,  3,  3,  3, -3, -1, -3),
    (-3, -1,  1, -3,  1,  3,  3,  3, -1, -3,  3,  3),
    (-3,  3,  1, -1,  3,  3, -3,  1, -1,  1, -1,  1),
    (-1,  1,  3, -3,  1, -1,  1, -1, -1, -3,  1, -1),
    (-3, -3,  3,  3,  3, -3, -1,  1, -3,  3,  1, -3),
    ( 1, -1,  3,  1,  1, -1, -1, -1,  1,  3, -3,  1),
    (-3,  3, -3,  3, -3, -3,  3, -1, -1,  1,  3, -3),
)

PHASE_REAL, PHASE_IMAG = (
    round_away(4096.0 * np.cos(np.pi * np.arange(24) / 12.0)),
    round_away(4096.0 * np.sin(np.pi * np.arange(24) / 12.0)),
)


def psfch_values(group, shift, ack):
    cyclic_shift = (shift + 6 * ack) % 12
    n = np.arange(12, dtype=np.int64)
    phase = (3 * np.array(PSFCH_PHI[group], dtype=np.int64) + 2 * cyclic_shift * n) % 24
    return PHASE_REAL[phase], PHASE_IMAG[phase]

# ============================================================================
# Registers and snapshot
# ============================================================================

ADDR_CARRIER  = 0x004
ADDR_PSCCH_ID = 0x008
ADDR_OUTPUT   = 0x00C
ADDR_COMMIT   = 0x010


@dataclass(frozen=True)
class Config:
    n_prb: int = 133
    subch_size: int = 10
    pscch_id: int = 0
    out_shift: int = 5
    psfch_shift: int | None = None

    def valid(self):
        return 1 <= self.n_prb <= 133 and self.subch_size in SUBCH_SIZES

    # A set without PSFCH_SHIFT is one of release 1.1, whose PSFCH symbols
    # take OUT_SHIFT, and it writes OUTPUT with bits 12:8 clear.
    @property
    def psfch_out_shift(self):
        return self.out_shift if self.psfch_shift is None else self.psfch_shift

    def output_word(self):
        if self.psfch_shift is None:
            return self.out_shift
        return (self.psfch_shift << 8) | self.out_shift

    def writes(self):
        return [
            (ADDR_CARRIER, (self.subch_size << 8) | self.n_prb),
            (ADDR_PSCCH_ID, self.pscch_id),
            (ADDR_OUTPUT, self.output_word()),
            (ADDR_COMMIT, 1),
        ]


class Registers:
    def __init__(self):
        self.carrier = 0x00000A85
        self.pscch_id = 0
        self.output = 0x00000505
        self.committed = self.current()

    def current(self):
        return Config(self.carrier & 0xFF, (self.carrier >> 8) & 0x7F, self.pscch_id & 0xFFFF,
                      self.output & 0x1F, (self.output >> 8) & 0x1F)

    def write(self, address, data):
        if address == ADDR_CARRIER:
            self.carrier = data & 0x7FFF
        elif address == ADDR_PSCCH_ID:
            self.pscch_id = data & 0xFFFF
        elif address == ADDR_OUTPUT:
            self.output = data & 0x1F1F
        elif address == ADDR_COMMIT and data & 1:
            self.committed = self.current()

# ============================================================================
# Status, interrupts and commit flags
# ============================================================================

ADDR_STATUS         = 0x014
ADDR_IRQ_STATUS     = 0x018
ADDR_IRQ_ENABLE     = 0x01C
ADDR_SLOT_COUNT     = 0x020
ADDR_ERROR_COUNT    = 0x024

STATUS_CORE_RESET   = 0x01
STATUS_CORE_BUSY    = 0x02
STATUS_CONFIG_VALID = 0x04
STATUS_CLAMPED      = 0x08

IRQ_SLOT_DONE       = 0x01
IRQ_DESC_ERROR      = 0x02
IRQ_BITS_ERROR      = 0x04
IRQ_CLAMPED         = 0x08
IRQ_COMMIT_DONE     = 0x10
IRQ_MASK_21         = 0x1F


@dataclass(frozen=True)
class StatusWord:
    slot_count: int = 0
    desc_errors: int = 0
    bits_errors: int = 0
    busy: bool = False
    valid: bool = False
    clamped: bool = False


class ApbDomain:
    """STATUS, IRQ_STATUS, IRQ_ENABLE and SEND_PENDING, one pclk edge a step.

    edge() applies everything that happens at one pclk edge: a completed
    register write, the start of a snapshot transfer (its send register
    loads), the acknowledge of the transfer in flight and the arrival of a
    status transfer. Release 2.0 has no CLAMPED and no COMMIT_DONE.
    """

    def __init__(self, release_21=True):
        self.release_21 = release_21
        self.irq_mask = IRQ_MASK_21 if release_21 else 0x07
        self.core_in_reset = False
        self.apb_reset()

    def apb_reset(self):
        self.irq_status = 0
        self.irq_enable = 0
        self.word = StatusWord()
        self.first = True
        self.pending = False
        self.commits = 0
        self.carried = None
        self.marked = True

    # The core's snapshot and status handshakes restart, so the committed
    # set is sent again and the next status transfer only loads.
    def core_reset(self):
        self.first = True
        self.carried = None
        self.marked = True

    @property
    def in_flight(self):
        return self.carried is not None

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def status(self):
        value = STATUS_CORE_RESET if self.core_in_reset else 0
        value |= STATUS_CORE_BUSY if self.word.busy else 0
        value |= STATUS_CONFIG_VALID if self.word.valid else 0
        if self.release_21 and self.word.clamped:
            value |= STATUS_CLAMPED
        return value

    def read(self, address):
        values = {
            ADDR_COMMIT: int(self.pending),
            ADDR_STATUS: self.status(),
            ADDR_IRQ_STATUS: self.irq_status,
            ADDR_IRQ_ENABLE: self.irq_enable,
            ADDR_SLOT_COUNT: self.word.slot_count & 0xFFFF,
            ADDR_ERROR_COUNT: ((self.word.bits_errors & 0xFFFF) << 16) | (self.word.desc_errors & 0xFFFF),
        }
        return values[address]

    def edge(self, write=None, start=False, acknowledge=False, status=None):
        address, data = write if write is not None else (None, 0)
        commit = address == ADDR_COMMIT and bool(data & 1)
        events = 0

        # status transfer, which only loads after a reset
        if status is not None:
            if not self.first:
                if status.slot_count != self.word.slot_count:
                    events |= IRQ_SLOT_DONE
                    if status.clamped:
                        events |= IRQ_CLAMPED
                if status.desc_errors != self.word.desc_errors:
                    events |= IRQ_DESC_ERROR
                if status.bits_errors != self.word.bits_errors:
                    events |= IRQ_BITS_ERROR
            self.first = False
            self.word = status

        # A transfer carries the committed set of the edge before, so a
        # commit at the acknowledging edge keeps SEND_PENDING up.
        if acknowledge and self.in_flight:
            if self.pending and self.carried == self.commits and not commit:
                self.pending = False
                events |= IRQ_COMMIT_DONE
            self.carried = None
        if start and not self.in_flight and self.marked:
            self.carried = self.commits
            self.marked = False

        # W1C against the same edge's events: the event wins
        if address == ADDR_IRQ_STATUS:
            self.irq_status &= ~(data & self.irq_mask)
        self.irq_status |= events & self.irq_mask
        if address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & self.irq_mask
        if commit:
            self.commits += 1
            self.pending = True
            self.marked = True

# ============================================================================
# Descriptor
# ============================================================================

HEADER_FIELDS = (
    ("slot",         0,  5),
    ("subch_start",  5,  5),
    ("subch_count",  10, 5),
    ("pscch_prbs",   15, 3),
    ("pscch_3sym",   18, 1),
    ("dmrs_mask",    19, 14),
    ("mod_order",    33, 2),
    ("psfch",        35, 1),
    ("psfch_count",  36, 5),
    ("pssch_id",     41, 16),
)

ENTRY_FIELDS = (
    ("prb",   0,  8),
    ("group", 8,  5),
    ("shift", 13, 4),
    ("ack",   17, 1),
)


@dataclass(frozen=True)
class Header:
    slot: int = 0
    subch_start: int = 0
    subch_count: int = 1
    pscch_prbs: int = 0
    pscch_3sym: int = 0
    dmrs_mask: int = 0
    mod_order: int = 0
    psfch: int = 0
    psfch_count: int = 0
    pssch_id: int = 0

    @property
    def last_data_symbol(self):
        return 9 if self.psfch else 12

    @property
    def qm(self):
        return QM[self.mod_order]

    @property
    def pscch_width(self):
        return PSCCH_WIDTHS[self.pscch_prbs]

    @property
    def pscch_symbols(self):
        return 3 if self.pscch_3sym else 2


@dataclass(frozen=True)
class Entry:
    prb: int = 0
    group: int = 0
    shift: int = 0
    ack: int = 0


def _pack(fields, values):
    word = 0
    for name, low, size in fields:
        value = getattr(values, name)
        if not 0 <= value < (1 << size):
            raise ValueError(f"{name} does not fit its field")
        word |= value << low
    return word


def _unpack(fields, cls, word):
    return cls(**{name: (word >> low) & ((1 << size) - 1) for name, low, size in fields})


def encode_header(header):
    return _pack(HEADER_FIELDS, header)


def decode_header(word):
    return _unpack(HEADER_FIELDS, Header, word)


def encode_entry(entry):
    return _pack(ENTRY_FIELDS, entry)


def decode_entry(word):
    return _unpack(ENTRY_FIELDS, Entry, word & 0xFFFFFFFF)


def encode_descriptor(header, entries=()):
    """Descriptor beats (last, data) for a header and its PSFCH entries."""
    words = [encode_entry(e) for e in entries]
    beats = [encode_header(header)]
    for i in range(0, len(words), 2):
        upper = words[i + 1] if i + 1 < len(words) else 0
        beats.append(words[i] | (upper << 32))
    return [(int(i == len(beats) - 1), data) for i, data in enumerate(beats)]


def header_valid(header, config):
    if not config.valid():
        return False
    if header.slot > 19:
        return False
    if header.subch_count < 1:
        return False
    if header.subch_start + header.subch_count > config.n_prb // config.subch_size:
        return False
    if header.pscch_prbs > 4 or header.pscch_width > config.subch_size:
        return False
    allowed = ((1 << (header.last_data_symbol + 1)) - 1) & ~1
    if header.dmrs_mask & ~allowed:
        return False
    if header.psfch_count > MAX_PSFCH:
        return False
    if not header.psfch and header.psfch_count:
        return False
    return True

# ============================================================================
# Resource mapping
# ============================================================================

RE_ZERO       = 0
RE_PSCCH_DMRS = 1
RE_PSCCH_DATA = 2
RE_PSSCH_DMRS = 3
RE_PSSCH_DATA = 4


def re_types(header, config, symbol):
    k = np.arange(12 * config.n_prb)
    prb = k // 12
    c = k % 12
    first = header.subch_start * config.subch_size
    last = first + header.subch_count * config.subch_size
    allocated = (prb >= first) & (prb < last)
    pscch = allocated & (prb < first + header.pscch_width) & (symbol <= header.pscch_symbols)
    pscch_dmrs = pscch & ((c == 1) | (c == 5) | (c == 9))
    pssch_dmrs = allocated & ~pscch & bool((header.dmrs_mask >> symbol) & 1) & (c % 2 == 0)

    types = np.full(k.shape, RE_PSSCH_DATA)
    types[pssch_dmrs] = RE_PSSCH_DMRS
    types[pscch & ~pscch_dmrs] = RE_PSCCH_DATA
    types[pscch_dmrs] = RE_PSCCH_DMRS
    types[~allocated] = RE_ZERO
    return types


def re_bits(header, types):
    return np.where(types == RE_PSCCH_DATA, 2, np.where(types == RE_PSSCH_DATA, header.qm, 0))


def symbol_bit_count(header, config, symbol):
    return int(re_bits(header, re_types(header, config, symbol)).sum())


def symbol_beat_count(header, config, symbol):
    return -(-symbol_bit_count(header, config, symbol) // 64)


def beats_to_bits(beats):
    bits = np.zeros(64 * len(beats), dtype=np.int64)
    for index, data in enumerate(beats):
        bits[64 * index:64 * index + 64] = [(data >> b) & 1 for b in range(64)]
    return bits


def bits_to_beats(bits):
    bits = list(bits) + [0] * (-len(bits) % 64)
    beats = []
    for index in range(0, len(bits), 64):
        beats.append(sum(int(bit) << b for b, bit in enumerate(bits[index:index + 64])))
    return beats


def map_data_symbol(header, config, symbol, bits, available):
    """Subcarrier values of a data symbol from its bit stream.

    Only the first `available` bits arrived; a data RE with a bit past them
    is zero.
    """
    types = re_types(header, config, symbol)
    width = re_bits(header, types)
    start = np.cumsum(width) - width
    real = np.zeros(types.shape, dtype=np.int64)
    imag = np.zeros(types.shape, dtype=np.int64)
    bits = np.concatenate([np.asarray(bits, dtype=np.int64), np.zeros(8, dtype=np.int64)])
    k = np.arange(types.size)
    prb = k // 12
    c = k % 12

    # PSCCH data
    select = (types == RE_PSCCH_DATA) & (start + 2 <= available)
    gather = bits[start[select, None] + np.arange(2)]
    real[select], imag[select] = modulate(gather, 2)

    # PSSCH data
    qm = header.qm
    select = (types == RE_PSSCH_DATA) & (start + qm <= available)
    gather = bits[start[select, None] + np.arange(qm)]
    real[select], imag[select] = modulate(gather, qm)

    # PSCCH DMRS
    select = types == RE_PSCCH_DMRS
    if select.any():
        seq_real, seq_imag = dmrs_values(header.slot, symbol, config.pscch_id, 3 * config.n_prb)
        m = 3 * prb[select] + (c[select] - 1) // 4
        real[select], imag[select] = seq_real[m], seq_imag[m]

    # PSSCH DMRS
    select = types == RE_PSSCH_DMRS
    if select.any():
        seq_real, seq_imag = dmrs_values(header.slot, symbol, header.pssch_id, 6 * config.n_prb)
        m = 6 * prb[select] + c[select] // 2
        real[select], imag[select] = seq_real[m], seq_imag[m]
    return real, imag


def map_psfch_symbol(config, entries):
    real = np.zeros(12 * config.n_prb, dtype=np.int64)
    imag = np.zeros(12 * config.n_prb, dtype=np.int64)
    for entry in entries:
        k = 12 * entry.prb
        real[k:k + 12], imag[k:k + 12] = psfch_values(entry.group, entry.shift, entry.ack)
    return real, imag


def grid_bins(config, real, imag):
    bins = (np.arange(12 * config.n_prb) - 6 * config.n_prb) % FFT_SIZE
    grid_real = np.zeros(FFT_SIZE, dtype=np.int64)
    grid_imag = np.zeros(FFT_SIZE, dtype=np.int64)
    grid_real[bins] = real
    grid_imag[bins] = imag
    return grid_real, grid_imag


def mapper_groups(n_prb):
    """Groups in write order; group g holds bins 4g to 4g + 3."""
    first = ((FFT_SIZE - 6 * n_prb) % FFT_SIZE) // 4
    count = written_halfspan(n_prb)
    return [(first + i) % (FFT_SIZE // 4) for i in range(count)]

# ============================================================================
# Access order
# ============================================================================


def pass_digit(number):
    return 5 - number if number <= 4 else 0


def pass_read_words(number, cycle):
    """The four words of read cycle `cycle` (0..255) of pass `number` (1..6)."""
    digit = pass_digit(number)
    base = 0
    others = [d for d in range(5) if d != digit]
    for position in others:
        base |= (cycle & 3) << (2 * position)
        cycle >>= 2
    return [base + (i << (2 * digit)) for i in range(4)]


def pass_start(number):
    return (number - 1) * (PASS_CYCLES + HANDOVER_CYCLES)


def readout_beat_words(first_sample):
    return [int(OUTPUT_POSITION[first_sample + i]) >> 1 for i in range(4)]

# ============================================================================
# Readout
# ============================================================================


def scale_samples(values, exponent, out_shift):
    shift = exponent - out_shift
    values = np.asarray(values, dtype=np.int64)
    if shift >= 0:
        scaled = values << shift
    else:
        scaled = (values + (1 << (-shift - 1))) >> -shift
    return np.clip(scaled, -32768, 32767)


def clamped_samples(values, exponent, out_shift):
    """True where sat16 changes the scaled sample."""
    shift = exponent - out_shift
    values = np.asarray(values, dtype=np.int64)
    if shift >= 0:
        scaled = values << shift
    else:
        scaled = (values + (1 << (-shift - 1))) >> -shift
    return (scaled < -32768) | (scaled > 32767)


def beat_clamps(prefix, clamped):
    """For each output beat of a symbol, whether any of its samples clamps."""
    order = np.array(list(range(FFT_SIZE - prefix, FFT_SIZE)) + list(range(FFT_SIZE)))
    return clamped[order].reshape(-1, SAMPLES_PER_BEAT).any(axis=1)


def symbol_beats(symbol, prefix, samples=None):
    """Output beats (sop, symbol, data) of one symbol; None gives a guard."""
    beats = []
    order = list(range(FFT_SIZE - prefix, FFT_SIZE)) + list(range(FFT_SIZE))
    if samples is None:
        packed = [0] * FFT_SIZE
    else:
        real, imag = samples
        packed = [((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for i, q in zip(real, imag)]
    for index in range(0, len(order), SAMPLES_PER_BEAT):
        data = 0
        for lane in range(SAMPLES_PER_BEAT):
            data |= packed[order[index + lane]] << (32 * lane)
        beats.append((int(index == 0), symbol, data))
    return beats

# ============================================================================
# Slot sequence
# ============================================================================


@dataclass
class SlotRecord:
    header_index: int
    header: Header
    config: Config
    malformed: bool = False
    entries: list = field(default_factory=list)
    exponents: dict = field(default_factory=dict)
    first_beat: int = 0
    clamp_beats: list = field(default_factory=list)

    # Release 2.1 reports the clamp record of the slot as STATUS bit CLAMPED.
    @property
    def clamped(self):
        return bool(self.clamp_beats)


@dataclass
class SlotsResult:
    fe: list = field(default_factory=list)
    latency: list = field(default_factory=list)
    desc_errors: int = 0
    bits_errors: int = 0
    slots: list = field(default_factory=list)


def symbol_prefix(symbol):
    return CP_LONG if symbol == 0 else CP_SHORT


def symbol_first_beat(symbol):
    return 0 if symbol == 0 else BEATS_LONG + (symbol - 1) * BEATS_SHORT


def _skip_to_last(beats, position):
    while position < len(beats) and not beats[position][0]:
        position += 1
    return position + 1


def _take_descriptor(desc, position, header, config, result):
    """Entry beats of a valid header; returns (entries, last entry beat, next position)."""
    header_last = desc[position][0]
    expected = -(-header.psfch_count // 2)
    position += 1
    received = []
    last_entry_beat = None

    if expected == 0:
        if not header_last:
            result.desc_errors += 1
            position = _skip_to_last(desc, position)
        return [], None, position
    if header_last:
        result.desc_errors += 1
        return [], None, position

    for beat in range(expected):
        last, data = desc[position]
        received.append(data & 0xFFFFFFFF)
        if 2 * beat + 1 < header.psfch_count:
            received.append(data >> 32)
        last_entry_beat = position
        position += 1
        if last and beat < expected - 1:
            result.desc_errors += 1
            break
        if not last and beat == expected - 1:
            result.desc_errors += 1
            position = _skip_to_last(desc, position)

    entries = []
    previous = None
    for word in received:
        entry = decode_entry(word)
        in_range = entry.prb < config.n_prb and entry.group <= 29 and entry.shift <= 11
        if in_range and (previous is None or entry.prb > previous):
            entries.append(entry)
            previous = entry.prb
        else:
            result.desc_errors += 1
    return entries, last_entry_beat, position


def _take_bits(bits, position, header, config, result):
    """Coded-bit beats of a valid slot, by symbol; returns (beats, indices, next position)."""
    symbols = range(1, header.last_data_symbol + 1)
    needed = {l: symbol_beat_count(header, config, l) for l in symbols}
    total = sum(needed.values())
    taken = {l: [] for l in symbols}
    indices = {l: [] for l in symbols}
    count = 0
    for l in symbols:
        for _ in range(needed[l]):
            last, data = bits[position]
            taken[l].append(data)
            indices[l].append(position)
            position += 1
            count += 1
            if last and count < total:
                result.bits_errors += 1
                return taken, indices, position
            if not last and count == total:
                result.bits_errors += 1
                position = _skip_to_last(bits, position)
    return taken, indices, position


def run_slots(cfg_writes, desc_beats, bits_beats, width=18):
    """Expected port traffic for a sequence of slots.

    cfg_writes holds (descriptor beat index, address, data) in order,
    desc_beats and bits_beats hold (last, data). Returns the front-end
    beats, the latency records (channel, input beat, first output beat),
    the error counts and one SlotRecord for each slot.
    """
    result = SlotsResult()
    registers = Registers()
    pending = list(cfg_writes)
    desc_position = 0
    bits_position = 0

    while desc_position < len(desc_beats):
        while pending and pending[0][0] <= desc_position:
            _, address, data = pending.pop(0)
            registers.write(address, data)
        config = registers.committed
        header = decode_header(desc_beats[desc_position][1])
        record = SlotRecord(desc_position, header, config, first_beat=len(result.fe))
        result.slots.append(record)

        # Malformed slot
        if not header_valid(header, config):
            record.malformed = True
            result.desc_errors += 1
            desc_position = _skip_to_last(desc_beats, desc_position)
            bits_position = _skip_to_last(bits_beats, bits_position)
            for symbol in range(SYMBOLS):
                result.fe.extend(symbol_beats(symbol, symbol_prefix(symbol)))
            continue

        # Intake
        entries, last_entry_beat, desc_position = _take_descriptor(desc_beats, desc_position, header, config, result)
        record.entries = entries
        taken, indices, bits_position = _take_bits(bits_beats, bits_position, header, config, result)

        # Mapping and transform
        outputs = {}
        for symbol in range(1, header.last_data_symbol + 1):
            stream = beats_to_bits(taken[symbol])
            real, imag = map_data_symbol(header, config, symbol, stream, len(stream))
            outputs[symbol] = _transform_symbol(config, real, imag, width)
        if header.psfch:
            real, imag = map_psfch_symbol(config, entries)
            outputs[12] = _transform_symbol(config, real, imag, width)
        record.exponents = {symbol: output[2] for symbol, output in outputs.items()}

        # Readout
        sources = {0: 1, 11: 12} if header.psfch else {0: 1}
        for symbol in range(SYMBOLS):
            source = sources.get(symbol, symbol)
            if source in outputs:
                real, imag, exponent = outputs[source]
                shift = config.psfch_out_shift if header.psfch and source == 12 else config.out_shift
                samples = (scale_samples(real, exponent, shift), scale_samples(imag, exponent, shift))
                clamped = clamped_samples(real, exponent, shift) | clamped_samples(imag, exponent, shift)
                beats = np.flatnonzero(beat_clamps(symbol_prefix(symbol), clamped))
                record.clamp_beats.extend(len(result.fe) + int(beat) for beat in beats)
                result.fe.extend(symbol_beats(symbol, symbol_prefix(symbol), samples))
            else:
                result.fe.extend(symbol_beats(symbol, symbol_prefix(symbol)))

        # Latency records
        for symbol in range(1, header.last_data_symbol + 1):
            if indices[symbol]:
                shown = 0 if symbol == 1 else symbol
                result.latency.append((0, indices[symbol][-1], record.first_beat + symbol_first_beat(shown)))
        if header.psfch and last_entry_beat is not None:
            result.latency.append((1, last_entry_beat, record.first_beat + symbol_first_beat(11)))
    return result


def _transform_symbol(config, real, imag, width):
    grid_real, grid_imag = grid_bins(config, real, imag)
    words = pack_words(grid_real, grid_imag)
    out_words, exponent = transform(words, config.n_prb, width)
    real, imag = natural_order(out_words)
    return real, imag, exponent
