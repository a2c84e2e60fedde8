"""Test bursts: GMSK-like uplink bursts on two antennas with colored interference."""

import numpy as np

from equalizer import SYMBOLS, TRAINING_FIRST, TRAINING_LENGTH, pack_row

# Training sequences for normal bursts, TSC 0 to 7, first transmitted bit first
# (3GPP TS 45.002, Multiplexing and multiple access on the radio path, section 5.2.3).
TRAINING_SEQUENCES = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]

TAIL_FIRST = (0, 145)
TAIL_LENGTH = 3
DATA_FIRST = (3, 87)
DATA_LENGTH = 58
POWER_PROFILE = np.array([1.0, 0.6, 0.35, 0.15, 0.05])
SIGNAL_RMS = 2000.0
HISTORY = 4


def sequence_value(index):
    text = TRAINING_SEQUENCES[index]
    return sum(int(bit) << i for i, bit in enumerate(text))


def burst_bits(rng, sequence):
    bits = rng.integers(0, 2, SYMBOLS + HISTORY)
    for first in TAIL_FIRST:
        bits[HISTORY + first:HISTORY + first + TAIL_LENGTH] = 0
    for i in range(TRAINING_LENGTH):
        bits[HISTORY + TRAINING_FIRST + i] = (sequence >> i) & 1
    return bits


def data_bits(bits):
    result = []
    for first in DATA_FIRST:
        result.extend(int(b) for b in bits[HISTORY + first:HISTORY + first + DATA_LENGTH])
    return result


def colored_process(rng, length, pole):
    """First-order complex process, standing for leakage of an adjacent LTE resource block."""
    drive = (rng.standard_normal(length) + 1j * rng.standard_normal(length)) / np.sqrt(2)
    out = np.zeros(length, dtype=complex)
    state = 0j
    for n in range(length):
        state = pole * state + drive[n]
        out[n] = state
    return out / np.sqrt(np.mean(np.abs(out) ** 2))


def make_burst(rng, sequence, snr_db, sir_db):
    """Returns the 156 beats (128-bit ints) and the transmitted data bits."""
    bits = burst_bits(rng, sequence)
    count = SYMBOLS + HISTORY
    k = np.arange(count) - HISTORY
    transmitted = (1 - 2 * bits) * (1j ** (k % 4))

    # channel per antenna and sample phase, one rotation-free linear model
    received = np.zeros((2, 2, SYMBOLS), dtype=complex)
    for antenna in range(2):
        for phase in range(2):
            taps = (rng.standard_normal(5) + 1j * rng.standard_normal(5)) * np.sqrt(POWER_PROFILE / 2)
            full = np.convolve(transmitted, taps)[:count]
            received[antenna, phase] = full[HISTORY:]

    # interference: one colored source seen by both antennas with different gains
    if sir_db is not None:
        theta = rng.uniform(-np.pi, np.pi)
        source = colored_process(rng, 2 * SYMBOLS, 0.85 * np.exp(1j * theta))
        gains = (rng.standard_normal(2) + 1j * rng.standard_normal(2)) / np.sqrt(2)
        scale = 10 ** (-sir_db / 20)
        for antenna in range(2):
            for phase in range(2):
                received[antenna, phase] += scale * gains[antenna] * source[phase::2]

    noise_scale = 10 ** (-snr_db / 20) / np.sqrt(2)
    received += noise_scale * (rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape))

    beats = []
    for n in range(SYMBOLS):
        row = []
        for phase in range(2):
            for antenna in range(2):
                value = received[antenna, phase, n] * SIGNAL_RMS
                i = int(np.clip(np.round(value.real), -32768, 32767))
                q = int(np.clip(np.round(value.imag), -32768, 32767))
                row.append((i, q))
        beats.append(pack_row(row))
    return beats, data_bits(bits)
