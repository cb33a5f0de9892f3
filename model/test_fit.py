import os
import random
import re
import unittest

import fit

THRESHOLD = 65536
START_WIDTH = 0x0400
TOLERANCE = 1.0 / 16.0
RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")


def run(frame, lanes=2, threshold=THRESHOLD, start_width=START_WIDTH):
    return fit.fit_frame(frame, lanes, threshold, start_width)


class Accuracy(unittest.TestCase):

    def test_widths_1_4_8_at_fractional_means(self):
        for lanes in (2, 3, 4, 5, 6):
            for width in (1.0, 4.0, 8.0):
                for mean in (100.3, 127.77, 150.55, 64.125, 191.9):
                    result = run(fit.gaussian_frame(1_000_000, mean, width), lanes)
                    with self.subTest(lanes=lanes, width=width, mean=mean):
                        self.assertEqual(result.flags, fit.FLAG_BEAM_ON)
                        self.assertLessEqual(abs(result.mean / 256.0 - mean), TOLERANCE)
                        self.assertLessEqual(abs(result.width / 256.0 - width), TOLERANCE)

    def test_narrow_beams_four_widths_from_either_edge(self):
        for lanes in (2, 3, 4, 5, 6):
            for width in (1.0, 1.25, 1.5):
                for step in range(13):
                    inside = 4 * width + 0.25 * step
                    for mean in (inside, fit.STRIPS - inside):
                        result = run(fit.gaussian_frame(1_800_000, mean, width), lanes)
                        with self.subTest(lanes=lanes, width=width, mean=mean):
                            self.assertEqual(result.flags, fit.FLAG_BEAM_ON)
                            self.assertLessEqual(abs(result.mean / 256.0 - mean), TOLERANCE)
                            self.assertLessEqual(abs(result.width / 256.0 - width), TOLERANCE)

    def test_random_beams_four_widths_inside(self):
        rng = random.Random(3)
        for _ in range(300):
            width = rng.uniform(1.0, 8.0)
            mean = rng.uniform(4 * width, 256 - 4 * width)
            lanes = rng.choice((2, 3, 4, 5, 6))
            result = run(fit.gaussian_frame(rng.uniform(2e5, 5e6), mean, width), lanes)
            with self.subTest(lanes=lanes, width=width, mean=mean):
                self.assertEqual(result.flags, fit.FLAG_BEAM_ON)
                self.assertLessEqual(abs(result.mean / 256.0 - mean), TOLERANCE)
                self.assertLessEqual(abs(result.width / 256.0 - width), TOLERANCE)


class WindowCut(unittest.TestCase):

    def test_wide_beams_measured_until_sat(self):
        for lanes in (2, 3, 4, 5, 6):
            for width in (10.0, 12.0, 16.0, 20.0, 24.0, 25.0):
                for mean in (110.6, 127.3, 140.2):
                    result = run(fit.gaussian_frame(10_000_000, mean, width), lanes)
                    with self.subTest(lanes=lanes, width=width, mean=mean):
                        self.assertEqual(result.flags, fit.FLAG_BEAM_ON)
                        self.assertLessEqual(abs(result.width / 256.0 - width), 0.01 * width)
                        self.assertLessEqual(abs(result.mean / 256.0 - mean), 0.1)

    def test_random_wide_beams_60_strips_inside(self):
        rng = random.Random(6)
        beams = [(18.759, 123.007)] + [(rng.uniform(10, 25), rng.uniform(60, 196)) for _ in range(40)]
        for lanes in (2, 3, 4, 5, 6):
            for width, mean in beams:
                result = run(fit.gaussian_frame(1_800_000, mean, width), lanes)
                with self.subTest(lanes=lanes, width=width, mean=mean):
                    self.assertEqual(result.flags, fit.FLAG_BEAM_ON)
                    self.assertLessEqual(abs(result.width / 256.0 - width), 0.01 * width)
                    self.assertLessEqual(abs(result.mean / 256.0 - mean), 0.1)

    def test_beam_of_30_strips_gives_sat(self):
        for lanes in (2, 3, 4, 5, 6):
            result = run(fit.gaussian_frame(10_000_000, 128.0, 30.0), lanes)
            with self.subTest(lanes=lanes):
                self.assertTrue(result.flags & fit.FLAG_SAT or result.width > 20 * 256)
                self.assertEqual(result.flags, fit.FLAG_BEAM_ON | fit.FLAG_SAT)
                self.assertEqual(result.width, 0xFFFF)

    def test_beams_from_26_strips_give_sat(self):
        for width in (26.0, 27.0, 35.0, 60.0):
            result = run(fit.gaussian_frame(10_000_000, 128.0, width))
            with self.subTest(width=width):
                self.assertEqual(result.flags, fit.FLAG_BEAM_ON | fit.FLAG_SAT)

    def test_flat_plane_gives_sat(self):
        for lanes in (2, 4):
            result = run([5000] * fit.STRIPS, lanes)
            self.assertEqual(result.flags, fit.FLAG_BEAM_ON | fit.FLAG_SAT)


