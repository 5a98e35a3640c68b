import math

import numpy as np

from model.detector import BURST_LENGTH, FLAG, crc16

SYMBOL_RATE = 9600.0
BT = 0.4
DATA_BITS = 168
FRAME_START = 40


# FRAME AND CHANNEL BITS
def fcs_bits(data):
    fcs = crc16(data) ^ 0xFFFF
    return [(fcs >> n) & 1 for n in range(16)]


def stuff(bits):
    out = []
    ones = 0
    stuffed = []
    for bit in bits:
        out.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 5:
            stuffed.append(len(out))
            out.append(0)
            ones = 0
    return out, stuffed


class Burst:
    """Data bits, channel bits and levels of one AIS burst."""

    def __init__(self, data, buffer_bits, first_level):
        self.data = list(data)
        payload, stuffed = stuff(self.data + fcs_bits(self.data))
        self.stuffed = [FRAME_START + n for n in stuffed]
        self.end_flag = FRAME_START + len(payload)
        bits = [k & 1 for k in range(32)] + list(FLAG) + payload + list(FLAG)
        if len(bits) > BURST_LENGTH:
            raise ValueError("frame does not fit in the burst")
        bits += list(buffer_bits[:BURST_LENGTH - len(bits)])
        self.bits = bits

        # NRZI, data 0 changes the level
        level = first_level
        levels = []
        for bit in bits:
            if bit == 0:
                level ^= 1
            levels.append(level)
        self.levels = levels
        self.previous_level = first_level


def random_burst(rng):
    while True:
        data = [int(x) for x in rng.integers(0, 2, DATA_BITS)]
        buffer_bits = [int(x) for x in rng.integers(0, 2, BURST_LENGTH)]
        try:
            burst = Burst(data, buffer_bits, int(rng.integers(0, 2)))
        except ValueError:
            continue
        if burst.end_flag + 6 < BURST_LENGTH - 1:
            return burst


# GMSK MODULATOR
def phase_pulse(t, bt=BT):
    """Fraction of one symbol's quarter turn reached at t (symbol periods, rectangle on 0..1)."""
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * bt)

    def antiderivative(x):
        z = x / sigma
        return x * 0.5 * (1 + math.erf(z / math.sqrt(2))) + sigma * math.exp(-0.5 * z * z) / math.sqrt(2 * math.pi)

    return antiderivative(t) - antiderivative(t - 1.0)


def step_weights(offset, span=3):
    """Weight of level a_(k-m) in the phase step from sample k-1 to sample k, m = -span..span."""
    return {m: phase_pulse(m + offset) - phase_pulse(m - 1 + offset) for m in range(-span, span + 1)}


def model_fit(offset, trials=20000, seed=1):
    rng = np.random.default_rng(seed)
    weights = step_weights(offset)
    model = {0: 0.125, 1: 0.75, 2: 0.125}
    levels = rng.choice([-1.0, 1.0], size=(trials, len(weights)))
    error = np.zeros(trials)
    for n, m in enumerate(sorted(weights)):
        error += (weights[m] - model.get(m, 0.0)) * levels[:, n]
    error *= 256.0
    return float(np.sqrt(np.mean(error**2))), float(np.max(np.abs(error)))


def best_offset():
    grid = [n / 100 for n in range(-50, 51)]
    return min(grid, key=lambda offset: model_fit(offset, trials=4000)[0])


SAMPLE_OFFSET = 0.0


def lead_levels(previous_level, count):
    """Levels before symbol 0, continuing the alternating data of the ramp-up."""
    levels = [previous_level]
    for k in range(-1, -count, -1):
        levels.append(levels[-1] if k & 1 else levels[-1] ^ 1)
    return levels[::-1]


def modulate(levels, previous_level, offset=SAMPLE_OFFSET, lead=6, tail=6):
    """Phase in turns at the sampling instants k + offset for k = 0..len-1."""
    all_levels = lead_levels(previous_level, lead) + list(levels) + [levels[-1]] * tail
    symbols = np.array([2 * level - 1 for level in all_levels], dtype=float)
    window = range(-4, 5)
    pulse = {m: phase_pulse(m + offset) for m in window}
    phase = np.zeros(len(levels))
    complete = np.cumsum(symbols)
    for k in range(len(levels)):
        n = k + lead
        total = complete[n - 5] if n >= 5 else 0.0
        for m in window:
            total += symbols[n - m] * pulse[m]
        phase[k] = 0.25 * total
    return phase


# CHANNEL
def channel(levels, previous_level, rng, snr_db, offset_hz, amplitude=100.0, carrier=None):
    phase = modulate(levels, previous_level)
    if carrier is None:
        carrier = float(rng.uniform(0.0, 1.0))
    k = np.arange(len(levels))
    turns = carrier + phase + offset_hz / SYMBOL_RATE * k
    signal = amplitude * np.exp(2j * np.pi * turns)
    sigma = amplitude * 10 ** (-snr_db / 20) / math.sqrt(2)
    noise = sigma * (rng.standard_normal(len(levels)) + 1j * rng.standard_normal(len(levels)))
    return signal + noise, turns


def quantize(received):
    i = np.clip(np.floor(received.real + 0.5), -128, 127).astype(int)
    q = np.clip(np.floor(received.imag + 0.5), -128, 127).astype(int)
    return [int(x) for x in i], [int(x) for x in q]


def pack_samples(i_samples, q_samples):
    return [((i & 0xFF) << 8) | (q & 0xFF) for i, q in zip(i_samples, q_samples)]
