#!/usr/bin/env python3
"""Write the divider and residual unit-test vectors from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as model

GENERATOR = "model/gen_unit_vectors.py"
KIND_E = 0
KIND_R = 1
ENV_SHIFT = 24
PHASE = 3
GAIN = (-32768, 0)
RUN_LENGTH = 660
RUN_TURN = 16
TAIL_LENGTH = 3


def header(handle, content):
    handle.write("// %s: %s\n" % (GENERATOR, content))


# Divider

def divider_cases(rng):
    cases = []
    for count in (1, 2, 1024):
        for magnitude in (0, count * 65536 - 1, count * 65536, 1 << 25, (1 << 25) - 1):
            if magnitude < 1 << 26:
                cases.append((KIND_E, magnitude, count))
    cases += [(KIND_E, 1000, 1), (KIND_E, 1 << 20, 1), (KIND_E, (1 << 26) - 1, 2047)]
    for _ in range(200):
        count = rng.randint(1, 1024)
        cases.append((KIND_E, rng.randint(0, min((1 << 25), count * 65536 + 1000)), count))

    # The ratio's overflow edge is numerator x 2^14 = distance x 2^24
    for distance in (1, 2, 1000, (1 << 33) - 1):
        edge = distance << 10
        for numerator in (edge - 1, edge):
            if numerator < 1 << 33:
                cases.append((KIND_R, numerator, distance))
    for _ in range(100):
        distance = rng.randint(1, (1 << rng.randint(1, 33)) - 1)
        cases.append((KIND_R, rng.getrandbits(rng.randint(1, 33)), distance))
    return cases


def write_divider(folder, rng):
    path = os.path.join(folder, "divider.hex")
    with open(path, "w") as handle:
        header(handle, "per line {kind 0 for e or 1 for R, |acc| or numerator, count or distance, "
                       "quotient, overflow} in 1, 9, 9, 6 and 1 hex digits")
        for kind, operand, divisor in divider_cases(rng):
            if kind == KIND_E:
                quotient, overflow = model.divide_radix4(operand << 8, divisor, model.E_STEPS,
                                                         model.SHARED_DIVIDER)
                e = model.signed_quotient(0, overflow, quotient & 0xFFFF, 16)
                assert (e, overflow) == (model.saturate(operand // divisor, 16),
                                         1 if operand >> 16 >= divisor else 0)
            else:
                quotient, overflow = model.divide_radix4(operand << 14, divisor, model.R_STEPS,
                                                         model.SHARED_DIVIDER)
                assert overflow == (1 if (operand << 14) // divisor >= 1 << 24 else 0)
            handle.write("%01x%09x%09x%06x%01x\n" % (kind, operand, divisor, quotient, overflow))
    return path


# Residual

def sample_in_bin(rng, bin_index):
    """A transmit sample whose envelope falls in bin_index at ENV_SHIFT."""
    while True:
        if bin_index == model.BINS - 1:
            magnitude = rng.uniform(math.sqrt(63.2 * (1 << ENV_SHIFT)), 32767 * math.sqrt(2))
        else:
            magnitude = math.sqrt((bin_index + rng.uniform(0.1, 0.9)) * (1 << ENV_SHIFT))
        angle = rng.uniform(0, 2 * math.pi)
        sample = (int(round(magnitude * math.cos(angle))), int(round(magnitude * math.sin(angle))))
        if max(abs(sample[0]), abs(sample[1])) <= 32767 and model.envelope_bin(sample, ENV_SHIFT) == bin_index:
            return sample


def tap_bins(rng, length):
    """Bins below 63 that change in every cycle, with repeats two, three and four samples apart."""
    bins = []
    while len(bins) < length:
        kind = rng.randrange(4)
        if kind == 0:
            pair = rng.sample(range(model.BINS - 1), 2)
            bins += pair * 12
        elif kind == 1:
            triple = rng.sample(range(model.BINS - 1), 3)
            bins += triple * 8
        elif kind == 2:
            quad = rng.sample(range(model.BINS - 1), 4)
            bins += quad * 6
        else:
            for _ in range(24):
                choice = rng.randrange(model.BINS - 1)
                while bins and choice == bins[-1]:
                    choice = rng.randrange(model.BINS - 1)
                bins.append(choice)
    bins = bins[:length]
    for n in range(1, length):
        if bins[n] == bins[n - 1]:
            bins[n] = (bins[n] + 1) % (model.BINS - 1)
            if n + 1 < length and bins[n] == bins[n + 1]:
                bins[n] = (bins[n] + 1) % (model.BINS - 1)
    return bins


def residual_stream(rng):
    """xr and y: a long run in bin 63 that saturates the sums, a bin change in every cycle, and
    three samples in bin 63 again at the end, which a pass that starts too early would take
    into the next tap's RAM through the bypass."""
    total = model.DECIMATION * model.OBS_SAMPLES + 8
    xr = [sample_in_bin(rng, rng.randrange(model.BINS)) for _ in range(total)]
    y = []

    # With g = -4 and y near (8000, -8192), r saturates to (-2^17, 2^17 - 1) against x near
    # (32700, 0), and each sample adds about (-65,000, 65,000), so the I and Q sums of every
    # tap saturate after about 520 samples. The last samples of the run turn tap 2 round.
    def saturating(n, turn):
        k = model.DECIMATION * n + 2
        for index in range(k - 2, k + 3):
            xr[index] = (rng.randint(32600, 32767), rng.randint(-300, 300))
        if turn:
            xr[k - 2] = (-rng.randint(32600, 32767), rng.randint(-300, 300))
        y.append((rng.randint(7900, 8191), rng.randint(-8192, -8100)))

    for n in range(RUN_LENGTH):
        saturating(n, n >= RUN_LENGTH - RUN_TURN)

    middle = model.OBS_SAMPLES - RUN_LENGTH - TAIL_LENGTH
    bins = [tap_bins(rng, middle) for _ in range(model.TAPS)]
    for n in range(RUN_LENGTH, RUN_LENGTH + middle):
        k = model.DECIMATION * n + 2
        for m in range(model.TAPS):
            xr[k - m] = sample_in_bin(rng, bins[m][n - RUN_LENGTH])
        y.append((rng.randint(-8192, 8191), rng.randint(-8192, 8191)))

    for n in range(RUN_LENGTH + middle, model.OBS_SAMPLES):
        saturating(n, False)
    return xr, y


