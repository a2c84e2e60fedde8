#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import equalizer  # noqa: E402
from bursts import POWER_PROFILE, SIGNAL_RMS, sequence_value  # noqa: E402
from equalizer import SYMBOLS, TRAINING_FIRST, TRAINING_LENGTH, equalize, hard_bits, pack_row  # noqa: E402

SEED = 20270115
HISTORY = 4
TAIL_FIRST = (0, 145)
TAIL_LENGTH = 3
DATA_FIRST = (3, 87)
DATA_LENGTH = 58
FULL_SCALE = 32767
ATTEMPTS = 400
SNR_DB = 6.0


# BURST
# Integer taps and integer noise in the derotated domain, so that a burst
# without noise leaves every residual at exactly 0.
def make_burst(rng, sequence, sigma, tap_scale=1.0, snr_db=None, shared_noise=False, clip=False, hidden=()):
    bits = rng.integers(0, 2, SYMBOLS + HISTORY)
    for first in TAIL_FIRST:
        bits[HISTORY + first:HISTORY + first + TAIL_LENGTH] = 0
    for i in range(TRAINING_LENGTH):
        bits[HISTORY + TRAINING_FIRST + i] = (sequence >> i) & 1
    symbols = 1 - 2 * bits

    # With snr_db the signal of every subchannel follows its own noise
    if snr_db is None:
        levels = np.full(4, SIGNAL_RMS * tap_scale)
    else:
        levels = np.sqrt(2.0) * np.array(sigma) * 10 ** (snr_db / 20)
    gains = np.sqrt(POWER_PROFILE / 2)[None, :] * levels[:, None]
    taps = np.round((rng.standard_normal((4, 5)) + 1j * rng.standard_normal((4, 5))) * gains)
    noise = (rng.standard_normal((4, SYMBOLS)) + 1j * rng.standard_normal((4, SYMBOLS))) * np.array(sigma)[:, None]
    if shared_noise:
        noise[1:] = noise[0]
    noise = np.round(noise)
    for scales in hidden:
        noise += np.outer(hidden_gains(rng, scales), hidden_sequence(rng, symbols))

    beats = []
    for k in range(SYMBOLS):
        row = []
        for s in range(4):
            value = noise[s][k]
            for l in range(5):
                value += taps[s][l] * symbols[HISTORY + k - l]
            value *= 1j ** (k % 4)
            i = int(value.real)
            q = int(value.imag)
            if clip:
                i = max(-FULL_SCALE, min(FULL_SCALE, i))
                q = max(-FULL_SCALE, min(FULL_SCALE, q))
            if abs(i) > FULL_SCALE or abs(q) > FULL_SCALE:
                return None, None
            row.append((i, q))
        beats.append(pack_row(row))

    sent = []
    for first in DATA_FIRST:
        sent.extend(int(b) for b in bits[HISTORY + first:HISTORY + first + DATA_LENGTH])
    return beats, sent


# HIDDEN INTERFERER
# A sequence on symbols 66 to 85 only, orthogonal to the training symbols at
# each of the estimator's five lags. The channel estimate stays exact and no
# data row sees it, so the residuals are exactly gain * sequence and a few
# such sequences set the rank and shape of the covariance.
def hidden_sequence(rng, symbols):
    first = equalizer.WINDOW_FIRST
    last = first + equalizer.WINDOW_LENGTH - 1
    training = symbols[HISTORY:]
    values = np.zeros(SYMBOLS, dtype=int)
    values[first:last] = rng.choice([-1, 1], last - first)
    for lag in range(5):
        values[last + lag] = -training[last] * sum(values[first + i + lag] * training[first + i] for i in range(last - first))
    return values


# Interferer m reaches subchannel m with gain 4, none before it, and a random
# gain after it with parts up to 4 * scales[s - m - 1]. A multiple of 4 keeps
# the residual's shift by 2 exact.
def hidden_gains(rng, scales):
    gains = np.zeros(4, dtype=complex)
    first = 4 - len(scales) - 1
    gains[first] = 4
    for offset, scale in enumerate(scales):
        gains[first + 1 + offset] = 4 * complex(*rng.integers(-scale, scale + 1, 2))
    return gains


# Only the training sequence is sent, on subchannel 0, through one tap and an
# echo at delay 5. The echo is orthogonal to the estimator's window, so the
# taps come out exact and the echo is seen only as noise. With every data
# symbol at 0, each branch of a step has the same metric.
def echo_burst(sequence, tap, echo):
    symbols = np.zeros(SYMBOLS + HISTORY, dtype=int)
    for i in range(TRAINING_LENGTH):
        symbols[HISTORY + TRAINING_FIRST + i] = 1 - 2 * ((sequence >> i) & 1)

    beats = []
    for k in range(SYMBOLS):
        value = complex(*tap) * symbols[HISTORY + k]
        if k >= 5:
            value += complex(*echo) * symbols[HISTORY + k - 5]
        value *= 1j ** (k % 4)
        beats.append(pack_row([(int(value.real), int(value.imag))] + [(0, 0)] * 3))
    return beats


