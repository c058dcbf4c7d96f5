#!/usr/bin/env python3
# Capture pairing and tag tests

import random

from checks import Checks

import wompoo_model as wm

checks = Checks("capture")
rng = random.Random(23)

CYCLES = 3000
LENGTH = 64
PATH_DELAY = 37


def streams(tx_gap_rate, obs_extra_gap=None, idle=()):
    """Port streams where every observation sample is the transmit sample PATH_DELAY cycles later.

    The observation carries the transmit word itself, so a stored pair matches exactly when the
    capture aligned it. obs_extra_gap inserts one unmatched idle cycle at that cycle.
    """
    valid = [1 if rng.random() >= tx_gap_rate and t not in idle else 0 for t in range(CYCLES)]
    data = [rng.getrandbits(24) if v else 0 for v in valid]
    obs_valid = [0] * PATH_DELAY + valid[:CYCLES - PATH_DELAY]
    obs_data = [0] * PATH_DELAY + data[:CYCLES - PATH_DELAY]
    if obs_extra_gap is not None:
        obs_valid.insert(obs_extra_gap, 0)
        obs_data.insert(obs_extra_gap, 0)
        obs_valid = obs_valid[:CYCLES]
        obs_data = obs_data[:CYCLES]
    return valid, data, obs_valid, obs_data


def pairs_of(tx_words, obs_words):
    return [(a & 0xFFFFFF, b & 0xFFFFFF) for a, b in zip(tx_words, obs_words)]


def tags_differ(tx_words, obs_words):
    return any(wm.word_tag(a) != wm.word_tag(b) for a, b in zip(tx_words, obs_words))


# Five start phases before a burst that begins in cycle 200, observation valid throughout
valid = [0] * 200 + [1] * (CYCLES - 200)
data = [0] * 200 + [rng.getrandbits(24) for _ in range(CYCLES - 200)]
obs_valid = [1] * CYCLES
obs_data = [0] * PATH_DELAY + data[:CYCLES - PATH_DELAY]
stored = set()
for start in (150, 163, 177, 190, 200):
    tx_words, obs_words, t_x = wm.capture(start, LENGTH, PATH_DELAY, valid, data, obs_valid, obs_data)
    stored.add((tuple(tx_words), tuple(obs_words)))
    checks.check("start in cycle %d stores aligned pairs" % start,
                 all(a == b for a, b in pairs_of(tx_words, obs_words)) and not tags_differ(tx_words, obs_words),
                 "(t_x = %d)" % t_x)
checks.check("five start phases store the same words", len(stored) == 1)

# Five start phases in a stream with gaps on both streams
valid, data, obs_valid, obs_data = streams(0.3, idle=(41, 42, 43))
for start in (40, 41, 42, 43, 44):
    tx_words, obs_words, t_x = wm.capture(start, LENGTH, PATH_DELAY, valid, data, obs_valid, obs_data)
    aligned = all(a == b for a, b in pairs_of(tx_words, obs_words))
    checks.check("gapped streams, start in cycle %d" % start,
                 aligned and not tags_differ(tx_words, obs_words), "(t_x = %d)" % t_x)

# An observation sample in cycle t_x itself is the first one at D = 0
valid = [0, 0, 1, 1, 1, 1]
data = [0, 0, 5, 6, 7, 8]
tx_words, obs_words, t_x = wm.capture(0, 3, 0, valid, data, valid, data)
checks.check("D = 0 takes the sample in cycle t_x", [w & 0xFFFFFF for w in obs_words] == [5, 6, 7]
             and [wm.word_tag(w) for w in obs_words] == [0, 1, 2])

# An unmatched observation gap gives differing tags
valid, data, obs_valid, obs_data = streams(0.2, obs_extra_gap=PATH_DELAY + 120)
tx_words, obs_words, t_x = wm.capture(60, LENGTH, PATH_DELAY, valid, data, obs_valid, obs_data)
differ = tags_differ(tx_words, obs_words)
checks.check("unmatched observation gap sets differing tags", differ)
result = wm.gram_words(tx_words, obs_words, 3, wm.RESET_BREAKPOINTS)
checks.check("engine flags the alignment error", result.align_error)

# An unmatched transmit gap gives differing tags too
valid, data, obs_valid, obs_data = streams(0.0)
valid[40] = 0
tx_words, obs_words, t_x = wm.capture(10, LENGTH, PATH_DELAY, valid, data, obs_valid, obs_data)
checks.check("unmatched transmit gap sets differing tags", tags_differ(tx_words, obs_words))

# A wrong delay is seen, a matched one is not
valid, data, obs_valid, obs_data = streams(0.1)
for delay in (PATH_DELAY - 1, PATH_DELAY + 1):
    tx_words, obs_words, t_x = wm.capture(10, LENGTH, delay, valid, data, obs_valid, obs_data)
    checks.check("D = %d against a path of %d sets differing tags" % (delay, PATH_DELAY),
                 tags_differ(tx_words, obs_words))
tx_words, obs_words, t_x = wm.capture(10, LENGTH, PATH_DELAY, valid, data, obs_valid, obs_data)
result = wm.gram_words(tx_words, obs_words, 3, wm.RESET_BREAKPOINTS)
checks.check("matched delay leaves no alignment error", not result.align_error)

# Tags wrap at 256, so an unmatched transmit gap of 256 cycles is not seen
for gap in (255, 256, 257):
    valid, data, obs_valid, obs_data = streams(0.0)
    valid[20:20 + gap] = [0] * gap
    tx_words, obs_words, t_x = wm.capture(0, LENGTH, PATH_DELAY, valid, data, obs_valid, obs_data)
    misaligned = any(a != b for a, b in pairs_of(tx_words, obs_words))
    if gap == 256:
        checks.check("a 256-cycle unmatched gap keeps equal tags (documented weakness)",
                     misaligned and not tags_differ(tx_words, obs_words))
    else:
        checks.check("a %d-cycle unmatched gap sets differing tags" % gap,
                     misaligned and tags_differ(tx_words, obs_words))

checks.finish()
