"""Unit tests of the reference model."""

import filecmp
import os
import random
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import dpd_model as model

Q14 = 1 << 14


def q14(value):
    return int(round(value * Q14))


def linear_residual(f, target, slope):
    """Accumulator entry of one sample whose residual is slope * (F - F*)."""
    e_i = int(round(slope * (f[0] - target[0])))
    e_q = int(round(slope * (f[1] - target[1])))
    return [e_i, e_q, 1]


def random_stream(rng, length, valid_share=0.9):
    data = []
    valid = []
    for _ in range(length):
        sample = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        data.append(model.pack_complex(sample, 16))
        valid.append(1 if rng.random() < valid_share else 0)
    return data, valid


class InterpolatorTest(unittest.TestCase):

    def test_table_is_the_lagrange_cubic(self):
        self.assertEqual(model.lagrange_taps(), model.INTERP_TAPS)

    def test_phase_8_is_exact(self):
        rng = random.Random(1)
        xr = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(200)]
        xr[50] = (-32768, 32767)
        for k in range(1, 197):
            self.assertEqual(model.interpolate(xr, k, 8), xr[k])

    def test_half_sample_of_a_ramp(self):
        xr = [(100 * k, -100 * k) for k in range(8)]
        self.assertEqual(model.interpolate(xr, 4, 0), (350, -350))


class ForwardPathTest(unittest.TestCase):

    def test_identity_tables_return_the_input(self):
        rng = random.Random(2)
        data, valid = random_stream(rng, 2000)
        strobe = [1 if t % 500 == 3 else 0 for t in range(2000)]
        for env_shift in (0, 25, 31):
            result = model.forward_path(data, valid, strobe, model.TapTables.identity(), env_shift)
            for t in range(2000):
                self.assertEqual(result["valid"][t], valid[t])
                expected = data[t] if valid[t] else 0
                self.assertEqual(result["data"][t], expected)

    def test_disabled_path_ignores_the_tables(self):
        rng = random.Random(3)
        data, valid = random_stream(rng, 500, valid_share=1.0)
        tables = model.TapTables()
        for m in range(model.TAPS):
            for b in range(model.BINS):
                tables.write_both(m, b, rng.getrandbits(32))
        result = model.forward_path(data, valid, [0] * 500, tables, 25, enable=0)
        self.assertEqual(result["data"], data)

    def test_rounding_and_saturation(self):
        full = model.forward_sample([(32767, -32768), (0, 0), (0, 0)], [(0x7FFF, 0), (0, 0), (0, 0)])
        self.assertEqual(full, (32767, -32768))
        half = model.forward_sample([(1, 0), (0, 0), (0, 0)], [(0x2000, 0), (0, 0), (0, 0)])
        self.assertEqual(half, (1, 0))
        below = model.forward_sample([(-1, 0), (0, 0), (0, 0)], [(0x2000, 0), (0, 0), (0, 0)])
        self.assertEqual(below, (0, 0))

    def test_swap_starts_with_the_strobe_sample(self):
        old = model.pack_complex((q14(0.5), 0), 16)
        new = model.pack_complex((q14(0.25), 0), 16)
        tables = model.TapTables()
        for b in range(model.BINS):
            tables.write_both(0, b, old)
            tables.write_shadow(0, b, new)
        tables.swap_pending = 1
        data = [model.pack_complex((4000, -4000), 16)] * 40
        strobe = [0] * 40
        strobe[20] = 1
        result = model.forward_path(data, [1] * 40, strobe, tables, 25)
        self.assertEqual(result["swap_cycle"], 20)
        self.assertEqual(model.unpack_complex(result["data"][19], 16), (2000, -2000))
        self.assertEqual(model.unpack_complex(result["data"][20], 16), (1000, -1000))
        self.assertEqual(result["tables"].active[0][0], 1)
        self.assertEqual(result["tables"].pending[0][0], 0)


class SearchTest(unittest.TestCase):

    def test_integer_delay_is_found(self):
        rng = random.Random(4)
        xr = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(model.REF_SAMPLES)]
        for lag in (0, 37, 63):
            y = [(xr[6 * n + lag + 2][0] >> 2, xr[6 * n + lag + 2][1] >> 2) for n in range(model.OBS_SAMPLES)]
            found, lags = model.coarse_search(xr, y)
            self.assertEqual(found, lag)
            _, phases = model.fine_search(xr, y, found)
            self.assertEqual(phases[8][:2], lags[lag][:2])


