# ------------------------------------------------------------------------------
# sampler.py    Dispatcher, vector store and collector order
# ------------------------------------------------------------------------------

from dataclasses import dataclass, field

from lane import (BLACK, FAR_VECTOR, LOAD_BEAT, LOAD_HEADER, LOAD_VECTORS_HIGH,
                  LOAD_VECTORS_LOW, PAIR, RELEASE, Lane, signed)
from producer import requests_of, tile_beats

BLOCK_COLUMNS = 120
BLOCK_ROWS = 34


# ------------------------------------------------------------------------------
# Vector store
# ------------------------------------------------------------------------------

class VectorStore:
    """Two buffers of 4,080 vectors; None marks a vector never written."""

    def __init__(self):
        self.buffers = [[None] * (BLOCK_COLUMNS * BLOCK_ROWS) for _ in range(2)]
        self.write_buffer = 0
        self.holds_field = [False, False]
        self.field_count = 0

    def other(self):
        return 1 - self.write_buffer

    def complete_field(self):
        self.holds_field[self.write_buffer] = True
        self.write_buffer = self.other()
        self.field_count += 1

    def usable(self, buffer):
        """A buffer under write, or one without a field, gives zero vectors."""
        return buffer != self.write_buffer and self.holds_field[buffer]

    def vector(self, buffer, column, row):
        if not (0 <= column < BLOCK_COLUMNS and 0 <= row < BLOCK_ROWS):
            return 0
        return self.buffers[buffer][BLOCK_COLUMNS * row + column]

    def reader(self, buffer):
        """Block to (vx, vy) as VECTOR_DATA returns it, None without a field.

        A buffer under write still returns what it holds, which in the model
        is the whole field last written to it.
        """
        if not self.holds_field[buffer]:
            return None

        def read(block):
            vector = self.vector(buffer, *block)
            if vector is None:
                raise ValueError(f"block {block} read back but never written")
            return signed(vector, 8), signed(vector >> 8, 8)

        return read


def apply_margin(vector, margin, base=(0, 0)):
    vx = signed(vector, 8)
    vy = signed(vector >> 8, 8)
    far = abs(vx - base[0]) > margin or abs(vy - base[1]) > margin
    return FAR_VECTOR if far else vector


# ------------------------------------------------------------------------------
# Dispatcher
# ------------------------------------------------------------------------------

@dataclass
class Dispatch:
    """Everything a tile produces at the lane ports and the pixel port."""

    loads: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    results: list = field(default_factory=list)
    pixels: list = field(default_factory=list)
    fallbacks: list = field(default_factory=list)
    zero_vectors: bool = False
    counts: dict = field(default_factory=dict)


def vector_table(header, store, margin, used_blocks):
    """Sixteen vectors of the blocks under window A, as the lane receives them.

    The margin test against the base applies to every entry, the zero
    vectors of blocks outside the picture and of a zero-vector tile too.
    """
    zero = not store.usable(header.vector_buffer)
    base = (header.base_vx, header.base_vy)
    left = header.a_word >> 3
    top = header.a_pair >> 3
    table = []
    for row in range(4):
        for column in range(4):
            block = (left + column, top + row)
            vector = 0 if zero else store.vector(header.vector_buffer, *block)

            # An unused block may never have been written; its entry is free
            if vector is None:
                if block in used_blocks:
                    raise ValueError(f"block {block} used but never written")
                vector = 0
            table.append(apply_margin(vector, margin, base))
    return table, zero


def dispatch_tile(picture, tile, store, slot, lane, first_tag, margin=2):
    """Loads, requests, results and pixels of one tile through one lane."""
    header = tile.header
    out = Dispatch()
    requests = requests_of(tile.points, header.tile_width, header.parity)
    used_blocks = set()
    for kind, _, index, _ in requests:
        if kind != BLACK:
            x, y = tile.points[index]
            used_blocks.add((x >> 10, (y - 64 * header.parity) >> 11))
    table, out.zero_vectors = vector_table(header, store, margin, used_blocks)

    # Loads in queue order
    out.loads.append((LOAD_HEADER, slot, 0, header.encode(), 0))
    for kind, base in ((LOAD_VECTORS_LOW, 0), (LOAD_VECTORS_HIGH, 8)):
        data = 0
        for entry in range(8):
            data |= table[base + entry] << (16 * entry)
        out.loads.append((kind, slot, 0, data, 0))
    beats = tile_beats(picture, header)
    for number, (field_index, row, column, data) in enumerate(beats):
        address = (field_index << 8) | (row << 4) | column
        out.loads.append((LOAD_BEAT, slot, address, data, int(number == len(beats) - 1)))
    for load in out.loads:
        lane.load(*load[:4])

    # Requests and results
    tag = first_tag
    counts = {"pairs": 0, "singles": 0, "odd_singles": 0, "blacks": 0, "fallbacks": 0}
    for kind, odd, index, count in requests:
        x0, y0 = tile.points[index]
        x1, y1 = tile.points[index + 1] if count == 2 else (0, 0)
        result = lane.request(kind, slot, odd, x0, y0, x1, y1)
        out.requests.append((kind, odd, slot, tag, x0, y0, x1, y1))
        out.results.append((tag,) + result)
        out.pixels.append(result[0])
        out.fallbacks.append(result[2])
        if count == 2:
            check_pair_lines(header, lane.vector_for(slot, x0, y0), tile.points[index:index + 2])
            out.pixels.append(result[1])
            out.fallbacks.append(result[3])
            counts["pairs"] += 1
        elif kind == BLACK:
            counts["blacks"] += 1
        else:
            counts["singles"] += 1
            counts["odd_singles"] += odd
        counts["fallbacks"] += result[2] + result[3]
        tag = (tag + 1) % 32
    out.counts = counts
    return out


def check_pair_lines(header, vector, points):
    """A pair may span three lines in one field only, so it needs at most six gathers."""
    offsets = (-64 * header.parity, 128 * signed(vector >> 8, 8) - 64 * (1 - header.parity))
    spans = []
    for offset in offsets:
        lines = {(y + offset) >> 7 for _, y in points}
        spans.append(max(lines) - min(lines) + 2)
    if min(spans) > 2:
        raise ValueError(f"pair {points} spans three lines in both fields")


def release(slot, tag=0):
    return (RELEASE, 0, slot, tag, 0, 0, 0, 0)


def run_tiles(picture, tiles, store, margin=2, first_tile=0):
    """Dispatch tiles in order through one lane model, tile n in slot n mod 2."""
    lane = Lane()
    dispatches = []
    tag = 0
    for number, tile in enumerate(tiles):
        result = dispatch_tile(picture, tile, store, (first_tile + number) % 2, lane, tag, margin)
        tag = (tag + len(result.requests)) % 32
        dispatches.append(result)
    return dispatches

