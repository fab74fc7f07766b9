#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Testbench stimulus and expected streams from the model
# ============================================================================

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import orris_model as om  # noqa: E402

BODY_LEN = 3780
SYMBOL_RATE = 7.56e6
CORE_CLOCK = 80e6


# ----------------------------------------------------------------------------
# Channel and samples
# ----------------------------------------------------------------------------

def transmitted_guard(mode, seed):
    """Guard chips as +/-1 so that the window sees c[n + 255 - d]."""
    guard = om.GUARD_LEN[mode]
    start = guard - om.WINDOW_LEN[mode] - 255
    period = (1 << om.LFSR_BITS[mode]) - 1
    chips = om.lfsr_chips(mode, seed, period)
    return np.array([1 - 2 * chips[(q - start) % period] for q in range(guard)])


def guard_samples(mode, seed, paths, noise, rng, chips=None):
    """Received guard: paths = {delay: complex gain}, nothing before the guard."""
    if chips is None:
        chips = transmitted_guard(mode, seed)
    guard = len(chips)
    y = np.zeros(guard, dtype=complex)
    for delay, gain in paths.items():
        y[delay:] += gain * chips[:guard - delay]
    y += noise * (rng.standard_normal(guard) + 1j * rng.standard_normal(guard))
    y_i = np.clip(np.round(y.real), -2048, 2047).astype(int)
    y_q = np.clip(np.round(y.imag), -2048, 2047).astype(int)
    return list(zip(y_i.tolist(), y_q.tolist()))


def random_paths(rng, count, power, delays=None, limit=256):
    if delays is None:
        delays = []
    pool = [d for d in range(limit) if d not in delays]
    extra = rng.choice(pool, size=count - len(delays), replace=False).tolist()
    chosen = sorted(delays + extra)
    gains = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    gains *= np.exp(-np.arange(count) / 6.0)
    rng.shuffle(gains)
    gains *= np.sqrt(power / np.sum(np.abs(gains) ** 2))
    return dict(zip(chosen, gains.tolist()))


def drift(paths, frame, rate):
    out = {}
    for k, (delay, gain) in enumerate(sorted(paths.items())):
        phase = rate * frame * (1 + 0.3 * k)
        scale = 1.0 + 0.02 * rate * frame * np.sin(k)
        out[delay] = gain * scale * np.exp(1j * phase)
    return out


# ----------------------------------------------------------------------------
# Frame records
# ----------------------------------------------------------------------------

def frame(pin_mode, paths, rng, noise=4.0, mode_src=0, taps=16, iterations=6,
          lam=0xF000, seed420=0x01, seed945=0x001, enable=1,
          body=BODY_LEN, write_in_guard=False, dropped=False, chips=None):
    seed = om.clamp_seed420(seed420) if pin_mode == om.PN420 else om.clamp_seed945(seed945)
    guard = guard_samples(pin_mode, seed, paths, noise, rng, chips)
    return {
        "pin_mode": pin_mode, "mode_src": mode_src, "enable": enable,
        "taps": taps, "iterations": iterations, "lambda": lam,
        "seed420": seed420, "seed945": seed945, "body": body,
        "write_in_guard": write_in_guard, "dropped": dropped, "guard": guard,
        "samples": guard + [(0, 0)] * body, "paths": paths,
    }


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    rng = np.random.default_rng(945)
    paths = random_paths(rng, 16, 600.0 ** 2, delays=[0, 255])
    return [frame(om.PN945, drift(paths, f, 0.03), rng) for f in range(4)]


def case_backpressure():
    frames = case_workload()
    for fr in frames:
        fr["iterations"] = 2
        fr["body"] = 1200
        fr["samples"] = fr["guard"] + [(0, 0)] * fr["body"]
    frames[2]["dropped"] = True
    return frames


def case_pn420():
    rng = np.random.default_rng(420)
    paths = random_paths(rng, 10, 550.0 ** 2, delays=[0], limit=255)
    return [frame(om.PN420, drift(paths, f, 0.03), rng, seed420=0x5A)
            for f in range(3)]


