import argparse
import sys
from collections import Counter

import numpy as np

from model import gmsk
from model.casefiles import Case
from model.detector import Config, decode_burst, estimate_seed


def wrap(phase):
    return (phase + 512) % 1024 - 512


def channel_burst(rng, snr_db, max_offset_hz):
    burst = gmsk.random_burst(rng)
    offset = float(rng.uniform(-max_offset_hz, max_offset_hz))
    signal, turns = gmsk.channel(burst.levels, burst.previous_level, rng, snr_db, offset)
    return burst, offset, turns, gmsk.quantize(signal)


# SEED ESTIMATOR
def seed_figures(snrs, count):
    print(f"{'snr':>4s} {'bias 0':>7s} {'bias 1':>7s} {'spread':>6s} {'> 1/4':>5s} {'freq':>5s} "
          f"{'noise':>5s} {'min':>4s} {'max':>4s}")
    for snr_db in snrs:
        rng = np.random.default_rng(1000 + int(snr_db))
        phase = {0: [], 1: []}
        frequency = []
        noise = []
        for _ in range(count):
            burst, offset, turns, samples = channel_burst(rng, snr_db, 4000.0)
            seed = estimate_seed(*samples)
            phase[burst.levels[8]].append(wrap(seed.theta_v - 1024 * turns[8]))
            frequency.append(seed.omega - 1024 * offset / gmsk.SYMBOL_RATE)
            noise.append(seed.noise)

        # Error about the mean of its training polarity
        bias = {level: float(np.mean(errors)) for level, errors in phase.items()}
        spread = np.concatenate([np.array(errors) - bias[level] for level, errors in phase.items()])
        beyond = sum(1 for errors in phase.values() for error in errors if abs(error) > 256)
        print(f"{snr_db:4.0f} {bias[0]:7.1f} {bias[1]:7.1f} {np.sqrt(np.mean(spread**2)):6.1f} {beyond:5d} "
              f"{np.sqrt(np.mean(np.square(frequency))):5.1f} {np.mean(noise):5.1f} {min(noise):4d} {max(noise):4d}")


# FRAMES
def frame_figures(snrs, count):
    print(f"{'snr':>4s} {'ok':>4s} {'fixed':>5s} {'failed':>6s} {'wrong':>5s}  fixed by mask index")
    for snr_db in snrs:
        rng = np.random.default_rng(2000 + int(snr_db))
        outcome = Counter()
        masks = Counter()
        for n in range(count):
            burst, _, _, samples = channel_burst(rng, snr_db, 3000.0)
            frame = decode_burst(*samples, Config(), n).frame
            if frame.mask_index < 0:
                outcome["failed"] += 1
            elif frame.data != burst.data:
                outcome["wrong"] += 1
            elif frame.mask_index == 0:
                outcome["ok"] += 1
            else:
                outcome["fixed"] += 1
                masks[frame.mask_index] += 1
        by_mask = " ".join(f"{index}:{masks[index]}" for index in sorted(masks))
        print(f"{snr_db:4.0f} {outcome['ok']:4d} {outcome['fixed']:5d} {outcome['failed']:6d} "
              f"{outcome['wrong']:5d}  {by_mask}")


# CASE MASKS
def mask_figures(folder):
    case = Case(folder)
    masks = Counter((frame[0] >> 11) & 7 if frame else "none" for frame in case.frames)
    print("mask index  bursts")
    for index in range(8):
        print(f"{index:10d}  {masks[index]:6d}")
    print(f"{'no frame':>10s}  {masks['none']:6d}")
    print(f"counts      {' '.join(str(value) for value in case.counts)}")


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.measure")
    parser.add_argument("--what", required=True, choices=["seed", "frames", "masks"])
    parser.add_argument("--snr", type=float, nargs="+", default=[40.0, 20.0, 15.0, 10.0, 6.0])
    parser.add_argument("--bursts", type=int, default=200, help="bursts per SNR")
    parser.add_argument("--case", default="tests/cases/flips", help="run folder for --what masks")
    args = parser.parse_args()

    if args.what == "seed":
        seed_figures(args.snr, args.bursts)
    elif args.what == "frames":
        frame_figures(args.snr, args.bursts)
    else:
        mask_figures(args.case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
