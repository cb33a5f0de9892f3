import math
import random
import unittest

from bsm_model import (
    ARM, ARM_KEY, ARMED, BAD_ADDRESS, BAD_HEADER, BAD_KEY, BAD_OPCODE, BIST, CHANNELS, CLEAR, FAULT, Fit, LENGTH,
    MASK32, MASK64, Monitor, NOT_ARMED, NOT_READY, OK, OVERDOSE, POSITION, READ_HIST, READ_REG, REG_ERROR_COUNT,
    REG_FRAME_COUNT, REG_HISTORY_POINTER, REG_OVERDOSE_MARGIN, REG_POSITION_TOLERANCE, REG_START_SPOT,
    REG_STATUS, STREAMS, SpotEntry, StreamChecker, TEST, WIDTH, WRITE_CAL, WRITE_PLAN, WRITE_REG,
    calibration_word, clean_pattern, correct, frame_dose, header_passes, make_header, pad_sum, reply_status,
)

PEDESTAL = 1000
UNIT_GAIN = 0x4000
FULL_CODE = (1 << 20) - 1
UNIT = 1 << 16
BEAM_OFF = [Fit()] * 4


def strips(value):
    return round(value * 256)


def beam_at(x, y, width=3.0):
    return [Fit(strips(x), strips(width), True), Fit(strips(y), strips(width), True),
            Fit(strips(x), strips(width), True), Fit(strips(y), strips(width), True)]


def spot(x, y, dose, width_limit=8.0):
    return SpotEntry(round(x * 16), round(y * 16), round(width_limit * 8), dose)


def table(pedestal=PEDESTAL, gain=UNIT_GAIN):
    return [calibration_word(pedestal, gain)] * CHANNELS


def spread(total):
    codes = [PEDESTAL] * CHANNELS
    step = 1_000_000 if total >= 0 else -PEDESTAL
    channel = 0
    while total:
        part = max(total, step) if total < 0 else min(total, step)
        codes[channel] += part
        total -= part
        channel += 1
    return codes


def dose_codes(pad4, pad5=0):
    quiet = [PEDESTAL] * CHANNELS
    return [quiet] * 4 + [spread(pad4), spread(pad5)]


QUIET = dose_codes(0)


def noise_codes(rng, pedestal=PEDESTAL):
    # Binomial(64, 1/2) less 32 is exactly zero mean with 4 counts rms.
    return [pedestal + rng.getrandbits(64).bit_count() - 32 for _ in range(CHANNELS)]


def binomial_mean(function):
    total = sum(math.comb(64, k) * function(k - 32) for k in range(65))
    return total / 2 ** 64


def loaded_monitor(entries, tables=None):
    monitor = Monitor()
    for stream in range(STREAMS):
        reply = monitor.load_calibration(stream, tables[stream] if tables else table())
        assert reply_status(reply) == OK
    assert reply_status(monitor.load_plan(entries)) == OK
    monitor.frame(QUIET, BEAM_OFF)
    monitor.frame(QUIET, BEAM_OFF)
    return monitor


def armed_monitor(entries, tables=None):
    monitor = loaded_monitor(entries, tables)
    assert reply_status(monitor.send_arm()) == OK
    return monitor


def run_with_dose(monitor, frame_dose_value):
    frame = monitor.end_frame()
    monitor.add_dose(frame, frame_dose_value)
    monitor.check_fits(frame, BEAM_OFF)
    monitor.form_record(frame)
    return frame


