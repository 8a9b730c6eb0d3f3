#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py
# Self-test of the reference model
# ----------------------------------------------------------------------------

import sys
import traceback

import numpy as np

import dvbt2_figures as figures
import gen_cases as cases
import psync_model as model

OFFSETS = [(whole, fraction) for whole in (0, 3, -64) for fraction in (0.0, 0.4, -0.4)]
THETA_TOLERANCE = 0.01          # turn of a P1 carrier spacing
ESTIMATE_TOLERANCE = 0.1        # rms error against rms of the true response

# One path delayed by N / D: rms bounds on each transmitter's own error and on
# its leakage into the other one's estimate, against the path's amplitude
DELAY_BOUNDS = {256: (0.015, 0.039), 64: (0.067, 0.146), 32: (0.185, 0.263)}
DELAY_SIZES = ((1024, False), (8192, False), (32768, True))


# ============================================================================
# Arithmetic and tables
# ============================================================================

def test_rounding():
    assert [model.rnd(v, 1) for v in (-3, -2, -1, 1, 2, 3)] == [-2, -1, -1, 1, 1, 2]
    assert [model.rnd(v, 2) for v in (-6, -5, 5, 6)] == [-2, -1, 1, 2]
    assert [model.rnd_div(v, 12) for v in (-18, -6, -5, 5, 6, 18)] == [-2, -1, 0, 0, 1, 2]
    values = np.arange(-100, 101)
    assert np.array_equal(model.rnd(values, 3), [model.rnd(int(v), 3) for v in values])
    assert np.array_equal(model.rnd_div(values, 12), [model.rnd_div(int(v), 12) for v in values])
    assert model.sat(9000, 14) == 8191 and model.sat(-9000, 14) == -8192
    assert model.wrap(32768, 16) == -32768 and model.wrap(-32769, 16) == 32767


def test_sine_table():
    assert len(model.SINE_TABLE) == 257 and model.SINE_TABLE.max() == 2047
    phase = np.arange(1024)
    assert np.abs(model.sine(phase) - 2047 * np.sin(2 * np.pi * phase / 1024)).max() <= 0.5
    assert np.abs(model.cosine(phase) - 2047 * np.cos(2 * np.pi * phase / 1024)).max() <= 0.5


def test_figures():
    assert len(model.P1_CARRIERS) == 384 and np.all(np.diff(model.P1_CARRIERS) > 0)
    for size in figures.FFT_SIZES:
        for extended in (False, True):
            assert figures.k_max(size, extended) % 6 == 0
    assert figures.k_max(32768, True) == 27840
    assert model.PN.size >= 16


# ============================================================================
# Derotator
# ============================================================================

def test_derotator_tone():
    freq = 0x01234567
    n = np.arange(4000)
    tone = 1500 * np.exp(2j * np.pi * freq * n / 2 ** 32)
    y = model.derotate(cases.quantize(tone, 12), freq=freq)
    error = np.abs(y[:, 0] + 1j * y[:, 1] - 1500)
    assert error.max() < 12, error.max()


def test_frequency_load_rule():
    phi, final_phase, final_freq = model.phases(6, [(2, 100)], phase=5, freq=10)
    assert phi.tolist() == [5, 15, 25, 35, 135, 235]
    assert final_freq == 100 and final_phase == 335


# ============================================================================
# P1 detector
# ============================================================================

