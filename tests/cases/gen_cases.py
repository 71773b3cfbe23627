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
OP_CORE_RESET_IN_RESULT = 0x08
OP_REG_WRITE = 0x10
OP_REG_READ = 0x11
OP_REG_WAIT = 0x12
OP_REG_RESET = 0x13
OP_REG_SYNC = 0x14
OP_REG_COUNTERS = 0x15
OP_RES_STALL = 0x20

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

    def core_reset_in_result(self, width_ps, entry, cycles):
        """Pulse the core reset cycles after the header of entry is taken."""
        assert 0 < width_ps < (1 << 16) and 0 <= entry < self.entries
        self.record(OP_CORE_RESET_IN_RESULT, cycles, (width_ps << 16) | entry)

    def res_stall(self, cycles, entry, after):
        """Hold res_ready low for cycles, from when entry is at the result port with after words taken."""
        assert 0 < cycles < (1 << 24) and 0 <= entry < self.entries and 0 <= after < (1 << 16)
        self.record(OP_RES_STALL, cycles, (after << 16) | entry)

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
    def event(self, words, truncation=False, cut_at=None, during=None, segments_kept=False):
        """Send an event and give its expected result under every possible set.

        With cut_at, only the first cut_at words are sent and nothing is
        expected, because a core reset follows. During gives a word position
        and the steps that are recorded before that word. With segments_kept,
        a truncated result must still count every segment of the full result.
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
        flags = int(truncation) | (int(self.relearn) << 1) | (int(segments_kept) << 2)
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

    add_stall(case)
    case.drain()

    # A small event and an empty one transferred while both slots are busy,
    # both waiting behind a 3,000-cycle stall
    case.event(random_event(rng, number, 8, 12, 44))
    number += 1
    case.res_stall(3000, case.entries - 1, 0)
    case.event(random_event(rng, number, 8, 12, 44))
    number += 1
    hits = [make_hit(2, 1000, 1000), make_hit(3, 1010, 1020)]
    result = case.event(frame(number, pair(hits)))
    assert len(result.store) == 1 and not result.windows
    number += 1
    case.event(frame(number, []))

    case.drain()
    case.counters()
    case.wait(EVENTS, len(case.results))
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

    # A 2 ns pulse swept one cycle at a time over the result of one event.
    # Every window covers every pixel, so each pixel word of the event holds
    # a pair that was read from the buffer, and the two events after each
    # pulse must leave whole.
    case.commit(Config(tolerance=(4095, 4095)))
    number = 0x0350
    cut = two_track_event(rng, number)
    number += 1
    for cycles in range(PIXEL_SWEEP):
        result = case.event(cut)
        assert len(result.windows) == 2 and 12 <= len(result.words) - 4 <= 16
        case.core_reset_in_result(2000, case.entries - 1, cycles)
        after = []
        for _ in range(2):
            result = case.event(two_track_event(rng, number))
            assert len(result.windows) == 2 and len(result.matches) == len(result.pixels)
            after.append(result)
            number += 1
        case.drain()
        case.check_counters(len(after), case.flag_counts(after))
    return case


# Pulse positions from the header to a few cycles past the trailer of an
# event of 20 words, whose pixels take six cycles from buffer to port
PIXEL_SWEEP = 30


def two_track_event(rng, number):
    """Two tracks, two more hits on each outer layer, 24 to 32 pixels."""
    tracks = [track(rng, (200 + 2000 * k, 1800 + 2000 * k)) for k in range(2)]
    hits = [track_hits[layer] for track_hits in tracks for layer in range(6)]
    hits += [uniform_hit(rng, layer) for layer in range(2, 6) for _ in range(2)]
    hits += [uniform_hit(rng, rng.randint(0, 1)) for _ in range(rng.randint(20, 28))]
    rng.shuffle(hits)
    return frame(number, pair(hits))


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

    # Both slots busy behind a result-port stall, and a set committed 200
    # cycles after the next event's first two words are transferred. That
    # event keeps the set in force at its header, whenever its slot opens.
    case.commit(SET_A)
    case.event(random_event(rng, number, 8, 12, 44))
    number += 1
    case.res_stall(SLOT_STALL, case.entries - 1, 0)
    case.event(random_event(rng, number, 8, 12, 44))
    number += 1

    def commit_late():
        case.gap(200)
        case.stage(SET_B)
        case.write(CONTROL, CLEAR_STATUS | COMMIT)

    words = random_event(rng, number, 8, 12, 44)
    result = case.event(words, during=(2, commit_late))
    events, _ = model.frame_stream(words)
    assert result.windows and result.words != model.process_event(events[0], SET_B, lanes).words
    number += 1
    case.candidates = [(case.config, case.epoch), (SET_B, case.epoch + 1)]
    case.settle()
    case.event(random_event(rng, number, 8, 12, 44))
    case.drain()
    case.check_counters(len(case.results), case.flag_counts(case.results))
    case.read(STATUS, 0, STATUS_KNOWN)
    return case


# Long enough that a set committed behind a waiting header is in force
# before that header's slot opens
SLOT_STALL = 2000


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
    add_store(case)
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

    add_blocks(case)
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


def full_store_event(rng, number):
    """Twelve bands of nine segments of each pair in sectors 0 and 1, then 20 pixels.

    A band has one layer-3 and one layer-5 hit and nine layer-4 and nine
    layer-2 hits, all within 20 phi codes of each other and one z code of
    the band. Bands are 40 z codes apart, so no segment joins two bands.
    """
    hits = []
    for band in range(12):
        phi = rng.randint(30, 480)
        z = 100 + 40 * band
        hits.append(make_hit(3, phi, z))
        hits.append(make_hit(5, phi + rng.randint(-20, 20), z))
        for layer in (2, 4):
            hits += [make_hit(layer, phi + rng.randint(-20, 20), z + rng.randint(-1, 1)) for _ in range(9)]
    rng.shuffle(hits)
    pixels = [uniform_hit(rng, rng.randint(0, 1)) for _ in range(20)]
    return frame(number, pair(hits) + pair(pixels))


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

    # Every region full, so the angle-cut array stops at its deadline. The
    # former ends well inside its own, and the trailer counts all it stored.
    case.commit(Config(window_23=(255, 3), window_34=(255, 3), window_45=(255, 3),
                       cut_234=(4095, 4095), cut_345=(4095, 4095)))
    words = full_store_event(rng, number)
    result = case.event(words, truncation=True, segments_kept=True)
    estimate = model.estimate_event(result, lanes, words)
    assert [len(result.segments[p]) for p in (model.PAIR_23, model.PAIR_34, model.PAIR_45)] == [108] * 3
    assert len(result.store) == 256 and len(result.blocks) == 1
    assert estimate["former"] < FORMER_DEADLINE - 100, estimate
    assert estimate["former"] + estimate["angle"] > ANGLE_DEADLINE + 100, estimate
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


# -----------------------------------------------------------------------------
# Joins across former blocks
# -----------------------------------------------------------------------------
def block_plan(count3, count5, lanes):
    """Former blocks from the sector counts, as (first sector, last sector, part)."""
    plan = []
    s = 0
    while s < model.SECTORS:
        if count3[s] == 0 and count5[s] == 0:
            s += 1
        elif s < model.SECTORS - 1 and count3[s] + count3[s + 1] <= lanes and count5[s] + count5[s + 1] <= lanes:
            plan.append((s, s + 1, 0))
            s += 2
        else:
            parts = -(-max(count3[s], count5[s]) // lanes)
            plan += [(s, s, part) for part in range(parts)]
            s += 1
    return plan


def hit_index(result, layer, hit):
    """Arrival index of an outer hit, which must be the only one at its place."""
    place = (model.hit_phi(hit), model.hit_z(hit))
    found = [index for index, value in enumerate(result.outer[layer]) if value == place]
    assert len(found) == 1, (layer, place)
    return found[0]


def lane_block(result, lanes, layer, index):
    """Block that holds a layer-3 or layer-5 hit in its lanes, checked against the model."""
    plan = block_plan([len(entries) for entries in result.lists[3]],
                      [len(entries) for entries in result.lists[5]], lanes)
    assert [(block.first, block.last) for block in result.blocks] == [(first, last) for first, last, _ in plan]
    s = model.sector(result.outer[layer][index][0])
    position = result.lists[layer][s].index(index)
    for number, (first, last, part) in enumerate(plan):
        if first <= s <= last and (first != last or position // lanes == part):
            block = result.blocks[number]
            assert index in (block.lane3 if layer == 3 else block.lane5)
            return number
    raise AssertionError("hit %d of layer %d in no block" % (index, layer))


def find_segment(result, pair, inner, outer):
    found = [s for s in result.segments[pair] if s.inner_index == inner and s.outer_index == outer]
    assert len(found) == 1 and found[0].address is not None, (pair, inner, outer)
    return found[0]


def check_chain(result, config, hits):
    """The track of hits (layers 0 to 5) gives a chain, its window and its pixels."""
    index = {layer: hit_index(result, layer, hits[layer]) for layer in range(2, 6)}
    first = find_segment(result, model.PAIR_23, index[2], index[3])
    middle = find_segment(result, model.PAIR_34, index[3], index[4])
    last = find_segment(result, model.PAIR_45, index[4], index[5])
    assert last.address in result.neighbours[middle.address]
    assert middle.address in result.neighbours[first.address]
    assert result.states[middle.address] == 1 and result.states[first.address] == 2
    assert model.project(first, config.tolerance) in result.windows
    assert hits[0] in result.matches and hits[1] in result.matches
    return index


def check_crossing(result, config, lanes, hits):
    """The track's layer-3 and layer-5 hits sit in the lanes of different blocks, and it still chains."""
    index = check_chain(result, config, hits)
    inner = lane_block(result, lanes, 3, index[3])
    outer = lane_block(result, lanes, 5, index[5])
    assert inner != outer
    return inner, outer


