# -----------------------------------------------------------------------------
# test_model.py   checks of the reference model and generator
# -----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

import numpy as np
import pytest

import gen_cases
import gusty_model as gm
import radio_signal as rs

N = gm.N
HERE = pathlib.Path(__file__).resolve().parent


def run_symbols(i, q, pairs, dw=16, state=None, check=None):
    state = gm.new_state() if state is None else state
    check = gm.WrapCheck() if check is None else check
    return gm.run_exchange(state, i, q, pairs, dw, check)


def capture(pairs, tau, freq, amplitude=1000, sigma=200, seed=1):
    z = rs.exchange(pairs, tau, freq, amplitude)
    z = z + rs.Noise(seed).complex(len(z), sigma)
    return rs.quantize(z)


def fft_natural(re, im, dw, check=None):
    address = gm.bitrev10(np.arange(N))
    buf_re = np.zeros(N, dtype=np.int64)
    buf_im = np.zeros(N, dtype=np.int64)
    buf_re[address] = re
    buf_im[address] = im
    return gm.fft(buf_re, buf_im, dw, gm.WrapCheck() if check is None else check)


class HeldFrequency(gm.Estimates):
    """Estimates whose F is held at one value, for the rotator checks."""

    def __init__(self, f):
        self.held = f
        super().__init__()

    def clear(self):
        super().clear()
        self.f = self.held

    def load(self, p_up, p_dn):
        super().load(p_up, p_dn)
        self.f = self.held


# -----------------------------------------------------------------------------
# Tables and arithmetic
# -----------------------------------------------------------------------------

def test_tables_round_far_from_half():
    for values in (32767 * np.sin(2 * np.pi * np.arange(129) / 512),
                   32767 * np.cos(2 * np.pi * np.arange(256) / N),
                   32767 * np.sin(2 * np.pi * np.arange(256) / N)):
        distance = np.abs(values - np.floor(values) - 0.5)
        assert distance.min() > 1e-6


def test_sincos_matches_float():
    theta = np.arange(0, 65536, 37)
    cos, sin = gm.sincos(theta)
    angle = 2 * np.pi * (theta >> 7) / 512
    assert np.abs(cos - 32767 * np.cos(angle)).max() <= 0.5
    assert np.abs(sin - 32767 * np.sin(angle)).max() <= 0.5


def test_chirp_phase_accumulators():
    n = np.arange(N)
    assert np.array_equal(gm.CHIRP_PHASE, (32 * n * n + 32768 * n) % 65536)


def test_rnd_floors_after_half():
    assert gm.rnd(np.array([-3, -2, -1, 1, 2, 3]), 1).tolist() == [-1, -1, 0, 1, 1, 2]


def test_bitrev10():
    assert gm.bitrev10(np.array([0, 1, 2, 512, 1023])).tolist() == [0, 512, 256, 1, 1023]


@pytest.mark.parametrize("dw", [14, 15, 16])
@pytest.mark.parametrize("seed", range(5))
def test_fft_matches_numpy(dw, seed):
    rng = np.random.default_rng(seed)
    limit = 0.7 * 2 ** (dw - 1) / np.sqrt(2)
    re = np.round(rng.uniform(-limit, limit, N)).astype(np.int64)
    im = np.round(rng.uniform(-limit, limit, N)).astype(np.int64)
    zr, zi = fft_natural(re, im, dw)
    reference = np.fft.fft(re + 1j * im) / N
    assert np.abs(zr + 1j * zi - reference).max() < 2.5


def test_stage9_bin_order():
    assert gm.bin_order()[:6].tolist() == [0, 512, 1, 513, 2, 514]


def test_result_payload_layout():
    est = gm.Estimates()
    est.freq, est.tau = -3, 0x123
    up = {"position": -64, "magnitude": 0x11223344}
    down = {"position": 0x7FFF, "magnitude": (1 << 32) - 1}
    payload = gm.result_payload(0x01020304, 2, up, down, est)
    assert payload.hex() == ("04030201" "a3010000" "c0ff" "ff7f" "fdff" "2301"
                             "44332211" "ffffffff")


