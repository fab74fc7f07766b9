#!/usr/bin/env python3
# ============================================================================
# selftest.py  Checks of the reference model's corner cases
# ============================================================================

import argparse
import random
import sys

import numpy as np

import orris_model as om

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# ----------------------------------------------------------------------------
# Chips
# ----------------------------------------------------------------------------

@check
def lfsr_period():
    for mode, period in ((om.PN420, 255), (om.PN945, 511)):
        chips = om.lfsr_chips(mode, 1, 2 * period)
        assert chips[:period] == chips[period:]
        assert all(chips[:p] != chips[p:p + p] for p in range(1, period) if period % p == 0)
        assert sum(chips[:period]) == (period + 1) // 2


@check
def lfsr_state_is_chip_window():
    for mode, seed in ((om.PN420, 0x5A), (om.PN945, 0x1A5)):
        chips = om.lfsr_chips(mode, seed)
        assert om.lfsr_state(chips, 0, mode) == seed
        state = om.lfsr_state(chips, 100, mode)
        assert om.lfsr_chips(mode, state, 50) == chips[100:150]


# Phase-zero guards of the DTMB framing standard: the header's first chips,
# the recurrence c[k + n] = XOR of c[k + t] over the taps t, the seed that
# gives chip index 0 and the guard sample that carries it
STANDARD_GUARDS = (
    (om.PN420, 255, (1, 0, 1, 1, 0, 0, 0, 0), (0, 2, 3, 7), 0x0D, 0),
    (om.PN945, 511, (1, 1, 1, 1, 1, 0, 1, 1, 1), (0, 1, 2, 7), 0x063, 434),
)


@check
def standard_headers():
    faults = []
    for mode, period, first, taps, seed, start in STANDARD_GUARDS:
        name = "PN420" if mode == om.PN420 else "PN945"
        header = list(first)
        while len(header) < 2 * period:
            k = len(header) - len(first)
            header.append(sum(header[k + t] for t in taps) & 1)
        assert header[:period] == header[period:]
        assert all(header[p:p + period] != header[:period] for p in range(1, period))
        assert start == om.GUARD_LEN[mode] - om.WINDOW_LEN[mode] - 255

        chips = om.lfsr_chips(mode, seed, 2 * period)
        if chips[:period] != chips[period:] or any(chips[p:p + period] == chips[:period] for p in range(1, period)):
            faults.append("%s period is not %d" % (name, period))
        guard = [chips[(q - start) % period] for q in range(period)]
        differ = sum(a != b for a, b in zip(guard, header))
        if differ:
            faults.append("%s header differs in %d of %d chips, first chips %s" % (
                name, differ, period, "".join(map(str, guard[:len(first)]))))
    assert not faults, "; ".join(faults)


@check
def only_pn420_delay_255_aliases():
    for mode in (om.PN420, om.PN945):
        chips = om.lfsr_chips(mode, 1)
        length = om.WINDOW_LEN[mode]
        seen = {}
        pairs = []
        for d in range(om.DELAYS):
            key = tuple(om.chip_window(chips, d, length))
            if key in seen:
                pairs.append((seen[key], d))
            seen[key] = d
        assert pairs == ([(0, 255)] if mode == om.PN420 else [])


# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

@check
def top_k_ties_keep_lower_delay():
    rng = random.Random(3)
    for _ in range(200):
        mag = [rng.randrange(6) for _ in range(om.DELAYS)]
        mode = rng.choice((om.PN420, om.PN945))
        entries, winners = om.top_k(mag, mode, 16)
        reference = sorted(om.candidate_delays(mode), key=lambda d: (-mag[d], d))[:16]
        assert [d for d, _ in entries] == reference
        assert 255 not in winners or mode == om.PN945


@check
def merge_dedup_and_valid_flags():
    carried = [(77, (100, -5)), (3, (0, 0))]
    winners = [3, 77, 200, 9]
    slots = om.merge(carried, winners, 3)
    valid = [i for i in range(om.SLOTS) if slots[i][1]]
    assert valid == [0, 1, 18]
    assert slots[18][0] == 200 and slots[0][2] == (100, -5)
    assert all(slots[i][0] == 0 and slots[i][2] == (0, 0) for i in range(om.SLOTS) if not slots[i][1])


