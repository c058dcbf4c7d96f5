#!/usr/bin/env python3
# Adaptation loop against a compressing amplifier

import math

from checks import Checks

import numpy as np

import amplifier
import wompoo_model as wm

checks = Checks("adaptation")

TAPS = 3
LENGTH = 1024
CAPTURES = 4
ITERATIONS = 4
PATH_DELAY = 29
PEAK = 1700
RMS = 620
BIN = 100
GAIN_LIMIT_DB = 0.05
PHASE_LIMIT_DEGREES = 0.5
NMSE_LIMIT_DB = -45.0


def capture_once(rng, pa, coefficients, breakpoints):
    """One capture through the ports: actuator, amplifier, observation delay, capture, engine."""
    cycles = LENGTH + 200
    x = amplifier.transmit_signal(rng, cycles, RMS, PEAK)
    valid = [1 if rng.random() >= 0.05 else 0 for _ in range(cycles)]
    data = [wm.pack_sample(*s) if v else 0 for s, v in zip(x, valid)]
    dac_valid, dac_data = wm.actuate_ports(valid, data, TAPS, [(coefficients, breakpoints)])

    # Amplify the valid outputs and return them PATH_DELAY cycles later
    outputs = [wm.unpack_sample(d) for v, d in zip(dac_valid, dac_data) if v]
    observed = iter(pa(outputs))
    obs_valid = [0] * PATH_DELAY + dac_valid
    obs_data = [0] * PATH_DELAY + [wm.pack_sample(*next(observed)) if v else 0 for v in dac_valid]

    tx_words, obs_words, _ = wm.capture(5, LENGTH, PATH_DELAY, dac_valid, dac_data, obs_valid, obs_data)
    result = wm.gram_words(tx_words, obs_words, TAPS, breakpoints)
    return [wm.pack_entry(*e) for e in result.entries], result.align_error


def adapt(breakpoints, seed):
    rng = np.random.default_rng(seed)
    pa = amplifier.Amplifier(seed=seed)
    coefficients = wm.identity_coefficients(TAPS)
    misaligned = 0
    saturated = 0
    for iteration in range(ITERATIONS):
        totals = [0] * wm.entry_count(TAPS)
        for _ in range(CAPTURES):
            words, align_error = capture_once(rng, pa, coefficients, breakpoints)
            misaligned += align_error
            totals = [t + complex(*wm.unpack_entry(w)) for t, w in zip(totals, words)]

        # Add the captures in firmware and solve
        summed = [wm.pack_entry(int(t.real), int(t.imag)) for t in totals]
        matrix, cross = wm.assemble(summed, TAPS)
        weights = wm.solve(matrix, cross)
        coefficients, saturated = wm.to_coefficients(weights, TAPS, breakpoints)
        print("     iteration %d done, %d saturated fields" % (iteration + 1, saturated), flush=True)
    return coefficients, misaligned, saturated


def evaluate(coefficients, breakpoints):
    """NMSE of u against x and the worst gain and phase error over magnitude bins."""
    rng = np.random.default_rng(99)
    pa = amplifier.Amplifier(seed=98)
    x = amplifier.transmit_signal(rng, 32768, RMS, PEAK)
    u = pa(wm.actuate(x, TAPS, coefficients, breakpoints))
    x = np.array([complex(*s) for s in x])
    u = np.array([complex(*s) for s in u])
    nmse = 10 * math.log10(np.sum(np.abs(u - x) ** 2) / np.sum(np.abs(x) ** 2))
    radius = np.abs(x)
    gain_error = 0.0
    phase_error = 0.0
    bins = []
    for low in range(0, PEAK + 1, BIN):
        inside = (radius >= max(low, 1)) & (radius < low + BIN)
        if inside.sum() < 20:
            continue
        gain = np.mean(u[inside] / x[inside])
        bins.append((low, 20 * math.log10(abs(gain)), math.degrees(np.angle(gain))))
        gain_error = max(gain_error, abs(bins[-1][1]))
        phase_error = max(phase_error, abs(bins[-1][2]))
    return nmse, gain_error, phase_error, bins


def slopes(coefficients, m, k):
    return wm.unpack_coefficient(coefficients[wm.word_index(m, k, 1)])


# Reference without predistortion
nmse, gain_error, phase_error, _ = evaluate(wm.identity_coefficients(TAPS), wm.RESET_BREAKPOINTS)
print("     without predistortion: NMSE %.2f dB, worst gain error %.3f dB, worst phase error %.3f deg"
      % (nmse, gain_error, phase_error))
checks.check("amplifier model is visibly nonlinear", nmse > -35 and gain_error > 0.2)

# Fit with b1 = 0
zero_first = [0, 500, 900, 1200, 1400, 1550]
coefficients, misaligned, saturated = adapt(zero_first, seed=5)
nmse_zero, gain_zero, phase_zero, bins = evaluate(coefficients, zero_first)
for low, gain, phase in bins:
    print("     |x| %4d..%4d: gain %+.4f dB, phase %+.3f deg" % (low, low + BIN - 1, gain, phase))
print("     b1 = 0: NMSE %.2f dB, worst gain error %.4f dB, worst phase error %.3f deg"
      % (nmse_zero, gain_zero, phase_zero))
checks.check("b1 = 0 captures stay aligned", misaligned == 0)
checks.check("b1 = 0 coefficients need no saturation", saturated == 0)
checks.check("b1 = 0 reaches NMSE %.0f dB" % NMSE_LIMIT_DB, nmse_zero <= NMSE_LIMIT_DB, "(%.2f dB)" % nmse_zero)
checks.check("b1 = 0 gain within %.2f dB of the target" % GAIN_LIMIT_DB, gain_zero <= GAIN_LIMIT_DB,
             "(%.4f dB)" % gain_zero)
checks.check("b1 = 0 phase within %.1f deg" % PHASE_LIMIT_DEGREES, phase_zero <= PHASE_LIMIT_DEGREES,
             "(%.3f deg)" % phase_zero)
lowest = wm.segment(0, zero_first)
bottom = slopes(coefficients, 0, lowest)
top = slopes(coefficients, 0, 6)
print("     b1 = 0, tap 0 slopes: lowest used segment %s, top segment %s" % (bottom, top))
checks.check("b1 = 0 end slopes are independent", lowest == 1 and top != tuple(-v for v in bottom))

# Same run with b1 > 0 ties the end slopes
positive_first = [300, 500, 900, 1200, 1400, 1550]
coefficients, misaligned, saturated = adapt(positive_first, seed=5)
nmse_tied, gain_tied, phase_tied, bins = evaluate(coefficients, positive_first)
for low, gain, phase in bins:
    print("     |x| %4d..%4d: gain %+.4f dB, phase %+.3f deg" % (low, low + BIN - 1, gain, phase))
print("     b1 = 300: NMSE %.2f dB, worst gain error %.4f dB, worst phase error %.3f deg"
      % (nmse_tied, gain_tied, phase_tied))
lowest = wm.segment(0, positive_first)
tied = all(slopes(coefficients, m, 6) == tuple(-v for v in slopes(coefficients, m, lowest)) for m in range(TAPS))
print("     b1 = 300, tap 0 slopes: lowest used segment %s, top segment %s"
      % (slopes(coefficients, 0, lowest), slopes(coefficients, 0, 6)))
checks.check("b1 > 0 ties the top slope to minus the lowest used slope on every tap", tied)
checks.check("b1 > 0 fits the compressing amplifier worse than b1 = 0", gain_tied > gain_zero,
             "(%.4f dB against %.4f dB)" % (gain_tied, gain_zero))

checks.finish()
