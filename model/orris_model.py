# ============================================================================
# orris_model.py  Bit-exact reference model of the estimator
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PN420 = 0
PN945 = 1

GUARD_LEN = {PN420: 420, PN945: 945}
WINDOW_LEN = {PN420: 165, PN945: 256}
FRAME_LEN = {PN420: 4200, PN945: 4725}

LFSR_BITS = {PN420: 8, PN945: 9}
LFSR_MASK = {PN420: 0x8D, PN945: 0x087}

DELAYS = 256
CHIPS = 511
SLOTS = 32
CARRIED_SLOTS = 16
TOP_LEN = 16
CG_STEPS = 4

LAMBDA_MAX = 0xFEFF
QUOTIENT_MAX = (1 << 20) - 1

REG_RESET = {
    "enable": 0,
    "mode_src": 0,
    "taps": 16,
    "lambda": 0xF000,
    "seed420": 0x01,
    "seed945": 0x001,
}


# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------

def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack16(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def magnitude(pair):
    return abs(pair[0]) + abs(pair[1])


# ----------------------------------------------------------------------------
# Register clamps
# ----------------------------------------------------------------------------

def iter_cap_max(lanes=16):
    return 6 if lanes >= 16 else 5


def clamp_mode_src(value):
    value &= 3
    return 2 if value == 3 else value


def clamp_taps(value):
    return max(1, min(16, value & 0x1F))


def clamp_iter(value, lanes=16):
    return max(1, min(iter_cap_max(lanes), value & 0x7))


def clamp_lambda(value):
    return min(LAMBDA_MAX, value & 0xFFFF)


def clamp_seed420(value):
    value &= 0xFF
    return value if value else 0x01


def clamp_seed945(value):
    value &= 0x1FF
    return value if value else 0x001


def capture_mode(pin_mode, mode_src):
    mode_src = clamp_mode_src(mode_src)
    if mode_src == 0:
        return pin_mode
    return PN420 if mode_src == 1 else PN945


# ----------------------------------------------------------------------------
# Chips
# ----------------------------------------------------------------------------

def lfsr_chips(mode, seed, count=CHIPS):
    bits = LFSR_BITS[mode]
    mask = LFSR_MASK[mode]
    state = seed
    chips = []
    for _ in range(count):
        chips.append(state & 1)
        feedback = bin(state & mask).count("1") & 1
        state = (feedback << (bits - 1)) | (state >> 1)
    return chips


def chip_register(chips):
    value = 0
    for index, bit in enumerate(chips):
        value |= bit << index
    return value


def chip_window(chips, delay, length):
    return [chips[n + 255 - delay] for n in range(length)]


def chip_matrix(chips, length):
    # A[n, d] = +1 for chip 0, -1 for chip 1
    bits = np.array(chips, dtype=np.int64)
    index = np.arange(length)[:, None] + 255 - np.arange(DELAYS)[None, :]
    return 1 - 2 * bits[index]


def lfsr_state(chips, index, mode):
    bits = LFSR_BITS[mode]
    state = 0
    for k in range(bits):
        state |= chips[index + k] << k
    return state


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

def capture(frames):
    """Run capture on a list of frames.

    Each frame is a dict with pin_mode, mode_src, enable and samples (list of
    (I, Q) as driven after the header, guard and body).  Returns one record
    per frame: status ("window", "disabled", "abandoned", "unstarted",
    "dropped"), the capture mode, and the window y as lists of I and Q.  A
    frame marked "dropped" is one whose window the testbench makes find both
    observation banks in use.
    """
    records = []
    for frame in frames:
        mode = capture_mode(frame["pin_mode"], frame["mode_src"])
        guard = GUARD_LEN[mode]
        length = WINDOW_LEN[mode]
        start = guard - length
        samples = frame["samples"]
        window = samples[start:guard]
        record = {"mode": mode, "window_len": length}
        if len(samples) <= start:
            record["status"] = "unstarted"
        elif not frame.get("enable", 1):
            record["status"] = "disabled"
        elif len(samples) < guard:
            record["status"] = "abandoned"
        elif frame.get("dropped"):
            record["status"] = "dropped"
        else:
            record["status"] = "window"
        record["y_i"] = [s[0] for s in window]
        record["y_q"] = [s[1] for s in window]
        records.append(record)
    return records


# ----------------------------------------------------------------------------
# Residual
# ----------------------------------------------------------------------------

def residual(y_i, y_q, chips, carried):
    """r(n) = sat16(y(n) - rnd(S(n), 4)), carried = [(delay, (X_I, X_Q))]."""
    length = len(y_i)
    r_i = []
    r_q = []
    for n in range(length):
        sum_i = 0
        sum_q = 0
        for delay, gain in carried:
            sign = 1 - 2 * chips[n + 255 - delay]
            sum_i += sign * gain[0]
            sum_q += sign * gain[1]
        r_i.append(sat(y_i[n] - rnd(sum_i, 4), 16))
        r_q.append(sat(y_q[n] - rnd(sum_q, 4), 16))
    return r_i, r_q


# ----------------------------------------------------------------------------
# Correlation and score words
# ----------------------------------------------------------------------------

def candidate_delays(mode):
    return list(range(255)) if mode == PN420 else list(range(DELAYS))


def correlate(r_i, r_q, chips):
    length = len(r_i)
    matrix = chip_matrix(chips, length)
    corr_i = np.asarray(r_i, dtype=np.int64) @ matrix
    corr_q = np.asarray(r_q, dtype=np.int64) @ matrix
    return [int(v) for v in corr_i], [int(v) for v in corr_q]


def score_words(corr_i, corr_q):
    s_i = [sat(v >> 4, 16) for v in corr_i]
    s_q = [sat(v >> 4, 16) for v in corr_q]
    mag = [abs(a) + abs(b) for a, b in zip(s_i, s_q)]
    return s_i, s_q, mag


# ----------------------------------------------------------------------------
# Top-K insertion
# ----------------------------------------------------------------------------

def top_insert(entries, key, value):
    """Insert below every entry whose value is >= value, keep 16."""
    position = len(entries)
    for index, (_, other) in enumerate(entries):
        if other < value:
            position = index
            break
    entries.insert(position, (key, value))
    del entries[TOP_LEN:]
    return entries


def top_k(mag, mode, taps):
    entries = []
    for delay in candidate_delays(mode):
        top_insert(entries, delay, mag[delay])
    winners = [delay for delay, _ in entries[:taps]]
    return entries, winners


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

def merge(carried, winners, taps):
    """32 slots of (delay, valid, gain).  carried = [(delay, gain)]."""
    slots = []
    carried_delays = [delay for delay, _ in carried]
    for i in range(CARRIED_SLOTS):
        if i < len(carried):
            slots.append((carried[i][0], True, carried[i][1]))
        else:
            slots.append((0, False, (0, 0)))
    for j in range(TOP_LEN):
        if j < taps and j < len(winners) and winners[j] not in carried_delays:
            slots.append((winners[j], True, (0, 0)))
        else:
            slots.append((0, False, (0, 0)))
    return slots


# ----------------------------------------------------------------------------
# Gram matrix
# ----------------------------------------------------------------------------

def gram(slots, chips, length):
    windows = []
    for delay, valid, _ in slots:
        windows.append(chip_window(chips, delay, length) if valid else None)
    matrix = [[0] * SLOTS for _ in range(SLOTS)]
    for i in range(SLOTS):
        for j in range(SLOTS):
            if windows[i] is not None and windows[j] is not None:
                differ = sum(a ^ b for a, b in zip(windows[i], windows[j]))
                matrix[i][j] = length - 2 * differ
            elif i == j:
                matrix[i][j] = 1
    return matrix


# ----------------------------------------------------------------------------
# Conjugate gradient
# ----------------------------------------------------------------------------

def quotient(numerator, denominator):
    return min(QUOTIENT_MAX, (numerator << 16) // denominator)


def cg_solve(matrix, slots, s_i, s_q):
    """Four fixed-point CG steps.  Returns the final X and a list of steps."""
    x = [slot[2] if slot[1] else (0, 0) for slot in slots]
    r = []
    for delay, valid, _ in slots:
        if valid:
            r.append((s_i[delay] << 8, s_q[delay] << 8))
        else:
            r.append((0, 0))
    p = list(r)
    rr = sum(a * a + b * b for a, b in r)
    steps = []
    for _ in range(CG_STEPS):
        q = []
        for i in range(SLOTS):
            acc_i = 0
            acc_q = 0
            row = matrix[i]
            for j in range(SLOTS):
                acc_i += row[j] * p[j][0]
                acc_q += row[j] * p[j][1]
            q.append((rnd(acc_i, 8), rnd(acc_q, 8)))
        pq = sum(p[i][0] * q[i][0] + p[i][1] * q[i][1] for i in range(SLOTS))
        alpha = 0 if pq <= 0 or rr == 0 else quotient(rr, pq)
        x = [(sat(x[i][0] + rnd(alpha * p[i][0], 24), 16),
              sat(x[i][1] + rnd(alpha * p[i][1], 24), 16)) for i in range(SLOTS)]
        r = [(sat(r[i][0] - rnd(alpha * q[i][0], 16), 24),
              sat(r[i][1] - rnd(alpha * q[i][1], 16), 24)) for i in range(SLOTS)]
        rr_next = sum(a * a + b * b for a, b in r)
        beta = 0 if rr == 0 else quotient(rr_next, rr)
        p = [(sat(r[i][0] + rnd(beta * p[i][0], 16), 24),
              sat(r[i][1] + rnd(beta * p[i][1], 16), 24)) for i in range(SLOTS)]
        steps.append({
            "q": q, "pq": pq, "alpha": alpha, "x": list(x), "r": list(r),
            "rr": rr_next, "beta": beta, "p": list(p), "rr_before": rr,
        })
        rr = rr_next
    return x, steps


def cg_start(slots, s_i, s_q):
    x = [slot[2] if slot[1] else (0, 0) for slot in slots]
    r = [(s_i[d] << 8, s_q[d] << 8) if v else (0, 0) for d, v, _ in slots]
    return x, r


# ----------------------------------------------------------------------------
# Pruning
# ----------------------------------------------------------------------------

def prune(slots, x, taps):
    """Kept list [(delay, gain)] in rank order, and the kept slot indices."""
    entries = []
    for i in range(SLOTS):
        if slots[i][1]:
            top_insert(entries, i, magnitude(x[i]))
    kept_slots = [i for i, _ in entries[:taps]]
    kept = [(slots[i][0], x[i]) for i in kept_slots]
    return kept, kept_slots


# ----------------------------------------------------------------------------
# Tracker and stream
# ----------------------------------------------------------------------------

def tracker(state_h, x_final, lam, mode):
    """H' per delay.  state_h, x_final: lists of 256 (I, Q)."""
    h_next = []
    taps = []
    for d in range(len(state_h)):
        h = state_h[d]
        xv = x_final[d]
        pair = tuple(sat(rnd(lam * h[c] + (65536 - lam) * (xv[c] * 256), 16), 24)
                     for c in range(2))
        h_next.append(pair)
        if mode == PN420 and d == 255:
            taps.append((0, 0))
        else:
            taps.append((sat(rnd(pair[0], 8), 16), sat(rnd(pair[1], 8), 16)))
    return h_next, taps


def stream_words(taps):
    return [pack16(t[0], t[1]) for t in taps]


def gain_word(h):
    return pack16(h[0] >> 8, h[1] >> 8)


def prior_word(flag, h):
    return (flag << 31) | ((h[0] & 0xFF) << 8) | (h[1] & 0xFF)


def gram_words(matrix):
    words = []
    for i in range(SLOTS):
        for m in range(16):
            words.append(pack16(matrix[i][2 * m], matrix[i][2 * m + 1]))
    return words


def score_word(s_i, s_q, delay):
    return pack16(s_i[delay], s_q[delay])


# ----------------------------------------------------------------------------
# Estimator state and frame processing
# ----------------------------------------------------------------------------

class Estimator:
    """Frame-to-frame state (prior flags and H) and per-frame processing."""

    def __init__(self, lanes=16):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.flags = [0] * DELAYS
        self.h = [(0, 0)] * DELAYS

    def carried_from_priors(self, mode):
        delays = [d for d in range(DELAYS) if self.flags[d]]
        if mode == PN420:
            delays = [d for d in delays if d != 255]
        return [(d, (0, 0)) for d in delays[:CARRIED_SLOTS]]

    def run(self, y_i, y_q, mode, taps, iterations, lam, seed420, seed945):
        """Process one window.  Arguments are register values as written."""
        taps = clamp_taps(taps)
        iterations = clamp_iter(iterations, self.lanes)
        lam = clamp_lambda(lam)
        seed = clamp_seed420(seed420) if mode == PN420 else clamp_seed945(seed945)
        length = WINDOW_LEN[mode]
        assert len(y_i) == length and len(y_q) == length
        chips = lfsr_chips(mode, seed)
        trace = {
            "mode": mode, "window_len": length, "taps": taps,
            "iterations": iterations, "lambda": lam, "seed": seed,
            "chips": chips, "y_i": list(y_i), "y_q": list(y_q),
            "steps": [],
        }

        carried = self.carried_from_priors(mode)
        trace["carried_priors"] = [d for d, _ in carried]
        kept = carried
        for t in range(1, iterations + 1):
            step = {"iteration": t, "carried": list(carried)}
            if t == 1:
                r_i, r_q = list(y_i), list(y_q)
            else:
                r_i, r_q = residual(y_i, y_q, chips, carried)
            step["r_i"], step["r_q"] = r_i, r_q

            corr_i, corr_q = correlate(r_i, r_q, chips)
            s_i, s_q, mag = score_words(corr_i, corr_q)
            step["corr_i"], step["corr_q"] = corr_i, corr_q
            step["s_i"], step["s_q"], step["mag"] = s_i, s_q, mag

            entries, winners = top_k(mag, mode, taps)
            step["top_list"], step["winners"] = entries, winners

            slots = merge(carried, winners, taps)
            step["slots"] = slots

            matrix = gram(slots, chips, length)
            step["gram"] = matrix

            x0, r0 = cg_start(slots, s_i, s_q)
            x, cg_steps = cg_solve(matrix, slots, s_i, s_q)
            step["x0"], step["r0"], step["cg"] = x0, r0, cg_steps

            kept, kept_slots = prune(slots, x, taps)
            step["kept"], step["kept_slots"] = kept, kept_slots

            trace["steps"].append(step)
            carried = kept

        x_final = [(0, 0)] * DELAYS
        for delay, gain in kept:
            x_final[delay] = gain
        h_next, tap_values = tracker(self.h, x_final, lam, mode)
        flags = [0] * DELAYS
        for delay, _ in kept:
            flags[delay] = 1
        if mode == PN420:
            flags[255] = 0

        trace["kept"] = kept
        trace["x"] = x_final
        trace["h_before"] = list(self.h)
        trace["h"] = h_next
        trace["flags"] = flags
        trace["taps_out"] = tap_values
        trace["words"] = stream_words(tap_values)
        trace["gain_words"] = [gain_word(h) for h in h_next]
        trace["prior_words"] = [prior_word(flags[d], h_next[d]) for d in range(DELAYS)]

        self.h = h_next
        self.flags = flags
        return trace


# ----------------------------------------------------------------------------
# Whole-stream model
# ----------------------------------------------------------------------------

def run_frames(frames, lanes=16, estimator=None):
    """Capture and estimate a list of frames (see capture for the fields).

    Each frame also holds taps, iterations, lambda, seed420 and seed945 as
    written.  Returns one record per frame with "trace" set where processed.
    """
    if estimator is None:
        estimator = Estimator(lanes)
    records = capture(frames)
    for frame, record in zip(frames, records):
        record["trace"] = None
        if record["status"] != "window":
            continue
        record["trace"] = estimator.run(
            record["y_i"], record["y_q"], record["mode"], frame["taps"],
            frame["iterations"], frame["lambda"], frame["seed420"], frame["seed945"])
    return records