@check
def prune_ties_keep_lower_slot():
    slots = [(d, True, (0, 0)) for d in range(om.SLOTS)]
    x = [(0, 0)] * om.SLOTS
    x[5] = (3, -4)
    x[20] = (-7, 0)
    x[9] = (0, 7)
    x[30] = (8, 0)
    kept, kept_slots = om.prune(slots, x, 4)
    assert kept_slots == [30, 5, 9, 20]


# ----------------------------------------------------------------------------
# Gram and solver
# ----------------------------------------------------------------------------

@check
def gram_invalid_rows_and_product():
    chips = om.lfsr_chips(om.PN945, 1)
    slots = om.merge([(10, (0, 0)), (200, (0, 0))], [5, 10, 255], 3)
    matrix = om.gram(slots, chips, 256)
    a = om.chip_matrix(chips, 256)
    for i in range(om.SLOTS):
        for j in range(om.SLOTS):
            if slots[i][1] and slots[j][1]:
                expect = int(a[:, slots[i][0]] @ a[:, slots[j][0]])
            else:
                expect = 1 if i == j else 0
            assert matrix[i][j] == expect


@check
def invalid_slots_stay_zero():
    rng = random.Random(5)
    chips = om.lfsr_chips(om.PN945, 1)
    s_i = [rng.randrange(-30000, 30000) for _ in range(om.DELAYS)]
    s_q = [rng.randrange(-30000, 30000) for _ in range(om.DELAYS)]
    slots = om.merge([(40, (500, 500))], [40, 41, 0], 3)
    matrix = om.gram(slots, chips, 256)
    x, steps = om.cg_solve(matrix, slots, s_i, s_q)
    for i in range(om.SLOTS):
        if not slots[i][1]:
            assert x[i] == (0, 0)
            assert all(step["r"][i] == (0, 0) and step["p"][i] == (0, 0) for step in steps)


@check
def silent_input_gives_zero():
    estimator = om.Estimator()
    for mode in (om.PN945, om.PN420):
        length = om.WINDOW_LEN[mode]
        trace = estimator.run([0] * length, [0] * length, mode, 16, 6, 0xF000, 1, 1)
        assert all(v == (0, 0) for v in trace["x"])
        assert all(w == 0 for w in trace["words"])
        assert all(step["cg"][k]["alpha"] == 0 for step in trace["steps"] for k in range(4))


