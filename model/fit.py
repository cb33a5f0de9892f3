"""Bit-exact reference model of the strip plane fit."""

import math

# CONSTANTS

STRIPS = 256
WINDOW = 48
HALF_WINDOW = 24
WINDOW_START_MAX = STRIPS - WINDOW

WEIGHT_BITS = 12                # weight in Q0.12
WEIGHT_ENTRIES = 136            # |t| below 4.25, where the weight rounds to 0
WEIGHT_INDEX_SHIFT = 17         # t is Q9.22, index counts 1/32
CUT_ENTRIES = 39                # measured variance 0, 4, ... 152
CUT_LIMIT = 38 << 18            # Q.16 variance where the cut table ends
SHEPPARD = 5461                 # 1/12 strip squared in Q16.16
SUM_LIMITS = (1 << 41, 1 << 45, 1 << 49)   # magnitude bounds of S0, S1, S2
RECIPROCAL_ONE = 1 << 26        # 1.0 in Q2.14 times 1.0 in Q8.12
MULTIPLY_LIMIT = (1 << 26) - 1  # operand range of the engine multiplier

FLAG_BEAM_ON = 1
FLAG_SAT = 2
FLAG_BAD = 4


def weight_table():
    one = 1 << WEIGHT_BITS
    table = []
    for index in range(WEIGHT_ENTRIES):
        t = (index + 0.5) / 32.0
        table.append(min(one - 1, int(math.floor(one * math.exp(-t * t / 2.0) + 0.5))))
    return table


def truncated_variance(sigma):
    """Variance of a Gaussian of std sigma cut at +-HALF_WINDOW."""
    a = HALF_WINDOW / sigma
    phi = math.exp(-a * a / 2.0) / math.sqrt(2.0 * math.pi)
    inside = math.erf(a / math.sqrt(2.0))
    return sigma * sigma * (1.0 - 2.0 * a * phi / inside)


def cut_table():
    """Ratio of true to measured variance under the window cut, Q2.14, on measured variance 4 i."""
    table = [16384]
    for index in range(1, CUT_ENTRIES):
        measured = 4.0 * index
        low, high = math.sqrt(measured), 200.0
        for _ in range(200):
            middle = (low + high) / 2.0
            if truncated_variance(middle) < measured:
                low = middle
            else:
                high = middle
        sigma = (low + high) / 2.0
        table.append(int(math.floor(sigma * sigma / measured * 16384.0 + 0.5)))
    return table


WEIGHT = weight_table()
CUT = cut_table()


# ARITHMETIC UNITS

def divide(numerator, shift, divisor, digits):
    """Radix-4 divide of |numerator| * 2^shift by divisor, sign restored, saturated."""
    limit = (1 << (2 * digits)) - 1
    magnitude = abs(numerator) << shift
    if divisor <= 0 or (magnitude >> (2 * digits)) >= divisor:
        quotient, saturated = limit, True
    else:
        quotient, saturated = magnitude // divisor, False
    if numerator < 0:
        quotient = -quotient
    return quotient, saturated


def root(radicand):
    return math.isqrt(radicand)


def clamp(value, low, high):
    return max(low, min(high, value))


def multiply(a, b):
    assert -MULTIPLY_LIMIT <= a <= MULTIPLY_LIMIT and -MULTIPLY_LIMIT <= b <= MULTIPLY_LIMIT
    return a * b


# PASSES

def groups(lanes):
    return (STRIPS + lanes - 1) // lanes


