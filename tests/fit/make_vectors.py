"""Writes the frames, resets and expected fits of the fit unit bench from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fit  # noqa: E402

NO_RESET = 511
THRESHOLD = 65536
START_WIDTH = 0x0400


def saturate(frame):
    return [max(-(1 << 23), min((1 << 23) - 1, value)) for value in frame]


def beam(total, mean, width, mean_tolerance, width_tolerance):
    """Frame of a Gaussian beam with the bounds its fit must keep to the true values."""
    return fit.gaussian_frame(total, mean, width), NO_RESET, (mean, width, mean_tolerance, width_tolerance)


def frames(seed):
    """Frame list of (strips, reset channel), with (mean, width, mean bound, width bound) after
    the strips of a beam whose fit is also checked against the beam itself."""
    rng = random.Random(seed)
    cases = []

    # accuracy cases
    for width in (1.0, 4.0, 8.0):
        for mean in (100.3, 127.77, 150.55):
            cases.append(beam(1_000_000, mean, width, 1 / 16, 1 / 16))

    # wide beams and a flat plane
    for width, mean in ((12.0, 127.3), (16.0, 110.6), (20.0, 140.2), (25.0, 128.4)):
        cases.append(beam(10_000_000, mean, width, 0.1, 0.01 * width))
    cases.append((fit.gaussian_frame(10_000_000, 128.0, 30.0), NO_RESET))
    cases.append(([5000] * fit.STRIPS, NO_RESET))

    # pass 1 variance not positive, and an empty window
    frame = fit.gaussian_frame(100_000, 100.0, 3.0)
    frame[250] = -50
    cases.append((frame, NO_RESET))
    spots = fit.gaussian_frame(1_000_000, 60.5, 3.0)
    second = fit.gaussian_frame(1_000_000, 180.5, 3.0)
    cases.append(([a + b for a, b in zip(spots, second)], NO_RESET))

    # beam off
    cases.append(([0] * fit.STRIPS, NO_RESET))
    cases.append(([rng.randint(-50, 50) for _ in range(fit.STRIPS)], NO_RESET))

    # resets in mid-frame, while the previous fit runs and after it
    cases.append((fit.gaussian_frame(2_000_000, 90.2, 5.0), 100))
    cases.append((fit.gaussian_frame(2_000_000, 91.2, 5.0), NO_RESET))
    cases.append((fit.gaussian_frame(2_000_000, 92.2, 5.0), 230))
    cases.append((fit.gaussian_frame(2_000_000, 93.2, 5.0), 0))
    cases.append((fit.gaussian_frame(2_000_000, 94.2, 5.0), NO_RESET))

    # beams near the edges and random beams with noise
    cases.append((fit.gaussian_frame(3_000_000, 3.1, 1.5), NO_RESET))
    cases.append((fit.gaussian_frame(3_000_000, 252.7, 1.5), NO_RESET))
    for _ in range(24):
        frame = fit.gaussian_frame(rng.uniform(1e5, 5e6), rng.uniform(20, 236), rng.uniform(0.5, 14))
        noise = rng.choice((0, 5, 40, 400))
        cases.append((saturate([v + int(rng.gauss(0, noise)) for v in frame]), NO_RESET))

    # out-of-range data for the saturation paths
    for _ in range(12):
        kind = rng.randrange(3)
        if kind == 0:
            frame = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(fit.STRIPS)]
        elif kind == 1:
            frame = [rng.randint(-(1 << 23), (1 << 23) - 1) >> rng.randint(0, 23) for _ in range(fit.STRIPS)]
        else:
            frame = [0] * fit.STRIPS
            for _ in range(rng.randint(1, 4)):
                frame[rng.randrange(fit.STRIPS)] = rng.randint(-(1 << 20), 1 << 23)
        cases.append((frame, NO_RESET))

    # narrow beams four widths from either edge, and wide beams at least 60 strips inside
    for width in (1.0, 1.25, 1.5):
        for step in range(13):
            inside = 4 * width + 0.25 * step
            cases.append(beam(1_800_000, fit.STRIPS - inside, width, 1 / 16, 1 / 16))
            cases.append(beam(1_800_000, inside, width, 1 / 16, 1 / 16))
    cases.append(beam(1_800_000, 123.007, 18.759, 0.1, 0.01 * 18.759))
    for _ in range(23):
        width = rng.uniform(10, 25)
        cases.append(beam(1_800_000, rng.uniform(60, fit.STRIPS - 60), width, 0.1, 0.01 * width))
    return cases


def fixed(value):
    """Non-negative value in Q8.16, rounded down."""
    return int(math.floor(value * 65536))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    cases = frames(arguments.seed)
    with open(os.path.join(arguments.out, "frames.hex"), "w") as strips_file, \
            open(os.path.join(arguments.out, "control.hex"), "w") as control_file, \
            open(os.path.join(arguments.out, "expected.hex"), "w") as expected_file, \
            open(os.path.join(arguments.out, "beams.hex"), "w") as beams_file:
        for strips, reset, *beam_values in cases:
            for value in strips:
                strips_file.write("%06x\n" % (value & 0xFFFFFF))
            control_file.write("%03x\n" % reset)
            result = fit.fit_frame(strips, arguments.lanes, THRESHOLD, START_WIDTH)
            expected_file.write("%01x%04x%04x\n" % (result.flags, result.width, result.mean))
            if beam_values:
                mean, width, mean_tolerance, width_tolerance = beam_values[0]
                beams_file.write("1%06x%06x%04x%04x\n" % (fixed(mean), fixed(width), fixed(mean_tolerance),
                                                          fixed(width_tolerance)))
            else:
                beams_file.write("0%06x%06x%04x%04x\n" % (0, 0, 0, 0))
    with open(os.path.join(arguments.out, "count.txt"), "w") as count_file:
        count_file.write("%d\n" % len(cases))
    print("%d frames for %d lanes in %s" % (len(cases), arguments.lanes, arguments.out))


if __name__ == "__main__":
    main()
