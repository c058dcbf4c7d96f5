# Test signal and amplifier model

import numpy as np

import wompoo_model as wm

SAMPLE_RATE = 76.8e6
OCCUPIED_BANDWIDTH = 9.0e6


def transmit_signal(rng, count, rms, peak):
    """Band-limited complex noise at the core rate, clipped in magnitude, as (I, Q) integers."""
    spectrum = np.zeros(count, dtype=complex)
    frequencies = np.fft.fftfreq(count, 1.0 / SAMPLE_RATE)
    inside = np.abs(frequencies) < OCCUPIED_BANDWIDTH / 2
    spectrum[inside] = rng.normal(size=inside.sum()) + 1j * rng.normal(size=inside.sum())
    signal = np.fft.ifft(spectrum)
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))

    # Clip the peaks as the crest-factor reduction would
    radius = np.abs(signal)
    over = radius > peak
    signal[over] *= peak / radius[over]

    samples = []
    for value in signal:
        samples.append((wm.saturate(int(round(value.real)), 12),
                        wm.saturate(int(round(value.imag)), 12)))
    return samples


class Amplifier:
    """Rapp compression with AM/PM and a small linear memory term, normalized to unity gain.

    The observation receiver is scaled to the small-signal gain, so a linearized chain gives
    u = x and the target linear gain is 1.0 in observation units.
    """

    def __init__(self, saturation=2200.0, smoothness=2.0, phase_peak=0.12,
                 memory=0.05 - 0.03j, noise=0.5, seed=7):
        self.saturation = saturation
        self.smoothness = smoothness
        self.phase_peak = phase_peak
        self.memory = memory
        self.noise = noise
        self.rng = np.random.default_rng(seed)

    def memoryless(self, y):
        radius = np.abs(y) / self.saturation
        compression = (1 + radius ** (2 * self.smoothness)) ** (-1 / (2 * self.smoothness))
        phase = self.phase_peak * radius ** 2 / (1 + radius ** 2)
        return y * compression * np.exp(1j * phase)

    def __call__(self, samples):
        y = np.array([complex(i, q) for i, q in samples])
        previous = np.concatenate(([0], y[:-1]))
        v = self.memoryless(y) + self.memory * previous
        v += self.noise * (self.rng.normal(size=len(v)) + 1j * self.rng.normal(size=len(v)))
        return [(wm.saturate(int(round(value.real)), 12), wm.saturate(int(round(value.imag)), 12))
                for value in v]
