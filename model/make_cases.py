# ------------------------------------------------------------------------------
# make_cases.py    Writes every test case under tests/cases
# ------------------------------------------------------------------------------

import os
import sys

import numpy as np

import hexfile
from estimator import encode, estimate_field, luma_beats, reference_beats
from lane import (LOAD_BEAT, LOAD_HEADER, RELEASE, SINGLE, Lane, chroma_of, field_positions,
                  inside_picture, key_of, luma_of, signed)
from picture import FIELD_LINES, WORDS, Picture
from producer import (Tile, Warp, base_vector, best_shape, footprint_beats, header_fits, make_header,
                      plan_tile, requests_of)
from sampler import BLOCK_COLUMNS, BLOCK_ROWS, VectorStore, apply_margin, dispatch_tile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

MARGIN_OFFSET = 0x004
COLUMNS_OFFSET = 0x008


def throughput_zoom(angle):
    return 1.0 + angle / 90.0


# ------------------------------------------------------------------------------
# Case builders
# ------------------------------------------------------------------------------

class Counts:
    def __init__(self):
        self.values = {"tiles": 0, "beats": 0, "addresses": 0, "pixels": 0, "pairs": 0,
                       "singles": 0, "odd_singles": 0, "blacks": 0, "fallbacks": 0}

    def add(self, dispatch, beats, addresses):
        self.values["tiles"] += 1
        self.values["beats"] += beats
        self.values["addresses"] += addresses
        self.values["pixels"] += len(dispatch.pixels)
        for name, value in dispatch.counts.items():
            self.values[name] += value

    def line(self, name):
        values = self.values
        pixels = max(values["pixels"], 1)
        return (f"{name:16s} tiles {values['tiles']:4d}  beats {values['beats']:6d}  "
                f"addresses {values['addresses']:6d}  pixels {values['pixels']:6d}  "
                f"paired {2 * values['pairs'] / pixels:5.3f}  "
                f"single {values['singles'] / pixels:5.3f} (odd {values['odd_singles']})  "
                f"black {values['blacks'] / pixels:5.3f}  fallback {values['fallbacks'] / pixels:5.3f}")

    def missing(self, black=True, fallback=True):
        values = self.values
        even_singles = values["singles"] - values["odd_singles"]
        wanted = {"pair": values["pairs"], "even single": even_singles,
                  "odd single": values["odd_singles"]}
        if black:
            wanted["black"] = values["blacks"]
        if fallback:
            wanted["fallback"] = values["fallbacks"]
        return [name for name, count in wanted.items() if count == 0]


class TopCase:
    """Tile, address and pixel streams plus luma, reference and settings."""

    def __init__(self, name, picture, margin=2):
        self.name = name
        self.picture = picture
        self.margin = margin
        self.store = VectorStore()
        self.lane = Lane()
        self.tile_number = 0
        self.tag = 0
        self.counts = Counts()
        self.streams = {name: [] for name in
                        ("tile", "address", "pixel", "luma", "reference", "vector", "setting")}
        self.blocks_per_field = 0

    def set(self, offset, value):
        self.streams["setting"].append(hexfile.setting(offset, value))

    def field(self, current, reference, columns):
        for data, user, last in luma_beats(current, columns):
            self.streams["luma"].append(hexfile.luma(data, user, last))
        for data, user, last in reference_beats(reference, columns):
            self.streams["reference"].append(hexfile.reference(data, user, last))
        estimate_field(self.store, current, reference, columns)
        self.blocks_per_field = BLOCK_ROWS * columns

    def group(self, tiles, grouped):
        dispatches = []
        for number, tile in enumerate(tiles):
            start = int(grouped and number == 0)
            slot = self.tile_number % 2
            dispatch = dispatch_tile(self.picture, tile, self.store, slot, self.lane,
                                     self.tag, self.margin)
            self.tag = (self.tag + len(dispatch.requests)) % 32
            self.tile_number += 1
            dispatches.append(dispatch)

            beats = [load for load in dispatch.loads if load[0] == LOAD_BEAT]
            header = [load for load in dispatch.loads if load[0] == LOAD_HEADER][0]
            self.streams["tile"].append(hexfile.tile(header[3], user=1, group_start=start))
            for index, load in enumerate(beats):
                self.streams["tile"].append(hexfile.tile(load[3], last=int(index == len(beats) - 1)))
            for index, (x, y) in enumerate(tile.points):
                last = int(index == len(tile.points) - 1)
                self.streams["address"].append(
                    hexfile.address(x, y, last, group_start=int(start and index == 0)))
            for index, (value, fallback) in enumerate(zip(dispatch.pixels, dispatch.fallbacks)):
                last = int(index == len(dispatch.pixels) - 1)
                self.streams["pixel"].append(hexfile.pixel(value, last, fallback))
            self.counts.add(dispatch, len(beats) + 1, len(tile.points))
        return dispatches

    def expected_vectors(self, columns):
        for buffer in (0, 1):
            for row in range(BLOCK_ROWS):
                for column in range(columns):
                    index = BLOCK_COLUMNS * row + column
                    value = self.store.buffers[buffer][index]
                    if value is not None:
                        self.streams["vector"].append(hexfile.vector(buffer, index, value))

    def write(self):
        folder = os.path.join(CASES, self.name)
        for name, entries in self.streams.items():
            hexfile.write(folder, name, entries)