def boundary_event(rng, number):
    """Tracks across the boundaries of the two-sector blocks {0,1}, {2,3} and {4,5}.

    The first is the track of phi 510, 514 and 518 on layers 3 to 5. The
    others cross the same boundaries in either direction, some with the
    layer-4 hit on the other side.
    """
    phi_starts = ((498, 4), (526, -4), (499, 3), (1005, 5), (1045, -5), (1033, -3))
    tracks = [line(0, phi, 700 + 500 * k, slope, (-1) ** k * (5 + 2 * k))
              for k, (phi, slope) in enumerate(phi_starts)]
    hits = [hit for track_hits in tracks for hit in track_hits]
    for layer in (3, 5):
        for s in range(6):
            hits += [uniform_hit(rng, layer, (256 * s + 20, 256 * s + 235), (3600, 4095)) for _ in range(2 + s % 2)]
    hits += [uniform_hit(rng, rng.randint(0, 1)) for _ in range(20)]
    rng.shuffle(hits)
    return tracks, frame(number, pair(hits))


def chunk_event(rng, number, sector, count, places):
    """Tracks whose layer-3 and layer-5 hits are at given list places of one crowded sector.

    Lists are newest first, so the hit at place p is the (count - 1 - p)-th
    of its layer and sector to arrive.
    """
    last = count - 1
    tracks = []
    arrivals = {3: [None] * count, 5: [None] * count}
    for k, (place_3, place_5) in enumerate(places):
        hits = line(0, 256 * sector + 60 + 25 * k, 300 + 450 * k, (-1) ** k * 2, 4 + k)
        arrivals[3][last - place_3] = hits[3]
        arrivals[5][last - place_5] = hits[5]
        tracks.append(hits)
    for layer in (3, 5):
        for position in range(count):
            if arrivals[layer][position] is None:
                arrivals[layer][position] = uniform_hit(rng, layer, (256 * sector, 256 * sector + 255), (3600, 4095))
    ordered = [hit for position in range(count) for hit in (arrivals[3][position], arrivals[5][position])]
    others = [hits[layer] for hits in tracks for layer in (0, 1, 2, 4)]
    others += [uniform_hit(rng, rng.randint(0, 1)) for _ in range(20)]
    return tracks, frame(number, pair(merge(rng, ordered, others)))


