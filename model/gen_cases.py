import argparse
import copy
import sys
import tempfile
import time
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

from model import gmsk
from model.casefiles import GENERATED, write_hex
from model.detector import BURST_LENGTH, FLAG, Config, count_frames, decode_burst, state_bits

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
DELIVERED_STATES = 2         # NUM_STATES of the delivered block

DEFAULT = Config()
ONE_SLOT = Config(ctrl=0x00000011)

# Sets of different KALMAN and NOISE values for the reset and configuration runs.
PROGRAMMED = [
    Config(ctrl=0x000000F1, kalman_q=0x00000220, kalman_p=0x00804000, noise=0x00000004),
    Config(ctrl=0x000000F1, kalman_q=0x00000108, kalman_p=0x02001000, noise=0x00000010),
    Config(ctrl=0x000000F1, kalman_q=0x00000330, kalman_p=0x00400800, noise=0x00000002),
    Config(ctrl=0x000000F1, kalman_q=0x0000010C, kalman_p=0x01006000, noise=0x00000020),
]

# The first prediction of this set saturates, so the gain unit takes its clamped branch at symbol 0.
# With r_scale at 255 its R lies far above the noise terms that the other sets leave in the slots.
CLAMPED = Config(ctrl=0x000000F1, kalman_q=0x00000214, kalman_p=0x4000FFFF, noise=0x000000FF)

# In config_mid the second set keeps every burst in slot 0, so that the next burst waits in the slot's other half.
SLOT_ZERO = replace(PROGRAMMED[0], ctrl=0x00000011)

# The reset_capture sets differ only in KALMAN_P, which one transfer carries.
HELD = Config(ctrl=0x000000F1, kalman_q=0x00000220, kalman_p=0x00804000, noise=0x00000004)
SENT = replace(HELD, kalman_p=0x02001000)
SWEEP_STEPS = 16

# config_mid ends with seven trials on sets that differ only in CTRL. In each a burst P is loaded under a set
# with CTRL.run = 1 and a write of CTRL = 0xF0 (CTRL.run = 0) is captured by the core at clk edge C. The next burst X takes its sample 0
# at C + offset, back to back behind P's sample 255 or behind one sample between bursts. A sample 0 accepted at
# C or later is decided by the captured set, so X is accepted and discarded whole; one accepted before C is
# taken under the old set.
RACE_RUN = Config(ctrl=0x000000F1)
RACE_SLOTS_0_3 = Config(ctrl=0x00000091)
RACE_STOP = Config(ctrl=0x000000F0)
RACE_TRIALS = (   # (set of P, offset of X's sample 0 from C, one sample between bursts at C + offset - 1)
    (0, -1, False),
    (0, 0, False),
    (0, 1, False),
    (0, 1, True),
    (1, 1, False),
    (1, 0, False),
    (1, -1, False),
)


@dataclass
class Burst:
    samples: list
    config_index: int
    source: gmsk.Burst
    kind: str = ""
    recoverable: bool = True
    discarded: bool = False          # accepted and discarded whole: no output, not counted in BURSTS


@dataclass
class Run:
    name: str
    configs: list
    bursts: list = field(default_factory=list)
    other_tracks: bool = False       # also write every burst's tracks under the other of two sets


# BURST SOURCES
def received(rng, snr_db, offset_hz, amplitude=100.0, burst=None):
    if burst is None:
        burst = gmsk.random_burst(rng)
    signal, _ = gmsk.channel(burst.levels, burst.previous_level, rng, snr_db, offset_hz, amplitude)
    return burst, signal


def to_words(signal):
    i_samples, q_samples = gmsk.quantize(signal)
    return gmsk.pack_samples(i_samples, q_samples)


def mixed_bursts(rng, count, snr=(12.0, 25.0), offset=3000.0, amplitude=(70.0, 100.0), config_index=0,
                 long_frames=()):
    bursts = []
    for n in range(count):
        source = long_burst(rng) if n in long_frames else None
        burst, signal = received(rng, float(rng.uniform(*snr)), float(rng.uniform(-offset, offset)),
                                 float(rng.uniform(*amplitude)), source)
        kind = f"end flag {burst.end_flag}" if n in long_frames else ""
        bursts.append(Burst(to_words(signal), config_index, burst, kind))
    return bursts


# LONG FRAMES
# Data bits are 1 with this probability, so that stuffing pushes the end flag to LONG_END_FLAG.
LONG_ONES = 0.85
LONG_END_FLAG = range(240, 249)


