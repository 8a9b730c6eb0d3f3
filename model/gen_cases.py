#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Writes the testbench vectors of tests/cases
# ----------------------------------------------------------------------------

import dataclasses
import shutil
import sys
from pathlib import Path

import numpy as np

import dvbt2_figures as figures
import psync_model as model
from psync_model import to_unsigned

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# ============================================================================
# Stream files
# ============================================================================

# file name, hex digits per word
STREAMS = {
    "smp_in":  ("smp_in.hex", 6),
    "smp_out": ("smp_out.hex", 6),
    "p1":      ("p1.hex", 10),
    "car":     ("car.hex", 32),
    "req":     ("req.hex", 8),
    "est":     ("est.hex", 57),
    "ring_wr": ("ring_wr.hex", 8),
    "status":  ("status.hex", 4),
    "phases":  ("phases.hex", 8),
}

OP_END        = 0x00
OP_SAMPLES    = 0x01
OP_WAIT_P1    = 0x02
OP_BEATS      = 0x03
OP_REQS       = 0x04
OP_WAIT_EST   = 0x05
OP_RING       = 0x06
OP_IDLE       = 0x07
OP_CORE_RESET = 0x08
OP_RING_RESET = 0x09
OP_WAIT_SMP   = 0x0A
OP_STATUS     = 0x0B
OP_DECLARE    = 0x0C
OP_COLLIDE    = 0x0D
OP_EST_STALL  = 0x0E
OP_WAIT_CAR   = 0x0F
OP_BEATS_HELD = 0x10
OP_REQS_CUT   = 0x11
OP_REQS_NEAR  = 0x12
OP_RING_RACE  = 0x13
OP_RING_UPD   = 0x14
OP_ZEROS      = 0x15
OP_FIRST_BEAT = 0x16

# status bits, ring bits [47:32]
STATUS_P2_DROPPED    = 1 << 0
STATUS_STORE_TIMEOUT = 1 << 1
STATUS_CAR_ERROR     = 1 << 2
STATUS_REQ_ERROR     = 1 << 3
STATUS_DECODE_FAIL   = 1 << 4
STATUS_DETECTED      = 1 << 5
STATUS_DECODED       = 1 << 6
STATUS_CORE_RESET    = 1 << 7
STATUS_REQ_STALE     = 1 << 8

S1_MISO = figures.P1_S1_T2_MISO

# S2 of each P2 size: FFT size field (DVB-T2 guard intervals where both exist), not mixed
S2_OF_SIZE = {1024: 3 << 1, 2048: 0 << 1, 4096: 2 << 1, 8192: 6 << 1, 16384: 4 << 1, 32768: 7 << 1}


def write_hex(path, words, digits):
    lines = [f"{len(words):x}"] + [f"{int(w):0{digits}x}" for w in words]
    path.write_text("\n".join(lines) + "\n")


def ring_word(thresh=model.DETECT_THRESHOLD, timeout=model.STORE_TIMEOUT, loop_en=True):
    return (thresh & 0xFFFF) | ((timeout & 0x3FFF) << 16) | (int(loop_en) << 30)


class Case:
    def __init__(self, name):
        self.name = name
        self.streams = {key: [] for key in STREAMS}
        self.pending_est = 0
        self.p2_count = 0
        self.tag = 0
        self.symbol_tag = None

    def op(self, code, count=0):
        assert 0 <= count < (1 << 24)
        self.streams["phases"].append((code << 24) | count)

    def samples(self, inputs, outputs, code=OP_SAMPLES):
        self.streams["smp_in"] += model.sample_words(inputs)
        self.streams["smp_out"] += model.sample_words(outputs)
        self.op(code, len(inputs))

    def declare(self, inputs, outputs):
        # the last sample declares the next detection
        self.samples(inputs, outputs, OP_DECLARE)

    def collide(self, inputs, outputs):
        # the last sample is held back until its detection meets a decode result
        self.samples(inputs, outputs, OP_COLLIDE)

    def expect_p1(self, words):
        self.streams["p1"] += list(words)

    def wait_p1(self, words):
        self.expect_p1(words)
        self.op(OP_WAIT_P1, len(words))

    def tagged(self, words):
        """Every symbol with a P2 code takes the count of such symbols mod 16
        as its tag, so two P2 symbols in a row never share one. Any other
        symbol takes the last P2 tag plus 8, which no request names."""
        out = []
        for word in words:
            if self.symbol_tag is None:
                self.symbol_tag = (self.tag + 8) % 16
                if model.has_p2_code(word >> 112):
                    self.symbol_tag = self.p2_count % 16
                    self.tag = self.symbol_tag
                    self.p2_count += 1
            out.append((word & ~(15 << 116)) | (self.symbol_tag << 116))
            if (word >> 120) & 1:
                self.symbol_tag = None
        return out

    def beats(self, words, code=OP_BEATS):
        self.streams["car"] += self.tagged(words)
        self.op(code, len(words))

    def requests(self, requests, pairs=None, kmax=0, tag=None, store=None, code=OP_REQS,
                 expected=None):
        """Requests that name the last P2 symbol sent, unless tag says
        otherwise, against a store that holds the symbol of tag store."""
        tag = self.tag if tag is None else tag
        store = tag if store is None else store
        requests = [dataclasses.replace(r, tag=tag) for r in requests]
        self.streams["req"] += [r.word for r in requests]
        self.op(code, len(requests))
        if pairs is None:
            pairs = np.zeros((1, 4), dtype=np.int64)
        beats, lasts, _ = model.interpolate(pairs, kmax, requests, store)
        if expected is not None:
            beats = expected
        self.streams["est"] += [model.est_word(b, last) for b, last in zip(beats, lasts)]
        self.pending_est += len(beats)

    def wait_car(self, count):
        self.op(OP_WAIT_CAR, count)

    def ring_race(self, old, new, delay_ps, symbol_words):
        # ring reset delay_ps after the update of new, then one P2 symbol
        # whose READY time tells which word the core holds
        self.streams["ring_wr"] += [old, new]
        self.streams["car"] += self.tagged(symbol_words)
        self.op(OP_RING_RACE, delay_ps)

    def wait_est(self, count=None):
        count = self.pending_est if count is None else count
        self.op(OP_WAIT_EST, count)
        self.pending_est -= count

    def est_stall(self, cycles):
        self.op(OP_EST_STALL, cycles)

    def ring(self, words):
        self.streams["ring_wr"] += list(words)
        self.op(OP_RING, len(words))

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def core_reset(self, cycles=16):
        # the testbench drops the estimates of requests in flight
        self.op(OP_CORE_RESET, cycles)
        self.pending_est = 0

    def ring_reset(self, cycles=8):
        self.op(OP_RING_RESET, cycles)

    def ring_update(self, cycles=4):
        # update strobe without a shift, cycles of ring_clk from now
        self.op(OP_RING_UPD, cycles)

    def wait_smp(self, count):
        self.op(OP_WAIT_SMP, count)

    def zeros(self, count):
        # zero samples of the testbench's own, which leave as zeros
        self.op(OP_ZEROS, count)

    def first_beat(self, part_words, symbol_words, result, beat_offset, event=0, event_offset=0,
                   release=None):
        """Part A timed for its decode result, then the P2 symbol, and with a
        release the request (request, pairs, kmax, tag), answered in the phase."""
        self.streams["car"] += self.tagged(part_words) + self.tagged(symbol_words)
        self.expect_p1([result.p1_word])
        if release is not None:
            request, pairs, kmax, tag = release
            request = dataclasses.replace(request, tag=tag)
            beats, lasts, _ = model.interpolate(pairs, kmax, [request], tag)
            self.streams["req"].append(request.word)
            self.streams["est"] += [model.est_word(b, last) for b, last in zip(beats, lasts)]
        self.op(OP_FIRST_BEAT, (event << 22) | ((event_offset & 0xFF) << 8) | (beat_offset & 0xFF))

    def read_status(self, mask):
        self.streams["status"].append(mask)
        self.op(OP_STATUS, 1)

    def status(self, mask):
        # final read after END
        self.streams["status"].append(mask)

    def write(self):
        self.op(OP_END)
        assert self.pending_est == 0
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        listed = []
        for key, (filename, digits) in STREAMS.items():
            words = self.streams[key]
            if words or key == "phases":
                write_hex(folder / filename, words, digits)
                listed.append(filename)
        (folder / "manifest.txt").write_text("\n".join(listed) + "\n")
        size = sum((folder / f).stat().st_size for f in listed)
        print(f"{self.name:<10} {size / 1024:8.1f} KiB  "
              + " ".join(f"{k}={len(v)}" for k, v in self.streams.items() if v))


