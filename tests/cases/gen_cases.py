#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : input and expected files of the testbench
# =============================================================================

import argparse
import filecmp
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))
import gemfish_model as model  # noqa: E402
from gemfish_model import Config, make_hit, make_word  # noqa: E402

# -----------------------------------------------------------------------------
# Script records
# -----------------------------------------------------------------------------
OP_END = 0x00
OP_HIT = 0x01
OP_EXPECT = 0x02
OP_GAP = 0x03
OP_DRAIN = 0x04
OP_CORE_RESET_BEGIN = 0x05
OP_CORE_RESET_END = 0x06
OP_CORE_RESET_PULSE = 0x07
OP_REG_WRITE = 0x10
OP_REG_READ = 0x11
OP_REG_WAIT = 0x12
OP_REG_RESET = 0x13
OP_REG_SYNC = 0x14
OP_REG_COUNTERS = 0x15

KIND_WORDS = 0x0
KIND_CHAINS = 0x1
KIND_PIXELS = 0x2
KIND_END = 0xF

SCRIPT_SIZE = 16384
EXPECT_SIZE = 16384
ENTRIES = 512

# Register map
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
EVENTS = 0x10
COUNTER = {
    "hit_overflow":       0x11,
    "pixel_overflow":     0x12,
    "segment_overflow":   0x13,
    "neighbour_overflow": 0x14,
    "window_overflow":    0x15,
    "truncated":          0x16,
}
FRAMING_ERRORS = 0x17

COMMIT = 0x1
CLEAR_STATUS = 0x2

COMMIT_PENDING = 0x01
COMMIT_REFUSED = 0x02
WRITE_REFUSED = 0x04
CORE_IN_RESET = 0x08
CONFIG_DIFFERS = 0x10
STATUS_KNOWN = COMMIT_PENDING | COMMIT_REFUSED | WRITE_REFUSED | CONFIG_DIFFERS

EMPTY = make_hit(7, 0, 0)


class Case:
    """Script and expected results of one testbench run."""

    def __init__(self, name, lanes):
        self.name = name
        self.lanes = lanes
        self.records = []
        self.expect = []
        self.entries = 0
        self.config = Config()
        self.epoch = 0
        self.candidates = None
        self.relearn = False
        self.results = []

    # Stream
    def record(self, op, argument=0, data=0):
        self.records.append((op << 88) | ((argument & 0xFFFFFF) << 64) | (data & ((1 << 64) - 1)))

    def word(self, word, last_outer=False):
        self.record(OP_HIT, int(last_outer), word)

    def gap(self, cycles):
        self.record(OP_GAP, cycles)

    def drain(self):
        self.record(OP_DRAIN)

    def core_reset_begin(self):
        self.record(OP_CORE_RESET_BEGIN)

    def core_reset_end(self):
        self.record(OP_CORE_RESET_END)

    def core_reset_pulse(self, width_ps):
        """Pulse the core reset while the next word waits at the hit port."""
        self.record(OP_CORE_RESET_PULSE, width_ps)

    # Register port
    def write(self, address, value):
        self.record(OP_REG_WRITE, address, value)

    def read(self, address, value, mask=0xFFFFFFFF):
        self.record(OP_REG_READ, address, (mask << 32) | (value & mask))

    def wait(self, address, value, mask=0xFFFFFFFF):
        self.record(OP_REG_WAIT, address, (mask << 32) | (value & mask))

    def reg_reset(self, cycles=4):
        self.record(OP_REG_RESET, cycles)

    def sync(self):
        self.record(OP_REG_SYNC)

    def counters(self):
        """Wait for the event counters to match the trailers seen since reset."""
        self.record(OP_REG_COUNTERS)

    def power_up(self):
        """Let the transfer of the set after power-up finish."""
        self.gap(150)
        self.wait(STATUS, 0, COMMIT_PENDING | CORE_IN_RESET)
        self.sync()

    def stage(self, config):
        for address, value in config.registers():
            self.write(address, value)

    def commit(self, config, wait=True):
        """Stage and commit a set; with wait, events after it use it."""
        self.stage(config)
        self.write(CONTROL, COMMIT)
        if wait:
            self.wait(STATUS, 0, COMMIT_PENDING)
            self.read(STATUS, 0, COMMIT_REFUSED | CONFIG_DIFFERS)
            self.sync()
            self.config = config
            self.epoch += 1
            self.candidates = None
        else:
            self.candidates = [(self.config, self.epoch), (config, self.epoch + 1)]

    def settle(self):
        """Wait for a commit made without waiting; later events use its set."""
        self.wait(STATUS, 0, COMMIT_PENDING)
        self.sync()
        self.config, self.epoch = self.candidates[1]
        self.candidates = None

    # Events
    def event(self, words, truncation=False, cut_at=None, during=None):
        """Send an event and give its expected result under every possible set.

        With cut_at, only the first cut_at words are sent and nothing is
        expected, because a core reset follows. During gives a word position
        and the steps that are recorded before that word.
        """
        events, _ = model.frame_stream(words)
        assert len(events) == 1
        event = events[0]
        last_outer = event.last_outer_word
        candidates = self.candidates or [(self.config, self.epoch)]
        sent = words if cut_at is None else words[:cut_at]
        for position, word in enumerate(sent):
            if during and position == during[0]:
                during[1]()
            self.word(word, position == last_outer)
        if cut_at is not None:
            return None

        alternatives = []
        for config, epoch in candidates:
            result = model.process_event(event, config, self.lanes)
            alternatives.append((result, epoch))
        if len(alternatives) == 2:
            assert alternatives[0][0].words != alternatives[1][0].words, "sets give one result"

        entry = self.entries
        self.entries += 1
        flags = int(truncation) | (int(self.relearn) << 1)
        self.relearn = False
        for result, epoch in alternatives:
            self.descriptor(KIND_WORDS, epoch, flags, len(result.words), entry)
            self.expect.extend(result.words)
        if truncation:
            full = alternatives[0][0]
            payloads = [model.window_word(0, window) & ((1 << 48) - 1) for window in full.chain_windows]
            self.descriptor(KIND_CHAINS, 0, flags, len(payloads), entry)
            self.expect.extend(payloads)
            self.descriptor(KIND_PIXELS, 0, flags, len(full.pixels), entry)
            self.expect.extend(full.pixels)
        self.record(OP_EXPECT, entry)
        self.results.append(alternatives[0][0])
        return alternatives[0][0]

    def descriptor(self, kind, epoch, flags, count, entry):
        self.expect.append((0xA << 60) | (kind << 56) | ((epoch & 0xFF) << 48) | ((flags & 0xFF) << 40)
                           | ((count & 0xFFFF) << 16) | (entry & 0xFFFF))

    def check_counters(self, events, flags=None, framing=None):
        self.counters()
        self.wait(EVENTS, events)
        for name, address in COUNTER.items():
            if flags is not None:
                self.wait(address, flags.get(name, 0))
        if framing is not None:
            self.wait(FRAMING_ERRORS, framing)

    def flag_counts(self, results):
        counts = {}
        for result in results:
            for name in COUNTER:
                counts[name] = counts.get(name, 0) + int(result.flags[name])
        return counts

    # Files
    def write_files(self, folder):
        self.record(OP_END)
        self.descriptor(KIND_END, 0, 0, self.lanes, self.entries)
        assert len(self.records) <= SCRIPT_SIZE, self.name
        assert len(self.expect) <= EXPECT_SIZE, self.name
        assert self.entries <= ENTRIES, self.name
        for suffix, width, lines in (("script", 24, self.records), ("expect", 16, self.expect)):
            path = os.path.join(folder, "%s_%s.hex" % (self.name, suffix))
            with open(path, "w") as output:
                output.write("// generated by gen_cases.py\n")
                for line in lines:
                    output.write("%0*x\n" % (width, line))


