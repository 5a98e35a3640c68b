import argparse
import sys
from collections import Counter

import numpy as np

from model import detector, gmsk
from model.casefiles import Case
from model.detector import Config, decode_burst, estimate_seed, state_bits
from model.gen_cases import DELIVERED_STATES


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
CAUSES = ("start", "stop", "unnamed", "longer", "other")


def failure_cause(frame, burst, levels, num_states, flipped):
    """Why the retry found no frame: start flag, early stop, unnamed pairs, longer errors or other."""
    live = frame.live
    if live.start != gmsk.FRAME_START - 1:
        return "start"
    last = burst.end_flag + 7
    if live.stop < last:
        return "stop"
    wrong = [k for k in range(live.start + 1, last + 1) if levels[k] != burst.levels[k]]
    pairs = wrong[0::2]
    if len(wrong) % 2 or len(pairs) > 3 or any(wrong[2 * n + 1] != p + 1 for n, p in enumerate(pairs)):
        return "longer"

    # An entry at m names the early pair from m - L - 1, the late pair from m - 1, or both
    order = state_bits(num_states)
    named = set()
    if flipped != "late":
        named |= {position - order - 1 for _, position in live.weakest}
    if flipped != "early":
        named |= {position - 1 for _, position in live.weakest}
    return "other" if all(p in named for p in pairs) else "unnamed"


# RETRY RULES
# Rules tried at two states on the same bursts. Release 1.0 flips early pairs only, and its masks
# (FLIP_MASKS, still those of four and eight states) give the order of the variants below.
RELEASE_MASKS = [early for early, _ in detector.FLIP_MASKS]
RULES = {
    "1.1": ("the model's masks", "both"),
    "1.0": ("release 1.0, early pairs only", "early"),
    "late": ("release 1.0 masks on late pairs only", "late"),
    "late-entry0": ("as late, with the mask of entries 0, 1 and 2 replaced by entry 0 early", "both"),
    "levels": ("release 1.0 masks, each entry on its early pair where levels m - 1 and m are equal, "
               "else on its late pair", "both"),
    "levels-inverted": ("as levels, the other way round", "both"),
}


def level_choice(equal_early):
    model_pairs = detector.flip_pairs

    def flip_pairs(levels, weakest, mask, num_states):
        early = late = 0
        for n, (_, position) in enumerate(weakest):
            if (mask[0] >> n) & 1:
                if (levels[position - 1] == levels[position]) == equal_early:
                    early |= 1 << n
                else:
                    late |= 1 << n
        return model_pairs(levels, weakest, (early, late), num_states)
    return flip_pairs


def use_rule(name):
    """Swap the rule into the detector, whose frame unit looks up flip_masks and flip_pairs at each call."""
    if name == "1.1":
        return
    masks = detector.FLIP_MASKS
    if name == "late":
        masks = tuple((0, mask) for mask in RELEASE_MASKS)
    elif name == "late-entry0":
        masks = tuple((0, mask) for mask in RELEASE_MASKS[:7]) + ((0b001, 0),)
    elif name.startswith("levels"):
        detector.flip_pairs = level_choice(name == "levels")
    detector.flip_masks = lambda num_states: masks


def frame_figures(snrs, count, num_states, seed, flipped):
    print(f"NUM_STATES = {num_states}")
    print(f"{'snr':>4s} {'ok':>4s} {'fixed':>5s} {'failed':>6s} {'wrong':>5s}  {' '.join(CAUSES)}  fixed by mask index")
    for snr_db in snrs:
        rng = np.random.default_rng(seed + int(snr_db))
        outcome = Counter()
        masks = Counter()
        causes = Counter()
        for n in range(count):
            burst, _, _, samples = channel_burst(rng, snr_db, 3000.0)
            result = decode_burst(*samples, Config(), n, 0, num_states)
            frame = result.frame
            if frame.mask_index < 0:
                outcome["failed"] += 1
                causes[failure_cause(frame, burst, [symbol[0] for symbol in result.decoded], num_states,
                                       flipped)] += 1
            elif frame.data != burst.data:
                outcome["wrong"] += 1
            elif frame.mask_index == 0:
                outcome["ok"] += 1
            else:
                outcome["fixed"] += 1
                masks[frame.mask_index] += 1
        by_mask = " ".join(f"{index}:{masks[index]}" for index in sorted(masks))
        counts = f"{outcome['ok']:4d} {outcome['fixed']:5d} {outcome['failed']:6d} {outcome['wrong']:5d}"
        reasons = " ".join(f"{causes[cause]:{len(cause)}d}" for cause in CAUSES)
        print(f"{snr_db:4.0f} {counts}  {reasons}  {by_mask}")


