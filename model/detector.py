from dataclasses import dataclass, field

from model.tables import AMP, ATAN_T, COS, INV, SIN

BURST_LENGTH = 256
FLAG = (0, 1, 1, 1, 1, 1, 1, 0)
# Retry masks in order, as (early, late) entry masks with bit 0 the least reliable entry
FLIP_MASKS = tuple((mask, 0b000) for mask in (0b000, 0b001, 0b010, 0b100, 0b011, 0b101, 0b110, 0b111))
TWO_STATE_MASKS = ((0b000, 0b000), (0b000, 0b001), (0b001, 0b000), (0b000, 0b010),
                   (0b010, 0b000), (0b000, 0b100), (0b100, 0b000), (0b000, 0b011))
CRC_POLY = 0x8408
CRC_GOOD = 0xF0B8
PASSES = ((127, 0, 0, 63), (191, 64, 64, 127), (255, 128, 128, 255))
COARSE_STEPS = range(12, 32)      # five whole periods of the training pattern


# ARITHMETIC
def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def angle(x, y):
    u, v = abs(x), abs(y)
    swapped = v > u
    if swapped:
        u, v = v, u
    if u == 0:
        return 0
    t = ATAN_T[(64 * v) // u]
    if swapped:
        t = 256 - t
    if x < 0:
        t = 512 - t
    if y < 0:
        t = (1024 - t) % 1024
    return t


def mag(x, y):
    u, v = abs(x), abs(y)
    return max(u, v) + (min(u, v) >> 1)


# CONFIGURATION
@dataclass(frozen=True)
class Config:
    ctrl: int = 0x000000F1
    kalman_q: int = 0x00000110
    kalman_p: int = 0x01002000
    noise: int = 0x00000008

    @property
    def q_phase(self):
        return self.kalman_q & 0xFF

    @property
    def q_freq(self):
        return (self.kalman_q >> 8) & 0xFF

    @property
    def p_init(self):
        return self.kalman_p & 0xFFFF

    @property
    def f_init(self):
        return (self.kalman_p >> 16) & 0xFFFF

    @property
    def r_scale(self):
        return self.noise & 0xFF

    def words(self):
        return [self.ctrl, self.kalman_q, self.kalman_p, self.noise]


# SEED ESTIMATOR
@dataclass
class Seed:
    alpha: list
    fc: int
    fs: int
    omega: int
    f0: int
    block_c: list
    block_s: list
    theta_hat: list
    theta: list
    theta_vv: int
    beta: list
    theta_v: int
    noise: int
    amplitude: int
    amp_class: int
    phi0: int


def vote_half_turn(alpha, theta_v, omega):
    beta = [(alpha[8 + 4 * j] - theta_v - 4 * j * omega) % 1024 for j in range(6)]
    changes = sum(1 for b in beta if 256 <= b < 768)
    if changes >= 4:
        theta_v = (theta_v + 512) % 1024
    return theta_v, beta


def estimate_seed(i_samples, q_samples):
    alpha = [0] * 32
    for k in range(8, 32):
        alpha[k] = angle(i_samples[k], q_samples[k])

    # coarse frequency
    fc = fs = 0
    for k in COARSE_STEPS:
        step = (alpha[k] - alpha[k - 1]) % 1024
        fc += COS[step]
        fs += SIN[step]
    omega = signed(angle(fc, fs), 10)
    f0 = 4 * omega

    # V&V blocks
    block_c = [0] * 6
    block_s = [0] * 6
    for k in range(8, 32):
        psi = (2 * (alpha[k] - (k - 8) * omega - 256 * (k - 8))) % 1024
        block_c[(k - 8) >> 2] += COS[psi]
        block_s[(k - 8) >> 2] += SIN[psi]
    theta_hat = [angle(block_c[b], block_s[b]) >> 1 for b in range(6)]

    # majority vote
    theta = theta_hat[:3]
    for b in range(3, 6):
        votes = 0
        for k in range(1, 4):
            delta = (theta_hat[b] - theta[b - k]) % 1024
            if delta < 256 or delta >= 768:
                votes += 1
        theta.append(theta_hat[b] if votes >= 2 else theta_hat[b] + 512)
    theta_vv = theta[5]

    theta_v, beta = vote_half_turn(alpha, theta_vv, omega)

    # noise and amplitude
    block_sum = sum(mag(block_c[b], block_s[b]) for b in range(6))
    noise = sat((6 * 508 - block_sum) >> 3, 0, 255)
    amplitude = sum(mag(i_samples[k], q_samples[k]) for k in range(16, 32)) >> 4
    amp_class = min(15, amplitude >> 4)

    phi0 = (theta_v - 8 * omega) % 1024
    return Seed(alpha[8:], fc, fs, omega, f0, block_c, block_s, theta_hat, theta, theta_vv, beta,
                theta_v, noise, amplitude, amp_class, phi0)


# GAIN UNIT
def gain_schedule(config, noise, amp_class):
    r_noise = 64 + config.r_scale * noise
    p_pp, p_pf, p_ff = config.p_init, 0, config.f_init
    gains = []
    for _ in range(BURST_LENGTH):
        a = sat(p_pp + 2 * p_pf + p_ff + config.q_phase, 0, 65535)
        b = sat(p_pf + p_ff, 0, 65535)
        c = sat(p_ff + config.q_freq, 0, 65535)
        s = a + r_noise

        exponent = s.bit_length() - 1
        index = ((64 * s) >> exponent) - 64
        reciprocal = INV[index]

        k_p = min(4095, (a * reciprocal) >> (exponent + 3))
        k_f = min(4095, (b * reciprocal) >> (exponent + 3))

        p_pp = max(0, a - rnd(k_p * a, 12))
        p_pf = max(0, b - rnd(k_p * b, 12))
        p_ff = max(0, c - rnd(k_f * b, 12))

        g_p = min(4095, (k_p * AMP[amp_class]) >> 8)
        g_f = min(4095, (k_f * AMP[amp_class]) >> 6)
        gains.append((g_p, g_f))
    return gains


# TRELLIS
def step(older, old, new):
    return 32 * (2 * new - 1) + 192 * (2 * old - 1) + 32 * (2 * older - 1)


def step_levels(num_states, p, history):
    if num_states == 2:
        return history, p & 1
    return (p >> 1) & 1, p & 1


@dataclass
class SymbolState:
    entries: list          # (decision, reliability, theta) per state
    best: int
    metrics: list
    phases: list           # survivor phase and frequency before the update
    freqs: list
    rotated: list          # (zi, zq) per survivor
    branches: list         # (candidate, error, step) per survivor and new bit


def run_lanes(i_samples, q_samples, seed, gains, num_states):
    half = num_states // 2
    metric = [0] * num_states
    phase = [seed.phi0] * num_states
    freq = [seed.f0] * num_states
    history = [0] * num_states
    symbols = []

    for k in range(BURST_LENGTH):
        i, q = i_samples[k], q_samples[k]
        g_p, g_f = gains[k]

        # rotation and branches of every survivor
        branch = []
        rotated = []
        for p in range(num_states):
            c, s = COS[phase[p]], SIN[phase[p]]
            zi = rnd(i * c + q * s, 7)
            zq = rnd(q * c - i * s, 7)
            rotated.append((zi, zq))
            older, old = step_levels(num_states, p, history[p])
            outgoing = []
            for b in range(2):
                delta = step(older, old, b)
                cb, sb = COS[delta % 1024], SIN[delta % 1024]
                bm = rnd(zi * cb + zq * sb, 7)
                error = rnd(zq * cb - zi * sb, 7)
                outgoing.append(((metric[p] + bm) % 16384, error, delta))
            branch.append(outgoing)

        # compare-select and tracker update
        entries = []
        new_metric = [0] * num_states
        new_phase = [0] * num_states
        new_freq = [0] * num_states
        new_history = [0] * num_states
        for j in range(num_states):
            b = j & 1
            p0 = j >> 1
            p1 = p0 + half
            diff = signed(branch[p1][b][0] - branch[p0][b][0], 14)
            decision = 1 if diff > 0 else 0
            winner = p1 if decision else p0
            reliability = min(31, abs(diff) >> 2)
            candidate, error, delta = branch[winner][b]

            theta = (phase[winner] + delta + rnd(g_p * error, 12)) % 1024
            new_metric[j] = candidate
            new_phase[j] = (theta + rnd(freq[winner], 2)) % 1024
            new_freq[j] = sat(freq[winner] + rnd(g_f * error, 12), -2048, 2047)
            new_history[j] = winner & 1
            entries.append((decision, reliability, theta))

        best = 0
        for j in range(1, num_states):
            if signed(new_metric[j] - new_metric[best], 14) > 0:
                best = j

        symbols.append(SymbolState(entries, best, new_metric, phase, freq, rotated, branch))
        metric, phase, freq, history = new_metric, new_phase, new_freq, new_history
    return symbols


def survivor_word(entries):
    word = 0
    for j, (decision, reliability, theta) in enumerate(entries):
        word |= ((decision << 15) | (reliability << 10) | theta) << (16 * j)
    return word


# TRACEBACK
def traceback(symbols, num_states):
    half = num_states // 2
    decoded = [None] * BURST_LENGTH
    for start, stop, first, last in PASSES:
        state = symbols[start].best
        for k in range(start, stop - 1, -1):
            decision, reliability, theta = symbols[k].entries[state]
            if first <= k <= last:
                decoded[k] = (state & 1, reliability, theta)
            state = decision * half + (state >> 1)
    return decoded


def packed_symbol(symbol):
    level, reliability, theta = symbol
    return (level << 15) | (reliability << 10) | theta


def track_packets(decoded, tag, slot):
    packets = []
    for first in range(0, BURST_LENGTH, 64):
        words = [(tag << 16) | (slot << 14) | first]
        for w in range(32):
            low = packed_symbol(decoded[first + 2 * w])
            high = packed_symbol(decoded[first + 2 * w + 1])
            words.append((high << 16) | low)
        packets.append(words)
    return packets


# FRAME UNIT
def crc16(bits):
    crc = 0xFFFF
    for x in bits:
        feedback = (crc ^ x) & 1
        crc >>= 1
        if feedback:
            crc ^= CRC_POLY
    return crc


@dataclass
class LiveResult:
    start: int = -1
    stop: int = -1
    weakest: list = field(default_factory=list)   # (reliability, position)


def state_bits(num_states):
    return num_states.bit_length() - 1


def keep_weakest(weakest, entry):
    if len(weakest) < 3:
        weakest.append(entry)
        weakest.sort()
    elif entry[0] < weakest[2][0]:
        weakest[2] = entry
        weakest.sort()


def live_decoder(levels, reliabilities, num_states):
    result = LiveResult()
    bits = [0] + [1 if levels[k] == levels[k - 1] else 0 for k in range(1, BURST_LENGTH)]
    for k in range(8, BURST_LENGTH):
        if tuple(bits[k - 7:k + 1]) == FLAG:
            result.start = k
            break
    if result.start < 0:
        return result

    first_tracked = result.start + state_bits(num_states) + 2
    for k in range(result.start + 1, BURST_LENGTH):
        if k >= first_tracked:
            keep_weakest(result.weakest, (reliabilities[k], k))
        result.stop = k
        if tuple(bits[k - 7:k + 1]) == FLAG:
            break
    return result


@dataclass
class FrameDecode:
    passed: bool
    kept: list
    end: int


def destuff(levels, start):
    previous = levels[start]
    ones = 0
    kept = []
    for k in range(start + 1, BURST_LENGTH):
        x = 1 if levels[k] == previous else 0
        previous = levels[k]
        if ones == 5:
            if x == 0:
                ones = 0
                continue
            kept = kept[:-6] if len(kept) >= 6 else []
            return kept, k
        kept.append(x)
        ones = ones + 1 if x else 0
    return kept, -1


def flip_masks(num_states):
    return TWO_STATE_MASKS if num_states == 2 else FLIP_MASKS


def flip_pairs(levels, weakest, mask, num_states):
    """Flip the early pair m - L - 1, m - L or the late pair m - 1, m of each chosen entry."""
    early, late = mask
    order = state_bits(num_states)
    flipped = list(levels)
    for n, (_, position) in enumerate(weakest):
        first = position - order - 1
        if (early >> n) & 1:
            flipped[first] ^= 1
            flipped[first + 1] ^= 1
        if (late >> n) & 1:
            flipped[first + 1] ^= 1
            flipped[first + 2] ^= 1
    return flipped


def retry_decoder(levels, start, weakest, mask, num_states):
    flipped = flip_pairs(levels, weakest, mask, num_states)
    kept, end = destuff(flipped, start)
    passed = 0 <= end < BURST_LENGTH - 1 and 24 <= len(kept) <= 184 and crc16(kept) == CRC_GOOD
    return FrameDecode(passed, kept, end)


@dataclass
class FrameResult:
    live: LiveResult
    mask_index: int = -1
    data: list = field(default_factory=list)
    words: list = field(default_factory=list)


def frame_unit(levels, reliabilities, tag, slot, num_states):
    live = live_decoder(levels, reliabilities, num_states)
    result = FrameResult(live)
    if live.start < 0:
        return result
    for index, mask in enumerate(flip_masks(num_states)):
        decode = retry_decoder(levels, live.start, live.weakest, mask, num_states)
        if decode.passed:
            result.mask_index = index
            result.data = decode.kept[:-16]
            break
    if result.mask_index < 0:
        return result

    count = len(result.data)
    words = [(tag << 16) | (slot << 14) | (result.mask_index << 11) | count]
    for w in range((count + 31) // 32):
        word = 0
        for n, bit in enumerate(result.data[32 * w:32 * w + 32]):
            word |= bit << n
        words.append(word)
    result.words = words
    return result


# WHOLE BURST
@dataclass
class BurstResult:
    seed: Seed
    gains: list
    symbols: list
    decoded: list
    packets: list
    frame: FrameResult


def split_samples(samples):
    i_samples = [signed(word >> 8, 8) for word in samples]
    q_samples = [signed(word, 8) for word in samples]
    return i_samples, q_samples


def decode_burst(i_samples, q_samples, config, tag, slot, num_states):
    seed = estimate_seed(i_samples, q_samples)
    gains = gain_schedule(config, seed.noise, seed.amp_class)
    symbols = run_lanes(i_samples, q_samples, seed, gains, num_states)
    decoded = traceback(symbols, num_states)
    packets = track_packets(decoded, tag, slot)
    levels = [symbol[0] for symbol in decoded]
    reliabilities = [symbol[1] for symbol in decoded]
    frame = frame_unit(levels, reliabilities, tag, slot, num_states)
    return BurstResult(seed, gains, symbols, decoded, packets, frame)


def count_frames(results):
    ok = sum(1 for r in results if r.frame.mask_index == 0)
    fixed = sum(1 for r in results if r.frame.mask_index > 0)
    failed = sum(1 for r in results if r.frame.mask_index < 0)
    return ok, fixed, failed