class Receiver:
    """Decode result held for the P2 front end and its symbol counter l."""

    def __init__(self):
        self.held = None
        self.count = 0

    def reset(self):
        self.held = None

    def detection(self):
        self.held = None

    def decode(self, result):
        self.held = result if result.ok else None
        self.count = 0

    def p2_symbol(self, size):
        """l of a symbol with a P2 code, or None when it is dropped for want
        of a result or of room. A malformed one takes its l all the same."""
        if self.held is None:
            return None
        symbol = self.count
        self.count += 1
        return symbol if symbol < figures.N_P2[size] else None


# ============================================================================
# Signals
# ============================================================================

def complex_noise(rng, count, rms):
    return (rng.normal(size=count) + 1j * rng.normal(size=count)) * rms / np.sqrt(2)


def quantize(values, width):
    limit = 1 << (width - 1)
    real = np.clip(np.round(values.real), -limit, limit - 1)
    imag = np.clip(np.round(values.imag), -limit, limit - 1)
    return np.stack([real, imag], axis=1).astype(np.int64)


def p1_samples(rng, offset, lead=1000, tail=3000, s1=S1_MISO, s2=S2_OF_SIZE[32768],
               level=500.0, snr_db=20.0, start=0, partial=None):
    """Tuner samples: data-like signal, P1 at sample lead, data, noise and offset.

    offset is in 1K carrier spacings (integer and fraction) and start is the
    index of the first sample, which sets the phase of the offset.
    """
    p1 = figures.p1_time_samples(figures.p1_carrier_values(s1, s2)) * level
    if partial is not None:
        p1 = p1[:partial]
    signal = np.concatenate([complex_noise(rng, lead, level), p1, complex_noise(rng, tail, level)])
    n = start + np.arange(len(signal))
    signal = signal * np.exp(2j * np.pi * offset * n / 1024)
    signal = signal + complex_noise(rng, len(signal), level * 10 ** (-snr_db / 20))
    return quantize(signal, 12)


def fft_bins(samples):
    """1K spectrum as the FFT engine sends it, bin i at frequency i - 512, 14 bits."""
    values = samples[:, 0] + 1j * samples[:, 1]
    return quantize(np.fft.fftshift(np.fft.fft(values)) / 8, 14)


def part_a_spectrum(derotated, best):
    """Spectrum of part A, which ends 482 samples before the end of part B."""
    start = best - (figures.P1_B_LENGTH + figures.P1_A_LENGTH - 1)
    return fft_bins(derotated[start:start + figures.P1_A_LENGTH])


def p1a_spectrum(rng, offset, s1=S1_MISO, s2=0, level=3000.0, snr_db=20.0):
    """Part A spectrum built directly in the frequency domain."""
    values = figures.p1_carrier_values(s1, s2) * np.exp(2j * np.pi * rng.random())
    spectrum = complex_noise(rng, 1024, level * 10 ** (-snr_db / 20))
    spectrum[figures.P1_ACTIVE_CARRIERS + model.P1_BIN_OFFSET + offset] += level * values
    return quantize(spectrum, 14)


def noise_spectrum(rng, level=1000.0):
    return quantize(complex_noise(rng, 1024, level), 14)


def p1a_words(bins, beats=256):
    return model.car_words(np.asarray(bins).reshape(256, 4, 2)[:beats], 0)


def channel(rng, size, kmax, paths=3, spread=1 / 256):
    """Smooth channel over carriers 0 .. K_max: a few paths within size * spread."""
    k = np.arange(kmax + 1) - kmax / 2
    gains = complex_noise(rng, paths, 1.0)
    delays = np.sort(rng.random(paths)) * size * spread
    response = (gains[None, :] * np.exp(-2j * np.pi * np.outer(k, delays) / size)).sum(axis=1)
    return 0.75 * response / np.abs(response).max()


def p2_symbol(rng, size, extended, symbol, offset, h1, h2, level=1500.0, snr_db=30.0,
              beats=None):
    """Beats of a MISO P2 symbol as the FFT engine sends it (window moved by offset)."""
    kmax = figures.k_max(size, extended)
    data = [np.exp(0.5j * np.pi * (rng.integers(0, 4, kmax + 1) + 0.5)) for _ in range(2)]
    for transmitter in (1, 2):
        carriers, values = figures.p2_pilot_values(size, True, extended, symbol, transmitter)
        data[transmitter - 1][carriers] = values
    received = h1 * data[0] + h2 * data[1]

    spectrum = complex_noise(rng, size, level * 10 ** (-snr_db / 20))
    first = model.first_bin(size, kmax, offset)
    spectrum[first:first + kmax + 1] += level * received
    bins = quantize(spectrum, 14)

    count = model.beat_count(size, kmax, offset) if beats is None else beats
    start = first - model.lead_bins(size, kmax, offset)
    return bins[start:start + 4 * count].reshape(count, 4, 2)


def p2_truth(size, h1, h2, level=1500.0):
    """Expected estimates {H1, H2} in bin units for every carrier."""
    return level * figures.p2_pilot_amplitude(size, True) * h1, \
        level * figures.p2_pilot_amplitude(size, True) * h2


HIGH, LOW = 8191, -8192

# received pilots of each pair (carriers 6m, 6m + 3) as {I, Q}, after the sign strip
CLIP_PLAN = (
    ((HIGH, HIGH), (LOW, LOW)),
    ((HIGH, HIGH), (LOW, LOW)),
    ((LOW, LOW), (HIGH, HIGH)),
    ((LOW, HIGH), (LOW, HIGH)),
)


