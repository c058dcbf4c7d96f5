#!/usr/bin/env python3
# Bench vector format and content

import math
import pathlib
import re

from checks import Checks

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
FORMATS = {
    "act_bp.hex": (6, 3),
    "act_coef.hex": (42, 6),
    "act_in.hex": (1000, 6),
    "act_out.hex": (1000, 6),
    "gram_bp.hex": (6, 3),
    "gram_tx.hex": (256, 6),
    "gram_obs.hex": (256, 6),
    "gram_sums.hex": (252, 24),
}

checks = Checks("bench vectors")


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def complex_words(words, bits=12):
    return [(signed(w & ((1 << bits) - 1), bits), signed(w >> bits, bits)) for w in words]


# Read every file and hold it to its format
words = {}
for name, (count, digits) in FORMATS.items():
    lines = (CASES / name).read_text().splitlines()
    header = bool(lines) and re.fullmatch(r"// model/make_cases\.py seed \d+", lines[0]) is not None
    body = lines[1:]
    shaped = len(body) == count and all(re.fullmatch("[0-9a-f]{%d}" % digits, line) for line in body)
    checks.check("%s has a header and %d words of %d digits" % (name, count, digits), header and shaped)
    words[name] = [int(line, 16) for line in body]

# Recompute the actuator outputs straight from the arithmetic rules
breakpoints = words["act_bp.hex"]
coefficients = complex_words(words["act_coef.hex"])
history = [(0, 0)] * 3
expected = []
for i, q in complex_words(words["act_in.hex"]):
    history = [(i, q)] + history[:2]
    s = i * i + q * q
    r = math.isqrt(s)
    k = len([b for b in breakpoints if s >= b * b])
    real = 0
    imag = 0
    for m, (x_re, x_im) in enumerate(history):
        c_re, c_im = coefficients[14 * m + 2 * k]
        a_re, a_im = coefficients[14 * m + 2 * k + 1]
        g_re = c_re + ((a_re * r + 1024) >> 11)
        g_im = c_im + ((a_im * r + 1024) >> 11)
        real += x_re * g_re - x_im * g_im
        imag += x_re * g_im + x_im * g_re
    expected.append((min(max((real + 512) >> 10, -2048), 2047), min(max((imag + 512) >> 10, -2048), 2047)))
outputs = complex_words(words["act_out.hex"])
differences = sum(1 for a, b in zip(expected, outputs) if a != b)
checks.check("act_out.hex follows from act_in.hex", differences == 0, "(%d differ)" % differences)

# Recompute the Gram sums row by row
breakpoints = words["gram_bp.hex"]
tx = complex_words(words["gram_tx.hex"])
obs = complex_words(words["gram_obs.hex"])
sums = [[0, 0] for _ in range(252)]
for n in range(2, 256):
    r = math.isqrt(obs[n][0] ** 2 + obs[n][1] ** 2)
    phi = []
    for m in range(3):
        u = obs[n - m]
        phi.append((16 * u[0], 16 * u[1]))
        phi += [((abs(r - b) * u[0] + 128) >> 8, (abs(r - b) * u[1] + 128) >> 8) for b in breakpoints]
    psi = (16 * tx[n][0], 16 * tx[n][1])
    pairs = [(phi[i], phi[j]) for i in range(21) for j in range(i, 21)] + [(p, psi) for p in phi]
    for e, (a, b) in enumerate(pairs):
        sums[e][0] += a[0] * b[0] + a[1] * b[1]
        sums[e][1] += a[0] * b[1] - a[1] * b[0]
stored = [(signed(w & ((1 << 48) - 1), 48), signed(w >> 48, 48)) for w in words["gram_sums.hex"]]
differences = sum(1 for a, b in zip(sums, stored) if tuple(a) != b)
checks.check("gram_sums.hex follows from gram_tx.hex and gram_obs.hex", differences == 0,
             "(%d differ)" % differences)

# Keep the observation close to a gain-of-one image of the transmit words
power_tx = sum(i * i + q * q for i, q in tx)
error = sum((a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2 for a, b in zip(tx, obs))
ratio = 10 * math.log10(error / power_tx)
checks.check("gram_obs.hex is a plausible observation of gram_tx.hex", -40 < ratio < -10,
             "(error %.1f dB below the transmit power)" % -ratio)

checks.finish()