# PAIR ERRORS
def isolated_pairs(levels, truth, last):
    """Pairs p, p + 1 of wrong levels with no other wrong level from p - 2 to p + 4."""
    wrong = {k for k in range(gmsk.FRAME_START, last) if levels[k] != truth[k]}
    return [p for p in sorted(wrong) if p + 1 in wrong and not wrong & {p - 2, p - 1, p + 2, p + 3, p + 4}]


def pair_figures(snrs, count, num_states, seed):
    order = state_bits(num_states)
    print(f"NUM_STATES = {num_states}, offset of the lowest reliability from p, p - 1 to p + {order + 3}")
    print(f"{'snr':>4s} {'levels':>9s} {'pairs':>5s} {'at p+' + str(order + 1):>6s}  by offset")
    for snr_db in snrs:
        rng = np.random.default_rng(seed + int(snr_db))
        offsets = {"equal": Counter(), "different": Counter()}
        for n in range(count):
            burst, _, _, samples = channel_burst(rng, snr_db, 3000.0)
            decoded = decode_burst(*samples, Config(), n, 0, num_states).decoded
            levels = [symbol[0] for symbol in decoded]
            for p in isolated_pairs(levels, burst.levels, min(burst.end_flag + 8, 252 - order)):
                lowest = min(range(p - 1, p + order + 4), key=lambda k: (decoded[k][1], k))
                kind = "equal" if burst.levels[p] == burst.levels[p + 1] else "different"
                offsets[kind][lowest - p] += 1
        for kind, counter in offsets.items():
            by_offset = " ".join(f"{offset:+d}:{counter[offset]}" for offset in sorted(counter))
            print(f"{snr_db:4.0f} {kind:>9s} {sum(counter.values()):5d} {counter[order + 1]:6d}  {by_offset}")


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
    parser.add_argument("--what", required=True, choices=["seed", "frames", "pairs", "masks"])
    parser.add_argument("--snr", type=float, nargs="+", default=[40.0, 20.0, 15.0, 10.0, 6.0])
    parser.add_argument("--bursts", type=int, default=200, help="bursts per SNR")
    parser.add_argument("--case", default="tests/cases/flips", help="run folder for --what masks")
    parser.add_argument("--states", type=int, default=DELIVERED_STATES, choices=[2, 4, 8])
    parser.add_argument("--seed", type=int, default=2000, help="bursts at SNR s come from seed SEED + s")
    parser.add_argument("--rule", default="1.1", choices=list(RULES),
                        help="retry rule at two states: " + "; ".join(f"{k} {v[0]}" for k, v in RULES.items()))
    args = parser.parse_args()
    if args.rule != "1.1" and (args.what != "frames" or args.states != 2):
        parser.error("--rule is for --what frames at two states")

    if args.what == "seed":
        seed_figures(args.snr, args.bursts)
    elif args.what == "frames":
        use_rule(args.rule)
        flipped = RULES[args.rule][1] if args.states == 2 else "early"
        frame_figures(args.snr, args.bursts, args.states, args.seed, flipped)
    elif args.what == "pairs":
        pair_figures(args.snr, args.bursts, args.states, args.seed)
    else:
        mask_figures(args.case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
