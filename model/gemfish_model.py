#!/usr/bin/env python3
# =============================================================================
# gemfish_model.py : bit-exact reference model of Gemfish-ROI
# =============================================================================

import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# -----------------------------------------------------------------------------
# Sizes and formats
# -----------------------------------------------------------------------------
SECTORS = 16
LAYER_HITS = 128
EVENT_PIXELS = 512
WINDOWS = 16
NEIGHBOURS = 4
CODE_MAX = 4095

PAIR_23 = 0
PAIR_34 = 1
PAIR_45 = 2
REGION_BASE = {PAIR_23: 0, PAIR_34: 86, PAIR_45: 171}
REGION_SIZE = {PAIR_23: 86, PAIR_34: 85, PAIR_45: 85}

LAYER_FRAME = 6
LAYER_EMPTY = 7
PIXEL_EMPTY = 0xFFFFFFFF

RESULT_HEADER = 0xC
RESULT_WINDOW = 0xD
RESULT_TRAILER = 0xE

REGISTER_ID = 0x524F4901
REGISTER_ADDRESS = {
    "window_23": 0x08,
    "window_34": 0x09,
    "window_45": 0x0A,
    "cut_234":   0x0C,
    "cut_345":   0x0D,
    "tolerance": 0x0E,
}


def read_lanes(root=ROOT):
    path = os.path.join(root, "rtl", "gemfish_roi.sv")
    with open(path) as source:
        text = source.read()
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", text)
    if not match:
        raise RuntimeError("no LANES default in " + path)
    return int(match.group(1))


# -----------------------------------------------------------------------------
# Configuration set
# -----------------------------------------------------------------------------
class Config:
    FIELDS = ("window_23", "window_34", "window_45", "cut_234", "cut_345", "tolerance")
    DEFAULT = {
        "window_23": (32, 64),
        "window_34": (32, 64),
        "window_45": (32, 64),
        "cut_234":   (8, 12),
        "cut_345":   (8, 12),
        "tolerance": (16, 32),
    }

    def __init__(self, **fields):
        for name in self.FIELDS:
            phi, z = fields.get(name, self.DEFAULT[name])
            setattr(self, name, (phi & 0xFFF, z & 0xFFF))

    def register(self, name):
        phi, z = getattr(self, name)
        return (z << 16) | phi

    def registers(self):
        return [(REGISTER_ADDRESS[name], self.register(name)) for name in self.FIELDS]

    @classmethod
    def from_registers(cls, values):
        fields = {}
        for name in cls.FIELDS:
            value = values.get(REGISTER_ADDRESS[name], cls().register(name))
            fields[name] = (value & 0xFFF, (value >> 16) & 0xFFF)
        return cls(**fields)

    def window(self, pair):
        return (self.window_23, self.window_34, self.window_45)[pair]

    def __eq__(self, other):
        return all(getattr(self, name) == getattr(other, name) for name in self.FIELDS)

    def __repr__(self):
        return "Config(" + ", ".join("%s=%s" % (name, getattr(self, name)) for name in self.FIELDS) + ")"


# -----------------------------------------------------------------------------
# Hit and word helpers
# -----------------------------------------------------------------------------
def hit_layer(hit):
    return (hit >> 29) & 0x7


def hit_phi(hit):
    return (hit >> 17) & 0xFFF


def hit_z(hit):
    return (hit >> 5) & 0xFFF


def make_hit(layer, phi, z, size=0):
    return ((layer & 7) << 29) | ((phi & 0xFFF) << 17) | ((z & 0xFFF) << 5) | (size & 0x1F)


def make_word(lower, upper):
    return ((upper & 0xFFFFFFFF) << 32) | (lower & 0xFFFFFFFF)


def header_word(number):
    return (LAYER_FRAME << 61) | (number & 0xFFFF)


def trailer_word():
    return (LAYER_FRAME << 61) | (1 << 60)


def is_framing(word):
    return (word >> 61) & 0x7 == LAYER_FRAME


def is_trailer(word):
    return (word >> 60) & 1 == 1


