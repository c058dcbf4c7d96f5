# Wompoo-DPD reference model

import math
import os

# Pin the linear-algebra library to one thread so that runs beside other jobs stay predictable.
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np

SEGMENTS = 7
BREAKPOINTS = 6
WORDS_PER_TAP = 2 * SEGMENTS
LATENCY = 12
SUM_LIMIT = 1 << 47
SUM_MASK = (1 << 48) - 1
RESET_BREAKPOINTS = [512 * (j + 1) for j in range(BREAKPOINTS)]
SOLVE_LOADING = 1e-9


# Sample formats

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack_sample(word):
    return sign_extend(word, 12), sign_extend(word >> 12, 12)


def pack_sample(i, q):
    assert -2048 <= i <= 2047 and -2048 <= q <= 2047, "sample out of range"
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def unpack_coefficient(word):
    return sign_extend(word, 12), sign_extend(word >> 12, 12)


def pack_coefficient(real, imag):
    return ((imag & 0xFFF) << 12) | (real & 0xFFF)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


# Magnitude and segment

def power(i, q):
    return i * i + q * q


def magnitude(i, q):
    return math.isqrt(i * i + q * q)


def segment(s, breakpoints):
    return sum(1 for b in breakpoints if s >= b * b)


# Coefficient sets

def word_index(m, k, p):
    return WORDS_PER_TAP * m + 2 * k + p


def identity_coefficients(taps):
    words = [0] * (WORDS_PER_TAP * taps)
    for k in range(SEGMENTS):
        words[word_index(0, k, 0)] = pack_coefficient(1024, 0)
    return words


def check_taps(taps):
    if not 2 <= taps <= 4:
        raise ValueError("TAPS must be 2 to 4, got %d" % taps)


# Actuator

class Actuator:
    """Actuator fed with valid samples only, so the tap history skips idle cycles."""

    def __init__(self, taps, coefficients=None, breakpoints=None):
        check_taps(taps)
        self.taps = taps
        self.history = [(0, 0)] * taps
        self.load(coefficients or identity_coefficients(taps),
                  breakpoints or list(RESET_BREAKPOINTS))

    def load(self, coefficients, breakpoints):
        if len(coefficients) != WORDS_PER_TAP * self.taps:
            raise ValueError("expected %d coefficient words" % (WORDS_PER_TAP * self.taps))
        if len(breakpoints) != BREAKPOINTS:
            raise ValueError("expected 6 breakpoints")
        for b in breakpoints:
            if not 0 <= b <= 4095:
                raise ValueError("breakpoint out of range: %d" % b)
        self.coefficients = [unpack_coefficient(w) for w in coefficients]
        self.breakpoints = list(breakpoints)

    def gain(self, m, k, r):
        c_real, c_imag = self.coefficients[word_index(m, k, 0)]
        a_real, a_imag = self.coefficients[word_index(m, k, 1)]
        g_real = c_real + ((a_real * r + 1024) >> 11)
        g_imag = c_imag + ((a_imag * r + 1024) >> 11)
        assert -8192 <= g_real < 8192 and -8192 <= g_imag < 8192
        return g_real, g_imag

    def step(self, i, q):
        assert -2048 <= i <= 2047 and -2048 <= q <= 2047, "sample out of range"
        self.history = [(i, q)] + self.history[:-1]
        s = power(i, q)
        r = math.isqrt(s)
        k = segment(s, self.breakpoints)
        total_real = 0
        total_imag = 0
        for m in range(self.taps):
            x_real, x_imag = self.history[m]
            g_real, g_imag = self.gain(m, k, r)
            total_real += x_real * g_real - x_imag * g_imag
            total_imag += x_real * g_imag + x_imag * g_real
        y_i = saturate((total_real + 512) >> 10, 12)
        y_q = saturate((total_imag + 512) >> 10, 12)
        return y_i, y_q


def actuate(samples, taps, coefficients=None, breakpoints=None):
    """Outputs for a list of valid (I, Q) samples, history zero at the start."""
    actuator = Actuator(taps, coefficients, breakpoints)
    return [actuator.step(i, q) for i, q in samples]


def actuate_ports(valid, data, taps, sets, swap_cycle=None):
    """Port-cycle actuator.

    valid and data are per-cycle lists (data as 24-bit words). sets is a list of one or two
    (coefficients, breakpoints) pairs. A sample presented in cycle swap_cycle or later uses
    sets[1]. Returns per-cycle (dac_valid, dac_data) lists, LATENCY cycles longer.
    """
    actuator = Actuator(taps, *sets[0])
    swapped = False
    cycles = len(valid)
    out_valid = [0] * (cycles + LATENCY)
    out_data = [0] * (cycles + LATENCY)
    for t in range(cycles):
        if swap_cycle is not None and not swapped and t >= swap_cycle:
            actuator.load(*sets[1])
            swapped = True
        if not valid[t]:
            continue
        y = actuator.step(*unpack_sample(data[t]))
        out_valid[t + LATENCY] = 1
        out_data[t + LATENCY] = pack_sample(*y)
    return out_valid, out_data