def clip_pilots(beats, size, extended, symbol, offset):
    """Full-scale pilots on four neighbouring pairs, where the reference sign
    allows them. A sign of 1 reaches HIGH only from LOW, whose negation
    saturates, and never reaches LOW. The pairs then hold sums and differences
    of +-16,383 and -16,384, which take the estimates to their limits."""
    kmax = figures.k_max(size, extended)
    reference = model.reference_bits(size, extended, symbol)
    for first in range(8, kmax // 6 - len(CLIP_PLAN)):
        pilots = {}
        for index, pair in enumerate(CLIP_PLAN):
            pilots.update(zip((6 * (first + index), 6 * (first + index) + 3), pair))
        reachable = all(not (reference[k] and LOW in wanted) for k, wanted in pilots.items())
        if reachable and sum(reference[k] for k in pilots) >= 2:
            break
    else:
        raise AssertionError("no pairs for the full-scale pilots")

    carriers = beats.reshape(-1, 2)[model.lead_bins(size, kmax, offset):]
    for k, wanted in pilots.items():
        carriers[k] = [LOW if reference[k] else value for value in wanted]
    pairs = model.p2_pairs(beats, model.p2_tuser(size, extended), offset, symbol)
    clipped = pairs[first:first + len(CLIP_PLAN)]
    assert (clipped[:2, 2:] == 16383).all() and (clipped[2, 2:] == -16383).all()
    assert tuple(clipped[3]) == (-16384, 16382, 0, 0)


def sweep(kmax, beats=64):
    step = 4 * beats
    count = -(-(kmax + 1) // step)
    return [model.Request(i * step, beats, i == count - 1) for i in range(count)]


# ============================================================================
# Cases
# ============================================================================

def case_workload():
    rng = np.random.default_rng(101)
    case = Case("workload")
    size, extended = 32768, True
    kmax = figures.k_max(size, extended)

    # P1 through the samples path
    samples = p1_samples(rng, 3.2, lead=1500, tail=1500, s2=S2_OF_SIZE[size])
    run = model.run_samples(samples)
    assert len(run.detections) == 1
    detection = run.detections[0]
    case.samples(samples, run.derotated)
    case.wait_p1([detection.p1_word])

    # part A and its decode
    spectrum = part_a_spectrum(run.derotated, detection.best)
    result = model.p1_decode(spectrum)
    assert result.ok and result.offset == 3 and result.s2 == S2_OF_SIZE[size]
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])

    # 32K extended P2 symbol and the full sweep
    h1, h2 = channel(rng, size, kmax), channel(rng, size, kmax)
    beats = p2_symbol(rng, size, extended, 0, result.offset, h1, h2)
    assert len(beats) == 6961
    tuser = model.p2_tuser(size, extended)
    pairs = model.p2_pairs(beats, tuser, result.offset, 0)
    case.beats(model.car_words(beats, tuser))
    case.requests(sweep(kmax), pairs, kmax)
    case.wait_est()
    case.status(STATUS_CORE_RESET | STATUS_DETECTED | STATUS_DECODED)
    case.write()


SIZES = (
    (1024, False, 0, 3),
    (2048, False, 3, 1),
    (4096, False, -64, 1),
    (8192, False, 3, 1),
    (8192, True, -64, 1),
    (16384, False, 0, 1),
    (16384, True, 3, 1),
    (32768, False, -64, 1),
)