def clamp(value):
    return max(0, min(CODE_MAX, value))


def sector(phi):
    return (phi >> 8) & 0xF


# -----------------------------------------------------------------------------
# Event framing
# -----------------------------------------------------------------------------
class EventInput:
    def __init__(self, number):
        self.number = number
        self.hits = []
        self.framing_error = False
        self.words = 0
        self.last_outer_word = None


def frame_stream(words):
    """Split a hit stream into events, returning (events, framing errors)."""
    events = []
    errors = 0
    current = None
    for position, word in enumerate(words):
        if is_framing(word):
            if not is_trailer(word):
                if current is None:
                    current = EventInput(word & 0xFFFF)
                    current.words = 1
                else:
                    current.framing_error = True
                    current.words += 1
                    errors += 1
            else:
                if current is None:
                    errors += 1
                else:
                    current.words += 1
                    events.append(current)
                    current = None
            continue

        if current is None:
            errors += 1
            continue

        current.words += 1
        for half in (word & 0xFFFFFFFF, word >> 32):
            layer = hit_layer(half)
            if layer == LAYER_EMPTY or layer == LAYER_FRAME:
                continue
            current.hits.append(half)
            if 2 <= layer <= 5:
                current.last_outer_word = position
    return events, errors


# -----------------------------------------------------------------------------
# Processing of one event
# -----------------------------------------------------------------------------
class Segment:
    __slots__ = ("pair", "inner_index", "outer_index", "inner", "outer", "address")

    def __init__(self, pair, inner_index, outer_index, inner, outer):
        self.pair = pair
        self.inner_index = inner_index
        self.outer_index = outer_index
        self.inner = inner
        self.outer = outer
        self.address = None

    def word(self):
        return ((self.pair << 62) | (self.inner_index << 55) | (self.outer_index << 48)
                | (self.inner[0] << 36) | (self.inner[1] << 24)
                | (self.outer[0] << 12) | self.outer[1])

    def slope(self):
        return (self.outer[0] - self.inner[0], self.outer[1] - self.inner[1])


class Block:
    def __init__(self, first, last, lane3, lane5):
        self.first = first
        self.last = last
        self.lane3 = lane3
        self.lane5 = lane5
        self.stream_first = max(first - 1, 0)
        self.stream_last = min(last + 1, SECTORS - 1)
        self.found = 0


class EventResult:
    """Result words of one event and the intermediate data behind them."""

    def __init__(self, number):
        self.number = number
        self.config_set = 0
        self.words = []
        self.flags = dict(framing_error=False, truncated=False, window_overflow=False,
                          neighbour_overflow=False, segment_overflow=False,
                          pixel_overflow=False, hit_overflow=False)
        self.outer = {}
        self.lists = {}
        self.pixels = []
        self.blocks = []
        self.segments = {}
        self.store = {}
        self.neighbours = {}
        self.states = {}
        self.sweeps = 0
        self.chains = []
        self.chain_windows = []
        self.windows = []
        self.matches = []

    def header(self):
        return (RESULT_HEADER << 60) | (self.config_set << 48) | (self.number & 0xFFFF)

    def trailer(self):
        flags = self.flags
        word = RESULT_TRAILER << 60
        word |= int(flags["framing_error"]) << 58
        word |= int(flags["truncated"]) << 57
        word |= int(flags["window_overflow"]) << 56
        word |= int(flags["neighbour_overflow"]) << 55
        word |= int(flags["segment_overflow"]) << 54
        word |= int(flags["pixel_overflow"]) << 53
        word |= int(flags["hit_overflow"]) << 52
        word |= (self.sweeps & 0x3) << 50
        word |= (len(self.matches) & 0x3FF) << 40
        word |= (len(self.windows) & 0x1F) << 35
        word |= (len(self.store) & 0x1FF) << 26
        word |= (len(self.pixels) & 0x3FF) << 16
        word |= self.number & 0xFFFF
        return word


