import shutil
import sys
import tempfile
from pathlib import Path

import numpy as np

from model import detector, gen_cases, gmsk, tables
from model.casefiles import Case, header

ROOT = Path(__file__).resolve().parent.parent
STATES = gen_cases.DELIVERED_STATES


# HELPERS
def channel_bursts(count, snr_db, max_offset_hz, seed):
    rng = np.random.default_rng(seed)
    bursts = []
    for _ in range(count):
        burst = gmsk.random_burst(rng)
        signal, _ = gmsk.channel(burst.levels, burst.previous_level, rng, snr_db,
                                 float(rng.uniform(-max_offset_hz, max_offset_hz)))
        bursts.append((burst, *gmsk.quantize(signal)))
    return bursts


def decode_all(bursts, num_states=STATES):
    return [detector.decode_burst(i, q, detector.Config(), 0x1000 + n, 0, num_states)
            for n, (_, i, q) in enumerate(bursts)]


def good_frames(bursts, results):
    return sum(1 for (burst, _, _), result in zip(bursts, results)
               if result.frame.mask_index >= 0 and result.frame.data == burst.data)


def packets_in_phase(bursts, results):
    """Every 64-symbol packet must correlate positively with the samples it was decoded from."""
    for (_, i, q), result in zip(bursts, results):
        received = np.array(i) + 1j * np.array(q)
        theta = np.array([symbol[2] for symbol in result.decoded])
        correlation = (received * np.exp(-2j * np.pi * theta / 1024)).real
        for first in range(0, 256, 64):
            if correlation[first:first + 64].sum() <= 0:
                return False
    return True


# TABLES AND ROMS
def test_tables():
    tables.check_tables()
    assert [detector.angle(x, y) for x, y in ((5, 0), (0, 5), (-5, 0), (0, -5), (5, 5), (-5, -5))] == \
        [0, 256, 512, 768, 128, 640]
    assert (tables.COS[256], tables.SIN[256], tables.COS[192], tables.SIN[128]) == (0, 127, 49, 90)
    assert tables.check(ROOT / "rtl") == [], "ROM modules are stale, run python3 -m model.tables"

    with tempfile.TemporaryDirectory() as folder:
        tables.write(Path(folder))
        rom = Path(folder) / "monazite_atan_rom.sv"
        rom.write_text(rom.read_text().replace("7'd64: value = 8'd128;", "7'd64: value = 8'd127;"))
        assert tables.check(Path(folder)) == ["monazite_atan_rom.sv"], "a corrupted ROM was not found"


# TRANSMITTER
def test_transmitter():
    rms, worst = gmsk.model_fit(gmsk.SAMPLE_OFFSET)
    assert rms < 5.0 and worst < 8.0, (rms, worst)
    assert gmsk.best_offset() == gmsk.SAMPLE_OFFSET

    rng = np.random.default_rng(3)
    for _ in range(20):
        burst = gmsk.random_burst(rng)
        kept, end = detector.destuff(burst.levels, 39)
        assert kept[:-16] == burst.data and end < 255
        assert detector.crc16(kept) == detector.CRC_GOOD


# SEED ESTIMATOR
def seed_errors(snr_db, count=40, rng_seed=6):
    rng = np.random.default_rng(rng_seed)
    phase = []
    frequency = []
    for _ in range(count):
        burst = gmsk.random_burst(rng)
        offset = float(rng.uniform(-4000, 4000))
        signal, turns = gmsk.channel(burst.levels, burst.previous_level, rng, snr_db, offset)
        seed = detector.estimate_seed(*gmsk.quantize(signal))
        phase.append((seed.theta_v - 1024 * turns[8] + 512) % 1024 - 512)
        frequency.append(seed.omega - 1024 * offset / gmsk.SYMBOL_RATE)
    return np.abs(phase).max(), np.sqrt(np.mean(np.square(frequency)))


def test_seed_estimator():
    for snr_db in (40.0, 20.0):
        phase, frequency = seed_errors(snr_db)
        assert phase < 256 and frequency < 4, f"{snr_db} dB: phase {phase:.0f}, frequency {frequency:.1f} units"

    # Odd count of phase steps
    saved = detector.COARSE_STEPS
    detector.COARSE_STEPS = range(9, 32)
    try:
        phase, frequency = seed_errors(40.0)
        assert phase >= 256 and frequency >= 4, "a coarse sum over 23 steps passed"
    finally:
        detector.COARSE_STEPS = saved