def long_burst(rng):
    while True:
        data = [int(x) for x in rng.random(gmsk.DATA_BITS) < LONG_ONES]
        buffer_bits = [int(x) for x in rng.integers(0, 2, BURST_LENGTH)]
        try:
            burst = gmsk.Burst(data, buffer_bits, int(rng.integers(0, 2)))
        except ValueError:
            continue
        if burst.end_flag in LONG_END_FLAG:
            return burst


# FLIPS
# At two states samples p + 1 onwards are turned by these phase units to the side of the wrong
# waveform. A blend as at four states makes the detector drop the right path already at p + 1, so
# the pair's reliability shows one symbol early, at p + 1, which the late pairs use.
PAIR_TURNS = ((410.0, 450.0), (200.0, 240.0))
SHARED_TURNS = ((360.0, 440.0), (250.0, 290.0), (-280.0, -240.0))
PAIR_DRAWS = 100


def frame_start(burst):
    return next(k for k in range(8, BURST_LENGTH) if tuple(burst.bits[k - 7:k + 1]) == FLAG) + 1


def early_flag(levels, first, last):
    bits = [0] + [1 if levels[k] == levels[k - 1] else 0 for k in range(1, BURST_LENGTH)]
    return any(tuple(bits[k - 7:k + 1]) == FLAG for k in range(first, last))


def pair_position(rng, burst, place):
    if place == "flag":
        return burst.end_flag + int(rng.integers(0, 6))
    return burst.stuffed[int(rng.integers(len(burst.stuffed)))] + int(rng.integers(-1, 2))


def turn_samples(rng, signal, truth, away, p, turns):
    for k, (low, high) in enumerate(turns, start=p + 1):
        side = 1 if (away[k] - truth[k]) % 1.0 < 0.5 else -1
        signal[k] *= np.exp(2j * np.pi * side * float(rng.uniform(low, high)) / 1024)


def wrong_levels(levels, truth):
    return [k for k in range(BURST_LENGTH) if levels[k] != truth[k]]


def pair_levels(rng, places, order, shared, false_flag, early_level):
    while True:
        burst = stuffed_burst(rng)
        if early_level is not None:
            burst = early_start(rng, burst, early_level)
        positions = sorted(pair_position(rng, burst, place) for place in places)
        if any(later - earlier < 6 for earlier, later in zip(positions, positions[1:])):
            continue
        wrong = list(burst.levels)
        for p in positions:
            wrong[p] ^= 1
            wrong[p + 2 if shared else p + 1] ^= 1

        # The live decoder stops at a flag, and a pair's reliability shows at p + L + 1.
        if early_flag(wrong, frame_start(burst), positions[-1] + order + 1) == false_flag:
            return burst, positions, wrong


def pair_errors(rng, places, num_states, shared=False, decoys=0, false_flag=False, early_level=None, late=False,
                decoys_after=False, word_end=False, index=None):
    """Make the detector decide the level pair p and p + 1 wrong at each place.

    A shared pair inverts levels p and p + 2 instead, two pairs with level p + 1 in common. A late
    pair shows its reliability at p + 1 at two states, and as any other pair at four and eight.
    Faded decoys lie between the frame's flags, after the pairs if asked. With word_end the last
    weak symbol (pair or decoy) is the last symbol of a word of four, and with index the frame must
    be fixed by that retry.
    """
    order = state_bits(num_states)
    blend = num_states > 2 or late
    shown = order - 1 if late and num_states == 2 else order
    for _ in range(PAIR_DRAWS):
        burst, positions, wrong = pair_levels(rng, places, order, shared, false_flag, early_level)
        if word_end and not decoys_after and (positions[-1] + shown + 1) % 4 != 3:
            continue
        carrier = float(rng.uniform())
        offset = float(rng.uniform(-2000, 2000))
        if blend:
            weight = float(rng.uniform(0.52, 0.58) if shared else rng.uniform(0.58, 0.68))
        signal, truth = gmsk.channel(burst.levels, burst.previous_level, rng, 25.0, offset, carrier=carrier)
        target, away = gmsk.channel(wrong, burst.previous_level, rng, 200.0, offset, carrier=carrier)
        span = 4 if shared else 3
        for p in positions:
            if blend:
                signal[p:p + span] = (1 - weight) * signal[p:p + span] + weight * target[p:p + span]
            else:
                turn_samples(rng, signal, truth, away, p, SHARED_TURNS if shared else PAIR_TURNS)

        kind = f"{'shared pairs' if shared else 'late pairs' if late else 'pairs'} {' '.join(places)} {positions}"
        faded = []
        first = positions[-1] + 9 if decoys_after else frame_start(burst) + 8
        if first + 10 * decoys >= burst.end_flag - 8:
            continue
        while len(faded) < decoys:
            position = int(rng.integers(first, burst.end_flag - 8))
            if word_end and decoys_after and len(faded) == decoys - 1:
                position |= 3
            if all(abs(position - p) > 8 for p in positions + faded) and position < burst.end_flag - 8:
                faded.append(position)
                signal[position] *= 0.1
                kind += f" faded {position}"
        if false_flag:
            kind += " false flag"
        if early_level is not None:
            kind += f" start {frame_start(burst) - 1}"

        # Draw again unless the detector makes exactly these errors and shows each pair where expected
        words = to_words(signal)
        result = decode_burst(*split_words(words), DEFAULT, 0, 0, num_states)
        decoded = result.decoded
        if wrong_levels([symbol[0] for symbol in decoded], burst.levels) == wrong_levels(wrong, burst.levels) \
                and all(shown_at(decoded, p, shown, shared) for p in positions) \
                and (index is None or result.frame.mask_index == index):
            return Burst(words, 0, burst, kind, recoverable(places, num_states, shared, decoys, false_flag, late))
    raise RuntimeError(f"no burst with {'shared ' if shared else ''}pairs at {' '.join(places)} "
                       f"in {PAIR_DRAWS} draws at {num_states} states")