# Capture pairing

def capture(start_cycle, length, delay, dac_valid, dac_data, obs_valid, obs_data):
    """Stored words of one capture from port-cycle streams.

    start_cycle is the first cycle in which the start has taken effect in the core. Returns
    (tx_words, obs_words, t_x), each word 32 bits with the tag in 31:24, or None for a stream
    that did not fill.
    """
    if not 1 <= length <= 1024:
        raise ValueError("capture length out of range")
    if not 0 <= delay <= 4095:
        raise ValueError("capture delay out of range")

    # Find t_x and the transmit words
    t_x = None
    tx_words = []
    for t in range(start_cycle, len(dac_valid)):
        if not dac_valid[t]:
            continue
        if t_x is None:
            t_x = t
        tag = (t - t_x) % 256
        tx_words.append((tag << 24) | (dac_data[t] & 0xFFFFFF))
        if len(tx_words) == length:
            break
    if t_x is None:
        return None, None, None

    # Observation words from t_x + D on
    obs_words = []
    for t in range(t_x + delay, len(obs_valid)):
        if not obs_valid[t]:
            continue
        tag = (t - t_x - delay) % 256
        obs_words.append((tag << 24) | (obs_data[t] & 0xFFFFFF))
        if len(obs_words) == length:
            break

    if len(tx_words) < length:
        tx_words = None
    if len(obs_words) < length:
        obs_words = None
    return tx_words, obs_words, t_x


def word_tag(word):
    return (word >> 24) & 0xFF


def word_sample(word):
    return unpack_sample(word & 0xFFFFFF)


# Gram engine

def entry_count(taps):
    terms = 7 * taps
    return terms * (terms + 1) // 2 + terms


def entry_order(taps):
    """(kind, i, j) per entry address: ('G', i, j) for i <= j, then ('X', i, None)."""
    terms = 7 * taps
    order = [("G", i, j) for i in range(terms) for j in range(i, terms)]
    order += [("X", i, None) for i in range(terms)]
    return order


def engine_cycles(length, taps):
    """Product cycles at one entry per cycle, without the fixed overhead."""
    return (length - taps + 1) * entry_count(taps)


def regressor(obs, taps, breakpoints):
    """Terms phi per row, as int64 arrays (rows x 7T) of real and imaginary parts."""
    u = np.array(obs, dtype=np.int64).reshape(-1, 2)
    length = u.shape[0]
    rows = length - taps + 1
    r = np.array([math.isqrt(int(i) * int(i) + int(q) * int(q)) for i, q in u], dtype=np.int64)
    phi_real = np.zeros((rows, 7 * taps), dtype=np.int64)
    phi_imag = np.zeros((rows, 7 * taps), dtype=np.int64)
    n = np.arange(taps - 1, length)
    for m in range(taps):
        delayed = u[n - m]
        phi_real[:, 7 * m] = 16 * delayed[:, 0]
        phi_imag[:, 7 * m] = 16 * delayed[:, 1]
        for j in range(1, 7):
            distance = np.abs(r[n] - breakpoints[j - 1])
            phi_real[:, 7 * m + j] = (distance * delayed[:, 0] + 128) >> 8
            phi_imag[:, 7 * m + j] = (distance * delayed[:, 1] + 128) >> 8
    assert phi_real.min() >= -32768 and phi_real.max() <= 32767
    assert phi_imag.min() >= -32768 and phi_imag.max() <= 32767
    return phi_real, phi_imag


class GramResult:
    def __init__(self, entries, align_error, cycles, largest_sum, largest_product):
        self.entries = entries
        self.align_error = align_error
        self.cycles = cycles
        self.largest_sum = largest_sum
        self.largest_product = largest_product