# DECODING
def test_pass_rate():
    bursts = channel_bursts(40, 20.0, 4000.0, seed=5)
    results = decode_all(bursts)
    good = good_frames(bursts, results)
    assert good >= 38, f"{good} of 40 frames at 20 dB"
    assert packets_in_phase(bursts, results), "a track packet is half a turn off"

    # Broken CRC polynomial
    saved = detector.CRC_POLY
    detector.CRC_POLY = 0x1021
    try:
        broken = good_frames(bursts, decode_all(bursts))
    finally:
        detector.CRC_POLY = saved
    assert broken < 4, f"a wrong CRC polynomial still passes {broken} frames"

    # Track emitted half a turn off
    saved = detector.traceback

    def inverted(symbols, num_states):
        return [(level, reliability, (theta + 512) % 1024)
                for level, reliability, theta in saved(symbols, num_states)]

    detector.traceback = inverted
    try:
        assert not packets_in_phase(bursts, decode_all(bursts)), "the phase check missed an inverted track"
    finally:
        detector.traceback = saved


def test_frequency_ends():
    for offset in (4000.0, -4000.0):
        rng = np.random.default_rng(int(offset) & 0xFFFF)
        bursts = []
        for _ in range(10):
            burst = gmsk.random_burst(rng)
            signal, _ = gmsk.channel(burst.levels, burst.previous_level, rng, 18.0, offset)
            bursts.append((burst, *gmsk.quantize(signal)))
        results = decode_all(bursts)
        assert good_frames(bursts, results) >= 9, offset
        assert packets_in_phase(bursts, results)


def test_state_counts():
    bursts = channel_bursts(10, 20.0, 3000.0, seed=8)
    for num_states in (2, 4, 8):
        results = decode_all(bursts, num_states)
        assert good_frames(bursts, results) >= 9, num_states
        assert packets_in_phase(bursts, results), num_states


def pair_error_levels(num_states, late=False, rng_seed=4):
    """Levels p and p + 2 wrong, with the two weakest positions on the early or the late side."""
    rng = np.random.default_rng(rng_seed)
    order = detector.state_bits(num_states)
    burst = gen_cases.stuffed_burst(rng)
    p = burst.stuffed[0] + 1
    levels = list(burst.levels)
    levels[p] ^= 1
    levels[p + 2] ^= 1
    flagged = p + 1 if late else p + order + 1
    reliabilities = [31] * 256
    reliabilities[flagged] = 2
    reliabilities[flagged + 1] = 3
    reliabilities[39 + order + 1] = 0
    return burst, levels, reliabilities


def test_pair_flips():
    # Levels p and p + 2 wrong: pairs (p, p + 1) and (p + 1, p + 2) share level p + 1. At two states only
    # entries 0 and 1 on their late pairs reach both.
    for num_states in (2, 4, 8):
        order = detector.state_bits(num_states)
        late = num_states == 2
        burst, levels, reliabilities = pair_error_levels(num_states, late)
        frame = detector.frame_unit(levels, reliabilities, 1, 0, num_states)
        assert frame.live.start == 39, num_states
        assert min(position for _, position in frame.live.weakest) == 39 + order + 2, num_states
        mask = detector.flip_masks(num_states)[frame.mask_index]
        assert mask == ((0b000, 0b011) if late else (0b011, 0b000)), (num_states, frame.mask_index)
        assert frame.data == burst.data, num_states

    # Shared level flipped once
    saved = detector.flip_pairs

    def flip_once(levels, weakest, mask, num_states):
        order = detector.state_bits(num_states)
        named = set()
        for n, (_, position) in enumerate(weakest):
            for side, first in zip(mask, (position - order - 1, position - order)):
                if (side >> n) & 1:
                    named |= {first, first + 1}
        return [level ^ (k in named) for k, level in enumerate(levels)]

    detector.flip_pairs = flip_once
    try:
        burst, levels, reliabilities = pair_error_levels(STATES, STATES == 2)
        frame = detector.frame_unit(levels, reliabilities, 1, 0, STATES)
        assert frame.data != burst.data, "flipping a shared level once still recovered the frame"
    finally:
        detector.flip_pairs = saved


