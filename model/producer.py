# ------------------------------------------------------------------------------
# producer.py    Affine warp, tile planning and tile streams
# ------------------------------------------------------------------------------

import math
from dataclasses import dataclass, field

import numpy as np

from lane import BLACK, PAIR, SINGLE, Header, inside_picture

WINDOW_WORDS = 16
WINDOW_PAIRS = 16
MAX_TILE_WIDTH = 255
MAX_TILE_HEIGHT = 64


# ------------------------------------------------------------------------------
# Warp
# ------------------------------------------------------------------------------

@dataclass
class Warp:
    """Output field pixel (u, v) to source frame position, 1/64 units."""

    angle: float
    zoom: float
    parity: int = 0
    source_centre: tuple = (960.0, 540.0)
    output_centre: tuple = (960.0, 540.0)

    def coefficients(self):
        cosine = math.cos(math.radians(self.angle)) / self.zoom
        sine = math.sin(math.radians(self.angle)) / self.zoom
        return cosine, sine

    def address(self, u, v):
        cosine, sine = self.coefficients()
        du = u - self.output_centre[0]
        dv = 2 * v + self.parity - self.output_centre[1]
        x = self.source_centre[0] + cosine * du - sine * dv
        y = self.source_centre[1] + sine * du + cosine * dv
        return int(np.floor(64 * x + 0.5)), int(np.floor(64 * y + 0.5))

    def addresses(self, u, v):
        """Vectorized form of address() over arrays of u and v."""
        cosine, sine = self.coefficients()
        du = u - self.output_centre[0]
        dv = 2 * v + self.parity - self.output_centre[1]
        x = self.source_centre[0] + cosine * du - sine * dv
        y = self.source_centre[1] + sine * du + cosine * dv
        return np.floor(64 * x + 0.5).astype(np.int64), np.floor(64 * y + 0.5).astype(np.int64)


# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

def window_span(low_word, high_word, low_line, high_line, margin, base=(0, 0)):
    """Word and line-pair ranges of field A, and of field B moved by the base and widened by the margin."""
    base_x, base_y = base
    a = (low_word, high_word, low_line >> 1, high_line >> 1)
    b = ((2 * low_word + base_x - margin) >> 1, (2 * high_word + 1 + base_x + margin) >> 1,
         (low_line + base_y - margin) >> 1, (high_line + base_y + margin) >> 1)
    return a, b


def footprint(points, parity):
    """Words m to m+1 and lines kA to kA+1 over the in-picture points."""
    inside = [(x, y) for x, y in points if inside_picture(x, y)]
    if not inside:
        return None
    words = [x >> 7 for x, _ in inside]
    lines = [(y - 64 * parity) >> 7 for _, y in inside]
    return min(words), max(words) + 1, min(lines), max(lines) + 1


def make_header(points, parity, margin, vector_buffer, tile_width, base=(0, 0)):
    span = footprint(points, parity)
    if span is None:
        span = (0, 1, 0, 1)
    a, b = window_span(*span, margin, base)
    return Header(
        a_word=a[0], a_width=a[1] - a[0] + 1, a_pair=a[2], a_height=a[3] - a[2] + 1,
        b_word=b[0], b_width=b[1] - b[0] + 1, b_pair=b[2], b_height=b[3] - b[2] + 1,
        vector_buffer=vector_buffer, parity=parity, tile_width=tile_width,
        base_vx=base[0], base_vy=base[1],
    )


# ------------------------------------------------------------------------------
# Base vector
# ------------------------------------------------------------------------------

def median(values):
    """Middle value, or the mean of the two middle values truncated toward zero."""
    ordered = sorted(values)
    half = len(ordered) // 2
    if len(ordered) % 2:
        return ordered[half]
    total = ordered[half - 1] + ordered[half]
    return total // 2 if total >= 0 else -((-total) // 2)


def base_vector(points, parity, vectors):
    """Median vx and vy over the blocks that the in-picture points fall in.

    vectors maps a block to its (vx, vy) as read back from the buffer that
    the tile names, or is None when that buffer holds no field, which gives
    a zero base. Each block counts once, however many points fall in it.
    """
    if vectors is None:
        return 0, 0
    blocks = sorted({block_of(x, y, parity) for x, y in points if inside_picture(x, y)})
    if not blocks:
        return 0, 0
    read = [vectors(block) for block in blocks]
    base = median([vx for vx, _ in read]), median([vy for _, vy in read])
    if not (-32 <= base[0] <= 31 and -6 <= base[1] <= 6):
        raise ValueError(f"base {base} outside the estimator's range")
    return base


def header_fits(header):
    return (2 <= header.a_width <= WINDOW_WORDS and header.a_height <= WINDOW_PAIRS
            and 2 <= header.b_width <= WINDOW_WORDS and header.b_height <= WINDOW_PAIRS)


def footprint_beats(header):
    return header.a_width * header.a_height + header.b_width * header.b_height


# ------------------------------------------------------------------------------
# Best tile shape
# ------------------------------------------------------------------------------

