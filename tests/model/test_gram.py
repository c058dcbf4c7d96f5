#!/usr/bin/env python3
# Gram engine model tests

import itertools
import math
import random

from checks import Checks

import wompoo_model as wm

checks = Checks("gram engine")
rng = random.Random(31)


def random_samples(count, full_scale=False):
    if full_scale:
        return [(rng.choice((-2048, 2047, 0, -2048)), rng.choice((-2048, 2047, 0, -2048)))
                for _ in range(count)]
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(count)]


def reference_entries(tx, obs, taps, breakpoints):
    """Row-by-row sums with plain integers, written from the entry rules directly."""
    terms = 7 * taps
    sums = {}
    for n in range(taps - 1, len(tx)):
        r = math.isqrt(obs[n][0] ** 2 + obs[n][1] ** 2)
        phi = []
        for m in range(taps):
            u_i, u_q = obs[n - m]
            phi.append((16 * u_i, 16 * u_q))
            for b in breakpoints:
                d = abs(r - b)
                phi.append(((d * u_i + 128) >> 8, (d * u_q + 128) >> 8))
        psi = (16 * tx[n][0], 16 * tx[n][1])
        row = []
        for i in range(terms):
            for j in range(i, terms):
                row.append((phi[i], phi[j]))
        for i in range(terms):
            row.append((phi[i], psi))
        for e, ((a_re, a_im), (b_re, b_im)) in enumerate(row):
            real = a_re * b_re + a_im * b_im
            imag = a_re * b_im - a_im * b_re
            old = sums.get(e, (0, 0))
            sums[e] = (old[0] + real, old[1] + imag)
    return [sums[e] for e in range(len(sums))]


# Entry counts and product cycles
for taps, count in ((2, 119), (3, 252), (4, 434)):
    checks.check("entry count at TAPS = %d" % taps, wm.entry_count(taps) == count,
                 "(%d)" % wm.entry_count(taps))
checks.check("engine cycles for N = 256 at 3 taps", wm.engine_cycles(256, 3) == 64008,
             "(%d product cycles)" % wm.engine_cycles(256, 3))
order = wm.entry_order(3)
checks.check("entry order", order[0] == ("G", 0, 0) and order[1] == ("G", 0, 1)
             and order[21] == ("G", 1, 1) and order[230] == ("G", 20, 20) and order[231] == ("X", 0, None)
             and order[251] == ("X", 20, None))

# Engine against the plain-integer reference
for taps in (2, 3, 4):
    breakpoints = sorted(rng.randint(0, 4095) for _ in range(6))
    tx = random_samples(24)
    obs = random_samples(24)
    model = wm.gram(tx, obs, taps, breakpoints).entries
    checks.check("engine matches the reference at TAPS = %d" % taps,
                 model == reference_entries(tx, obs, taps, breakpoints))

# One row at N = T
for taps in (2, 3, 4):
    tx = random_samples(taps)
    obs = random_samples(taps)
    breakpoints = [0, 300, 900, 1500, 2100, 4095]
    result = wm.gram(tx, obs, taps, breakpoints)
    one_row = reference_entries(tx, obs, taps, breakpoints)
    checks.check("N = T accumulates one row at TAPS = %d" % taps,
                 result.entries == one_row and result.cycles == wm.entry_count(taps),
                 "(%d cycles)" % result.cycles)
    checks.raises("N = T - 1 refused at TAPS = %d" % taps, ValueError, "refused", wm.gram, tx[1:], obs[1:],
                  taps, breakpoints)
checks.raises("N = 1025 refused", ValueError, "refused", wm.gram, random_samples(1025), random_samples(1025), 3,
              wm.RESET_BREAKPOINTS)

# Entry packing round trip
values = [(0, 0), (-1, 1), ((1 << 47) - 1, -(1 << 47)), (-(1 << 41), 1 << 41)]
checks.check("96-bit packing round trip", all(wm.unpack_entry(wm.pack_entry(*v)) == v for v in values))
checks.check("imaginary part in bits 95:48", wm.pack_entry(0, -1) == ((1 << 48) - 1) << 48)

# Bound the product of two terms over the corners of each term range
linear = (-32768, 32752)
absolute = (-32760, 32760)
largest = {}
for name, first, second in (("linear x linear", linear, linear), ("linear x absolute", linear, absolute),
                            ("absolute x absolute", absolute, absolute)):
    best = 0
    for a_re, a_im, b_re, b_im in itertools.product(first, first, second, second):
        best = max(best, abs(a_re * b_re + a_im * b_im), abs(a_re * b_im - a_im * b_re))
    largest[name] = best
    print("     largest product %s: %d (2^%.6f)" % (name, best, math.log2(best)))
checks.check("every product is at most 2^31", max(largest.values()) <= 1 << 31)
checks.check("products with an absolute-value term stay below 2^31",
             largest["linear x absolute"] < 1 << 31 and largest["absolute x absolute"] < 1 << 31)
checks.check("1,023 rows of the largest product stay below 2^41", 1023 * max(largest.values()) < 1 << 41)

# Full-scale 1,024-sample captures
corner = (-2048, -2048)
patterns = {
    "constant corner, breakpoints 0": ([corner] * 1024, [corner] * 1024, [0] * 6),
    "corner and zero alternating, breakpoints 4095": ([corner] * 1024, [corner, (0, 0)] * 512, [4095] * 6),
    "random full scale": (random_samples(1024, True), random_samples(1024, True),
                          sorted(rng.randint(0, 4095) for _ in range(6))),
}
for taps in (2, 3, 4):
    worst_sum = 0
    worst_product = 0
    for name, (tx, obs, breakpoints) in patterns.items():
        result = wm.gram(tx, obs, taps, breakpoints)
        worst_sum = max(worst_sum, result.largest_sum)
        worst_product = max(worst_product, result.largest_product)
        print("     TAPS = %d, %s: largest sum 2^%.3f, largest product 2^%.3f"
              % (taps, name, math.log2(result.largest_sum), math.log2(result.largest_product)))
    checks.check("full-scale capture at TAPS = %d stays below 2^47" % taps, worst_sum < 1 << 47,
                 "(largest 2^%.3f)" % math.log2(worst_sum))
    checks.check("full-scale capture at TAPS = %d stays below 2^41" % taps, worst_sum < 1 << 41)
    checks.check("engine products at TAPS = %d within the corner bound" % taps,
                 worst_product <= max(largest.values()), "(largest 2^%.3f)" % math.log2(worst_product))

checks.finish()
