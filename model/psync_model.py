# ----------------------------------------------------------------------------
# psync_model.py
# Bit-exact reference model of Puckerbrush-PSYNC
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass

import numpy as np

import dvbt2_figures as figures


# ============================================================================
# Arithmetic
# ============================================================================

def rnd(value, shift):
    """Divide by 2^shift, round to nearest, ties away from zero."""
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64)
        magnitude = (np.abs(value) + (1 << (shift - 1))) >> shift
        return np.where(value < 0, -magnitude, magnitude)
    magnitude = (abs(int(value)) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def rnd_div(value, divisor):
    """Divide by an integer, round to nearest, ties away from zero."""
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64)
        magnitude = (2 * np.abs(value) + divisor) // (2 * divisor)
        return np.where(value < 0, -magnitude, magnitude)
    magnitude = (2 * abs(int(value)) + divisor) // (2 * divisor)
    return -magnitude if value < 0 else magnitude


def sat(value, width):
    """Limit to the range of a signed number of the given width."""
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value.astype(np.int64), low, high)
    return max(low, min(high, int(value)))


def rnd_real(value):
    """Round a real number to the nearest integer, ties away from zero."""
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def wrap(value, width):
    """Two's complement wrap to a signed number of the given width."""
    value = int(value) & ((1 << width) - 1)
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    """Bit pattern of a signed value, for packing."""
    if isinstance(value, np.ndarray):
        return value.astype(np.int64) & ((1 << width) - 1)
    return int(value) & ((1 << width) - 1)


def conj_product(first, second):
    """first * conj(second) on (n, 2) arrays of {I, Q}, exact."""
    real = first[:, 0] * second[:, 0] + first[:, 1] * second[:, 1]
    imag = first[:, 1] * second[:, 0] - first[:, 0] * second[:, 1]
    return np.stack([real, imag], axis=1)


# ============================================================================
# Sine table
# ============================================================================

SINE_TABLE = np.array([rnd_real(2047 * math.sin(2 * math.pi * k / 1024)) for k in range(257)],
                      dtype=np.int64)


def sine(phase):
    """sin of a 10-bit phase from the quarter-wave table."""
    phase = np.asarray(phase, dtype=np.int64) & 1023
    quadrant = phase >> 8
    index = phase & 255
    rising = SINE_TABLE[index]
    falling = SINE_TABLE[256 - index]
    value = np.where(quadrant & 1, falling, rising)
    return np.where(quadrant >= 2, -value, value)


def cosine(phase):
    return sine(np.asarray(phase, dtype=np.int64) + 256)


def rotate_down(values, phase, width):
    """values * exp(-j 2 pi phase / 1024), rounded by 11 bits and saturated."""
    c = cosine(phase)
    s = sine(phase)
    real = values[:, 0] * c + values[:, 1] * s
    imag = values[:, 1] * c - values[:, 0] * s
    return np.stack([sat(rnd(real, 11), width), sat(rnd(imag, 11), width)], axis=1)


# ============================================================================
# Derotator
# ============================================================================

PHASE_MASK = (1 << 32) - 1


def phases(count, loads=(), phase=0, freq=0):
    """Phase accumulator phi_n for n = 0 .. count - 1, and the phi and F that follow.

    A load (m, F') stands for a detection declared at sample m: the update from
    phi_m uses the old F, and the update from phi_(m+1) onwards uses F'.
    """
    steps = np.full(count, freq, dtype=np.int64)
    for sample, word in sorted(loads):
        freq = word
        steps[sample + 1:] = word
    accumulated = np.concatenate([[0], np.cumsum(steps)])
    values = (phase + accumulated) & PHASE_MASK
    return values[:count], int(values[count]), freq


def derotate(samples, loads=(), phase=0, freq=0):
    """Derotated samples y_n (n, 2) for samples x_n (n, 2) of 12 bits."""
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    phi, _, _ = phases(len(samples), loads, phase, freq)
    return rotate_down(samples, phi >> 22, 12)


# ============================================================================
# P1 detector
# ============================================================================

LAG_B = 482
LAG_A = 542
DELAY_A = 964
DELAY_Z = 1506
SEARCH_LENGTH = 1024
HOLD_LENGTH = 2048
DETECT_THRESHOLD = 0x0100
STORE_TIMEOUT = 0x0190