def best_shape(warp, origin, margin=2, columns=4, rows=2, max_width=MAX_TILE_WIDTH):
    """Tile width and height with the fewest load beats per pixel.

    The shape must fit both windows for a block of columns x rows adjacent
    tiles starting at origin, so that it holds across sub-pixel offsets.
    """
    width, height = np.meshgrid(np.arange(2, max_width + 1), np.arange(1, MAX_TILE_HEIGHT + 1))
    worst_a_w = np.zeros(width.shape, dtype=np.int64)
    worst_a_h = np.zeros_like(worst_a_w)
    worst_b_w = np.zeros_like(worst_a_w)
    worst_b_h = np.zeros_like(worst_a_w)
    beats = np.zeros(width.shape, dtype=np.float64)
    parity = warp.parity
    for column in range(columns):
        for row in range(rows):
            u0 = origin[0] + column * width
            v0 = origin[1] + row * height
            corners = [(u0, v0), (u0 + width - 1, v0), (u0, v0 + height - 1),
                       (u0 + width - 1, v0 + height - 1)]
            words = []
            lines = []
            for u, v in corners:
                x, y = warp.addresses(u, v)
                words.append(x >> 7)
                lines.append((y - 64 * parity) >> 7)
            low_word = np.minimum.reduce(words)
            high_word = np.maximum.reduce(words) + 1
            low_line = np.minimum.reduce(lines)
            high_line = np.maximum.reduce(lines) + 1
            a, b = window_span(low_word, high_word, low_line, high_line, margin)
            a_w, a_h = a[1] - a[0] + 1, a[3] - a[2] + 1
            b_w, b_h = b[1] - b[0] + 1, b[3] - b[2] + 1
            worst_a_w = np.maximum(worst_a_w, a_w)
            worst_a_h = np.maximum(worst_a_h, a_h)
            worst_b_w = np.maximum(worst_b_w, b_w)
            worst_b_h = np.maximum(worst_b_h, b_h)
            beats += a_w * a_h + b_w * b_h
    fits = ((worst_a_w <= WINDOW_WORDS) & (worst_a_h <= WINDOW_PAIRS)
            & (worst_b_w <= WINDOW_WORDS) & (worst_b_h <= WINDOW_PAIRS))
    per_pixel = np.where(fits, beats / (columns * rows * width * height), np.inf)
    index = np.unravel_index(np.argmin(per_pixel), per_pixel.shape)
    return int(width[index]), int(height[index])


# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

@dataclass
class Tile:
    header: Header
    points: list
    loads: list = field(default_factory=list)
    requests: list = field(default_factory=list)


def tile_points(warp, u0, v0, width, height):
    return [warp.address(u0 + i, v0 + j) for j in range(height) for i in range(width)]


def plan_tile(warp, u0, v0, width, height, margin=2, vector_buffer=0, vectors=None):
    """A tile of the given shape, shrunk in height until both windows fit."""
    while height >= 1:
        points = tile_points(warp, u0, v0, width, height)
        base = base_vector(points, warp.parity, vectors)
        header = make_header(points, warp.parity, margin, vector_buffer, width, base)
        if header_fits(header):
            return Tile(header, points)
        height -= 1
    raise ValueError("no tile height fits")


def tile_beats(picture, header):
    """Footprint beats as (field, line pair, word, data), field A then B."""
    beats = []
    windows = (
        (0, header.parity, header.a_word, header.a_width, header.a_pair, header.a_height),
        (1, 1 - header.parity, header.b_word, header.b_width, header.b_pair, header.b_height),
    )
    for field_index, parity, word, width, pair, height in windows:
        for row in range(height):
            line = 2 * (pair + row)
            for column in range(width):
                even = picture.word(parity, line, word + column)
                odd = picture.word(parity, line + 1, word + column)
                beats.append((field_index, row, column, even | (odd << 64)))
    return beats


# ------------------------------------------------------------------------------
# Pairing
# ------------------------------------------------------------------------------

def block_of(x, y, parity):
    return x >> 10, (y - 64 * parity) >> 11


def pairs_with(even, odd, parity):
    (xe, ye), (xo, yo) = even, odd
    if not (inside_picture(xe, ye) and inside_picture(xo, yo)):
        return False
    if block_of(xe, ye, parity) != block_of(xo, yo, parity):
        return False
    return 0 <= (xo >> 6) - (xe >> 6) <= 1 and abs(yo - ye) < 64


def requests_of(points, tile_width, parity):
    """Requests in address order as (kind, odd, first index, count)."""
    requests = []
    index = 0
    while index < len(points):
        column = index % tile_width
        even = column % 2 == 0
        if even and column + 1 < tile_width and pairs_with(points[index], points[index + 1], parity):
            requests.append((PAIR, 0, index, 2))
            index += 2
            continue
        kind = SINGLE if inside_picture(*points[index]) else BLACK
        requests.append((kind, 0 if even else 1, index, 1))
        index += 1
    return requests


def gather_cycles(kind, points, parity, vector=(0, 0)):
    """Bank cycles that a request needs from the lines it touches."""
    if kind == BLACK:
        return 0
    if kind == SINGLE:
        return 4
    cycles = 0
    for field_index in (0, 1):
        lines = set()
        for x, y in points:
            if field_index == 0:
                k = (y - 64 * parity) >> 7
            else:
                k = (y + 128 * vector[1] - 64 * (1 - parity)) >> 7
            lines.update((k, k + 1))
        even_lines = sum(1 for k in lines if k % 2 == 0)
        cycles += 2 * max(even_lines, len(lines) - even_lines)
    return cycles
