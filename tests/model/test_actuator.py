#!/usr/bin/env python3
# Actuator model tests

import random

from checks import Checks

import wompoo_model as wm

checks = Checks("actuator")
rng = random.Random(11)

# Magnitude and segment at their edges
checks.check("magnitude of -2048-2048j", wm.magnitude(-2048, -2048) == 2896)
checks.check("magnitude of 2047+2047j", wm.magnitude(2047, 2047) == 2894)
checks.check("magnitude floors", wm.magnitude(1000, -500) == 1118)
breakpoints = [512, 1024, 1536, 2048, 2560, 3072]
checks.check("segment at s = b^2", wm.segment(1024 * 1024, breakpoints) == 2)
checks.check("segment at s = b^2 - 1", wm.segment(1024 * 1024 - 1, breakpoints) == 1)
checks.check("unsorted breakpoints are counted", wm.segment(700 * 700, [3000, 600, 10, 4095, 700, 701]) == 3)

# Build an input set with corners and random samples
corners = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048), (0, 0), (-1, 0), (0, -1)]
samples = corners + [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2000)]

# Identity at reset for every tap count
for taps in (2, 3, 4):
    outputs = wm.actuate(samples, taps)
    mismatches = sum(1 for x, y in zip(samples, outputs) if x != y)
    checks.check("identity at TAPS = %d" % taps, mismatches == 0,
                 "(%d of %d samples differ)" % (mismatches, len(samples)))

# Work one sample through by hand
coefficients = wm.identity_coefficients(3)
coefficients[wm.word_index(0, 2, 0)] = wm.pack_coefficient(1000, 20)
coefficients[wm.word_index(0, 2, 1)] = wm.pack_coefficient(300, -100)
result = wm.actuate([(1000, -500)], 3, coefficients, breakpoints)[0]
checks.check("hand-worked sample", result == (1120, -603), "(got %s, expected (1120, -603))" % (result,))

# Saturate at full scale
coefficients = wm.identity_coefficients(3)
for k in range(wm.SEGMENTS):
    coefficients[wm.word_index(0, k, 0)] = wm.pack_coefficient(2047, 0)
result = wm.actuate([(-2048, 2047)], 3, coefficients)[0]
checks.check("output saturates", result == (-2048, 2047), "(got %s)" % (result,))

# Check latency and idle outputs at the ports
valid = [rng.random() < 0.7 for _ in range(300)]
data = [wm.pack_sample(*s) if v else rng.getrandbits(24) for s, v in zip(samples, valid)]
identity = (wm.identity_coefficients(3), list(wm.RESET_BREAKPOINTS))
dac_valid, dac_data = wm.actuate_ports(valid, data, 3, [identity])
late = all(dac_valid[t + 12] == valid[t] for t in range(len(valid))) and not any(dac_valid[:12])
checks.check("dac_tvalid is tx_tvalid delayed by 12", late)
checks.check("dac_tdata is 0 while dac_tvalid is 0",
             all(d == 0 for v, d in zip(dac_valid, dac_data) if not v))
checks.check("valid samples pass unchanged",
             all(dac_data[t + 12] == data[t] for t in range(len(valid)) if valid[t]))

# Swap with a tap-1 term: the first new sample uses the old history
half = wm.identity_coefficients(3)
for k in range(wm.SEGMENTS):
    half[wm.word_index(1, k, 0)] = wm.pack_coefficient(512, 0)
swap_cycle = 100
dac_valid, dac_data = wm.actuate_ports(valid, data, 3, [identity, (half, list(wm.RESET_BREAKPOINTS))],
                                       swap_cycle)
previous = (0, 0)
errors = 0
for t in range(len(valid)):
    if not valid[t]:
        continue
    x = wm.unpack_sample(data[t])
    if t < swap_cycle:
        expected = x
    else:
        expected = tuple(wm.saturate((1024 * a + 512 * b + 512) >> 10, 12) for a, b in zip(x, previous))
    errors += wm.unpack_sample(dac_data[t + 12]) != expected
    previous = x
checks.check("swap applies to whole samples from the swap cycle on", errors == 0, "(%d errors)" % errors)

checks.finish()