def window_word(number, window):
    phi_low, phi_high, z_low, z_high = window
    return ((RESULT_WINDOW << 60) | ((number & 0xF) << 56)
            | (phi_low << 36) | (phi_high << 24) | (z_low << 12) | z_high)


def load_event(event, result):
    outer = {layer: [] for layer in range(2, 6)}
    pixels = []
    for hit in event.hits:
        layer = hit_layer(hit)
        if layer >= 2:
            if len(outer[layer]) < LAYER_HITS:
                outer[layer].append((hit_phi(hit), hit_z(hit)))
            else:
                result.flags["hit_overflow"] = True
        else:
            if len(pixels) < EVENT_PIXELS:
                pixels.append(hit)
            else:
                result.flags["pixel_overflow"] = True

    # Sector lists, newest first
    lists = {}
    for layer, hits in outer.items():
        table = [[] for _ in range(SECTORS)]
        for index, (phi, _) in enumerate(hits):
            table[sector(phi)].insert(0, index)
        lists[layer] = table

    result.outer = outer
    result.lists = lists
    result.pixels = pixels
    result.flags["framing_error"] = event.framing_error


def form_blocks(lists, lanes):
    count3 = [len(entries) for entries in lists[3]]
    count5 = [len(entries) for entries in lists[5]]
    blocks = []
    s = 0
    while s < SECTORS:
        if count3[s] == 0 and count5[s] == 0:
            s += 1
            continue
        if (s < SECTORS - 1 and count3[s] + count3[s + 1] <= lanes
                and count5[s] + count5[s + 1] <= lanes):
            blocks.append(Block(s, s + 1, lists[3][s] + lists[3][s + 1],
                                lists[5][s] + lists[5][s + 1]))
            s += 2
            continue
        for part in range(math.ceil(max(count3[s], count5[s]) / lanes)):
            window = slice(part * lanes, (part + 1) * lanes)
            blocks.append(Block(s, s, lists[3][s][window], lists[5][s][window]))
        s += 1
    return blocks


def stream_hits(table, block):
    hits = []
    for s in range(block.stream_first, block.stream_last + 1):
        hits.extend(table[s])
    return hits


def inside(window, inner, outer):
    return abs(outer[0] - inner[0]) <= window[0] and abs(outer[1] - inner[1]) <= window[1]


def form_doublets(result, config, lanes):
    outer = result.outer
    lists = result.lists
    segments = {PAIR_23: [], PAIR_34: [], PAIR_45: []}
    result.blocks = form_blocks(lists, lanes)

    for block in result.blocks:
        before = sum(len(found) for found in segments.values())
        for h4 in stream_hits(lists[4], block):
            for i in range(lanes):
                if i < len(block.lane3):
                    h3 = block.lane3[i]
                    if inside(config.window_34, outer[3][h3], outer[4][h4]):
                        segments[PAIR_34].append(Segment(PAIR_34, h3, h4, outer[3][h3], outer[4][h4]))
                if i < len(block.lane5):
                    h5 = block.lane5[i]
                    if inside(config.window_45, outer[4][h4], outer[5][h5]):
                        segments[PAIR_45].append(Segment(PAIR_45, h4, h5, outer[4][h4], outer[5][h5]))
        for h2 in stream_hits(lists[2], block):
            for i in range(len(block.lane3)):
                h3 = block.lane3[i]
                if inside(config.window_23, outer[2][h2], outer[3][h3]):
                    segments[PAIR_23].append(Segment(PAIR_23, h2, h3, outer[2][h2], outer[3][h3]))
        block.found = sum(len(found) for found in segments.values()) - before

    # Regions of the segment store
    store = {}
    for pair, found in segments.items():
        if len(found) > REGION_SIZE[pair]:
            result.flags["segment_overflow"] = True
        for offset, segment in enumerate(found[:REGION_SIZE[pair]]):
            segment.address = REGION_BASE[pair] + offset
            store[segment.address] = segment
    result.segments = segments
    result.store = store


def stored(result, pair):
    base = REGION_BASE[pair]
    return [result.store[a] for a in range(base, base + REGION_SIZE[pair]) if a in result.store]