class CorrectionTest(unittest.TestCase):
    def test_formula(self):
        self.assertEqual(correct(1500, calibration_word(1000, 0x4000)), 500)
        self.assertEqual(correct(997, calibration_word(1000, 0x6000)), -5)
        self.assertEqual(correct(1003, calibration_word(1000, 0x6000)), 4)
        self.assertEqual(correct(1000, calibration_word(1000, 0xFFFF)), 0)

    def test_range_fits_24_bits(self):
        top = correct(FULL_CODE, calibration_word(0, 0xFFFF))
        bottom = correct(0, calibration_word(0xFFFF, 0xFFFF))
        self.assertEqual(top, FULL_CODE * 0xFFFF // 2 ** 14)
        self.assertEqual(bottom, math.floor(-(0xFFFF * 0xFFFF) / 2 ** 14))
        self.assertLess(top, 2 ** 23)
        self.assertGreaterEqual(bottom, -2 ** 23)

    def test_pad_sums(self):
        self.assertEqual(pad_sum([3, -5] + [0] * 254), -2)
        self.assertEqual(frame_dose(2 ** 31 - 1, 2 ** 31 - 1), 2 ** 32 - 2)
        self.assertEqual(frame_dose(-2 ** 31, -2 ** 31), -2 ** 32)


class NoiseTest(unittest.TestCase):
    FRAMES = 1000
    SIGMA = 4 * math.sqrt(2 * CHANNELS)

    def bound(self, frames):
        # Five standard deviations of a random walk of zero-mean frame doses.
        return 5 * self.SIGMA * math.sqrt(frames)

    def test_beam_off_noise_stays_in_random_walk(self):
        rng = random.Random(4)
        monitor = armed_monitor([spot(128, 128, 1)])
        for count in range(1, self.FRAMES + 1):
            codes = [[PEDESTAL] * CHANNELS] * 4 + [noise_codes(rng), noise_codes(rng)]
            frame = monitor.frame(codes, BEAM_OFF)
            self.assertTrue(frame.charged)
            self.assertLessEqual(abs(monitor.spot_dose), self.bound(count))
            self.assertFalse(monitor.spot_done)
        self.assertTrue(monitor.armed)
        self.assertEqual(monitor.ilk_cause, 0)

    def test_clamped_correction_would_fail(self):
        expected = 2 * CHANNELS * binomial_mean(lambda value: max(0, value))
        gaussian = 2 * CHANNELS * 4 / math.sqrt(2 * math.pi)
        self.assertAlmostEqual(gaussian, 817, delta=0.5)
        self.assertAlmostEqual(expected, gaussian, delta=0.01 * gaussian)

        rng = random.Random(5)
        monitor = armed_monitor([spot(128, 128, 1)])
        word = calibration_word(PEDESTAL, UNIT_GAIN)
        doses = []
        done_frame = None
        for count in range(1, 201):
            sums = [sum(max(0, correct(code, word)) for code in noise_codes(rng)) for _ in range(2)]
            doses.append(frame_dose(*sums))
            run_with_dose(monitor, doses[-1])
            if monitor.spot_done and done_frame is None:
                done_frame = count
        mean = sum(doses) / len(doses)
        self.assertAlmostEqual(mean, expected, delta=0.03 * expected)
        self.assertIsNotNone(done_frame)
        self.assertLessEqual(done_frame, 90)
        self.assertGreater(sum(doses[:done_frame]), self.bound(done_frame))

    def test_floor_bias_with_gain_above_one(self):
        gain = 0x5000
        expected = 2 * CHANNELS * binomial_mean(lambda value: (value * gain) >> 14)
        self.assertLess(expected, -150)

        rng = random.Random(6)
        tables = [table()] * 4 + [table(gain=gain)] * 2
        monitor = armed_monitor([spot(128, 128, 1)], tables)
        doses = []
        for _ in range(200):
            codes = [[PEDESTAL] * CHANNELS] * 4 + [noise_codes(rng), noise_codes(rng)]
            frame = monitor.frame(codes, BEAM_OFF)
            doses.append(frame.dose)
            self.assertFalse(monitor.spot_done)
        self.assertAlmostEqual(sum(doses) / len(doses), expected, delta=30)


class FullScaleTest(unittest.TestCase):
    def full_scale(self):
        tables = [table()] * 4 + [table(0, 0xFFFF)] * 2
        codes = [[PEDESTAL] * CHANNELS] * 4 + [[FULL_CODE] * CHANNELS] * 2
        sample = FULL_CODE * 0xFFFF // 2 ** 14
        return tables, codes, 2 * CHANNELS * sample

    def test_hundred_frames(self):
        tables, codes, dose = self.full_scale()
        self.assertEqual(dose, 2147448832)
        self.assertLess(dose, 2 ** 32)

        monitor = armed_monitor([spot(128, 128, MASK32)], tables)
        monitor.fifo.clear()
        first = monitor.frame_count
        for count in range(1, 101):
            frame = monitor.frame(codes, beam_at(128, 128))
            record = monitor.pop_record()
            self.assertEqual(frame.dose, dose)
            self.assertEqual(record[0] & MASK32, first + count - 1)
            self.assertEqual(record[0] >> 32 & 0x1FF, 0)
            self.assertEqual(record[0] >> 41 & 0x3F, 0)
            self.assertEqual(record[0] >> 47 & 1, 0)
            self.assertEqual(record[0] >> 48, 0x249)
            self.assertEqual(record[1], (strips(3) << 16 | strips(128)) * (1 << 32 | 1))
            self.assertEqual(record[3], dose)
            self.assertEqual(record[4], count * dose)
        self.assertGreater(monitor.spot_dose, 2 ** 32)
        self.assertLess(monitor.spot_dose, 2 ** 47)

    def test_overdose_compare_in_units(self):
        tables, codes, dose = self.full_scale()
        plan_dose = 60 * dose // UNIT
        margin = 90 * dose // UNIT - plan_dose - 1
        monitor = loaded_monitor([spot(128, 128, plan_dose)], tables)
        self.assertEqual(reply_status(monitor.write(REG_OVERDOSE_MARGIN, margin)), OK)
        self.assertEqual(reply_status(monitor.send_arm()), OK)
        done = None
        for count in range(1, 101):
            frame = monitor.frame(codes, beam_at(128, 128))
            if frame.spot_done and done is None:
                done = count
            if monitor.sticky:
                break
        self.assertEqual(done, 60)
        self.assertEqual(count, 90)
        self.assertEqual(monitor.sticky, OVERDOSE)
        self.assertEqual(monitor.ilk_cause, OVERDOSE | NOT_ARMED)
        self.assertEqual(frame.spot_dose, 90 * dose)
        self.assertEqual(frame.spot_dose >> 16, plan_dose + margin + 1)
        self.assertEqual(monitor.dose_history[frame.number] >> 42 & 0x3F, OVERDOSE | NOT_ARMED)

        after = monitor.frame(codes, beam_at(128, 128))
        self.assertFalse(after.charged)
        self.assertEqual(after.record[4], 0)

    def test_compare_boundaries(self):
        monitor = armed_monitor([spot(128, 128, 3)])
        run_with_dose(monitor, 3 * UNIT - 1)
        self.assertFalse(monitor.spot_done)
        run_with_dose(monitor, 1)
        self.assertTrue(monitor.spot_done)
        run_with_dose(monitor, UNIT - 1)
        self.assertEqual(monitor.sticky, 0)
        run_with_dose(monitor, 1)
        self.assertEqual(monitor.sticky, OVERDOSE)

    def test_compare_without_overflow(self):
        monitor = loaded_monitor([spot(128, 128, MASK32)])
        monitor.write(REG_OVERDOSE_MARGIN, 2)
        monitor.send_arm()
        run_with_dose(monitor, 5 * UNIT)
        self.assertTrue(monitor.armed)
        self.assertFalse(monitor.spot_done)

    def test_negative_doses_floor(self):
        tables = [table()] * 4 + [table(0xFFFF, 0xFFFF)] * 2
        monitor = armed_monitor([spot(128, 128, 1)], tables)
        codes = [[PEDESTAL] * CHANNELS] * 4 + [[0] * CHANNELS] * 2
        frame = monitor.frame(codes, BEAM_OFF)
        expected = 2 * CHANNELS * math.floor(-(0xFFFF * 0xFFFF) / 2 ** 14)
        self.assertEqual(frame.dose, expected)
        self.assertEqual(frame.record[3], expected & MASK64)
        self.assertEqual(frame.record[4], expected & MASK64)
        self.assertEqual(monitor.spot_dose >> 16, math.floor(expected / UNIT))
        self.assertFalse(monitor.spot_done)


class TrackerTest(unittest.TestCase):
    def test_prompt_ack_checks_own_spot(self):
        monitor = armed_monitor([spot(100, 100, 10), spot(120, 120, 10)])
        frame = monitor.frame(dose_codes(10 * UNIT), beam_at(100, 100), acks=["after_dose"])
        self.assertEqual(monitor.spot_index, 1)
        self.assertEqual(monitor.ilk_cause, 0)
        self.assertEqual(frame.record[0] >> 32 & 0x1FF, 0)
        self.assertEqual(frame.record[0] >> 47 & 1, 1)
        self.assertEqual(frame.record[4], 10 * UNIT)

        frame = monitor.frame(dose_codes(UNIT), beam_at(120, 120))
        self.assertEqual(monitor.ilk_cause, 0)
        self.assertEqual(frame.record[4], UNIT)

    def test_next_spot_target_trips(self):
        monitor = armed_monitor([spot(100, 100, 10), spot(120, 120, 10)])
        monitor.frame(dose_codes(10 * UNIT), beam_at(100, 100), acks=["after_dose"])
        monitor.frame(dose_codes(UNIT), beam_at(100, 100))
        self.assertEqual(monitor.sticky, POSITION)

    def test_ack_before_dose_add_charges_old_spot(self):
        monitor = armed_monitor([spot(100, 100, 10), spot(100, 100, 10)])
        monitor.frame(dose_codes(10 * UNIT), beam_at(100, 100))
        self.assertTrue(monitor.spot_done)
        frame = monitor.frame(dose_codes(0), beam_at(100, 100), acks=["before_dose"])
        self.assertEqual(frame.spot, 0)
        self.assertTrue(frame.charged)
        self.assertEqual(frame.record[4], 10 * UNIT)
        self.assertEqual(monitor.dose_history[frame.number] >> 33 & 0x1FF, 0)
        self.assertEqual(monitor.spot_index, 1)
        self.assertEqual(monitor.spot_dose, 0)
        self.assertFalse(monitor.spot_done)
        self.assertEqual(monitor.ack_error_count, 0)

        frame = monitor.frame(dose_codes(3 * UNIT), beam_at(100, 100))
        self.assertEqual(frame.spot, 1)
        self.assertEqual(monitor.spot_dose, 3 * UNIT)

    def test_held_ack_frame_is_overdose_checked(self):
        monitor = loaded_monitor([spot(100, 100, 10), spot(100, 100, 10)])
        monitor.write(REG_OVERDOSE_MARGIN, 2)
        monitor.send_arm()
        monitor.frame(dose_codes(10 * UNIT), beam_at(100, 100))
        frame = monitor.frame(dose_codes(3 * UNIT), beam_at(100, 100), acks=["before_dose"])
        self.assertEqual(frame.record[4], 13 * UNIT)
        self.assertEqual(monitor.sticky, OVERDOSE)
        self.assertFalse(monitor.armed)

    def test_ack_before_frame_end_charges_new_spot(self):
        monitor = armed_monitor([spot(100, 100, 10), spot(100, 100, 10)])
        monitor.frame(dose_codes(10 * UNIT), beam_at(100, 100))
        frame = monitor.frame(dose_codes(3 * UNIT), beam_at(100, 100), acks=["before_end"])
        self.assertEqual(frame.spot, 1)
        self.assertEqual(monitor.spot_dose, 3 * UNIT)

    def test_late_ack_keeps_accumulating(self):
        monitor = loaded_monitor([spot(100, 100, 10), spot(100, 100, 10)])
        monitor.write(REG_OVERDOSE_MARGIN, 5)
        monitor.send_arm()
        for _ in range(4):
            monitor.frame(dose_codes(3 * UNIT), beam_at(100, 100))
        self.assertTrue(monitor.spot_done)
        self.assertEqual(monitor.spot_dose, 12 * UNIT)
        monitor.frame(dose_codes(3 * UNIT), beam_at(100, 100))
        self.assertEqual(monitor.spot_dose, 15 * UNIT)
        self.assertEqual(monitor.sticky, 0)
        monitor.frame(dose_codes(3 * UNIT), beam_at(100, 100))
        self.assertEqual(monitor.sticky, OVERDOSE)

    def test_early_and_second_ack_are_counted(self):
        monitor = armed_monitor([spot(100, 100, 10), spot(100, 100, 10), spot(100, 100, 10)])
        monitor.frame(dose_codes(UNIT), beam_at(100, 100), acks=["after_dose"])
        self.assertEqual(monitor.ack_error_count, 1)
        self.assertEqual(monitor.spot_index, 0)
        monitor.frame(dose_codes(9 * UNIT), beam_at(100, 100), acks=["after_dose", "after_dose"])
        self.assertEqual(monitor.spot_index, 1)
        self.assertEqual(monitor.ack_error_count, 2)
        monitor.frame(dose_codes(10 * UNIT), beam_at(100, 100))
        monitor.frame(dose_codes(0), beam_at(100, 100), acks=["before_dose", "before_dose"])
        self.assertEqual(monitor.spot_index, 2)
        self.assertEqual(monitor.ack_error_count, 3)
        self.assertEqual(monitor.read(11), [3])

    def test_last_spot_disarms(self):
        monitor = armed_monitor([spot(100, 100, 2), spot(100, 100, 2)])
        monitor.frame(dose_codes(2 * UNIT), beam_at(100, 100), acks=["after_fits"])
        monitor.frame(dose_codes(2 * UNIT), beam_at(100, 100), acks=["after_fits"])
        self.assertFalse(monitor.armed)
        self.assertEqual(monitor.spot_index, 1)
        self.assertEqual(monitor.ilk_cause, NOT_ARMED)
        self.assertFalse(monitor.spot_done)
        frame = monitor.frame(dose_codes(2 * UNIT), beam_at(100, 100))
        self.assertFalse(frame.charged)

    def test_start_spot(self):
        monitor = loaded_monitor([spot(100, 100, 2), spot(100, 100, 2)])
        monitor.write(REG_START_SPOT, 1)
        self.assertEqual(reply_status(monitor.send_arm()), OK)
        self.assertEqual(monitor.spot_index, 1)
        monitor = loaded_monitor([spot(100, 100, 2), spot(100, 100, 2)])
        monitor.write(REG_START_SPOT, 2)
        self.assertEqual(reply_status(monitor.send_arm()), NOT_READY)

    def test_position_and_width_compares(self):
        monitor = armed_monitor([spot(100, 50, 10, width_limit=4.0)])
        tolerance = 10 * 256
        good = [Fit(100 * 256 + tolerance, 4 * 256, True), Fit(50 * 256 - tolerance, 4 * 256, True),
                Fit(100 * 256, 4 * 256, True), Fit(50 * 256, 4 * 256, True)]
        monitor.frame(dose_codes(0), good)
        self.assertEqual(monitor.ilk_cause, 0)

        cases = [
            (0, Fit(100 * 256 + tolerance + 1, 256, True), POSITION),
            (3, Fit(50 * 256 - tolerance - 1, 256, True), POSITION),
            (1, Fit(0, 0, True, bad=True), POSITION),
            (2, Fit(100 * 256, 4 * 256 + 1, True), WIDTH),
            (2, Fit(100 * 256, 256, True, sat=True), WIDTH),
            (0, Fit(0, 0, False, bad=True, sat=True), 0),
        ]
        for plane, fit, cause in cases:
            monitor = armed_monitor([spot(100, 50, 10, width_limit=4.0)])
            fits = list(good)
            fits[plane] = fit
            monitor.frame(dose_codes(0), fits)
            self.assertEqual(monitor.sticky, cause, (plane, fit))
            self.assertEqual(monitor.armed, cause == 0)

    def test_tolerance_register(self):
        monitor = loaded_monitor([spot(100, 100, 10)])
        monitor.write(REG_POSITION_TOLERANCE, 0x010)
        monitor.send_arm()
        monitor.frame(dose_codes(0), beam_at(101, 100))
        self.assertEqual(monitor.sticky, 0)
        monitor.frame(dose_codes(0), beam_at(101.01, 100))
        self.assertEqual(monitor.sticky, POSITION)

    def test_frames_before_arming_not_charged(self):
        monitor = loaded_monitor([spot(100, 100, 10)])
        frame = monitor.end_frame()
        self.assertEqual(reply_status(monitor.send_arm()), OK)
        monitor.add_dose(frame, 5 * UNIT)
        monitor.check_fits(frame, [Fit(0, 0, True, bad=True)] * 4)
        monitor.form_record(frame)
        self.assertFalse(frame.charged)
        self.assertEqual(monitor.spot_dose, 0)
        self.assertEqual(monitor.ilk_cause, 0)

    def test_sticky_causes_and_clear(self):
        monitor = armed_monitor([spot(100, 100, 10)])
        monitor.frame(dose_codes(0), beam_at(140, 100))
        self.assertEqual(monitor.ilk_cause, POSITION | NOT_ARMED)
        self.assertEqual(reply_status(monitor.send_arm()), NOT_READY)
        self.assertEqual(reply_status(monitor.send_clear(0)), BAD_KEY)
        self.assertEqual(monitor.sticky, POSITION)
        self.assertEqual(reply_status(monitor.send_clear()), OK)
        self.assertEqual(monitor.ilk_cause, NOT_ARMED)
        self.assertEqual(reply_status(monitor.send_arm()), OK)
        self.assertEqual(monitor.ilk_cause, 0)

    def test_trip_stops_dose(self):
        monitor = armed_monitor([spot(100, 100, 10)])
        monitor.frame(dose_codes(UNIT), beam_at(140, 100))
        frame = monitor.frame(dose_codes(UNIT), beam_at(100, 100))
        self.assertFalse(frame.charged)
        self.assertEqual(monitor.spot_dose, UNIT)
        self.assertEqual(frame.record[4], 0)


class FitIntegrationTest(unittest.TestCase):
    def beam_codes(self, x, y, width, total=400_000):
        import fit
        planes = [fit.gaussian_frame(total, position, width) for position in (x, y, x, y)]
        return [[PEDESTAL + charge for charge in plane] for plane in planes] + [spread(total), spread(total)]

    def test_frames_through_the_fit(self):
        for lanes in (2, 4):
            monitor = armed_monitor([spot(100.3, 140.6, 10 * 2 ** 20)])
            monitor.fit_lanes = lanes
            frame = monitor.frame(self.beam_codes(100.3, 140.6, 4.0), None)
            self.assertEqual(monitor.ilk_cause, 0)
            self.assertEqual(frame.dose, 800_000)
            for plane, fit in enumerate(frame.fits):
                self.assertEqual(fit.flags, 1)
                self.assertLessEqual(abs(fit.mean - strips(140.6 if plane % 2 else 100.3)), 16, (lanes, plane))
                self.assertLessEqual(abs(fit.width - strips(4.0)), 16, (lanes, plane))
            self.assertEqual(frame.record[0] >> 48, 0x249)

    def test_quiet_frame_has_beam_off(self):
        monitor = armed_monitor([spot(100, 100, 10)])
        frame = monitor.frame(QUIET, None)
        self.assertEqual([fit.flags for fit in frame.fits], [0] * 4)
        self.assertEqual(frame.record[1:3], [0, 0])
        self.assertEqual(monitor.ilk_cause, 0)

    def test_wide_beam_trips_width(self):
        monitor = armed_monitor([spot(128, 128, 10 * 2 ** 20, width_limit=20.0)])
        monitor.frame(self.beam_codes(128, 128, 30.0, total=2_000_000), None)
        self.assertEqual(monitor.sticky & WIDTH, WIDTH)


class StreamTest(unittest.TestCase):
    def run_pattern(self, pattern, checker=None):
        checker = checker or StreamChecker()
        errors = [index for index, (valid, first) in enumerate(pattern) if checker.cycle(valid, first)]
        return checker, errors

    def test_ok_at_second_first(self):
        checker = StreamChecker()
        pattern = clean_pattern(2)
        for index, (valid, first) in enumerate(pattern):
            self.assertFalse(checker.cycle(valid, first))
            self.assertEqual(checker.ok, index >= 512, index)

    def test_waits_for_first(self):
        pattern = [(True, False), (False, False), (False, False)] + clean_pattern(2)
        checker, errors = self.run_pattern(pattern)
        self.assertEqual(errors, [])
        self.assertTrue(checker.ok)

    def test_errors(self):
        base = clean_pattern(3)
        cases = {
            "valid after valid": (701, (True, False)),
            "two idle cycles": (700, (False, False)),
            "early first": (700, (True, True)),
            "missing first": (1024, (True, False)),
            "first without valid": (701, (False, True)),
        }
        for name, (index, sample) in cases.items():
            pattern = list(base)
            pattern[index] = sample
            checker, errors = self.run_pattern(pattern)
            self.assertEqual(errors[:1], [index], name)
            self.assertFalse(checker.ok, name)

    def test_clean_frame_matches_cycles(self):
        fast = StreamChecker()
        slow = StreamChecker()
        for _ in range(3):
            fast.clean_frame()
            self.run_pattern(clean_pattern(1), slow)
            self.assertEqual(vars(fast), vars(slow))

    def test_stream_stops_raises_fault(self):
        monitor = armed_monitor([spot(100, 100, 10)])
        for cycle, (valid, first) in enumerate(clean_pattern(1)):
            valids = [valid] * 6
            if cycle >= 100:
                valids[5] = False
            monitor.stream_cycle(valids, [first] * 6)
            if cycle == 100:
                self.assertEqual(monitor.sticky, FAULT)
        self.assertEqual(monitor.stream_ok, [True] * 5 + [False])
        self.assertEqual(reply_status(monitor.send_clear()), OK)
        self.assertEqual(reply_status(monitor.send_arm()), NOT_READY)

    def test_dropped_sample_raises_fault(self):
        monitor = armed_monitor([spot(100, 100, 10)])
        pattern = clean_pattern(1)
        for cycle, (valid, first) in enumerate(pattern):
            valids = [valid] * 6
            if cycle == 300:
                valids = [False] * 6
            monitor.stream_cycle(valids, [first] * 6)
        self.assertEqual(monitor.sticky, FAULT)
        self.assertEqual(monitor.stream_ok, [False] * 6)

    def test_errors_while_disarmed_do_not_trip(self):
        monitor = loaded_monitor([spot(100, 100, 10)])
        monitor.stream_cycle([False] * 6, [False] * 6)
        monitor.stream_cycle([False] * 6, [False] * 6)
        self.assertEqual(monitor.sticky, 0)
        self.assertEqual(reply_status(monitor.send_arm()), NOT_READY)
        monitor.frame(QUIET, BEAM_OFF)
        monitor.frame(QUIET, BEAM_OFF)
        self.assertEqual(reply_status(monitor.send_arm()), OK)


class PacketTest(unittest.TestCase):
    def test_register_reset_values(self):
        monitor = Monitor()
        values = monitor.read(0, 16)
        expected = [0xB5A00001, NOT_ARMED, 65536, 0x0A0, 0, 0x0400] + [0] * 10
        self.assertEqual(values, expected)

    def test_register_writes(self):
        monitor = Monitor()
        for address, value, readback in [(2, MASK32, MASK32), (3, MASK32, 0xFFF), (4, 0x12345678, 0x12345678),
                                         (5, MASK32, 0xFFFF), (6, MASK32, 0x1FF)]:
            self.assertEqual(reply_status(monitor.write(address, value)), OK)
            self.assertEqual(monitor.read(address), [readback])
        for address in (0, 1, 7, 8, 12, 13, 15):
            self.assertEqual(reply_status(monitor.write(address, 1)), BAD_ADDRESS)
        self.assertEqual(monitor.read(REG_ERROR_COUNT), [7])

    def test_reply_layout(self):
        monitor = Monitor()
        header = make_header(READ_REG, 0, 8, 2)
        reply = monitor.packet([header])
        self.assertEqual(reply[0][0], 0x5 << 28 | header & 0x0FFFFFF0 | OK)
        self.assertEqual([last for _, last in reply], [False, False, False, True])
        reply = monitor.packet([header ^ 0x1])
        self.assertEqual(reply, [(0x5 << 28 | header & 0x0FFFFFF0 | BAD_HEADER, True)])

    def test_statuses(self):
        monitor = Monitor()
        cases = [
            ([make_header(READ_REG, marker=0xB)], BAD_HEADER),
            ([make_header(READ_REG) ^ 0x10], BAD_HEADER),
            ([make_header(7)], BAD_OPCODE),
            ([make_header(READ_REG, 0, 15, 1)], BAD_ADDRESS),
            ([make_header(READ_REG, 1, 0, 0)], BAD_ADDRESS),
            ([make_header(READ_HIST, 2, 0, 0)], BAD_ADDRESS),
            ([make_header(READ_HIST, 0, 511, 1)], BAD_ADDRESS),
            ([make_header(WRITE_CAL, 6, 0, 255)] + [0] * 256, BAD_ADDRESS),
            ([make_header(WRITE_CAL, 0, 0, 254)] + [0] * 256, BAD_ADDRESS),
            ([make_header(WRITE_PLAN, 0, 1, 0), 0, 0], BAD_ADDRESS),
            ([make_header(ARM, 0, 0, 1), 0], BAD_ADDRESS),
            ([make_header(WRITE_REG, 0, 2, 0)], LENGTH),
            ([make_header(WRITE_REG, 0, 2, 0), 5, 6], LENGTH),
            ([make_header(READ_REG), 0], LENGTH),
            ([make_header(WRITE_PLAN, 0, 0, 1), 0, 0, 0], LENGTH),
            ([make_header(ARM), 0x12345678], BAD_KEY),
            ([make_header(CLEAR), ARM_KEY], BAD_KEY),
            ([make_header(ARM), ARM_KEY], NOT_READY),
        ]
        for count, (words, status) in enumerate(cases, start=1):
            reply = monitor.packet(words)
            self.assertEqual(reply_status(reply), status, hex(words[0]))
            self.assertEqual(len(reply), 1)
            self.assertEqual(monitor.read(REG_ERROR_COUNT), [count])
        self.assertEqual(monitor.read(2, 5), [65536, 0x0A0, 0, 0x0400, 0])

    def test_refusals_while_armed(self):
        monitor = armed_monitor([spot(100, 100, 10)])
        self.assertEqual(reply_status(monitor.write(2, 7)), ARMED)
        self.assertEqual(reply_status(monitor.load_calibration(0, table(5))), ARMED)
        self.assertEqual(reply_status(monitor.load_plan([spot(1, 1, 1)])), ARMED)
        self.assertEqual(monitor.calibration_valid, [True] * 6)
        self.assertTrue(monitor.plan_valid)
        self.assertEqual(monitor.calibration[0][0], calibration_word(PEDESTAL, UNIT_GAIN))
        self.assertEqual(monitor.read(2), [65536])
        self.assertEqual(reply_status(monitor.send_clear()), OK)
        self.assertTrue(monitor.armed)

    def test_cut_calibration_packet_blocks_arming(self):
        monitor = loaded_monitor([spot(100, 100, 10)])
        self.assertEqual(monitor.read(REG_STATUS)[0] >> 7 & 0x7F, 0x7F)
        words = [make_header(WRITE_CAL, 2, 0, 255)] + [calibration_word(1, UNIT_GAIN)] * 100
        reply = monitor.packet(words)
        self.assertEqual(reply_status(reply), LENGTH)
        self.assertEqual(monitor.calibration_valid, [True, True, False, True, True, True])
        self.assertEqual(monitor.read(REG_STATUS)[0] >> 7 & 0x7F, 0x7B)
        self.assertEqual(monitor.calibration[2][99], calibration_word(1, UNIT_GAIN))
        self.assertEqual(monitor.calibration[2][100], calibration_word(PEDESTAL, UNIT_GAIN))
        self.assertEqual(reply_status(monitor.send_arm()), NOT_READY)
        self.assertFalse(monitor.armed)
        self.assertEqual(monitor.read(REG_ERROR_COUNT), [2])

        self.assertEqual(reply_status(monitor.load_calibration(2, table())), OK)
        self.assertEqual(reply_status(monitor.send_arm()), OK)

    def test_long_calibration_packet_blocks_arming(self):
        monitor = loaded_monitor([spot(100, 100, 10)])
        reply = monitor.packet([make_header(WRITE_CAL, 4, 0, 255)] + table() + [0, 0])
        self.assertEqual(reply_status(reply), LENGTH)
        self.assertFalse(monitor.calibration_valid[4])
        self.assertEqual(reply_status(monitor.send_arm()), NOT_READY)

    def test_plan_load_sets_spot_count(self):
        monitor = Monitor()
        entries = [spot(10 + index % 200, 20, index) for index in range(512)]
        self.assertEqual(reply_status(monitor.load_plan(entries)), OK)
        self.assertEqual(monitor.read(7), [512])
        self.assertEqual(monitor.plan[511], entries[511].word())
        self.assertEqual(reply_status(monitor.load_plan(entries[:3])), OK)
        self.assertEqual(monitor.read(7), [3])
        monitor.packet([make_header(WRITE_PLAN, 0, 0, 4)] + [0] * 5)
        self.assertEqual(monitor.read(7), [3])
        self.assertFalse(monitor.plan_valid)

    def test_bist_refusals(self):
        monitor = armed_monitor([spot(100, 100, 10)])
        monitor.bist_start()
        self.assertEqual(monitor.ilk_cause, NOT_ARMED | TEST)
        self.assertEqual(monitor.read(REG_STATUS)[0] >> 7 & 0x7F, 0)
        self.assertEqual(reply_status(monitor.load_calibration(0, table())), BIST)
        self.assertEqual(reply_status(monitor.load_plan([spot(1, 1, 1)])), BIST)
        self.assertEqual(reply_status(monitor.packet([make_header(READ_HIST)])), BIST)
        self.assertEqual(reply_status(monitor.send_arm()), BIST)
        self.assertEqual(reply_status(monitor.write(2, 9)), OK)
        self.assertIsNone(monitor.frame(QUIET, BEAM_OFF))
        monitor.bist_finish()
        self.assertEqual(monitor.ilk_cause, NOT_ARMED)
        self.assertEqual(reply_status(monitor.send_arm()), NOT_READY)
        self.assertEqual(monitor.frame(QUIET, BEAM_OFF).dose, 0)  # tables invalid after BIST read 0

    def test_test_mode(self):
        monitor = loaded_monitor([spot(100, 100, 10)])
        monitor.set_test_mode(True)
        self.assertEqual(monitor.ilk_cause, NOT_ARMED | TEST)
        self.assertEqual(reply_status(monitor.send_arm()), NOT_READY)
        monitor.set_test_mode(False)
        self.assertEqual(reply_status(monitor.send_arm()), OK)

    def test_history_read(self):
        monitor = armed_monitor([spot(100, 100, 10)])
        frame = monitor.frame(dose_codes(-5, 12), beam_at(100.5, 90.25))
        n = frame.number
        self.assertEqual(monitor.read(REG_HISTORY_POINTER), [(2 * n + 2) | (n + 1) << 16])
        reply = monitor.packet([make_header(READ_HIST, 1, n, 0)])
        self.assertEqual(reply_status(reply), OK)
        low, high = reply[1][0], reply[2][0]
        entry = high << 32 | low
        self.assertEqual(entry & (1 << 33) - 1, 7)
        self.assertEqual(entry >> 33 & 0x1FF, 0)
        self.assertEqual(entry >> 42 & 0x3F, 0)
        self.assertEqual(entry >> 48, n)
        reply = monitor.packet([make_header(READ_HIST, 0, 2 * n, 1)])
        words = [word for word, _ in reply[1:]]
        self.assertEqual(len(words), 4)
        self.assertEqual(words[0], strips(3) << 16 | strips(100.5))
        self.assertEqual(words[1], strips(3) << 16 | strips(90.25))
        self.assertTrue(reply[-1][1])

    def test_reset_mid_packet(self):
        rng = random.Random(10)
        words = [make_header(WRITE_CAL, 1, 0, 255)] + [rng.getrandbits(32) for _ in range(CHANNELS)]
        for cut in range(1, len(words)):
            monitor = Monitor()
            for word in words[:cut]:
                monitor.packet_word(word, False)
            monitor.reset()
            before = monitor.read(2, 5)
            replies = []
            for index, word in enumerate(words[cut:], start=cut):
                replies += monitor.packet_word(word, index == len(words) - 1)
            self.assertEqual(monitor.read(2, 5), before)
            self.assertFalse(any(monitor.calibration_valid))
            self.assertFalse(monitor.armed)
            self.assertEqual(reply_status(monitor.packet([make_header(READ_REG)])), OK)

    def test_header_check_probability(self):
        rng = random.Random(11)
        for _ in range(500):
            middle = rng.getrandbits(24) << 4
            passing = [marker for marker in range(16) for check in range(16)
                       if header_passes(marker << 28 | middle | check)]
            self.assertEqual(len(passing), 1)

        words = []
        for _ in range(64):
            words += [calibration_word(rng.getrandbits(16), rng.getrandbits(16)) for _ in range(CHANNELS)]
        count = sum(header_passes(word) for word in words)
        expected = len(words) / 256
        self.assertLess(abs(count - expected), 4 * math.sqrt(expected))


class RecordTest(unittest.TestCase):
    def test_fifo_drops_whole_records(self):
        monitor = armed_monitor([spot(100, 100, 1000)])
        monitor.fifo.clear()
        for _ in range(6):
            monitor.frame(dose_codes(UNIT), beam_at(100, 100))
        self.assertEqual(len(monitor.fifo), 4)
        self.assertEqual(monitor.read(9), [2])
        numbers = [record[0] & MASK32 for record in monitor.fifo]
        self.assertEqual(numbers, [2, 3, 4, 5])
        self.assertEqual(monitor.pop_record()[4], UNIT)
        monitor.frame(dose_codes(UNIT), beam_at(100, 100))
        self.assertEqual(monitor.read(9), [2])
        self.assertEqual(monitor.fifo[-1][4], 7 * UNIT)

    def test_record_words(self):
        monitor = armed_monitor([spot(100, 100, 10)])
        fits = [Fit(0x1234, 0x0345, True), Fit(0, 0, True, bad=True), Fit(0x6400, 0x0300, True),
                Fit(0, 0, False)]
        frame = monitor.frame(dose_codes(-3 * UNIT), fits)
        word0, word1, word2, word3, word4 = frame.record
        self.assertEqual(word0 & MASK32, 2)
        self.assertEqual(word0 >> 41 & 0x3F, POSITION | NOT_ARMED)
        self.assertEqual(word0 >> 48, 0b000_001_101_001)
        self.assertEqual(word1, 0x0000_0000_0345_1234)
        self.assertEqual(word2, 0x0000_0000_0300_6400)
        self.assertEqual(word3, -3 * UNIT & MASK64)
        self.assertEqual(word4, -3 * UNIT & MASK64)
        self.assertEqual(monitor.read(REG_FRAME_COUNT), [3])

    def test_reset_keeps_memories(self):
        monitor = armed_monitor([spot(100, 100, 10)])
        monitor.frame(dose_codes(UNIT), beam_at(100, 100))
        monitor.reset()
        self.assertEqual(monitor.ilk_cause, NOT_ARMED)
        self.assertEqual(monitor.read(0, 13)[7:], [0] * 6)
        self.assertFalse(monitor.plan_valid)
        self.assertIsNotNone(monitor.plan[0])
        reply = monitor.packet([make_header(READ_HIST, 1, 2, 0)])
        self.assertEqual(reply[2][0] >> 16, 2)


if __name__ == "__main__":
    unittest.main()