@check
def single_path_exact():
    for mode in (om.PN945, om.PN420):
        chips = om.lfsr_chips(mode, 1)
        a = om.chip_matrix(chips, om.WINDOW_LEN[mode])
        for delay in (0, 1, 128, 254):
            y = a[:, delay] * 1000
            trace = om.Estimator().run(list(y), list(-y // 2), mode, 4, 6, 0, 1, 1)
            assert abs(trace["x"][delay][0] - 16000) <= 4 and abs(trace["x"][delay][1] + 8000) <= 4
            assert trace["taps_out"][delay] == trace["x"][delay]


@check
def pn420_drops_delay_255():
    estimator = om.Estimator()
    estimator.flags[255] = 1
    estimator.flags[7] = 1
    estimator.h[255] = (256000, 0)
    chips = om.lfsr_chips(om.PN420, 1)
    y = om.chip_matrix(chips, 165)[:, 0] * 900
    trace = estimator.run(list(y), [0] * 165, om.PN420, 16, 6, 0xF000, 1, 1)
    assert trace["carried_priors"] == [7]
    assert trace["flags"][255] == 0 and trace["taps_out"][255] == (0, 0)
    assert trace["h"][255][0] == om.rnd(0xF000 * 256000, 16)
    assert abs(trace["x"][0][0] - 14400) <= 8


@check
def carried_list_limited_to_sixteen():
    estimator = om.Estimator()
    estimator.flags = [1] * om.DELAYS
    assert [d for d, _ in estimator.carried_from_priors(om.PN945)] == list(range(16))


# ----------------------------------------------------------------------------
# Tracker
# ----------------------------------------------------------------------------

@check
def tracker_steady_state():
    for lam in (0xF000, 0xFE00, om.LAMBDA_MAX):
        for x in (-700, -1, 0, 1, 555):
            for start in (0, 256 * x + 50000, 256 * x - 50000):
                h = [(start, start)]
                for _ in range(6000):
                    h, taps = om.tracker(h, [(x, x)], lam, om.PN945)
                assert taps[0][0] == x and abs(h[0][0] - 256 * x) <= 128


# One step above the clamp a tap held at e = +128 streams x + 1 for good
@check
def lambda_clamp_is_largest_exact():
    assert om.clamp_lambda(0xFFFF) == om.LAMBDA_MAX and om.clamp_lambda(om.LAMBDA_MAX) == om.LAMBDA_MAX
    for x in (-700, 0, 555):
        h = [(256 * x + 129, 256 * x + 129)]
        for _ in range(3):
            h, taps = om.tracker(h, [(x, x)], om.LAMBDA_MAX, om.PN945)
        assert taps[0] == (x, x)
        h = [(256 * x + 129, 256 * x + 129)]
        for _ in range(3):
            h, taps = om.tracker(h, [(x, x)], om.LAMBDA_MAX + 1, om.PN945)
        assert taps[0] == (x + 1, x + 1) and h[0][0] - 256 * x == 128


@check
def words_and_memory_images():
    assert om.pack16(-1, 2) == 0xFFFF0002
    assert om.prior_word(1, (0x123456, -1)) == 0x800056FF
    assert om.gain_word((-256, 0x7FFFFF)) == 0xFFFF7FFF
    matrix = [[i * 32 + j for j in range(32)] for i in range(32)]
    words = om.gram_words(matrix)
    assert words[3 * 16 + 5] == om.pack16(matrix[3][10], matrix[3][11])


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

@check
def capture_modes_and_abandon():
    guard = [(p, -p) for p in range(945)]
    body = [(0, 0)] * 100
    frames = [
        {"pin_mode": 1, "mode_src": 0, "samples": guard + body},
        {"pin_mode": 1, "mode_src": 1, "samples": guard + body},
        {"pin_mode": 0, "mode_src": 3, "samples": guard[:420] + body * 6},
        {"pin_mode": 0, "mode_src": 2, "samples": guard[:420] + body * 3},
        {"pin_mode": 0, "mode_src": 2, "samples": guard[:420] + body * 2},
        {"pin_mode": 1, "mode_src": 0, "enable": 0, "samples": guard},
    ]
    records = om.capture(frames)
    assert [r["status"] for r in records] == ["window", "window", "window", "abandoned", "unstarted", "disabled"]
    assert records[0]["y_i"][0] == 689 and records[1]["y_i"][0] == 255 and records[1]["window_len"] == 165
    assert records[2]["mode"] == om.PN945 and records[2]["y_i"] == [0] * 256


# ----------------------------------------------------------------------------
# Extremes
# ----------------------------------------------------------------------------

def widths(trials=40, seed=17):
    rng = np.random.default_rng(seed)
    worst = {"corr": 0, "q": 0, "pq": 0, "rr": 0}
    for trial in range(trials):
        mode = om.PN945 if trial % 2 else om.PN420
        length = om.WINDOW_LEN[mode]
        scale = 2047 if trial % 4 < 2 else 300
        y_i = rng.integers(-scale, scale + 1, length).tolist()
        y_q = rng.integers(-scale, scale + 1, length).tolist()
        trace = om.Estimator().run(y_i, y_q, mode, 16, 6, 0xF000, 1, 1)
        for step in trace["steps"]:
            worst["corr"] = max(worst["corr"], max(map(abs, step["corr_i"] + step["corr_q"])))
            for cg in step["cg"]:
                worst["q"] = max(worst["q"], max(max(abs(a), abs(b)) for a, b in cg["q"]))
                worst["pq"] = max(worst["pq"], abs(cg["pq"]))
                worst["rr"] = max(worst["rr"], cg["rr_before"])
    return {k: int(v).bit_length() for k, v in worst.items()}


def mutate():
    def wrong_insert(entries, key, value):
        position = len(entries)
        for index, (_, other) in enumerate(entries):
            if other <= value:
                position = index
                break
        entries.insert(position, (key, value))
        del entries[om.TOP_LEN:]
        return entries
    om.top_insert = wrong_insert


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutate", action="store_true")
    parser.add_argument("--widths", action="store_true")
    args = parser.parse_args()
    if args.mutate:
        mutate()
    failed = 0
    for function in CHECKS:
        try:
            function()
            print("PASS %s" % function.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL %s%s" % (function.__name__, ": %s" % error if str(error) else ""))
    if args.widths:
        for name, bits in widths().items():
            print("magnitude bits %-10s %d" % (name, bits))
    print("%d of %d checks failed" % (failed, len(CHECKS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