def edge_requests(kmax, long_last):
    middle = 6 * (kmax // 12) + 1
    requests = [
        model.Request(0, 2),
        model.Request(middle, 3),
        model.Request(kmax - 9, 4),
        model.Request(kmax - 3, 1),
        model.Request(kmax, 1),
    ]
    if long_last:
        requests.append(model.Request(0, -(-(kmax + 1) // 4), True))
    else:
        requests.append(model.Request(kmax - 5, 2, True))
    return requests


def case_sizes():
    rng = np.random.default_rng(102)
    case = Case("sizes")
    receiver = Receiver()
    for size, extended, offset, symbols in SIZES:
        kmax = figures.k_max(size, extended)
        spectrum = p1a_spectrum(rng, offset, s2=S2_OF_SIZE[size])
        result = model.p1_decode(spectrum)
        assert result.ok and result.offset == offset
        receiver.decode(result)
        case.beats(p1a_words(spectrum))
        case.wait_p1([result.p1_word])

        h1, h2 = channel(rng, size, kmax), channel(rng, size, kmax)
        tuser = model.p2_tuser(size, extended)
        for _ in range(symbols):
            symbol = receiver.p2_symbol(size)
            assert symbol is not None
            beats = p2_symbol(rng, size, extended, symbol, offset, h1, h2)
            if size == 1024 and symbol == 0:
                clip_pilots(beats, size, extended, symbol, offset)
            pairs = model.p2_pairs(beats, tuser, offset, symbol)
            case.beats(model.car_words(beats, tuser))
            requests = edge_requests(kmax, size == 1024)
            if size == 2048:
                # The second request is offered when est_tready returns, with
                # the output full and four beats of the first still to issue.
                case.requests(requests[:-1], pairs, kmax)
                case.wait_est()
                case.requests([model.Request(40, 11)], pairs, kmax)
                case.est_stall(64)
                case.requests([model.Request(200, 11), requests[-1]], pairs, kmax)
            else:
                case.requests(requests, pairs, kmax)
        case.wait_est()
    case.status(STATUS_CORE_RESET | STATUS_DECODED)
    case.write()


P1_OFFSETS = (
    (0, 0.0), (3, 0.4), (-64, -0.4),
    (3, 0.0), (-64, 0.4), (0, -0.4),
    (-64, 0.0), (0, 0.4), (3, -0.4),
)
SEGMENT = 5500
SEGMENT_LEAD = 1000


def p1_offset_segments(rng, offsets=P1_OFFSETS):
    """Samples with one P1 per segment, each offset set so that the residual after
    the loop's earlier loads has the given integer and fraction."""
    samples = np.zeros((0, 2), dtype=np.int64)
    freq = 0
    for whole, fraction in offsets:
        offset = whole + fraction + freq / (1 << 22)
        segment = p1_samples(rng, offset, lead=SEGMENT_LEAD,
                             tail=SEGMENT - SEGMENT_LEAD - figures.P1_LENGTH, start=len(samples))
        samples = np.concatenate([samples, segment])
        run = model.run_samples(samples)
        freq = run.final_freq
    return samples, run


def case_p1offsets():
    rng = np.random.default_rng(103)
    case = Case("p1offsets")
    samples, run = p1_offset_segments(rng)
    assert len(run.detections) == len(P1_OFFSETS)
    case.samples(samples, run.derotated)
    case.wait_p1([d.p1_word for d in run.detections])
    case.status(STATUS_CORE_RESET | STATUS_DETECTED)
    case.write()


def case_protocol():
    rng = np.random.default_rng(104)
    case = Case("protocol")
    receiver = Receiver()
    timeout = 4
    case.ring([ring_word(timeout=timeout)])

    # P2 with no decode result held
    h1, h2 = channel(rng, 1024, 852), channel(rng, 1024, 852)
    assert receiver.p2_symbol(1024) is None
    case.beats(model.car_words(p2_symbol(rng, 1024, False, 0, 0, h1, h2), model.p2_tuser(1024, False)))

    # decode, then a reserved code and a short part A
    offset = 3
    spectrum = p1a_spectrum(rng, offset, s2=S2_OF_SIZE[8192])
    result = model.p1_decode(spectrum)
    assert result.ok
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])
    case.beats(model.car_words(rng.integers(-8192, 8192, (12, 4, 2)), 7))
    case.beats(p1a_words(p1a_spectrum(rng, offset), beats=200))

    # admitted 8K symbol, a request above K_max, no release, store timeout
    size, kmax = 8192, figures.k_max(8192, False)
    tuser = model.p2_tuser(size, False)
    h1, h2 = channel(rng, size, kmax), channel(rng, size, kmax)
    symbol = receiver.p2_symbol(size)
    beats = p2_symbol(rng, size, False, symbol, offset, h1, h2)
    pairs = model.p2_pairs(beats, tuser, offset, symbol)
    case.beats(model.car_words(beats, tuser))
    case.requests([model.Request(kmax + 1, 2), model.Request(kmax - 8, 4)], pairs, kmax)
    case.wait_est()
    case.idle(timeout * 1024 + 2000)

    # a P2 symbol with an early car_tlast still takes its l, the next is one too many
    symbol = receiver.p2_symbol(size)
    short = p2_symbol(rng, size, False, symbol, offset, h1, h2, beats=100)
    assert model.p2_pairs(short, tuser, offset, symbol) is None
    case.beats(model.car_words(short, tuser))
    assert receiver.p2_symbol(size) is None
    case.beats(model.car_words(p2_symbol(rng, size, False, 2, offset, h1, h2), tuser))

    # failed decode clears the result, so the next P2 is dropped
    spectrum = noise_spectrum(rng)
    result = model.p1_decode(spectrum)
    assert not result.ok
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])
    h1, h2 = channel(rng, 1024, 852), channel(rng, 1024, 852)
    assert receiver.p2_symbol(1024) is None
    case.beats(model.car_words(p2_symbol(rng, 1024, False, 0, 0, h1, h2), model.p2_tuser(1024, False)))

    # recovery: decode at -64, a P2 symbol of two beats, which takes l = 0,
    # and a 1K symbol right behind it
    offset = -64
    spectrum = p1a_spectrum(rng, offset, s2=S2_OF_SIZE[1024])
    result = model.p1_decode(spectrum)
    assert result.ok and result.offset == offset
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])
    size, kmax = 1024, 852
    tuser = model.p2_tuser(size, False)
    symbol = receiver.p2_symbol(size)
    case.beats(model.car_words(p2_symbol(rng, size, False, symbol, offset, h1, h2, beats=2), tuser))
    symbol = receiver.p2_symbol(size)
    beats = p2_symbol(rng, size, False, symbol, offset, h1, h2)
    pairs = model.p2_pairs(beats, tuser, offset, symbol)
    case.beats(model.car_words(beats, tuser))
    case.requests([model.Request(0, 4), model.Request(kmax - 3, 2, True)], pairs, kmax)
    case.wait_est()
    case.read_status(STATUS_P2_DROPPED | STATUS_STORE_TIMEOUT | STATUS_CAR_ERROR | STATUS_REQ_ERROR
                     | STATUS_DECODE_FAIL | STATUS_DECODED)

    # after a core reset the ring sends the timeout of 4 again
    case.core_reset()
    receiver.reset()
    offset = 0
    spectrum = p1a_spectrum(rng, offset, s2=S2_OF_SIZE[1024])
    result = model.p1_decode(spectrum)
    assert result.ok
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])

    # A P2 symbol of one beat takes l = 0 and leaves the store EMPTY. The 1K
    # symbol that follows after a gap takes l = 1, whose PN bit differs, so a
    # missed count flips every estimate and a store left FILLING stalls.
    symbol = receiver.p2_symbol(size)
    assert symbol == 0
    case.beats(model.car_words(p2_symbol(rng, size, False, symbol, offset, h1, h2, beats=1), tuser))
    case.idle(16)
    symbol = receiver.p2_symbol(size)
    assert figures.pn_bits()[symbol] != figures.pn_bits()[symbol - 1]
    beats = p2_symbol(rng, size, False, symbol, offset, h1, h2)
    pairs = model.p2_pairs(beats, tuser, offset, symbol)
    case.beats(model.car_words(beats, tuser))
    case.requests([model.Request(0, -(-(kmax + 1) // 4)), model.Request(kmax // 2, 3)], pairs, kmax)
    case.wait_est()
    case.idle(timeout * 1024 + 2000)

    # A P2 symbol of three beats ends before its abort reaches the store,
    # and the 1K symbol right behind it must still be admitted.
    symbol = receiver.p2_symbol(size)
    case.beats(model.car_words(p2_symbol(rng, size, False, symbol, offset, h1, h2, beats=3), tuser))
    symbol = receiver.p2_symbol(size)
    beats = p2_symbol(rng, size, False, symbol, offset, h1, h2)
    pairs = model.p2_pairs(beats, tuser, offset, symbol)
    case.beats(model.car_words(beats, tuser))
    case.requests([model.Request(0, -(-(kmax + 1) // 4), True)], pairs, kmax)
    case.wait_est()

    case.status(STATUS_CORE_RESET | STATUS_CAR_ERROR | STATUS_STORE_TIMEOUT | STATUS_DECODED)
    case.write()


def case_core_reset():
    rng = np.random.default_rng(105)
    case = Case("core_reset")
    receiver = Receiver()

    # core reset in the middle of a P1, after its search has started
    cut = 2800
    samples = p1_samples(rng, 1.3, lead=1000, tail=1500)
    run = model.run_samples(samples)
    assert run.trace.metric[:cut].max() >= model.DETECT_THRESHOLD * 1024
    assert run.detections[0].declared > cut + 200
    case.samples(samples, run.derotated)
    case.wait_smp(cut)
    case.core_reset()
    receiver.reset()

    # fresh P1 from m = 0, detection, part A and decode
    samples = p1_samples(rng, -2.3, lead=1200, tail=1000, s2=S2_OF_SIZE[1024])
    run = model.run_samples(samples)
    assert len(run.detections) == 1
    detection = run.detections[0]
    case.samples(samples, run.derotated)
    case.wait_p1([detection.p1_word])
    receiver.detection()
    spectrum = part_a_spectrum(run.derotated, detection.best)
    result = model.p1_decode(spectrum)
    assert result.ok and result.offset == -2
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])

    # core reset between P1 and P2 clears the result, so the P2 symbol is dropped
    case.idle(2000)
    case.core_reset()
    receiver.reset()
    size, kmax = 1024, 852
    tuser = model.p2_tuser(size, False)
    h1, h2 = channel(rng, size, kmax), channel(rng, size, kmax)
    assert receiver.p2_symbol(size) is None
    case.beats(model.car_words(p2_symbol(rng, size, False, 0, -2, h1, h2), tuser))

    # core reset in the middle of an admitted P2 symbol
    offset = 3
    spectrum = p1a_spectrum(rng, offset, s2=S2_OF_SIZE[1024])
    result = model.p1_decode(spectrum)
    assert result.ok
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])
    case.beats(model.car_words(p2_symbol(rng, size, False, receiver.p2_symbol(size), offset, h1, h2),
                               tuser))
    case.idle(120)
    case.core_reset()
    receiver.reset()

    # core reset in the middle of a run of requests
    offset = 0
    spectrum = p1a_spectrum(rng, offset, s2=S2_OF_SIZE[1024])
    result = model.p1_decode(spectrum)
    assert result.ok
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])
    symbol = receiver.p2_symbol(size)
    beats = p2_symbol(rng, size, False, symbol, offset, h1, h2)
    pairs = model.p2_pairs(beats, tuser, offset, symbol)
    case.beats(model.car_words(beats, tuser))
    case.requests([model.Request(16 * i, 4) for i in range(20)], pairs, kmax)
    case.wait_est(12)
    case.core_reset()
    receiver.reset()

    # recovery
    offset = -64
    spectrum = p1a_spectrum(rng, offset, s2=S2_OF_SIZE[1024])
    result = model.p1_decode(spectrum)
    assert result.ok and result.offset == offset
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])
    symbol = receiver.p2_symbol(size)
    beats = p2_symbol(rng, size, False, symbol, offset, h1, h2)
    pairs = model.p2_pairs(beats, tuser, offset, symbol)
    case.beats(model.car_words(beats, tuser))
    case.requests([model.Request(0, 8), model.Request(400, 5), model.Request(kmax - 1, 1, True)],
                  pairs, kmax)
    case.wait_est()
    case.status(STATUS_CORE_RESET | STATUS_P2_DROPPED | STATUS_DETECTED | STATUS_DECODED)
    case.write()