# -----------------------------------------------------------------------------
# Event contents
# -----------------------------------------------------------------------------
def pair(hits):
    words = []
    for k in range(0, len(hits), 2):
        upper = hits[k + 1] if k + 1 < len(hits) else EMPTY
        words.append(make_word(hits[k], upper))
    return words


def frame(number, words):
    return [model.header_word(number)] + list(words) + [model.trailer_word()]


def track(rng, phi_range=(0, 4095), z_range=(0, 4095), phi_slope=20, z_slope=40, noise=2):
    """Hits of one straight track on layers 0 to 5."""
    slope_phi = rng.randint(-phi_slope, phi_slope)
    slope_z = rng.randint(-z_slope, z_slope)
    phi = rng.randint(phi_range[0] + max(0, -5 * slope_phi) + noise,
                      phi_range[1] - max(0, 5 * slope_phi) - noise)
    z = rng.randint(z_range[0] + max(0, -5 * slope_z) + noise,
                    z_range[1] - max(0, 5 * slope_z) - noise)
    return [make_hit(layer,
                     phi + slope_phi * layer + rng.randint(-noise, noise),
                     z + slope_z * layer + rng.randint(-noise, noise),
                     rng.randint(0, 31)) for layer in range(6)]


def uniform_hit(rng, layer, phi_range=(0, 4095), z_range=(0, 4095)):
    return make_hit(layer, rng.randint(*phi_range), rng.randint(*z_range), rng.randint(0, 31))


def full_occupancy(rng, number, sector=None, outer_first=False, same_layer=False):
    """Reference load: 128 hits a layer, 512 pixels, 16 tracks."""
    phi_range = (0, 4095) if sector is None else (256 * sector, 256 * sector + 255)
    tracks = [track(rng, phi_range) for _ in range(16)]
    outer = {}
    for layer in range(2, 6):
        outer[layer] = [t[layer] for t in tracks]
        outer[layer] += [uniform_hit(rng, layer, phi_range) for _ in range(128 - 16)]
    pixels = [t[layer] for t in tracks for layer in (0, 1)]
    pixels += [uniform_hit(rng, rng.randint(0, 1)) for _ in range(512 - 32)]

    if same_layer:
        # Each layer's words in one run, the slowest order for the write queues
        groups = []
        for layer in range(2, 6):
            rng.shuffle(outer[layer])
            groups.append(pair(outer[layer]))
        rng.shuffle(pixels)
        groups.append(pair(pixels))
        rng.shuffle(groups)
        words = [word for group in groups for word in group]
    elif outer_first:
        hits = [hit for layer in range(2, 6) for hit in outer[layer]]
        rng.shuffle(hits)
        rng.shuffle(pixels)
        words = pair(hits) + pair(pixels)
    else:
        hits = [hit for layer in range(2, 6) for hit in outer[layer]] + pixels
        rng.shuffle(hits)
        words = pair(hits)
    return frame(number, words)