def case_modes():
    rng = np.random.default_rng(7)
    paths = random_paths(rng, 6, 500.0 ** 2, delays=[0], limit=200)
    seeds = {"seed420": 0xC3, "seed945": 0x1A5, "iterations": 2}
    return [
        frame(om.PN945, paths, rng, mode_src=0, **seeds),
        frame(om.PN420, paths, rng, mode_src=0, **seeds),
        frame(om.PN420, paths, rng, mode_src=2, **seeds),
        frame(om.PN945, paths, rng, mode_src=1, **seeds),
        frame(om.PN945, paths, rng, mode_src=3, write_in_guard=True, **seeds),
        frame(om.PN945, paths, rng, mode_src=1, **seeds),
        frame(om.PN945, paths, rng, mode_src=0, **seeds),
    ]


def case_r1():
    rng = np.random.default_rng(1)
    paths = {0: 900.0 + 300.0j}
    return [frame(om.PN420, paths, rng, noise=2.0, iterations=2) for _ in range(3)]


def case_r2():
    rng = np.random.default_rng(2)
    paths = {77: -700.0 + 450.0j}
    frames = [frame(om.PN945, paths, rng, taps=1, iterations=1) for _ in range(2)]
    frames += [frame(om.PN945, paths, rng, taps=1, iterations=6) for _ in range(2)]
    return frames


def case_r9():
    rng = np.random.default_rng(9)
    before = {20: 800.0 - 200.0j}
    after = {20: 800.0 - 200.0j, 140: 300.0 + 250.0j}
    frames = [frame(om.PN945, before, rng, lam=0xFF00, iterations=2) for _ in range(3)]
    frames += [frame(om.PN945, after, rng, lam=0xFF00, iterations=2) for _ in range(4)]
    return frames


def case_carry255():
    rng = np.random.default_rng(255)
    first = {10: 500.0 + 100.0j, 255: 700.0 - 300.0j}
    second = {0: 900.0 + 200.0j, 60: 200.0 - 150.0j}
    return [
        frame(om.PN945, first, rng, iterations=2),
        frame(om.PN420, second, rng, iterations=2),
        frame(om.PN945, first, rng, iterations=2),
    ]


def case_skip():
    rng = np.random.default_rng(11)
    paths = random_paths(rng, 5, 500.0 ** 2, delays=[3])
    return [
        frame(om.PN945, paths, rng, iterations=2),
        frame(om.PN945, paths, rng, enable=0, iterations=2),
        frame(om.PN420, paths, rng, mode_src=2, body=380, iterations=2),
        frame(om.PN945, paths, rng, iterations=2),
    ]


def case_resets():
    frames = case_pn420()
    for fr in frames:
        fr["iterations"] = 2
    return frames


def case_silent():
    rng = np.random.default_rng(1763)
    paths = random_paths(rng, 5, 8.0, limit=255)
    return [frame(om.PN420, paths, rng, noise=0.3, lam=0)]


def case_clamp():
    rng = np.random.default_rng(12)
    paths = {5: 600.0 + 600.0j, 90: -300.0 + 100.0j}
    return [
        frame(om.PN945, paths, rng, taps=0, iterations=7, lam=0xFFFF, seed945=0),
        frame(om.PN420, paths, rng, taps=31, iterations=0, lam=0x0000, seed420=0),
    ]


def case_fullscale():
    rng = np.random.default_rng(2047)
    paths = {0: 1900.0 - 600.0j, 31: -900.0 + 700.0j, 200: 400.0j}
    return [frame(om.PN945, paths, rng, noise=1.0) for _ in range(2)]


# Ghost case: a vanished path and a steady tap, each brought to e = +129
# above 256x by one frame at a moderate LAMBDA and then run at 0xFF00
GHOST_STEADY = 77
GHOST_DELAY = 40
GHOST_TOP = 0xFF00


def tracker_lambda(high, low, error=129):
    """Smallest LAMBDA that takes H = 256 * high to 256 * low + error."""
    for lam in range(1, om.LAMBDA_MAX + 1):
        if all(om.rnd(lam * 256 * (a - b), 16) == error for a, b in zip(high, low)):
            return lam
    raise AssertionError("no LAMBDA gives e = %d" % error)


