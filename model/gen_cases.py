import argparse
import cmath
import math
from fractions import Fraction
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import doa_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANE_COUNTS = (3, 4)


# scene building

def clip16(x):
    return max(-32768, min(32767, round(x)))


def ula_dictionary(scale, gains=None, bins=None):
    # bin k looks at sin(theta) = (k - 64) / 64, half-wavelength spacing
    gains = gains or [1.0] * model.CHANNELS
    rows = []
    for k in range(model.BINS):
        row = []
        for i in range(model.CHANNELS):
            if bins is not None and k not in bins:
                row.append((0, 0))
                continue
            v = scale * gains[i] * cmath.exp(1j * math.pi * i * (k - 64) / 64)
            row.append((clip16(v.real), clip16(v.imag)))
        rows.append(row)
    return rows


def half_away(x):
    return int(math.copysign(math.floor(abs(x) + Fraction(1, 2)), x))


def offset_dictionary(scale):
    # bin k looks at sin(theta) = (k + 0.25 - 64) / 64, entries rounded half away from zero
    rows = []
    for k in range(model.BINS):
        row = []
        for i in range(model.CHANNELS):
            phase = math.pi * i * (-1 + (2 * k + 0.5) / model.BINS)
            row.append((half_away(scale * math.cos(phase)), half_away(scale * math.sin(phase))))
        rows.append(row)
    return rows


def source_snapshot(dictionary, source, scale):
    # noiseless target on the steering vector of one bin, scaled by a Fraction
    return [(half_away(scale * v[0]), half_away(scale * v[1])) for v in dictionary[source]]


def calibrated_gains(seed):
    rng = random.Random(seed)
    return [rng.uniform(0.92, 1.04) * cmath.exp(1j * rng.uniform(-0.15, 0.15)) for _ in range(model.CHANNELS)]


def snapshot(targets, noise, seed):
    rng = random.Random(seed)
    samples = []
    for i in range(model.CHANNELS):
        v = sum(amp * cmath.exp(1j * (math.pi * i * sine + phase)) for amp, sine, phase in targets)
        v += complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
        samples.append((clip16(v.real), clip16(v.imag)))
    return samples


# case files

def word32(v):
    return ((v[1] & 0xFFFF) << 16) | (v[0] & 0xFFFF)


def write_case(name, dictionary, cells, iterations, loading, pivot_floor, directory):
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "dict.hex"), "w") as f:
        for row in dictionary:
            for v in row:
                f.write(f"{word32(v):08x}\n")
    with open(os.path.join(path, "regs.hex"), "w") as f:
        for v in (iterations, loading, pivot_floor, len(cells)):
            f.write(f"{v:08x}\n")
    with open(os.path.join(path, "snap.hex"), "w") as f:
        for tag, samples in cells:
            f.write(f"{tag & 0xFFFF:032x}\n")
            for beat in range(4):
                value = 0
                for word in range(4):
                    value |= word32(samples[4 * beat + word]) << (32 * word)
                f.write(f"{value:032x}\n")

    # the covariance group table follows the lane count, and with it the rounding of each entry
    summary = []
    for lanes in LANE_COUNTS:
        config = model.Config(iterations, loading, pivot_floor, lanes)
        with open(os.path.join(path, f"expect_lanes{lanes}.hex"), "w") as f:
            for tag, samples in cells:
                header, bins, flags, traces = model.run_cell(dictionary, samples, tag, config)
                f.write(f"{header:016x}\n")
                for b in bins:
                    f.write(f"{model.bin_word(b):016x}\n")
                summary.append((lanes, tag, flags, traces, bins))
    return summary