# Every sample at -32768 and every training bit 1 make each product of the
# channel estimate +32768, so every tap sum is 2^19 and saturates. The
# derotation leaves -32768 in place, because its negation wraps.
def full_scale_burst():
    return [pack_row([(-32768, -32768)] * 4)] * SYMBOLS


# Soft bits of both halves change when the start state loses its lead
def start_decides(trace):
    anchored = equalize(trace["beats"], trace["sequence"])
    saved = equalizer.METRIC_START
    equalizer.METRIC_START = 0
    try:
        flat = equalize(trace["beats"], trace["sequence"])
    finally:
        equalizer.METRIC_START = saved
    return anchored[1:15] != flat[1:15] and anchored[15:] != flat[15:]


# Soft bits of the backward half change when state 15 starts level with the
# start state. The first compare of the backward trellis is the model's first
# call of acs, so the check lowers state 15 there.
def state_15_decides(trace):
    anchored = equalize(trace["beats"], trace["sequence"])
    saved = equalizer.acs
    calls = []

    def lowered(metric, bm):
        if not calls:
            metric = metric[:15] + [0]
        calls.append(1)
        return saved(metric, bm)

    equalizer.acs = lowered
    try:
        changed = equalize(trace["beats"], trace["sequence"])
    finally:
        equalizer.acs = saved
    return anchored[1:15] != changed[1:15]


# Differences y - expected of the forward trellis that leave 16 bits
def saturated_differences(trace):
    rows = trace["white_rows"]
    taps = trace["white_taps"]
    count = 0
    for k in range(equalizer.FORWARD_FIRST, equalizer.FORWARD_FIRST + equalizer.STEPS):
        for branch in range(32):
            bits = [branch & 1] + [(branch >> (i + 1)) & 1 for i in range(4)]
            for s in range(4):
                for part in range(2):
                    expected = sum((1 - 2 * bit) * taps[s][l][part] for l, bit in enumerate(bits))
                    if not -32768 <= rows[k][s][part] - expected <= 32767:
                        count += 1
    return count


# Soft bits with one function of the model replaced
def changes_soft_bits(trace, name, replacement):
    saved = getattr(equalizer, name)
    setattr(equalizer, name, replacement)
    try:
        changed = equalize(trace["beats"], trace["sequence"])
    finally:
        setattr(equalizer, name, saved)
    return changed[1:] != trace["words"][1:]


# Weight exponents before the reduction by twice the row shift
def raw_exponents(trace):
    return [value.bit_length() + 4 + trace["shift"] for value in trace["d"]]


# Weights whose exponent is clamped where it is at most limit[i] and takes
# floor there, against the design's limit 2 s and floor 0
def weights_clamped(limit, floor):
    original = equalizer.weights

    def replacement(d, shift, shifts):
        result = []
        for i, (mantissa, _) in enumerate(original(d, shift, shifts)):
            raw = d[i].bit_length() + 4 + shift
            result.append((mantissa, raw - 2 * shifts[i] if raw > limit(i, shifts) else floor))
        return result
    return replacement


def clamp_decides(trace):
    return changes_soft_bits(trace, "weights", weights_clamped(lambda i, shifts: 2 * shifts[i], 1))


def boundary_decides(trace):
    return changes_soft_bits(trace, "weights", weights_clamped(lambda i, shifts: 2 * shifts[i] + 1, 0))


# Entries (i, j) of M whose omission from row i's bound changes the soft bits
def bound_entries(trace):
    entries = set()
    for row in range(1, 4):
        for column in range(row):
            def replacement(m, row=row, column=column):
                shifts = [0]
                for i in range(1, 4):
                    gain = 1024 + sum(abs(m[i][j][0]) + abs(m[i][j][1]) for j in range(i) if (i, j) != (row, column))
                    shifts.append(max(0, (gain - 1).bit_length() - 10))
                return shifts
            if changes_soft_bits(trace, "row_shifts", replacement):
                entries.add((row, column))
    return entries


def bit_errors(trace):
    return sum(a != b for a, b in zip(hard_bits(trace["words"]), trace["sent"]))


def bit_lengths(trace):
    return [value.bit_length() for value in trace["d"]]


def largest_diagonal(trace):
    return max(trace["covariance"][s][s][0] for s in range(4)).bit_length()


def sigma_for(length):
    # The diagonal is about 2 sigma^2 down to 5 bits. Below that the floor in
    # the residual's shift sets it, and these values were found by trial.
    small = {1: 0.0, 2: 0.2, 3: 0.3, 4: 0.7}
    if length in small:
        return small[length]
    return np.sqrt(2.0 ** (length - 1.5))


def draw(rng, sequence, options, holds):
    for attempt in range(ATTEMPTS):
        if "echo" in options:
            beats, sent = echo_burst(sequence, **options), None
        elif options.get("full_scale"):
            beats, sent = full_scale_burst(), None
        else:
            beats, sent = make_burst(rng, sequence, **options)
        if beats is None:
            continue
        trace = {"beats": beats, "sequence": sequence, "sent": sent}
        words = equalize(beats, sequence, carrier=0, timeslot=0, trace=trace)
        trace["words"] = words
        if holds(trace, attempt):
            return beats, sent, words, trace
    return None