def write_residual(folder, rng):
    xr, y = residual_stream(rng)
    acc, stream = model.residual_pass(xr, y, 0, PHASE, GAIN, ENV_SHIFT)

    # The stream must have what the test is for
    for m in range(model.TAPS):
        run = [record["bins"][m] for record in stream[:RUN_LENGTH]]
        assert run == [63] * RUN_LENGTH, m
        tail = [record["bins"][m] for record in stream[-TAIL_LENGTH:]]
        assert tail == [63] * TAIL_LENGTH, m
        rest = [record["bins"][m] for record in stream[RUN_LENGTH:-TAIL_LENGTH]]
        assert 63 not in rest and all(a != b for a, b in zip(rest, rest[1:])), m
        assert any(rest[n] == rest[n + 2] for n in range(len(rest) - 2)), m
        assert any(rest[n] == rest[n + 3] for n in range(len(rest) - 3)), m
    for m in (0, 1):
        assert acc[m][63][:2] == [-(1 << 25), (1 << 25) - 1], acc[m][63]
    assert acc[2][63][:2] != acc[0][63][:2]

    with open(os.path.join(folder, "residual_config.hex"), "w") as handle:
        header(handle, "gain_g_i, gain_g_q, cfg_env_shift")
        handle.write("%04x\n%04x\n%04x\n" % (GAIN[0] & 0xFFFF, GAIN[1] & 0xFFFF, ENV_SHIFT))
    with open(os.path.join(folder, "residual_stream.hex"), "w") as handle:
        header(handle, "per sample {y (Q, I at 14 bits), xi, x0, x1, x2}, lag 0, phase %d" % PHASE)
        for record in stream:
            word = model.pack_complex(record["y"], 14)
            word = (word << 32) | model.pack_complex(record["xi"], 16)
            for x in record["x"]:
                word = (word << 32) | model.pack_complex(x, 16)
            handle.write("%039x\n" % word)
    with open(os.path.join(folder, "residual_expected.hex"), "w") as handle:
        header(handle, "accumulator word 64m + b after the pass")
        for m in range(model.TAPS):
            for b in range(model.BINS):
                handle.write("%016x\n" % model.accumulator_word(acc[m][b]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write_divider(args.out, random.Random(41))
    write_residual(args.out, random.Random(42))
    print("%s: vectors in %s" % (GENERATOR, args.out))


if __name__ == "__main__":
    main()