def region_pair(address):
    for pair in (PAIR_23, PAIR_34, PAIR_45):
        if REGION_BASE[pair] <= address < REGION_BASE[pair] + REGION_SIZE[pair]:
            return pair
    raise ValueError("address %d lies outside the segment store" % address)


# An entry names only segments of the next pair out or holds the empty mark
# 0, so it holds 86 to 170 at a pair 2-3 address, 171 to 255 at a pair 3-4
# address and nothing at a pair 4-5 address. The updater decodes no address
# below 86, and a break of the rule would pass unseen there.
def check_entry(address, addresses):
    pair = region_pair(address)
    for neighbour in addresses:
        if neighbour == 0:
            continue
        if pair == PAIR_45 or region_pair(neighbour) != pair + 1:
            raise ValueError("neighbour %d in the entry of segment %d is not a segment of the next pair"
                             % (neighbour, address))


def find_neighbours(result, config):
    neighbours = {}
    for pair, cut in ((PAIR_34, config.cut_345), (PAIR_23, config.cut_234)):
        candidates = stored(result, pair + 1)
        for x in stored(result, pair):
            slope_x = x.slope()
            kept = []
            for y in candidates:
                if y.inner_index != x.outer_index:
                    continue
                slope_y = y.slope()
                if abs(slope_y[0] - slope_x[0]) <= cut[0] and abs(slope_y[1] - slope_x[1]) <= cut[1]:
                    kept.append(y.address)
            if len(kept) > NEIGHBOURS:
                result.flags["neighbour_overflow"] = True
            check_entry(x.address, kept[:NEIGHBOURS])
            neighbours[x.address] = kept[:NEIGHBOURS]
    result.neighbours = neighbours


def neighbour_entry(addresses):
    entry = 0
    for place, address in enumerate(addresses):
        entry |= address << (8 * place)
    return entry


def run_automaton(result, limit=3):
    states = {address: 0 for address in result.store}
    order = [s.address for s in stored(result, PAIR_34)] + [s.address for s in stored(result, PAIR_23)]
    sweeps = 0
    while True:
        sweeps += 1
        changed = False
        for address in order:
            found = result.neighbours[address]
            new = min(2, 1 + max(states[n] for n in found)) if found else 0
            if new != states[address]:
                states[address] = new
                changed = True
        if not changed or sweeps == limit:
            break
    result.states = states
    result.sweeps = sweeps


def project(chain, tolerance):
    p2, z2 = chain.inner
    p3, z3 = chain.outer
    p1 = 2 * p2 - p3
    z1 = 2 * z2 - z3
    p0 = 3 * p2 - 2 * p3
    z0 = 3 * z2 - 2 * z3
    return (clamp(min(p0, p1) - tolerance[0]), clamp(max(p0, p1) + tolerance[0]),
            clamp(min(z0, z1) - tolerance[1]), clamp(max(z0, z1) + tolerance[1]))


def make_windows(result, config):
    result.chains = [s for s in stored(result, PAIR_23) if result.states[s.address] == 2]
    result.chain_windows = [project(chain, config.tolerance) for chain in result.chains]
    if len(result.chains) > WINDOWS:
        result.flags["window_overflow"] = True
    result.windows = result.chain_windows[:WINDOWS]


def pixel_matches(pixels, windows):
    matches = []
    for pixel in pixels:
        phi = hit_phi(pixel)
        z = hit_z(pixel)
        for phi_low, phi_high, z_low, z_high in windows:
            if phi_low <= phi <= phi_high and z_low <= z <= z_high:
                matches.append(pixel)
                break
    return matches


def pack_pixels(matches):
    words = []
    for k in range(0, len(matches), 2):
        upper = matches[k + 1] if k + 1 < len(matches) else PIXEL_EMPTY
        words.append(make_word(matches[k], upper))
    return words