class GainTest(unittest.TestCase):

    def test_muted_observation_ends_with_error_2(self):
        rng = random.Random(5)
        xr = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(model.REF_SAMPLES)]
        y = [(0, 0)] * model.OBS_SAMPLES
        snapshot = model.TapTables.identity().snapshot()
        words, valid = model.empty_secant_state()
        result = model.run_iteration(xr, y, dict(model.DEFAULT_CONFIG), snapshot, words, valid)
        self.assertEqual(result["error"], model.ERROR_CORR)
        self.assertIsNone(result["acc"])
        update = result["update"]
        self.assertTrue(all(step == model.STEP_NONE for row in update["steps"] for step in row))
        self.assertEqual(update["f_new"], snapshot)
        self.assertEqual(update["secant_words"], words)

    def test_silent_reference_ends_with_error_1(self):
        gain = model.gain_stage(0, 0, 0, 0, dict(model.DEFAULT_CONFIG))
        self.assertEqual(gain["error"], model.ERROR_ENERGY)

    def test_window_and_inverse(self):
        config = dict(model.DEFAULT_CONFIG)
        energy = 1 << 36
        gain = model.gain_stage(energy >> 2, 0, energy, 1 << 60, config)
        self.assertEqual(gain["error"], model.ERROR_NONE)
        self.assertEqual(gain["G"], (8192, 0))
        self.assertEqual(gain["g"], (8192, 0))
        small = model.gain_stage(energy >> 6, 0, energy, 1 << 60, config)
        self.assertEqual(small["error"], model.ERROR_GAIN)
        self.assertEqual(small["g"], (0, 0))


