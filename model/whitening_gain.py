#!/usr/bin/env python3
"""Bit error rate with and without interference-rejection combining."""

import argparse

import numpy as np

from bursts import make_burst, sequence_value
from equalizer import equalize, hard_bits

SEED = 7


def error_rate(rng, snr, sir, bursts):
    counts = {True: 0, False: 0}
    for index in range(bursts):
        sequence = sequence_value(index % 8)
        beats, sent = make_burst(rng, sequence, snr, sir)
        for combining in (True, False):
            words = equalize(beats, sequence, combining=combining)
            counts[combining] += sum(a != b for a, b in zip(hard_bits(words), sent))
    total = bursts * 116
    return counts[True] / total, counts[False] / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=40)
    parser.add_argument("--snr", type=float, default=12.0)
    args = parser.parse_args()
    rng = np.random.default_rng(SEED)
    print(f"{'SIR dB':>8} {'BER combining':>14} {'BER diagonal':>13}")
    for sir in (-6.0, -3.0, 0.0, 3.0, None):
        with_irc, without = error_rate(rng, args.snr, sir, args.bursts)
        label = "none" if sir is None else f"{sir:.0f}"
        print(f"{label:>8} {with_irc:14.4f} {without:13.4f}")


if __name__ == "__main__":
    main()