def case_ring_reset():
    rng = np.random.default_rng(107)
    case = Case("ring_reset")
    receiver = Receiver()
    low = 0x0081

    # the core keeps a threshold of its own through ring resets in mid-traffic
    first = p1_samples(rng, -0.35, lead=1000, tail=1200, s2=S2_OF_SIZE[2048])
    second = p1_samples(rng, 0.15, lead=1500, tail=1500, start=len(first))
    samples = np.concatenate([first, second])
    thresholds = np.full(len(samples), model.DETECT_THRESHOLD)
    thresholds[:len(first)] = low
    run = model.run_samples(samples, thresholds)
    assert len(run.detections) == 2
    default = model.run_samples(first)
    assert default.detections[0].declared != run.detections[0].declared

    case.ring([ring_word(thresh=low)])
    case.samples(first, run.derotated[:len(first)])
    case.idle(2000)
    case.ring_reset()
    case.wait_p1([run.detections[0].p1_word])
    receiver.detection()

    spectrum = part_a_spectrum(run.derotated, run.detections[0].best)
    result = model.p1_decode(spectrum)
    assert result.ok and result.offset == 0
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])

    size, kmax = 2048, 1704
    tuser = model.p2_tuser(size, False)
    h1, h2 = channel(rng, size, kmax), channel(rng, size, kmax)
    symbol = receiver.p2_symbol(size)
    beats = p2_symbol(rng, size, False, symbol, result.offset, h1, h2)
    pairs = model.p2_pairs(beats, tuser, result.offset, symbol)
    case.beats(model.car_words(beats, tuser))
    case.idle(100)
    case.ring_reset()
    case.requests([model.Request(0, 4), model.Request(kmax - 7, 3, True)], pairs, kmax)
    case.wait_est()

    # a write after the ring reset reaches the core
    case.ring([ring_word()])
    case.samples(second, run.derotated[len(first):])
    case.wait_p1([run.detections[1].p1_word])
    case.status(STATUS_DETECTED)
    case.write()


FULL_SCALE = ((2047, 2047), (2047, -2048), (-2048, 2047), (-2048, -2048))
CLAMPS = ("y_i+", "y_i-", "y_q+", "y_q-", "x+", "z_i+", "z_i-", "z_q+", "z_q-")


def clamps_reached(sample, phase, index):
    """Clamps of the derotator (y), the detector's reduction (x) and its shift
    (z) that one sample meets at derotator phase phase and detector index m."""
    x_i, x_q = sample
    c, s = int(model.cosine(phase)), int(model.sine(phase))
    y_i, y_q = model.rnd(x_i * c + x_q * s, 11), model.rnd(x_q * c - x_i * s, 11)
    r_i, r_q = model.rnd(model.sat(y_i, 12), 2), model.rnd(model.sat(y_q, 12), 2)
    d_i, d_q = model.sat(r_i, 10), model.sat(r_q, 10)
    c, s = int(model.cosine(index)), int(model.sine(index))
    z_i, z_q = model.rnd(d_i * c + d_q * s, 11), model.rnd(d_q * c - d_i * s, 11)
    return {"y_i+": y_i > 2047, "y_i-": y_i < -2048, "y_q+": y_q > 2047, "y_q-": y_q < -2048,
            "x+": max(r_i, r_q) > 511,
            "z_i+": z_i > 511, "z_i-": z_i < -512, "z_q+": z_q > 511, "z_q-": z_q < -512}


def clipping_burst(phi, first, count):
    """Full-scale samples, each at the corner that meets the clamp reached
    least so far. phi holds their derotator phases and first is the detector
    index m of the first one. Every reachable clamp must be met."""
    hits = dict.fromkeys(CLAMPS, 0)
    burst = []
    for offset in range(count):
        reached = [clamps_reached(corner, int(phi[offset]) >> 22, (first + offset) & 1023)
                   for corner in FULL_SCALE]
        order = sorted(CLAMPS, key=lambda name: hits[name])
        pick = next((k for name in order for k, flags in enumerate(reached) if flags[name]), 0)
        for name in CLAMPS:
            hits[name] += reached[pick][name]
        burst.append(FULL_SCALE[pick])
    assert min(hits.values()) > 0, hits
    return np.array(burst, dtype=np.int64)


def case_ring():
    rng = np.random.default_rng(106)
    case = Case("ring")
    never = 0xFFFF

    # loop off for the first P1, threshold out of reach for the second, both back
    # for the third; every write falls between segments
    layout = ((0.3, 1000, 1000), (-0.2, 2500, 1500), (0.25, 1000, 1500))
    segments, start = [], 0
    for offset, lead, tail in layout:
        segments.append(p1_samples(rng, offset, lead=lead, tail=tail, start=start))
        start += len(segments[-1])
    samples = np.concatenate(segments)
    bounds = [0] + list(np.cumsum([len(s) for s in segments]))

    thresholds = np.full(len(samples), model.DETECT_THRESHOLD)
    loop_en = np.ones(len(samples), dtype=bool)
    loop_en[:bounds[1]] = False
    thresholds[bounds[1]:bounds[2]] = never
    run = model.run_samples(samples, thresholds, loop_en)
    assert len(run.detections) == 2 and len(run.loads) == 1
    first, third = run.detections
    assert first.declared < bounds[1] and third.first > bounds[2] and third.declared < bounds[3] - 100
    assert len(model.run_samples(samples[:bounds[2]]).detections) == 2

    # With a threshold of zero every sample meets it, so the searches start at
    # the first sample out of hold and are declared 1,023 samples later.
    start = bounds[3]
    lone_first = max(start, third.declared + model.HOLD_LENGTH + 1)
    lone_declared = lone_first + model.SEARCH_LENGTH - 1
    meet_first = lone_declared + model.HOLD_LENGTH + 1
    meet_declared = meet_first + model.SEARCH_LENGTH - 1

    # Full-scale burst in hold, then a P1 that peaks inside the second search.
    # Its offset gives that detection a theta with bit 9 set, which the second
    # entry of the result queue must then carry.
    quiet = quantize(complex_noise(rng, 100, 500.0), 12)
    phi, _, _ = model.phases(start + 164, run.loads)
    burst = clipping_burst(phi[start + 100:], start + 100, 64)
    lead = meet_first + 500 - (figures.P1_LENGTH - 1) - (start + 164)
    tail = meet_declared + 1 - (start + 164) - lead - figures.P1_LENGTH
    signal = p1_samples(rng, 0.28 + run.final_freq / (1 << 22), lead=lead, tail=tail, start=start + 164)
    segments.append(np.concatenate([quiet, burst, signal]))
    samples = np.concatenate(segments)
    bounds.append(len(samples))
    assert bounds[4] == meet_declared + 1

    thresholds = np.concatenate([thresholds, np.zeros(len(segments[3]), dtype=np.int64)])
    loop_en = np.concatenate([loop_en, np.ones(len(segments[3]), dtype=bool)])
    run = model.run_samples(samples, thresholds, loop_en)
    assert len(run.detections) == 4
    lone, meet = run.detections[2:]
    assert (lone.first, lone.declared, meet.declared) == (lone_first, lone_declared, meet_declared)
    assert lone_first >= start + 164 and (to_unsigned(meet.theta, 16) >> 9) & 1

    # the first decode gives the decode latency, the second meets the detection
    measured = p1a_spectrum(rng, 5, s2=S2_OF_SIZE[4096])
    measured_result = model.p1_decode(measured)
    assert measured_result.ok and measured_result.offset == 5
    meeting = p1a_spectrum(rng, -7, s2=S2_OF_SIZE[2048])
    meeting_result = model.p1_decode(meeting)
    assert meeting_result.ok and meeting_result.offset == -7

    case.ring([ring_word(loop_en=False)])
    case.samples(segments[0], run.derotated[:bounds[1]])
    case.expect_p1([first.p1_word])
    case.wait_smp(len(segments[0]))
    case.ring([ring_word(thresh=never)])
    case.samples(segments[1], run.derotated[bounds[1]:bounds[2]])
    case.wait_smp(len(segments[1]))
    case.ring([ring_word()])
    case.samples(segments[2], run.derotated[bounds[2]:bounds[3]])
    case.expect_p1([third.p1_word])
    case.wait_smp(len(segments[2]))

    # a decode result and a detection due in one cycle leave decode first
    case.ring([ring_word(thresh=0)])
    case.beats(p1a_words(measured))
    case.wait_p1([measured_result.p1_word])
    case.declare(samples[start:lone_declared + 1], run.derotated[start:lone_declared + 1])
    case.wait_p1([lone.p1_word])
    case.samples(samples[lone_declared + 1:meet_declared], run.derotated[lone_declared + 1:meet_declared])
    case.wait_smp(meet_declared - lone_declared - 1)
    case.beats(p1a_words(meeting))
    case.collide(samples[meet_declared:], run.derotated[meet_declared:])
    case.wait_p1([meeting_result.p1_word, meet.p1_word])
    case.status(STATUS_DETECTED | STATUS_DECODED)
    case.write()