def gram(tx, obs, taps, breakpoints, tx_tags=None, obs_tags=None):
    """Engine run on N captured (I, Q) pairs.

    Returns the entries as (real, imag) Python integers in address order, the tag comparison,
    the product cycle count and the largest partial sum and product magnitudes seen.
    """
    check_taps(taps)
    length = len(tx)
    if len(obs) != length:
        raise ValueError("streams differ in length")
    if length < taps or length > 1024:
        raise ValueError("capture length %d refused at %d taps" % (length, taps))

    for stream in (tx, obs):
        assert all(-2048 <= v <= 2047 for sample in stream for v in sample), "sample out of range"

    # Compare tags of every word used
    align_error = False
    if tx_tags is not None and obs_tags is not None:
        align_error = any(a != b for a, b in zip(tx_tags, obs_tags))

    # Form terms and targets
    phi_real, phi_imag = regressor(obs, taps, breakpoints)
    y = np.array(tx, dtype=np.int64).reshape(-1, 2)[taps - 1:]
    psi_real = 16 * y[:, 0]
    psi_imag = 16 * y[:, 1]

    # Products per row in address order
    terms = 7 * taps
    upper_i, upper_j = np.triu_indices(terms)
    products_real = np.concatenate([
        phi_real[:, upper_i] * phi_real[:, upper_j] + phi_imag[:, upper_i] * phi_imag[:, upper_j],
        phi_real * psi_real[:, None] + phi_imag * psi_imag[:, None]], axis=1)
    products_imag = np.concatenate([
        phi_real[:, upper_i] * phi_imag[:, upper_j] - phi_imag[:, upper_i] * phi_real[:, upper_j],
        phi_real * psi_imag[:, None] - phi_imag * psi_real[:, None]], axis=1)

    # Accumulate row by row and watch every partial sum
    partial_real = np.cumsum(products_real, axis=0)
    partial_imag = np.cumsum(products_imag, axis=0)
    largest_sum = int(max(np.abs(partial_real).max(), np.abs(partial_imag).max()))
    largest_product = int(max(np.abs(products_real).max(), np.abs(products_imag).max()))
    assert largest_sum < SUM_LIMIT, "a sum reached 2^47"
    entries = [(int(a), int(b)) for a, b in zip(partial_real[-1], partial_imag[-1])]
    assert len(entries) == entry_count(taps)
    return GramResult(entries, align_error, engine_cycles(length, taps), largest_sum,
                      largest_product)


def gram_words(tx_words, obs_words, taps, breakpoints):
    """Engine run on 32-bit capture words, with the tag comparison."""
    return gram([word_sample(w) for w in tx_words], [word_sample(w) for w in obs_words],
                taps, breakpoints, [word_tag(w) for w in tx_words],
                [word_tag(w) for w in obs_words])


def pack_entry(real, imag):
    return ((imag & SUM_MASK) << 48) | (real & SUM_MASK)


def unpack_entry(word):
    return sign_extend(word, 48), sign_extend(word >> 48, 48)


# Firmware

def assemble(entry_words, taps):
    """Hermitian Gram matrix and cross vector from the 96-bit entries."""
    terms = 7 * taps
    if len(entry_words) != entry_count(taps):
        raise ValueError("expected %d entries" % entry_count(taps))
    matrix = np.zeros((terms, terms), dtype=complex)
    cross = np.zeros(terms, dtype=complex)
    for (kind, i, j), word in zip(entry_order(taps), entry_words):
        real, imag = unpack_entry(word)
        value = complex(real, imag)
        if kind == "G":
            matrix[i, j] = value
            matrix[j, i] = value.conjugate()
        else:
            cross[i] = value
    return matrix, cross


def solve(matrix, cross, loading=SOLVE_LOADING):
    """Weights w with psi ~ sum phi_i w_i.

    The normal equations are scaled to a unit diagonal, loaded by `loading` on that diagonal and
    solved by numpy least squares. The loading keeps the weights finite when terms are nearly
    collinear, as they are when a breakpoint lies above every observed magnitude (|r - b| u is
    then a combination of u and r u) or when two breakpoints are equal.
    """
    diagonal = np.real(np.diag(matrix)).copy()
    diagonal[diagonal <= 0] = 1.0
    scale = 1.0 / np.sqrt(diagonal)
    scaled = matrix * np.outer(scale, scale) + loading * np.eye(len(cross))
    solution, _, _, _ = np.linalg.lstsq(scaled, cross * scale, rcond=None)
    return solution * scale


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def to_coefficients(weights, taps, breakpoints):
    """Register words (w = 14m + 2k + p) from the solved weights, and the saturation count.

    psi = 16 y, the linear term is 16 u and the others (|r - b_j| u) / 256, so in gain units
    g_m(r) = w0 + sum_j w_j |r - b_j| / 4096. In segment k the k smallest breakpoints lie at or
    below r, which gives offset w0 - sum_below w_j b_j / 4096 + sum_above w_j b_j / 4096 and
    slope S / 4096 per unit of r, S = sum_below w_j - sum_above w_j. The offset is scaled by
    1024 (units of 2^-10) and S by 512 (units of 2^-10 per 2048 of r). Both round half away
    from zero and saturate to 12-bit signed, per part.
    """
    order = sorted(range(BREAKPOINTS), key=lambda j: breakpoints[j])
    words = []
    saturated = 0
    for m in range(taps):
        w0 = weights[7 * m]
        w = [weights[7 * m + 1 + j] for j in range(BREAKPOINTS)]
        for k in range(SEGMENTS):
            below = set(order[:k])
            offset = w0
            slope_sum = 0j
            for j in range(BREAKPOINTS):
                sign = 1 if j in below else -1
                offset -= sign * w[j] * breakpoints[j] / 4096
                slope_sum += sign * w[j]
            for value, factor in ((offset, 1024), (slope_sum, 512)):
                parts = []
                for part in (value.real * factor, value.imag * factor):
                    rounded = round_half_away(part)
                    clamped = saturate(rounded, 12)
                    saturated += clamped != rounded
                    parts.append(clamped)
                words.append(pack_coefficient(*parts))
    return words, saturated

