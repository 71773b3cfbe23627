#!/usr/bin/env python3
# =============================================================================
# test_model.py : hand-worked checks of the reference model
# =============================================================================

import itertools
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gemfish_model as model  # noqa: E402

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print("FAIL %s: got %r, expected %r" % (name, got, expected))


def event(number, hits, extra_words=()):
    words = [model.header_word(number)]
    padded = list(hits) + ([model.make_hit(7, 0, 0)] if len(hits) % 2 else [])
    for k in range(0, len(padded), 2):
        words.append(model.make_word(padded[k], padded[k + 1]))
    words.extend(extra_words)
    words.append(model.trailer_word())
    return words


def run(words, config=None, lanes=16):
    results, errors = model.run_stream(words, config or model.Config(), lanes)
    return results, errors


def trailer_fields(word):
    return {
        "type": word >> 60,
        "framing": (word >> 58) & 1,
        "truncated": (word >> 57) & 1,
        "window_overflow": (word >> 56) & 1,
        "neighbour_overflow": (word >> 55) & 1,
        "segment_overflow": (word >> 54) & 1,
        "pixel_overflow": (word >> 53) & 1,
        "hit_overflow": (word >> 52) & 1,
        "sweeps": (word >> 50) & 3,
        "matches": (word >> 40) & 0x3FF,
        "windows": (word >> 35) & 0x1F,
        "segments": (word >> 26) & 0x1FF,
        "pixels": (word >> 16) & 0x3FF,
        "number": word & 0xFFFF,
    }


H = model.make_hit

# -----------------------------------------------------------------------------
# One straight track
# -----------------------------------------------------------------------------
track = [H(layer, 1000 + 10 * layer, 2000 + 20 * layer, 3) for layer in range(6)]
results, errors = run(event(7, track[2:] + track[:2]))
words = results[0].words
check("track header", words[0], 0xC000_0000_0000_0007)
# p2 1020, p3 1030: p1 1010, p0 1000; z2 2040, z3 2060: z1 2020, z0 2000
check("track window", words[1], 0xD000_0000_0000_0000 | (984 << 36) | (1026 << 24) | (1968 << 12) | 2052)
check("track pixels", words[2], (track[1] << 32) | track[0])
check("track trailer", trailer_fields(words[3]), dict(
    type=0xE, framing=0, truncated=0, window_overflow=0, neighbour_overflow=0,
    segment_overflow=0, pixel_overflow=0, hit_overflow=0, sweeps=2, matches=2,
    windows=1, segments=3, pixels=2, number=7))
check("track errors", errors, 0)
check("track segment words", [s.word() for s in sorted(results[0].store.values(), key=lambda s: s.address)], [
    (0 << 62) | (0 << 55) | (0 << 48) | (1020 << 36) | (2040 << 24) | (1030 << 12) | 2060,
    (1 << 62) | (0 << 55) | (0 << 48) | (1030 << 36) | (2060 << 24) | (1040 << 12) | 2080,
    (2 << 62) | (0 << 55) | (0 << 48) | (1040 << 36) | (2080 << 24) | (1050 << 12) | 2100,
])
check("track addresses", sorted(results[0].store), [0, 86, 171])
check("track neighbours", results[0].neighbours, {86: [171], 0: [86]})
check("track neighbour entry", model.neighbour_entry([171, 172, 5]), 0x05AC_AB)

# -----------------------------------------------------------------------------
# Windows at the bounds, cuts at the bounds
# -----------------------------------------------------------------------------
def chain(p, z, dp=(0, 0, 0), dz=(0, 0, 0)):
    return [H(2, p[0], z[0]), H(3, p[1], z[1]), H(4, p[2], z[2]), H(5, p[3], z[3])]


edge = chain((100, 132, 164, 196), (500, 564, 628, 692))
results, _ = run(event(1, edge))
check("window at bound", len(results[0].windows), 1)
edge = chain((100, 133, 165, 197), (500, 564, 628, 692))
results, _ = run(event(1, edge))
check("phi window plus one", len(results[0].store), 2)
edge = chain((100, 132, 164, 196), (500, 565, 629, 693))
results, _ = run(event(1, edge))
check("z window plus one", len(results[0].store), 2)