def recoverable(places, num_states, shared, decoys, false_flag, late):
    """Whether the retry masks of the state count reach every pair of the burst.

    At two states they take one pair on its early or late side, or two late pairs that are the
    two least reliable positions. Four and eight states take any three early pairs.
    """
    if false_flag:
        return False
    if num_states > 2:
        return len(places) <= 3
    return not shared and (len(places) == 1 or (late and len(places) == 2 and decoys == 0))


def shown_at(decoded, p, order, shared):
    """The pair is weakest at p + order + 1 (and p + order + 2 if shared), with stronger symbols around."""
    flagged = range(p + order + 1, p + order + (3 if shared else 2))
    highest = max(decoded[m][1] for m in flagged)
    nearby = [k for k in range(p - 1, flagged[-1] + 4) if k not in flagged]
    return highest < 31 and all(decoded[k][1] > highest for k in nearby)


def stuffed_burst(rng):
    while True:
        burst = gmsk.random_burst(rng)
        if burst.stuffed:
            return burst


# EARLY START FLAG
# Bits of symbols 8 to 23 of an early burst, whose start flag takes symbols 24 to 31. After the
# plain training sequence the flag's six equal levels pull the coarse frequency estimate so far off
# that no frame survives. Five 1s at the other level ahead of the flag bring it back within reach.
EARLY_TRAINING = [0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 1, 1, 1, 0, 0]
EARLY_SHIFT = 8


def early_start(rng, burst, level):
    """The same frame eight symbols earlier, with level 31 (the start flag's last) at the given value."""
    early = copy.copy(burst)
    buffer_bits = [int(x) for x in rng.integers(0, 2, EARLY_SHIFT)]
    early.bits = burst.bits[:8] + EARLY_TRAINING + burst.bits[32:] + buffer_bits
    early.stuffed = [k - EARLY_SHIFT for k in burst.stuffed]
    early.end_flag = burst.end_flag - EARLY_SHIFT

    levels = []
    current = burst.previous_level
    for bit in early.bits:
        current ^= 1 - bit
        levels.append(current)
    inverted = levels[31] != level
    early.levels = [x ^ inverted for x in levels]
    early.previous_level = burst.previous_level ^ inverted
    return early


