#!/usr/bin/env python3
# Bench vectors from the reference model

import argparse
import math
import pathlib
import sys

import wompoo_model as wm

import amplifier
import numpy as np

SEED = 20250601
TAPS = 3
ACTUATOR_SAMPLES = 1000
GRAM_LENGTH = 256
GRAM_BREAKPOINTS = [0, 480, 900, 1250, 1550, 1800]
CASES = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"


def sample_words(samples):
    return ["%06x" % wm.pack_sample(i, q) for i, q in samples]


def near_square(target):
    """A 12-bit (I, Q) pair whose power is the largest value not above target."""
    best = (0, 0)
    for i in range(min(2047, math.isqrt(target)), -1, -1):
        q = math.isqrt(target - i * i)
        if q > 2047:
            break
        if i * i + q * q > best[0] * best[0] + best[1] * best[1]:
            best = (i, q)
    return best


def actuator_case(rng):
    breakpoints = [int(rng.integers(420 * j + 100, 420 * j + 380)) for j in range(wm.BREAKPOINTS)]

    # Offsets near unity on tap 0, smaller on the others, slopes over the whole field
    coefficients = []
    for m in range(TAPS):
        for k in range(wm.SEGMENTS):
            if m == 0:
                offset = (1024 + int(rng.integers(-256, 257)), int(rng.integers(-256, 257)))
            else:
                offset = (int(rng.integers(-300, 301)), int(rng.integers(-300, 301)))
            spread = 512 if m == 0 else 256
            slope = (int(rng.integers(-spread, spread)), int(rng.integers(-spread, spread)))
            coefficients += [wm.pack_coefficient(*offset), wm.pack_coefficient(*slope)]

    # Put the field limits on the top segment of the last tap
    coefficients[wm.word_index(TAPS - 1, 6, 0)] = wm.pack_coefficient(-2048, 2047)
    coefficients[wm.word_index(TAPS - 1, 6, 1)] = wm.pack_coefficient(2047, -2048)

    # Corners, samples on and just under each breakpoint, then random and band-limited samples
    samples = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048), (0, 0), (-1, -1)]
    for b in breakpoints:
        on = near_square(b * b)
        samples += [on, (-on[1], -on[0]), near_square(b * b - 1)]
    uniform = ACTUATOR_SAMPLES // 2
    samples += [(int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048))) for _ in range(uniform)]
    samples += amplifier.transmit_signal(rng, ACTUATOR_SAMPLES - len(samples), 800, 2890)
    outputs = wm.actuate(samples, TAPS, coefficients, breakpoints)

    # Report what the case reaches
    counts = [0] * wm.SEGMENTS
    for i, q in samples:
        counts[wm.segment(wm.power(i, q), breakpoints)] += 1
    clipped = sum(1 for y in outputs if 2047 in y or -2048 in y)
    print("actuator: breakpoints %s, samples per segment %s, %d outputs at full scale"
          % (breakpoints, counts, clipped))

    return {
        "act_bp.hex": ["%03x" % b for b in breakpoints],
        "act_coef.hex": ["%06x" % w for w in coefficients],
        "act_in.hex": sample_words(samples),
        "act_out.hex": sample_words(outputs),
    }


def gram_case(rng):
    """A capture of an identity actuator's output and the amplifier's observation of it."""
    tx = amplifier.transmit_signal(rng, GRAM_LENGTH, 700, 2000)
    obs = amplifier.Amplifier(seed=SEED)(tx)
    result = wm.gram(tx, obs, TAPS, GRAM_BREAKPOINTS)
    print("gram: %d entries, %d product cycles, largest sum 2^%.2f, largest product 2^%.2f"
          % (len(result.entries), result.cycles, math.log2(result.largest_sum),
             math.log2(result.largest_product)))
    return {
        "gram_bp.hex": ["%03x" % b for b in GRAM_BREAKPOINTS],
        "gram_tx.hex": sample_words(tx),
        "gram_obs.hex": sample_words(obs),
        "gram_sums.hex": ["%024x" % wm.pack_entry(*e) for e in result.entries],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing")
    arguments = parser.parse_args()

    rng = np.random.default_rng(SEED)
    cases = actuator_case(rng)
    cases.update(gram_case(rng))
    header = "// model/make_cases.py seed %d" % SEED

    stale = 0
    for name, lines in sorted(cases.items()):
        text = "\n".join([header] + lines) + "\n"
        path = CASES / name
        if arguments.check:
            same = path.exists() and path.read_text() == text
            stale += not same
            print("%s %s" % ("same " if same else "STALE", path.name))
        else:
            CASES.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print("wrote %s (%d lines)" % (path.name, len(lines)))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