# ============================================================================
# Review case
# ============================================================================

REVIEW_TIMEOUT = 1
NEVER_THRESH = 0xFFFF
RACE_OLD = ring_word(timeout=1)
RACE_NEW = ring_word(thresh=0x0200, timeout=2, loop_en=False)
RACE_DELAYS_PS = (0, 10000, 20000) + tuple(range(30000, 72000, 2000)) + (80000, 100000, 120000)
TOP_SIZES = (
    ((8192, False), (8192, True), (4096, False), (2048, False), (1024, False)),
    ((16384, False),),
    ((16384, True),),
    ((32768, False),),
    ((32768, True),),
)
FLAT_H1 = 0.55 + 0.30j
FLAT_H2 = -0.35 + 0.45j
NEAR_LEVEL = 1500.0


def review_decode(case, receiver, rng, offset=0, size=1024):
    spectrum = p1a_spectrum(rng, offset, s2=S2_OF_SIZE[size])
    result = model.p1_decode(spectrum)
    assert result.ok and result.offset == offset
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])
    return result


def review_symbol(case, receiver, rng, h1, h2, size=1024, extended=False, offset=0, send=True,
                  **options):
    symbol = receiver.p2_symbol(size)
    assert symbol is not None
    beats = p2_symbol(rng, size, extended, symbol, offset, h1, h2, **options)
    tuser = model.p2_tuser(size, extended)
    words = model.car_words(beats, tuser)
    if send:
        case.beats(words)
    return model.p2_pairs(beats, tuser, offset, symbol), words


def flat_truth(kmax, request):
    """Estimates of a flat channel from the pilot amplitude alone, with zero above K_max."""
    amplitude = NEAR_LEVEL * figures.p2_pilot_amplitude(1024, True)
    lane = [amplitude * FLAT_H1.real, amplitude * FLAT_H1.imag,
            amplitude * FLAT_H2.real, amplitude * FLAT_H2.imag]
    lane = [int(np.sign(v) * np.floor(abs(v) + 0.5)) for v in lane]
    carriers = request.first + np.arange(4 * request.beats)
    values = np.array([lane if k <= kmax else [0, 0, 0, 0] for k in carriers], dtype=np.int64)
    return [values[4 * b:4 * b + 4] for b in range(request.beats)]


def review_release_hold(case, receiver, rng):
    """A flagged request with many beats left, and one for the next symbol
    right behind it, which must wait for that symbol and read it."""
    kmax = 852
    review_decode(case, receiver, rng)
    h1, h2 = channel(rng, 1024, kmax), channel(rng, 1024, kmax)
    pairs, _ = review_symbol(case, receiver, rng, h1, h2)
    case.requests([model.Request(0, 214, True)], pairs, kmax)
    pairs, _ = review_symbol(case, receiver, rng, h2, h1)
    case.requests([model.Request(100, 8, True)], pairs, kmax)
    case.wait_est()


def review_timeout_cut(case, receiver, rng):
    """A store timeout while a long request issues into a stalled equalizer.
    The next symbol must get in before est_tready returns, and the request
    ends in zeros."""
    kmax = 852
    review_decode(case, receiver, rng)
    h1, h2 = channel(rng, 1024, kmax), channel(rng, 1024, kmax)
    pairs, _ = review_symbol(case, receiver, rng, h1, h2)
    case.requests([model.Request(0, 214)], pairs, kmax, code=OP_REQS_CUT)
    case.est_stall(1500)
    pairs, words = review_symbol(case, receiver, rng, h2, h1, send=False)
    case.beats(words, OP_BEATS_HELD)
    case.wait_est()
    case.requests([model.Request(40, 5, True)], pairs, kmax)
    case.wait_est()
    case.read_status(STATUS_DECODED | STATUS_STORE_TIMEOUT)


def review_late_requests(case, receiver, rng):
    """Requests for a symbol that its timeout released, offered once the
    next symbol is READY: zeros, no release, req_stale."""
    kmax = 852
    review_decode(case, receiver, rng)
    h1, h2 = channel(rng, 1024, kmax), channel(rng, 1024, kmax)
    pairs, _ = review_symbol(case, receiver, rng, h1, h2)
    late = case.tag
    case.requests([model.Request(0, 4)], pairs, kmax)
    case.wait_est()
    case.idle(REVIEW_TIMEOUT * 1024 + 500)
    case.read_status(STATUS_DECODED | STATUS_STORE_TIMEOUT)
    pairs, _ = review_symbol(case, receiver, rng, h2, h1)
    case.requests([model.Request(8, 3), model.Request(400, 2, True)], pairs, kmax, tag=late,
                  store=case.tag)
    case.requests([model.Request(0, 6), model.Request(kmax - 5, 2, True)], pairs, kmax)
    case.wait_est()

    # no timeout this time, so the symbol's own flag released it
    case.idle(REVIEW_TIMEOUT * 1024 + 500)
    case.read_status(STATUS_REQ_STALE)


def review_ring_race(case, receiver, rng):
    """Ring reset swept across the configuration load, one P2 symbol each."""
    kmax = 852
    h1, h2 = channel(rng, 1024, kmax), channel(rng, 1024, kmax)
    for index, delay in enumerate(RACE_DELAYS_PS):
        if index % figures.N_P2[1024] == 0:
            review_decode(case, receiver, rng)
        _, words = review_symbol(case, receiver, rng, h1, h2, send=False)
        case.ring_race(RACE_OLD, RACE_NEW, delay, words)
    case.read_status(STATUS_STORE_TIMEOUT)


def review_top_pilots(case, receiver, rng):
    """Top carriers of a flat MISO channel in every size, against the
    channel itself rather than the model."""
    for group in TOP_SIZES:
        review_decode(case, receiver, rng, size=group[0][0])
        for size, extended in group:
            kmax = figures.k_max(size, extended)
            pairs, _ = review_symbol(case, receiver, rng, FLAT_H1, FLAT_H2, size, extended,
                                     level=NEAR_LEVEL, snr_db=300.0)
            request = model.Request(kmax - 6, 2, True)
            truth = flat_truth(kmax, request)
            exact, _, _ = model.interpolate(pairs, kmax, [request])
            assert np.abs(np.array(exact) - np.array(truth)).max() <= 1
            case.requests([request], pairs, kmax, code=OP_REQS_NEAR, expected=truth)
        case.wait_est()
    case.read_status(STATUS_DECODED)


def review_update_after_ring_reset(case, receiver, rng):
    """A ring reset alone and an update without a shift. The chain's reset
    values must reach the core in place of a threshold out of reach and the
    loop off, which the next P1 shows."""
    # Own generator, so that the steps after this one keep their vectors.
    rng = np.random.default_rng(109)
    samples = p1_samples(rng, 0.3, lead=600, tail=1000, s2=S2_OF_SIZE[1024])
    run = model.run_samples(samples)
    assert len(run.detections) == 1 and len(run.loads) == 1

    # A cleared chain, the old word, a threshold one off and the loop off
    # each change the result or the derotated samples.
    others = ((0, False), (NEVER_THRESH, False), (model.DETECT_THRESHOLD - 1, True),
              (model.DETECT_THRESHOLD + 1, True), (model.DETECT_THRESHOLD, False))
    for thresh, loop_en in others:
        other = model.run_samples(samples, thresh, loop_en)
        assert ([d.p1_word for d in other.detections] != [d.p1_word for d in run.detections]
                or not np.array_equal(other.derotated, run.derotated)), (thresh, loop_en)

    case.ring([ring_word(thresh=NEVER_THRESH, timeout=REVIEW_TIMEOUT, loop_en=False)])
    case.ring_reset()
    case.ring_update()
    case.samples(samples, run.derotated)
    case.expect_p1([run.detections[0].p1_word])
    case.wait_smp(len(samples))
    receiver.detection()
    case.read_status(STATUS_DETECTED)