def random_event(rng, number, tracks, noise, pixels, phi_range=(0, 4095)):
    """Event of a few tracks, uniform noise hits and pixels."""
    hits = []
    for _ in range(tracks):
        hits += track(rng, phi_range)
    for layer in range(2, 6):
        hits += [uniform_hit(rng, layer, phi_range) for _ in range(noise)]
    hits += [uniform_hit(rng, rng.randint(0, 1)) for _ in range(pixels)]
    rng.shuffle(hits)
    return frame(number, pair(hits))


def merge(rng, ordered, others):
    """Interleave others at random into ordered, keeping the order of ordered."""
    positions = sorted(rng.sample(range(len(ordered) + len(others)), len(others)))
    result = []
    ordered = list(ordered)
    others = list(others)
    rng.shuffle(others)
    o = 0
    for k in range(len(ordered) + len(others)):
        if o < len(positions) and positions[o] == k:
            result.append(others[o])
            o += 1
        else:
            result.append(ordered.pop(0))
    return result


def line(anchor_layer, phi, z, slope_phi, slope_z, layers=range(6)):
    return [make_hit(layer, phi + slope_phi * (layer - anchor_layer), z + slope_z * (layer - anchor_layer), 5)
            for layer in layers]


def dense_event(rng, number, dense_layer, spread, part, order):
    """128 hits on one layer, 16 of which are checked through chains."""
    chain_hits = []
    dense_chain = {}
    for j in range(16):
        if spread:
            phi = 256 * j + rng.randint(60, 195)
        else:
            phi = 256 * 5 + 8 + 15 * j
        z = 700 + 200 * j
        hits = line(dense_layer, phi, z, rng.randint(-6, 6), rng.randint(-10, 10))
        for layer, hit in enumerate(hits):
            if layer == dense_layer:
                dense_chain[order[16 * part + j]] = hit
            else:
                chain_hits.append(hit)

    sectors = [s for s in range(16) for _ in range(7)] if spread else [5] * 112
    rng.shuffle(sectors)
    dense = []
    for position in range(128):
        if position in dense_chain:
            dense.append(dense_chain[position])
            continue
        s = sectors.pop()
        dense.append(uniform_hit(rng, dense_layer, (256 * s, 256 * s + 255), (0, 450)))
    if spread:
        counts = [sum(1 for hit in dense if model.sector(model.hit_phi(hit)) == s) for s in range(16)]
        assert counts == [8] * 16

    others = chain_hits + [uniform_hit(rng, rng.randint(0, 1)) for _ in range(8)]
    return frame(number, pair(merge(rng, dense, others)))


# -----------------------------------------------------------------------------
# Configuration sets
# -----------------------------------------------------------------------------
SET_A = Config(window_23=(40, 80), window_34=(36, 72), window_45=(40, 80),
               cut_234=(10, 14), cut_345=(9, 13), tolerance=(20, 40))
SET_B = Config(window_23=(30, 60), window_34=(20, 56), window_45=(28, 60),
               cut_234=(6, 10), cut_345=(7, 11), tolerance=(12, 24))
SET_C = Config(window_23=(48, 96), window_34=(48, 96), window_45=(48, 96),
               cut_234=(12, 16), cut_345=(12, 16), tolerance=(24, 48))
SET_D = Config(window_23=(26, 70), window_34=(30, 70), window_45=(24, 70),
               cut_234=(7, 12), cut_345=(8, 10), tolerance=(18, 36))
SET_E = Config(window_23=(100, 200), window_34=(100, 200), window_45=(100, 200),
               cut_234=(1, 1), cut_345=(1, 1), tolerance=(1, 1))


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def case_workload(lanes):
    case = Case("workload", lanes)
    rng = random.Random(1001)
    for k in range(12):
        result = case.event(full_occupancy(rng, 0x0100 + k))
        assert not result.flags["window_overflow"]
    case.drain()
    case.check_counters(12, case.flag_counts(case.results))
    return case


def case_backpressure(lanes):
    case = Case("backpressure", lanes)
    rng = random.Random(2002)
    number = 0x0200
    plan = ["full", "medium", "small", "empty", "pixels", "medium", "full", "small",
            "medium", "odd", "small", "medium", "full", "medium"]
    for kind in plan:
        if kind == "full":
            case.event(full_occupancy(rng, number), truncation=True)
        elif kind == "medium":
            case.event(random_event(rng, number, rng.randint(4, 12), rng.randint(10, 60), rng.randint(20, 200)))
        elif kind == "small":
            case.event(random_event(rng, number, rng.randint(1, 3), rng.randint(0, 5), rng.randint(0, 10)))
        elif kind == "empty":
            case.event(frame(number, []))
        elif kind == "pixels":
            case.event(frame(number, pair([uniform_hit(rng, rng.randint(0, 1)) for _ in range(37)])))
        elif kind == "odd":
            hits = track(rng)
            case.event(frame(number, pair(hits + [hits[0] + 1, hits[1] + 1, hits[0] + 2])))
        number += 1
    case.drain()
    case.counters()
    case.wait(EVENTS, len(plan))
    return case