class ScalarDetector:
    """Per-sample detector with its own delay lines, written from the text."""

    def __init__(self, thresh=model.DETECT_THRESHOLD):
        self.threshold = thresh * 1024
        self.samples = [(0, 0)] * 1536
        self.line_b = [(0, 0)] * 482
        self.line_a = [(0, 0)] * 542
        self.sum_b = [0, 0]
        self.sum_a = [0, 0]
        self.m = 0
        self.state = "IDLE"
        self.hold = 0
        self.detections = []

    def shift(self, value, m):
        p = m % 1024
        c, s = int(model.cosine(p)), int(model.sine(p))
        return (model.sat(model.rnd(value[0] * c + value[1] * s, 11), 10),
                model.sat(model.rnd(value[1] * c - value[0] * s, 11), 10))

    def product(self, first, second):
        real = first[0] * second[0] + first[1] * second[1]
        imag = first[1] * second[0] - first[0] * second[1]
        assert abs(real) < 1 << 20 and abs(imag) < 1 << 20
        return model.sat(model.rnd(real, 5), 16), model.sat(model.rnd(imag, 5), 16)

    def step(self, y):
        m = self.m
        x = (model.sat(model.rnd(int(y[0]), 2), 10), model.sat(model.rnd(int(y[1]), 2), 10))
        past = lambda lag: self.samples[(m - lag) % 1536] if m >= lag else (0, 0)
        b = self.product(self.shift(x, m), past(482))
        a = self.product(self.shift(past(1506), m - 1506), past(964)) if m >= 1506 else (0, 0)
        self.samples[m % 1536] = x

        leaving_b = self.line_b[m % 482]
        leaving_a = self.line_a[m % 542]
        self.line_b[m % 482] = b
        self.line_a[m % 542] = a
        self.sum_b = [self.sum_b[i] + b[i] - leaving_b[i] for i in range(2)]
        self.sum_a = [self.sum_a[i] + a[i] - leaving_a[i] for i in range(2)]
        assert all(abs(v) < 1 << 25 for v in self.sum_a + self.sum_b)
        metric = sum(abs(v) for v in self.sum_a + self.sum_b)

        if self.state == "IDLE" and metric >= self.threshold:
            self.state, self.first = "SEARCH", m
            self.best, self.best_m = metric, m
            self.kept = (tuple(self.sum_a), tuple(self.sum_b))
        elif self.state == "SEARCH":
            if metric > self.best:
                self.best, self.best_m = metric, m
                self.kept = (tuple(self.sum_a), tuple(self.sum_b))
            if m == self.first + 1023:
                theta = model.fine_offset(*self.kept)
                self.detections.append((self.best_m, theta))
                self.state, self.hold = "HOLD", 2048
        elif self.state == "HOLD":
            self.hold -= 1
            if self.hold == 0:
                self.state = "IDLE"
        self.m += 1
        return metric


def test_scalar_detector_matches():
    rng = np.random.default_rng(7)
    samples = np.concatenate([cases.p1_samples(rng, 3.3, lead=700, tail=2400),
                              cases.p1_samples(rng, -1.1, lead=300, tail=2000)])
    run = model.run_samples(samples, loop_en=False)
    scalar = ScalarDetector()
    metric = [scalar.step(y) for y in run.derotated]
    assert np.array_equal(metric, run.trace.metric)
    assert scalar.detections == [(d.best, d.theta) for d in run.detections]
    assert len(run.detections) == 2


def test_cordic():
    for turn in np.linspace(-0.5, 0.5, 41)[1:]:
        value = 2 ** 30 * np.exp(2j * np.pi * turn)
        theta = model.cordic(int(value.real), int(value.imag))
        error = (theta / 65536 - turn + 0.5) % 1 - 0.5
        assert abs(error) < 2e-4, (turn, theta)


def test_zero_vector_offset():
    run = model.run_samples(np.zeros((3000, 2), dtype=np.int64), thresholds=0)
    assert [d.best for d in run.detections] == [0], run.detections
    theta = run.detections[0].theta
    freq = model.wrap(run.final_freq, 32)
    assert theta == 0 and freq == 0, f"silent input gives theta {theta} and frequency word {freq}"
    assert model.cordic(0, 0) == 0


def detect_one(whole, fraction, seed):
    rng = np.random.default_rng(seed)
    lead = 900 + 37 * seed
    samples = cases.p1_samples(rng, whole + fraction, lead=lead, tail=2500)
    run = model.run_samples(samples)
    assert len(run.detections) == 1, run.detections
    return lead, run