class LaneCase:
    """Load, request and result streams of one lane."""

    def __init__(self, name, picture, store, margin=2):
        self.name = name
        self.picture = picture
        self.store = store
        self.margin = margin
        self.lane = Lane()
        self.tag = 0
        self.counts = Counts()
        self.loads = []
        self.requests = []
        self.results = []

    def tile(self, tile, slot):
        dispatch = dispatch_tile(self.picture, tile, self.store, slot, self.lane, self.tag, self.margin)
        self.tag = (self.tag + len(dispatch.requests)) % 32
        self.loads += [hexfile.lane_load(*load) for load in dispatch.loads]
        self.requests += [hexfile.lane_request(*request) for request in dispatch.requests]
        self.results += [hexfile.lane_result(*result) for result in dispatch.results]
        self.counts.add(dispatch, len(dispatch.loads), len(tile.points))

    def release(self, slot):
        self.requests.append(hexfile.lane_request(RELEASE, 0, slot, 0, 0, 0, 0, 0))

    def write(self):
        folder = os.path.join(CASES, self.name)
        hexfile.write(folder, "lane_load", self.loads)
        hexfile.write(folder, "lane_request", self.requests)
        hexfile.write(folder, "lane_result", self.results)


# ------------------------------------------------------------------------------
# Content helpers
# ------------------------------------------------------------------------------

def local_warp(angle, zoom, parity, source, origin=(0, 0)):
    """Warp that takes output pixel origin to the source point."""
    return Warp(angle, zoom, parity, source_centre=source,
                output_centre=(origin[0], 2 * origin[1] + parity))


def buffer_tile(store, angle, zoom, parity, source, width, height):
    """Tile at the output origin that names buffer 1, with its base read from it."""
    warp = local_warp(angle, zoom, parity, source)
    return plan_tile(warp, 0, 0, width, height, vector_buffer=1, vectors=store.reader(1))


def lane_vectors(seed):
    """Buffer 1 of random small vectors, some beyond the margin."""
    choices = [(0, 0), (1, 0), (0, 1), (-1, -1), (2, -1), (-2, 2), (1, 2), (-2, -2), (3, 0), (0, -4)]
    rng = np.random.RandomState(seed)
    store = VectorStore()
    picks = rng.randint(0, len(choices), BLOCK_COLUMNS * BLOCK_ROWS)
    store.buffers[1] = [encode(*choices[pick]) for pick in picks]
    store.holds_field[1] = True
    return store