class BadFrames(unittest.TestCase):

    def test_negative_strip_starts_from_start_width(self):
        frame = fit.gaussian_frame(10_000, 100.0, 3.0)
        frame[250] = -5
        result = run(frame, threshold=1000)
        mean1, second1, variance1 = result.trace["seed"][:3]
        self.assertLess(variance1, 0)
        self.assertAlmostEqual(variance1 / 16.0, -2.3, delta=0.2)
        self.assertEqual(result.trace["seed"][3], START_WIDTH * START_WIDTH)
        self.assertEqual(result.flags, fit.FLAG_BEAM_ON)
        self.assertLessEqual(abs(result.mean / 256.0 - 100.0), TOLERANCE)
        self.assertLessEqual(abs(result.width / 256.0 - 3.0), TOLERANCE)

    def test_two_spots_give_bad(self):
        first = fit.gaussian_frame(1_000_000, 60.0, 3.0)
        second = fit.gaussian_frame(1_000_000, 180.0, 3.0)
        result = run([a + b for a, b in zip(first, second)])
        self.assertEqual(result.flags, fit.FLAG_BEAM_ON | fit.FLAG_BAD)
        self.assertEqual((result.mean, result.width), (0, 0))

    def test_no_charge_above_threshold_is_bad(self):
        self.assertEqual(run([0] * fit.STRIPS, threshold=0).flags, fit.FLAG_BEAM_ON | fit.FLAG_BAD)

    def test_single_strip_has_no_positive_variance(self):
        frame = [0] * fit.STRIPS
        frame[77] = 500_000
        result = run(frame)
        self.assertEqual(result.flags, fit.FLAG_BEAM_ON | fit.FLAG_BAD)

    def test_beam_off(self):
        rng = random.Random(4)
        result = run([rng.randint(-50, 50) for _ in range(fit.STRIPS)])
        self.assertEqual((result.mean, result.width, result.flags), (0, 0, 0))

    def test_random_data_stays_in_range(self):
        rng = random.Random(5)
        for _ in range(400):
            frame = [rng.randint(-(1 << 23), (1 << 23) - 1) >> rng.randint(0, 23) for _ in range(fit.STRIPS)]
            for lanes in (2, 5):
                result = run(frame, lanes, threshold=rng.choice((0, 1, THRESHOLD)),
                             start_width=rng.choice((0, START_WIDTH, 0xFFFF)))
                self.assertTrue(0 <= result.mean <= 0xFFFF and 0 <= result.width <= 0xFFFF)
                if result.flags & fit.FLAG_BAD or not result.flags & fit.FLAG_BEAM_ON:
                    self.assertEqual((result.mean, result.width), (0, 0))


class Units(unittest.TestCase):

    def test_divide_saturates_and_never_divides_by_zero(self):
        self.assertEqual(fit.divide(5, 16, 0, 8), (65535, True))
        self.assertEqual(fit.divide(-7, 0, 2, 4), (-3, False))
        self.assertEqual(fit.divide(1 << 40, 0, 3, 4), (255, True))

    def test_sums_stay_within_their_bounds(self):
        # Full-scale strips of opposite signs on either side of the reference, and with a
        # reciprocal of 0 every strip of the window takes the largest weight. The reference
        # lies start mod L strips below the window centre.
        for lanes in (2, 3, 4, 5, 6):
            for start in range(0, fit.WINDOW_START_MAX + 1, 2):
                mean_q8 = (start + fit.HALF_WINDOW) << 8
                reference = lanes * (start // lanes) + fit.HALF_WINDOW
                offsets = [x - reference for x in range(start, start + fit.WINDOW)]
                for sign in (1, -1):
                    uniform = [sign * (1 << 23)] * fit.STRIPS
                    split = [sign * ((1 << 23) if x >= reference else -(1 << 23)) for x in range(fit.STRIPS)]
                    for strips in (uniform, split):
                        fit.moment_pass(strips, lanes, False)
                        s0, s1, s2, centre, shift = fit.moment_pass(strips, lanes, True, start, mean_q8, 0)
                        with self.subTest(lanes=lanes, start=start):
                            self.assertEqual((centre, shift), (start + fit.HALF_WINDOW, start % lanes))
                            if strips is uniform:
                                self.assertEqual(abs(s0), fit.WINDOW * fit.WEIGHT[0] << 23)
                                self.assertEqual(abs(s2), sum(r * r for r in offsets) * fit.WEIGHT[0] << 23)
                            else:
                                self.assertEqual(abs(s1), sum(abs(r) for r in offsets) * fit.WEIGHT[0] << 23)

    def test_window_is_even_inside_the_plane_and_near_the_mean(self):
        for mean in range(0, 65536, 97):
            start = fit.window_start(mean)
            self.assertTrue(0 <= start <= fit.WINDOW_START_MAX and start % 2 == 0)
            if 23 * 256 <= mean < (fit.WINDOW_START_MAX + 25) * 256:
                self.assertLessEqual(abs(start + fit.HALF_WINDOW - mean / 256.0), 1.0)

    def test_tables_match_the_rtl(self):
        with open(os.path.join(RTL, "bsm_fit_weight_rom.sv")) as handle:
            weights = [int(value) for value in re.findall(r"8'd\d+: weight = 12'd(\d+);", handle.read())]
        self.assertEqual(weights, fit.WEIGHT)
        with open(os.path.join(RTL, "bsm_fit_cut_rom.sv")) as handle:
            entries = re.findall(r"6'd\d+: \{gain, step\} = \{16'd(\d+), 16'd(\d+)\};", handle.read())
        self.assertEqual([int(gain) for gain, _ in entries], fit.CUT[:-1])
        self.assertEqual([int(gain) + int(step) for gain, step in entries], fit.CUT[1:])


if __name__ == "__main__":
    unittest.main()
