#!/usr/bin/env python3
"""Write the forward-path and iteration vectors of tests/cases from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as model

GENERATOR = "model/gen_vectors.py"
ENV_SHIFT = 23
SIGNAL_RMS = 8000
SIGNAL_PEAK = 30000
CAPTURE_START = 200


# Hex files

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def write_hex(folder, name, case, content, values, bits):
    digits = (bits + 3) // 4
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write("// %s, case %s: %s\n" % (GENERATOR, case, content))
        for value in values:
            handle.write("%0*x\n" % (digits, to_unsigned(value, bits)))


# Stimulus

def band_limited_signal(rng, length, rms=SIGNAL_RMS, peak=SIGNAL_PEAK):
    """Complex noise low-passed to a tenth of the sample rate, scaled and clipped in magnitude."""
    half_width = 15
    cutoff = 0.1
    taps = []
    for i in range(-half_width, half_width + 1):
        window = 0.54 + 0.46 * math.cos(math.pi * i / (half_width + 1))
        core = 2 * cutoff if i == 0 else math.sin(2 * math.pi * cutoff * i) / (math.pi * i)
        taps.append(window * core)

    noise = [(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(length + len(taps))]
    filtered = []
    for n in range(length):
        real = 0.0
        imag = 0.0
        for i, weight in enumerate(taps):
            real += weight * noise[n + i][0]
            imag += weight * noise[n + i][1]
        filtered.append((real, imag))

    power = sum(a * a + b * b for a, b in filtered) / length
    scale = rms / math.sqrt(power)
    samples = []
    for real, imag in filtered:
        real *= scale
        imag *= scale
        magnitude = math.hypot(real, imag)
        if magnitude > peak:
            real *= peak / magnitude
            imag *= peak / magnitude
        samples.append((int(round(real)), int(round(imag))))
    return samples


def random_tables(rng, active_mix=False):
    """Tables of moderate Q2.14 values around identity; both halves differ when active_mix is set."""
    tables = model.TapTables()
    for m in range(model.TAPS):
        for b in range(model.BINS):
            halves = []
            for _ in range(2):
                if m == 0:
                    value = (model.UNITY + rng.randint(-3000, 3000), rng.randint(-2000, 2000))
                else:
                    value = (rng.randint(-2000, 2000), rng.randint(-2000, 2000))
                halves.append(model.pack_complex(value, 16))
            if not active_mix:
                halves[1] = halves[0]
            tables.words[m][b] = (halves[1] << 32) | halves[0]
            if active_mix:
                tables.active[m][b] = rng.randint(0, 1)
    return tables


def write_tables(folder, case, tables):
    words = [tables.words[m][b] for m in range(model.TAPS) for b in range(model.BINS)]
    write_hex(folder, "table.hex", case, "entry 64m+b, {half 1, half 0}, each {Q, I} Q2.14",
              words, 64)
    write_hex(folder, "active.hex", case, "active half of entry 64m+b",
              [tables.active[m][b] for m in range(model.TAPS) for b in range(model.BINS)], 1)
    write_hex(folder, "pending.hex", case, "pending bit of entry 64m+b",
              [tables.pending[m][b] for m in range(model.TAPS) for b in range(model.BINS)], 1)


# Forward-path cases

def forward_case(root, case, seed, swap):
    rng = random.Random(seed)
    length = 4096
    samples = band_limited_signal(rng, length)
    valid = [0 if t < 8 or rng.random() < 0.05 else 1 for t in range(length)]
    strobe = [0] * length
    for t in (700, 1900, 3100):
        strobe[t] = 1
    strobe[2500] = 1
    valid[2500] = 0

    tables = random_tables(rng)
    if swap:
        for m in range(model.TAPS):
            for b in range(model.BINS):
                if rng.random() < 0.5:
                    value = model.pack_complex((rng.randint(-4000, 4000) + (model.UNITY if m == 0 else 0),
                                                rng.randint(-4000, 4000)), 16)
                    tables.write_shadow(m, b, value)
        tables.swap_pending = 1

    data = [model.pack_complex(s, 16) if v else 0 for s, v in zip(samples, valid)]
    result = model.forward_path(data, valid, strobe, tables, ENV_SHIFT, enable=1)
    expected = [word for word, v in zip(result["data"], result["valid"]) if v]

    folder = os.path.join(root, case)
    os.makedirs(folder, exist_ok=True)
    swap_cycle = result["swap_cycle"] if result["swap_cycle"] is not None else -1
    write_hex(folder, "config.hex", case,
              "ENABLE, ENV_SHIFT, swap pending, input cycles, valid outputs, swap cycle (-1 none)",
              [1, ENV_SHIFT, tables.swap_pending, length, len(expected), swap_cycle], 32)
    write_tables(folder, case, tables)
    write_hex(folder, "input.hex", case, "per cycle {frame_strobe, tx_in_tvalid, tx_in_tdata[31:0]}",
              [(strobe[t] << 33) | (valid[t] << 32) | data[t] for t in range(length)], 36)
    write_hex(folder, "output.hex", case, "tx_out_tdata of every valid output, in order",
              expected, 32)
    return result


# Iteration cases

def iteration_config(**changes):
    config = dict(model.DEFAULT_CONFIG)
    config["env_shift"] = ENV_SHIFT
    config["loop_delay"] = 20
    config["quarter_delay"] = 0
    config.update(changes)
    return config


def capture(x, tables, config, lag):
    """Reference window and observation for a loop whose true lag is lag (plus the fraction)."""
    data = [model.pack_complex(s, 16) for s in x]
    valid = [1] * len(x)
    strobe = [0] * len(x)
    forward = model.forward_path(data, valid, strobe, tables, config["env_shift"])
    u = [model.unpack_complex(word, 16) for word in forward["data"]]
    observed = model.power_amplifier(u, config["loop_delay"], config["quarter_delay"])
    xr = x[CAPTURE_START - 2:CAPTURE_START - 2 + model.REF_SAMPLES]
    y = model.decimate(observed, CAPTURE_START + lag + config["loop_delay"])
    return xr, y


def write_iteration_case(root, case, xr, y, config, tables, secant_words, secant_valid):
    snapshot = tables.snapshot()
    result = model.run_iteration(xr, y, config, snapshot, secant_words, secant_valid)
    update = result["update"]
    folder = os.path.join(root, case)
    os.makedirs(folder, exist_ok=True)

    # inputs
    gain_window = (config["gain_max"] << 16) | config["gain_min"]
    write_hex(folder, "config.hex", case,
              "ENV_SHIFT, OBS_DELAY, ALPHA, MU, SECANT_THRESH, ENERGY_FLOOR, CORR_FLOOR, GAIN_WINDOW, "
              "PA loop delay, PA quarter delay",
              [config["env_shift"], config["obs_delay"], config["alpha"], config["mu"],
               config["secant_thresh"], config["energy_floor"], config["corr_floor"], gain_window,
               config["loop_delay"], config["quarter_delay"]], 32)
    write_hex(folder, "xr.hex", case, "xr[0..6207] {Q, I}", [model.pack_complex(s, 16) for s in xr], 32)
    write_hex(folder, "y.hex", case, "y[0..1023] {Q, I} 14-bit", [model.observation_word(s) for s in y], 28)
    write_tables(folder, case, tables)
    write_hex(folder, "snapshot.hex", case, "bin b, {F2, F1, F0} active halves",
              [(model.pack_complex(snapshot[2][b], 16) << 64) | (model.pack_complex(snapshot[1][b], 16) << 32)
               | model.pack_complex(snapshot[0][b], 16) for b in range(model.BINS)], 96)
    write_hex(folder, "secant_in.hex", case, "secant RAM word 64m+b {ePrevQ, ePrevI, FPrevQ, FPrevI}",
              secant_words, 64)
    write_hex(folder, "secant_valid_in.hex", case, "secant valid bit of 64m+b",
              [secant_valid[m][b] for m in range(model.TAPS) for b in range(model.BINS)], 1)

    # search and gain
    steps = [update["steps"][m][b] for m in range(model.TAPS) for b in range(model.BINS)]
    summary = [result["error"], result["lag"], result["phase"], result["C"][0], result["C"][1],
               result["E"], result["M"], result["G"][0], result["G"][1], result["S"],
               result["g"][0], result["g"][1], model.result_peak(result["M"]),
               sum(1 for s in steps if s != model.STEP_NONE),
               steps.count(model.STEP_FIXED), steps.count(model.STEP_SECANT)]
    write_hex(folder, "result.hex", case,
              "error, d*, p*, CI, CQ, E, M, GI, GQ, S, gI, gQ, RESULT_PEAK, bins written, fixed, secant",
              summary, 64)
    write_hex(folder, "coarse.hex", case, "per lag d: CI, CQ, M",
              [value for entry in result["lags"] for value in entry], 64)
    write_hex(folder, "fine.hex", case, "per phase p at d*: CI, CQ, E, M",
              [value for entry in result["phases"] for value in entry], 64)

    # residual and update
    if result["acc"] is not None:
        write_hex(folder, "stream.hex", case, "per n: {rQ, rI} 18-bit, {xiQ, xiI} 16-bit",
                  [(model.pack_complex(s["r"], 18) << 32) | model.pack_complex(s["xi"], 16)
                   for s in result["stream"]], 68)
        write_hex(folder, "acc.hex", case, "accumulator word b of tap m at line 64m+b",
                  [model.accumulator_word(result["acc"][m][b])
                   for m in range(model.TAPS) for b in range(model.BINS)], 64)
    write_hex(folder, "step.hex", case, "step of 64m+b: 0 none, 1 fixed, 2 secant", steps, 4)
    write_hex(folder, "e.hex", case, "e of 64m+b {Q, I} Q2.14, 0 where not written",
              [model.pack_complex(update["e"][m][b], 16)
               for m in range(model.TAPS) for b in range(model.BINS)], 32)
    write_hex(folder, "fnew.hex", case, "shadow value of 64m+b {Q, I}, the snapshot where not written",
              [model.pack_complex(update["f_new"][m][b], 16)
               for m in range(model.TAPS) for b in range(model.BINS)], 32)
    write_hex(folder, "secant_out.hex", case, "secant RAM after the update", update["secant_words"], 64)
    write_hex(folder, "secant_valid_out.hex", case, "secant valid bits after the update",
              [update["secant_valid"][m][b] for m in range(model.TAPS) for b in range(model.BINS)], 1)
    return result


def report(case, result):
    steps = [s for row in result["update"]["steps"] for s in row]
    print("%-22s error %d  d* %2d  p* %2d  G (%d, %d)  g (%d, %d)  bins %d (fixed %d, secant %d)" % (
        case, result["error"], result["lag"], result["phase"], result["G"][0], result["G"][1],
        result["g"][0], result["g"][1], sum(1 for s in steps if s), steps.count(1), steps.count(2)))


def residual_power(result):
    if result["stream"] is None:
        return None
    return sum(s["r"][0] ** 2 + s["r"][1] ** 2 for s in result["stream"]) / len(result["stream"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args()
    root = os.path.normpath(arguments.out)

    def wanted(case):
        return arguments.only is None or any(case.startswith(prefix) for prefix in arguments.only)

    # forward path
    if wanted("fwd_tables"):
        forward_case(root, "fwd_tables", 101, swap=False)
    if wanted("fwd_swap"):
        result = forward_case(root, "fwd_swap", 102, swap=True)
        print("fwd_swap swaps at input cycle %d" % result["swap_cycle"])

    length = CAPTURE_START + model.REF_SAMPLES + 400
    empty_words, empty_valid = model.empty_secant_state()

    # (a) lag near 0
    if wanted("iter_a"):
        config = iteration_config()
        x = band_limited_signal(random.Random(201), length)
        xr, y = capture(x, model.TapTables.identity(), config, 0)
        report("iter_a_lag0", write_iteration_case(root, "iter_a_lag0", xr, y, config,
                                                   model.TapTables.identity(), empty_words, empty_valid))

    # (d) muted observation
    if wanted("iter_d"):
        config = iteration_config()
        x = band_limited_signal(random.Random(204), length)
        xr = x[CAPTURE_START - 2:CAPTURE_START - 2 + model.REF_SAMPLES]
        y = [(0, 0)] * model.OBS_SAMPLES
        report("iter_d_muted", write_iteration_case(root, "iter_d_muted", xr, y, config,
                                                    model.TapTables.identity(), empty_words, empty_valid))

    # (b) lag near 32 with a quarter-sample delay, then (f) the next iteration
    # The second capture repeats the same transmit frame, so the residual powers compare.
    if wanted("iter_b") or wanted("iter_f"):
        config = iteration_config(quarter_delay=1)
        x = band_limited_signal(random.Random(202), length)
        tables = model.TapTables.identity()
        xr, y = capture(x, tables, config, 32)
        result = write_iteration_case(root, "iter_b_lag32_fraction", xr, y, config, tables,
                                      empty_words, empty_valid)
        report("iter_b_lag32_fraction", result)

        if wanted("iter_f"):
            update = result["update"]
            tables = model.apply_update(tables, update)
            tables.swap()
            xr, y = capture(x, tables, config, 32)
            second = write_iteration_case(root, "iter_f_secant", xr, y, config, tables,
                                          update["secant_words"], update["secant_valid"])
            report("iter_f_secant", second)
            print("residual power per sample: %.0f then %.0f" % (residual_power(result),
                                                                  residual_power(second)))

    # (c) lag 63 with tables away from identity
    if wanted("iter_c"):
        config = iteration_config()
        rng = random.Random(203)
        tables = random_tables(rng, active_mix=True)
        x = band_limited_signal(rng, length)
        xr, y = capture(x, tables, config, 63)
        report("iter_c_lag63", write_iteration_case(root, "iter_c_lag63", xr, y, config, tables,
                                                    empty_words, empty_valid))

    # (e) uncorrelated observation
    if wanted("iter_e"):
        config = iteration_config()
        x = band_limited_signal(random.Random(205), length)
        xr = x[CAPTURE_START - 2:CAPTURE_START - 2 + model.REF_SAMPLES]
        noise = band_limited_signal(random.Random(215), model.OBS_SAMPLES, rms=2000, peak=8000)
        report("iter_e_uncorrelated", write_iteration_case(root, "iter_e_uncorrelated", xr, noise, config,
                                                           model.TapTables.identity(), empty_words,
                                                           empty_valid))


if __name__ == "__main__":
    main()