def process_event(event, config, lanes, config_set=0):
    result = EventResult(event.number)
    result.config_set = config_set
    load_event(event, result)
    form_doublets(result, config, lanes)
    find_neighbours(result, config)
    run_automaton(result)
    make_windows(result, config)
    result.matches = pixel_matches(result.pixels, result.windows)

    result.words = [result.header()]
    result.words += [window_word(n, w) for n, w in enumerate(result.windows)]
    result.words += pack_pixels(result.matches)
    result.words.append(result.trailer())
    return result


# -----------------------------------------------------------------------------
# Cycle estimates
# -----------------------------------------------------------------------------
READ_LATENCY = 2
BLOCK_OVERHEAD = 4
STAGE_OVERHEAD = 6


def arrival_cycles(event_words):
    """Cycles to accept an event's words with the loader's write queues."""
    queues = [0, 0, 0, 0]
    ready = True
    cycles = 0
    pending = list(event_words)
    position = 0
    while position < len(pending) or any(queues):
        cycles += 1
        if ready and position < len(pending):
            word = pending[position]
            position += 1
            if not is_framing(word):
                for half in (word & 0xFFFFFFFF, word >> 32):
                    layer = hit_layer(half)
                    if 2 <= layer <= 5:
                        queues[layer - 2] += 1
        queues = [max(0, count - 1) for count in queues]
        ready = all(4 - count >= 2 for count in queues)
        if position >= len(pending) and not any(queues):
            break
    return cycles


def estimate_event(result, lanes, words=None):
    """Per-stage cycle estimates and hit memory port use of one event."""
    lists = result.lists
    reads = {layer: 0 for layer in range(2, 6)}
    former = STAGE_OVERHEAD
    for position, block in enumerate(result.blocks):
        load = max(len(block.lane3), len(block.lane5))
        stream4 = sum(len(lists[4][s]) for s in range(block.stream_first, block.stream_last + 1))
        stream2 = sum(len(lists[2][s]) for s in range(block.stream_first, block.stream_last + 1))
        reads[3] += len(block.lane3)
        reads[5] += len(block.lane5)
        reads[4] += stream4
        reads[2] += stream2
        stream = max(stream4, stream2, block.found) + BLOCK_OVERHEAD
        if position == 0:
            former += load + READ_LATENCY
        following = result.blocks[position + 1] if position + 1 < len(result.blocks) else None
        next_load = max(len(following.lane3), len(following.lane5)) if following else 0
        former += max(stream, next_load + READ_LATENCY)

    writes = {layer: len(result.outer[layer]) for layer in range(2, 6)}
    busy = {layer: reads[layer] + writes[layer] for layer in range(2, 6)}

    # Reads yield to the next event's writes on the same port
    former = max(former, max(busy.values()) + STAGE_OVERHEAD)

    stored23 = len(stored(result, PAIR_23))
    stored34 = len(stored(result, PAIR_34))
    stored45 = len(stored(result, PAIR_45))
    angle = STAGE_OVERHEAD
    for held, streamed in ((stored34, stored45), (stored23, stored34)):
        remaining = held
        while remaining > 0:
            group = min(lanes, remaining)
            angle += group + streamed + READ_LATENCY + 1
            remaining -= group

    updater = result.sweeps * (stored34 + stored23 + READ_LATENCY + 1)
    projector = stored23 // 8 + (READ_LATENCY + 2) * len(result.windows) + STAGE_OVERHEAD
    pixel_words = (len(result.pixels) + 1) // 2
    filter_cycles = 1 + len(result.windows) + pixel_words + STAGE_OVERHEAD + 1

    arrival = arrival_cycles(words) if words is not None else 0
    return {
        "arrival": arrival,
        "former": former,
        "angle": angle,
        "tracker": updater + projector,
        "filter": filter_cycles,
        "reads": reads,
        "writes": writes,
        "busy": busy,
    }


