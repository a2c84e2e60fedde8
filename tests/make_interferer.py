#!/usr/bin/env python3
"""Writes eight bursts under one strong interferer to tests/cases/interferer/."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from bursts import HISTORY, burst_bits, data_bits, sequence_value  # noqa: E402
from equalizer import SUBCHANNELS, SYMBOLS, TAPS, equalize, hard_bits, pack_row  # noqa: E402

BURSTS = 8
SEED = 20261228
TAP_SCALE = 3000.0     # standard deviation of tap 0, in LSB
SNR_DB = 45.0
FULL_SCALE = 32767


def complex_gaussian(rng, deviation, shape):
    return deviation * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)


def make_burst(rng, sequence):
    """Returns the 156 beats and the 116 data bits sent."""
    bits = burst_bits(rng, sequence)
    symbols = 1 - 2 * bits
    deviations = TAP_SCALE * np.exp(-np.arange(TAPS) / 2)

    # Wanted signal, derotated domain
    received = np.zeros((SUBCHANNELS, SYMBOLS), dtype=complex)
    for s in range(SUBCHANNELS):
        taps = complex_gaussian(rng, deviations, TAPS)
        received[s] = np.convolve(symbols, taps)[HISTORY:HISTORY + SYMBOLS]

    # Interferer at 0 dB SIR, one tap a subchannel
    interferer = rng.choice([-1.0, 1.0], SYMBOLS)
    gains = complex_gaussian(rng, TAP_SCALE, SUBCHANNELS)
    received += gains[:, None] * interferer[None, :]

    # Noise against the wanted signal's power
    signal_power = np.sum(deviations ** 2)
    noise_deviation = np.sqrt(signal_power / 10 ** (SNR_DB / 10))
    received += complex_gaussian(rng, noise_deviation, received.shape)

    received *= (1j ** (np.arange(SYMBOLS) % 4))[None, :]
    peak = np.max(np.abs(np.concatenate([received.real, received.imag])))
    assert peak < FULL_SCALE / 2, f"sample at {peak:.0f}, too near full scale"

    beats = []
    for n in range(SYMBOLS):
        row = [(int(np.round(received[s, n].real)), int(np.round(received[s, n].imag))) for s in range(SUBCHANNELS)]
        beats.append(pack_row(row))
    return beats, data_bits(bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/interferer")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(SEED)
    samples = []
    training = []
    sent_bits = []
    errors = 0
    for index in range(BURSTS):
        sequence = sequence_value(index)
        beats, sent = make_burst(rng, sequence)
        decided = hard_bits(equalize(beats, sequence, carrier=index, timeslot=0))
        errors += sum(a != b for a, b in zip(decided, sent))
        for beat in beats:
            samples.append(beat & ((1 << 64) - 1))
            samples.append(beat >> 64)
        training.append(sequence)
        sent_bits.append(sent)

    # Sent bits as 29 words a burst, soft-bit order, bit 7 of each byte
    words = []
    for sent in sent_bits:
        for w in range(len(sent) // 4):
            words.append(sum(sent[4 * w + i] << (8 * i + 7) for i in range(4)))

    header = "// written by tests/make_interferer.py\n"
    with open(os.path.join(args.out, "samples.hex"), "w") as f:
        f.write(header)
        f.writelines(f"{v:016x}\n" for v in samples)
    with open(os.path.join(args.out, "training.hex"), "w") as f:
        f.write(header)
        f.writelines(f"{v:07x}\n" for v in training)
    with open(os.path.join(args.out, "sent.hex"), "w") as f:
        f.write(header)
        f.writelines(f"{v:08x}\n" for v in words)
    print(f"{BURSTS} bursts, reference model {errors} bit errors in {BURSTS * 116} data bits")


if __name__ == "__main__":
    main()