def test_p1_detection_offsets():
    for seed, (whole, fraction) in enumerate(OFFSETS):
        lead, run = detect_one(whole, fraction, seed)
        detection = run.detections[0]
        assert detection.best == lead + figures.P1_LENGTH - 1, (whole, fraction, detection)
        assert abs(detection.theta / 65536 - fraction) < THETA_TOLERANCE, (whole, fraction, detection)
        load = model.wrap(run.loads[0][1], 32) / (1 << 22)
        assert abs(load - fraction) < THETA_TOLERANCE
        assert run.loads[0][0] == detection.declared


def test_frequency_locked_loop():
    rng = np.random.default_rng(11)
    offsets = [(3, 0.4), (-64, -0.4), (0, 0.0)]
    samples, run = cases.p1_offset_segments(rng, offsets)
    assert len(run.detections) == len(offsets)
    for detection, (_, fraction) in zip(run.detections, offsets):
        assert abs(detection.theta / 65536 - fraction) < THETA_TOLERANCE


# ============================================================================
# P1 decoder
# ============================================================================

def test_decode_from_samples():
    for seed, (whole, fraction) in enumerate(OFFSETS):
        _, run = detect_one(whole, fraction, seed)
        spectrum = cases.part_a_spectrum(run.derotated, run.detections[0].best)
        result = model.p1_decode(spectrum)
        assert result.ok and result.offset == whole, (whole, fraction, result)
        assert result.s1 == cases.S1_MISO and result.s2 == cases.S2_OF_SIZE[32768]


def test_decode_direct():
    rng = np.random.default_rng(13)
    for offset in (-64, -63, -1, 0, 1, 3, 63, 64):
        for s1, s2 in ((0, 0), (1, 14), (7, 9)):
            result = model.p1_decode(cases.p1a_spectrum(rng, offset, s1=s1, s2=s2))
            assert result.ok and (result.offset, result.s1, result.s2) == (offset, s1, s2)
            assert result.n1 == 127 and result.n2 == 256
    result = model.p1_decode(cases.noise_spectrum(rng))
    assert not result.ok


def test_decode_ties():
    bins = np.zeros((1024, 2), dtype=np.int64)
    assert model.p1_decode(bins).offset == -64
    bins[model.P1_CARRIERS + model.P1_BIN_OFFSET + 5] = (100, 0)
    bins[model.P1_CARRIERS + model.P1_BIN_OFFSET + 9] = (0, -100)
    assert model.p1_decode(bins).offset == 5


def test_p1_words():
    detection = model.Detection(0, 0, (1 << 22) + 5, 0, (0, 0), (0, 0), -2)
    assert detection.p1_word == (1 << 38) | (5 << 16) | 0xFFFE
    result = model.DecodeResult(True, -64, 5, 9, 127, 256, None, None)
    assert result.p1_word == (2 << 38) | (0xC0 << 30) | (5 << 27) | (9 << 23) | (127 << 16) | (256 << 7)


# ============================================================================
# P2 front end and interpolator
# ============================================================================

def p2_case(size, extended, offset, symbol, seed):
    rng = np.random.default_rng(seed)
    kmax = figures.k_max(size, extended)
    h1, h2 = cases.channel(rng, size, kmax), cases.channel(rng, size, kmax)
    beats = cases.p2_symbol(rng, size, extended, symbol, offset, h1, h2)
    tuser = model.p2_tuser(size, extended)
    pairs = model.p2_pairs(beats, tuser, offset, symbol)
    return kmax, beats, tuser, pairs, cases.p2_truth(size, h1, h2)


P2_SIZES = [(size, extended) for size in figures.FFT_SIZES for extended in (False, True)
            if not extended or figures.K_EXT[size]]


def test_p2_estimates_close():
    for seed, (size, extended) in enumerate(P2_SIZES):
        offset = (0, 3, -64)[seed % 3]
        kmax, _, _, pairs, (true1, true2) = p2_case(size, extended, offset, seed % 2, seed)
        values = model.estimates(pairs, kmax, np.arange(kmax + 1))
        for estimate, truth in ((values[:, 0] + 1j * values[:, 1], true1),
                                (values[:, 2] + 1j * values[:, 3], true2)):
            error = np.sqrt(np.mean(np.abs(estimate - truth) ** 2) / np.mean(np.abs(truth) ** 2))
            assert error < ESTIMATE_TOLERANCE, (size, extended, error)