def case_core_reset(lanes):
    case = Case("core_reset", lanes)
    case.power_up()
    rng = random.Random(3003)
    case.commit(SET_A)
    for k in range(4):
        case.event(full_occupancy(rng, 0x0300 + k))

    # Reset in the middle of an event, with a refused commit while it lasts
    case.event(full_occupancy(rng, 0x0304), cut_at=200)
    case.core_reset_begin()
    case.wait(STATUS, CORE_IN_RESET, CORE_IN_RESET)
    case.stage(SET_B)
    case.write(CONTROL, COMMIT)
    case.read(STATUS, COMMIT_REFUSED, COMMIT_REFUSED)
    case.sync()
    case.gap(4)
    case.core_reset_end()

    after = []
    after.append(case.event(random_event(rng, 0x0310, 6, 30, 60)))
    after.append(case.event(full_occupancy(rng, 0x0311)))
    after.append(case.event(random_event(rng, 0x0312, 3, 10, 20)))
    after.append(case.event(full_occupancy(rng, 0x0313)))
    case.drain()
    case.check_counters(len(after), case.flag_counts(after))
    case.write(CONTROL, CLEAR_STATUS)
    case.read(STATUS, 0, COMMIT_REFUSED | WRITE_REFUSED | CORE_IN_RESET)
    case.read(0x0C, SET_B.register("cut_234"))

    # Reset while a transfer waits for the older set, which is sent again after it
    case.event(full_occupancy(rng, 0x0320))
    case.event(full_occupancy(rng, 0x0321))
    case.commit(SET_C)
    case.event(full_occupancy(rng, 0x0322))
    case.stage(SET_D)
    case.write(CONTROL, COMMIT)
    case.read(STATUS, COMMIT_PENDING, COMMIT_PENDING | COMMIT_REFUSED)
    case.sync()
    case.event(full_occupancy(rng, 0x0323), cut_at=100)
    case.core_reset_begin()
    case.gap(20)
    case.core_reset_end()
    case.config = SET_D
    case.epoch += 1

    after = []
    after.append(case.event(full_occupancy(rng, 0x0330)))
    after.append(case.event(random_event(rng, 0x0331, 8, 40, 100)))
    case.drain()
    case.check_counters(len(after), case.flag_counts(after))
    case.read(STATUS, 0, STATUS_KNOWN | CORE_IN_RESET)

    # Pulses of one clk_core cycle and less while a header waits. Only the
    # cuts differ from the defaults, and every event after a pulse gives
    # another result under the defaults.
    cuts = Config(cut_234=(3, 4), cut_345=(2, 5))
    case.commit(cuts)
    number = 0x0340
    for width in (7000, 2000):
        case.core_reset_pulse(width)
        after = []
        for _ in range(3):
            words = random_event(rng, number, 8, 20, 40)
            events, _ = model.frame_stream(words)
            result = case.event(words)
            assert result.words != model.process_event(events[0], Config(), lanes).words
            after.append(result)
            number += 1
        case.drain()
        case.check_counters(len(after), case.flag_counts(after))
    case.read(STATUS, 0, STATUS_KNOWN | CORE_IN_RESET)
    return case


def reset_and_read(case):
    case.reg_reset()
    case.read(0x08, 0x00400020)
    case.read(STATUS, CONFIG_DIFFERS, STATUS_KNOWN)
    case.read(0x0E, 0x00200010)


def case_reg_reset(lanes):
    case = Case("reg_reset", lanes)
    case.power_up()
    rng = random.Random(4004)
    number = 0x0400
    for config in (SET_A, SET_C):
        case.commit(config)
        case.event(full_occupancy(rng, number))
        number += 1

        # Reset in mid-event, read in the first cycle after it
        case.event(full_occupancy(rng, number), during=(150, lambda: reset_and_read(case)))
        number += 1
        case.event(random_event(rng, number, 5, 20, 40))
        number += 1
        case.event(full_occupancy(rng, number))
        number += 1
        case.sync()

    # Reset while a transfer waits for the older set: it lands or is dropped
    case.commit(SET_B)
    case.event(full_occupancy(rng, number))
    number += 1
    case.stage(SET_D)
    case.write(CONTROL, COMMIT)
    case.read(STATUS, COMMIT_PENDING, COMMIT_PENDING | COMMIT_REFUSED)
    reset_and_read(case)
    case.sync()
    case.candidates = [(case.config, case.epoch), (SET_D, case.epoch + 1)]
    for _ in range(3):
        case.event(full_occupancy(rng, number))
        number += 1
    case.drain()
    case.candidates = None
    case.epoch += 2
    case.relearn = True
    case.commit(SET_A)
    case.event(full_occupancy(rng, number))
    number += 1

    case.drain()
    case.check_counters(len(case.results), case.flag_counts(case.results))
    case.read(STATUS, 0, STATUS_KNOWN)
    return case