def texture(seed, lines, columns):
    """Smooth 8-bit decimated luma with enough detail for block matching."""
    rng = np.random.RandomState(seed)
    noise = rng.randint(0, 256, (lines + 2, columns + 2)).astype(np.int64)
    smooth = sum(noise[dy:dy + lines, dx:dx + columns] for dy in range(3) for dx in range(3)) // 9
    y, x = np.mgrid[0:lines, 0:columns]
    edges = np.where((x // 11 + y // 7) % 3 == 0, 60, 0)
    return np.clip(smooth + edges - 30, 0, 255).astype(np.int64)


def moved(reference, shifts, seed):
    """Current field: regions of the reference moved by their own shift."""
    lines, columns = reference.shape
    y, x = np.mgrid[0:lines, 0:columns]
    region = (x // 20 + y // 24 + seed) % len(shifts)
    dx = np.array([shift[0] for shift in shifts])[region]
    dy = np.array([shift[1] for shift in shifts])[region]
    return reference[np.clip(y - dy, 0, lines - 1), np.clip(x - dx, 0, columns - 1)]


class NoisePicture:
    """Every sample and key drawn at random over the full 10-bit range."""

    def __init__(self, seed):
        rng = np.random.RandomState(seed)
        self.words = rng.randint(0, 1 << 60, (2, FIELD_LINES, WORDS), dtype=np.uint64)

    def word(self, parity, line, word):
        line = min(max(line, 0), FIELD_LINES - 1)
        word = min(max(word, 0), WORDS - 1)
        return int(self.words[parity, line, word])


def vertical_sums(lane, slot, x, y):
    """Sums of a single pixel's Y, C and K before the final shift."""
    header = lane.headers[slot]
    vector = lane.vector_for(slot, x, y)
    a, b = field_positions(x, y, header.parity, vector)
    lines = [(0, a.k, a), (0, a.k + 1, a)]
    weights = [64 - a.f, a.f]
    if lane.inside_b(slot, b):
        lines += [(1, b.k, b), (1, b.k + 1, b)]
        weights += [64 - b.f, b.f]
    else:
        weights = [128 - 2 * a.f, 2 * a.f]
    sums = [4096, 4096, 4096]
    for weight, (field_index, line, at) in zip(weights, lines):
        values = lane.horizontal(slot, field_index, line, at, 0)
        for component in range(3):
            sums[component] += weight * values[component]
    return sums


def rounding_tile(picture, store, corner, parity, count, seed):
    """Singles whose Y, C or K sum lies within 16 of a rounding step.

    A fault in a low product bit then moves the result by one.
    """
    rng = np.random.RandomState(seed)
    span = 24 * 64
    points = [(int(corner[0] * 64 + rng.randint(span)), int(corner[1] * 64 + rng.randint(span)))
              for _ in range(12000)]
    base = base_vector(points, parity, store.reader(1))
    header = make_header(points, parity, 2, 1, 1, base)
    if not header_fits(header):
        raise ValueError("rounding tile does not fit its windows")
    lane = Lane()
    dispatch_tile(picture, Tile(header, points[:1]), store, 0, lane, 0)
    chosen = []
    found = [0, 0, 0]
    for x, y in points:
        sums = vertical_sums(lane, 0, x, y)
        near = [abs(((total + 16) % 8192) - 16) < 16 for total in sums]
        wanted = [index for index in range(3) if near[index] and found[index] < count]
        if wanted:
            chosen.append((x, y))
            for index in wanted:
                found[index] += 1
    return Tile(header, chosen)


def check(name, counts, black=True, fallback=True):
    print(counts.line(name))
    missing = counts.missing(black, fallback)
    if missing:
        print(f"{name}: no {', '.join(missing)}")
    return not missing


# ------------------------------------------------------------------------------
# Lane cases
# ------------------------------------------------------------------------------

def lane_latency(picture, name, angle, zoom, parity, source, width, height, second=None):
    """One tile in slot 0 and optionally a second tile, given as the same arguments, in slot 1."""
    case = LaneCase(name, picture, lane_vectors(11))
    case.tile(buffer_tile(case.store, angle, zoom, parity, source, width, height), 0)
    if second is not None:
        case.tile(buffer_tile(case.store, *second), 1)
    case.write()
    return check(name, case.counts)


def lane_mixed(picture):
    case = LaneCase("lane_mixed", picture, lane_vectors(18))
    tiles = [
        buffer_tile(case.store, 45, 1.5, 0, (600.3, 1062.6), 25, 14),
        buffer_tile(case.store, 10, 1.0, 1, (2.1, 3.2), 22, 12),
        buffer_tile(case.store, 120, 1.8, 0, (1213.1, 401.9), 30, 16),
    ]

    # Slot 0 is reloaded only after its release; the bench orders by that
    case.tile(tiles[0], 0)
    case.release(0)
    case.tile(tiles[1], 1)
    case.release(1)
    case.tile(tiles[2], 0)
    case.release(0)
    case.write()
    return check("lane_mixed", case.counts)


def lane_blacks(picture):
    """Black singles queued between two pairs, against a burst of slot 1 beats."""
    store = VectorStore()
    store.buffers[1] = [0] * (BLOCK_COLUMNS * BLOCK_ROWS)
    store.buffers[1][BLOCK_COLUMNS * 6 + 21] = encode(3, 0)
    store.holds_field[1] = True
    case = LaneCase("lane_blacks", picture, store)

    # Pair origins in 1/64 units
    # The first eight pairs span three field A lines, so they read for longer.
    origins = [(20497 + 128 * (number % 5), 12408 + 256 * (number % 6)) for number in range(8)]
    origins += [(20497 + 128 * step, 12328 + 256 * row)
                for step, row in ((3, 2), (8, 3), (0, 4), (10, 5), (2, 0), (3, 1))]
    pairs = []
    for number, (x, y) in enumerate(origins):
        partner = (x + 70, y + 10) if number < 8 else (x + 70, y + 6)
        pairs += [(x, y), partner]

    # Six blacks after the tenth pair
    # Pairs 9 and 17 lie in block (21, 6), whose vector is beyond the margin,
    # so they fall back.
    blacks = [(-2560, 12288)] * 6
    points = pairs[:20] + blacks + pairs[20:]
    header = make_header(points, 0, 2, 1, len(points))
    case.tile(Tile(header, points), 0)
    case.release(0)

    # Slot 1: zoom 0.5, all singles, 290 beats
    case.tile(buffer_tile(store, 0, 0.5, 1, (700.08, 400.62), 10, 10), 1)
    case.release(1)
    case.write()
    return check("lane_blacks", case.counts)


def lane_noise():
    """Random words, so every product bit can reach a rounding, in tall windows."""
    case = LaneCase("lane_noise", NoisePicture(7), lane_vectors(23))
    tiles = [
        buffer_tile(case.store, 25, 1.0, 0, (700.3, 300.6), 4, 30),
        buffer_tile(case.store, -30, 1.2, 1, (1500.1, 800.2), 4, 30),
        buffer_tile(case.store, 20, 1.22, 0, (1000.2, 200.3), 6, 30),
        buffer_tile(case.store, 90, 2.0, 1, (300.7, 500.1), 24, 20),
        buffer_tile(case.store, 8, 1.0, 0, (1912.5, 600.3), 20, 26),
        buffer_tile(case.store, -65, 1.6, 1, (80.4, 1000.6), 20, 16),
    ]
    tiles.append(rounding_tile(case.picture, case.store, (900, 400), 0, 40, 29))
    tiles.append(rounding_tile(case.picture, case.store, (1300, 240), 1, 40, 31))
    for number, tile in enumerate(tiles):
        slot = number % 2
        case.tile(tile, slot)
        case.release(slot)
    case.write()
    return check("lane_noise", case.counts)


# ------------------------------------------------------------------------------
# Zero-vector cases
# ------------------------------------------------------------------------------

WORKLOAD_POINTS = (
    (0, 2, (420.4, 300.2)),
    (20, 3, (1210.6, 180.7)),
    (30, 3, (300.2, 820.4)),
    (45, 2, (960.5, 540.3)),
    (60, 2, (1500.7, 900.1)),
    (75, 1, (1914.3, 500.6)),
)


def workload(picture):
    case = TopCase("workload", picture)
    case.set(MARGIN_OFFSET, 2)
    for number, (angle, count, source) in enumerate(WORKLOAD_POINTS):
        warp = local_warp(angle, throughput_zoom(angle), number % 2, source)
        width, height = best_shape(warp, (0, 0))
        tiles = [plan_tile(warp, index * width, 0, width, height, vectors=case.store.reader(0))
                 for index in range(count)]
        case.group(tiles, grouped=False)
    case.write()
    return check("workload", case.counts, fallback=False)


def spin30(picture):
    case = TopCase("spin30", picture)
    case.set(MARGIN_OFFSET, 2)
    warp = local_warp(30, 1.0, 0, (1100.3, 600.6))
    width, height = best_shape(warp, (0, 0))
    tiles = [plan_tile(warp, column * width, row * height, width, height, vectors=case.store.reader(0))
             for row in range(2) for column in range(5)]
    case.group(tiles, grouped=False)
    case.write()
    return check("spin30", case.counts, black=False, fallback=False)


def mixed_tiles(picture):
    case = TopCase("mixed_tiles", picture)
    warp = local_warp(10, 1.1, 1, (1000.4, 8.3))

    # Single-pixel tiles carry no margin, so their field B lines may fall back
    shapes = [(10, 7, 2), (1, 1, 0), (16, 14, 2), (2, 1, 0), (1, 1, 0), (8, 6, 2),
              (14, 12, 2), (1, 1, 0), (12, 4, 2), (2, 1, 0), (10, 7, 2), (1, 1, 0)]
    tiles = []
    u0 = -40
    for width, height, margin in shapes:
        tiles.append(plan_tile(warp, u0, -3, width, height, margin, vectors=case.store.reader(0)))
        u0 += width + 1
    case.group(tiles, grouped=False)
    case.write()
    return check("mixed_tiles", case.counts)


# ------------------------------------------------------------------------------
# Estimator cases
# ------------------------------------------------------------------------------

def motion():
    columns = 4
    case = TopCase("motion", None)
    case.set(COLUMNS_OFFSET, columns)
    canvas = texture(21, 300, 8 * columns)
    for field_number in range(1, 5):
        current = canvas[20 - 4 * field_number:290 - 4 * field_number]
        reference = canvas[24 - 4 * field_number:294 - 4 * field_number]
        case.field(current, reference, columns)
    case.expected_vectors(columns)
    case.write()
    vectors = len(case.streams["vector"])
    print(f"{'motion':16s} fields 4  blocks per field {case.blocks_per_field}  vectors {vectors}")
    return vectors == 2 * case.blocks_per_field


def straddle(picture):
    columns = 12
    case = TopCase("straddle", picture)
    case.set(COLUMNS_OFFSET, columns)
    reference = texture(31, 270, 8 * columns)
    current = moved(reference, [(1, 0), (0, -1), (-1, 1), (3, 0), (0, 0), (2, 2)], 0)
    case.field(current, reference, columns)
    vectors = case.store.reader(0)

    def plan(angle, zoom, parity, source, width, height):
        warp = local_warp(angle, zoom, parity, source)
        return plan_tile(warp, 0, 0, width, height, vector_buffer=0, vectors=vectors)

    # Pairs meet block edges at odd source x; zoom 0.5 gives singles only
    tiles = [
        plan(0, 1.0, 0, (1.3, 20.2), 22, 14),
        plan(0, 1.0, 1, (47.4, 25.6), 24, 14),
        plan(5, 1.0, 0, (97.1, 300.3), 22, 12),
        plan(0, 0.5, 1, (60.2, 500.7), 12, 6),
        plan(15, 0.5, 0, (-6.6, 700.1), 12, 6),
        plan(30, 0.5, 1, (120.7, 1060.4), 12, 6),

        # Blocks 3 and 4 set the base, and block 2 lies 4 samples from it
        plan(0, 1.0, 0, (45.3, 226.4), 20, 6),
    ]

    # Columns 14 and 15 straddle blocks 0 and 1, then blocks 4 and 5
    lone = [plan(0, 1.0, 0, (1.5, 150.2), 20, 6), plan(0, 1.0, 0, (65.5, 406.6), 20, 6)]

    # Rows 1.25 frame lines apart at 90 degrees and zoom 0.8
    steep = [plan(90, 0.8, 1, (150.3, 620.7), 40, 10)]

    dispatches = case.group(tiles + lone + steep, grouped=True)
    case.expected_vectors(columns)
    case.write()
    passed = check("straddle", case.counts)
    for number, tile in enumerate(lone):
        passed &= check_lone_chroma(picture, case.store, tile, dispatches[len(tiles) + number])
    passed &= check_unpaired(picture, case.store, steep[0], dispatches[-1])
    return passed


def vectors(picture):
    columns = 12
    case = TopCase("vectors", picture)
    case.set(COLUMNS_OFFSET, columns)

    # Half-sample motion leaves two candidates within a few codes of each
    # other, so any luma bit can decide the chosen vector
    rng = np.random.RandomState(51)
    reference = rng.randint(0, 256, (270, 8 * columns)).astype(np.int64)
    shifted = moved(reference, [(0, 0), (1, 0), (-1, 1), (2, -1), (0, 2), (1, 1)], 3)
    following = np.roll(shifted, -1, axis=1)
    current = (shifted + following) // 2
    case.field(current, reference, columns)

    # Tall tiles reach the third block row of their vector tables
    tiles = []
    for number in range(8):
        parity = number % 2
        top_line = 16 * (3 * number + 1) + 11
        source = (20.3 + 19 * (number % 7), 2 * top_line + parity + 0.4)
        warp = Warp(5 * (number % 3) - 5, 1.0, parity, source_centre=source, output_centre=(0, parity))
        tiles.append(plan_tile(warp, 0, 0, 10, 30, vector_buffer=0, vectors=case.store.reader(0)))
    case.group(tiles, grouped=True)
    case.expected_vectors(columns)
    case.write()
    return check("vectors", case.counts, black=False, fallback=False)


def mixed_vectors(picture):
    columns = 12
    case = TopCase("mixed_vectors", picture)
    case.set(COLUMNS_OFFSET, columns)
    reference = texture(71, 270, 8 * columns)
    current = moved(reference, [(1, 0), (-1, 1), (0, -1), (1, 1), (-1, 0), (0, 0)], 2)
    case.field(current, reference, columns)
    vectors = case.store.reader(0)

    def plan(angle, parity, source, width, height, margin=2):
        warp = local_warp(angle, 1.0, parity, source)
        return plan_tile(warp, 0, 0, width, height, margin, vector_buffer=0, vectors=vectors)

    # A one-pixel tile sends its few beats well before its vector fetch
    # ends, and the tile after it is fetched at once
    sources = [((30.4, 70.3), (20.6, 90.2)), ((150.2, 300.7), (100.3, 330.6)),
               ((60.7, 610.2), (40.2, 640.5)), ((170.5, 900.4), (120.7, 930.1))]
    tiles = []
    for number, (single, following) in enumerate(sources):
        parity = number % 2
        tiles.append(plan(0, parity, single, 1, 1, margin=0))
        tiles.append(plan(10 * parity - 5, parity, following, 24, 12))
    case.group(tiles, grouped=True)
    case.expected_vectors(columns)
    case.write()
    beats = [footprint_beats(tile.header) for tile in tiles]
    print(f"{'  short first':16s} footprint beats {beats}")
    return check("mixed_vectors", case.counts, black=False) and all(
        beats[number] <= 8 for number in range(0, len(tiles), 2))


def phase(picture):
    columns = 12
    case = TopCase("phase", picture)
    case.set(COLUMNS_OFFSET, columns)
    shifts = [(1, 0), (0, 1), (-2, -1), (3, 1), (0, -2), (-1, 2), (0, 0)]
    for field_number in range(1, 5):
        reference = texture(40 + field_number, 270, 8 * columns)
        current = moved(reference, shifts, field_number)
        case.field(current, reference, columns)

        # Group g names the buffer that field g was written to
        buffer = case.store.other()
        tiles = [
            plan_tile(local_warp(10 * field_number, 1.2, field_number % 2,
                                 (40.3 + 9 * field_number, 150.2 * field_number)),
                      0, 0, 24, 12, vector_buffer=buffer, vectors=case.store.reader(buffer)),
            plan_tile(local_warp(-20, 0.9, 1 - field_number % 2, (130.6, 90.5 + 200 * field_number)),
                      0, 0, 20, 10, vector_buffer=buffer, vectors=case.store.reader(buffer)),
        ]
        case.group(tiles, grouped=True)

    # Fifth group names the buffer under write
    buffer = case.store.write_buffer
    tiles = [plan_tile(local_warp(0, 1.0, 0, (-3.4, 402.2)), 0, 0, 24, 12, vector_buffer=buffer,
                       vectors=case.store.reader(buffer))]
    case.group(tiles, grouped=True)
    case.expected_vectors(columns)
    case.write()
    return check("phase", case.counts)


def pan():
    """Luma and source fields panning left by 8 samples per field, so vx = 8."""
    columns = 12
    step = 4
    picture = Picture(seed=3, shift=(2 * step, 0))
    case = TopCase("pan", picture)
    case.set(COLUMNS_OFFSET, columns)
    canvas = texture(61, 270, 8 * columns + 4 * step + 8)

    # The first tile covers the top left blocks, which settle last. The
    # right column's vectors keep a vertical error of up to 2 lines.
    sources = [[(85.3, 20.2)], [(70.6, 500.4)],
               [(11.2, 90.7), (60.5, 610.3), (-5.3, 820.6), (165.4, 300.6)]]
    fallbacks = []
    for field_number, group in enumerate(sources, start=1):
        start = step * (field_number + 1)
        current = canvas[:, start:start + 8 * columns]
        reference = canvas[:, start - 2 * step:start - 2 * step + 8 * columns]
        case.field(current, reference, columns)
        buffer = case.store.other()
        vectors = case.store.reader(buffer)
        tiles = [plan_tile(local_warp(0, 1.0, 0, source), 0, 0, 22, 14, vector_buffer=buffer, vectors=vectors)
                 for source in group]
        dispatches = case.group(tiles, grouped=True)
        fallbacks.append(report_group(f"pan field {field_number}", tiles, dispatches, case.store, buffer))

    # Unsettled blocks fall back, and once settled no pixel does
    passed = fallbacks[0] > 0 and fallbacks[-1] == 0

    # The buffer under write still holds field 2, so the base stays (8, 0)
    # and every zero vector is replaced
    buffer = case.store.write_buffer
    tiles = [plan_tile(local_warp(0, 1.0, 0, (40.7, 200.3)), 0, 0, 24, 14, vector_buffer=buffer,
                       vectors=case.store.reader(buffer))]
    dispatches = case.group(tiles, grouped=True)
    report_group("pan under write", tiles, dispatches, case.store, buffer)
    case.write()
    return check("pan", case.counts, black=True, fallback=True) and passed


# ------------------------------------------------------------------------------
# Directed checks
# ------------------------------------------------------------------------------

def loaded_vector(store, header, x, y, margin=2):
    """The vector of a pixel's block as the dispatcher loads it."""
    block = (x >> 10, (y - 64 * header.parity) >> 11)
    vector = store.vector(header.vector_buffer, *block) if store.usable(header.vector_buffer) else 0
    return apply_margin(vector, margin, (header.base_vx, header.base_vy))


def interface_pixel(picture, header, vector, x, y, red):
    """Y, C and K of one pixel computed from the source fields by the interface's formulas."""
    parity_a = header.parity
    parity_b = 1 - parity_a
    vx = signed(vector, 8)
    vy = signed(vector >> 8, 8)

    def horizontal(parity, line, x_q):
        xi, fx, m, fc = x_q >> 6, x_q & 63, x_q >> 7, (x_q >> 1) & 63
        first = picture.word(parity, line, xi >> 1)
        second = picture.word(parity, line, (xi + 1) >> 1)
        c0 = chroma_of(picture.word(parity, line, m), red)
        c1 = chroma_of(picture.word(parity, line, m + 1), red)
        y0, y1 = luma_of(first, xi), luma_of(second, xi + 1)
        k0, k1 = key_of(first, xi), key_of(second, xi + 1)
        return 64 * y0 + fx * (y1 - y0), 64 * c0 + fc * (c1 - c0), 64 * k0 + fx * (k1 - k0)

    y_a = y - 64 * parity_a
    k_a, f_a = y_a >> 7, (y_a >> 1) & 63
    x_b = x + 64 * vx
    y_b = y + 128 * vy - 64 * parity_b
    k_b, f_b = y_b >> 7, (y_b >> 1) & 63
    m_b = x_b >> 7
    inside = (header.b_word <= m_b and m_b + 1 < header.b_word + header.b_width
              and 2 * header.b_pair <= k_b and k_b + 1 < 2 * (header.b_pair + header.b_height))
    taps = [(parity_a, k_a, x), (parity_a, k_a + 1, x)]
    if inside:
        weights = [64 - f_a, f_a, 64 - f_b, f_b]
        taps += [(parity_b, k_b, x_b), (parity_b, k_b + 1, x_b)]
    else:
        weights = [128 - 2 * f_a, 2 * f_a]
    sums = [4096, 4096, 4096]
    for weight, tap in zip(weights, taps):
        for component, value in enumerate(horizontal(*tap)):
            sums[component] += weight * value
    luma, chroma, key = (min(max(total >> 13, 0), 1023) for total in sums)
    return (key << 20) | (chroma << 10) | luma


def check_lone_chroma(picture, store, tile, dispatch, columns=(14, 15)):
    """Both pixels travel alone and take C at their own position with their own vector."""
    header = tile.header
    requests = requests_of(tile.points, header.tile_width, header.parity)
    alone = {index for kind, _, index, count in requests if kind == SINGLE}
    rows = len(tile.points) // header.tile_width
    wrong = 0
    moved_chroma = 0
    vectors = set()
    for row in range(rows):
        for column in columns:
            index = row * header.tile_width + column
            x, y = tile.points[index]
            vector = loaded_vector(store, header, x, y)
            vectors.add(vector)
            expected = interface_pixel(picture, header, vector, x, y, column % 2)
            if index not in alone or dispatch.pixels[index] != expected:
                wrong += 1
        even = row * header.tile_width + columns[0]
        odd = even + 1
        as_pair = interface_pixel(picture, header, loaded_vector(store, header, *tile.points[even]),
                                  *tile.points[even], 1)
        moved_chroma += ((as_pair >> 10) & 1023) != ((dispatch.pixels[odd] >> 10) & 1023)
    x14 = tile.points[columns[0]][0] / 64
    print(f"{'  lone chroma':16s} x {x14:.1f} and {x14 + 1:.1f}, vectors {sorted(f'{v:04x}' for v in vectors)}, "
          f"{rows} rows, {wrong} differ from the interface, Cr at the even position would differ in {moved_chroma}")
    return wrong == 0


def check_unpaired(picture, store, tile, dispatch):
    """No pair at a vertical step of 1.25 frame lines, and pairing would move Cr."""
    header = tile.header
    requests = requests_of(tile.points, header.tile_width, header.parity)
    pairs = sum(1 for kind, _, _, count in requests if count == 2)
    steps = {tile.points[i + 1][1] - tile.points[i][1] for i in range(len(tile.points) - 1)
             if (i + 1) % header.tile_width}
    moved_chroma = 0
    odd_pixels = 0
    for index in range(1, len(tile.points), 2):
        if index % header.tile_width == 0:
            continue
        even = tile.points[index - 1]
        vector = loaded_vector(store, header, *even)
        as_pair = interface_pixel(picture, header, vector, *even, 1)
        odd_pixels += 1
        moved_chroma += ((as_pair >> 10) & 1023) != ((dispatch.pixels[index] >> 10) & 1023)
    print(f"{'  steep':16s} y steps {sorted(steps)}, {pairs} pairs, Cr at the even position would differ "
          f"in {moved_chroma} of {odd_pixels} odd pixels")
    return pairs == 0


def report_group(name, tiles, dispatches, store, buffer):
    """Prints the bases and vectors of a group and returns its fallback count."""
    bases = sorted({(tile.header.base_vx, tile.header.base_vy) for tile in tiles})
    fallbacks = sum(sum(dispatch.fallbacks) for dispatch in dispatches)
    pixels = sum(len(dispatch.pixels) for dispatch in dispatches)
    blocks = set()
    for tile in tiles:
        for x, y in tile.points:
            if inside_picture(x, y):
                blocks.add((x >> 10, (y - 64 * tile.header.parity) >> 11))
    moves = [(signed(store.vector(buffer, *block), 8), signed(store.vector(buffer, *block) >> 8, 8))
             for block in blocks]
    exact = sum(1 for move in moves if move == (8, 0))
    print(f"{'  ' + name:16s} bases {bases}, blocks at (8, 0) {exact} of {len(blocks)}, "
          f"fallback {fallbacks} of {pixels}")
    return fallbacks


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    picture = Picture(seed=1)
    results = [
        lane_latency(picture, "lane_latency_90", 90, 2.0, 0, (20.3, 24.6), 33, 24,
                     second=(90, 0.8, 1, (640.3, 300.7), 40, 10)),
        lane_latency(picture, "lane_latency_20", 20, 1.22, 1, (1905.2, 800.7), 23, 13),
        lane_mixed(picture),
        lane_blacks(NoisePicture(41)),
        lane_noise(),
        workload(picture),
        spin30(picture),
        mixed_tiles(picture),
        straddle(picture),
        motion(),
        phase(picture),
        vectors(picture),
        mixed_vectors(picture),
        pan(),
    ]
    if not all(results):
        print("make_cases: a case lacks a required kind of request or fails its directed check")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
