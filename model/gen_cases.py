#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py   stimulus and expected results for the testbench
# -----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy as np

import gusty_model as gm
import radio_signal as rs

N = gm.N
RATE_13 = 38460
RATE_3 = 153840
RATE_25 = 20000
TRIGGER_WIDTH = 4
TAIL = 16
CONTINUOUS_GAP = 24
DATA_WIDTH = gm.DATA_WIDTH


# -----------------------------------------------------------------------------
# Case table
# -----------------------------------------------------------------------------

CASES = {
    "workload": dict(half=RATE_13, pairs=3, continuous=True, delay=64, stop=True,
                     trigger=40, tau=3.4, freq=0.15, amplitude=1000, sigma=200, seed=101),
    "partial": dict(half=RATE_3, pairs=2, continuous=True, delay=64, stop=True,
                    trigger=40, tau=3.4, freq=0.15, amplitude=1000, sigma=200, seed=102),
    "offset": dict(half=RATE_13, pairs=4, continuous=False, delay=0, stop=False,
                   trigger=40, tau=0.0, freq=0.25, amplitude=1000, sigma=50, seed=103),
    "clipped": dict(half=RATE_13, pairs=1, continuous=False, delay=16, stop=False,
                    trigger=40, seed=104),
    "trigger": dict(half=RATE_13, pairs=1, continuous=False, delay=32, stop=False,
                    trigger=400, early_trigger=20, start_after=100,
                    tau=-5.6, freq=-0.35, amplitude=800, sigma=200, seed=105),
    "bist": dict(half=RATE_13, pairs=1, continuous=False, delay=8, stop=False,
                 trigger=40, tau=1.7, freq=0.4, amplitude=1000, sigma=200, seed=106),
    "overrun": dict(half=RATE_25, pairs=2, continuous=False, delay=0, stop=False,
                    trigger=40, tau=2.0, freq=0.1, amplitude=1000, sigma=200, seed=107),
    "reset": dict(half=RATE_13, pairs=1, continuous=False, delay=8, stop=False,
                  trigger=40, tau=-2.3, freq=-0.1, amplitude=1000, sigma=200, seed=108),
    "rotation": dict(half=RATE_13, pairs=1, continuous=True, delay=64, stop=True,
                     trigger=40, tau=-2.7, freq=0.31, amplitude=1000, sigma=200, seed=269),
}


# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

def window_signal(spec):
    if "tau" in spec:
        return rs.exchange(spec["pairs"], spec["tau"], spec["freq"], spec["amplitude"])
    return clipped_window(spec["pairs"])


def clipped_window(pairs):
    """Full-scale chirps with clipped corners, a full-scale tone and bursts.

    The up symbols dechirp to a tone in bin 0 of magnitude close to 2,896, the largest
    that 12-bit I and Q can carry, which is the worst case for every stage.
    """
    length = 2 * pairs * N
    z = rs.exchange(pairs, 0.0, 0.0, rs.FULL_SCALE * np.sqrt(2.0))
    n = np.arange(length)
    down = (n // N) % 2 == 1
    tone = (rs.FULL_SCALE + 0.5) * np.sqrt(2.0) * np.exp(2j * np.pi * 37 * n / N)
    z = np.where(down & (n % N >= N // 2), tone, z)
    corner_low = -2048 - 2048j
    corner_high = 2047 + 2047j
    for start, width, value in ((100, 48, corner_low), (300, 48, corner_high),
                                (N + 60, 64, corner_low), (N + 200, 64, corner_high)):
        z[start:start + width] = value
    flip = np.arange(600, 664)
    z[flip] = np.where(flip % 2 == 0, corner_low, corner_high)
    return z


def build_stream(spec):
    length = 2 * spec["pairs"] * N
    triggers = [spec["trigger"]]
    windows = [spec["trigger"] + spec["delay"]]
    if spec["continuous"]:
        last = windows[0] + length - 1
        triggers.append(last + CONTINUOUS_GAP)
        windows.append(triggers[1] + spec["delay"])
    lines = windows[-1] + length + TAIL

    noise = rs.Noise(spec["seed"])
    z = noise.complex(lines, spec.get("sigma", 0.0))
    for start in windows:
        z[start:start + length] += window_signal(spec)
    i, q = rs.quantize(z)

    trig = np.zeros(lines, dtype=bool)
    for line in triggers + ([spec["early_trigger"]] if "early_trigger" in spec else []):
        trig[line:line + TRIGGER_WIDTH] = True
    return trig, i, q, triggers


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def sample_lines(trig, i, q):
    words = (trig.astype(np.int64) << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)
    return [f"{w:07x}" for w in words.tolist()]


def twiddle_lines():
    return [f"{gm.pack_word(c, s):08x}"
            for c, s in zip(gm.TWIDDLE_COS.tolist(), gm.TWIDDLE_SIN.tolist())]


def generate(name, spec, out, dw):
    trig, i, q, triggers = build_stream(spec)
    cfg = gm.encode_cfg(spec["pairs"], spec["continuous"], False, spec["delay"])
    start_after = spec.get("start_after", 0)
    results, status, exchanges = gm.run_case(
        trig, i, q, cfg, start_after, spec["stop"], spec["half"], dw=dw,
        first_trigger=triggers[0])
    seen = [e["trigger_line"] for e in exchanges]
    if status == 0 and seen != triggers:
        raise RuntimeError(f"{name}: exchanges started at lines {seen}, meant {triggers}")

    config = [cfg, len(results), spec["half"], len(trig), start_after, int(spec["stop"]), status]
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    gm.write_lines(folder / "samples.hex", sample_lines(trig, i, q))
    gm.write_lines(folder / "config.hex", [f"{v:08x}" for v in config])
    gm.write_lines(folder / "expected.hex", [r.hex() for r in results])

    # read back through the model's own reader
    case = gm.read_case(folder)
    again, again_status, _ = gm.replay(case, dw)
    if again != results or again_status != status:
        raise RuntimeError(f"{name}: files do not replay to the same results")
    return results, status, exchanges


def describe(name, results, status, exchanges):
    if status:
        return f"{name:9s} status {status}, no result"
    parts = []
    for exchange, payload in zip(exchanges, results):
        run = exchange["runs"][-1]
        parts.append(f"trig line {exchange['trigger_line']:5d} freq {run['freq'] / 64:+7.3f} "
                     f"tau {run['tau'] / 64:+7.3f} mup {run['up']['magnitude']:6d} "
                     f"mdn {run['down']['magnitude']:6d}")
    return f"{name:9s} " + "\n          ".join(parts)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write tests/cases")
    parser.add_argument("--out", default=str(gm.cases_folder()))
    parser.add_argument("--data-width", type=int, default=DATA_WIDTH, choices=(14, 15, 16))
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    args = parser.parse_args(argv)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    gm.write_lines(out / "twiddle.hex", twiddle_lines())
    for name in args.case or CASES:
        results, status, exchanges = generate(name, CASES[name], out, args.data_width)
        print(describe(name, results, status, exchanges))
    return 0


if __name__ == "__main__":
    sys.exit(main())