# Slopes 32/64 then 24/52: differences exactly the default cut (8, 12)
bent = chain((100, 132, 156, 180), (500, 564, 616, 668))
results, _ = run(event(1, bent))
check("cut at bound", (results[0].neighbours[0], results[0].neighbours[86]), ([86], [171]))
bent = chain((100, 132, 155, 178), (500, 564, 616, 668))
results, _ = run(event(1, bent))
check("phi cut plus one", results[0].neighbours[0], [])
check("phi cut plus one no window", len(results[0].windows), 0)
bent = chain((100, 132, 156, 180), (500, 564, 615, 666))
results, _ = run(event(1, bent))
check("z cut plus one", results[0].neighbours[0], [])

# cut_345 governs pair 3-4 to 4-5, cut_234 pair 2-3 to 3-4
config = model.Config(cut_234=(0, 0), cut_345=(8, 12))
bent = chain((100, 132, 164, 190), (500, 564, 628, 692))
results, _ = run(event(1, bent), config)
check("cut_345 used for 34", results[0].neighbours[86], [171])
check("cut_234 used for 23", results[0].neighbours[0], [86])
config = model.Config(cut_234=(8, 12), cut_345=(0, 0))
results, _ = run(event(1, bent), config)
check("cut_345 zero", results[0].neighbours[86], [])

# Window clamp at both ends
low = chain((10, 40, 70, 100), (5, 60, 115, 170))
results, _ = run(event(1, low))
# p2 10, p3 40: p1 -20, p0 -50; z2 5, z3 60: z1 -50, z0 -105
check("clamp low", results[0].windows[0], (0, 0, 0, 0))
high = chain((4090, 4070, 4050, 4030), (4000, 3950, 3900, 3850))
results, _ = run(event(1, high))
# p1 4110, p0 4130; z1 4050, z0 4100
check("clamp high", results[0].windows[0], (4094, 4095, 4018, 4095))

# -----------------------------------------------------------------------------
# Loading, empty slots and overflow
# -----------------------------------------------------------------------------
pixels = [H(k % 2, 50 + k, 60 + k, k % 32) for k in range(515)]
words = event(3, [])
body = [model.make_word(pixels[k], pixels[k + 1]) for k in range(0, 514, 2)]
body.append(model.make_word(H(6, 0, 0), pixels[514]))
body.append(model.make_word(H(7, 1, 1), H(7, 2, 2)))
words = [words[0]] + body + [words[-1]]
results, errors = run(words)
check("pixel overflow kept", len(results[0].pixels), 512)
check("pixel overflow flag", results[0].flags["pixel_overflow"], True)
check("pixel overflow last kept", results[0].pixels[-1], pixels[511])
check("empty event sweeps", trailer_fields(results[0].words[-1])["sweeps"], 1)
check("empty event words", len(results[0].words), 2)

hits = [H(3, 300 + k, 40 * (k % 100)) for k in range(130)]
results, _ = run(event(4, hits))
check("hit overflow kept", len(results[0].outer[3]), 128)
check("hit overflow flag", results[0].flags["hit_overflow"], True)
check("hit overflow numbering", results[0].outer[3][127], (427, 40 * 27))

# Lower half taken first, empty codes skipped, upper code 6 is a framing word
a, b, c = H(0, 10, 10), H(1, 11, 11), H(0, 12, 12)
words = [model.header_word(5), model.make_word(H(6, 0, 0), a), model.make_word(b, H(7, 0, 0)),
         model.make_word(H(7, 0, 0), c), model.trailer_word()]
results, errors = run(words)
check("empty slots", results[0].pixels, [a, b, c])

# -----------------------------------------------------------------------------
# Framing errors
# -----------------------------------------------------------------------------
words = ([model.make_word(a, b), model.trailer_word()]
         + [model.header_word(9), model.make_word(a, b), model.header_word(10) | (0x3FF << 20),
            model.trailer_word() | 0xABCD]
         + [model.make_word(a, b)])
results, errors = run(words)
check("framing errors", errors, 4)
check("framing event number", [r.number for r in results], [9])
check("framing flag", trailer_fields(results[0].words[-1])["framing"], 1)
check("framing pixels", trailer_fields(results[0].words[-1])["pixels"], 2)

