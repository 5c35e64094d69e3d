#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gusty_model.py   bit-exact model of the ranging datapath
# -----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy as np

DATA_WIDTH = 14
N = 1024
STAGES = 10
PHASE_BITS = 16
PHASE_MOD = 1 << PHASE_BITS
ACC_BITS = 32

# symbol time in core cycles
CLK_PERIOD_PS = 8695
FFT_BUSY_MIN = 4833 + 1024
FFT_BUSY_MAX = 6500
PEAK_BUDGET = 7886

# STOP after the first RESULT of a continuous run
# A trigger up to 600 samples at 13 MS/s (150 at 3.25 MS/s) after a capture is
# taken as seen, because the first RESULT needs FFT_BUSY_MIN cycles to leave.
SEEN_BEFORE_STOP_PS = 600 * 2 * 38460
LINK_ALLOWANCE_PS = 4_000_000

# A trigger this close after a mid-stream START may come before its ACK, so
# such a stream is refused rather than guessed.
ACK_MARGIN_LINES = 64


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

class WrapError(ArithmeticError):
    pass


class WrapCheck:
    """Counts values that leave their range, and raises at once when strict."""

    def __init__(self, strict=True):
        self.strict = strict
        self.flags = []

    def __call__(self, name, values, bits):
        values = np.asarray(values, dtype=np.int64)
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        outside = int(np.count_nonzero((values < low) | (values > high)))
        if outside:
            self.flags.append((name, outside))
            if self.strict:
                raise WrapError(f"{name}: {outside} values outside {bits} bits")
        return wrap(values, bits)

    @property
    def wrapped(self):
        return bool(self.flags)


def wrap(values, bits):
    values = np.asarray(values, dtype=np.int64)
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def rnd(values, shift):
    values = np.asarray(values, dtype=np.int64)
    return (values + (1 << (shift - 1))) >> shift


def round_half_up(values):
    return np.floor(np.asarray(values, dtype=np.float64) + 0.5).astype(np.int64)


def bitrev10(n):
    n = np.asarray(n, dtype=np.int64)
    out = np.zeros_like(n)
    for bit in range(STAGES):
        out |= ((n >> bit) & 1) << (STAGES - 1 - bit)
    return out


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


# -----------------------------------------------------------------------------
# Sine and cosine
# -----------------------------------------------------------------------------

QUARTER = round_half_up(32767 * np.sin(2 * np.pi * np.arange(129) / 512))


def sincos(theta):
    theta = np.asarray(theta, dtype=np.int64) % PHASE_MOD
    k = theta >> 7
    quadrant = k >> 7
    j = k % 128
    sa = QUARTER[j]
    ca = QUARTER[128 - j]
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [ca, -sa, -ca], sa)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sa, ca, -sa], -ca)
    return cos, sin


# -----------------------------------------------------------------------------
# Dechirp mixer
# -----------------------------------------------------------------------------

def chirp_phase():
    phase = np.zeros(N, dtype=np.int64)
    phi = 0
    step = 32800
    for n in range(N):
        phase[n] = phi
        phi = (phi + step) % PHASE_MOD
        step = (step + 64) % PHASE_MOD
    return phase


CHIRP_PHASE = chirp_phase()