def cases():
    calibrated = ula_dictionary(20000, calibrated_gains(7))
    full_scale = ula_dictionary(32767)
    sparse = ula_dictionary(23170, bins={20, 90})
    unit = ula_dictionary(23170)

    workload_cells = [
        (0x1001, snapshot([(9000, -0.30, 0.4), (6000, 0.25, 2.0)], 40, 11)),
        (0x1002, snapshot([(7000, -0.55, 1.0), (5000, 0.05, 0.1), (3000, 0.60, 2.5)], 40, 12)),
        (0x1003, snapshot([(8000, 0.10, 0.7), (8000, 0.16, 2.9)], 40, 13)),
        (0x1004, snapshot([(12000, 0.437, 1.3)], 40, 14)),
    ]
    offset = offset_dictionary(30000)
    sources = [(23, Fraction(1, 10)), (30, Fraction(1, 10)), (37, Fraction(1, 2)), (70, Fraction(31, 100)),
               (27, Fraction(31, 100)), (0, Fraction(1, 2)), (100, Fraction(1, 10)), (127, Fraction(1, 2))]
    clean_cells = [(0xA001 + n, source_snapshot(offset, source, scale)) for n, (source, scale) in enumerate(sources)]

    single = [(0x2001, snapshot([(9000, -0.20, 0.3), (4000, 0.31, 1.7)], 30, 21))]
    stream = single + [
        (0x2002, snapshot([(7000, 0.45, 0.8)], 30, 22)),
        (0x2003, snapshot([(5000, -0.60, 2.1), (5000, -0.10, 0.4)], 30, 23)),
        (0x2004, snapshot([(11000, 0.20, 1.2), (3000, -0.35, 2.6)], 30, 24)),
    ]

    return [
        ("workload", calibrated, workload_cells, 3, 0x0100, 0x0010),
        ("iter_min0", calibrated, stream, 0, 0x0100, 0x0010),
        ("iter_min1", calibrated, single, 1, 0x0100, 0x0010),
        ("iter_pair2", calibrated, single, 2, 0x0100, 0x0010),
        ("iter_max", calibrated, [(0x3001, snapshot([(9000, 0.12, 0.5), (6000, 0.21, 1.9)], 30, 31))], 15, 0x0100, 0x0010),
        ("pivot_floor0", sparse, [(0x4001, snapshot([(9000, (20 - 64) / 64, 0.2), (7000, (90 - 64) / 64, 1.4)], 20, 41))], 2, 0x0000, 0x0000),
        ("saturation", unit, [(0x5001, snapshot([(15000, 0.0, 0.0), (15000, 0.03, 2.0)], 1, 52))], 2, 0x0000, 0x0004),
        ("weak_bins", unit, [(0x6001, snapshot([(20000, (70 - 64) / 64, 0.9)], 4, 61))], 3, 0x0040, 0x0010),
        ("loading", unit, [(0x7001, snapshot([(40, -0.30, 0.4), (25, 0.25, 2.0)], 3, 71))], 2, 0xFFFF, 0x0010),
        ("growth", full_scale, [(0x8001, snapshot([(25000, 0.0, 0.0)], 20, 81))], 2, 0x0100, 0x0010),
        ("backpressure", calibrated, [
            (0x9001, snapshot([(9000, -0.40, 0.6), (5000, 0.35, 1.1)], 40, 91)),
            (0x9002, snapshot([(6000, 0.05, 2.2), (6000, -0.12, 0.3)], 40, 92)),
        ], 1, 0x0100, 0x0010),
        ("clean_source", offset, clean_cells, 4, 0x0040, 0x0004),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    for name, dictionary, cells, iterations, loading, pivot_floor in cases():
        if args.only and name not in args.only:
            continue
        summary = write_case(name, dictionary, cells, iterations, loading, pivot_floor, args.out)
        for lanes, tag, flags, traces, _ in summary:
            pivots = min((min(t["pivots"]) for t in traces), default=None)
            points = ",".join(sorted(flags.points)) or "none"
            print(f"{name} lanes {lanes} tag {tag:04x}: iterations {iterations} clamped {int(flags.clamped)} "
                  f"saturated {points} smallest pivot {pivots}")


if __name__ == "__main__":
    main()