# -----------------------------------------------------------------------------
# Pixel packing
# -----------------------------------------------------------------------------
track = [H(layer, 1000 + 10 * layer, 2000 + 20 * layer, 3) for layer in range(6)]
inside = [H(0, 984, 1968, 1), H(1, 1026, 2052, 2), H(0, 1000, 2000, 3)]
outside = [H(0, 983, 2000, 4), H(1, 1027, 2000, 5), H(0, 1000, 1967, 6), H(1, 1000, 2053, 7)]
results, _ = run(event(2, track[2:] + [inside[0], outside[0], inside[1], outside[1], outside[2],
                                       outside[3], inside[2]]))
check("pixel words", results[0].words[2:-1], [(inside[1] << 32) | inside[0], (0xFFFFFFFF << 32) | inside[2]])
check("pixel count", trailer_fields(results[0].words[-1])["matches"], 3)

# -----------------------------------------------------------------------------
# Block formation and segment order
# -----------------------------------------------------------------------------
def sector_hits(layer, counts, z=100):
    hits = []
    for s, count in enumerate(counts):
        hits += [H(layer, 256 * s + 10 + k, z) for k in range(count)]
    return hits


counts3 = [0, 2, 1, 0, 3, 0, 0, 5, 0, 0, 0, 0, 0, 0, 1, 1]
counts5 = [0, 1, 2, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0]
results, _ = run(event(1, sector_hits(3, counts3) + sector_hits(5, counts5)), lanes=4)
blocks = [(b.first, b.last, len(b.lane3), len(b.lane5), b.stream_first, b.stream_last) for b in results[0].blocks]
# s1: 2+1 <= 4 and 1+2 <= 4 -> one block 1-2; s4 alone (s5 empty but pair fits): 4-5;
# s7: 5 > 4 -> two blocks; s9: 0+0 -> 9-10; s14, s15 -> 14-15
check("blocks", blocks, [(1, 2, 3, 3, 0, 3), (4, 5, 3, 0, 3, 6), (7, 7, 4, 0, 6, 8),
                         (7, 7, 1, 0, 6, 8), (9, 10, 0, 1, 8, 11), (14, 15, 2, 0, 13, 15)])
check("block lanes newest first", results[0].blocks[2].lane3, [10, 9, 8, 7])
check("block lanes split", results[0].blocks[3].lane3, [6])
check("block lanes two sectors", results[0].blocks[0].lane3, [1, 0, 2])

# Segment order: block, stream position, lane
l3 = [H(3, 240, 1000), H(3, 250, 1000)]
l4 = [H(4, 245, 1010), H(4, 255, 1010), H(4, 262, 1010)]
results, _ = run(event(1, l3 + l4))
order = [(s.inner_index, s.outer_index) for s in results[0].segments[model.PAIR_34]]
# layer 3 lanes: hit 1 then hit 0; layer 4 stream: 2 (sector 1) after 1, 0 (sector 0)
check("segment order", order, [(1, 1), (0, 1), (1, 0), (0, 0), (1, 2), (0, 2)])
check("segment addresses", [s.address for s in results[0].segments[model.PAIR_34]], list(range(86, 92)))

# -----------------------------------------------------------------------------
# Region overflow and neighbour limit
# -----------------------------------------------------------------------------
l2 = [H(2, 500 + k, 1000) for k in range(10)]
l3 = [H(3, 505 + k, 1000) for k in range(9)]
results, _ = run(event(1, l2 + l3))
check("region 23 overflow", (len(results[0].segments[model.PAIR_23]), len(model.stored(results[0], 0))), (90, 86))
check("region 23 overflow flag", results[0].flags["segment_overflow"], True)
check("region 23 last address", max(results[0].store), 85)

# One 2-3 segment with six 3-4 candidates, only the last two of which continue
l2 = [H(2, 1000, 1000)]
l3 = [H(3, 1000, 1000)]
l4 = [H(4, 1000 + 4 * k, 1000) for k in range(6)]
l5 = [H(5, 1000, 1000), H(5, 1008, 1000)]
results, _ = run(event(1, l2 + l3 + l4 + l5), model.Config(cut_345=(0, 0), cut_234=(32, 12)))
r = results[0]
check("neighbour overflow flag", r.flags["neighbour_overflow"], True)
check("neighbour first four", [r.store[a].outer_index for a in r.neighbours[0]], [5, 4, 3, 2])
check("neighbour limit hides chain", len(r.windows), 0)
check("neighbour limit sweeps", r.sweeps, 2)
check("continuing 3-4 segments", [r.states[s.address] for s in model.stored(r, model.PAIR_34)], [0, 0, 0, 0, 1, 1])

