#!/usr/bin/env python3
"""Writes the testbench's burst library to tests/cases/bursts/."""

import argparse
import os

import numpy as np

from bursts import make_burst, sequence_value
from equalizer import SYMBOLS, equalize, hard_bits

BURSTS = 48
CARRIERS = 16
SEED = 20261224


def conditions(index):
    """SNR and SIR in dB; every third burst has no interferer."""
    snr = 2.0 + (index % 5) * 2.0
    sir = None if index % 3 == 2 else -2.0 + (index % 4) * 2.0
    return snr, sir


def sequence_index(index):
    if index < 32:
        return index % 8
    return (index - 32 + 3) % 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/bursts")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(SEED)
    samples = []
    training = []
    expected = []
    errors = 0
    for index in range(BURSTS):
        sequence = sequence_value(sequence_index(index))
        snr, sir = conditions(index)
        beats, sent = make_burst(rng, sequence, snr, sir)
        words = equalize(beats, sequence, carrier=index % CARRIERS, timeslot=0)
        errors += sum(a != b for a, b in zip(hard_bits(words), sent))
        for beat in beats:
            samples.append(beat & ((1 << 64) - 1))
            samples.append(beat >> 64)
        training.append(sequence)
        expected.extend(words)

    with open(os.path.join(args.out, "samples.hex"), "w") as f:
        f.writelines(f"{v:016x}\n" for v in samples)
    with open(os.path.join(args.out, "training.hex"), "w") as f:
        f.writelines(f"{v:07x}\n" for v in training)
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        f.writelines(f"{v:08x}\n" for v in expected)
    assert len(samples) == BURSTS * SYMBOLS * 2
    print(f"{BURSTS} bursts, {errors} bit errors in {BURSTS * 116} data bits")


if __name__ == "__main__":
    main()