# CORNERS
# Each burst is drawn again until it has its property. The bit lengths of d
# from 1 to 22 are shared out over bursts that aim at four of the lengths
# still missing, taking a draw that reaches most of them.
def corners(rng):
    result = []

    def add(name, sequence, options, holds):
        found = draw(rng, sequence, options, holds)
        if found is None:
            sys.exit(f"{name}: no draw in {ATTEMPTS} has the property")
        result.append((name, sequence) + found)
        return found[3]

    add("noise alone at full scale, clipped, in which state 15 decides backward bits", sequence_value(3),
        dict(sigma=[20000] * 4, clip=True), lambda t, a: t["shift"] >= 8 and state_15_decides(t))
    add("weak burst, in which the start states decide bits", sequence_value(5),
        dict(sigma=[sigma_for(12)] * 4, snr_db=0.0), lambda t, a: start_decides(t))
    add("no noise, every d clamped to 1", sequence_value(0), dict(sigma=[0, 0, 0, 0]),
        lambda t, a: largest_diagonal(t) == 0 and t["d"] == [1, 1, 1, 1])
    add("one noise source on all four subchannels, d[1] to d[3] clamped", sequence_value(1),
        dict(sigma=[30] * 4, shared_noise=True), lambda t, a: t["d"][0] > 1 and t["d"][1:] == [1, 1, 1])

    missing = set(range(2, 23))
    while missing:
        targets = sorted(missing)[:4]
        targets += [targets[-1]] * (4 - len(targets))
        wanted = min(3, len(set(targets)))
        trace = add("bit lengths of d", sequence_value(2 + len(result) % 6),
                    dict(sigma=[sigma_for(n) for n in targets], snr_db=SNR_DB),
                    lambda t, a: len(set(bit_lengths(t)) & missing) >= (wanted if a < ATTEMPTS // 2 else 1))
        missing -= set(bit_lengths(trace))

    add("training sequence alone with an echo, every compare a tie", sequence_value(6),
        dict(tap=(40, 100), echo=(4, 5)),
        lambda t, a: t["taps"][0] == [(40, 100)] + [(0, 0)] * 4 and t["d"][1:] == [1, 1, 1])
    add("signal near full scale with little noise", sequence_value(4),
        dict(sigma=[4, 4, 4, 4], tap_scale=4.5), lambda t, a: saturated_differences(t) > 0)
    add("every sample -32768 and every training bit 1, taps saturated", (1 << TRAINING_LENGTH) - 1,
        dict(full_scale=True), lambda t, a: all(tap == (32767, 32767) for taps in t["taps"] for tap in taps))

    # Exponent clamp, reached without loading and with d at the floor
    def clamped(t, a):
        raw = raw_exponents(t)
        return (largest_diagonal(t) <= 12 and t["d"][1:] == [1, 1, 1]
                and any(raw[i] < 2 * t["row_shifts"][i] for i in range(1, 4))
                and any(raw[i] == 2 * t["row_shifts"][i] + 1 for i in range(1, 4))
                and bit_errors(t) == 0 and clamp_decides(t) and boundary_decides(t))

    add("no noise, one hidden interferer, weight exponents at the clamp and at 2 s + 1", sequence_value(7),
        dict(sigma=[0, 0, 0, 0], hidden=[[1, 2, 4]]), clamped)

    # Large row shifts, and every entry of M in its row's bound
    hidden = [[3, 8, 10], [8, 10], [10]]
    add("no noise, three hidden interferers, row shift 8", sequence_value(0),
        dict(sigma=[0, 0, 0, 0], hidden=hidden),
        lambda t, a: t["row_shifts"][3] == 8 and bit_errors(t) == 0)
    missing = {(i, j) for i in range(1, 4) for j in range(i)}
    while missing:
        wanted = min(3, len(missing))
        trace = add("no noise, three hidden interferers, row shift 6 or more", sequence_value(1 + len(result) % 7),
                    dict(sigma=[0, 0, 0, 0], hidden=hidden),
                    lambda t, a: (max(t["row_shifts"]) >= 6 and bit_errors(t) == 0
                                  and len(bound_entries(t) & missing) >= (wanted if a < ATTEMPTS // 2 else 1)))
        missing -= bound_entries(trace)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "corners"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(SEED)
    samples = []
    training = []
    expected = []
    for index, (name, sequence, beats, sent, words, trace) in enumerate(corners(rng)):
        errors = "no data" if sent is None else f"{sum(a != b for a, b in zip(hard_bits(words), sent))} bit errors"
        print(f"{index:2d} {name}: d {trace['d']} ({', '.join(str(n) for n in bit_lengths(trace))} bits), "
              f"shift {trace['shift']}, row shifts {trace['row_shifts'][1:]}, "
              f"exponents {[exponent for _, exponent in trace['weights']]}, {errors}")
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


if __name__ == "__main__":
    main()