def one_path_errors(size, extended, delay, transmitter):
    """Own error and leakage of one transmitter alone, one path, no noise."""
    rng = np.random.default_rng(delay + size)
    kmax = figures.k_max(size, extended)
    path = 0.75 * np.exp(-2j * np.pi * np.arange(kmax + 1) / delay)
    silent = np.zeros(kmax + 1, dtype=complex)
    h1, h2 = (path, silent) if transmitter == 1 else (silent, path)
    beats = cases.p2_symbol(rng, size, extended, 0, 0, h1, h2, snr_db=np.inf)
    pairs = model.p2_pairs(beats, model.p2_tuser(size, extended), 0, 0)
    values = model.estimates(pairs, kmax, np.arange(kmax + 1))
    truth = cases.p2_truth(size, h1, h2)[transmitter - 1]
    own, other = (0, 2) if transmitter == 1 else (2, 0)
    estimate = values[:, own] + 1j * values[:, own + 1]
    leakage = values[:, other] + 1j * values[:, other + 1]
    scale = np.sqrt(np.mean(np.abs(truth) ** 2))
    return (np.sqrt(np.mean(np.abs(estimate - truth) ** 2)) / scale,
            np.sqrt(np.mean(np.abs(leakage) ** 2)) / scale)


def test_estimates_against_delay():
    for size, extended in DELAY_SIZES:
        for delay, (own_bound, leakage_bound) in DELAY_BOUNDS.items():
            for transmitter in (1, 2):
                own, leakage = one_path_errors(size, extended, delay, transmitter)
                where = f"{size // 1024}K, delay N/{delay}, transmitter {transmitter}"
                assert own <= own_bound, f"{where}: error {own:.2%}, bound {own_bound:.1%}"
                assert leakage <= leakage_bound, f"{where}: leakage {leakage:.2%}, bound {leakage_bound:.1%}"


def test_top_edge_pair():
    for seed, (size, extended) in enumerate(P2_SIZES):
        offset = (3, -64, 0)[seed % 3]
        kmax, beats, tuser, pairs, _ = p2_case(size, extended, offset, 1, 40 + seed)
        assert len(pairs) == kmax // 6 + 1
        carriers = model.p2_carriers(beats, tuser, offset)
        reference = model.reference_bits(size, extended, 1)
        u = lambda k: -carriers[k] if reference[k] else carriers[k]
        top, below = u(kmax), u(kmax - 3)
        assert np.array_equal(pairs[-1], np.concatenate([top + below, top - below]))
        assert np.array_equal(pairs[-2], np.concatenate([u(kmax - 6) + below, u(kmax - 6) - below]))
        edge = model.estimates(pairs, kmax, [kmax, kmax + 1])
        assert np.array_equal(edge[0], model.rnd_div(6 * pairs[-1], 12)) and not edge[1].any()


def test_edge_carriers():
    kmax, _, _, pairs, _ = p2_case(1024, False, 0, 0, 23)
    first, second, below_last, last = pairs[0], pairs[1], pairs[-2], pairs[-1]
    expected = [6 * first, 6 * first, 6 * first, 5 * first + second,
                6 * below_last, 4 * below_last + 2 * last, 2 * below_last + 4 * last, 6 * last, 6 * last]
    carriers = [0, 1, 2, 3] + list(range(kmax - 4, kmax + 1))
    values = model.estimates(pairs, kmax, carriers)
    assert np.array_equal(values, model.sat(model.rnd_div(np.array(expected), 12), 14)), values


def test_lead_and_beats():
    for size, extended in P2_SIZES:
        kmax = figures.k_max(size, extended)
        for offset in (-64, 0, 3, 64):
            first = model.first_bin(size, kmax, offset)
            assert first >= 0 and first + kmax < size
            assert model.beat_count(size, kmax, offset) <= 6961
    assert model.beat_count(32768, 27840, 3) == 6961