def case_ghost():
    rng = np.random.default_rng(129)
    steady = {GHOST_STEADY: 20.0 + 20.0j}
    strong = {GHOST_STEADY: 32.0 + 32.0j}
    path = {GHOST_DELAY: 12.0 + 12.0j}

    def ghost_frame(paths, lam):
        return frame(om.PN420, paths, rng, noise=0.0, taps=1, iterations=1, lam=lam)

    frames = [ghost_frame(path, 0), ghost_frame({}, 0)]
    frames += [ghost_frame({}, GHOST_TOP) for _ in range(3)]
    frames += [ghost_frame(steady, 0), ghost_frame(strong, 0), ghost_frame(steady, 0)]
    frames += [ghost_frame(steady, GHOST_TOP) for _ in range(3)]

    traces = [r["trace"] for r in om.run_frames(frames[:7], 12)]
    frames[1]["lambda"] = tracker_lambda(traces[0]["x"][GHOST_DELAY], (0, 0))
    low = traces[5]["x"][GHOST_STEADY]
    frames[7]["lambda"] = tracker_lambda(traces[6]["x"][GHOST_STEADY], low)
    return frames


# Standard case: phase-zero guards of the DTMB framing standard, written out
# from the standard's chip recurrence c[k + n] = XOR of c[k + t] over the taps
# t and the header's first chips, so that the model's generator is not used
STANDARD_HEADERS = {
    om.PN420: ((1, 0, 1, 1, 0, 0, 0, 0), (0, 2, 3, 7)),
    om.PN945: ((1, 1, 1, 1, 1, 0, 1, 1, 1), (0, 1, 2, 7)),
}
STANDARD_SEED420 = 0x0D
STANDARD_SEED945 = 0x063
STANDARD_ERROR_DB = -30.0


def standard_guard(mode):
    first, taps = STANDARD_HEADERS[mode]
    chips = list(first)
    while len(chips) < om.GUARD_LEN[mode]:
        k = len(chips) - len(first)
        chips.append(sum(chips[k + t] for t in taps) & 1)
    return np.array([1 - 2 * c for c in chips])


def case_standard():
    rng = np.random.default_rng(13)
    channels = [
        (om.PN420, {0: 480.0 - 200.0j, 37: -310.0 + 160.0j}),
        (om.PN945, {0: 400.0 + 300.0j, 18: -250.0 + 480.0j, 141: 120.0 - 90.0j}),
        (om.PN420, {3: -480.0 + 480.0j, 60: 300.0 + 20.0j, 131: -90.0 - 240.0j, 254: 150.0 + 70.0j}),
        (om.PN945, {0: 350.0 - 480.0j, 77: -420.0 - 100.0j, 200: 200.0 + 260.0j, 255: -130.0 + 40.0j}),
    ]
    return [frame(mode, paths, rng, noise=0.0, taps=16, iterations=5, lam=0,
                  seed420=STANDARD_SEED420, seed945=STANDARD_SEED945, chips=standard_guard(mode))
            for mode, paths in channels]


def stream_error_db(trace, paths):
    """Error of the streamed taps against 16 h, in dB of the power of 16 h."""
    taps = np.array([complex(om.to_signed(w >> 16, 16), om.to_signed(w, 16)) for w in trace["words"]])
    truth = np.zeros(om.DELAYS, dtype=complex)
    for delay, gain in paths.items():
        truth[delay] = 16 * gain
    return 10 * np.log10(np.sum(np.abs(taps - truth) ** 2) / np.sum(np.abs(truth) ** 2))


CASES = {
    "workload": case_workload,
    "backpressure": case_backpressure,
    "pn420": case_pn420,
    "modes": case_modes,
    "r1": case_r1,
    "r2": case_r2,
    "r9": case_r9,
    "carry255": case_carry255,
    "skip": case_skip,
    "resets": case_resets,
    "silent": case_silent,
    "clamp": case_clamp,
    "fullscale": case_fullscale,
    "ghost": case_ghost,
    "standard": case_standard,
}


# ----------------------------------------------------------------------------
# Case purposes
# ----------------------------------------------------------------------------

def full_gain(trace, delay, gain, tolerance=0.02):
    x = trace["x"][delay]
    return abs(complex(*x) - 16 * gain) <= tolerance * abs(16 * gain)