# Bursts 6, 7, 10 and 18 start their frames at symbol 31, so the frame unit reads bank word 7 (levels
# 28 to 31), which no burst of the usual layout reaches. Under the four-slot set bursts 6, 10 and 18
# take slot 2, burst 6 in bank 1 and bursts 10 and 18 in bank 0. Level 31 of burst 6 differs from that
# of the other two, so that a simulation whose first reset misses the gated bank flop of the live
# search, and so swaps the banks, still finds a wrong level. At two states burst 10 has no frame
# (two early pairs) and burst 18 covers bank 0.
#
# Bursts 16 to 19 carry late pairs, which at two states only the late masks fix, on retry indices 1,
# 7, 3 and 5 in turn. Burst 20 reaches the early pair of entry 2.
#
# Bursts 21 to 26 are fixed through entry 1 or 2 (retry indices 6, 3, 6, 4, 3 and 5), and their last
# weak symbol to enter the kept list is the last of its word of four. In the entry 1 bursts that is
# a decoy after the pair, which moves the pair down from entry 0, and in the entry 2 bursts it is the
# pair at the end flag. Slot 2 takes bursts 22 and 26.
def flips_bursts(rng, num_states):
    bursts = [pair_errors(rng, [place], num_states) for place in ("stuffed", "flag") * 3]
    bursts.append(pair_errors(rng, ["stuffed"], num_states, decoys=1, early_level=0))
    bursts.append(pair_errors(rng, ["flag"], num_states, decoys=1, early_level=1))
    bursts += [pair_errors(rng, ["stuffed", "flag"], num_states) for _ in range(2)]
    bursts.append(pair_errors(rng, ["stuffed", "flag"], num_states, decoys=1, early_level=1))
    bursts += [pair_errors(rng, [place], num_states, shared=True) for place in ("stuffed", "flag")]
    bursts.append(pair_errors(rng, ["stuffed", "stuffed", "flag"], num_states))
    bursts.append(pair_errors(rng, ["stuffed"], num_states, false_flag=True))
    bursts.append(pair_errors(rng, ["stuffed", "stuffed", "stuffed", "flag"], num_states))

    bursts.append(pair_errors(rng, ["stuffed"], num_states, late=True))
    bursts.append(pair_errors(rng, ["stuffed", "flag"], num_states, late=True))
    bursts.append(pair_errors(rng, ["flag"], num_states, decoys=1, early_level=1, late=True))
    bursts.append(pair_errors(rng, ["stuffed"], num_states, decoys=2, late=True))
    bursts.append(pair_errors(rng, ["flag"], num_states, decoys=2))

    # Entries 1 and 2 with the kept list reordered in the last word
    moved = dict(decoys=1, decoys_after=True, word_end=True)
    last = dict(decoys=2, word_end=True)
    if num_states == 2:
        bursts.append(pair_errors(rng, ["flag"], num_states, index=6, **last))
        bursts.append(pair_errors(rng, ["stuffed"], num_states, late=True, index=3, **moved))
        bursts.append(pair_errors(rng, ["flag"], num_states, index=6, **last))
        bursts.append(pair_errors(rng, ["stuffed"], num_states, index=4, **moved))
        bursts.append(pair_errors(rng, ["stuffed"], num_states, late=True, index=3, **moved))
        bursts.append(pair_errors(rng, ["flag"], num_states, late=True, index=5, **last))
    return bursts


# RESET CAPTURE
def probe_burst(rng, configs):
    """A burst whose frame is the same under both sets and whose first track packet is not."""
    while True:
        burst = mixed_bursts(rng, 1, snr=(15.0, 25.0))[0]
        results = [decode_burst(*split_words(burst.samples), config, 0, 0, DELIVERED_STATES) for config in configs]
        if results[0].frame.mask_index == 0 and results[0].frame.words == results[1].frame.words \
                and results[0].packets[0] != results[1].packets[0]:
            return burst


