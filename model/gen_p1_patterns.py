#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_p1_patterns.py
# Writes the P1 decoder pattern vectors of tests/p1_patterns
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np

import gen_cases as cases
import psync_model as model

FOLDER = Path(__file__).resolve().parent.parent / "tests" / "p1_patterns"
SEED = 2103

# Every S2 pattern at a clean and a noisy level, so that the match counts of
# the noisy set spread over the low bits, and a part A of noise alone
SNR_DB = (20.0, 2.0)
PATTERNS = 16


def main():
    rng = np.random.default_rng(SEED)
    beats = []
    results = []

    def add_case(spectrum):
        words = cases.p1a_words(spectrum)
        result = model.p1_decode(model.spectrum_from_words(words))
        beats.extend(word & ((1 << 112) - 1) for word in words)
        results.append((int(result.ok) << 38) | result.dec_data)
        return result

    for level, snr_db in enumerate(SNR_DB):
        for s2 in range(PATTERNS):
            index = level * PATTERNS + s2
            s1 = (5 * index) % 8
            if index == 0:
                offset = model.OFFSET_MIN
            elif index == len(SNR_DB) * PATTERNS - 1:
                offset = model.OFFSET_MAX
            else:
                offset = int(rng.integers(model.OFFSET_MIN, model.OFFSET_MAX + 1))
            add_case(cases.p1a_spectrum(rng, offset, s1=s1, s2=s2, snr_db=snr_db))

    assert not add_case(cases.noise_spectrum(rng)).ok

    FOLDER.mkdir(parents=True, exist_ok=True)
    cases.write_hex(FOLDER / "beats.hex", beats, 28)
    cases.write_hex(FOLDER / "results.hex", results, 10)
    return 0


if __name__ == "__main__":
    sys.exit(main())