# The solver's divider shifts numerator bits 3:0 and then zeros into its
# remainder. This faulty one shifts bits 3:2 in every cycle, which changes a
# quotient only for divisors below about 2^18 and a solved gain only for far
# smaller ones.
def quotient_without_low_bits(numerator, denominator):
    if numerator >= denominator << 4:
        return om.QUOTIENT_MAX
    tail = ((numerator >> 2) & 3) * 0x55555
    return (((numerator >> 4) << 20) + tail) // denominator


def stream_with_divider(frames, lanes, divide):
    kept = om.quotient
    om.quotient = divide
    try:
        records = om.run_frames(frames, lanes)
    finally:
        om.quotient = kept
    return [w for r in records if r["trace"] is not None for w in r["trace"]["words"]]


def check_case(name, frames, records, lanes):
    traces = [r["trace"] for r in records]
    cap = 6 if lanes >= 16 else 5
    if name == "r1":
        for fr, tr in zip(frames, traces):
            assert tr["mode"] == om.PN420 and tr["taps_out"][255] == (0, 0)
            assert 255 not in [d for d, _ in tr["kept"]]
            assert full_gain(tr, 0, fr["paths"][0])
    if name == "r2":
        for k, tr in enumerate(traces):
            assert [d for d, _ in tr["kept"]] == [77]
            first = tr["steps"][0]["slots"]
            assert sum(1 for s in first if s[1]) == 1
            if k > 0:
                assert first[0][0] == 77 and not first[16][1]
    if name == "carry255":
        assert 255 in [d for d, _ in traces[0]["kept"]]
        assert 255 not in traces[1]["carried_priors"]
        assert traces[1]["flags"][255] == 0 and traces[1]["taps_out"][255] == (0, 0)
        assert full_gain(traces[1], 0, frames[1]["paths"][0])
    if name == "modes":
        assert [r["mode"] for r in records] == [1, 0, 1, 0, 1, 0, 1]
    if name == "skip":
        assert [r["status"] for r in records] == ["window", "disabled", "abandoned", "window"]
        assert traces[3]["carried_priors"] == sorted(d for d, _ in traces[0]["kept"])
    if name == "clamp":
        assert (traces[0]["taps"], traces[0]["iterations"], traces[0]["lambda"]) == (1, cap, om.LAMBDA_MAX)
        assert (traces[1]["taps"], traces[1]["iterations"], traces[1]["lambda"]) == (16, 1, 0)
        assert traces[0]["seed"] == 1 and traces[1]["seed"] == 1
    if name == "r9":
        assert all(fr["lambda"] == 0xFF00 and tr["lambda"] == om.LAMBDA_MAX for fr, tr in zip(frames, traces))
        assert 140 not in [d for d, _ in traces[2]["kept"]]
        assert all(140 in [d for d, _ in tr["kept"]] for tr in traces[3:])
    if name == "backpressure":
        assert traces[2] is None
        assert traces[3]["carried_priors"] == sorted(d for d, _ in traces[1]["kept"])
    if name == "silent":
        assert all(abs(v) <= 8 for fr in frames for sample in fr["guard"] for v in sample)
        divisors = [step["rr_before"] for tr in traces for it in tr["steps"] for step in it["cg"]]
        assert min(d for d in divisors if d > 0) < 1 << 10
        words = [w for tr in traces for w in tr["words"]]
        assert stream_with_divider(frames, lanes, quotient_without_low_bits) != words
    if name == "resets":
        assert all(tr["mode"] == om.PN420 and tr["iterations"] == 2 for tr in traces)
    if name == "ghost":
        steady = [tr["taps_out"][GHOST_STEADY] for tr in traces]
        vanished = [tr["taps_out"][GHOST_DELAY] for tr in traces]
        x = traces[5]["x"][GHOST_STEADY]
        assert steady[5] == x and all(tr["x"][GHOST_STEADY] == x for tr in traces[7:])
        assert all(tr["x"][GHOST_DELAY] == (0, 0) for tr in traces[1:5])
        for first in (1, 7):
            delay = GHOST_DELAY if first == 1 else GHOST_STEADY
            target = (0, 0) if first == 1 else x
            h = traces[first]["h"][delay]
            assert all(h[c] - 256 * target[c] == 129 for c in range(2))
            assert all(tr["lambda"] == om.LAMBDA_MAX for tr in traces[first + 1:first + 4])

            # The released clamp keeps e at +128 and streams x + 1
            for _ in range(3):
                (h,), (tap,) = om.tracker([h], [target], GHOST_TOP, om.PN945)
            assert tap == (target[0] + 1, target[1] + 1)
        assert vanished[3:5] == [(0, 0), (0, 0)] and steady[9:11] == [x, x]
        assert vanished[2] != (0, 0) and steady[8] != x
    if name == "standard":
        for k, (fr, tr) in enumerate(zip(frames, traces)):
            assert (tr["taps"], tr["iterations"], tr["lambda"]) == (16, 5, 0)
            assert 2 <= len(fr["paths"]) <= 4
            assert all(max(abs(g.real), abs(g.imag)) <= 480 for g in fr["paths"].values())
            error = stream_error_db(tr, fr["paths"])
            print("standard frame %d %s: %.1f dB against 16 h" % (
                k, "PN420" if tr["mode"] == om.PN420 else "PN945", error))
            assert error <= STANDARD_ERROR_DB
        assert {tr["mode"] for tr in traces} == {om.PN420, om.PN945}
    if name == "workload":
        assert all(tr is not None and tr["iterations"] == cap for tr in traces)
        assert len(frames[0]["paths"]) == 16 and 0 in frames[0]["paths"] and 255 in frames[0]["paths"]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def word_a(fr, record):
    expect = 1 if record["trace"] is not None else 0
    return (fr["pin_mode"]
            | record["mode"] << 1
            | (fr["mode_src"] & 3) << 2
            | (fr["taps"] & 0x1F) << 4
            | (fr["iterations"] & 0x7) << 9
            | expect << 12
            | int(fr["write_in_guard"]) << 13
            | (fr["enable"] & 1) << 14
            | int(fr["dropped"]) << 15
            | (fr["lambda"] & 0xFFFF) << 16)