def estimate_period(estimates):
    """Steady-state cycles per event for a repeated run of events."""
    count = len(estimates)
    arrival_end = [0] * count
    former_start = [0] * count
    former_end = [0] * count
    angle_start = [0] * count
    angle_end = [0] * count
    tracker_start = [0] * count
    tracker_end = [0] * count
    filter_start = [0] * count
    filter_end = [0] * count
    for k, estimate in enumerate(estimates):
        start = arrival_end[k - 1] if k else 0
        if k >= 2:
            start = max(start, former_end[k - 2], filter_end[k - 2])
        arrival_end[k] = start + estimate["arrival"]
        former_start[k] = max(arrival_end[k], angle_start[k - 1] if k else 0,
                              tracker_end[k - 2] if k >= 2 else 0)
        former_end[k] = former_start[k] + estimate["former"]
        angle_start[k] = max(former_end[k], tracker_start[k - 1] if k else 0)
        angle_end[k] = angle_start[k] + estimate["angle"]
        tracker_start[k] = max(angle_end[k], filter_start[k - 1] if k else 0)
        tracker_end[k] = tracker_start[k] + estimate["tracker"]
        filter_start[k] = max(tracker_end[k], filter_end[k - 1] if k else 0)
        filter_end[k] = filter_start[k] + estimate["filter"]
    if count < 4:
        return None
    first = count // 2
    return (filter_end[-1] - filter_end[first]) / (count - 1 - first)


# -----------------------------------------------------------------------------
# Whole stream
# -----------------------------------------------------------------------------
def run_stream(words, configs=None, lanes=None):
    """Results of every event of a hit stream.

    configs gives the configuration of each event, as one Config for all or
    as a list.
    """
    if lanes is None:
        lanes = read_lanes()
    events, errors = frame_stream(words)
    results = []
    for k, event in enumerate(events):
        config = configs[k] if isinstance(configs, list) else (configs or Config())
        results.append(process_event(event, config, lanes))
    return results, errors


def read_hex(path):
    words = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if not line or line.startswith("@"):
                continue
            value = int(line, 16)
            if len(line) > 16:
                # Testbench script record: only hit words are taken
                if value >> 88 != 0x01:
                    continue
                value &= (1 << 64) - 1
            words.append(value)
    return words


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def parse_register(text):
    name, value = text.split("=")
    name = name.lower()
    if name not in REGISTER_ADDRESS:
        raise argparse.ArgumentTypeError("unknown register " + name)
    return REGISTER_ADDRESS[name], int(value, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Gemfish-ROI reference model")
    parser.add_argument("input", help="hex file of hit words, one 64-bit word a line")
    parser.add_argument("--lanes", type=int, help="lane count (default: LANES of rtl/gemfish_roi.sv)")
    parser.add_argument("--set", action="append", type=parse_register, default=[],
                        metavar="REGISTER=VALUE", help="configuration register, e.g. cut_234=0x000c0008")
    parser.add_argument("--estimate", action="store_true", help="print stage and port estimates")
    options = parser.parse_args(argv)

    lanes = options.lanes or read_lanes()
    config = Config.from_registers(dict(options.set))
    words = read_hex(options.input)
    results, errors = run_stream(words, config, lanes)

    for result in results:
        print("// event %04x" % result.number)
        for word in result.words:
            print("%016x" % word)
    print("// framing errors %d" % errors)

    if options.estimate:
        events, _ = frame_stream(words)
        estimates = []
        position = 0
        for event, result in zip(events, results):
            estimate = estimate_event(result, lanes, words[position:position + event.words])
            position += event.words
            estimates.append(estimate)
            print("// event %04x  arrival %d  former %d  angle %d  tracker %d  filter %d" % (
                result.number, estimate["arrival"], estimate["former"], estimate["angle"],
                estimate["tracker"], estimate["filter"]))
            print("//   hit memory busy  " + "  ".join(
                "layer %d %d (%d read, %d write)" % (layer, estimate["busy"][layer],
                                                     estimate["reads"][layer], estimate["writes"][layer])
                for layer in range(2, 6)))
        period = estimate_period(estimates)
        if period is not None:
            print("// period %.0f cycles, %.0f lane-cycles at %d lanes" % (period, period * lanes, lanes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
