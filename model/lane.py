# ------------------------------------------------------------------------------
# lane.py    Bit-accurate model of one sampler lane
# ------------------------------------------------------------------------------

from dataclasses import dataclass

PAIR = 0
SINGLE = 1
BLACK = 2
RELEASE = 3

LOAD_HEADER = 0
LOAD_VECTORS_LOW = 1
LOAD_VECTORS_HIGH = 2
LOAD_BEAT = 3

BLACK_PIXEL = (0 << 20) | (512 << 10) | 64
FAR_VECTOR = 0x8080

PICTURE_X = 1920 * 64
PICTURE_Y = 1080 * 64


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def inside_picture(x, y):
    return 0 <= x < PICTURE_X and 0 <= y < PICTURE_Y


# ------------------------------------------------------------------------------
# Header beat
# ------------------------------------------------------------------------------

@dataclass
class Header:
    a_word: int
    a_width: int
    a_pair: int
    a_height: int
    b_word: int
    b_width: int
    b_pair: int
    b_height: int
    vector_buffer: int
    parity: int
    tile_width: int
    base_vx: int = 0
    base_vy: int = 0

    def encode(self):
        fields = (
            (0, 11, self.a_word),
            (11, 5, self.a_width),
            (16, 10, self.a_pair),
            (26, 5, self.a_height),
            (32, 11, self.b_word),
            (43, 5, self.b_width),
            (48, 10, self.b_pair),
            (58, 5, self.b_height),
            (64, 1, self.vector_buffer),
            (65, 1, self.parity),
            (66, 8, self.tile_width),
            (74, 8, self.base_vx),
            (82, 8, self.base_vy),
        )
        value = 0
        for low, bits, field in fields:
            value |= (field & ((1 << bits) - 1)) << low
        return value

    @staticmethod
    def decode(value):
        def take(low, bits):
            return (value >> low) & ((1 << bits) - 1)

        return Header(
            a_word=signed(take(0, 11), 11),
            a_width=take(11, 5),
            a_pair=signed(take(16, 10), 10),
            a_height=take(26, 5),
            b_word=signed(take(32, 11), 11),
            b_width=take(43, 5),
            b_pair=signed(take(48, 10), 10),
            b_height=take(58, 5),
            vector_buffer=take(64, 1),
            parity=take(65, 1),
            tile_width=take(66, 8),
            base_vx=signed(take(74, 8), 8),
            base_vy=signed(take(82, 8), 8),
        )


# ------------------------------------------------------------------------------
# Word fields
# ------------------------------------------------------------------------------

def luma_of(word, sample):
    return (word >> (20 if sample & 1 else 0)) & 1023


def key_of(word, sample):
    return (word >> (50 if sample & 1 else 40)) & 1023


def chroma_of(word, red):
    return (word >> (30 if red else 10)) & 1023


# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------

@dataclass
class Position:
    xi: int
    fx: int
    m: int
    fc: int
    k: int
    f: int


def position(x, y):
    """Horizontal and vertical indices of a point in 1/64 sample, 1/128 line."""
    return Position(x >> 6, x & 63, x >> 7, (x >> 1) & 63, y >> 7, (y >> 1) & 63)


def field_positions(x, y, parity, vector):
    vx = signed(vector, 8)
    vy = signed(vector >> 8, 8)
    a = position(x, y - 64 * parity)
    b = position(x + 64 * vx, y + 128 * vy - 64 * (1 - parity))
    return a, b


# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

