import argparse
import sys

from model.casefiles import Case
from model.detector import decode_burst, packed_symbol, split_samples, state_bits, survivor_word
from model.gen_cases import DELIVERED_STATES


def hex_of(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def hex_list(values, bits):
    return " ".join(hex_of(v, bits) for v in values)


def print_seed(result, tag):
    seed = result.seed
    print(f"alpha[8..31]  {hex_list(seed.alpha, 10)}")
    print(f"FC FS         {hex_of(seed.fc, 16)} {hex_of(seed.fs, 16)}")
    print(f"omega f0      {hex_of(seed.omega, 10)} {hex_of(seed.f0, 12)}")
    print(f"BC[0..5]      {hex_list(seed.block_c, 16)}")
    print(f"BS[0..5]      {hex_list(seed.block_s, 16)}")
    print(f"theta_hat     {hex_list(seed.theta_hat, 10)}")
    print(f"theta         {hex_list([t % 1024 for t in seed.theta], 10)}")
    print(f"beta[0..5]    {hex_list(seed.beta, 10)}")
    print(f"theta_v       {hex_of(seed.theta_vv, 10)} -> {hex_of(seed.theta_v, 10)}")
    print(f"noise         {hex_of(seed.noise, 8)}")
    print(f"amplitude     {hex_of(seed.amplitude, 8)} class {hex_of(seed.amp_class, 4)}")
    print(f"seed set      phi0 {hex_of(seed.phi0, 10)} f0 {hex_of(seed.f0, 12)} noise {hex_of(seed.noise, 8)} "
          f"class {hex_of(seed.amp_class, 4)} tag {hex_of(tag, 16)}")


def print_gains(result):
    print("symbol G_p G_f")
    for k, (g_p, g_f) in enumerate(result.gains):
        print(f"{k:02x}     {hex_of(g_p, 12)} {hex_of(g_f, 12)}")


def print_survivors(result, num_states):
    print("symbol best word (state N-1 .. 0)  metrics (state 0 .. N-1)")
    for k, symbol in enumerate(result.symbols):
        word = hex_of(survivor_word(symbol.entries), 16 * num_states)
        print(f"{k:02x}     {symbol.best:x}    {word}  {hex_list(symbol.metrics, 14)}")


def print_lanes(result):
    print("symbol state phi f   zi zq   cand0 e0 cand1 e1   (G_p G_f)")
    for k, symbol in enumerate(result.symbols):
        g_p, g_f = result.gains[k]
        for p in range(len(symbol.entries)):
            zi, zq = symbol.rotated[p]
            (cand0, error0, _), (cand1, error1, _) = symbol.branches[p]
            gains = f"  {hex_of(g_p, 12)} {hex_of(g_f, 12)}" if p == 0 else ""
            print(f"{k:02x}     {p:x}     {hex_of(symbol.phases[p], 10)} {hex_of(symbol.freqs[p], 12)} "
                  f"{hex_of(zi, 9)} {hex_of(zq, 9)} {hex_of(cand0, 14)} {hex_of(error0, 9)} "
                  f"{hex_of(cand1, 14)} {hex_of(error1, 9)}{gains}")


def print_decoded(result):
    print("symbol packed level rel phase")
    for k, symbol in enumerate(result.decoded):
        level, reliability, theta = symbol
        print(f"{k:02x}     {packed_symbol(symbol):04x}   {level}     {reliability:02x}  {theta:03x}")


def print_frame(result, num_states):
    frame = result.frame
    live = frame.live
    order = state_bits(num_states)
    print(f"start {hex_of(live.start, 8) if live.start >= 0 else 'none'} stop {hex_of(live.stop, 8)}")
    print("weakest       " + " ".join(f"{position:02x}:{reliability:02x}" for reliability, position in live.weakest))
    pairs = [f"{position - order - 1:02x}-{position - order:02x}" for _, position in live.weakest]
    print("pairs         " + " ".join(pairs))
    if num_states == 2:
        late = [f"{position - 1:02x}-{position:02x}" for _, position in live.weakest]
        print("late pairs    " + " ".join(late))
    print(f"mask index    {frame.mask_index}")
    for word in frame.words:
        print(f"{word:08x}")


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.trace")
    parser.add_argument("--case", required=True, help="run folder under tests/cases")
    parser.add_argument("--burst", type=int, required=True, help="burst number in meta order")
    parser.add_argument("--what", required=True, choices=["seed", "gains", "lanes", "survivors", "decoded", "frame"])
    parser.add_argument("--states", type=int, choices=[2, 4, 8], help="NUM_STATES, by default that of the case")
    args = parser.parse_args()

    case = Case(args.case)
    num_states = args.states or case.num_states or DELIVERED_STATES
    if not 0 <= args.burst < len(case.meta):
        print(f"burst {args.burst} is not in {args.case} ({len(case.meta)} bursts)", file=sys.stderr)
        return 1
    tag = case.tag(args.burst)
    config = case.configs[case.config_index(args.burst)]
    result = decode_burst(*split_samples(case.samples[args.burst]), config, tag, case.slot(args.burst),
                          num_states)

    if args.what == "seed":
        print_seed(result, tag)
    elif args.what == "gains":
        print_gains(result)
    elif args.what == "lanes":
        print_lanes(result)
    elif args.what == "survivors":
        print_survivors(result, num_states)
    elif args.what == "decoded":
        print_decoded(result)
    else:
        print_frame(result, num_states)
    return 0


if __name__ == "__main__":
    sys.exit(main())
