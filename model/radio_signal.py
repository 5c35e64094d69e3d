# -----------------------------------------------------------------------------
# radio_signal.py   chirp symbols as the radio delivers them
# -----------------------------------------------------------------------------

import numpy as np

N = 1024
FULL_SCALE = 2047


def up_chirp(x):
    """Periodic up-chirp at real sample positions x."""
    x = np.mod(np.asarray(x, dtype=np.float64), N)
    return np.exp(2j * np.pi * (x * x / (2 * N) - x / 2))


def down_chirp(x):
    return np.conj(up_chirp(x))


def exchange(pairs, tau=0.0, freq=0.0, amplitude=1000.0):
    """Noise-free capture window of one exchange, 2P symbols, complex.

    Sample n counts from the start of the capture window. Each symbol takes
    its own chirp at n - tau, so the delay wraps inside the symbol.
    """
    n = np.arange(2 * pairs * N, dtype=np.float64)
    up = (np.arange(2 * pairs * N) // N) % 2 == 0
    chirp = np.where(up, up_chirp(n - tau), down_chirp(n - tau))
    return amplitude * chirp * np.exp(2j * np.pi * freq * n / N)


class Noise:
    """Seeded complex Gaussian noise.

    Normal values come from the raw PCG64 stream through Box-Muller, so the
    files do not change with NumPy's distribution code.
    """

    def __init__(self, seed):
        self.bits = np.random.PCG64(seed)

    def uniform(self, count):
        raw = self.bits.random_raw(count)
        return ((raw >> np.uint64(11)).astype(np.float64) + 0.5) * 2.0 ** -53

    def complex(self, count, sigma):
        u1 = self.uniform(count)
        u2 = self.uniform(count)
        radius = np.sqrt(-2.0 * np.log(u1))
        return sigma * radius * np.exp(2j * np.pi * u2)


def quantize(z):
    """Round to 12-bit I and Q, clipping at full scale."""
    i = np.clip(np.floor(np.real(z) + 0.5), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    q = np.clip(np.floor(np.imag(z) + 0.5), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return i, q