def test_sweep_32k_extended():
    kmax, _, _, pairs, _ = p2_case(32768, True, 3, 0, 99)
    assert len(pairs) == 4641
    beats, lasts, errors = model.interpolate(pairs, kmax, cases.sweep(kmax))
    values = np.concatenate(beats)
    assert len(values) >= kmax + 1 and not any(errors)
    covered = np.abs(values[:kmax + 1]).sum(axis=1)
    assert np.count_nonzero(covered) == kmax + 1
    assert not values[kmax + 1:].any()
    assert sum(lasts) == len(cases.sweep(kmax))


def test_request_above_kmax():
    kmax, _, _, pairs, _ = p2_case(1024, False, 0, 0, 5)
    beats, lasts, errors = model.interpolate(pairs, kmax, [model.Request(kmax + 1, 3)])
    assert errors == [True] and not np.concatenate(beats).any() and lasts == [False, False, True]


def test_stale_request():
    kmax, _, _, pairs, _ = p2_case(1024, False, 0, 0, 5)
    requests = [model.Request(0, 2, True, 3), model.Request(0, 2, False, 4)]
    beats, lasts, errors = model.interpolate(pairs, kmax, requests, 4)
    assert not np.concatenate(beats[:2]).any() and np.concatenate(beats[2:]).any()
    assert errors == [False, False] and lasts == [False, True, False, True]


def test_malformed_symbols():
    kmax, beats, tuser, _, _ = p2_case(2048, False, 0, 0, 6)
    assert model.p2_pairs(beats[:-1], tuser, 0, 0) is None
    assert model.p2_pairs(beats, 7, 0, 0) is None
    assert model.p2_pairs(beats, tuser | 8, 0, 0) is None


def test_p2_codes():
    for code in range(1, 7):
        assert model.has_p2_code(code) and model.has_p2_code(0xF8 | code)
    for tuser in (0x00, 0x07, 0x08, 0x0F, 0xC8):
        assert not model.has_p2_code(tuser)

    # malformed, yet numbered
    for tuser in (0x19, 0x1A, 0x1B):
        assert model.has_p2_code(tuser) and model.symbol_kind(tuser) is None


def test_unit_views():
    rng = np.random.default_rng(19)
    spectrum = cases.p1a_spectrum(rng, -5, s1=2, s2=7)
    words = cases.p1a_words(spectrum)
    assert np.array_equal(model.spectrum_from_words(words), spectrum)
    kmax, beats, tuser, pairs, _ = p2_case(4096, False, -64, 0, 21)
    aligned = model.p2_aligned(beats, tuser, -64).reshape(-1, 2)
    assert np.array_equal(aligned[:kmax + 1], model.p2_carriers(beats, tuser, -64))
    writes = model.pair_writes(pairs)
    assert writes[-1][:2] == ((kmax // 6) % 5, (kmax // 6) // 5)
    assert model.pair_store(pairs)[writes[7][0]][writes[7][1]] == writes[7][2]


def test_packing():
    rng = np.random.default_rng(17)
    bins = rng.integers(-8192, 8192, (4, 2))
    back, last, tuser = model.unpack_car_word(model.car_word(bins, True, 0xAE))
    assert np.array_equal(back, bins) and last and tuser == 0xAE
    assert model.symbol_kind(tuser) == model.symbol_kind(tuser & 15)
    request = model.Request(27840, 256, True, 9)
    assert model.Request.from_word(request.word) == request
    lanes = np.array([[-1, 2, -3, 4]] + [[0, 0, 0, 0]] * 3)
    assert model.est_word(lanes, True) == (1 << 224) | (0x3FFF << 42) | (2 << 28) | (0x3FFD << 14) | 4
    assert model.pair_word([-1, 1, -2, 2]) == 0xFFFF_0001_FFFE_0002


# ============================================================================
# Runner
# ============================================================================

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