def case_commit(lanes):
    case = Case("commit", lanes)
    case.power_up()
    rng = random.Random(5005)
    number = 0x0500

    # Commit with no traffic
    case.commit(SET_A)
    for _ in range(2):
        case.event(full_occupancy(rng, number))
        number += 1

    # Commit in mid-traffic: the event holding it was stamped before it
    case.event(full_occupancy(rng, number))
    number += 1
    case.event(full_occupancy(rng, number), during=(300, lambda: case.commit(SET_B, wait=False)))
    number += 1
    for _ in range(2):
        case.event(full_occupancy(rng, number))
        number += 1
    case.settle()

    # Back to back: the first waits for the older set, the second is refused
    for _ in range(3):
        case.event(full_occupancy(rng, number))
        number += 1
    case.commit(SET_C)
    case.event(random_event(rng, number, 4, 10, 30))
    number += 1
    case.stage(SET_D)
    case.write(CONTROL, COMMIT)
    case.write(CONTROL, COMMIT)
    case.read(STATUS, COMMIT_PENDING | COMMIT_REFUSED, COMMIT_PENDING | COMMIT_REFUSED)

    # Staged writes during the transfer are taken, the transfer set stays
    case.stage(SET_E)
    case.write(0x0A, 0x00000100)
    case.read(STATUS, WRITE_REFUSED | COMMIT_REFUSED, WRITE_REFUSED | COMMIT_REFUSED)
    case.write(CONTROL, CLEAR_STATUS | COMMIT)
    case.read(STATUS, COMMIT_PENDING | COMMIT_REFUSED, STATUS_KNOWN & ~CONFIG_DIFFERS)
    case.wait(STATUS, 0, COMMIT_PENDING)
    case.sync()
    case.config = SET_D
    case.epoch += 1
    for address, value in SET_E.registers():
        case.read(address, value)
    for _ in range(2):
        case.event(full_occupancy(rng, number))
        number += 1
    case.drain()
    case.check_counters(len(case.results), case.flag_counts(case.results))
    case.write(CONTROL, CLEAR_STATUS)
    case.read(STATUS, 0, STATUS_KNOWN)
    return case


def case_overflow(lanes):
    case = Case("overflow", lanes)
    rng = random.Random(6006)
    number = 0x0600

    # More than 128 hits on every outer layer, late tracks lost
    early = [track(rng) for _ in range(4)]
    late = [track(rng) for _ in range(4)]
    counts = {2: 130, 3: 140, 4: 129, 5: 135}
    head = []
    tail = []
    for layer in range(2, 6):
        head += [t[layer] for t in early]
        head += [uniform_hit(rng, layer) for _ in range(128 - 4)]
        tail += [t[layer] for t in late]
        tail += [uniform_hit(rng, layer) for _ in range(counts[layer] - 128 - 4)]
    pixels = [t[layer] for t in early + late for layer in (0, 1)] + [uniform_hit(rng, 0) for _ in range(40)]
    rng.shuffle(head)
    rng.shuffle(pixels)
    result = case.event(frame(number, pair(head + pixels + tail)))
    assert result.flags["hit_overflow"] and len(result.windows) == 4
    number += 1

    # More than 512 pixels, the late ones inside windows
    tracks = [track(rng) for _ in range(6)]
    outer = [t[layer] for t in tracks for layer in range(2, 6)]
    pixels = [uniform_hit(rng, rng.randint(0, 1)) for _ in range(500)] + [t[layer] for t in tracks for layer in (0, 1)]
    rng.shuffle(pixels)
    late_pixels = [make_hit(layer, model.hit_phi(t[layer]) + 1, model.hit_z(t[layer]) + 1, 9)
                   for t in tracks for layer in (0, 1)]
    hits = outer + pixels
    rng.shuffle(hits)
    result = case.event(frame(number, pair(hits + late_pixels)))
    assert result.flags["pixel_overflow"] and len(result.pixels) == 512
    number += 1

    # Each segment region overflows, a late track losing its chain
    for pair_layer in (2, 3, 4):
        cluster = []
        for k in range(10):
            cluster.append(make_hit(pair_layer, 600 + 2 * k, 2000 + 3 * k))
            cluster.append(make_hit(pair_layer + 1, 602 + 2 * k, 2004 + 3 * k))
        first = line(2, 100, 1000, 3, 5)
        last = line(2, 3600, 3000, -4, 7)
        hits = cluster + first + last + [uniform_hit(rng, 0) for _ in range(10)]
        rng.shuffle(hits)
        result = case.event(frame(number, pair(hits)))
        assert result.flags["segment_overflow"] and len(result.windows) == 1
        number += 1

    # More than four neighbours, the kept four not continuing. The continuing
    # layer-4 hits arrive first, so they come last in list order.
    continuing = [make_hit(4, 1000, 1000), make_hit(4, 1001, 1000)]
    stopping = [make_hit(4, 1000 + k, 1010) for k in range(2, 6)]
    hits = [make_hit(2, 1000, 1000), make_hit(3, 1000, 1000), make_hit(5, 1002, 1000)]
    hits += [make_hit(0, 1000, 1000), make_hit(1, 1000, 1000)]
    hits += [make_hit(3, 2500, 3000), make_hit(4, 2500, 3000), make_hit(2, 2500, 3000)]
    hits += [make_hit(5, 2500 + k, 3000 + k) for k in range(6)]
    hits += line(2, 3300, 500, 2, 2)
    rng.shuffle(hits)
    result = case.event(frame(number, pair(continuing + hits + stopping)))
    hidden = result.store[0] if result.store[0].inner == (1000, 1000) else result.store[1]
    assert result.flags["neighbour_overflow"] and len(result.windows) == 2
    assert result.states[hidden.address] == 1 and len(result.neighbours[hidden.address]) == 4
    number += 1

    # Seventeen chains
    hits = []
    for k in range(17):
        hits += line(2, 200 + 230 * k, 300 + 200 * k, (k % 5) - 2, (k % 7) - 3)
    rng.shuffle(hits)
    result = case.event(frame(number, pair(hits)))
    assert result.flags["window_overflow"] and len(result.chains) == 17
    number += 1

    # Sixteen chains, no overflow
    hits = []
    for k in range(16):
        hits += line(2, 250 + 230 * k, 3800 - 200 * k, (k % 3) - 1, (k % 5) - 2)
    rng.shuffle(hits)
    result = case.event(frame(number, pair(hits)))
    assert not result.flags["window_overflow"] and len(result.windows) == 16
    number += 1

    case.drain()
    case.check_counters(len(case.results), case.flag_counts(case.results))
    return case


