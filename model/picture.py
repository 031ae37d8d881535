# ------------------------------------------------------------------------------
# picture.py    Synthetic 1080i source frame and field words
# ------------------------------------------------------------------------------

import numpy as np

WIDTH = 1920
HEIGHT = 1080
FIELD_LINES = 540
WORDS = WIDTH // 2

# Field 1 is field 0 moved by this many samples and frame lines
FIELD_SHIFT_X = 4
FIELD_SHIFT_Y = 2


# ------------------------------------------------------------------------------
# Texture
# ------------------------------------------------------------------------------

def texture(x, y, noise):
    """Luma-like 0..1 pattern with gradients, edges, rings and noise."""
    value = 0.25 + 0.15 * np.sin(x / 23.0 + y / 37.0) + 0.1 * np.cos(x / 7.3 - y / 11.1)
    checker = ((np.floor(x / 48.0) + np.floor(y / 40.0)) % 2) * 0.2
    diagonal = np.where(x + 1.7 * y > 1900.0, 0.15, 0.0)
    radius = np.hypot(x - 700.0, y - 400.0)
    rings = np.where(radius < 260.0, 0.12 * np.sin(radius / 5.0), 0.0)
    return np.clip(value + checker + diagonal + rings + noise, 0.0, 1.0)


def key_shape(x, y):
    radius = np.hypot((x - 1000.0) / 1.3, y - 560.0)
    soft = np.clip((420.0 - radius) / 24.0, 0.0, 1.0)
    bars = np.where((np.floor(x / 96.0) % 5) == 0, 0.5, 1.0)
    return soft * bars


class Picture:
    """Source frame held as two fields of 10-bit Y, Cb, Cr and key."""

    def __init__(self, seed=1, shift=(FIELD_SHIFT_X, FIELD_SHIFT_Y)):
        rng = np.random.RandomState(seed)
        pad = 16
        rows = HEIGHT + 2 * pad
        columns = WIDTH + 2 * pad
        y, x = np.mgrid[0:rows, 0:columns].astype(np.float64)
        x -= pad
        y -= pad
        luma = texture(x, y, rng.uniform(-0.04, 0.04, (rows, columns)))
        blue = 0.5 + 0.3 * np.sin(x / 61.0 - y / 29.0) + rng.uniform(-0.03, 0.03, (rows, columns))
        red = 0.5 + 0.3 * np.cos(x / 45.0 + y / 53.0) + np.where(luma > 0.6, 0.1, -0.1)
        key = key_shape(x, y)

        self.y = np.zeros((2, FIELD_LINES, WIDTH), dtype=np.int64)
        self.k = np.zeros((2, FIELD_LINES, WIDTH), dtype=np.int64)
        self.cb = np.zeros((2, FIELD_LINES, WORDS), dtype=np.int64)
        self.cr = np.zeros((2, FIELD_LINES, WORDS), dtype=np.int64)
        for parity in (0, 1):
            shift_x = shift[0] * parity
            shift_y = shift[1] * parity
            lines = pad + parity - shift_y + 2 * np.arange(FIELD_LINES)
            samples = slice(pad - shift_x, pad - shift_x + WIDTH)
            pairs = slice(pad - shift_x, pad - shift_x + WIDTH, 2)
            self.y[parity] = np.rint(64 + 876 * luma[lines, samples])
            self.k[parity] = np.rint(1023 * key[lines, samples])
            self.cb[parity] = np.rint(64 + 896 * np.clip(blue[lines, pairs], 0, 1))
            self.cr[parity] = np.rint(64 + 896 * np.clip(red[lines, pairs], 0, 1))

    # ------------------------------------------------------------------------------
    # Words with edge replication
    # ------------------------------------------------------------------------------

    def word(self, parity, line, word):
        """60-bit word {K1, K0, Cr, Y1, Cb, Y0} of a field line."""
        line = min(max(line, 0), FIELD_LINES - 1)
        even = min(max(2 * word, 0), WIDTH - 1)
        odd = min(max(2 * word + 1, 0), WIDTH - 1)
        chroma = min(max(word, 0), WORDS - 1)
        fields = (
            self.y[parity, line, even],
            self.cb[parity, line, chroma],
            self.y[parity, line, odd],
            self.cr[parity, line, chroma],
            self.k[parity, line, even],
            self.k[parity, line, odd],
        )
        value = 0
        for index, sample in enumerate(fields):
            value |= int(sample) << (10 * index)
        return value
