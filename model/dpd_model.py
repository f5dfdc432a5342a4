"""Bit-exact reference model of the Dolerite-DPD forward path, adaptation and test PA."""

from fractions import Fraction

TAPS = 3
BINS = 64
LATENCY = 14
REF_SAMPLES = 6208
OBS_SAMPLES = 1024
DECIMATION = 6
LAGS = 64
PHASES = 16
UNITY = 0x4000

DEFAULT_CONFIG = {
    "enable": 1,
    "env_shift": 25,
    "obs_delay": 40,
    "alpha": 0x8000,
    "mu": 0x2000,
    "secant_thresh": 16,
    "energy_floor": 1,
    "corr_floor": 1,
    "gain_min": 0x0800,
    "gain_max": 0x7FFF,
}

ERROR_NONE = 0
ERROR_ENERGY = 1
ERROR_CORR = 2
ERROR_GAIN = 3
ERROR_OBS_RESET = 4
ERROR_GAP = 5
ERROR_TIMEOUT = 6
ERROR_BYPASS = 7

STEP_NONE = 0
STEP_FIXED = 1
STEP_SECANT = 2

CTRL_ENABLE = 1 << 0
CTRL_START = 1 << 8
CTRL_DISCARD = 1 << 9

# Q1.10 interpolator, rows p = 0..15, columns j = -1, 0, 1, 2
INTERP_TAPS = (
    (320, 960, -320, 64),
    (262, 1009, -307, 60),
    (209, 1045, -285, 55),
    (162, 1068, -254, 48),
    (120, 1080, -216, 40),
    (83, 1081, -171, 31),
    (51, 1071, -119, 21),
    (23, 1052, -62, 11),
    (0, 1024, 0, 0),
    (-19, 988, 66, -11),
    (-35, 945, 135, -21),
    (-47, 895, 207, -31),
    (-56, 840, 280, -40),
    (-62, 780, 354, -48),
    (-65, 715, 429, -55),
    (-66, 647, 503, -60),
)