def word_b(fr):
    assert fr["body"] % 20 == 0 and fr["body"] // 20 < 256
    return ((fr["seed420"] & 0xFF)
            | (fr["body"] // 20) << 8
            | (fr["seed945"] & 0x1FF) << 16)


def counters(records):
    completed = sum(1 for r in records if r["trace"] is not None)
    dropped = sum(1 for r in records if r["status"] == "dropped")
    abandoned = 0
    partial = False
    for record in records:
        if record["status"] == "unstarted":
            continue
        if partial:
            abandoned += 1
        partial = record["status"] == "abandoned"
    return completed, dropped, abandoned


def write_case(name, frames, out_dir, lanes):
    records = om.run_frames(frames, lanes)
    check_case(name, frames, records, lanes)
    with open(os.path.join(out_dir, name + ".frames.hex"), "w") as fh:
        fh.write("%08x\n" % len(frames))
        for fr, record in zip(frames, records):
            fh.write("%08x\n%08x\n" % (word_a(fr, record), word_b(fr)))
    with open(os.path.join(out_dir, name + ".smp.hex"), "w") as fh:
        for fr in frames:
            for i, q in fr["guard"]:
                fh.write("%06x\n" % (((i & 0xFFF) << 12) | (q & 0xFFF)))
    with open(os.path.join(out_dir, name + ".exp.hex"), "w") as fh:
        for record in records:
            if record["trace"] is not None:
                for word in record["trace"]["words"]:
                    fh.write("%08x\n" % word)
    samples = sum(len(fr["samples"]) for fr in frames)
    completed, dropped, abandoned = counters(records)
    return {
        "name": name, "frames": len(frames), "expected": completed,
        "dropped": dropped, "abandoned": abandoned, "samples": samples,
        "length_ms": samples / SYMBOL_RATE * 1e3, "records": records,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--lanes", type=int, default=12)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    print("%-12s %6s %8s %7s %9s %8s %10s" % (
        "case", "frames", "expected", "dropped", "abandoned", "samples", "length_ms"))
    for name in args.cases:
        info = write_case(name, CASES[name](), args.out, args.lanes)
        print("%-12s %6d %8d %7d %9d %8d %10.3f" % (
            name, info["frames"], info["expected"], info["dropped"],
            info["abandoned"], info["samples"], info["length_ms"]))


if __name__ == "__main__":
    main()