def window_start(mean_q8):
    """First strip of the window, even and inside the plane, so the centre is within a strip of the mean."""
    start = (mean_q8 + 256 - (HALF_WINDOW << 8)) >> 9
    return 2 * clamp(start, 0, WINDOW_START_MAX // 2)


def strip_weight(x, mean_q8, reciprocal):
    offset = (x << 8) + 128 - mean_q8
    magnitude = min(abs(offset), (1 << 15) - 1)
    index = (magnitude * reciprocal) >> WEIGHT_INDEX_SHIFT
    return WEIGHT[index] if index < WEIGHT_ENTRIES else 0


def moment_pass(strips, lanes, weighted, start=0, mean_q8=0, reciprocal=0):
    """Sums S0, S1, S2 as the lanes and the adder tree form them, and the pass centre.

    The sums of a weighted pass are taken about lane 0 of its lowest group plus 24, which
    lies shift = start mod L strips below the window centre.
    """
    if weighted:
        first_group = start // lanes
        count = (start + WINDOW - 1) // lanes - first_group + 1
        centre = start + HALF_WINDOW
        reference = lanes * first_group + HALF_WINDOW
    else:
        first_group = 0
        count = groups(lanes)
        centre = reference = STRIPS // 2
    s0 = s1 = s2 = 0
    for group in range(first_group, first_group + count):
        for lane in range(lanes):
            x = lanes * group + lane
            if x >= STRIPS:
                continue
            r = x - reference
            if weighted:
                if not -HALF_WINDOW <= x - centre < HALF_WINDOW:
                    continue
                w = strip_weight(x, mean_q8, reciprocal)
            else:
                w = 1
            term = w * strips[x]
            s0 += term
            s1 += term * r
            s2 += term * r * r
    assert all(abs(value) < limit for value, limit in zip((s0, s1, s2), SUM_LIMITS))
    return s0, s1, s2, centre, centre - reference


class Fit:
    def __init__(self, mean=0, width=0, flags=0, trace=None):
        self.mean = mean
        self.width = width
        self.flags = flags
        self.trace = trace or {}

    def __repr__(self):
        return "Fit(mean=%.4f, width=%.4f, flags=%d)" % (self.mean / 256.0, self.width / 256.0, self.flags)


def reciprocal_width(variance):
    """Width in Q8.12 and its reciprocal in Q2.14 from a variance in Q16.16."""
    width = root(variance << 8)
    reciprocal, _ = divide(RECIPROCAL_ONE, 0, width, 8)
    return width, reciprocal


def fit_frame(strips, lanes, threshold, start_width):
    """Three-pass fit of one frame of 256 corrected samples."""
    trace = {}

    # pass 1
    s0, s1, s2, centre, _ = moment_pass(strips, lanes, False)
    trace["pass1"] = (s0, s1, s2)
    if s0 < threshold:
        return Fit(0, 0, 0, trace)
    if s0 <= 0:
        return Fit(0, 0, FLAG_BEAM_ON | FLAG_BAD, trace)
    mean1, _ = divide(s1, 11, s0, 9)
    second1, _ = divide(s2, 4, s0, 9)
    variance1 = second1 - (multiply(mean1, mean1) >> 18)
    if variance1 > 0:
        variance = variance1 << 12
    else:
        variance = multiply(start_width, start_width)
    mean_q8 = clamp((((centre << 11) + (1 << 10) + mean1) + 4) >> 3, 0, 65535)
    width, reciprocal = reciprocal_width(variance)
    trace["seed"] = (mean1, second1, variance1, variance, mean_q8, width, reciprocal)

    # passes 2 and 3
    for number in (2, 3):
        start = window_start(mean_q8)
        s0, s1, s2, centre, shift = moment_pass(strips, lanes, True, start, mean_q8, reciprocal)
        trace["pass%d" % number] = (start, s0, s1, s2)
        if s0 <= 0 or s0 < (threshold << (WEIGHT_BITS - 2)):
            return Fit(0, 0, FLAG_BEAM_ON | FLAG_BAD, trace)
        mean_w, _ = divide(s1, 16, s0, 13)
        second_w, _ = divide(s2, 16, s0, 13)
        measured = second_w - (multiply(mean_w, mean_w) >> 16)
        offset_w = mean_w + (1 << 15) - (shift << 16)
        rounded_mean = clamp(((centre << 16) + offset_w + 128) >> 8, 0, 65535)
        if measured <= 0:
            return Fit(0, 0, FLAG_BEAM_ON | FLAG_BAD, trace)
        if measured >= CUT_LIMIT:
            return Fit(rounded_mean, 65535, FLAG_BEAM_ON | FLAG_SAT, trace)

        # window cut
        index = measured >> 18
        fraction = (measured >> 2) & 0xFFFF
        step = multiply(CUT[index + 1] - CUT[index], fraction)
        gain = CUT[index] + (step >> 16)
        corrected = multiply(measured, gain) >> 14
        weighted_mean = (centre << 16) + (multiply(clamp(offset_w, -MULTIPLY_LIMIT, MULTIPLY_LIMIT), gain) >> 14)

        # weight removal
        spread = variance - corrected
        if spread <= 0:
            return Fit(rounded_mean, 65535, FLAG_BEAM_ON | FLAG_SAT, trace)
        ratio, saturated = divide(corrected, 16, spread, 11)
        if saturated:
            return Fit(rounded_mean, 65535, FLAG_BEAM_ON | FLAG_SAT, trace)
        variance = multiply(corrected, ratio + 65536) >> 16
        offset = clamp(weighted_mean - (mean_q8 << 8), -MULTIPLY_LIMIT, MULTIPLY_LIMIT)
        mean = weighted_mean + (multiply(offset, ratio) >> 16)
        mean_q8 = clamp((mean + 128) >> 8, 0, 65535)
        trace["weight%d" % number] = (mean_w, second_w, measured, corrected, ratio, variance, mean_q8)
        if number == 2:
            width, reciprocal = reciprocal_width(variance)
            trace["seed%d" % number] = (width, reciprocal)

    # output
    output_variance = variance - SHEPPARD
    if output_variance <= 0:
        width_q8 = 0
    else:
        width_q8 = min((root(output_variance << 8) + 8) >> 4, 65535)
    return Fit(mean_q8, width_q8, FLAG_BEAM_ON, trace)


# TEST FRAMES

def gaussian_frame(total, mean, width, strips=STRIPS):
    """Charge of a Gaussian beam integrated over each strip, rounded to counts."""
    frame = []
    scale = width * math.sqrt(2.0)
    for x in range(strips):
        low = math.erf((x - mean) / scale)
        high = math.erf((x + 1 - mean) / scale)
        frame.append(int(math.floor(total * (high - low) / 2.0 + 0.5)))
    return frame