@pytest.mark.parametrize("left, center, right, frac", [
    (100, 400, -300, 64 * 300 // 700),
    (-300, 400, 100, -(64 * 300 // 700)),
    (250, 400, -250, 0),
    (0, 400, 399, 31),
    (0, 0, 0, 0),
])
def test_peak_interpolation(left, center, right, frac):
    re = np.zeros(N, dtype=np.int64)
    im = np.zeros(N, dtype=np.int64)
    re[[1022, 1023, 0]] = [left, center, right]
    result = gm.peak(re, im)
    assert result["k"] == (1023 if center else 0)
    assert result["frac"] == frac
    assert result["position"] == (64 * result["k"] + frac + 32768) % 65536 - 32768


def test_peak_interpolation_of_a_sinc():
    n = np.arange(N)
    for offset in (0.0, 0.1, 0.25, 0.4, 0.5, 0.6, 0.9):
        spectrum = np.fft.fft(20000 * np.exp(2j * np.pi * (100 + offset) * n / N)) / N
        re = np.round(spectrum.real).astype(np.int64)
        im = np.round(spectrum.imag).astype(np.int64)
        position = gm.peak(re, im)["position"] / 64
        assert abs(position - (100 + offset)) < 1.5 / 64


# -----------------------------------------------------------------------------
# Signal and estimates
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("tau, freq", [(3.4, 0.15), (-7.3, 2.6), (25.5, -1.2)])
def test_peaks_at_f_minus_tau_and_f_plus_tau(tau, freq):
    z = rs.exchange(1, tau, freq)
    n = np.arange(N)
    up = z[:N] * np.conj(rs.up_chirp(n))
    down = z[N:] * rs.up_chirp(n)
    for symbol, truth in ((up, freq - tau), (down, freq + tau)):
        fine = np.abs(np.fft.fft(symbol, 64 * N))
        found = np.argmax(fine) / 64
        error = (found - truth + N / 2) % N - N / 2
        assert abs(error) <= 1 / 64

    i, q = capture(1, tau, freq)
    run = run_symbols(i, q, 1)[0]
    for side, truth in (("up", freq - tau), ("down", freq + tau)):
        error = (run[side]["k"] - truth + N / 2) % N - N / 2
        assert abs(error) <= 0.5 + 1e-9


ESTIMATE_POINTS = [(3.4, 0.15), (-7.3, 2.6), (0.5, -0.3), (12.25, -1.8), (-40.7, 0.45)]


@pytest.mark.parametrize("tau, freq", ESTIMATE_POINTS)
def test_estimates_within_tenth(tau, freq):
    i, q = capture(1, tau, freq)
    run = run_symbols(i, q, 1)[-1]
    assert abs(run["freq"] / 64 - freq) < 0.1
    assert abs(run["tau"] / 64 - tau) < 0.1


def offset_runs(held_f):
    i, q = capture(4, 0.0, 0.25, sigma=50, seed=3)
    state = gm.new_state()
    if held_f is not None:
        state["est"] = HeldFrequency(held_f)
    return run_symbols(i, q, 4, state=state)


def test_offset_sum_coherent_with_frequency_term():
    runs = offset_runs(16384)
    single = runs[0]["up"]["magnitude"]
    assert runs[-1]["up"]["magnitude"] > 3.8 * single


def test_offset_sum_cancels_without_frequency_term():
    runs = offset_runs(0)
    single = runs[0]["up"]["magnitude"]
    assert runs[-1]["up"]["magnitude"] < 0.3 * single


def test_offset_sum_coherent_with_estimated_frequency():
    runs = offset_runs(None)
    single = runs[0]["up"]["magnitude"]
    assert runs[-1]["up"]["magnitude"] >= 3 * single
    assert runs[-1]["down"]["magnitude"] >= 3 * runs[0]["down"]["magnitude"]


# -----------------------------------------------------------------------------
# Wrap checks
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("dw", [14, 15, 16])
def test_clipped_stream_does_not_wrap(dw):
    spec = gen_cases.CASES["clipped"]
    trig, i, q, triggers = gen_cases.build_stream(spec)
    check = gm.WrapCheck(strict=False)
    cfg = gm.encode_cfg(spec["pairs"], False, False, spec["delay"])
    results, status, _ = gm.run_case(trig, i, q, cfg, 0, False, spec["half"], dw=dw,
                                     check=check)
    assert status == 0 and len(results) == 1
    assert not check.wrapped, check.flags


def test_mixer_without_guard_bit_wraps():
    i = np.full(N, -2048)
    q = np.full(N, -2048)
    check = gm.WrapCheck(strict=False)
    gm.mix(i, q, True, 16, check, shift=27 - 16)
    assert check.wrapped
    with pytest.raises(gm.WrapError):
        gm.mix(i, q, True, 16, gm.WrapCheck(), shift=27 - 16)


def test_fft_input_beyond_guard_wraps():
    n = np.arange(N)
    tone = 32767 * np.sqrt(2) * np.exp(2j * np.pi * 3 * n / N + 1j * np.pi / 4)
    re = np.clip(np.round(tone.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(tone.imag), -32768, 32767).astype(np.int64)
    check = gm.WrapCheck(strict=False)
    fft_natural(re, im, 16, check)
    assert any(name.startswith("fft stage") for name, _ in check.flags)


def test_accumulator_wrap_flagged():
    acc = [np.full(N, 2 ** 31 - 10, dtype=np.int64), np.zeros(N, dtype=np.int64)]
    check = gm.WrapCheck(strict=False)
    gm.accumulate(acc, 2, np.full(N, 20, dtype=np.int64), np.zeros(N, dtype=np.int64), check)
    assert ("accumulator re", N) in check.flags


# -----------------------------------------------------------------------------
# Exchange rules
# -----------------------------------------------------------------------------

def test_trigger_detection():
    trig = np.zeros(20, dtype=bool)
    trig[[0, 1, 2, 3]] = True
    trig[[8, 9]] = True
    trig[15] = True
    assert gm.trigger_lines(trig) == [8, 15]


def test_estimates_cleared_at_start_unless_kept():
    spec = gen_cases.CASES["reset"]
    trig, i, q, _ = gen_cases.build_stream(spec)
    for keep, cleared in ((False, True), (True, False)):
        state = gm.new_state()
        state["est"].load(640, 960)
        cfg = gm.encode_cfg(1, False, keep, spec["delay"])
        records = []
        gm.run_case(trig, i, q, cfg, 0, False, spec["half"], state=state, dump=records)
        assert (records[0]["est_t"] == 0) == cleared


def test_estimates_follow_pairs():
    i, q = capture(3, 3.4, 0.15)
    state = gm.new_state()
    records = []
    check = gm.WrapCheck()
    runs = []
    for m in range(6):
        gm.process_symbol(state, m, i[m * N:(m + 1) * N], q[m * N:(m + 1) * N], 16, check,
                          records)
        if m % 2:
            gm.peak_run(state)
            runs.append((state["est"].f, state["est"].t))
    assert [r["est_f"] for r in records] == [0, 0, runs[0][0], runs[0][0], runs[1][0], runs[1][0]]
    assert [r["est_t"] for r in records] == [0] * 6

    # the next exchange takes the last T at its first symbol and holds it
    records = []
    for m in range(6):
        gm.process_symbol(state, m, i[m * N:(m + 1) * N], q[m * N:(m + 1) * N], 16, check,
                          records)
        if m % 2:
            gm.peak_run(state)
    assert runs[-1][1] != 0
    assert [r["est_t"] for r in records] == [runs[-1][1]] * 6
    for r in records:
        rotated = gm.rotate(*r["bins"], r["m"], r["est_f"], runs[-1][1], 16, gm.WrapCheck())
        assert all(np.array_equal(a, b) for a, b in zip(rotated, r["rotated"]))


def test_overrun_above_budget():
    assert gm.overruns(20000)
    assert not gm.overruns(38460)
    with pytest.raises(ValueError):
        gm.overruns(26000)


def test_blind_trigger_after_capture_is_refused():
    spec = dict(gen_cases.CASES["partial"])
    trig, i, q, triggers = gen_cases.build_stream(spec)
    early = triggers[1] - gen_cases.CONTINUOUS_GAP + 4
    trig[early] = True
    cfg = gm.encode_cfg(spec["pairs"], True, False, spec["delay"])
    with pytest.raises(ValueError, match="within 8 samples"):
        gm.run_case(trig, i, q, cfg, 0, True, spec["half"])


def moved_second_trigger(name, lines_after):
    spec = gen_cases.CASES[name]
    trig, i, q, triggers = gen_cases.build_stream(spec)
    last = triggers[1] - gen_cases.CONTINUOUS_GAP
    trig[triggers[1]:triggers[1] + gen_cases.TRIGGER_WIDTH] = False
    trig[last + lines_after:last + lines_after + gen_cases.TRIGGER_WIDTH] = True
    cfg = gm.encode_cfg(spec["pairs"], True, False, spec["delay"])
    return gm.run_case(trig, i, q, cfg, 0, True, spec["half"])


def test_stop_bounds_precede_earliest_result():
    assert gm.SEEN_BEFORE_STOP_PS < gm.FFT_BUSY_MIN * gm.CLK_PERIOD_PS
    assert gm.seen_before_stop(600, gen_cases.RATE_13)
    assert gm.seen_before_stop(150, gen_cases.RATE_3)
    assert not gm.seen_before_stop(1700, gen_cases.RATE_13)
    assert not gm.seen_before_stop(425, gen_cases.RATE_3)


@pytest.mark.parametrize("name, lines_after, results", [
    ("workload", 600, 2), ("workload", 1700, 1), ("partial", 150, 2), ("partial", 425, 1)])
def test_stop_ends_an_exchange_without_trigger(name, lines_after, results):
    found, status, exchanges = moved_second_trigger(name, lines_after)
    assert status == 0 and len(found) == results
    last = exchanges[0]["last_line"]
    assert [e["trigger_line"] - last for e in exchanges[1:]] == [lines_after] * (results - 1)


@pytest.mark.parametrize("name, lines_after", [("workload", 601), ("partial", 151),
                                               ("partial", 300)])
def test_trigger_racing_the_stop_is_refused(name, lines_after):
    with pytest.raises(ValueError, match="races the STOP"):
        moved_second_trigger(name, lines_after)


def test_continuous_second_exchange_keeps_magnitude():
    spec = gen_cases.CASES["workload"]
    trig, i, q, _ = gen_cases.build_stream(spec)
    cfg = gm.encode_cfg(spec["pairs"], True, False, spec["delay"])
    _, _, exchanges = gm.run_case(trig, i, q, cfg, 0, True, spec["half"])
    first, second = (e["runs"][-1] for e in exchanges)
    single = exchanges[0]["runs"][0]
    for side in ("up", "down"):
        assert second[side]["magnitude"] >= 0.9 * first[side]["magnitude"]
        assert second[side]["magnitude"] >= 2.5 * single[side]["magnitude"]


def test_trigger_before_start_is_ignored():
    spec = gen_cases.CASES["trigger"]
    trig, i, q, triggers = gen_cases.build_stream(spec)
    cfg = gm.encode_cfg(1, False, False, spec["delay"])
    _, _, exchanges = gm.run_case(trig, i, q, cfg, spec["start_after"], False, spec["half"])
    assert [e["trigger_line"] for e in exchanges] == [400]
    _, _, exchanges = gm.run_case(trig, i, q, cfg, 0, False, spec["half"])
    assert [e["trigger_line"] for e in exchanges] == [20]


# -----------------------------------------------------------------------------
# Generator and command line
# -----------------------------------------------------------------------------

def snapshot(folder):
    return {p.relative_to(folder): p.read_bytes() for p in sorted(folder.rglob("*.hex"))}


def test_generator_is_deterministic(tmp_path):
    first, second = tmp_path / "first", tmp_path / "second"
    for out in (first, second):
        gen_cases.main(["--out", str(out)])
    assert snapshot(first) == snapshot(second)
    assert len(snapshot(first)) == 1 + 3 * len(gen_cases.CASES)


def test_committed_cases_are_current(tmp_path):
    committed = gm.cases_folder()
    if not (committed / "twiddle.hex").exists():
        pytest.fail(f"{committed} holds no generated cases")
    gen_cases.main(["--out", str(tmp_path)])
    assert snapshot(tmp_path) == snapshot(committed)


def test_case_file_formats():
    folder = gm.cases_folder()
    twiddle = (folder / "twiddle.hex").read_text().split()
    assert len(twiddle) == 256 and all(len(w) == 8 for w in twiddle)
    assert twiddle[0] == "00007fff" and twiddle[128] == "5a825a82"
    for name in gen_cases.CASES:
        config = (folder / name / "config.hex").read_text().split()
        samples = (folder / name / "samples.hex").read_text().split()
        expected = (folder / name / "expected.hex").read_text().split()
        assert len(config) == 7 and all(len(w) == 8 for w in config)
        assert int(config[3], 16) == len(samples)
        assert all(len(w) == 7 for w in samples)
        assert int(config[1], 16) == len(expected)
        assert all(len(w) == 48 for w in expected)


def test_dump_command(tmp_path):
    out = tmp_path / "dump"
    done = subprocess.run([sys.executable, str(HERE / "gusty_model.py"), "dump",
                           "--case", "bist", "--out", str(out)],
                          capture_output=True, text=True)
    assert done.returncode == 0, done.stdout + done.stderr
    assert len((out / "sym00_mixer.hex").read_text().split()) == N
    assert len((out / "sym01_stage8.hex").read_text().split()) == N
    assert len((out / "sym01_acc_dn_b1.hex").read_text().split()) == N // 2
    assert "pair 0 est" in (out / "peak.txt").read_text()