class UpdateTest(unittest.TestCase):

    def setUp(self):
        self.config = dict(model.DEFAULT_CONFIG)

    def step(self, entry, f, secant, secant_valid):
        return model.update_bin(entry, f, secant, secant_valid, self.config)

    def test_secant_lands_on_the_root(self):
        target = (q14(1.25), 0)
        for slope in (0.5, 0.3, 1.7):
            f0 = (q14(1.0), 0)
            kind, e0, f1 = self.step(linear_residual(f0, target, slope), f0, 0, 0)
            self.assertEqual(kind, model.STEP_FIXED)
            self.assertGreater(f1[0], f0[0])

            secant = model.secant_word(e0, f0)
            kind, e1, f2 = self.step(linear_residual(f1, target, slope), f1, secant, 1)
            self.assertEqual(kind, model.STEP_SECANT)

            # one LSB of e moves the slope estimate by 1/dE
            tolerance = 2 + abs(e1[0]) // abs(e1[0] - e0[0])
            self.assertLessEqual(abs(f2[0] - target[0]), tolerance)
            self.assertLessEqual(abs(f2[1] - target[1]), tolerance)

    def test_design_review_case(self):
        target = (q14(1.25), 0)
        f0 = (q14(1.0), 0)
        _, e0, f1 = self.step(linear_residual(f0, target, 0.5), f0, 0, 0)
        self.assertEqual(f1, (q14(1.03125), 0))
        _, _, f2 = self.step(linear_residual(f1, target, 0.5), f1, model.secant_word(e0, f0), 1)
        self.assertEqual(f2, target)

    def test_fixed_step_value(self):
        f = (q14(1.0), 0)
        kind, e, f_new = self.step([-2048, 0, 1], f, 0, 0)
        self.assertEqual((kind, e, f_new), (model.STEP_FIXED, (-2048, 0), (q14(1.0) + 512, 0)))

    def test_equal_residuals_take_the_fixed_step(self):
        f = (q14(1.1), q14(-0.05))
        e = (300, -120)
        secant = model.secant_word(e, (q14(1.0), 0))
        for threshold in (16, 0):
            self.config["secant_thresh"] = threshold
            kind, _, f_new = self.step([e[0] * 5, e[1] * 5, 5], f, secant, 1)
            self.assertEqual(kind, model.STEP_FIXED)
            self.assertEqual(f_new, (f[0] - 75, f[1] + 30))

    def secant_only(self, e, f, e_prev, f_prev):
        """F_new by the secant formula alone, whatever the step choice would be."""
        de = (e[0] - e_prev[0], e[1] - e_prev[1])
        df = (f[0] - f_prev[0], f[1] - f_prev[1])
        distance = de[0] * de[0] + de[1] * de[1]
        ratio = (model.saturate(model.divide_trunc((df[0] * de[0] + df[1] * de[1]) << 14, distance), 24),
                 model.saturate(model.divide_trunc((df[1] * de[0] - df[0] * de[1]) << 14, distance), 24))
        alpha = self.config["alpha"]
        u = ((alpha * e[0] + (1 << 14)) >> 15, (alpha * e[1] + (1 << 14)) >> 15)
        step = ((u[0] * ratio[0] - u[1] * ratio[1] + (1 << 13)) >> 14,
                (u[0] * ratio[1] + u[1] * ratio[0] + (1 << 13)) >> 14)
        return (model.saturate(f[0] - step[0], 16), model.saturate(f[1] - step[1], 16))

    def test_frozen_bin_takes_the_fixed_step(self):
        # First update with a residual too small for mu e to reach one LSB
        start = (q14(0.9), q14(0.1))
        kind, e, f = self.step([1, -1, 1], start, 0, 0)
        self.assertEqual((kind, f), (model.STEP_FIXED, start))

        # The residual then moves by far more than the threshold every iteration.
        # Without the rule each secant step is zero and the bin never leaves start.
        mu = self.config["mu"]
        secant = model.secant_word(e, f)
        frozen_point = (e, start)
        for growth in (40, 80, 120):
            residual = (growth, -growth // 2)
            _, f_prev = model.unpack_secant(secant)
            kind, e, f_new = self.step([residual[0], residual[1], 1], f, secant, 1)
            if f == f_prev:
                self.assertEqual(kind, model.STEP_FIXED)
                self.assertEqual(f_new, (f[0] - ((mu * e[0] + (1 << 14)) >> 15),
                                         f[1] - ((mu * e[1] + (1 << 14)) >> 15)))
            else:
                self.assertEqual(kind, model.STEP_SECANT)
            self.assertNotEqual(f_new, f)
            self.assertEqual(self.secant_only(residual, start, *frozen_point), start)
            frozen_point = (residual, start)
            secant = model.secant_word(e, f)
            f = f_new

        # Equal I alone is not enough
        f_prev = (f[0], f[1] + 50)
        kind, _, _ = self.step([500, 300, 1], f, model.secant_word((0, 0), f_prev), 1)
        self.assertEqual(kind, model.STEP_SECANT)

    def test_bin_saturated_twice_takes_the_fixed_step(self):
        top = (32767, 0)
        kind, e0, f1 = self.step([-8000, 0, 1], (32000, 0), 0, 0)
        self.assertEqual((kind, f1), (model.STEP_FIXED, top))
        kind, e1, f2 = self.step([-7000, 0, 1], f1, model.secant_word(e0, (32000, 0)), 1)
        self.assertEqual((kind, f2), (model.STEP_SECANT, top))

        # At full scale in both points, a residual of the other sign must bring F back
        secant = model.secant_word(e1, f1)
        kind, e2, f3 = self.step([3000, 0, 1], f2, secant, 1)
        self.assertEqual(self.secant_only(e2, f2, e1, f1), top)
        self.assertEqual((kind, f3), (model.STEP_FIXED, (32767 - 750, 0)))

    def test_average_truncates_toward_zero(self):
        _, e, _ = self.step([-7, 7, 2], (0, 0), 0, 0)
        self.assertEqual(e, (-3, 3))

    def test_update_stage_touches_only_counted_bins(self):
        acc = [[[0, 0, 0] for _ in range(model.BINS)] for _ in range(model.TAPS)]
        acc[1][9] = [400, -400, 4]
        snapshot = model.TapTables.identity().snapshot()
        words, valid = model.empty_secant_state()
        update = model.update_stage(acc, snapshot, words, valid, self.config)
        touched = [(m, b) for m in range(model.TAPS) for b in range(model.BINS) if update["steps"][m][b]]
        self.assertEqual(touched, [(1, 9)])
        self.assertEqual(update["f_new"][1][9], (-25, 25))
        self.assertEqual(update["secant_words"][64 + 9], model.secant_word((100, -100), (0, 0)))
        self.assertEqual(update["secant_valid"][1][9], 1)

        tables = model.apply_update(model.TapTables.identity(), update)
        self.assertEqual(tables.pending[1][9], 1)
        self.assertEqual(tables.swap_pending, 1)
        tables.swap()
        self.assertEqual(tables.active_coefficient(1, 9), (-25, 25))
        self.assertEqual(tables.active_coefficient(1, 8), (0, 0))


class SharedDividerTest(unittest.TestCase):

    COUNTS = (1, 2, 1024)

    def closed_form(self, acc, count):
        """e and the overflow flag as release 2.1 computes them."""
        e = model.saturate(model.divide_trunc(acc, count), 16)
        return e, 1 if abs(acc) >> 16 >= count else 0

    def accumulators(self, count):
        # |acc| has 26 bits, so at a count of 1,024 count x 2^16 does not fit and
        # count x 2^16 - 1 is the largest magnitude
        values = [0, count * 65536 - 1, count * 65536, 1 << 25, (1 << 25) - 1]
        return [sign * value for value in values if value < 1 << 26 for sign in (1, -1)]

    def test_e_and_overflow_at_the_edges(self):
        for count in self.COUNTS:
            for acc in self.accumulators(count):
                with self.subTest(acc=acc, count=count):
                    self.assertEqual(model.mean_residual_shared(acc, count), self.closed_form(acc, count))

    def test_edges_land_either_side_of_the_overflow(self):
        self.assertEqual(model.mean_residual_shared(65535, 1), (32767, 0))
        self.assertEqual(model.mean_residual_shared(65536, 1), (32767, 1))
        self.assertEqual(model.mean_residual_shared(-131071, 2), (-32768, 0))
        self.assertEqual(model.mean_residual_shared(-131072, 2), (-32768, 1))
        self.assertEqual(model.mean_residual_shared(-(1 << 25), 1024), (-32768, 0))

    def test_release_21_divider_agrees(self):
        rng = random.Random(31)
        cases = [(acc, count) for count in self.COUNTS for acc in self.accumulators(count)]
        cases += [(rng.randint(-(1 << 25), (1 << 25) - 1), rng.randint(1, 1024)) for _ in range(2000)]
        for acc, count in cases:
            shared = model.divide_radix4(abs(acc) << 8, count, model.E_STEPS, model.SHARED_DIVIDER)
            dedicated = model.divide_radix4(abs(acc), count, model.E_STEPS, model.E_DIVIDER)
            # Past an overflow the digits are not used, and the remainder widths differ
            self.assertEqual(shared[1], dedicated[1], (acc, count))
            if not shared[1]:
                self.assertEqual(shared[0], dedicated[0], (acc, count))
            self.assertEqual(model.mean_residual_shared(acc, count), self.closed_form(acc, count), (acc, count))

    def test_design_review_case(self):
        # The count alone, with |acc| zero-extended, brings down the wrong bits
        self.assertEqual(model.divide_radix4(1000, 1, model.E_STEPS, model.SHARED_DIVIDER), (3, 0))
        self.assertEqual(model.divide_radix4(1 << 20, 1, model.E_STEPS, model.SHARED_DIVIDER), (0x1000, 0))
        self.assertEqual(model.mean_residual_shared(1000, 1), (1000, 0))
        self.assertEqual(model.mean_residual_shared(1 << 20, 1), (32767, 1))

    def test_secant_ratio_in_twelve_steps(self):
        rng = random.Random(32)
        for _ in range(500):
            numerator = rng.getrandbits(rng.randint(1, 33))
            distance = rng.randint(1, (1 << rng.randint(1, 33)) - 1)
            quotient, overflow = model.divide_radix4(numerator << 14, distance, model.R_STEPS,
                                                     model.SHARED_DIVIDER)
            exact = (numerator << 14) // distance
            self.assertEqual(overflow, 1 if exact >= 1 << 24 else 0)
            if not overflow:
                self.assertEqual(quotient, exact)


class CaptureCheckTest(unittest.TestCase):

    # START in cycle 0 and the capture strobe in cycle STROBE
    STROBE = 1600

    def test_enable_high_throughout_is_good(self):
        self.assertEqual(model.capture_error([1] * 8100, self.STROBE), model.ERROR_NONE)

    def test_enable_low_after_the_strobe_gives_code_7(self):
        after = 6500
        cases = {
            "low in the cycle after the strobe": [1] * (self.STROBE + 1) + [0] + [1] * (after - 1),
            "cleared during the capture": [1] * (self.STROBE + 3000) + [0] * (after - 2999),
            "set during the capture": [0] * (self.STROBE + 3000) + [1] * (after - 2999),
            "low throughout": [0] * (self.STROBE + 1 + after),
            "low in the last cycle": [1] * (self.STROBE + after) + [0],
        }
        for name, levels in cases.items():
            self.assertEqual(model.capture_error(levels, self.STROBE), model.ERROR_BYPASS, name)

    def test_enable_up_to_the_strobe_does_not_count(self):
        after = [1] * 6500
        cases = {
            "low when START is taken": [0] + [1] * self.STROBE,
            "low for a moment before the strobe": [1] * 200 + [0] * 100 + [1] * (self.STROBE - 299),
            "low in the strobe cycle": [1] * self.STROBE + [0],
        }
        for name, before in cases.items():
            self.assertEqual(model.capture_error(before + after, self.STROBE), model.ERROR_NONE, name)

        # One CTRL write of 0x101 from ENABLE low, with the earliest strobe: START is taken in
        # cycle 0 and the new ENABLE lands in the cycle after the strobe
        self.assertEqual(model.capture_error([0, 0] + after, 1), model.ERROR_NONE)
        self.assertEqual(model.capture_error([0, 0, 0] + after, 1), model.ERROR_BYPASS)

    def test_stream_causes_come_first(self):
        for mask in range(16):
            obs_reset, gap, timeout, bypass = (bool(mask & 8), bool(mask & 4), bool(mask & 2), bool(mask & 1))
            levels = [0, 1, 0, 1] if bypass else [0, 1, 1, 1]
            expected = model.ERROR_NONE
            for flag, code in ((bypass, 7), (timeout, 6), (gap, 5), (obs_reset, 4)):
                if flag:
                    expected = code
            self.assertEqual(model.capture_error(levels, 1, obs_reset, gap, timeout), expected, mask)

    def test_window_needs_a_strobe_after_start_and_a_cycle_after_it(self):
        for levels, strobe in (([], 1), ([1, 1], 1), ([1, 1, 1], 0)):
            with self.assertRaises(ValueError):
                model.capture_error(levels, strobe)

    def test_identity_tables_transmit_what_the_bypass_does(self):
        rng = random.Random(9)
        data, valid = random_stream(rng, 800)
        strobe = [1 if t % 300 == 5 else 0 for t in range(800)]
        tables = model.TapTables()
        for m in range(model.TAPS):
            for b in range(model.BINS):
                tables.write_both(m, b, rng.getrandbits(32))
        bypass = model.forward_path(data, valid, strobe, tables, 25, enable=0)
        identity = model.forward_path(data, valid, strobe, model.TapTables.identity(), 25, enable=1)
        self.assertEqual(identity["data"], bypass["data"])
        self.assertEqual(identity["valid"], bypass["valid"])

    def test_failed_capture_changes_nothing(self):
        rng = random.Random(10)
        xr = [(rng.randint(-12000, 12000), rng.randint(-12000, 12000)) for _ in range(model.REF_SAMPLES)]
        y = [(xr[6 * n + 12][0] >> 2, xr[6 * n + 12][1] >> 2) for n in range(model.OBS_SAMPLES)]
        config = dict(model.DEFAULT_CONFIG, env_shift=20)
        tables = model.TapTables.identity()
        for b in range(model.BINS):
            tables.write_both(0, b, model.pack_complex((q14(0.95), q14(0.03)), 16))
        words, valid = model.empty_secant_state()
        first = model.checked_iteration(xr, y, config, tables.snapshot(), words, valid, model.ERROR_NONE)
        self.assertEqual(first["error"], model.ERROR_NONE)
        self.assertTrue(first["results_valid"])
        words = first["update"]["secant_words"]
        valid = first["update"]["secant_valid"]
        tables = model.apply_update(tables, first["update"])
        tables.swap()

        snapshot = tables.snapshot()
        failed = model.checked_iteration(xr, y, config, snapshot, words, valid, model.ERROR_BYPASS)
        self.assertEqual(failed["error"], model.ERROR_BYPASS)
        self.assertFalse(failed["results_valid"])
        self.assertEqual(failed["update"]["f_new"], snapshot)
        self.assertEqual(failed["update"]["secant_words"], words)
        self.assertEqual(failed["update"]["secant_valid"], valid)
        self.assertTrue(all(step == model.STEP_NONE for row in failed["update"]["steps"] for step in row))

        # The next iteration sees the state that the first one left
        after = model.checked_iteration(xr, y, config, snapshot, failed["update"]["secant_words"],
                                        failed["update"]["secant_valid"], model.ERROR_NONE)
        direct = model.run_iteration(xr, y, config, snapshot, words, valid)
        self.assertEqual(after["update"], direct["update"])
        self.assertEqual((after["lag"], after["phase"], after["G"]), (direct["lag"], direct["phase"], direct["G"]))


class DiscardTest(unittest.TestCase):

    OLD = model.pack_complex((q14(0.5), 0), 16)
    NEW = model.pack_complex((q14(0.25), 0), 16)
    WRITES = ((0, 3, NEW), (1, 3, NEW), (2, 7, NEW))

    # CTRL values: DISCARD with ENABLE kept, DISCARD alone, and START with DISCARD
    DISCARD = model.CTRL_DISCARD | model.CTRL_ENABLE
    DISCARD_ONLY = model.CTRL_DISCARD
    START_DISCARD = model.CTRL_START | model.CTRL_DISCARD | model.CTRL_ENABLE

    # The swapping strobe comes in cycle 6 of the wait, and SWAPPED is seen in cycle 8
    STROBE = 6

    def setUp(self):
        self.base = model.TapTables.identity()
        for b in range(model.BINS):
            self.base.write_both(0, b, self.OLD)

    def updating(self):
        wait = model.UpdateWait(self.base, state=model.UPDATE)
        for write in self.WRITES:
            wait.step(write=write)
        wait.step()
        return wait

    def waiting(self):
        """A wait whose next cycle is the first of READY."""
        wait = self.updating()
        wait.step(update_done=1)
        return wait

    def cycles(self, wait, length, strobe=(), ctrl=None):
        ctrl = ctrl or {}
        return [wait.step(strobe=1 if t in strobe else 0, ctrl=ctrl.get(t)) for t in range(length)]

    def column(self, trace, name):
        return [record[name] for record in trace]

    def assert_on_air(self, tables):
        for m, b, value in self.WRITES:
            self.assertEqual(tables.active[m][b], 1, (m, b))
            self.assertEqual(tables.active_coefficient(m, b), model.unpack_complex(value, 16))
        self.assertEqual(sum(map(sum, tables.active)), len(self.WRITES))
        self.assertEqual(sum(map(sum, tables.pending)), 0)

    def assert_discarded(self, tables):
        self.assertEqual(tables.active, self.base.active)
        self.assertEqual(sum(map(sum, tables.pending)), 0)
        self.assertEqual(tables.swap_pending, 0)
        self.assertEqual(tables.snapshot(), self.base.snapshot())
        for m, b, value in self.WRITES:
            self.assertEqual(tables.half(m, b, 1), value)

    def swap_alone(self):
        return self.cycles(self.waiting(), 10, strobe={self.STROBE})

    def test_ctrl_decode(self):
        self.assertEqual(model.decode_ctrl(0x201), (False, 1, 1))
        self.assertEqual(model.decode_ctrl(0x200), (False, 0, 1))
        self.assertEqual(model.decode_ctrl(0x301), (True, 1, 0))
        self.assertEqual(model.decode_ctrl(0x001), (False, 1, 0))

    def test_swap_alone(self):
        wait = self.waiting()
        trace = self.cycles(wait, 10, strobe={self.STROBE})
        self.assertEqual(self.column(trace, "update_ready"), [0, 1, 1, 1, 1, 1, 1, 1, 0, 0])
        self.assertEqual(self.column(trace, "busy"), [1] * 8 + [0, 0])
        self.assertEqual(self.column(trace, "swap"), [0] * 6 + [1, 0, 0, 0])
        self.assertEqual(self.column(trace, "ev_swapped"), [0] * 8 + [1, 0])
        self.assert_on_air(wait.tables)

    def test_discard_in_the_entry_cycle_does_nothing(self):
        wait = self.waiting()
        trace = self.cycles(wait, 10, strobe={self.STROBE}, ctrl={0: self.DISCARD})
        self.assertEqual((trace[0]["state"], trace[0]["update_ready"], trace[0]["discard"]), (model.READY, 0, 0))
        self.assertEqual(trace, self.swap_alone())
        self.assert_on_air(wait.tables)

    def test_discard_in_the_second_cycle_is_taken(self):
        wait = self.waiting()
        trace = self.cycles(wait, 10, strobe={self.STROBE}, ctrl={1: self.DISCARD})
        self.assertEqual(self.column(trace, "discard"), [0, 1] + [0] * 8)
        self.assertEqual(self.column(trace, "busy"), [1, 1] + [0] * 8)
        self.assertEqual(self.column(trace, "swap"), [0] * 10)
        self.assert_discarded(wait.tables)

    def test_discard_during_the_update_does_nothing(self):
        wait = model.UpdateWait(self.base, state=model.UPDATE)
        trace = [wait.step(write=self.WRITES[0]),
                 wait.step(ctrl=self.DISCARD),
                 wait.step(write=self.WRITES[1], ctrl=self.DISCARD),
                 wait.step(write=self.WRITES[2]),
                 wait.step(ctrl=self.DISCARD),
                 wait.step(update_done=1, ctrl=self.DISCARD)]
        self.assertEqual(self.column(trace, "discard"), [0] * 6)
        self.assertEqual(self.column(trace, "busy"), [1] * 6)
        self.assertEqual(sum(map(sum, wait.tables.pending)), len(self.WRITES))
        self.cycles(wait, 10, strobe={self.STROBE})
        self.assert_on_air(wait.tables)

    def test_discard_in_the_wait(self):
        wait = self.waiting()
        trace = [wait.step() for _ in range(3)]
        trace.append(wait.step(ctrl=self.DISCARD))
        self.assertEqual(sum(map(sum, wait.tables.pending)), len(self.WRITES))

        # UPDATE_READY is low in the next cycle, and the pending bits clear at its end
        trace.append(wait.step())
        self.assertEqual(sum(map(sum, wait.tables.pending)), 0)

        trace += self.cycles(wait, 6, strobe={0, 3})
        self.assertEqual(self.column(trace, "discard"), [0, 0, 0, 1] + [0] * 7)
        self.assertEqual(self.column(trace, "update_ready"), [0, 1, 1, 1] + [0] * 7)
        self.assertEqual(self.column(trace, "busy"), [1] * 4 + [0] * 7)
        self.assertEqual(self.column(trace, "state"), [model.READY] * 4 + [model.IDLE] * 7)
        self.assertEqual(self.column(trace, "ev_ready"), [1] + [0] * 10)
        for name in ("swap", "swapped", "ev_swapped"):
            self.assertEqual(self.column(trace, name), [0] * 11, name)
        self.assert_discarded(wait.tables)

    def test_discard_one_cycle_before_the_swapping_strobe(self):
        wait = self.waiting()
        trace = self.cycles(wait, 10, strobe={self.STROBE}, ctrl={self.STROBE - 1: self.DISCARD})
        self.assertEqual(trace[self.STROBE - 1]["discard"], 1)
        self.assertEqual(self.column(trace, "swap"), [0] * 10)
        self.assertEqual(self.column(trace, "ev_swapped"), [0] * 10)
        self.assertEqual(trace[self.STROBE]["busy"], 0)
        self.assert_discarded(wait.tables)

    def test_discard_with_the_swapping_strobe(self):
        wait = self.waiting()
        trace = self.cycles(wait, 10, strobe={self.STROBE}, ctrl={self.STROBE: self.DISCARD})
        alone = self.swap_alone()
        self.assertEqual((trace[self.STROBE]["swap"], trace[self.STROBE]["discard"]), (1, 1))
        self.assertEqual(self.column(trace, "swapped"), self.column(alone, "swapped"))
        self.assertEqual(self.column(trace, "ev_swapped"), self.column(alone, "ev_swapped"))

        # BUSY and UPDATE_READY fall a cycle before they do for the swap alone
        self.assertEqual(self.column(trace, "busy"), [1] * 7 + [0] * 3)
        self.assertEqual(self.column(trace, "update_ready"), [0] + [1] * 6 + [0] * 3)
        self.assert_on_air(wait.tables)

    def test_discard_after_the_swapping_strobe(self):
        alone = self.swap_alone()
        for cycle in (self.STROBE + 1, self.STROBE + 2):
            wait = self.waiting()
            trace = self.cycles(wait, 10, strobe={self.STROBE}, ctrl={cycle: self.DISCARD})
            self.assertEqual(trace, alone, cycle)
            self.assert_on_air(wait.tables)

    def test_table_on_air_around_the_strobe(self):
        tables = model.TapTables()
        for b in range(model.BINS):
            tables.write_both(0, b, self.OLD)
            tables.write_shadow(0, b, self.NEW)
        tables.swap_pending = 1
        data = [model.pack_complex((4000, -4000), 16)] * 40
        strobe = [0] * 40
        strobe[20] = 1
        old = [model.pack_complex((2000, -2000), 16)] * 40
        new = old[:20] + [model.pack_complex((1000, -1000), 16)] * 20
        cases = {19: (None, 19, old), 20: (20, None, new), 21: (20, None, new)}
        for cycle, (swap_cycle, discard_cycle, expected) in cases.items():
            discard = [0] * 40
            discard[cycle] = 1
            result = model.forward_path(data, [1] * 40, strobe, tables, 25, discard=discard)
            self.assertEqual((result["swap_cycle"], result["discard_cycle"]), (swap_cycle, discard_cycle), cycle)
            self.assertEqual(result["data"], expected, cycle)
            self.assertEqual(sum(map(sum, result["tables"].pending)), 0)

    def test_discard_while_idle_does_nothing(self):
        wait = model.UpdateWait(self.base)
        trace = self.cycles(wait, 6, strobe={2}, ctrl={1: self.DISCARD, 3: self.DISCARD_ONLY})
        for name in ("busy", "update_ready", "discard", "swap", "ev_ready", "ev_swapped"):
            self.assertEqual(self.column(trace, name), [0] * 6, name)
        self.assertEqual(wait.tables.words, self.base.words)
        self.assertEqual(wait.tables.active, self.base.active)

        # A second discard after a taken one
        wait = self.waiting()
        trace = self.cycles(wait, 8, ctrl={2: self.DISCARD, 4: self.DISCARD})
        self.assertEqual(self.column(trace, "discard"), [0, 0, 1, 0, 0, 0, 0, 0])
        self.assert_discarded(wait.tables)

    def test_enable_in_the_same_write(self):
        # DISCARD alone also clears ENABLE, whether or not the discard is taken
        wait = self.waiting()
        trace = self.cycles(wait, 5, ctrl={2: self.DISCARD_ONLY})
        self.assertEqual(self.column(trace, "enable"), [1, 1, 1, 0, 0])
        self.assertEqual(trace[2]["discard"], 1)
        self.assert_discarded(wait.tables)

        wait = self.waiting()
        trace = self.cycles(wait, 5, ctrl={2: self.DISCARD})
        self.assertEqual(self.column(trace, "enable"), [1] * 5)
        self.assertEqual(trace[2]["discard"], 1)

        wait = model.UpdateWait(self.base, state=model.UPDATE, enable=0)
        trace = [wait.step(write=self.WRITES[0], ctrl=self.DISCARD), wait.step(), wait.step(update_done=1)]
        trace += self.cycles(wait, 4, ctrl={0: self.DISCARD_ONLY})
        self.assertEqual(self.column(trace, "enable"), [0, 1, 1, 1, 0, 0, 0])
        self.assertEqual(self.column(trace, "discard"), [0] * 7)
        self.assertEqual(wait.tables.pending[0][3], 1)

    def test_start_in_the_same_write(self):
        # Refused while waiting, so nothing is discarded and the swap comes as usual
        wait = self.waiting()
        trace = self.cycles(wait, 10, strobe={self.STROBE}, ctrl={2: self.START_DISCARD})
        self.assertEqual(trace[3]["refused"], ["start"])
        self.assertEqual(self.column(trace, "discard"), [0] * 10)
        alone = self.swap_alone()
        for name in ("busy", "update_ready", "swap", "ev_swapped", "enable"):
            self.assertEqual(self.column(trace, name), self.column(alone, name), name)
        self.assert_on_air(wait.tables)

        # Taken while idle
        wait = model.UpdateWait(self.base, enable=0)
        trace = self.cycles(wait, 5, ctrl={0: self.START_DISCARD})
        self.assertEqual(self.column(trace, "state"), [model.IDLE, model.IDLE, model.ARM, model.ARM, model.ARM])
        self.assertEqual(self.column(trace, "enable"), [0, 0, 0, 1, 1])
        self.assertEqual(self.column(trace, "discard"), [0] * 5)
        self.assertEqual(sum(len(record["refused"]) for record in trace), 0)

    def test_requests_after_a_discard(self):
        value = model.pack_complex((q14(0.75), q14(-0.125)), 16)
        wait = self.waiting()
        self.cycles(wait, 2)
        record = wait.step(table=(0, 3, value), env_shift=20)
        self.assertEqual(record["refused"], ["table", "env_shift"])
        wait.step(ctrl=self.DISCARD)

        # Both halves take the value, so it is on air whichever half is active
        record = wait.step(table=(0, 3, value), env_shift=20)
        self.assertEqual((record["busy"], record["refused"]), (0, []))
        self.assertEqual(wait.tables.words[0][3], (value << 32) | value)
        self.assertEqual(wait.tables.active_coefficient(0, 3), model.unpack_complex(value, 16))
        self.assertEqual(wait.step()["env_shift"], 20)

        trace = self.cycles(wait, 4, ctrl={0: model.CTRL_START | model.CTRL_ENABLE})
        self.assertEqual(self.column(trace, "state"), [model.IDLE, model.IDLE, model.ARM, model.ARM])
        self.assertEqual(self.column(trace, "busy"), [0, 0, 1, 1])
        self.assertEqual(sum(len(record["refused"]) for record in trace), 0)

    def test_only_the_kept_update_goes_on_air(self):
        wait = self.waiting()
        self.cycles(wait, 6, ctrl={2: self.DISCARD})
        self.assert_discarded(wait.tables)

        kept = model.pack_complex((q14(0.375), 0), 16)
        wait = model.UpdateWait(wait.tables, state=model.UPDATE)
        wait.step(write=(0, 9, kept))
        wait.step()
        wait.step(update_done=1)
        self.cycles(wait, 10, strobe={self.STROBE})
        self.assertEqual([(m, b) for m in range(model.TAPS) for b in range(model.BINS) if wait.tables.active[m][b]],
                         [(0, 9)])
        self.assertEqual(wait.tables.active_coefficient(0, 9), model.unpack_complex(kept, 16))
        self.assertEqual(wait.tables.active_coefficient(0, 3), model.unpack_complex(self.OLD, 16))

    def test_next_update_takes_the_fixed_step(self):
        rng = random.Random(12)
        xr = [(rng.randint(-12000, 12000), rng.randint(-12000, 12000)) for _ in range(model.REF_SAMPLES)]

        def observe(seed):
            noise = random.Random(seed)
            return [((xr[6 * n + 12][0] >> 2) + noise.randint(-300, 300),
                     (xr[6 * n + 12][1] >> 2) + noise.randint(-300, 300)) for n in range(model.OBS_SAMPLES)]

        config = dict(model.DEFAULT_CONFIG, env_shift=20)
        tables = model.TapTables.identity()
        for b in range(model.BINS):
            tables.write_both(0, b, model.pack_complex((q14(0.95), q14(0.03)), 16))
        words, valid = model.empty_secant_state()
        first = model.run_iteration(xr, observe(1), config, tables.snapshot(), words, valid)["update"]
        tables = model.apply_update(tables, first)
        tables.swap()

        second = model.run_iteration(xr, observe(2), config, tables.snapshot(),
                                     first["secant_words"], first["secant_valid"])["update"]
        dropped = model.apply_update(tables, second)
        dropped.discard()
        kept = model.apply_update(tables, second)
        kept.swap()
        self.assertEqual(dropped.snapshot(), tables.snapshot())

        touched = [(m, b) for m in range(model.TAPS) for b in range(model.BINS)
                   if second["steps"][m][b] != model.STEP_NONE]
        third = model.run_iteration(xr, observe(3), config, dropped.snapshot(),
                                    second["secant_words"], second["secant_valid"])["update"]
        for m, b in touched:
            _, f_prev = model.unpack_secant(second["secant_words"][model.BINS * m + b])
            self.assertEqual(f_prev, dropped.snapshot()[m][b])
            self.assertEqual(third["steps"][m][b], model.STEP_FIXED, (m, b))

        # The same capture after the swap takes secant steps
        swapped = model.run_iteration(xr, observe(3), config, kept.snapshot(),
                                      second["secant_words"], second["secant_valid"])["update"]
        self.assertIn(model.STEP_SECANT, [swapped["steps"][m][b] for m, b in touched])


class WordFormatTest(unittest.TestCase):

    def test_accumulator_word(self):
        entry = [-(1 << 25), (1 << 25) - 1, 1024]
        word = model.accumulator_word(entry)
        self.assertEqual(word >> 52 & 1, 0)
        self.assertEqual(model.unpack_accumulator(word), entry)

    def test_observation_word(self):
        self.assertEqual(model.unpack_observation(model.observation_word((-8192, 8191))), (-8192, 8191))


class VectorTest(unittest.TestCase):

    def test_committed_vectors_are_current(self):
        cases = os.path.join(HERE, "..", "tests", "cases")
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(HERE, "gen_vectors.py"), "--out", folder],
                           check=True, stdout=subprocess.DEVNULL)
            for case in sorted(os.listdir(folder)):
                names = sorted(os.listdir(os.path.join(folder, case)))
                _, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, case),
                                                       os.path.join(cases, case), names, shallow=False)
                self.assertEqual(mismatch + errors, [], case)


if __name__ == "__main__":
    unittest.main()