# Integer helpers

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def divide_trunc(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def unpack_complex(word, bits):
    mask = (1 << bits) - 1
    return (sign_extend(word & mask, bits), sign_extend((word >> bits) & mask, bits))


def pack_complex(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def round_half_away(value):
    magnitude = int(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


# Interpolator

def lagrange_taps():
    """Q1.10 Lagrange cubic taps on nodes -1, 0, 1, 2 at f = (p - 8) / 16."""
    nodes = (-1, 0, 1, 2)
    rows = []
    for p in range(PHASES):
        f = Fraction(p - 8, 16)
        row = []
        for j in nodes:
            weight = Fraction(1)
            for i in nodes:
                if i != j:
                    weight *= (f - i) / (j - i)
            row.append(round_half_away(weight * 1024))
        rows.append(tuple(row))
    return tuple(rows)


def interpolate(xr, k, phase):
    taps = INTERP_TAPS[phase]
    sum_i = 0
    sum_q = 0
    for offset, weight in zip((-1, 0, 1, 2), taps):
        sample = xr[k + offset]
        sum_i += weight * sample[0]
        sum_q += weight * sample[1]
    return (saturate((sum_i + 512) >> 10, 16), saturate((sum_q + 512) >> 10, 16))


# Tap tables

class TapTables:
    """Three tables of 64 entries, two 32-bit halves each, with active and pending bits."""

    def __init__(self):
        self.words = [[0] * BINS for _ in range(TAPS)]
        self.active = [[0] * BINS for _ in range(TAPS)]
        self.pending = [[0] * BINS for _ in range(TAPS)]
        self.swap_pending = 0

    @classmethod
    def identity(cls):
        tables = cls()
        for b in range(BINS):
            tables.words[0][b] = (UNITY << 32) | UNITY
        return tables

    def copy(self):
        other = TapTables()
        other.words = [list(row) for row in self.words]
        other.active = [list(row) for row in self.active]
        other.pending = [list(row) for row in self.pending]
        other.swap_pending = self.swap_pending
        return other

    def half(self, tap, bin_index, which):
        return (self.words[tap][bin_index] >> (32 * which)) & 0xFFFFFFFF

    def active_coefficient(self, tap, bin_index):
        return unpack_complex(self.half(tap, bin_index, self.active[tap][bin_index]), 16)

    def write_both(self, tap, bin_index, value):
        """Register-interface write: the 32-bit value goes into both halves."""
        word = value & 0xFFFFFFFF
        self.words[tap][bin_index] = (word << 32) | word

    def write_shadow(self, tap, bin_index, value):
        """Update write: the inactive half only, and the bin becomes pending."""
        shadow = 1 - self.active[tap][bin_index]
        word = self.words[tap][bin_index]
        word &= ~(0xFFFFFFFF << (32 * shadow))
        word |= (value & 0xFFFFFFFF) << (32 * shadow)
        self.words[tap][bin_index] = word
        self.pending[tap][bin_index] = 1

    def swap(self):
        for tap in range(TAPS):
            for b in range(BINS):
                self.active[tap][b] ^= self.pending[tap][b]
                self.pending[tap][b] = 0
        self.swap_pending = 0

    def discard(self):
        """Discard of a pending update (release 2.1): no active bit flips, and the shadow
        halves keep the discarded values, which are never selected."""
        for tap in range(TAPS):
            for b in range(BINS):
                self.pending[tap][b] = 0
        self.swap_pending = 0

    def snapshot(self):
        return [[self.active_coefficient(tap, b) for b in range(BINS)] for tap in range(TAPS)]


# Forward path

def envelope_bin(sample, env_shift):
    envelope = sample[0] * sample[0] + sample[1] * sample[1]
    return min(BINS - 1, envelope >> env_shift)


def forward_sample(taps_in, coefficients):
    sum_i = 0
    sum_q = 0
    for x, c in zip(taps_in, coefficients):
        sum_i += x[0] * c[0] - x[1] * c[1]
        sum_q += x[0] * c[1] + x[1] * c[0]
    return (saturate((sum_i + (1 << 13)) >> 14, 16), saturate((sum_q + (1 << 13)) >> 14, 16))


def forward_path(data, valid, strobe, tables, env_shift, enable=1, discard=None):
    """Run the forward path over a per-cycle input stream.

    Entry t of the result is what appears on the output 14 cycles after input cycle t.
    The samples before the stream are taken as zero (the pipeline saw invalid cycles).
    The tables passed in are not changed. The result holds the tables after any swap.

    discard[t], where given, is a CTRL.DISCARD that the core takes in the cycle in which
    the sample of input cycle t enters stage 8. The tables come in past the first cycle
    of the wait, so a discard is taken while their swap is pending.
    """
    state = tables.copy()
    out_data = []
    out_valid = []
    swap_cycle = None
    discard_cycle = None
    history = [(0, 0), (0, 0), (0, 0)]
    for t, word in enumerate(data):
        sample = unpack_complex(word, 16) if valid[t] else (0, 0)
        history = [sample, history[0], history[1]]

        # swap as the strobe's sample enters stage 8
        if strobe[t] and state.swap_pending:
            state.swap()
            swap_cycle = t

        # A discard in the swap's own cycle finds nothing left to drop, so the swap stands.
        if discard is not None and discard[t] and state.swap_pending:
            state.discard()
            discard_cycle = t

        if enable:
            coefficients = [state.active_coefficient(m, envelope_bin(history[m], env_shift))
                            for m in range(TAPS)]
        else:
            coefficients = [(UNITY, 0), (0, 0), (0, 0)]

        out_data.append(pack_complex(forward_sample(history, coefficients), 16))
        out_valid.append(1 if valid[t] else 0)
    return {"data": out_data, "valid": out_valid, "swap_cycle": swap_cycle,
            "discard_cycle": discard_cycle, "tables": state}


# Capture checks

def capture_error(enable_levels, strobe, obs_reset=False, gap=False, timeout=False):
    """Error code of a capture, 0 when it is good.

    enable_levels holds the core's copy of CTRL.ENABLE in every core cycle from the one in
    which START is taken to the end of the capture, and strobe is the index of the capture
    strobe's cycle. Only the cycles after the strobe count, because the first captured sample
    passes the table five cycles after it. A low level there gives code 7, and the stream
    causes come first, in the order 4, 5, 6.
    """
    levels = list(enable_levels)
    if strobe < 1:
        raise ValueError("the capture strobe comes at the earliest in the cycle after START")
    if strobe + 1 >= len(levels):
        raise ValueError("the capture needs a cycle after its strobe")
    if obs_reset:
        return ERROR_OBS_RESET
    if gap:
        return ERROR_GAP
    if timeout:
        return ERROR_TIMEOUT
    if not all(levels[strobe + 1:]):
        return ERROR_BYPASS
    return ERROR_NONE


# Coarse and fine search

def correlate(y, reference):
    corr_i = 0
    corr_q = 0
    for obs, ref in zip(y, reference):
        corr_i += obs[0] * ref[0] + obs[1] * ref[1]
        corr_q += obs[1] * ref[0] - obs[0] * ref[1]
    return corr_i, corr_q


def peak_metric(corr_i, corr_q):
    return (corr_i >> 16) ** 2 + (corr_q >> 16) ** 2


def coarse_search(xr, y):
    """C(d) for d = 0..63; returns the lag and a list of (CI, CQ, M) per lag."""
    lags = []
    best = 0
    for d in range(LAGS):
        reference = [xr[DECIMATION * n + d + 2] for n in range(OBS_SAMPLES)]
        corr_i, corr_q = correlate(y, reference)
        metric = peak_metric(corr_i, corr_q)
        lags.append((corr_i, corr_q, metric))
        if metric > lags[best][2]:
            best = d
    return best, lags


def fine_search(xr, y, lag):
    """C(d*, p) and E(p) for p = 0..15; returns the phase and a list of (CI, CQ, E, M)."""
    phases = []
    best = 0
    for p in range(PHASES):
        reference = [interpolate(xr, DECIMATION * n + lag + 2, p) for n in range(OBS_SAMPLES)]
        corr_i, corr_q = correlate(y, reference)
        energy = sum(x[0] * x[0] + x[1] * x[1] for x in reference)
        metric = peak_metric(corr_i, corr_q)
        phases.append((corr_i, corr_q, energy, metric))
        if metric > phases[best][3]:
            best = p
    return best, phases


# Gain

def gain_stage(corr_i, corr_q, energy, metric, config):
    result = {"error": ERROR_NONE, "G": (0, 0), "S": 0, "g": (0, 0)}
    if (energy >> 16) < max(config["energy_floor"], 1):
        result["error"] = ERROR_ENERGY
        return result
    if (metric >> 20) < max(config["corr_floor"], 1):
        result["error"] = ERROR_CORR
        return result

    big_i = saturate(divide_trunc(corr_i << 15, energy), 16)
    big_q = saturate(divide_trunc(corr_q << 15, energy), 16)
    square = big_i * big_i + big_q * big_q
    result["G"] = (big_i, big_q)
    result["S"] = square
    if square < max(config["gain_min"] ** 2, 1) or square > config["gain_max"] ** 2:
        result["error"] = ERROR_GAIN
        return result

    small_i = saturate(divide_trunc(big_i << 26, square), 16)
    small_q = saturate(divide_trunc(-big_q << 26, square), 16)
    result["g"] = (small_i, small_q)
    return result


def result_peak(metric):
    return min(metric >> 20, 0xFFFFFFFF)


# Residual pass

def residual_pass(xr, y, lag, phase, g, env_shift):
    """Accumulators acc[m][b] = [I, Q, count] and the per-n stream records."""
    acc = [[[0, 0, 0] for _ in range(BINS)] for _ in range(TAPS)]
    stream = []
    for n in range(OBS_SAMPLES):
        k = DECIMATION * n + lag + 2
        obs = y[n]
        xi = interpolate(xr, k, phase)
        scaled_i = (g[0] * obs[0] - g[1] * obs[1] + (1 << 10)) >> 11
        scaled_q = (g[0] * obs[1] + g[1] * obs[0] + (1 << 10)) >> 11
        r = (saturate(scaled_i - xi[0], 18), saturate(scaled_q - xi[1], 18))

        bins = []
        for m in range(TAPS):
            x = xr[k - m]
            b = envelope_bin(x, env_shift)
            a_i = r[0] * x[0] + r[1] * x[1]
            a_q = r[1] * x[0] - r[0] * x[1]
            entry = acc[m][b]
            entry[0] = saturate(entry[0] + (a_i >> 16), 26)
            entry[1] = saturate(entry[1] + (a_q >> 16), 26)
            entry[2] += 1
            bins.append(b)

        stream.append({"y": obs, "xi": xi, "x": [xr[k - m] for m in range(TAPS)],
                       "r": r, "bins": bins})
    return acc, stream


def accumulator_word(entry):
    return ((entry[2] & 0x7FF) << 53) | ((entry[1] & 0x3FFFFFF) << 26) | (entry[0] & 0x3FFFFFF)


def unpack_accumulator(word):
    return [sign_extend(word, 26), sign_extend(word >> 26, 26), (word >> 53) & 0x7FF]


# Update

def secant_word(e, f):
    return ((e[1] & 0xFFFF) << 48) | ((e[0] & 0xFFFF) << 32) | ((f[1] & 0xFFFF) << 16) | (f[0] & 0xFFFF)


def unpack_secant(word):
    f = unpack_complex(word & 0xFFFFFFFF, 16)
    e = unpack_complex(word >> 32, 16)
    return e, f


def update_bin(entry, f, secant, secant_valid, config):
    """One bin's update; returns (step, e, F_new)."""
    count = entry[2]
    e = (saturate(divide_trunc(entry[0], count), 16), saturate(divide_trunc(entry[1], count), 16))
    e_prev, f_prev = unpack_secant(secant)
    de = (e[0] - e_prev[0], e[1] - e_prev[1])
    distance = de[0] * de[0] + de[1] * de[1]

    # With F equal to F_prev the secant step is zero for any e, so a bin whose
    # last step rounded away, or saturated twice, would never move again.
    if not secant_valid or distance <= config["secant_thresh"] or tuple(f) == f_prev:
        mu = config["mu"]
        step = ((mu * e[0] + (1 << 14)) >> 15, (mu * e[1] + (1 << 14)) >> 15)
        f_new = (saturate(f[0] - step[0], 16), saturate(f[1] - step[1], 16))
        return STEP_FIXED, e, f_new

    df = (f[0] - f_prev[0], f[1] - f_prev[1])
    numerator_i = df[0] * de[0] + df[1] * de[1]
    numerator_q = df[1] * de[0] - df[0] * de[1]
    ratio = (saturate(divide_trunc(numerator_i << 14, distance), 24),
             saturate(divide_trunc(numerator_q << 14, distance), 24))
    alpha = config["alpha"]
    u = ((alpha * e[0] + (1 << 14)) >> 15, (alpha * e[1] + (1 << 14)) >> 15)
    step = ((u[0] * ratio[0] - u[1] * ratio[1] + (1 << 13)) >> 14,
            (u[0] * ratio[1] + u[1] * ratio[0] + (1 << 13)) >> 14)
    f_new = (saturate(f[0] - step[0], 16), saturate(f[1] - step[1], 16))
    return STEP_SECANT, e, f_new


# Radix-4 divider of the update, digit by digit

E_DIVIDER = {"dividend": 26, "divisor": 11, "quotient": 16}
SHARED_DIVIDER = {"dividend": 47, "divisor": 33, "quotient": 24}
E_STEPS = 8
R_STEPS = 12


def divide_radix4(dividend, divisor, steps, widths):
    """(quotient, overflow) of the divider after steps digits.

    The dividend's bits above the quotient width are the first remainder, and overflow
    compares them with the divisor. Each step brings down the next two bits below them.
    """
    assert 0 <= dividend < 1 << widths["dividend"] and 0 < divisor < 1 << widths["divisor"]
    split = widths["quotient"]
    remainder = (dividend >> split) & ((1 << widths["divisor"]) - 1)
    overflow = 1 if dividend >> split >= divisor else 0
    low = dividend & ((1 << split) - 1)
    quotient = 0
    for _ in range(steps):
        partial = (remainder << 2) | (low >> (split - 2))
        low = (low << 2) & ((1 << split) - 1)
        digit = min(3, partial // divisor)
        remainder = (partial - digit * divisor) & ((1 << widths["divisor"]) - 1)
        quotient = ((quotient << 2) | digit) & ((1 << split) - 1)
    return quotient, overflow


def signed_quotient(negative, overflow, magnitude, bits):
    """A quotient magnitude with its sign, saturated to bits."""
    top = 1 << (bits - 1)
    if not negative:
        return top - 1 if overflow or magnitude >= top else magnitude
    return -top if overflow or magnitude > top else -magnitude


def mean_residual_shared(acc, count):
    """(e, overflow) of one lane of e = acc / count on the shared divider of release 3.0.

    The dividend is {13'b0, |acc|, 8'b0}, so eight steps leave e in quotient[15:0] and the
    overflow flag reads |acc|[25:16] >= count, as the dedicated divider of release 2.1 does.
    """
    magnitude = abs(acc)
    quotient, overflow = divide_radix4(magnitude << 8, count, E_STEPS, SHARED_DIVIDER)
    return signed_quotient(acc < 0, overflow, quotient & 0xFFFF, 16), overflow


def update_stage(acc, snapshot, secant_words, secant_valid, config):
    """Per (tap, bin): step kind, e and F_new, plus the new secant words and valid bits."""
    steps = [[STEP_NONE] * BINS for _ in range(TAPS)]
    errors = [[(0, 0)] * BINS for _ in range(TAPS)]
    f_new = [list(row) for row in snapshot]
    words_out = list(secant_words)
    valid_out = [list(row) for row in secant_valid]
    for m in range(TAPS):
        for b in range(BINS):
            entry = acc[m][b]
            if entry[2] == 0:
                continue
            index = BINS * m + b
            step, e, value = update_bin(entry, snapshot[m][b], secant_words[index],
                                        secant_valid[m][b], config)
            steps[m][b] = step
            errors[m][b] = e
            f_new[m][b] = value
            words_out[index] = secant_word(e, snapshot[m][b])
            valid_out[m][b] = 1
    return {"steps": steps, "e": errors, "f_new": f_new,
            "secant_words": words_out, "secant_valid": valid_out}


# One iteration

def empty_secant_state():
    return [0] * (4 * BINS), [[0] * BINS for _ in range(TAPS)]


def run_iteration(xr, y, config, snapshot, secant_words, secant_valid):
    """One adaptation iteration from the captured xr and y, with every intermediate."""
    lag, lags = coarse_search(xr, y)
    phase, phases = fine_search(xr, y, lag)
    corr_i, corr_q, energy, metric = phases[phase]
    gain = gain_stage(corr_i, corr_q, energy, metric, config)

    result = {
        "lag": lag, "lags": lags, "phase": phase, "phases": phases,
        "C": (corr_i, corr_q), "E": energy, "M": metric,
        "G": gain["G"], "S": gain["S"], "g": gain["g"], "error": gain["error"],
        "acc": None, "stream": None,
    }
    if gain["error"] != ERROR_NONE:
        result["update"] = {
            "steps": [[STEP_NONE] * BINS for _ in range(TAPS)],
            "e": [[(0, 0)] * BINS for _ in range(TAPS)],
            "f_new": [list(row) for row in snapshot],
            "secant_words": list(secant_words),
            "secant_valid": [list(row) for row in secant_valid],
        }
        return result

    acc, stream = residual_pass(xr, y, lag, phase, gain["g"], config["env_shift"])
    result["acc"] = acc
    result["stream"] = stream
    result["update"] = update_stage(acc, snapshot, secant_words, secant_valid, config)
    return result


def checked_iteration(xr, y, config, snapshot, secant_words, secant_valid, capture_code):
    """An iteration after the capture checks; a failed capture stops it with nothing changed.

    capture_code is what capture_error gives for the iteration's capture. ENABLE after the
    capture has no part in it, so the iteration then runs to READY and the swap as usual.

    results_valid says whether RESULT_LAG, RESULT_GAIN and RESULT_PEAK take this
    iteration's values, which they do with READY and with the gain checks' codes only.
    """
    if capture_code == ERROR_NONE:
        result = run_iteration(xr, y, config, snapshot, secant_words, secant_valid)
        result["results_valid"] = True
        return result
    return {
        "error": capture_code, "results_valid": False,
        "update": {
            "steps": [[STEP_NONE] * BINS for _ in range(TAPS)],
            "e": [[(0, 0)] * BINS for _ in range(TAPS)],
            "f_new": [list(row) for row in snapshot],
            "secant_words": list(secant_words),
            "secant_valid": [list(row) for row in secant_valid],
        },
    }


def apply_update(tables, update):
    """Shadow writes of every updated bin and the swap request, as the update unit leaves them."""
    state = tables.copy()
    for m in range(TAPS):
        for b in range(BINS):
            if update["steps"][m][b] != STEP_NONE:
                state.write_shadow(m, b, pack_complex(update["f_new"][m][b], 16))
    state.swap_pending = 1
    return state


# Wait for the swap, cycle by cycle

IDLE = "IDLE"
ARM = "ARM"
UPDATE = "UPDATE"
READY = "READY"


def decode_ctrl(value):
    """A CTRL write at the core: (START request, ENABLE, DISCARD).

    A write with START is a START request and discards nothing. Any other CTRL write
    writes ENABLE and carries DISCARD (release 2.1).
    """
    enable = value & CTRL_ENABLE
    if value & CTRL_START:
        return True, enable, 0
    return False, enable, 1 if value & CTRL_DISCARD else 0


class UpdateWait:
    """The end of an iteration in core cycles: the update's writes, the wait with
    UPDATE_READY, the swap and, from release 2.1, the discard.

    step() runs one cycle and returns what is seen during it. Its inputs are a frame strobe
    entering stage 8 (the swap, if any, is for that strobe's sample), an update write
    (tap, bin, value) landing in the table, the update's last cycle, and the requests that
    the core takes in the cycle: a CTRL write (its value), a table write (tap, bin, value)
    and an ENV_SHIFT write. A START is followed until the sequencer leaves idle (ARM).
    A table write lands a few cycles after the core takes it, and here at once.
    """

    def __init__(self, tables, state=IDLE, enable=1, env_shift=25):
        waiting = 1 if state == READY else 0
        self.tables = tables.copy()
        self.tables.swap_pending = waiting
        self.state = state
        self.busy = 0 if state == IDLE else 1

        # A wait given at the start is past its first cycle.
        self.update_ready = waiting
        self.ready_before = waiting

        self.swapped = 0
        self.ev_ready = 0
        self.ev_swapped = 0
        self.enable = enable
        self.env_shift = env_shift
        self.start_request = None
        self.start_enable = None

    def step(self, strobe=0, write=None, update_done=0, ctrl=None, table=None, env_shift=None):
        tables = self.tables
        start, enable, discard = decode_ctrl(ctrl) if ctrl is not None else (False, None, 0)

        # Sequencer. In the swap's cycle a discard ends the wait with the swap.
        swap = 1 if strobe and self.update_ready and not self.swapped else 0
        taken = 1 if discard and self.update_ready else 0
        start_accept = self.start_request is not None and self.state == IDLE
        following = self.state
        if self.state == IDLE and start_accept:
            following = ARM
        elif self.state == UPDATE and update_done:
            following = READY
        elif self.state == READY and (self.swapped or taken):
            following = IDLE

        refused = []
        if self.start_request is not None and not start_accept:
            refused.append("start")
        if table is not None and self.busy:
            refused.append("table")
        if env_shift is not None and self.busy:
            refused.append("env_shift")

        record = {
            "state": self.state, "busy": self.busy, "update_ready": self.update_ready,
            "swapped": self.swapped, "ev_ready": self.ev_ready, "ev_swapped": self.ev_swapped,
            "enable": self.enable, "env_shift": self.env_shift,
            "swap": swap, "discard": 1 if taken and not self.swapped else 0, "refused": refused,
        }

        # Table bits. A fall of UPDATE_READY clears every pending bit a cycle later. After a
        # swap they are already clear, after a discard this is what drops the update.
        clear = self.ready_before and not self.update_ready
        if write is not None:
            tap, bin_index, value = write
            shadow = 1 - tables.active[tap][bin_index]
        if swap:
            tables.swap()
        elif clear:
            tables.discard()
        if write is not None:
            word = tables.words[tap][bin_index] & ~(0xFFFFFFFF << (32 * shadow))
            tables.words[tap][bin_index] = word | ((value & 0xFFFFFFFF) << (32 * shadow))
            tables.pending[tap][bin_index] = 1
        if table is not None and not self.busy:
            tables.write_both(*table)
        if env_shift is not None and not self.busy:
            self.env_shift = env_shift

        # ENABLE: a START writes it two cycles after the core takes it, a register write at once
        if self.start_enable is not None:
            self.enable = self.start_enable
        self.start_enable = self.start_request if start_accept else None
        if start:
            self.start_request = enable
        else:
            self.start_request = None
            if enable is not None:
                self.enable = enable

        # Status and events. SWAPPED follows the tables' swap pulse in any state.
        self.ev_ready = 1 if self.state == UPDATE and following == READY else 0
        self.ev_swapped = self.swapped
        self.swapped = swap
        self.ready_before = self.update_ready
        self.update_ready = 1 if self.state == READY and following == READY else 0
        tables.swap_pending = self.update_ready
        self.busy = 0 if following == IDLE else 1
        self.state = following
        return record


# Behavioural PA and observation path

PA_MEMORY = (1311, 655)


def power_amplifier(u, loop_delay=0, quarter_delay=0):
    """Observation samples (14-bit I, Q) at the core rate for PA input u[t] (16-bit I, Q).

    The PA compresses with the envelope, rotates with it, and adds 0.08 + 0.04j of the
    previous input. The loop delay is whole core cycles, and the fractional delay is a
    linear blend of quarter_delay quarters (2 is a half sample).
    """
    shaped = []
    previous = (0, 0)
    for sample in u:
        envelope = sample[0] * sample[0] + sample[1] * sample[1]
        gain_i = 16384 - (envelope >> 19)
        gain_q = envelope >> 20
        out_i = (gain_i * sample[0] - gain_q * sample[1]) >> 14
        out_q = (gain_i * sample[1] + gain_q * sample[0]) >> 14
        out_i += (PA_MEMORY[0] * previous[0] - PA_MEMORY[1] * previous[1]) >> 14
        out_q += (PA_MEMORY[0] * previous[1] + PA_MEMORY[1] * previous[0]) >> 14
        shaped.append((out_i, out_q))
        previous = sample

    delayed = [(0, 0)] * loop_delay + shaped[:len(shaped) - loop_delay]

    observed = []
    earlier = (0, 0)
    for sample in delayed:
        blend_i = ((4 - quarter_delay) * sample[0] + quarter_delay * earlier[0]) >> 2
        blend_q = ((4 - quarter_delay) * sample[1] + quarter_delay * earlier[1]) >> 2
        observed.append((saturate(blend_i >> 2, 14), saturate(blend_q >> 2, 14)))
        earlier = sample
    return observed


def decimate(observed, start, count=OBS_SAMPLES):
    return [observed[start + DECIMATION * n] for n in range(count)]


def observation_word(sample):
    return ((sample[1] & 0x3FFF) << 14) | (sample[0] & 0x3FFF)


def unpack_observation(word):
    return unpack_complex(word & 0xFFFFFFF, 14)