def ca_event(rng, number):
    """Chains with neighbours in both pair groups, partial chains and branches."""
    hits = []
    z = 200
    for _ in range(4):
        hits += line(2, rng.randint(100, 3900), z, rng.randint(-5, 5), rng.randint(-8, 8))
        z += 220
    # 2-3-4 without 4-5, and 3-4-5 without 2-3
    for _ in range(2):
        hits += line(2, rng.randint(100, 3900), z, 3, 4, layers=(0, 1, 2, 3, 4))
        z += 220
    for _ in range(2):
        hits += line(2, rng.randint(100, 3900), z, -3, 6, layers=(0, 1, 3, 4, 5))
        z += 220
    # Two layer-2 hits on one layer-3 hit
    phi = rng.randint(300, 3800)
    hits += line(2, phi, z, 2, 2)
    hits.append(make_hit(2, phi + 6, z - 4))
    hits += [make_hit(0, phi + 10, z - 12), make_hit(1, phi + 8, z - 8)]
    z += 220
    # Bent at layer 4, beyond the cut
    phi = rng.randint(300, 3800)
    hits += [make_hit(layer, phi + 4 * (layer - 2), z) for layer in range(4)]
    hits += [make_hit(4, phi + 8, z), make_hit(5, phi + 8 + 30, z)]
    z += 220
    # Two layer-3 hits on one layer-4 hit, each with its own layer-2 hit
    phi = rng.randint(300, 3800)
    hits += line(2, phi, z, 1, 3)
    hits += [make_hit(3, phi + 5, z + 3), make_hit(2, phi + 9, z + 3)]
    rng.shuffle(hits)
    return frame(number, pair(hits))


def cluster_23(sector, inner, outer, z):
    """Layer-2 and layer-3 hits that pair all with all and continue nowhere."""
    phi = 256 * sector + 100
    hits = [make_hit(2, phi + 2 * k, z + 3 * k) for k in range(inner)]
    hits += [make_hit(3, phi + 2 + 2 * k, z + 4 + 3 * k) for k in range(outer)]
    return hits


def placed_chain_event(number, before, after):
    """One chain between plain pair 2-3 segments, its address set by the counts before it.

    The updater decodes its write address in two nibbles, so the chain is
    placed where a state write can stray within one group of 16 states.
    """
    hits = []
    for sector, (inner, outer) in zip((1, 3), before):
        hits += cluster_23(sector, inner, outer, 400 + 600 * sector)
    hits += line(2, 256 * 6 + 120, 2000, 3, 5)
    hits += cluster_23(9, after[0], after[1], 3000)
    return frame(number, pair(hits))


def same_sector_event(rng, number, chain_upper):
    """Sixteen chains, one a sector, each outer hit sharing its word with a hit of its own layer and sector.

    The loader links two hits of one sector in one word through a separate
    table select, so every layer and sector takes such a pair on a chain.
    """
    words = []
    pixels = []
    for sector in range(16):
        hits = line(2, 256 * sector + 200, 150 + 240 * sector, rng.randint(-3, 3), rng.randint(-6, 6))
        pixels += hits[:2]
        for layer in range(2, 6):
            partner = make_hit(layer, 256 * sector + 10 + 45 * (layer - 2), 150 + 240 * sector, 9)
            if chain_upper:
                words.append(make_word(partner, hits[layer]))
            else:
                words.append(make_word(hits[layer], partner))
    words += pair(pixels)
    rng.shuffle(words)
    return frame(number, words)


def case_sector(lanes):
    case = Case("sector", lanes)
    rng = random.Random(7007)
    number = 0x0700
    for dense_layer in range(2, 6):
        for spread in (False, True):
            order = list(range(128))
            rng.shuffle(order)
            for part in range(8):
                result = case.event(dense_event(rng, number, dense_layer, spread, part, order))
                assert len(result.windows) == 16 and not any(result.flags.values()), number
                number += 1

    result = case.event(ca_event(rng, number))
    assert result.sweeps == 2 and len(result.windows) == 9
    number += 1
    hits = line(2, 1500, 1500, 3, 3, layers=(2, 3)) + line(2, 2500, 2500, 3, 3, layers=(3, 4))
    result = case.event(frame(number, pair(hits)))
    assert result.sweeps == 1 and len(result.store) == 2
    number += 1
    hits = line(2, 1500, 1500, 3, 3, layers=(2, 3, 4))
    result = case.event(frame(number, pair(hits)))
    assert result.sweeps == 2 and not result.windows
    number += 1
    result = case.event(frame(number, []))
    assert result.sweeps == 1
    number += 1

    for chain_upper in (True, False):
        result = case.event(same_sector_event(rng, number, chain_upper))
        assert len(result.windows) == 16 and len(result.store) == 48 and not any(result.flags.values())
        number += 1

    # Chain first and last in the state group 64 to 79
    for before, after, address, count in ((((8, 8),), (4, 4), 64, 81), (((8, 8), (5, 3)), (2, 3), 79, 86)):
        result = case.event(placed_chain_event(number, before, after))
        stored_23 = model.stored(result, model.PAIR_23)
        assert [chain.address for chain in result.chains] == [address] and len(stored_23) == count
        assert all(result.states[a] == 0 for a in range(64, 80) if a != address)
        number += 1

    case.drain()
    case.check_counters(len(case.results), case.flag_counts(case.results))
    return case