CORDIC_ANGLES = [rnd_real(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]


def delayed(values, lag):
    """values_(m - lag), zero before m = 0."""
    out = np.zeros_like(values)
    if lag < len(values):
        out[lag:] = values[:len(values) - lag]
    return out


def moving_sum(values, length):
    total = np.cumsum(values, axis=0)
    return total - delayed(total, length)


@dataclass
class DetectorTrace:
    """Per-sample values of the P1 detector, all (n, 2) {I, Q} but metric."""
    x: np.ndarray
    z: np.ndarray
    product_b: np.ndarray
    product_a: np.ndarray
    sum_b: np.ndarray
    sum_a: np.ndarray
    metric: np.ndarray


def p1_trace(derotated):
    """x, z, stored products, moving sums and metric for every sample m."""
    y = np.asarray(derotated, dtype=np.int64).reshape(-1, 2)
    index = np.arange(len(y), dtype=np.int64)
    x = sat(rnd(y, 2), 10)
    z = rotate_down(x, index & 1023, 10)
    product_b = sat(rnd(conj_product(z, delayed(x, LAG_B)), 5), 16)
    product_a = sat(rnd(conj_product(delayed(z, DELAY_Z), delayed(x, DELAY_A)), 5), 16)
    sum_b = moving_sum(product_b, LAG_B)
    sum_a = moving_sum(product_a, LAG_A)
    metric = np.abs(sum_a).sum(axis=1) + np.abs(sum_b).sum(axis=1)
    return DetectorTrace(x, z, product_b, product_a, sum_b, sum_a, metric)


def cordic(real, imag):
    """Angle of real + j imag in 2^-16 turn, 16 vectoring iterations."""
    if real == 0 and imag == 0:
        return 0
    if real < 0:
        x, y, z = -real, -imag, 32768
    else:
        x, y, z = real, imag, 0
    for i in range(16):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        assert -(1 << 37) <= x < (1 << 37) and -(1 << 37) <= y < (1 << 37)
    return wrap(z, 16)


def fine_offset(sum_a, sum_b):
    """theta from the B-A and C-A sums kept at m_best."""
    a_real, a_imag = (sat(rnd(int(v), 8), 17) for v in sum_b)
    b_real, b_imag = (sat(rnd(int(v), 8), 17) for v in sum_a)
    real = a_real * b_real + a_imag * b_imag
    imag = a_imag * b_real - a_real * b_imag
    return cordic(real, imag)


@dataclass
class Detection:
    first: int            # m_first, the sample that started the search
    declared: int         # m_first + 1023, the sample that declares it
    best: int             # m_best
    metric: int
    sum_a: tuple
    sum_b: tuple
    theta: int

    @property
    def det_data(self):
        return ((self.best & 0x3FFFFF) << 16) | to_unsigned(self.theta, 16)

    @property
    def p1_word(self):
        return (1 << 38) | self.det_data


def search_peaks(metric, thresholds, start=0):
    """Peak search over a metric; thresholds per sample (p1_thresh units)."""
    thresholds = np.broadcast_to(np.asarray(thresholds, dtype=np.int64) * 1024, metric.shape)
    found = []
    m = start
    count = len(metric)
    while m < count:
        above = np.flatnonzero(metric[m:] >= thresholds[m:])
        if len(above) == 0:
            break
        first = m + int(above[0])
        declared = first + SEARCH_LENGTH - 1
        if declared >= count:
            break
        best = first + int(np.argmax(metric[first:declared + 1]))
        found.append((first, declared, best))
        m = declared + HOLD_LENGTH + 1
    return found


def p1_detect(derotated, thresholds=DETECT_THRESHOLD, trace=None):
    """Detections in a derotated stream that starts at m = 0 after reset."""
    if trace is None:
        trace = p1_trace(derotated)
    detections = []
    for first, declared, best in search_peaks(trace.metric, thresholds):
        sum_a = tuple(int(v) for v in trace.sum_a[best])
        sum_b = tuple(int(v) for v in trace.sum_b[best])
        detections.append(Detection(first, declared, best, int(trace.metric[best]),
                                    sum_a, sum_b, fine_offset(sum_a, sum_b)))
    return detections


def frequency_load(freq, theta):
    """F' = F + 64 theta, mod 2^32."""
    return (freq + 64 * theta) & PHASE_MASK


@dataclass
class SampleRun:
    derotated: np.ndarray
    detections: list
    loads: list           # (declared sample, F')
    trace: DetectorTrace
    final_phase: int
    final_freq: int


def run_samples(samples, thresholds=DETECT_THRESHOLD, loop_en=True):
    """Derotator and P1 detector as a frequency-locked loop, from reset.

    thresholds and loop_en may be scalars or per-sample arrays (the configuration
    in force when sample m is processed).
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    loop_enable = np.broadcast_to(np.asarray(loop_en, dtype=bool), (len(samples),))
    loads = []
    while True:
        derotated = derotate(samples, loads)
        trace = p1_trace(derotated)
        detections = p1_detect(derotated, thresholds, trace)
        looped = [d for d in detections if loop_enable[d.declared]]
        for done, detection in zip(loads, looped):
            assert done[0] == detection.declared
        if len(looped) == len(loads):
            break
        freq = loads[-1][1] if loads else 0
        detection = looped[len(loads)]
        loads.append((detection.declared, frequency_load(freq, detection.theta)))
    _, final_phase, final_freq = phases(len(samples), loads)
    return SampleRun(derotated, detections, loads, trace, final_phase, final_freq)


def sample_word(value):
    return (to_unsigned(int(value[0]), 12) << 12) | to_unsigned(int(value[1]), 12)


def sample_words(values):
    values = np.asarray(values, dtype=np.int64).reshape(-1, 2)
    return list(((to_unsigned(values[:, 0], 12) << 12) | to_unsigned(values[:, 1], 12)).tolist())


# ============================================================================
# P1 decoder
# ============================================================================

P1_BIN_OFFSET = 86
OFFSET_MIN = -64
OFFSET_MAX = 64
S1_THRESHOLD = 96
S2_THRESHOLD = 192

P1_CARRIERS = figures.P1_ACTIVE_CARRIERS.astype(np.int64)
P1_SCRAMBLE = figures.p1_scrambling_bits().astype(np.int64)
P1_DESCRAMBLE = figures.p1_differential_scrambling_bits().astype(np.int64)
S1_PATTERNS = np.array([figures.hex_bits(p) for p in figures.P1_S1_PATTERNS], dtype=np.int64)
S2_PATTERNS = np.array([figures.hex_bits(p) for p in figures.P1_S2_PATTERNS], dtype=np.int64)


@dataclass
class DecodeResult:
    ok: bool
    offset: int
    s1: int
    s2: int
    n1: int
    n2: int
    scores: np.ndarray    # score(d) for d = -64 .. 64
    bits: np.ndarray      # s_i, i = 0 .. 383 (s_0 unused)

    @property
    def dec_data(self):
        return ((to_unsigned(self.offset, 8) << 30) | (self.s1 << 27) | (self.s2 << 23)
                | (self.n1 << 16) | (self.n2 << 7))

    @property
    def p1_word(self):
        return ((2 if self.ok else 3) << 38) | self.dec_data


def p1_decode(spectrum):
    """Decode the 1,024 bins (I, Q) of part A, bin i at frequency i - 512."""
    bins = np.asarray(spectrum, dtype=np.int64).reshape(1024, 2)
    magnitude = np.abs(bins).sum(axis=1)
    offsets = np.arange(OFFSET_MIN, OFFSET_MAX + 1)
    scores = np.array([magnitude[P1_CARRIERS + P1_BIN_OFFSET + d].sum() for d in offsets])
    offset = int(offsets[int(np.argmax(scores))])

    carriers = bins[P1_CARRIERS + P1_BIN_OFFSET + offset]
    products = carriers[1:, 0] * carriers[:-1, 0] + carriers[1:, 1] * carriers[:-1, 1]
    bits = np.concatenate([[0], (products < 0).astype(np.int64)])
    signalling = bits ^ P1_DESCRAMBLE
    signalling[0] = 0

    n1_all = ((signalling[1:64] == S1_PATTERNS[:, 1:64]).sum(axis=1)
              + (signalling[320:384] == S1_PATTERNS).sum(axis=1))
    n2_all = (signalling[64:320] == S2_PATTERNS).sum(axis=1)
    s1 = int(np.argmax(n1_all))
    s2 = int(np.argmax(n2_all))
    n1 = int(n1_all[s1])
    n2 = int(n2_all[s2])
    ok = n1 >= S1_THRESHOLD and n2 >= S2_THRESHOLD
    return DecodeResult(ok, offset, s1, s2, n1, n2, scores, signalling)


# ============================================================================
# P2 front end
# ============================================================================

SIZE_CODES = {1: 1024, 2: 2048, 3: 4096, 4: 8192, 5: 16384, 6: 32768}
CODE_OF_SIZE = {size: code for code, size in SIZE_CODES.items()}
PN = figures.pn_bits().astype(np.int64)


def symbol_kind(tuser):
    """(fft size, extended, K_max) of a P2 tuser, or None for part A or malformed.

    Bits [7:4] are the symbol's tag, which names it for the requests.
    """
    code = tuser & 7
    extended = (tuser >> 3) & 1
    if code not in SIZE_CODES:
        return None
    size = SIZE_CODES[code]
    if extended and size < 8192:
        return None
    return size, bool(extended), figures.k_max(size, bool(extended))


def has_p2_code(tuser):
    """True for size codes 1 to 6 whatever the extended bit. A 1K to 4K
    symbol with the extended bit is malformed, but it still takes the next l
    and, with no result held or no room left, sets p2_dropped."""
    return (tuser & 7) in SIZE_CODES


def p2_tuser(size, extended, tag=0):
    return CODE_OF_SIZE[size] | (8 if extended else 0) | ((tag & 15) << 4)


def tuser_tag(tuser):
    return (tuser >> 4) & 15


def first_bin(size, kmax, offset):
    """FFT bin of carrier 0 after the window move (bin 0 at frequency -N/2)."""
    return size // 2 - kmax // 2 + offset * size // 1024


def lead_bins(size, kmax, offset):
    return first_bin(size, kmax, offset) % 4


def beat_count(size, kmax, offset):
    return -(-(lead_bins(size, kmax, offset) + kmax + 1) // 4)


def reference_bits(size, extended, symbol):
    """r_k = w_k xor pn_l for k = 0 .. K_max."""
    return figures.w_bits(size, extended).astype(np.int64) ^ int(PN[symbol])


def p2_carriers(beats, tuser, offset):
    """Carriers 0 .. K_max (I, Q) of a P2 symbol, or None when malformed."""
    kind = symbol_kind(tuser)
    if kind is None:
        return None
    size, _, kmax = kind
    beats = np.asarray(beats, dtype=np.int64).reshape(-1, 4, 2)
    if len(beats) != beat_count(size, kmax, offset):
        return None
    lead = lead_bins(size, kmax, offset)
    return beats.reshape(-1, 2)[lead:lead + kmax + 1]


def p2_aligned(beats, tuser, offset):
    """Internal beats after the lead is dropped: beat b holds carriers 4b .. 4b + 3."""
    carriers = p2_carriers(beats, tuser, offset)
    if carriers is None:
        return None
    padded = np.zeros((-(-len(carriers) // 4) * 4, 2), dtype=np.int64)
    padded[:len(carriers)] = carriers
    return padded.reshape(-1, 4, 2)


def p2_pairs(beats, tuser, offset, symbol):
    """Pairs m = 0 .. K_max / 6 as (n, 4) {S_I, S_Q, D_I, D_Q}, or None."""
    carriers = p2_carriers(beats, tuser, offset)
    if carriers is None:
        return None
    size, extended, kmax = symbol_kind(tuser)
    reference = reference_bits(size, extended, symbol)
    pilots = np.arange(0, kmax + 1, 3)
    values = carriers[pilots]
    stripped = np.where(reference[pilots, None] == 1, sat(-values, 14), values)

    # carrier K_max has no partner above it, so the last pair takes K_max - 3
    upper = stripped[0::2]
    lower = np.concatenate([stripped[1::2], stripped[-2:-1]])
    return np.concatenate([upper + lower, upper - lower], axis=1)


def pair_word(pair):
    word = 0
    for value in pair:
        word = (word << 16) | to_unsigned(int(value), 16)
    return word


def pair_writes(pairs):
    """Pair writes in the order of m, as (bank, word address, data)."""
    return [(m % 5, m // 5, pair_word(pair)) for m, pair in enumerate(pairs)]


def pair_store(pairs):
    """Bank contents: pair m in bank m mod 5 at word m div 5 ({bank: {word: data}})."""
    banks = {bank: {} for bank in range(5)}
    for m, pair in enumerate(pairs):
        banks[m % 5][m // 5] = pair_word(pair)
    return banks


# ============================================================================
# Interpolator
# ============================================================================

PAIR_CARRIER = 2      # pair p stands on carrier 6p + 2, the last pair on K_max - 1


def estimates(pairs, kmax, carriers):
    """{H1_I, H1_Q, H2_I, H2_Q} (n, 4) for carrier indices k."""
    pairs = np.asarray(pairs, dtype=np.int64)
    carriers = np.asarray(carriers, dtype=np.int64)
    inside = carriers <= kmax
    k = np.where(inside, carriers, 0)
    place = np.maximum(k - PAIR_CARRIER, 0)
    p = place // 6
    f = place % 6

    # the last two pairs stand three carriers apart
    f = np.where(p == kmax // 6 - 1, np.minimum(2 * f, 6), f)[:, None]
    nxt = np.minimum(p + 1, len(pairs) - 1)
    mixed = (6 - f) * pairs[p] + f * np.where(f > 0, pairs[nxt], 0)
    values = sat(rnd_div(mixed, 12), 14)
    return np.where(inside[:, None], values, 0)


@dataclass
class Request:
    first: int
    beats: int
    release: bool = False
    tag: int = 0

    @property
    def word(self):
        return ((self.first & 0x7FFF) | ((self.beats - 1) << 15) | (int(self.release) << 23)
                | ((self.tag & 15) << 24))

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x7FFF, ((word >> 15) & 0xFF) + 1, bool((word >> 23) & 1), (word >> 24) & 15)


def interpolate(pairs, kmax, requests, tag=None):
    """Estimate beats (each (4, 4)), their tlast flags and the req_error flags.

    tag is that of the symbol in the store. A request with another tag is
    stale and answered with zeros, without req_error.
    """
    beats, lasts, errors = [], [], []
    for request in requests:
        carriers = request.first + np.arange(4 * request.beats)
        values = estimates(pairs, kmax, carriers)
        stale = tag is not None and request.tag != tag
        error = request.first > kmax and not stale
        if error or stale:
            values[:] = 0
        errors.append(error)
        for b in range(request.beats):
            beats.append(values[4 * b:4 * b + 4])
            lasts.append(b == request.beats - 1)
    return beats, lasts, errors


def est_word(lanes, last=False):
    """{tlast, est_tdata}: lane j at [56j+55:56j] as {H1_I, H1_Q, H2_I, H2_Q}."""
    word = 0
    for j, lane in enumerate(np.asarray(lanes, dtype=np.int64)):
        packed = 0
        for value in lane:
            packed = (packed << 14) | to_unsigned(int(value), 14)
        word |= packed << (56 * j)
    return word | (int(last) << 224)


# ============================================================================
# Carrier beats
# ============================================================================

def car_word(bins, last, tuser):
    """{tlast, tuser[7:0], tdata}: bin j at [28j+27:28j] as {I, Q}."""
    word = 0
    for j, value in enumerate(np.asarray(bins, dtype=np.int64).reshape(4, 2)):
        word |= ((to_unsigned(int(value[0]), 14) << 14) | to_unsigned(int(value[1]), 14)) << (28 * j)
    return word | ((tuser & 0xFF) << 112) | (int(last) << 120)


def car_words(beats, tuser):
    beats = np.asarray(beats, dtype=np.int64).reshape(-1, 4, 2)
    return [car_word(beat, i == len(beats) - 1, tuser) for i, beat in enumerate(beats)]


def spectrum_from_words(words):
    """The 1,024 bins of part A from its 256 carrier words."""
    return np.concatenate([unpack_car_word(word)[0] for word in words])


def unpack_car_word(word):
    bins = np.zeros((4, 2), dtype=np.int64)
    for j in range(4):
        lane = (word >> (28 * j)) & ((1 << 28) - 1)
        bins[j] = [wrap(lane >> 14, 14), wrap(lane & 0x3FFF, 14)]
    return bins, bool((word >> 120) & 1), (word >> 112) & 0xFF