# Levels that each retry index flips. At two states a retry takes entries on their late side (m - 1, m)
# or their early side (m - 2, m - 1), and at four and eight states the entry bits of release 1.0 take
# the early side m - L - 1, m - L.
TWO_STATE_RETRIES = ((), ((0, "late"),), ((0, "early"),), ((1, "late"),), ((1, "early"),),
                     ((2, "late"),), ((2, "early"),), ((0, "late"), (1, "late")))
RELEASE_MASKS = (0b000, 0b001, 0b010, 0b100, 0b011, 0b101, 0b110, 0b111)
WEAKEST = [(3, 90), (5, 140), (7, 200)]


def side_levels(position, side, order):
    first = position - 1 if side == "late" else position - order - 1
    return {first, first + 1}


def expected_flips(num_states):
    order = detector.state_bits(num_states)
    retries = TWO_STATE_RETRIES if num_states == 2 else \
        [[(n, "early") for n in range(3) if (mask >> n) & 1] for mask in RELEASE_MASKS]
    return [set().union(*(side_levels(WEAKEST[n][1], side, order) for n, side in chosen)) for chosen in retries]


def model_flips(num_states):
    flipped = [detector.flip_pairs([0] * 256, WEAKEST, mask, num_states) for mask in detector.flip_masks(num_states)]
    return [{k for k, level in enumerate(levels) if level} for levels in flipped]


def single_pair(num_states, late, rng_seed=9):
    """Levels p and p + 1 wrong in mid-frame, flagged at p + 1 (late) or at p + L + 1."""
    rng = np.random.default_rng(rng_seed)
    burst = gmsk.random_burst(rng)
    p = 120
    levels = list(burst.levels)
    levels[p] ^= 1
    levels[p + 1] ^= 1
    reliabilities = [31] * 256
    reliabilities[p + 1 if late else p + detector.state_bits(num_states) + 1] = 4
    return burst, detector.frame_unit(levels, reliabilities, 1, 0, num_states)


def test_late_pairs():
    for num_states in (2, 4, 8):
        flips = model_flips(num_states)
        assert flips == expected_flips(num_states), f"{num_states} states flip {flips}"
    assert detector.flip_masks(4) == detector.flip_masks(8) == tuple((mask, 0) for mask in RELEASE_MASKS)

    # A pair flagged one symbol early is fixed on its late side at two states, and never by release 1.0
    burst, frame = single_pair(2, late=True)
    assert frame.mask_index == 1 and frame.data == burst.data, frame.mask_index
    saved = detector.flip_masks
    detector.flip_masks = lambda num_states: detector.FLIP_MASKS
    try:
        assert single_pair(2, late=True)[1].mask_index == -1, "release 1.0 masks fixed a late pair"
    finally:
        detector.flip_masks = saved
    for num_states in (2, 4, 8):
        burst, frame = single_pair(num_states, late=False)
        assert frame.mask_index == (2 if num_states == 2 else 1) and frame.data == burst.data, num_states

    # Sides swapped
    saved = detector.TWO_STATE_MASKS
    detector.TWO_STATE_MASKS = tuple((late, early) for early, late in saved)
    try:
        assert model_flips(2) != expected_flips(2), "the flip check passed masks with early and late swapped"
        assert single_pair(2, late=True)[1].mask_index != 1, "swapped masks fixed a late pair at index 1"
    finally:
        detector.TWO_STATE_MASKS = saved


def flips_outcomes(bursts, masks=None):
    """Retry index of every burst, or "wrong", under the model's masks or the given ones."""
    saved = detector.flip_masks
    if masks is not None:
        detector.flip_masks = lambda num_states: masks
    try:
        outcomes = []
        for burst in bursts:
            frame = detector.decode_burst(*gen_cases.split_words(burst.samples), detector.Config(), 1, 0,
                                          STATES).frame
            if frame.mask_index >= 0 and frame.data != burst.source.data:
                outcomes.append("wrong")
            else:
                outcomes.append(frame.mask_index)
    finally:
        detector.flip_masks = saved
    return outcomes


def recovered(bursts, outcomes):
    return sum(1 for burst, index in zip(bursts, outcomes) if burst.recoverable and index != "wrong" and index > 0)