# RUNS
# The workload's bursts take the four slots in turn and each slot alternates its level banks, so a
# block of eight bursts reaches every slot and bank once. Every other block carries long frames.
WORKLOAD_LONG = [n for n in range(48) if (n // 8) % 2 == 1]


def build_runs(num_states):
    runs = []

    rng = np.random.default_rng(101)
    run = Run("workload", [DEFAULT])
    run.bursts = mixed_bursts(rng, 48, long_frames=WORKLOAD_LONG)
    runs.append(run)

    rng = np.random.default_rng(102)
    run = Run("one_slot", [ONE_SLOT])
    run.bursts = mixed_bursts(rng, 10, snr=(15.0, 25.0))
    runs.append(run)

    runs.append(Run("idle", [DEFAULT]))

    rng = np.random.default_rng(104)
    run = Run("backpressure", [DEFAULT])
    run.bursts = mixed_bursts(rng, 24)
    runs.append(run)

    rng = np.random.default_rng(105)
    run = Run("core_reset", [PROGRAMMED[0], PROGRAMMED[1], PROGRAMMED[2]])
    for index, count in enumerate((6, 5, 5)):
        run.bursts += mixed_bursts(rng, count, config_index=index)
    runs.append(run)

    rng = np.random.default_rng(106)
    run = Run("fabric_reset", [PROGRAMMED[3], DEFAULT])
    for index in range(2):
        run.bursts += mixed_bursts(rng, 8, config_index=index)
    runs.append(run)

    rng = np.random.default_rng(107)
    run = Run("freq_ends", [DEFAULT])
    for n in range(12):
        offset = 4000.0 if n % 2 == 0 else -4000.0
        burst, signal = received(rng, float(rng.uniform(12.0, 25.0)), offset)
        run.bursts.append(Burst(to_words(signal), 0, burst, f"{offset:+.0f} Hz"))
    runs.append(run)

    rng = np.random.default_rng(108)
    run = Run("flips", [DEFAULT])
    run.bursts = flips_bursts(rng, num_states)
    runs.append(run)

    rng = np.random.default_rng(109)
    run = Run("pauses", [DEFAULT])
    run.bursts = mixed_bursts(rng, 16)
    runs.append(run)

    rng = np.random.default_rng(110)
    run = Run("noise_mix", [ONE_SLOT])
    levels = ((30.0, 100.0), (6.0, 60.0), (28.0, 30.0), (8.0, 110.0), (26.0, 45.0), (10.0, 80.0),
              (24.0, 120.0), (7.0, 90.0), (30.0, 20.0), (12.0, 100.0), (5.0, 100.0), (25.0, 70.0))
    for snr, amplitude in levels:
        burst, signal = received(rng, snr, float(rng.uniform(-3000, 3000)), amplitude)
        run.bursts.append(Burst(to_words(signal), 0, burst, f"{snr:.0f} dB"))
    runs.append(run)

    rng = np.random.default_rng(111)
    run = Run("config_mid", [DEFAULT, SLOT_ZERO] + PROGRAMMED[1:3] + [CLAMPED, RACE_RUN, RACE_SLOTS_0_3, RACE_STOP])
    for index in range(5):
        run.bursts += mixed_bursts(rng, 5, config_index=index)
    rng = np.random.default_rng(113)
    for old_set, offset, _ in RACE_TRIALS:
        loaded, behind = mixed_bursts(rng, 2, snr=(15.0, 25.0), config_index=5 + old_set)
        if offset >= 0:
            behind.config_index = 7
            behind.discarded = True
        behind.kind = f"sample 0 at C{offset:+d}"
        run.bursts += [loaded, behind]
    runs.append(run)

    # Each probe decodes under the set that the core holds after a fabric reset, and the burst behind it is
    # cut off by a core reset after its sample 0.
    rng = np.random.default_rng(112)
    run = Run("reset_capture", [HELD, SENT], other_tracks=True)
    for _ in range(SWEEP_STEPS):
        probe = probe_burst(rng, run.configs)
        probe.config_index = 1
        run.bursts += [probe] + mixed_bursts(rng, 1)
    runs.append(run)

    return runs


# EXPECTED OUTPUTS
def enabled_slots(config):
    return [slot for slot in range(4) if (config.ctrl >> (4 + slot)) & 1]


def write_run(run, folder, number, num_states):
    folder.mkdir(parents=True, exist_ok=True)
    meta = [len(run.bursts)]
    samples = []
    frames = []
    tracks = []
    other_tracks = []
    results = []

    # Slots follow the loader rule for bursts offered without gaps: the enabled slots in turn.
    for n, burst in enumerate(run.bursts):
        tag = (number << 8) | n
        slots = enabled_slots(run.configs[burst.config_index])
        slot = slots[n % len(slots)]
        result = decode_burst(*split_words(burst.samples), run.configs[burst.config_index], tag, slot, num_states)
        results.append(result)

        meta.append((burst.config_index << 24) | (int(burst.discarded) << 23) | tag)
        samples += burst.samples
        frames.append(len(result.frame.words))
        frames += result.frame.words
        for packet in result.packets:
            tracks += packet
        if run.other_tracks:
            other = run.configs[1 - burst.config_index]
            for packet in decode_burst(*split_words(burst.samples), other, tag, slot, num_states).packets:
                other_tracks += packet

    ok, fixed, failed = count_frames([result for burst, result in zip(run.bursts, results) if not burst.discarded])
    taken = sum(1 for burst in run.bursts if not burst.discarded)
    configs = [len(run.configs)]
    for config in run.configs:
        configs += config.words()

    write_hex(folder / "meta.hex", meta, 8, num_states)
    write_hex(folder / "samples.hex", samples, 4, num_states)
    write_hex(folder / "configs.hex", configs, 8, num_states)
    write_hex(folder / "frames.hex", frames, 8, num_states)
    write_hex(folder / "tracks.hex", tracks, 8, num_states)
    if run.other_tracks:
        write_hex(folder / "tracks_other.hex", other_tracks, 8, num_states)
    write_hex(folder / "counts.hex", [ok, fixed, failed, taken], 8, num_states)
    return results


def split_words(words):
    i_samples = [((w >> 8) & 0xFF) - (256 if w & 0x8000 else 0) for w in words]
    q_samples = [(w & 0xFF) - (256 if w & 0x80 else 0) for w in words]
    return i_samples, q_samples


def summary(run, results):
    ok = fixed = failed = wrong = 0
    for burst, result in zip(run.bursts, results):
        if burst.discarded:
            continue
        frame = result.frame
        if frame.mask_index < 0:
            failed += 1
        elif frame.data != burst.source.data:
            wrong += 1
        elif frame.mask_index == 0:
            ok += 1
        else:
            fixed += 1
    return ok, fixed, failed, wrong


# CHECK
def generated(path):
    if not path.is_file():
        return False
    with open(path) as text:
        return text.readline().startswith(GENERATED)


def compare(fresh, committed, runs):
    """Differences between two case trees, ignoring entries that no run wrote."""
    problems = []
    for run in runs:
        folder = committed / run.name
        if not folder.is_dir():
            problems.append(f"{folder} is missing")
            continue
        wanted = sorted(path.name for path in (fresh / run.name).iterdir())
        present = sorted(path.name for path in folder.iterdir())
        for name in wanted:
            if name not in present:
                problems.append(f"{folder / name} is missing")
            elif (fresh / run.name / name).read_bytes() != (folder / name).read_bytes():
                problems.append(f"{folder / name} differs")
        problems += [f"{folder / name} is not written by any run" for name in present if name not in wanted]

    # A folder of generated files that is no longer a run is stale
    names = {run.name for run in runs}
    for folder in sorted(committed.iterdir()):
        if folder.is_dir() and folder.name not in names and any(generated(path) for path in folder.iterdir()):
            problems.append(f"{folder} holds generated files but is not a run")
    return problems


def generate(runs, folder, num_states, verbose=False):
    print(f"NUM_STATES = {num_states}")
    print(f"{'run':14s} {'bursts':>6s} {'ok':>4s} {'fixed':>5s} {'failed':>6s} {'wrong':>5s}")
    for number, run in enumerate(runs, start=1):
        results = write_run(run, folder / run.name, number, num_states)
        ok, fixed, failed, wrong = summary(run, results)
        print(f"{run.name:14s} {len(run.bursts):6d} {ok:4d} {fixed:5d} {failed:6d} {wrong:5d}")
        if verbose:
            for n, (burst, result) in enumerate(zip(run.bursts, results)):
                print(f"    {n:2d} mask {result.frame.mask_index:2d} {burst.kind}")


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail if --out differs")
    parser.add_argument("--verbose", action="store_true", help="print the outcome of every burst")
    parser.add_argument("--states", type=int, choices=[2, 4, 8],
                        help=f"NUM_STATES of the cases, {DELIVERED_STATES} unless trying another size")
    args = parser.parse_args()

    # The committed cases always hold the delivered size
    num_states = DELIVERED_STATES if args.states is None else args.states
    if num_states != DELIVERED_STATES:
        if args.check:
            parser.error(f"--check compares with cases for {DELIVERED_STATES} states, leave out --states")
        if args.out.resolve() == CASES:
            parser.error(f"cases for {num_states} states need their own --out folder")

    start = time.time()
    runs = build_runs(num_states)
    if not args.check:
        generate(runs, args.out, num_states, args.verbose)
        print(f"written to {args.out} in {time.time() - start:.1f} s")
        return 0

    with tempfile.TemporaryDirectory() as folder:
        generate(runs, Path(folder), num_states, args.verbose)
        problems = compare(Path(folder), args.out, runs) if args.out.is_dir() else [f"{args.out} is missing"]
    for problem in problems:
        print(f"FAIL {problem}", file=sys.stderr)
    if problems:
        print("FAIL case files are stale, run python3 -m model.gen_cases", file=sys.stderr)
        return 1
    print(f"PASS {len(runs)} run folders in {args.out} match the model ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
