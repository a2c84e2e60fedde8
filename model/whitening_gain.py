#!/usr/bin/env python3
"""Bit error rate with and without interference-rejection combining."""

import argparse
from multiprocessing import Pool

import numpy as np

from bursts import make_burst, sequence_value
from equalizer import equalize, hard_bits

SEED = 7
SIRS = (-6.0, -3.0, 0.0, 3.0, None)
PROCESSES = 3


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


# Every SNR starts from the same seed, so a point does not depend on the others run with it
def sweep(arguments):
    snr, bursts = arguments
    rng = np.random.default_rng(SEED)
    return [error_rate(rng, snr, sir, bursts) for sir in SIRS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=40)
    parser.add_argument("--snr", type=float, nargs="+", default=[12.0])
    args = parser.parse_args()
    with Pool(min(PROCESSES, len(args.snr))) as pool:
        results = pool.map(sweep, [(snr, args.bursts) for snr in args.snr])
    print(f"{'SNR dB':>8} {'SIR dB':>8} {'BER combining':>14} {'BER diagonal':>13}")
    for snr, rates in zip(args.snr, results):
        for sir, (with_irc, without) in zip(SIRS, rates):
            label = "none" if sir is None else f"{sir:.0f}"
            print(f"{snr:8.0f} {label:>8} {with_irc:14.4f} {without:13.4f}")


if __name__ == "__main__":
    main()
