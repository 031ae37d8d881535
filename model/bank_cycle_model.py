# ------------------------------------------------------------------------------
# bank_cycle_model.py    Cycle model of lanes, dispatcher and collector
# ------------------------------------------------------------------------------

import argparse
from collections import deque
from dataclasses import dataclass

from lane import BLACK, PAIR, RELEASE, SINGLE, inside_picture
from producer import Warp, best_shape, footprint_beats, gather_cycles, plan_tile, requests_of

LANES = 4
TAGS = 32
COUPLETS = 24
ORDER_DEPTH = 8
REQUEST_DEPTH = 2

# Register stages of each strip link, each way. Two give the plan's credit
# loop of 8 cycles, one gives the RTL's loop of 6.
LINK_STAGES = 2

# Collector fetch to pixel handshake with pix_ready high
PIXEL_DELAY = 3


# ------------------------------------------------------------------------------
# Workload from the planner
# ------------------------------------------------------------------------------

@dataclass(eq=False)
class Request:
    tile: int
    slot: int
    kind: int
    pixels: int
    field_a: int = 0
    field_b: int = 0
    last: bool = False
    tag: int = 0


@dataclass(eq=False)
class Address:
    request: Request
    inside: bool
    holds: bool
    pairs: bool
    last: bool


@dataclass
class TileWork:
    number: int
    slot: int
    beats: int
    pixels: int
    addresses: list
    requests: list


def point_tiles(angle, zoom, columns=4, rows=3, margin=2):
    """Tiles of the best shape in a block of rows x columns at one point."""
    warp = Warp(angle, zoom, 0, output_centre=(0.0, 0.0), source_centre=(960.3, 540.6))
    width, height = best_shape(warp, (0, 0), margin)
    tiles = []
    for row in range(rows):
        for column in range(columns):
            tiles.append(plan_tile(warp, column * width, row * height, width, height, margin))
    return (width, height), tiles


def field_cycles(kind, points, parity):
    """Gather cycles of field A and field B, two or four each."""
    if kind == BLACK:
        return 0, 0
    counts = []
    for offset in (64 * parity, 64 * (1 - parity)):
        lines = set()
        for _, y in points:
            line = (y - offset) >> 7
            lines.update((line, line + 1))
        even = sum(1 for line in lines if line % 2 == 0)
        counts.append(2 * max(even, len(lines) - even))
    return counts[0], counts[1]


def tile_work(tile, number):
    header = tile.header
    width = header.tile_width
    slot = number % 2
    requests = []
    addresses = []
    for kind, _, index, count in requests_of(tile.points, width, header.parity):
        points = tile.points[index:index + count]
        field_a, field_b = field_cycles(kind, points, header.parity)
        assert field_a + field_b == gather_cycles(kind, points, header.parity)
        assert field_a + field_b <= 6
        request = Request(number, slot, kind, count, field_a, field_b)
        requests.append(request)
        for offset in range(count):
            position = index + offset
            column = position % width
            inside = inside_picture(*tile.points[position])
            last = position == len(tile.points) - 1
            holds = inside and column % 2 == 0 and column != width - 1 and not last
            addresses.append(Address(request, inside, holds, kind == PAIR and offset == 0, last))
    requests[-1].last = True
    return TileWork(number, slot, footprint_beats(header), len(tile.points), addresses, requests)


def geometry(tiles):
    """Load beats per pixel and gather cycles per pair over the tiles."""
    beats = sum(footprint_beats(tile.header) for tile in tiles)
    pixels = sum(len(tile.points) for tile in tiles)
    pair_cycles = []
    pixel_cycles = 0
    for tile in tiles:
        header = tile.header
        for kind, _, index, count in requests_of(tile.points, header.tile_width, header.parity):
            cycles = gather_cycles(kind, tile.points[index:index + count], header.parity)
            pixel_cycles += cycles
            if kind == PAIR:
                pair_cycles.append(cycles)
    pairs = len(pair_cycles)
    return {
        "b": beats / pixels,
        "G": sum(pair_cycles) / max(pairs, 1),
        "paired": 2 * pairs / pixels,
        "gather_per_pixel": pixel_cycles / pixels,
    }


# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

@dataclass(eq=False)
class LoadEntry:
    beat: bool
    slot: int
    last: bool


@dataclass(eq=False)
class OrderEntry:
    request: Request
    context: int