def mix(i, q, up, dw, check, shift=None):
    """Dechirp one symbol. Returns yr, yi in sample order."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    theta = (-CHIRP_PHASE) % PHASE_MOD if up else CHIRP_PHASE
    cos, sin = sincos(theta)
    shift = 28 - dw if shift is None else shift
    yr = check("mixer re", rnd(i * cos - q * sin, shift), dw)
    yi = check("mixer im", rnd(i * sin + q * cos, shift), dw)
    return yr, yi


def pack_word(re, im):
    return (to_unsigned(im, 16) << 16) | to_unsigned(re, 16)


def buffer_words(re, im):
    return [pack_word(r, i) for r, i in zip(re.tolist(), im.tolist())]


# -----------------------------------------------------------------------------
# Twiddles and FFT
# -----------------------------------------------------------------------------

def twiddle_table():
    m = np.arange(256)
    cos = round_half_up(32767 * np.cos(2 * np.pi * m / N))
    sin = round_half_up(32767 * np.sin(2 * np.pi * m / N))
    return cos, sin


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()


def twiddle(k):
    k = np.asarray(k, dtype=np.int64)
    low = k < 256
    index = np.where(low, k, k - 256)
    wr = np.where(low, TWIDDLE_COS[index], -TWIDDLE_SIN[index])
    wi = np.where(low, -TWIDDLE_SIN[index], -TWIDDLE_COS[index])
    return wr, wi


def butterfly_addresses(stage):
    b = np.arange(N // 2, dtype=np.int64)
    h = 1 << stage
    a = ((b >> stage) << (stage + 1)) | (b % h)
    k = (b % h) << (STAGES - 1 - stage)
    return a, a + h, k


def fft(buf_re, buf_im, dw, check, stages=None):
    """Transform a buffer held in bit-reversed order.

    Returns the bins in natural order. When stages is a list, the buffer after
    each of stages 0 to 8 is appended to it as (re, im) by address.
    """
    re = np.array(buf_re, dtype=np.int64)
    im = np.array(buf_im, dtype=np.int64)
    for stage in range(STAGES):
        a, b, k = butterfly_addresses(stage)
        wr, wi = twiddle(k)
        ar, ai, br, bi = re[a], im[a], re[b], im[b]
        pr = br * wr - bi * wi
        pi = br * wi + bi * wr
        name = f"fft stage {stage}"
        xr = check(name, rnd(ar * 32768 + pr, 16), dw)
        xi = check(name, rnd(ai * 32768 + pi, 16), dw)
        yr = check(name, rnd(ar * 32768 - pr, 16), dw)
        yi = check(name, rnd(ai * 32768 - pi, 16), dw)
        re[a], im[a], re[b], im[b] = xr, xi, yr, yi
        if stages is not None and stage < STAGES - 1:
            stages.append((re.copy(), im.copy()))
    return re, im


def bin_order():
    order = np.empty(N, dtype=np.int64)
    order[0::2] = np.arange(N // 2)
    order[1::2] = np.arange(N // 2) + N // 2
    return order


# -----------------------------------------------------------------------------
# Rotator, accumulators and peak unit
# -----------------------------------------------------------------------------

def rotate(zr, zi, m, est_f, est_t, dw, check):
    k = np.arange(N, dtype=np.int64)
    psi = (2 * (m // 2) * est_f + k * est_t) % PHASE_MOD
    cos, sin = sincos(psi)
    rr = check("rotator re", rnd(zr * cos + zi * sin, 15), dw)
    ri = check("rotator im", rnd(zi * cos - zr * sin, 15), dw)
    return rr, ri


def accumulate(acc, m, rr, ri, check):
    if m < 2:
        acc[0] = rr.copy()
        acc[1] = ri.copy()
    else:
        acc[0] = check("accumulator re", acc[0] + rr, ACC_BITS)
        acc[1] = check("accumulator im", acc[1] + ri, ACC_BITS)


def peak(acc_re, acc_im):
    magnitude = [abs(int(r)) + abs(int(i)) for r, i in zip(acc_re.tolist(), acc_im.tolist())]
    center = max(magnitude)
    k = magnitude.index(center)
    left = magnitude[(k - 1) % N]
    right = magnitude[(k + 1) % N]
    if right > left:
        frac = (64 * right) // (center + right)
    elif left > right:
        frac = -((64 * left) // (center + left))
    else:
        frac = 0
    position = int(wrap((64 * k + frac) % PHASE_MOD, 16))
    return {
        "k": k,
        "left": left,
        "center": center,
        "right": right,
        "frac": frac,
        "position": position,
        "magnitude": min(center, (1 << 32) - 1),
    }


class Estimates:
    def __init__(self):
        self.clear()

    def clear(self):
        self.freq = 0
        self.tau = 0
        self.f = 0
        self.t = 0

    def load(self, p_up, p_dn):
        self.freq = (p_up + p_dn) >> 1
        self.tau = (p_dn - p_up) >> 1
        self.f = (self.freq % 64) * 1024
        self.t = self.tau % PHASE_MOD


def result_payload(trig, delay, up, down, est):
    rtd = to_unsigned(delay * 64 + est.tau, 32)
    fields = [
        (trig, 4),
        (rtd, 4),
        (up["position"], 2),
        (down["position"], 2),
        (est.freq, 2),
        (est.tau, 2),
        (up["magnitude"], 4),
        (down["magnitude"], 4),
    ]
    payload = bytearray()
    for value, size in fields:
        payload += to_unsigned(value, 8 * size).to_bytes(size, "little")
    return bytes(payload)


# -----------------------------------------------------------------------------
# Exchange
# -----------------------------------------------------------------------------

def decode_cfg(cfg):
    return {
        "pairs": cfg & 0xF,
        "continuous": bool(cfg & 0x10),
        "keep": bool(cfg & 0x20),
        "delay": (cfg >> 16) & 0xFFFF,
    }


def encode_cfg(pairs, continuous, keep, delay):
    return (delay << 16) | (int(keep) << 5) | (int(continuous) << 4) | pairs


def trigger_lines(trig):
    """Lines that the sample port takes as triggers.

    Lines 0 and 1 are dropped, and a trigger needs a counted sample with
    smp_trig low before it.
    """
    trig = np.asarray(trig, dtype=bool)
    rise = np.flatnonzero(trig[3:] & ~trig[2:-1]) + 3
    return rise.tolist()


def symbol_cycles(half_period_ps):
    return N * 2 * half_period_ps / CLK_PERIOD_PS


def overruns(half_period_ps):
    cycles = symbol_cycles(half_period_ps)
    if cycles < FFT_BUSY_MIN:
        return True
    if cycles > FFT_BUSY_MAX:
        return False
    raise ValueError(f"a symbol of {cycles:.0f} cycles may or may not overrun")


def latest_stop_ps():
    return (FFT_BUSY_MAX + PEAK_BUDGET) * CLK_PERIOD_PS + LINK_ALLOWANCE_PS


def seen_before_stop(lines_after, half_period_ps):
    """Whether the next exchange has its trigger when the STOP arrives.

    The STOP is sent on the first RESULT. A trigger close enough to the end of
    the first capture is taken as seen, one after the latest STOP as never
    seen, and one in between is refused because the outcome depends on the
    chip's and the bench's exact timing.
    """
    after_ps = lines_after * 2 * half_period_ps
    if after_ps <= SEEN_BEFORE_STOP_PS:
        return True
    if after_ps > latest_stop_ps():
        return False
    raise ValueError(f"trigger {lines_after} samples after the capture races the STOP")


def process_symbol(state, m, i, q, dw, check, dump=None):
    """Dechirp, transform, rotate and accumulate symbol m of an exchange.

    The T of the estimates is taken at m = 0 and held in the state until the
    exchange ends, while F is read afresh for every symbol.
    """
    up = m % 2 == 0
    est = state["est"]
    if m == 0:
        state["exchange_t"] = est.t
    yr, yi = mix(i, q, up, dw, check)
    address = bitrev10(np.arange(N))
    buf_re = np.zeros(N, dtype=np.int64)
    buf_im = np.zeros(N, dtype=np.int64)
    buf_re[address] = yr
    buf_im[address] = yi
    stages = [] if dump is not None else None
    zr, zi = fft(buf_re, buf_im, dw, check, stages)
    rr, ri = rotate(zr, zi, m, est.f, state["exchange_t"], dw, check)
    acc = state["up"] if up else state["down"]
    accumulate(acc, m, rr, ri, check)
    if dump is not None:
        dump.append({
            "m": m,
            "mixer": (buf_re, buf_im),
            "stages": stages,
            "bins": (zr, zi),
            "rotated": (rr, ri),
            "est_f": est.f,
            "est_t": state["exchange_t"],
            "acc": (acc[0].copy(), acc[1].copy()),
        })


def peak_run(state):
    up = peak(*state["up"])
    down = peak(*state["down"])
    state["est"].load(up["position"], down["position"])
    return up, down


def run_exchange(state, i, q, pairs, dw, check, dump=None):
    """Process the 2P symbols of one capture, with a peak run after each pair."""
    runs = []
    for m in range(2 * pairs):
        span = slice(m * N, (m + 1) * N)
        process_symbol(state, m, i[span], q[span], dw, check, dump)
        if m % 2 == 1:
            up, down = peak_run(state)
            runs.append({
                "up": up,
                "down": down,
                "freq": state["est"].freq,
                "tau": state["est"].tau,
                "f": state["est"].f,
                "t": state["est"].t,
            })
    return runs


def new_state():
    return {
        "est": Estimates(),
        "exchange_t": 0,
        "up": [np.zeros(N, dtype=np.int64), np.zeros(N, dtype=np.int64)],
        "down": [np.zeros(N, dtype=np.int64), np.zeros(N, dtype=np.int64)],
    }


def run_case(trig, i, q, cfg, start_line, stop_after_first, half_period_ps,
             dw=DATA_WIDTH, check=None, state=None, dump=None, first_trigger=None):
    """Run the exchanges that one case's sample stream produces.

    Returns (results, status, exchanges), where results is the list of RESULT
    payloads and status is 0 or 5 (OVERRUN).
    """
    check = WrapCheck() if check is None else check
    state = new_state() if state is None else state
    settings = decode_cfg(cfg)
    pairs = settings["pairs"]
    if not 1 <= pairs <= 15:
        raise ValueError("START with zero pairs is refused")
    if not settings["keep"]:
        state["est"].clear()

    trig = np.asarray(trig, dtype=bool)
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    triggers = trigger_lines(trig)
    early = [line for line in triggers if start_line <= line < start_line + ACK_MARGIN_LINES]
    if start_line > 0 and early:
        raise ValueError(f"trigger at line {early[0]} too close to START")
    armed_from = start_line
    if first_trigger is not None and first_trigger not in triggers:
        raise ValueError(f"line {first_trigger} is no trigger")

    if overruns(half_period_ps):
        return [], 5, []

    results = []
    exchanges = []
    length = 2 * pairs * N
    while True:
        seen = [line for line in triggers if line >= armed_from]
        if not seen:
            break
        line = seen[0]
        if not exchanges and first_trigger is not None and line != first_trigger:
            raise ValueError(f"first trigger seen at line {line}, not {first_trigger}")
        if exchanges:
            last = exchanges[-1]["last_line"]
            blind = [t for t in triggers if last < t < last + 8]
            if blind:
                raise ValueError(f"trigger at line {blind[0]} within 8 samples of a capture end")
        first = line + settings["delay"]
        stop = first + length
        pad = max(0, stop - len(i))
        cap_i = np.concatenate([i[first:stop], np.zeros(pad, dtype=np.int64)])
        cap_q = np.concatenate([q[first:stop], np.zeros(pad, dtype=np.int64)])
        runs = run_exchange(state, cap_i, cap_q, pairs, dw, check,
                            dump if not exchanges else None)
        last_run = runs[-1]
        payload = result_payload(line - 2, settings["delay"], last_run["up"],
                                 last_run["down"], state["est"])
        results.append(payload)
        exchanges.append({"trigger_line": line, "first_line": first,
                          "last_line": stop - 1, "runs": runs})
        if not settings["continuous"]:
            break
        if stop_after_first:
            if len(exchanges) == 2:
                break
            following = [t for t in triggers if t >= stop - 1 + 8]
            if not following or not seen_before_stop(following[0] - (stop - 1), half_period_ps):
                break
        armed_from = stop - 1 + 8
    return results, 0, exchanges


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def read_case(folder):
    folder = pathlib.Path(folder)
    config = read_hex(folder / "config.hex")
    words = np.array(read_hex(folder / "samples.hex"), dtype=np.int64)
    if len(words) != config[3]:
        raise ValueError(f"{folder}: samples.hex has {len(words)} lines, config says {config[3]}")
    trig = (words >> 24) & 1
    i = wrap((words >> 12) & 0xFFF, 12)
    q = wrap(words & 0xFFF, 12)
    expected = [bytes.fromhex(line) for line in (folder / "expected.hex").read_text().split()]
    return {
        "cfg": config[0],
        "results": config[1],
        "half_period_ps": config[2],
        "lines": config[3],
        "start_after": config[4],
        "stop_after_first": bool(config[5]),
        "status": config[6],
        "trig": trig,
        "i": i,
        "q": q,
        "expected": expected,
    }


def replay(case, dw, dump=None, state=None):
    return run_case(case["trig"], case["i"], case["q"], case["cfg"],
                    case["start_after"], case["stop_after_first"],
                    case["half_period_ps"], dw=dw, dump=dump, state=state)


def write_lines(path, lines):
    pathlib.Path(path).write_text("".join(line + "\n" for line in lines))


def hex_words(values, bits):
    digits = (bits + 3) // 4
    return [f"{to_unsigned(v, bits):0{digits}x}" for v in values]


def write_dump(out, records, exchange, dw):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for record in records:
        m = record["m"]
        prefix = out / f"sym{m:02d}"
        re, im = record["mixer"]
        write_lines(f"{prefix}_mixer.hex", [f"{w:08x}" for w in buffer_words(re, im)])
        for stage, (re, im) in enumerate(record["stages"]):
            write_lines(f"{prefix}_stage{stage}.hex", [f"{w:08x}" for w in buffer_words(re, im)])
        zr, zi = record["bins"]
        order = bin_order()
        write_lines(f"{prefix}_bins.hex",
                    [f"{k:03x} {a} {b}" for k, a, b in
                     zip(order.tolist(), hex_words(zr[order], dw), hex_words(zi[order], dw))])
        rr, ri = record["rotated"]
        write_lines(f"{prefix}_rotated.hex",
                    [f"{k:03x} {a} {b}" for k, a, b in
                     zip(order.tolist(), hex_words(rr[order], dw), hex_words(ri[order], dw))])
        name = "acc_up" if m % 2 == 0 else "acc_dn"
        re, im = record["acc"]
        words = [(to_unsigned(b, 32) << 32) | to_unsigned(a, 32)
                 for a, b in zip(re.tolist(), im.tolist())]
        write_lines(f"{prefix}_{name}_b0.hex", [f"{w:016x}" for w in words[:N // 2]])
        write_lines(f"{prefix}_{name}_b1.hex", [f"{w:016x}" for w in words[N // 2:]])
    lines = []
    for pair, run in enumerate(exchange["runs"]):
        for side in ("up", "down"):
            p = run[side]
            lines.append(f"pair {pair} {side:4s} k {p['k']:03x} ml {p['left']:09x} "
                         f"mc {p['center']:09x} mr {p['right']:09x} "
                         f"d {to_unsigned(p['frac'], 8):02x} p {to_unsigned(p['position'], 16):04x} "
                         f"mag {p['magnitude']:08x}")
        lines.append(f"pair {pair} est  freq {to_unsigned(run['freq'], 16):04x} "
                     f"tau {to_unsigned(run['tau'], 16):04x} f {run['f']:04x} t {run['t']:04x}")
    rot = [f"sym{r['m']:02d} est_f {r['est_f']:04x} est_t {r['est_t']:04x}" for r in records]
    write_lines(out / "peak.txt", lines)
    write_lines(out / "rotator_estimates.txt", rot)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def cases_folder():
    return pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def command_dump(args):
    case = read_case(pathlib.Path(args.cases) / args.case)
    records = []
    results, status, exchanges = replay(case, args.data_width, dump=records)
    if not exchanges:
        print(f"{args.case}: no exchange to dump (status {status})")
        return 1
    write_dump(args.out, records, exchanges[0], args.data_width)
    match = results == case["expected"] and status == case["status"]
    print(f"{args.case}: {len(records)} symbols written to {args.out}, "
          f"results {'match' if match else 'DIFFER FROM'} expected.hex")
    return 0 if match else 1


def command_verify(args):
    folder = pathlib.Path(args.cases)
    names = args.case or sorted(p.name for p in folder.iterdir() if (p / "config.hex").exists())
    if not names:
        print(f"no cases in {folder}")
        return 1
    failed = 0
    for name in names:
        case = read_case(folder / name)
        results, status, _ = replay(case, args.data_width)
        ok = (results == case["expected"] and status == case["status"]
              and len(results) == case["results"])
        failed += not ok
        print(f"{name:10s} {'ok' if ok else 'MISMATCH'}  results {len(results)} status {status}")
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="gusty-tof reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    dump = sub.add_parser("dump", help="write per-unit dumps of a case's first exchange")
    dump.add_argument("--case", required=True)
    dump.add_argument("--out", required=True)
    verify = sub.add_parser("verify", help="recompute expected.hex of the cases")
    verify.add_argument("--case", action="append")
    for p in (dump, verify):
        p.add_argument("--cases", default=str(cases_folder()))
        p.add_argument("--data-width", type=int, default=DATA_WIDTH, choices=(14, 15, 16))
    args = parser.parse_args(argv)
    if args.command == "dump":
        return command_dump(args)
    return command_verify(args)


if __name__ == "__main__":
    sys.exit(main())