# -----------------------------------------------------------------------------
# Cellular automaton and window overflow
# -----------------------------------------------------------------------------
hits = []
for k in range(17):
    hits += chain((100, 110, 120, 130), (100 + 200 * k, 110 + 200 * k, 120 + 200 * k, 130 + 200 * k))
results, _ = run(event(1, hits))
r = results[0]
check("17 chains", len(r.chains), 17)
check("16 windows", len(r.windows), 16)
check("window overflow", r.flags["window_overflow"], True)
check("windows in address order", [w[2] for w in r.windows],
      sorted([w[2] for w in r.chain_windows], reverse=True)[:16])

# 2-3 with a 3-4 neighbour that has no 4-5: state 1, no window
results, _ = run(event(1, chain((100, 110, 120, 900), (100, 110, 120, 900))))
r = results[0]
check("partial chain states", (r.states[0], r.states[86]), (1, 0))
check("partial chain window", len(r.windows), 0)
check("partial chain sweeps", r.sweeps, 2)
results, _ = run(event(1, chain((100, 110, 900, 900), (100, 110, 900, 900))))
check("no neighbour sweeps", results[0].sweeps, 1)

# -----------------------------------------------------------------------------
# Neighbour entry rule
# -----------------------------------------------------------------------------
def refused(address, addresses):
    try:
        model.check_entry(address, addresses)
    except ValueError:
        return True
    return False


def refused_write(result):
    try:
        model.find_neighbours(result, model.Config())
    except ValueError:
        return True
    return False


check("entry 23 at bounds", refused(85, [86, 170, 0, 86]), False)
check("entry 34 at bounds", refused(86, [0, 255, 171, 255]), False)
check("entry empty", [refused(a, [0, 0, 0, 0]) for a in (0, 170, 255)], [False, False, False])
check("entry 23 names 23", refused(0, [86, 85]), True)
check("entry 23 names 45", refused(85, [171]), True)
check("entry 34 names 34", refused(170, [171, 170]), True)
check("entry 34 names 23", refused(86, [0, 0, 25]), True)
check("entry 45 not empty", refused(171, [172]), True)
check("entry beyond store", refused(0, [256]), True)

# A pair 4-5 segment given a pair 2-3 address is refused where the entry of
# its pair 3-4 neighbour is written
results, _ = run(event(7, track[2:] + track[:2]))
results[0].store[171].address = 25
check("entry refused when written", refused_write(results[0]), True)

# -----------------------------------------------------------------------------
# Every segment found exactly once
# -----------------------------------------------------------------------------
generator = random.Random(5)
for trial in range(40):
    lanes = generator.choice([1, 2, 5, 12, 16, 18])
    config = model.Config(window_23=(generator.randint(0, 255), generator.randint(0, 800)),
                          window_34=(generator.randint(0, 255), generator.randint(0, 800)),
                          window_45=(generator.randint(0, 255), generator.randint(0, 800)))
    hits = []
    for layer in range(2, 6):
        centre = generator.randint(0, 4095)
        for _ in range(generator.randint(0, 40)):
            phi = min(4095, max(0, int(generator.gauss(centre, 300))))
            hits.append(H(layer, phi, generator.randint(0, 4095)))
    generator.shuffle(hits)
    results, _ = run(event(1, hits), config, lanes)
    r = results[0]
    for pair, window in ((0, config.window_23), (1, config.window_34), (2, config.window_45)):
        inner = r.outer[pair + 2]
        outer = r.outer[pair + 3]
        expected = sorted((i, o) for i, o in itertools.product(range(len(inner)), range(len(outer)))
                          if abs(outer[o][0] - inner[i][0]) <= window[0]
                          and abs(outer[o][1] - inner[i][1]) <= window[1])
        found = sorted((s.inner_index, s.outer_index) for s in r.segments[pair])
        if found != expected:
            check("exactly once, trial %d pair %d" % (trial, pair), found, expected)

# -----------------------------------------------------------------------------
# Lanes parsed from the top level
# -----------------------------------------------------------------------------
check("lanes range", 12 <= model.read_lanes() <= 20, True)

if failures:
    print("%d checks failed" % len(failures))
    sys.exit(1)
print("model checks passed")