class Lane:
    """One lane, register by register as the RTL builds it."""

    def __init__(self, multipliers, queue_depth, turns):
        # Product rounds and the fields whose couplets each round takes
        rounds = -(-COUPLETS // multipliers)
        self.product_slots = 2 * rounds
        self.spacing = max(self.product_slots, 6)
        self.needs_a = [r * multipliers < 12 for r in range(rounds)]
        self.needs_b = [r * multipliers + multipliers > 12 for r in range(rounds)]
        self.queue_depth = queue_depth
        self.turns = turns

        # Load port and queue
        self.load_port = None
        self.queue = deque()
        self.load_turn = True

        # Request port and queue
        self.request_ready = False
        self.hold = 0
        self.request_register = None
        self.requests = deque()

        # Gather sequencer and contexts
        self.gather = None
        self.gather_step = 0
        self.gather_context = 0
        self.next_context = 0
        self.busy = [False, False]
        self.ready_a = [False, False]
        self.ready_b = [False, False]
        self.read_tags = [None, None, None]

        # Product engine
        self.order = deque()
        self.engine_slot = 0
        self.finish_issue = None
        self.finish_sum = None

        # Registered outputs
        self.load_credit = False
        self.result = None
        self.write_last = None
        self.loaded = None
        self.released = None

        self.conflicts = 0

    def step(self, load_in, request_in):
        """One clock cycle. Inputs are the link registers' outputs."""

        # Load queue head
        queue = self.queue
        head = queue[0] if queue else None
        table_pop = head is not None and not head.beat
        load_request = head is not None and head.beat
        load_urgent = len(queue) >= self.queue_depth // 2

        # Gather issue
        gather = self.gather
        step = self.gather_step
        wants = gather is not None and step < gather.field_a + gather.field_b
        request_head = self.requests[0] if self.requests else None
        order_space = len(self.order) != ORDER_DEPTH
        head_gather = False
        head_pass = False
        if not wants and request_head is not None:
            kind = request_head.kind
            if kind == PAIR or kind == SINGLE:
                head_gather = not self.busy[self.next_context] and order_space
            elif kind == RELEASE:
                head_pass = True
            else:
                head_pass = order_space
        gather_request = wants or head_gather

        # Bank grant
        if self.turns:
            load_grant = load_request and (not gather_request or (load_urgent and self.load_turn))
        else:
            load_grant = load_request and (not gather_request or load_urgent)
        gather_grant = gather_request and not load_grant
        if gather_request and load_grant:
            self.conflicts += 1
        start = head_gather and gather_grant
        head_pop = head_pass or start

        # Read tag of this cycle's gather
        issue_tag = None
        if gather_grant:
            if wants:
                if step < gather.field_a:
                    issue_tag = (self.gather_context, 0, step == gather.field_a - 1)
                else:
                    issue_tag = (self.gather_context, 1, step == gather.field_a + gather.field_b - 1)
            else:
                issue_tag = (self.next_context, 0, False)
        tag_data = self.read_tags[2]
        done_context = -1
        done_field = -1
        if tag_data is not None and tag_data[2]:
            done_context, done_field = tag_data[0], tag_data[1]

        # Product engine: even slots wait for their field's reads
        engine_go = False
        engine_finish = False
        order_pop = False
        order_head = self.order[0] if self.order else None
        if order_head is not None:
            if order_head.request.kind == BLACK:
                engine_go = True
                order_pop = True
            else:
                context = order_head.context
                slot = self.engine_slot
                if slot & 1:
                    engine_go = True
                else:
                    index = slot >> 1
                    has_a = self.ready_a[context] or (done_context == context and done_field == 0)
                    has_b = self.ready_b[context] or (done_context == context and done_field == 1)
                    engine_go = (not self.needs_a[index] or has_a) and (not self.needs_b[index] or has_b)
                if engine_go and slot == self.product_slots - 1:
                    engine_finish = True
                    order_pop = True

        # Request port: a pair or single holds it for the spacing
        accept = request_in is not None and self.request_ready
        if accept:
            hold_next = self.spacing - 1 if request_in.kind in (PAIR, SINGLE) else 0
        else:
            hold_next = max(self.hold - 1, 0)
        count_next = len(self.requests) + (self.request_register is not None) - head_pop

        # Registered outputs
        self.load_credit = table_pop or load_grant
        self.result = self.finish_sum.request if self.finish_sum is not None else None
        self.loaded = self.write_last
        self.write_last = head.slot if load_grant and head.last else None
        self.released = request_head.slot if head_pass and request_head.kind == RELEASE else None

        # Result pipeline
        self.finish_sum = self.finish_issue
        self.finish_issue = order_head if order_pop else None

        # Load queue
        if table_pop or load_grant:
            queue.popleft()
        if self.load_port is not None:
            queue.append(self.load_port)
            assert len(queue) <= self.queue_depth, "load queue overflow"
        self.load_port = load_in
        self.load_turn = not load_grant

        # Request queue
        if head_pop:
            self.requests.popleft()
            if request_head.kind != RELEASE:
                self.order.append(OrderEntry(request_head, self.next_context))
        if self.request_register is not None:
            self.requests.append(self.request_register)
        self.request_register = request_in if accept else None
        self.hold = hold_next
        self.request_ready = hold_next == 0 and count_next + accept < REQUEST_DEPTH

        # Contexts
        for context in (0, 1):
            if start and self.next_context == context:
                self.busy[context] = True
                self.ready_a[context] = False
                self.ready_b[context] = False
            else:
                if engine_finish and order_head.context == context:
                    self.busy[context] = False
                if done_context == context and done_field == 0:
                    self.ready_a[context] = True
                if done_context == context and done_field == 1:
                    self.ready_b[context] = True

        # Gather sequencer
        if start:
            self.gather = request_head
            self.gather_step = 1
            self.gather_context = self.next_context
            self.next_context ^= 1
        elif wants and gather_grant:
            self.gather_step = step + 1
        self.read_tags = [issue_tag, self.read_tags[0], self.read_tags[1]]

        # Engine
        if order_pop:
            self.order.popleft()
        if engine_finish:
            self.engine_slot = 0
        elif engine_go and order_head.request.kind != BLACK:
            self.engine_slot += 1

        return accept


# ------------------------------------------------------------------------------
# Top: streams, dispatcher, links and collector
# ------------------------------------------------------------------------------

class Skid:
    """Registered stream slice with skid entry (sampler_top_skid)."""

    def __init__(self):
        self.out = None
        self.skid = None
        self.in_ready = False

    def step(self, item, out_ready):
        """Offer item (or None) and return whether it was taken."""
        take = item is not None and self.in_ready
        passing = self.out is None or out_ready
        if passing:
            skid_next = None
        else:
            skid_next = self.skid if self.skid is not None else (item if take else None)
        if passing:
            self.out = self.skid if self.skid is not None else (item if take else None)
        self.skid = skid_next
        self.in_ready = skid_next is None
        return take


class Dispatcher:
    """Tile side of the dispatcher (sampler_dispatcher_load)."""

    def __init__(self, works, queue_depth):
        self.works = works
        self.state = "header"
        self.slot = 0
        self.tile = 0
        self.beat = 0
        self.vectors = 0
        self.released = [0b1111, 0b1111]
        self.credit = [queue_depth] * LANES

    def step(self, item, credits, releases):
        """Return (entry sent or None, tile stream item taken)."""
        send = None
        taken = False
        ready = all(self.credit)
        if self.state == "header":
            if item is not None:
                taken = True
                self.state = "release"
        elif self.state == "release":
            if ready and self.released[self.slot] == 0b1111:
                send = LoadEntry(False, self.slot, False)
                self.released[self.slot] = 0
                self.vectors = 0
                self.beat = 0
                self.state = "body"
        elif ready and self.vectors < 2:
            send = LoadEntry(False, self.slot, False)
            self.vectors += 1
        elif ready and item is not None:
            taken = True
            work = self.works[self.tile]
            last = self.beat == work.beats - 1
            send = LoadEntry(True, self.slot, last)
            self.beat += 1
            if last:
                self.slot ^= 1
                self.tile += 1
                self.state = "header"

        for lane in range(LANES):
            if releases[lane] is not None:
                self.released[releases[lane]] |= 1 << lane
            self.credit[lane] += credits[lane] - (send is not None)
        return send, taken


class Pairing:
    """Address side of the dispatcher (sampler_dispatcher_pairing)."""

    def __init__(self):
        self.loaded = [0, 0]
        self.slot = 0
        self.classified = None
        self.even = None

    def evaluate(self, out_ready):
        """Request emitted, classified register taken, address ready."""
        classified = self.classified
        emit = None
        if self.even is not None:
            if classified is not None and out_ready:
                emit = classified.request if self.even.pairs else self.even.request
            taken = classified is not None and self.even.pairs and out_ready
        else:
            hold = classified is not None and classified.holds
            if classified is not None and out_ready and not hold:
                emit = classified.request
            taken = classified is not None and (hold or out_ready)
        address_ready = self.loaded[self.slot] == 0b1111 and (classified is None or taken)
        return emit, taken, address_ready

    def commit(self, emit, taken, address, loads):
        for lane in range(LANES):
            if loads[lane] is not None:
                self.loaded[loads[lane]] |= 1 << lane
        if self.even is not None:
            if emit is not None:
                self.even = None
        elif self.classified is not None and self.classified.holds:
            self.even = self.classified
        if address is not None:
            self.classified = address
            if address.last:
                self.loaded[self.slot] = 0
                self.slot ^= 1
        elif taken:
            self.classified = None


def simulate(tiles, queue_depth=12, turns=True, multipliers=6, link_stages=LINK_STAGES):
    """Cycle of each tile's last pixel, the first address and the bank conflicts."""
    works = [tile_work(tile, number) for number, tile in enumerate(tiles)]
    addresses = [address for work in works for address in work.addresses]
    requests = [request for work in works for request in work.requests]
    lanes = [Lane(multipliers, queue_depth, turns) for _ in range(LANES)]
    dispatcher = Dispatcher(works, queue_depth)
    pairing = Pairing()
    tile_port = Skid()
    address_port = Skid()
    request_skid = Skid()
    tile_items = [(work.number, beat) for work in works for beat in range(work.beats + 1)]
    next_item = 0
    next_address = 0
    first_address = None

    # Links: broadcast loads, one request register per lane, returns
    load_link = deque([None] * link_stages)
    request_links = [None] * LANES
    return_links = [deque([(False, None, None, None)] * link_stages) for _ in range(LANES)]

    # Issue and collector
    pointer = 0
    tag = 0
    outstanding = 0
    release_pending = None
    reserved = [None] * TAGS
    filled = [False] * TAGS
    fetch_tag = 0
    fetch_second = False
    free_valid = False
    fetched = 0
    last_pixel = [0] * len(works)

    cycle = 0
    while fetched < len(requests):
        cycle += 1
        if cycle > 200 * len(addresses) + 10000:
            raise RuntimeError("no progress")

        # Lane returns as the dispatcher and collector see them
        returns = [link[-1] for link in return_links]
        credits = [int(entry[0]) for entry in returns]
        results = [entry[1] for entry in returns]
        loads = [entry[2] for entry in returns]
        releases = [entry[3] for entry in returns]

        # Issue: round robin over free lane registers
        free = [request_links[lane] is None or lanes[lane].request_ready for lane in range(LANES)]
        chosen = None
        for offset in range(LANES):
            if free[(pointer + offset) % LANES]:
                chosen = (pointer + offset) % LANES
                break
        issue_ready = release_pending is None and outstanding < TAGS and chosen is not None
        request = request_skid.out
        issue = request is not None and issue_ready
        release_all = release_pending is not None and all(free)

        # Address side
        emit, taken, address_ready = pairing.evaluate(request_skid.in_ready)
        request_skid.step(emit, issue_ready)
        offer = addresses[next_address] if next_address < len(addresses) else None
        address = address_port.out if address_ready else None
        if address_port.step(offer, address_ready):
            next_address += 1
            if first_address is None:
                first_address = cycle
        pairing.commit(emit, taken, address, loads)

        # Tile side
        send, item_taken = dispatcher.step(tile_port.out, credits, releases)
        offer = tile_items[next_item] if next_item < len(tile_items) else None
        if tile_port.step(offer, item_taken):
            next_item += 1

        # Lanes, whose registered outputs the return links take at the edge
        outputs = [(lane.load_credit, lane.result, lane.loaded, lane.released) for lane in lanes]
        load_in = load_link[-1]
        for lane_index, lane in enumerate(lanes):
            if lane.step(load_in, request_links[lane_index]):
                request_links[lane_index] = None
        load_link.rotate(1)
        load_link[0] = send

        # Link registers take new requests
        if release_all:
            for lane_index in range(LANES):
                request_links[lane_index] = Request(0, release_pending, RELEASE, 0)
            release_pending = None
        elif issue:
            request_links[chosen] = request
            request.tag = tag
            reserved[tag] = request
            tag = (tag + 1) % TAGS
            pointer = (chosen + 1) % LANES
            if request.last:
                release_pending = request.slot
        outstanding += issue - free_valid

        # Collector: one pixel per cycle in tag order
        free_valid = False
        if filled[fetch_tag]:
            request = reserved[fetch_tag]
            if request.pixels == 1 or fetch_second:
                filled[fetch_tag] = False
                fetch_tag = (fetch_tag + 1) % TAGS
                fetch_second = False
                free_valid = True
                fetched += 1
                if request.last:
                    last_pixel[request.tile] = cycle + PIXEL_DELAY
            else:
                fetch_second = True
        for result in results:
            if result is not None:
                filled[result.tag] = True

        for lane_index, link in enumerate(return_links):
            link.rotate(1)
            link[0] = outputs[lane_index]

    conflicts = sum(lane.conflicts for lane in lanes)
    return last_pixel, first_address, conflicts


def rate(tiles, queue_depth=12, turns=True, multipliers=6, skip=2):
    """Steady pixels per cycle, from the end of tile skip-1 to the last pixel."""
    last_pixel, _, _ = simulate(tiles, queue_depth, turns, multipliers)
    pixels = sum(len(tile.points) for tile in tiles[skip:])
    return pixels / (last_pixel[-1] - last_pixel[skip - 1])


def workload_rate(tiles, queue_depth=12, turns=True, multipliers=6):
    """First address to last pixel, as the top testbench counts it."""
    last_pixel, first_address, _ = simulate(tiles, queue_depth, turns, multipliers)
    pixels = sum(len(tile.points) for tile in tiles)
    return pixels / (last_pixel[-1] - first_address + 1)


def workload_tiles():
    from make_cases import WORKLOAD_POINTS, local_warp, throughput_zoom

    tiles = []
    for number, (angle, count, source) in enumerate(WORKLOAD_POINTS):
        warp = local_warp(angle, throughput_zoom(angle), number % 2, source)
        width, height = best_shape(warp, (0, 0))
        tiles += [plan_tile(warp, index * width, 0, width, height) for index in range(count)]
    return tiles


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

CONFIGURATIONS = (
    ("6 priority", 12, False, 6),
    ("6 turns", 12, True, 6),
    ("8 priority", 12, False, 8),
    ("8 turns", 12, True, 8),
    ("6 turns queue 4", 4, True, 6),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", type=float, default=5.0, help="degrees between points")
    arguments = parser.parse_args()

    points = []
    angle = 0.0
    while angle <= 90.0 + 1e-9:
        points.append((angle, 1.0 + angle / 90.0))
        angle += arguments.step

    print(f"{'angle':>6} {'zoom':>5} {'tile':>7} {'b':>5} {'G':>5} {'paired':>6} {'demand':>6}"
          + "".join(f" {name:>15}" for name, _, _, _ in CONFIGURATIONS))
    sequence = {name: [] for name, _, _, _ in CONFIGURATIONS}
    for angle, zoom in points + [(30.0, 1.0)]:
        shape, tiles = point_tiles(angle, zoom)
        figures = geometry(tiles)
        demand = 0.7 * (figures["b"] + figures["gather_per_pixel"] / 4)
        spin = angle > 0 and zoom == 1.0
        line = (f"{angle:6.1f} {zoom:5.2f} {shape[0]:>3}x{shape[1]:<3} {figures['b']:5.2f} "
                f"{figures['G']:5.2f} {figures['paired']:6.2f} {demand:6.2f}")
        for name, depth, turns, multipliers in CONFIGURATIONS:
            value = rate(tiles, depth, turns, multipliers)
            line += f" {value:15.3f}"
            if not spin:
                sequence[name].append(value)
        print(line + ("  spin" if spin else ""), flush=True)

    # Every point renders the same number of pixels, so the rates combine harmonically
    for name, values in sequence.items():
        mean = len(values) / sum(1.0 / value for value in values)
        print(f"sequence {name:16s} {mean:.3f} pixels per cycle")

    tiles = workload_tiles()
    for name, depth, turns, multipliers in CONFIGURATIONS:
        print(f"workload case {name:16s} {workload_rate(tiles, depth, turns, multipliers):.3f} pixels per cycle")


if __name__ == "__main__":
    main()