def test_flips():
    bursts = next(run for run in gen_cases.build_runs(STATES) if run.name == "flips").bursts
    outcomes = flips_outcomes(bursts)
    recoverable = sum(1 for burst in bursts if burst.recoverable)
    assert "wrong" not in outcomes, outcomes
    assert recoverable >= 12 and recovered(bursts, outcomes) == recoverable, outcomes
    assert set(range(1, 8)) <= set(outcomes), f"not every retry decoder fixes a frame: {outcomes}"
    failed = [n for n, burst in enumerate(bursts) if not burst.recoverable]
    assert all(outcomes[n] == -1 for n in failed), outcomes

    case = Case(ROOT / "tests" / "cases" / "flips")
    assert all(case.frames[n] == [] for n in failed) and case.counts[2] == len(failed), case.counts

    # Late pairs that release 1.0 cannot fix
    late = [n for n, index in enumerate(outcomes) if index in (1, 3, 5, 7)]
    release = flips_outcomes(bursts, detector.FLIP_MASKS)
    assert len(late) >= 3 and all(release[n] == -1 for n in late), (late, release)
    assert sum(1 for frame in case.frames if frame and (frame[0] >> 11) & 1) == len(late), "flips frames are stale"

    # Early start flags in both banks of slot 2
    early = {}
    for n in range(2, len(bursts), 4):
        samples = gen_cases.split_words(bursts[n].samples)
        result = detector.decode_burst(*samples, detector.Config(), 1, 2, STATES)
        if result.frame.live.start < 32 and outcomes[n] != "wrong" and outcomes[n] > 0:
            early[n] = result.decoded[31][0]
    banks = {level: (n // 4) % 2 for n, level in early.items()}
    assert len(banks) == 2 and sorted(banks.values()) == [0, 1], \
        f"slot 2 lacks retried frames from word 7 in both banks with level 31 at 0 and 1: {early}"

    # Entries 1 and 2 in slot 2, each with a last arrival that ends its word and takes entry 0 or 2.
    # A rank counted one high there overwrites entry 1 and changes the retry.
    reordered = set()
    for n in range(2, len(bursts), 4):
        if outcomes[n] in (3, 4, 5, 6):
            samples = gen_cases.split_words(bursts[n].samples)
            weakest = detector.decode_burst(*samples, detector.Config(), 1, 2, STATES).frame.live.weakest
            latest = max(range(len(weakest)), key=lambda rank: weakest[rank][1])
            entry = (outcomes[n] - 1) // 2
            if weakest[latest][1] % 4 == 3 and latest in (0, 2) and latest <= entry:
                reordered.add(entry)
    assert reordered == {1, 2}, f"slot 2 lacks reordered kept lists retried on entries 1 and 2: {reordered}"

    # Retry decoders that flip nothing
    assert recovered(bursts, flips_outcomes(bursts, ((0, 0),) * 8)) == 0, "retries without flips fixed a frame"

    # Flips of single levels
    saved = detector.flip_pairs

    def flip_levels(levels, weakest, mask, num_states):
        flipped = list(levels)
        for n, (_, position) in enumerate(weakest):
            if ((mask[0] | mask[1]) >> n) & 1:
                flipped[position] ^= 1
        return flipped

    detector.flip_pairs = flip_levels
    try:
        count = recovered(bursts, flips_outcomes(bursts))
        assert count < recoverable - 2, f"single-level flips still recover {count} frames"
    finally:
        detector.flip_pairs = saved

    # Pairs named one symbol off, as at another state count
    for shift in (-1, 1):
        def flip_shifted(levels, weakest, mask, num_states, shift=shift):
            moved = [(reliability, position + shift) for reliability, position in weakest]
            return saved(levels, moved, mask, num_states)

        detector.flip_pairs = flip_shifted
        try:
            count = recovered(bursts, flips_outcomes(bursts))
            assert count < recoverable - 2, f"pairs named {shift:+d} symbol off still recover {count} frames"
        finally:
            detector.flip_pairs = saved


# GAIN CLAMP
def clamped_gains(config, noise, amp_class, other):
    """Gains of a gain unit that adds the noise term other instead of its own R to a saturated a."""
    r_noise = 64 + config.r_scale * noise
    p_pp, p_pf, p_ff = config.p_init, 0, config.f_init
    gains = []
    for _ in range(detector.BURST_LENGTH):
        total = p_pp + 2 * p_pf + p_ff + config.q_phase
        a = detector.sat(total, 0, 65535)
        b = detector.sat(p_pf + p_ff, 0, 65535)
        c = detector.sat(p_ff + config.q_freq, 0, 65535)
        s = a + (other if total > 65535 else r_noise)

        exponent = s.bit_length() - 1
        reciprocal = detector.INV[((64 * s) >> exponent) - 64]
        k_p = min(4095, (a * reciprocal) >> (exponent + 3))
        k_f = min(4095, (b * reciprocal) >> (exponent + 3))

        p_pp = max(0, a - detector.rnd(k_p * a, 12))
        p_pf = max(0, b - detector.rnd(k_p * b, 12))
        p_ff = max(0, c - detector.rnd(k_f * b, 12))
        gains.append((min(4095, (k_p * detector.AMP[amp_class]) >> 8),
                      min(4095, (k_f * detector.AMP[amp_class]) >> 6)))
    return gains


def noise_terms(run):
    terms = []
    for burst in run.bursts:
        seed = detector.estimate_seed(*gen_cases.split_words(burst.samples))
        terms.append(64 + run.configs[burst.config_index].r_scale * seed.noise)
    return terms


def clamp_visible(samples, config, tag, slot, expected, others):
    """Whether every noise term in others, taken on the clamped branch, changes the burst's track packets."""
    i_samples, q_samples = gen_cases.split_words(samples)
    saved = detector.gain_schedule
    try:
        for other in others:
            detector.gain_schedule = lambda config, noise, amp_class, other=other: \
                clamped_gains(config, noise, amp_class, other)
            packets = detector.decode_burst(i_samples, q_samples, config, tag, slot, STATES).packets
            if sum(packets, []) == expected:
                return False
    finally:
        detector.gain_schedule = saved
    return True


def test_gain_clamp():
    # A saturated a reads R from the slot register, which at the first burst of a new set can still hold
    # the noise term that any earlier burst of the run left there.
    run = next(run for run in gen_cases.build_runs(STATES) if run.name == "config_mid")
    case = Case(ROOT / "tests" / "cases" / "config_mid")
    first = next(n for n, burst in enumerate(run.bursts) if run.configs[burst.config_index] == gen_cases.CLAMPED)
    burst = run.bursts[first]
    result = detector.decode_burst(*gen_cases.split_words(burst.samples), gen_cases.CLAMPED, case.tag(first),
                                   case.slot(first), STATES)
    assert sum(result.packets, []) == case.tracks[first], "config_mid tracks are stale"
    others = noise_terms(run)[:first]
    assert clamp_visible(burst.samples, gen_cases.CLAMPED, case.tag(first), case.slot(first),
                         case.tracks[first], others), "a wrong R on the clamped branch leaves the tracks unchanged"

    # The set it replaced never saturates
    config = gen_cases.PROGRAMMED[3]
    expected = detector.decode_burst(*gen_cases.split_words(burst.samples), config, 1, 0, STATES).packets
    assert not clamp_visible(burst.samples, config, 1, 0, sum(expected, []), others), \
        "the clamp check passed a set without saturation"


def test_config_boundary():
    # The running burst keeps the slot-zero set and the waiting one takes the next; the bench shows each only
    # if the other set would change its tracks.
    run = next(run for run in gen_cases.build_runs(STATES) if run.name == "config_mid")
    case = Case(ROOT / "tests" / "cases" / "config_mid")
    waiting = next(n for n, burst in enumerate(run.bursts) if burst.config_index == 2)
    for n, other in ((waiting - 1, 2), (waiting, 1)):
        samples = gen_cases.split_words(run.bursts[n].samples)
        own = detector.decode_burst(*samples, run.configs[case.config_index(n)], case.tag(n), case.slot(n), STATES)
        assert sum(own.packets, []) == case.tracks[n], "config_mid tracks are stale"
        swapped = detector.decode_burst(*samples, run.configs[other], case.tag(n), case.slot(n), STATES)
        assert sum(swapped.packets, []) != case.tracks[n], f"burst {n} has the same tracks under set {other}"

    # Every reset_capture probe has one frame and two track sets
    run = next(run for run in gen_cases.build_runs(STATES) if run.name == "reset_capture")
    for burst in run.bursts[::2]:
        results = [detector.decode_burst(*gen_cases.split_words(burst.samples), config, 0, 0, STATES)
                   for config in run.configs]
        assert results[0].frame.words == results[1].frame.words and results[0].packets[0] != results[1].packets[0]


# LEVEL BANKS
def late_reads(run):
    """Slot and bank of every burst whose frame decode reads levels 244 to 247."""
    banks = [0] * 4
    reads = []
    for n, burst in enumerate(run.bursts):
        config = run.configs[burst.config_index]
        slots = gen_cases.enabled_slots(config)
        slot = slots[n % len(slots)]
        bank = banks[slot]
        banks[slot] ^= 1

        result = detector.decode_burst(*gen_cases.split_words(burst.samples), config, 1, slot, STATES)
        frame = result.frame
        if frame.mask_index < 0:
            continue
        levels = [symbol[0] for symbol in result.decoded]
        decode = detector.retry_decoder(levels, frame.live.start, frame.live.weakest,
                                        detector.flip_masks(STATES)[frame.mask_index], STATES)
        if decode.end >= 247:
            reads.append((slot, bank))
    return reads


def test_late_levels():
    runs = {run.name: run for run in gen_cases.build_runs(STATES)}
    reads = late_reads(runs["workload"])
    short = [(slot, bank) for slot in range(4) for bank in range(2) if reads.count((slot, bank)) < 2]
    assert not short, f"fewer than two workload frames read levels 244 to 247 in slot and bank {short}"

    # Random payloads rarely stuff enough
    reads = late_reads(runs["backpressure"])
    assert len(set(reads)) < 8, "the late read check passed a run without long frames"


# CASE FILES
def test_case_files():
    committed = ROOT / "tests" / "cases"
    runs = gen_cases.build_runs(STATES)
    with tempfile.TemporaryDirectory() as folder:
        fresh = Path(folder) / "fresh"
        for number, run in enumerate(runs, start=1):
            gen_cases.write_run(run, fresh / run.name, number, STATES)
        problems = gen_cases.compare(fresh, committed, runs)
        assert not problems, problems

        # Copy with one changed file, a foreign file and folder, and a stale run
        copy = Path(folder) / "copy"
        shutil.copytree(fresh, copy)
        counts = copy / "flips" / "counts.hex"
        counts.write_text(counts.read_text() + "00000000\n")
        (copy / "floorplan.def").write_text("VERSION 5.8 ;\n")
        (copy / "notes").mkdir()
        (copy / "notes" / "readme.txt").write_text("none\n")
        shutil.copytree(fresh / "idle", copy / "retired")
        problems = gen_cases.compare(fresh, copy, runs)
        assert problems == [f"{counts} differs", f"{copy / 'retired'} holds generated files but is not a run"], \
            problems

    paths = [path for run in runs for path in (committed / run.name).iterdir()]
    assert sum(path.stat().st_size for path in paths) < 2_000_000
    for path in paths:
        assert path.read_text().startswith(header(STATES)), path

    for run in runs:
        case = Case(committed / run.name)
        assert case.num_states == STATES, (run.name, case.num_states)
        assert len(case.frames) == len(case.meta) == len(case.tracks)
        taken = [frame for n, frame in enumerate(case.frames) if not case.discarded(n)]
        ok = sum(1 for frame in taken if frame and (frame[0] >> 11) & 7 == 0)
        fixed = sum(1 for frame in taken if frame and (frame[0] >> 11) & 7 != 0)
        assert case.counts == [ok, fixed, len(taken) - ok - fixed, len(taken)], run.name
        for n in range(len(case.meta)):
            if case.discarded(n):
                assert run.name == "config_mid" and case.configs[case.config_index(n)].ctrl & 1 == 0, (run.name, n)
        tags = [case.tag(n) for n in range(len(case.meta))]
        assert len(set(tags)) == len(tags), run.name


def main():
    tests = [test_tables, test_transmitter, test_seed_estimator, test_pass_rate, test_frequency_ends,
             test_state_counts, test_pair_flips, test_late_pairs, test_flips, test_gain_clamp, test_config_boundary,
             test_late_levels, test_case_files]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