def review_cut_part_a(case, receiver, rng):
    """Core reset after 10 beats of part A. The other 246 follow as a short
    part A, which is not decoded, and a new P1 then decodes as usual."""
    spectrum = p1a_spectrum(rng, 0, s2=S2_OF_SIZE[1024])
    words = p1a_words(spectrum)
    case.beats(words[:10])
    case.wait_car(10)
    case.core_reset()
    receiver.reset()
    case.beats(words[10:])
    case.idle(10000)
    case.read_status(STATUS_CAR_ERROR | STATUS_CORE_RESET)

    samples = p1_samples(rng, 1.3, lead=600, tail=1000, s2=S2_OF_SIZE[1024])
    run = model.run_samples(samples)
    assert len(run.detections) == 1
    detection = run.detections[0]
    case.samples(samples, run.derotated)
    case.wait_p1([detection.p1_word])
    spectrum = part_a_spectrum(run.derotated, detection.best)
    result = model.p1_decode(spectrum)
    assert result.ok and result.offset == 1
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])
    case.status(STATUS_DETECTED | STATUS_DECODED)


REVIEW_STEPS = (review_release_hold, review_timeout_cut, review_late_requests, review_ring_race,
                review_top_pilots, review_update_after_ring_reset, review_cut_part_a)


def case_review(steps=REVIEW_STEPS):
    rng = np.random.default_rng(108)
    case = Case("review")
    receiver = Receiver()
    case.ring([ring_word(timeout=REVIEW_TIMEOUT)])
    for step in steps:
        step(case, receiver, rng)
    case.write()


# ============================================================================
# First beat after a decode result
# ============================================================================

EVENT_NONE, EVENT_RELEASE, EVENT_TIMEOUT = 0, 1, 2
FIRST_BEAT_TIMEOUT = 24
FIRST_BEAT_OFFSET = 0

# Points as (decoded, first beat offset, event, event offset). The offsets
# are cycles from the p1_stb of the decode result (P), which comes three
# cycles after the decoder's report. In the RTL of ECO 2 the store is EMPTY
# 5 cycles after the release request is taken and 3 cycles after the timeout
# is due. A failed decode ahead of a decoded one shares its detection, and
# without an event it leaves the store READY.
FIRST_BEAT_POINTS = tuple(
    [point for offset in range(-4, 3)
     for point in ((False, offset, EVENT_NONE, 0), (True, offset, EVENT_RELEASE, -4))]
    + [(True, -5, EVENT_RELEASE, offset) for offset in (-10, -8, -7, -6, -5, -4, -3, -1)]
    + [(False, -5, EVENT_RELEASE, -4), (True, -5, EVENT_NONE, 0)]
    + [(True, -5, EVENT_TIMEOUT, offset) for offset in (-8, -6, -5, -4, -3, -2, -1, 1)]
    + [(True, offset, EVENT_TIMEOUT, -1) for offset in (-1, 0)]
    + [(False, -5, EVENT_TIMEOUT, -2), (True, -1, EVENT_NONE, 0)]
)


def first_beat_symbol(receiver, rng, h1, h2):
    symbol = receiver.p2_symbol(1024)
    beats = p2_symbol(rng, 1024, False, 0 if symbol is None else symbol, FIRST_BEAT_OFFSET, h1, h2)
    tuser = model.p2_tuser(1024, False)
    pairs = None if symbol is None else model.p2_pairs(beats, tuser, FIRST_BEAT_OFFSET, symbol)
    return model.car_words(beats, tuser), pairs


def first_beat_requests(case, pairs, release):
    kmax = 852
    case.requests([model.Request(0, 3), model.Request(6 * 71 + 1, 2),
                   model.Request(kmax - 11, 3, release)], pairs, kmax)
    case.wait_est()


def case_first_beat():
    """A P2 symbol held READY while a new P1 is detected and decoded, with
    the next first beat offered around the decode result and the store freed
    by a release or a timeout near it."""
    rng = np.random.default_rng(110)
    case = Case("first_beat")
    receiver = Receiver()
    kmax = 852
    h1, h2 = channel(rng, 1024, kmax), channel(rng, 1024, kmax)
    timeout = 0
    case.ring([ring_word(thresh=0, timeout=timeout)])

    # A detection clears the result ahead of every point that follows a
    # decoded one. They come every 3,072 zero samples, the first after 1,024.
    needed = 1 + sum(1 for point in FIRST_BEAT_POINTS[:-1] if point[0])
    zeros = np.zeros((1024 + (needed - 1) * 3072, 2), dtype=np.int64)
    detections = model.run_samples(zeros, 0).detections
    assert [d.declared for d in detections] == [1023 + 3072 * i for i in range(needed)]
    case.zeros(1023)

    # a decoded symbol in the store
    spectrum = p1a_spectrum(rng, FIRST_BEAT_OFFSET, s2=S2_OF_SIZE[1024])
    result = model.p1_decode(spectrum)
    assert result.ok and result.offset == FIRST_BEAT_OFFSET
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])
    words, pairs = first_beat_symbol(receiver, rng, h1, h2)
    case.beats(words)
    first_beat_requests(case, pairs, False)
    case.read_status(STATUS_DECODED)
    stored = (pairs, case.tag)

    events = 0
    for decoded, beat_offset, event, event_offset in FIRST_BEAT_POINTS:
        wanted = FIRST_BEAT_TIMEOUT if event == EVENT_TIMEOUT else 0
        if wanted != timeout:
            timeout = wanted
            case.ring([ring_word(thresh=0, timeout=timeout)])
        if receiver.held is not None:
            detection = detections.pop(0)
            case.zeros(1)
            case.wait_p1([detection.p1_word])
            receiver.detection()
            if detections:
                case.zeros(3071)
            events |= STATUS_DETECTED
        assert stored is not None or event == EVENT_NONE
        assert stored is None or event != EVENT_NONE or not decoded

        if decoded:
            spectrum = p1a_spectrum(rng, FIRST_BEAT_OFFSET, s2=S2_OF_SIZE[1024])
        else:
            spectrum = noise_spectrum(rng)
        result = model.p1_decode(spectrum)
        assert result.ok == decoded
        receiver.decode(result)
        words, pairs = first_beat_symbol(receiver, rng, h1, h2)
        release = None
        if event == EVENT_RELEASE:
            release = (model.Request(0, 1, True), stored[0], kmax, stored[1])
        case.first_beat(p1a_words(spectrum), words, result, beat_offset, event, event_offset, release)
        if event != EVENT_NONE:
            stored = None
        events |= STATUS_STORE_TIMEOUT if event == EVENT_TIMEOUT else 0
        if decoded:
            events |= STATUS_DECODED
            first_beat_requests(case, pairs, True)
            words, pairs = first_beat_symbol(receiver, rng, h1, h2)
            case.beats(words)
            first_beat_requests(case, pairs, False)
            stored = (pairs, case.tag)
        else:
            events |= STATUS_DECODE_FAIL | STATUS_P2_DROPPED
        case.read_status(events)
        events = 0

    assert not detections
    case.status(0)
    case.write()


# ============================================================================
# P2 numbering
# ============================================================================