class Lane:
    """Two banks, two slots of header and vector table, and the datapath."""

    def __init__(self):
        self.banks = [[0] * 1024, [0] * 1024]
        self.headers = [None, None]
        self.vectors = [[0] * 16, [0] * 16]
        self.fallbacks = 0

    def load(self, kind, slot, address, data):
        if kind == LOAD_HEADER:
            self.headers[slot] = Header.decode(data)
        elif kind in (LOAD_VECTORS_LOW, LOAD_VECTORS_HIGH):
            base = 8 * (kind - LOAD_VECTORS_LOW)
            for entry in range(8):
                self.vectors[slot][base + entry] = (data >> (16 * entry)) & 0xFFFF
        else:
            bank_address = (slot << 9) | address
            self.banks[0][bank_address] = data & ((1 << 60) - 1)
            self.banks[1][bank_address] = (data >> 64) & ((1 << 60) - 1)

    # Bank access

    def read(self, slot, field, line, word):
        header = self.headers[slot]
        origin_word = header.b_word if field else header.a_word
        origin_pair = header.b_pair if field else header.a_pair
        width = header.b_width if field else header.a_width
        height = header.b_height if field else header.a_height
        row = (line >> 1) - origin_pair
        column = word - origin_word
        if not (0 <= row < height and 0 <= column < width):
            raise ValueError(f"read outside window {field}: line {line} word {word}")
        return self.banks[line & 1][(slot << 9) | (field << 8) | (row << 4) | column]

    def inside_b(self, slot, b):
        header = self.headers[slot]
        words_ok = header.b_word <= b.m and b.m + 1 < header.b_word + header.b_width
        first_line = 2 * header.b_pair
        last_line = 2 * (header.b_pair + header.b_height) - 1
        return words_ok and first_line <= b.k and b.k + 1 <= last_line

    def vector_for(self, slot, x, y):
        header = self.headers[slot]
        bx = x >> 10
        by = (y - 64 * header.parity) >> 11
        column = bx - (header.a_word >> 3)
        row = by - (header.a_pair >> 3)
        if not (0 <= column < 4 and 0 <= row < 4):
            raise ValueError(f"block ({bx}, {by}) outside the vector table")
        return self.vectors[slot][4 * row + column]

    # Horizontal step

    def horizontal(self, slot, field, line, at, red):
        first = self.read(slot, field, line, at.xi >> 1)
        second = self.read(slot, field, line, (at.xi + 1) >> 1)
        y0 = luma_of(first, at.xi)
        y1 = luma_of(second, at.xi + 1)
        k0 = key_of(first, at.xi)
        k1 = key_of(second, at.xi + 1)
        c0 = chroma_of(self.read(slot, field, line, at.m), red)
        c1 = chroma_of(self.read(slot, field, line, at.m + 1), red)
        h_luma = 64 * y0 + at.fx * (y1 - y0)
        h_key = 64 * k0 + at.fx * (k1 - k0)
        h_chroma = 64 * c0 + at.fc * (c1 - c0)
        return h_luma, h_chroma, h_key

    # Vertical-temporal step

    def interpolate(self, slot, luma_a, luma_b, chroma_a, chroma_b, red, luma_back, chroma_back):
        """One pixel: Y and K at the luma positions, C at the chroma positions."""

        def weights(a, b, fallback):
            if fallback:
                return (128 - 2 * a.f, 2 * a.f, 0, 0)
            return (64 - a.f, a.f, 64 - b.f, b.f)

        def combine(terms, index):
            total = 4096 + sum(weight * term[index] for weight, term in terms)
            return min(max(total >> 13, 0), 1023)

        def taps(a, b, fallback):
            lines = [(0, a.k, a), (0, a.k + 1, a)]
            if not fallback:
                lines += [(1, b.k, b), (1, b.k + 1, b)]
            values = [self.horizontal(slot, field, line, at, red) for field, line, at in lines]
            return list(zip(weights(a, b, fallback), values))

        luma_terms = taps(luma_a, luma_b, luma_back)
        chroma_terms = taps(chroma_a, chroma_b, chroma_back)
        y = combine(luma_terms, 0)
        k = combine(luma_terms, 2)
        c = combine(chroma_terms, 1)
        return (k << 20) | (c << 10) | y

    # Requests

    def request(self, kind, slot, odd, x0, y0, x1=0, y1=0):
        """Result (pixel0, pixel1, fallback0, fallback1) of one request."""
        if kind == BLACK:
            return BLACK_PIXEL, 0, 0, 0
        header = self.headers[slot]
        vector = self.vector_for(slot, x0, y0)
        a0, b0 = field_positions(x0, y0, header.parity, vector)
        back0 = not self.inside_b(slot, b0)
        if kind == SINGLE:
            pixel = self.interpolate(slot, a0, b0, a0, b0, odd, back0, back0)
            self.fallbacks += back0
            return pixel, 0, int(back0), 0
        a1, b1 = field_positions(x1, y1, header.parity, vector)
        back1 = not self.inside_b(slot, b1)
        pixel0 = self.interpolate(slot, a0, b0, a0, b0, 0, back0, back0)
        pixel1 = self.interpolate(slot, a1, b1, a0, b0, 1, back1, back0)
        self.fallbacks += back0 + back1
        return pixel0, pixel1, int(back0), int(back1)