def add_blocks(case):
    """Tracks whose layer-3 and layer-5 hits sit in the lanes of different former blocks."""
    lanes = case.lanes
    rng = random.Random(12012)
    number = 0x0C00

    # Two-sector blocks
    tracks, words = boundary_event(rng, number)
    result = case.event(words)
    assert [(block.first, block.last) for block in result.blocks] == [(0, 1), (2, 3), (4, 5)]
    crossings = [check_crossing(result, case.config, lanes, hits) for hits in tracks]
    assert crossings == [(0, 1), (1, 0), (0, 1), (1, 2), (2, 1), (2, 1)], crossings
    assert len(result.windows) == len(tracks) and not any(result.flags.values())
    number += 1

    # Parts of one crowded sector, three and then two
    for sector, count in ((6, 2 * lanes + 6), (11, lanes + 8)):
        last = count - 1
        places = [(lanes - 1, lanes), (lanes, lanes - 1), (0, last), (last, 0), (5, 6)]
        if count > 2 * lanes:
            places.append((2 * lanes - 1, 2 * lanes))
        tracks, words = chunk_event(rng, number, sector, count, places)
        result = case.event(words)
        for hits, (place_3, place_5) in zip(tracks, places):
            index = check_chain(result, case.config, hits)
            assert result.lists[3][sector].index(index[3]) == place_3
            assert result.lists[5][sector].index(index[5]) == place_5
            inner = lane_block(result, lanes, 3, index[3])
            outer = lane_block(result, lanes, 5, index[5])
            assert (inner == outer) == (place_3 // lanes == place_5 // lanes)
        assert len(result.windows) == len(tracks) and not any(result.flags.values())
        number += 1


# -----------------------------------------------------------------------------
# Long result-port stalls
# -----------------------------------------------------------------------------
# Long enough that the events behind a stalled one pass every deadline
# before the stall ends, if the deadlines counted the stall
STALL_CYCLES = 2000


def add_stall(case):
    """Long result-port stalls with full events back to back behind them.

    Each stall holds res_ready low for 2,000 cycles while an event leaves
    the filter, after its header, in its pixels or before its trailer. The
    next event is in the tracker meanwhile, and the stall must only delay it.
    """
    rng = random.Random(12013)
    number = 0x0C00
    stalls = {2: "pixels", 5: "header", 8: "trailer"}
    for k in range(12):
        result = case.event(full_occupancy(rng, number))
        assert result.windows and not any(result.flags.values())
        if k in stalls:
            after = {"header": 1,
                     "pixels": 1 + len(result.windows) + (len(result.words) - 2 - len(result.windows)) // 2,
                     "trailer": len(result.words) - 1}[stalls[k]]
            case.res_stall(STALL_CYCLES, case.entries - 1, after)
        number += 1


# -----------------------------------------------------------------------------
# Segment store overflow under the next event's writes
# -----------------------------------------------------------------------------
def all_pairs(inner_layer, inner_count, outer_count, phi, z):
    """Hits on two adjacent layers that pair all with all under the default windows."""
    hits = [make_hit(inner_layer, phi + 2 * k, z + 3 * k, 3) for k in range(inner_count)]
    hits += [make_hit(inner_layer + 1, phi + 1 + 2 * k, z + 2 + 3 * k, 3) for k in range(outer_count)]
    return hits


def overflow_23_45_event(rng, number):
    """Regions 2-3 and 4-5 overflow, with the first lost segment of each on a chain.

    Sector 1 gives 84 pair 2-3 segments and sector 3 gives 83 pair 4-5
    segments. Three tracks share the block of sector 5, and their arrival
    order puts them at places 84 to 86 of pair 2-3 and 83 to 85 of pair 4-5.
    The track at 86 on pair 2-3 and the one at 85 on pair 4-5 each lose a
    segment, so one more drop earlier in either region would give a window.
    """
    kept = line(0, 1290, 1500, 3, 6)
    lost_45 = line(0, 1370, 2000, -2, 5)
    lost_23 = line(0, 1450, 2500, 2, -4)
    ordered = [lost_23[2], lost_45[4], lost_45[2], lost_23[4], kept[2], kept[4]]
    others = [hits[layer] for hits in (kept, lost_45, lost_23) for layer in (0, 1, 3, 5)]
    others += all_pairs(2, 12, 7, 256 * 1 + 40, 400)
    others += all_pairs(4, 11, 7, 256 * 3 + 40, 900) + all_pairs(4, 6, 1, 256 * 3 + 140, 1400)
    others += all_pairs(2, 6, 6, 256 * 7 + 40, 3000) + all_pairs(4, 6, 6, 256 * 9 + 40, 3300)
    others += [uniform_hit(rng, rng.randint(0, 1)) for _ in range(16)]
    return (kept, lost_45, lost_23), frame(number, pair(merge(rng, ordered, others)))


def overflow_34_event(rng, number):
    """Region 3-4 overflows: 84 segments of sector 1, then a kept and a lost track in sector 5."""
    kept = line(0, 1300, 1500, 3, 6)
    lost = line(0, 1420, 2300, -2, 5)
    ordered = [lost[4], kept[4]]
    others = [hits[layer] for hits in (kept, lost) for layer in (0, 1, 2, 3, 5)]
    others += all_pairs(3, 7, 12, 256 * 1 + 40, 400) + all_pairs(3, 6, 6, 256 * 9 + 40, 3300)
    others += [uniform_hit(rng, rng.randint(0, 1)) for _ in range(16)]
    return (kept, lost), frame(number, pair(merge(rng, ordered, others)))


BUSY_HITS = 126
FORMER_DEADLINE = 800
ANGLE_DEADLINE = 1100


def busy_layer_event(rng, number, layer):
    """Two hits of one outer layer in each of the first words, then a short event."""
    hits = [uniform_hit(rng, layer) for _ in range(BUSY_HITS)]
    rest = track(rng) + [uniform_hit(rng, rng.randint(0, 1)) for _ in range(10)]
    rng.shuffle(rest)
    return frame(number, pair(hits) + pair(rest))


def store_place(result, pair, hits, layers):
    """Place of a track's segment in its pair's segment order."""
    inner = hit_index(result, layers[0], hits[layers[0]])
    outer = hit_index(result, layers[1], hits[layers[1]])
    found = [place for place, s in enumerate(result.segments[pair])
             if s.inner_index == inner and s.outer_index == outer]
    assert len(found) == 1
    return found[0]


def check_in_time(case, words, result):
    """By the model's estimate, the former and the array end 100 cycles inside their deadlines.

    Each write of the next event holds off one read of the former on its layer.
    """
    estimate = model.estimate_event(result, case.lanes, words)
    assert estimate["former"] + BUSY_HITS < FORMER_DEADLINE - 100, estimate
    assert estimate["former"] + BUSY_HITS + estimate["angle"] < ANGLE_DEADLINE - 100, estimate


def add_store(case):
    """The same overflowing event, followed at once by writes on layer 2 or on layer 4.

    A store with every region full keeps the angle-cut array about 1,580
    cycles, past its deadline, so the regions of the two streams overflow
    in one event and pair 3-4 in another.
    """
    rng = random.Random(13013)
    number = 0x0D00
    pairs = (model.PAIR_23, model.PAIR_34, model.PAIR_45)

    tracks, words = overflow_23_45_event(rng, number)
    copies = []
    for layer in (2, 4):
        follower = busy_layer_event(rng, number + 1 + layer, layer)
        result = case.event(words)
        check_in_time(case, words, result)
        case.event(follower)
        case.drain()
        copies.append(result)
    result = copies[0]
    assert copies[0].words == copies[1].words
    assert result.flags["segment_overflow"]
    assert [len(result.segments[p]) > model.REGION_SIZE[p] for p in pairs] == [True, False, True]
    assert len(result.segments[model.PAIR_23]) >= 120 and len(result.segments[model.PAIR_45]) >= 120
    assert [store_place(result, model.PAIR_23, hits, (2, 3)) for hits in tracks] == [84, 85, 86]
    assert [store_place(result, model.PAIR_45, hits, (4, 5)) for hits in tracks] == [83, 85, 84]
    check_chain(result, case.config, tracks[0])
    assert len(result.windows) == 1
    number += 8

    tracks, words = overflow_34_event(rng, number)
    copies = []
    for layer in (2, 4):
        follower = busy_layer_event(rng, number + 1 + layer, layer)
        result = case.event(words)
        check_in_time(case, words, result)
        case.event(follower)
        case.drain()
        copies.append(result)
    result = copies[0]
    assert copies[0].words == copies[1].words
    assert result.flags["segment_overflow"]
    assert [len(result.segments[p]) > model.REGION_SIZE[p] for p in pairs] == [False, True, False]
    assert len(result.segments[model.PAIR_34]) >= 120
    assert [store_place(result, model.PAIR_34, hits, (3, 4)) for hits in tracks] == [84, 85]
    check_chain(result, case.config, tracks[0])
    assert len(result.windows) == 1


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