RESERVED_BEATS = 12


def numbered_symbol(case, receiver, rng, channels, size, offset, expected, requests=None):
    """A well-formed P2 symbol that must take l = expected, read and released."""
    symbol = receiver.p2_symbol(size)
    assert symbol == expected, (size, symbol, expected)
    kmax = figures.k_max(size, False)
    h1, h2 = channels[size]
    beats = p2_symbol(rng, size, False, symbol, offset, h1, h2)
    tuser = model.p2_tuser(size, False)
    pairs = model.p2_pairs(beats, tuser, offset, symbol)
    if requests is None:
        middle = int(rng.integers(0, kmax - 16))
        requests = [model.Request(0, 4), model.Request(middle, 4), model.Request(kmax - 7, 2, True)]
    case.beats(model.car_words(beats, tuser))
    case.requests(requests, pairs, kmax)
    case.wait_est()


def dropped_symbol(case, receiver, rng, size, offset):
    """A well-formed P2 symbol with no result held or no room left."""
    held = receiver.held is not None
    assert receiver.p2_symbol(size) is None
    symbol = receiver.count - 1 if held else 0
    beats = p2_symbol(rng, size, False, symbol, offset, FLAT_H1, FLAT_H2)
    words = model.car_words(beats, model.p2_tuser(size, False))
    case.beats(words)
    case.wait_car(len(words))
    return STATUS_P2_DROPPED


def extended_symbol(case, receiver, rng, size, offset, expected, beats=None):
    """A 1K to 4K P2 symbol with the extended bit, which is malformed but
    takes l = expected, or is dropped for want of a result or of room."""
    tuser = model.p2_tuser(size, False) | 8
    assert model.has_p2_code(tuser) and model.symbol_kind(tuser) is None
    symbol = receiver.p2_symbol(size)
    assert symbol == expected, (size, symbol, expected)
    bins = p2_symbol(rng, size, False, 0 if symbol is None else symbol, offset, FLAT_H1, FLAT_H2,
                     beats=beats)
    words = model.car_words(bins, tuser)
    case.beats(words)
    case.wait_car(len(words))
    return STATUS_CAR_ERROR | (STATUS_P2_DROPPED if symbol is None else 0)


def reserved_symbol(case, rng):
    tuser = 7
    assert not model.has_p2_code(tuser)
    case.beats(model.car_words(rng.integers(-8192, 8192, (RESERVED_BEATS, 4, 2)), tuser))
    case.wait_car(RESERVED_BEATS)
    return STATUS_CAR_ERROR


def extended_part_a(case, rng):
    """A decodable part A with the extended bit, which must not be decoded."""
    spectrum = p1a_spectrum(rng, 0, s2=S2_OF_SIZE[1024])
    assert model.p1_decode(spectrum).ok
    tuser = 8
    assert not model.has_p2_code(tuser) and model.symbol_kind(tuser) is None
    words = model.car_words(np.asarray(spectrum).reshape(256, 4, 2), tuser)
    case.beats(words)
    case.wait_car(len(words))
    return STATUS_CAR_ERROR


def numbering_channels(rng, sizes):
    return {size: (channel(rng, size, figures.k_max(size, False)),
                   channel(rng, size, figures.k_max(size, False))) for size in sizes}


def case_p2_numbering():
    """Symbols with a P2 code that are not admitted still take their l:
    the extended bit on 1K to 4K symbols, and sizes past their own N_P2
    between admitted symbols."""
    rng = np.random.default_rng(111)
    case = Case("p2_numbering")
    receiver = Receiver()
    case.ring([ring_word()])

    # 1K frame, extended bit at l = 0
    size, offset = 1024, 0
    channels = numbering_channels(rng, (size,))
    review_decode(case, receiver, rng, offset, size)
    case.read_status(STATUS_DECODED | extended_symbol(case, receiver, rng, size, offset, 0))
    numbered_symbol(case, receiver, rng, channels, size, offset, 1, [model.Request(0, 8, True)])
    for symbol in range(2, figures.N_P2[size]):
        numbered_symbol(case, receiver, rng, channels, size, offset, symbol)
    case.read_status(dropped_symbol(case, receiver, rng, size, offset))

    # out of room
    case.read_status(extended_symbol(case, receiver, rng, size, offset, None))
    case.read_status(reserved_symbol(case, rng))
    case.read_status(extended_part_a(case, rng))

    # A count that wrapped at 32 would admit the 1K symbol after these.
    events = 0
    while receiver.count < 32:
        events |= extended_symbol(case, receiver, rng, size, offset, None, beats=1)
    case.read_status(events)
    case.read_status(dropped_symbol(case, receiver, rng, size, offset))

    # 2K frame, extended bit at l = 2
    size, offset = 2048, 3
    channels = numbering_channels(rng, (size,))
    review_decode(case, receiver, rng, offset, size)
    for symbol in range(2):
        numbered_symbol(case, receiver, rng, channels, size, offset, symbol)
    case.read_status(STATUS_DECODED | extended_symbol(case, receiver, rng, size, offset, 2))

    # Code 7 and part A take no l, so l = 3 comes next.
    case.read_status(reserved_symbol(case, rng) | extended_part_a(case, rng))
    for symbol in range(3, figures.N_P2[size]):
        numbered_symbol(case, receiver, rng, channels, size, offset, symbol)
    case.read_status(dropped_symbol(case, receiver, rng, size, offset))

    # 4K frame, extended bit in the last slot
    size, offset = 4096, -64
    channels = numbering_channels(rng, (size,))
    review_decode(case, receiver, rng, offset, size)
    for symbol in range(3):
        numbered_symbol(case, receiver, rng, channels, size, offset, symbol)
    case.read_status(STATUS_DECODED | extended_symbol(case, receiver, rng, size, offset, 3))
    case.read_status(dropped_symbol(case, receiver, rng, size, offset))
    case.read_status(extended_symbol(case, receiver, rng, size, offset, None))

    # mixed sizes
    offset = 1
    channels = numbering_channels(rng, (1024, 2048))
    review_decode(case, receiver, rng, offset, 1024)
    numbered_symbol(case, receiver, rng, channels, 1024, offset, 0)

    # 32K and 8K symbols past their own N_P2 still take l = 1 and 3.
    case.read_status(STATUS_DECODED | dropped_symbol(case, receiver, rng, 32768, offset))
    numbered_symbol(case, receiver, rng, channels, 1024, offset, 2)
    events = dropped_symbol(case, receiver, rng, 8192, offset)
    numbered_symbol(case, receiver, rng, channels, 2048, offset, 4)
    case.read_status(events)

    # no result held
    case.core_reset()
    receiver.reset()
    size, offset = 1024, 0
    case.read_status(STATUS_CORE_RESET | extended_symbol(case, receiver, rng, size, offset, None))
    case.read_status(reserved_symbol(case, rng))
    case.read_status(extended_part_a(case, rng))

    # failed decode
    spectrum = noise_spectrum(rng)
    result = model.p1_decode(spectrum)
    assert not result.ok
    receiver.decode(result)
    case.beats(p1a_words(spectrum))
    case.wait_p1([result.p1_word])
    case.read_status(STATUS_DECODE_FAIL | extended_symbol(case, receiver, rng, 2048, offset, None))

    # recovery
    channels = numbering_channels(rng, (size,))
    review_decode(case, receiver, rng, offset, size)
    numbered_symbol(case, receiver, rng, channels, size, offset, 0)
    case.status(STATUS_DECODED)
    case.write()


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    case_workload()
    case_sizes()
    case_p1offsets()
    case_protocol()
    case_core_reset()
    case_ring_reset()
    case_ring()
    case_review()
    case_first_beat()
    case_p2_numbering()
    return 0


if __name__ == "__main__":
    sys.exit(main())