# Gaps before the trailer, set by simulation to the middle of the range that
# works. With the first, the angle-cut array ends 42 cycles inside its
# deadline, and a former that spent one more cycle on each of its 85 double
# matches would cross it. The second stops the array in its first pass, about
# 200 cycles from either end, so that no pair 2-3 entry is written.
HOLD_DOUBLE = 84
HOLD_STALE = 450


def double_match_event(rng, number):
    """Every layer-4 hit matches the layer-3 hit of lane 5 and the layer-5 hit of lane 0.

    The former writes the two segments of each layer-4 hit in two cycles.
    """
    hits = [make_hit(3, 1900, 2000)]
    hits += [make_hit(3, 1850, 100 + 150 * k) for k in range(5)]
    hits.append(make_hit(5, 1900, 2000))
    hits += [make_hit(4, 1884 + 2 * (k % 17), 1976 + 12 * (k // 17)) for k in range(85)]
    hits += [uniform_hit(rng, rng.randint(0, 1)) for _ in range(10)]
    return frame(number, pair(hits))


def stale_neighbour_event(rng, number):
    """A lone pair 2-3 segment at address 0 and a long first angle-cut pass."""
    hits = [make_hit(2, 600, 500), make_hit(3, 603, 505)]
    hits += [make_hit(3, 2599 + 2 * k, 2999 + 3 * k) for k in range(7)]
    hits += [make_hit(4, 2600 + 2 * k, 3000 + 3 * k) for k in range(9)]
    hits += [make_hit(5, 2601 + 2 * k, 3002 + 3 * k) for k in range(10)]
    hits += [uniform_hit(rng, rng.randint(0, 1)) for _ in range(12)]
    return frame(number, pair(hits))


def case_worst(lanes):
    case = Case("worst", lanes)
    rng = random.Random(8008)
    number = 0x0800
    for sector in (6, 9, None, 0, None, 15):
        if sector is None:
            case.event(full_occupancy(rng, number), truncation=True)
        else:
            case.event(full_occupancy(rng, number, sector=sector, outer_first=True), truncation=True)
        number += 1
    case.drain()

    # Deadline edges, each event alone in the pipeline so that its timing is exact
    result = case.event(frame(number, pair(line(2, 600, 500, 2, 3))))
    assert result.neighbours[0] == [86]
    number += 1
    case.drain()

    words = double_match_event(rng, number)
    result = case.event(words, during=(len(words) - 1, lambda: case.gap(HOLD_DOUBLE)))
    assert len(result.store) == 170 and not any(result.flags.values())
    number += 1
    case.drain()

    # Entry 0 of this slot still names segment 86 from the chain two events
    # back. A stopped array must drop the pair 2-3 segments, or the updater
    # reads that entry and makes a chain of the lone segment.
    words = stale_neighbour_event(rng, number)
    result = case.event(words, truncation=True, during=(len(words) - 1, lambda: case.gap(HOLD_STALE)))
    assert not result.chains and result.neighbours[86]
    number += 1
    case.drain()

    case.counters()
    case.wait(EVENTS, len(case.results))
    return case


def case_samelayer(lanes):
    case = Case("samelayer", lanes)
    rng = random.Random(9009)
    for k in range(8):
        case.event(full_occupancy(rng, 0x0900 + k, same_layer=True), truncation=True)
    case.drain()
    case.counters()
    case.wait(EVENTS, 8)
    return case


def case_framing(lanes):
    case = Case("framing", lanes)
    rng = random.Random(10010)
    number = 0x0A00
    errors = 0
    pixel_pair = make_word(make_hit(0, 100, 100), make_hit(1, 101, 101))

    # Hit word and trailer outside an event
    case.word(pixel_pair)
    case.word(model.trailer_word() | 0x1234)
    errors += 2

    # Header inside an event, empty slots of every kind
    hits = track(rng)
    words = [model.header_word(number)]
    words += [make_word(make_hit(6, 1, 1), hits[2]), make_word(hits[3], EMPTY)]
    words += [model.header_word(0xBEEF) | (0x3FF << 30)]
    words += [make_word(EMPTY, hits[4]), make_word(EMPTY, EMPTY), make_word(hits[5], hits[0])]
    words += [make_word(make_hit(6, 7, 7), make_hit(7, 3, 3)), make_word(hits[1], make_hit(7, 4095, 4095))]
    words += [model.trailer_word()]
    errors += 1
    result = case.event(words)
    assert result.flags["framing_error"] and len(result.windows) == 1
    number += 1

    # Header and trailer with other bits set
    words = random_event(rng, number, 3, 10, 20)
    words[0] |= 0x0FFF_FFFF_FFFF_0000
    words[-1] |= 0x0FFF_FFFF_FFFF_FFFF
    case.event(words)
    number += 1

    # Empty event, pixels only, a word between events
    case.event(frame(number, []))
    number += 1
    case.event(frame(number, pair([uniform_hit(rng, rng.randint(0, 1)) for _ in range(21)])))
    number += 1
    case.word(make_word(make_hit(3, 5, 5), make_hit(4, 6, 6)))
    errors += 1
    case.event(frame(number, [make_word(EMPTY, EMPTY)] * 5))
    number += 1
    hits = track(rng)
    case.event(frame(number, pair(hits[2:] + [hits[0]])))
    number += 1
    case.event(frame(0xFFFF, pair(track(rng))))

    case.drain()
    case.check_counters(len(case.results), framing=errors)
    return case


def case_registers(lanes):
    case = Case("registers", lanes)
    rng = random.Random(11011)

    # Reset values, from the first access after power-up
    case.read(STATUS, CONFIG_DIFFERS, COMMIT_REFUSED | WRITE_REFUSED | CONFIG_DIFFERS)
    case.read(ID, model.REGISTER_ID)
    case.read(CONTROL, 0)
    for address, value in Config().registers():
        case.read(address, value)
    for address in range(0x10, 0x18):
        case.read(address, 0)
    unused = [0x03, 0x04, 0x05, 0x06, 0x07, 0x0B, 0x0F, 0x18, 0x1F, 0x20, 0x80, 0xFF]
    for address in unused:
        case.read(address, 0)
    case.sync()
    case.power_up()
    case.read(STATUS, CONFIG_DIFFERS)

    # Writes that must not stick
    for address in unused + [ID, STATUS, EVENTS, FRAMING_ERRORS]:
        case.write(address, 0xFFFFFFFF)
    for address in unused + [CONTROL]:
        case.read(address, 0)
    case.read(ID, model.REGISTER_ID)
    case.read(EVENTS, 0)
    case.read(STATUS, CONFIG_DIFFERS)

    # Field widths
    case.write(0x0C, 0xFFFFFFFF)
    case.read(0x0C, 0x0FFF0FFF)
    case.write(0x0D, 0xA5A5A5A5)
    case.read(0x0D, 0x05A505A5)
    case.write(0x08, 0xFFFF00FF)
    case.read(0x08, 0x0FFF00FF)
    case.read(STATUS, CONFIG_DIFFERS)

    # Refused window writes
    case.write(0x09, 0x00000100)
    case.read(0x09, 0x00400020)
    case.read(STATUS, CONFIG_DIFFERS | WRITE_REFUSED)
    case.write(0x0A, 0x00300FFF)
    case.read(0x0A, 0x00400020)
    case.write(CONTROL, CLEAR_STATUS)
    case.read(STATUS, CONFIG_DIFFERS)
    case.write(0x0A, 0x01230100)
    case.read(STATUS, CONFIG_DIFFERS | WRITE_REFUSED)

    # Clear and commit in one write, the clear first
    wide = Config(window_23=(255, 4095), cut_234=(4095, 4095), cut_345=(2, 3))
    case.write(0x0D, wide.register("cut_345"))
    case.write(CONTROL, CLEAR_STATUS | COMMIT)
    case.wait(STATUS, 0, COMMIT_PENDING)
    case.read(STATUS, 0)
    case.sync()
    case.config = wide
    case.epoch += 1
    case.event(random_event(rng, 0x0B00, 6, 40, 60))

    # A set of every field
    case.commit(SET_D)
    for address, value in SET_D.registers():
        case.read(address, value)
    case.event(random_event(rng, 0x0B01, 8, 30, 80))
    case.event(full_occupancy(rng, 0x0B02))
    case.drain()
    case.check_counters(3, case.flag_counts(case.results), framing=0)
    case.read(STATUS, 0)
    return case


CASES = [case_workload, case_backpressure, case_core_reset, case_reg_reset, case_commit,
         case_overflow, case_sector, case_worst, case_samelayer, case_framing, case_registers]


def generate(folder, lanes):
    for make in CASES:
        case = make(lanes)
        case.write_files(folder)
        print("%-12s %5d records %5d expected words %3d events" % (
            case.name, len(case.records), len(case.expect), case.entries))


def main():
    parser = argparse.ArgumentParser(description="generate the testbench case files")
    parser.add_argument("--check", action="store_true", help="compare with the files in place")
    parser.add_argument("--lanes", type=int, help="lane count (default: LANES of rtl/gemfish_roi.sv)")
    options = parser.parse_args()
    lanes = options.lanes or model.read_lanes()

    if not options.check:
        generate(HERE, lanes)
        return 0

    with tempfile.TemporaryDirectory() as folder:
        generate(folder, lanes)
        stale = [name for name in sorted(os.listdir(folder))
                 if not os.path.exists(os.path.join(HERE, name))
                 or not filecmp.cmp(os.path.join(folder, name), os.path.join(HERE, name), shallow=False)]
    for name in stale:
        print("stale: " + name)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
