#!/usr/bin/env python3
import copy
import os
import random
import sys

import tiler_model as tm

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
STAMP = "// made by model/gen_cases.py\n"

OP = {"prim": 0x01, "delay": 0x02, "write": 0x03, "fence": 0x04, "stray": 0x05,
      "wait": 0x06, "check": 0x07, "error": 0x08, "core_reset": 0x09, "resume": 0x0A,
      "ring_reset": 0x0B, "latency": 0x0C, "forward": 0x0D, "mode": 0x0E, "lanes": 0x0F,
      "ring_pulse": 0x10, "test_reset": 0x11, "rate": 0x12, "drain": 0x13, "fences": 0x14, "end": 0xFF}

RATE_OPEN = 1
RATE_CLOSE = 2
RATE_EACH = 1

WORKLOAD = 1
FIXED_RESPONSE = 2
SCREEN_WIDTH = 2048
SCREEN_HEIGHT = 1024


# Smallest threshold and ring for any lane count: two blocks in flight, a refill for every tile, the next
# region with the largest skip at the ring end, and three spares for each of six lanes.
MAX_LANES = max(tm.LANE_COUNTS)
DEFAULT_LANES = 4
BLOCK_MAX = tm.block_chunks(tm.VERTS_PER_BLOCK)


def region_start(width, height):
    region = tm.region_chunks(width, height)
    return region + max(region, BLOCK_MAX) - 1 + tm.SPARES_PER_LANE * MAX_LANES


def threshold(width, height):
    return 2 * BLOCK_MAX + width * height + region_start(width, height)


def smallest_ring(width, height):
    chunks = region_start(width, height) + BLOCK_MAX + threshold(width, height)
    return -(-chunks // tm.CHUNKS_PER_PAGE)


def box(x0, y0, x1, y1):
    return max(0, min(x0, 4095)), max(0, min(y0, 4095)), max(0, min(x1, 4095)), max(0, min(y1, 4095))


class Case:
    def __init__(self, name, seed, serialized=False, lanes=None):
        self.name = name
        self.random = random.Random(seed)
        self.serialized = serialized
        self.lanes = lanes
        self.events = []
        self.vertices = []
        self.mismatches = []
        variants = tm.variants(serialized, lanes)
        self.machines = [tm.Machine(v, self.vertices, plan=(k == 0)) for k, v in enumerate(variants)]
        self.machine = self.machines[0]
        self.fenced = 0

    def add(self, *event):
        self.events.append(event)
        for machine in self.machines:
            machine.step(event)

    def snapshot(self):
        return copy.deepcopy((self.events, self.vertices, self.mismatches, self.machines, self.fenced))

    def restore(self, state):
        self.events, self.vertices, self.mismatches, self.machines, self.fenced = state
        self.machine = self.machines[0]

    def agree(self):
        shapes = set()
        for m in self.machines:
            shapes.add((m.pushed, tuple((r.number, r.partial, len(r.blocks)) for r in m.regions)))
        return len(shapes) == 1

    def mode(self, gap, aw_low, w_low, b_delay, flags=0):
        self.add("mode", gap, aw_low, w_low, b_delay, flags)

    def configure(self, base_page, pages, threshold, width, height, enable=True):
        self.add("write", tm.RING_BASE, base_page)
        self.add("write", tm.RING_SIZE, pages)
        self.add("write", tm.FENCE_THRESHOLD, threshold)
        self.add("write", tm.REGION_SIZE, width | height << 8)
        if enable:
            self.add("write", tm.CONTROL, 1)

    def prim(self, indices, rect, last=False):
        self.add("prim", tm.prim_data(*indices, *rect), bool(last))

    def check(self, offset, mask):
        self.add("check", offset, mask)

    def wait(self, count):
        self.add("wait", count)

    def fence(self):
        self.add("fence")
        self.fenced += 1

    def fences(self, count):
        self.add("fences", count)
        self.fenced += count

    def fence_all(self):
        while self.fenced < self.machine.pushed:
            self.fence()

    def mismatch_next_vertex(self):
        self.mismatches.append(self.machine.vertex_pointer)

    def delay(self, cycles):
        self.add("delay", cycles)

    def strip(self, count, start_index, x, y, step=12, height=24, last=False):
        # zig-zag strip, one new vertex per primitive
        for k in range(count):
            a = start_index + k
            px = x + step * (k // 2)
            rect = box(px, y, px + step + step // 2, y + height)
            self.prim((a & 0xFFFF, (a + 1) & 0xFFFF, (a + 2) & 0xFFFF), rect,
                      last and k == count - 1)

    def random_rect(self, width, height):
        r = self.random.random()
        w_px = width * 32
        h_px = height * 32
        if r < 0.05:
            x = self.random.randrange(0, 4000)
            return box(x + 10, 5, x, 20)
        if r < 0.10:
            return box(w_px + 5, 0, w_px + 60, 40)
        if r < 0.15:
            return box(0, 0, 4095, 4095)
        if r < 0.50:
            x = self.random.randrange(0, w_px)
            y = self.random.randrange(0, h_px)
            return box(x, y, x + self.random.randrange(0, 24), y + self.random.randrange(0, 24))
        x = self.random.randrange(0, w_px)
        y = self.random.randrange(0, h_px)
        return box(x, y, x + self.random.randrange(0, 160), y + self.random.randrange(0, 120))

    def random_prims(self, count, width, height, pool, last=True):
        for k in range(count):
            if self.random.random() < 0.5:
                indices = [self.random.randrange(pool) for _ in range(3)]
            else:
                base = self.random.randrange(pool)
                indices = [base, (base + 1) % pool, (base + 2) % pool]
            if self.random.random() < 0.08:
                indices[1] = indices[0]
            self.prim(indices, self.random_rect(width, height), last and k == count - 1)

    def write(self):
        for beat in self.mismatches:
            self.vertices[beat] ^= 0x8000
        resumes = iter(self.machine.resume_points)
        events = []
        for event in self.events:
            if event[0] == "resume" and event[1] is None:
                event = ("resume", next(resumes))
            events.append(event)
        self.events = events
        result = tm.run(self.events, self.vertices, self.serialized, self.lanes)
        for r in result.regions:
            if (r.threshold < threshold(r.width, r.height)
                    or r.ring_chunks < smallest_ring(r.width, r.height) * tm.CHUNKS_PER_PAGE):
                raise tm.StimulusError("%s: region %d of %dx%d has a threshold of %d and a ring of %d chunks"
                                       % (self.name, r.number, r.width, r.height, r.threshold, r.ring_chunks))
        if result.vertex_pointer != len(self.vertices):
            raise tm.StimulusError("%s: %d vertex beats offered, %d taken"
                                   % (self.name, len(self.vertices), result.vertex_pointer))
        checks = iter(result.checks)
        stim = []
        for event in self.events:
            kind = event[0]
            word = OP[kind] << 120
            if kind == "prim":
                word |= event[1] | int(event[2]) << 96
            elif kind in ("delay", "wait", "error", "resume", "lanes", "fences"):
                word |= event[1]
            elif kind == "write":
                word |= event[1] << 64 | event[2]
                if len(event) > 3:
                    word |= 1 << 100 | event[3] << 88
            elif kind == "check":
                offset, mask, value = next(checks)
                word |= offset << 64 | mask << 32 | value
            elif kind == "core_reset":
                flags, period, low, high = (tuple(event[1:]) + (0, 0, 0))[:4]
                word |= high << 24 | low << 16 | period << 8 | flags
            elif kind == "rate" or (kind == "drain" and event[1] == RATE_OPEN):
                action, number, label, flags = (tuple(event[1:]) + (0,))[:4]
                word |= int.from_bytes(label.encode("ascii"), "big") << 32 | flags << 16 | number << 8 | action
            elif kind == "drain":
                action, allowed, entries = event[1:]
                word |= entries << 64 | allowed << 32 | action
            elif kind == "latency":
                word |= event[2] << 32 | event[1]
                if len(event) > 3:
                    word |= 1 << 80 | event[3] << 64
            elif kind == "mode":
                gap, aw_low, w_low, b_delay, flags = event[1:]
                word |= flags << 32 | b_delay << 24 | w_low << 16 | aw_low << 8 | gap
            stim.append(word)
        stim.append(OP["end"] << 120)
        expected = [0xE0 << 56 | (self.lanes or 0) << 40 | len(result.regions)]
        for r in result.regions:
            expected.append(0xA1 << 56 | r.epoch << 48 | r.number << 32 | int(r.partial) << 16
                            | r.height << 8 | r.width)
            expected.append(0xA2 << 56 | len(r.blocks) << 32 | len(r.tiles))
            for b in r.blocks:
                expected.append(0xB1 << 56 | len(b.prims) << 8 | len(b.beats))
                for s0, s1, s2 in b.prims:
                    expected.append(s0 | s1 << 8 | s2 << 16)
                expected.extend(b.beats)
            for t in sorted(r.tiles):
                entries = r.tiles[t]
                expected.append(0xC1 << 56 | t << 32 | len(entries))
                for ordinal, mask in entries:
                    expected.append(ordinal << 32 | mask)
        expected.append(0xF2 << 56 | len(self.vertices))
        os.makedirs(CASES, exist_ok=True)
        with open(os.path.join(CASES, self.name + ".stim"), "w") as f:
            f.write(STAMP)
            f.writelines("%032x\n" % w for w in stim)
        with open(os.path.join(CASES, self.name + ".vtx"), "w") as f:
            f.write(STAMP)
            f.writelines("%04x\n" % v for v in self.vertices)
        with open(os.path.join(CASES, self.name + ".exp"), "w") as f:
            f.write(STAMP)
            f.writelines("%016x\n" % w for w in expected)
        entries = sum(len(e) for r in result.regions for e in r.tiles.values())
        prims = sum(1 for e in self.events if e[0] == "prim")
        print("%-12s %5d events %5d primitives %5d vertices %3d regions %6d entries %2d wrapped blocks"
              % (self.name, len(stim), prims, len(self.vertices), len(result.regions), entries,
                 result.wrapped))
        return result


# sustained strip over the whole screen, fabric always ready
def workload():
    c = Case("workload", 1)
    c.mode(0, 0, 0, 2, WORKLOAD)
    c.configure(0x00100, 256, threshold(64, 32), 64, 32)
    count = 3072
    index = 0
    row = 0
    per_row = 2 * (SCREEN_WIDTH // 12) - 4
    done = 0
    while done < count:
        n = min(per_row, count - done)
        y = (row * 52 + 7) % (SCREEN_HEIGHT - 30)
        c.strip(n, index, 3 + (row % 3) * 5, y, last=(done + n == count))
        index += n + 2
        done += n
        row += 1
    c.wait(1)
    c.check(tm.STATUS, 0x3E)
    c.check(tm.REGIONS, 0xFFFFFFFF)
    c.fence()
    return c


# region start and close, sticky bits, configuration in mid-region, back-pressure
def regions():
    c = Case("regions", 2)
    c.mode(30, 30, 30, 20)
    c.add("stray")
    c.check(tm.STATUS, 0x3E)
    c.configure(0x0ABCD, 192, threshold(64, 32), 8, 4)
    c.check(tm.REGION_SIZE, 0xFFFFFFFF)
    c.random_prims(40, 8, 4, 60)
    c.wait(1)
    c.check(tm.STATUS, 0x1F3E)
    c.check(tm.REGIONS, 0xFFFFFFFF)
    c.fence()
    c.random_prims(30, 8, 4, 50, last=False)
    c.mismatch_next_vertex()
    c.random_prims(10, 8, 4, 50, last=False)
    c.add("write", tm.REGION_SIZE, 5 | 3 << 8)
    c.delay(300)
    c.random_prims(30, 8, 4, 50)
    # the next region follows at once, in its own size
    for k in range(25):
        c.prim((3 * k, 3 * k + 1, 3 * k + 2), c.random_rect(8, 4))
    c.wait(2)
    c.check(tm.STATUS, 0x1F3E)
    c.fence()
    c.add("write", tm.CONTROL, 3)
    c.delay(200)
    c.check(tm.STATUS, 0x1F3E)
    c.add("forward")
    # a block of 21 primitives with three new vertices each, then one of 32
    for k in range(40):
        c.prim((500 + k % 4, 501 + k % 4, 502), c.random_rect(5, 3))
    c.add("write", tm.REGION_SIZE, 64 | 32 << 8)
    c.delay(300)
    c.random_prims(20, 5, 3, 40)
    c.prim((1, 2, 3), box(2016, 992, 2047, 1023))
    c.prim((2, 3, 4), box(2000, 980, 4095, 4095))
    c.prim((4, 5, 6), box(0, 0, 4095, 31))
    c.prim((6, 7, 8), box(0, 0, 31, 4095))
    c.wait(3)
    c.fence()
    c.add("write", tm.CONTROL, 0)
    c.delay(300)
    c.random_prims(30, 64, 32, 80)
    c.wait(4)
    c.delay(300)
    c.check(tm.STATUS, 0x1F3F)
    c.check(tm.CONTROL, 0xFFFFFFFF)
    c.fence()
    c.check(tm.STATUS, 0x1F3F)
    continuation_config(c, 0x0B000, 1000)
    return c


# Partial regions on a small ring that laps, with a block granted at its end. The lane count moves the
# tail by three spares a region, so which block trips the threshold depends on it: the bench learns the
# lane count from TAIL after the first region start and continues with that count's files. Once enable
# is cleared and every region fenced, a ring of its own takes fences while a continuation's grants run.
def smallring(lanes):
    name = "smallring" if lanes == DEFAULT_LANES else "smallring.lanes%d" % lanes
    c = Case(name, 3, serialized=True, lanes=lanes)
    c.mode(10, 20, 20, 10)
    width, height = 4, 4
    c.configure(0x00200, smallest_ring(width, height), threshold(width, height), width, height)
    c.add("lanes", tm.region_chunks(width, height))
    index = 0
    block = 0
    finished = False
    while not finished:
        # pick a block size that every allocator order closes alike
        for strip in (32, 26, 20, 29, 23, 14, 8):
            state = c.snapshot()
            try:
                pushed = c.machine.pushed
                for k in range(32):
                    a = index + min(k, strip - 1)
                    if k % 4 == 3:
                        rect = box(0, 0, 4095, 4095)
                    else:
                        x = c.random.randrange(0, 100)
                        y = c.random.randrange(0, 100)
                        rect = box(x, y, x + c.random.randrange(0, 40), y + c.random.randrange(0, 40))
                    c.prim((a, a + 1, a + 2), rect)
                    if k == 0:
                        if c.machine.pushed > pushed:
                            c.wait(c.machine.pushed)
                            c.fence_all()
                        c.delay(150)
                        if block >= 40 and c.machine.pushed > pushed:
                            c.prim((a, a + 1, a + 2), box(0, 0, 4095, 4095), last=True)
                            finished = True
                            break
                if not finished:
                    probe = c.snapshot()
                    c.prim((index + 40, index + 41, index + 42), box(0, 0, 1, 1))
                    settled = c.agree()
                    c.restore(probe)
                else:
                    settled = c.agree()
            except (tm.StimulusError, tm.Ambiguous):
                settled = False
                finished = False
            if settled:
                break
            finished = False
            c.restore(state)
        else:
            raise tm.StimulusError("no block size closes alike in every allocator order")
        index += 40
        block += 1
    c.wait(c.machine.pushed)
    c.check(tm.STATUS, 0x1F3E)
    c.fence_all()
    settle(c, index)
    fence_grant(c)
    return c


# Fences taken while grants run back to back. Three one-primitive regions are pushed and held, and a region P
# of 44 primitives with three new vertices each follows on a ring of five pages. The threshold lies one chunk
# above what P's first block grant leaves, so P closes partial after block 0 and its continuation C starts
# with its region grant and 3 x LANES spare grants in consecutive cycles. The stream holds before primitive
# 42, which closes C's first block, so that the three fences come in consecutive cycles at C's region grant
# and the primitive 14 cycles after them. That block's grant must count the fenced chunks, so C is whole.
# With six lanes the spare grants run on up to that block grant. The block must be idle with no fence
# outstanding, so that the new ring is taken and the allocator starts again.
def fence_grant(c):
    c.mode(0, 0, 0, 2, FIXED_RESPONSE)
    width, height = 2, 1
    pages = 5
    spares = tm.SPARES_PER_LANE * c.lanes
    single = tm.region_chunks(width, height) + spares + tm.block_chunks(3)
    first = tm.region_chunks(width, height) + spares + tm.block_chunks(63)
    c.configure(0x00500, pages, pages * tm.CHUNKS_PER_PAGE - 3 * single - first + 1, width, height)
    rect = box(3, 3, 32 + 20, 20)
    for k in range(3):
        c.prim((3 * k, 3 * k + 1, 3 * k + 2), rect, last=True)
    c.wait(c.machine.pushed)
    for k in range(44):
        if k == 42:
            c.delay(26)
            c.fences(3)
            c.delay(13)
        a = 100 + 3 * k
        c.prim((a, a + 1, a + 2), rect, last=(k == 43))
    c.wait(c.machine.pushed)
    shape = [(r.partial, len(r.blocks)) for r in c.machine.regions[-5:]]
    if shape != [(False, 1)] * 3 + [(True, 1), (False, 2)]:
        raise tm.StimulusError("%s: regions close as %s" % (c.name, shape))
    c.check(tm.STATUS, 0x1F3F)
    c.fence_all()


# One region of many blocks on the smallest ring for its size, so that the threshold closes it partial
# again and again. Each block holds 31 primitives of a strip with two new vertices each, 63 vertices and 34
# chunks, and every fourth primitive covers the whole region. Each push is fenced 200 to 600 cycles after
# the bench sees it. Actions run before the primitives whose numbers key them.
def threshold_region(c, count, first_index, width, height, actions=None):
    actions = actions or {}
    for k in range(count):
        if k in actions:
            actions[k]()
        a = first_index + 2 * k
        if k % 4 == 3:
            rect = box(0, 0, 4095, 4095)
        else:
            x = c.random.randrange(0, 32 * width)
            y = c.random.randrange(0, 32 * height)
            rect = box(x, y, x + c.random.randrange(0, 40), y + c.random.randrange(0, 40))
        pushed = c.machine.pushed
        c.prim((a, a + 1, a + 2), rect, last=(k == count - 1))
        if c.machine.pushed > pushed and k < count - 1:
            c.wait(c.machine.pushed)
            c.delay(c.random.randrange(200, 601))
            c.fence_all()
    c.wait(c.machine.pushed)
    if not c.agree():
        raise tm.StimulusError("%s: the allocator orders close the region differently" % c.name)


# Enable is cleared, and a region that it started at the last push ends with one primitive, so that the
# next configuration starts nothing before its CONTROL write.
def settle(c, index):
    c.add("write", tm.CONTROL, 0)
    if c.machine.region is not None:
        c.prim((index, index + 1, index + 2), box(0, 0, 31, 31), last=True)
        c.wait(c.machine.pushed)
    c.fence_all()


# A region closed partial continues while enable is 0, after CONTROL = 0 is written at its 41st primitive
# (how = "control"), or after a ring reset there (how = "ring"). Each continuation keeps the region's 4 x 4
# size and threshold, and the core stays idle after its last primitive.
def continuation_case(c, how, base_page, first_index):
    settle(c, first_index - 3)
    c.configure(base_page, smallest_ring(4, 4), threshold(4, 4), 4, 4)
    if how == "control":
        action = lambda: c.add("write", tm.CONTROL, 0)
    else:
        action = lambda: c.add("ring_reset")
    before = c.machine.pushed
    threshold_region(c, 400, first_index, 4, 4, {40: action})
    if c.machine.pushed - before < 3 or not any(r.partial for r in c.machine.regions[before:]):
        raise tm.StimulusError("%s: the region is not closed partial" % c.name)
    c.delay(300)
    c.check(tm.STATUS, 0x1F3F)
    c.check(tm.REGIONS, 0xFFFFFFFF)
    c.check(tm.CONTROL, 0xFFFFFFFF)
    c.fence_all()


# REGION_SIZE and FENCE_THRESHOLD written while a 4 x 4 region is open, on a ring and threshold that a 6 x 5
# region needs. Its continuation stays 4 x 4 and keeps the threshold taken at its start, under which its
# three blocks close it whole (the new threshold of 390 would close it after two). The next region after
# its last primitive takes the new values.
def continuation_config(c, base_page, first_index):
    settle(c, first_index - 3)
    c.configure(base_page, smallest_ring(6, 5), threshold(6, 5), 4, 4)
    before = c.machine.pushed
    threshold_region(c, 250, first_index, 4, 4, {
        40: lambda: c.add("write", tm.REGION_SIZE, 6 | 5 << 8),
        41: lambda: c.add("write", tm.FENCE_THRESHOLD, 390)})
    regions = c.machine.regions[before:]
    if not regions[0].partial or any((r.width, r.height, r.threshold) != (4, 4, threshold(6, 5)) for r in regions):
        raise tm.StimulusError("%s: the region does not continue in its own size" % c.name)
    c.fence_all()
    c.random_prims(20, 6, 5, 40)
    c.wait(c.machine.pushed)
    c.check(tm.STATUS, 0x1F3E)
    c.fence_all()


# Chunk offsets past bit 12 of the ring, a tile list that passes 511 entries, and a ring and threshold of
# more than 2^19 chunks.
def bigring():
    c = Case("bigring", 12)
    c.mode(0, 0, 0, 4)
    c.configure(0x08000, 256, threshold(64, 32), 64, 32)
    c.prim((1, 2, 3), box(0, 0, 40, 40))
    c.prim((4, 5, 6), box(0, 0, 40, 40), last=True)
    for k in range(2):
        c.prim((1, 2, 3), box(600 * k, 0, 600 * k + 40, 40), last=True)
    c.wait(3)
    c.fence_all()

    # The fourth region's first chunks pass offset 8192 inside a row. Each place that the allocator
    # orders allow gets its own block on the four tiles around it.
    firsts = sorted({m.region.offset + 1 + 8 * 32 for m in c.machines})
    groups = sorted({(8191 - first) // 4 * 4 for first in firsts if (8191 - first) % 4 != 3})
    for tile in groups:
        x = 32 * (tile % 64)
        y = 32 * (tile // 64)
        for p in range(32):
            c.prim((7, 8, 9), box(x, y, x + 127, y + 31))

    # Lists on both sides of 8192 are appended together, and tiles fill their chunks in different blocks.
    for b in range(8):
        for p in range(32):
            a = 100 * b + p
            x = c.random.randrange(0, 1800)
            y = c.random.randrange(256, 760)
            rect = box(x, y, x + c.random.randrange(0, 640), y + c.random.randrange(0, 320))
            c.prim((a, a + 1, a + 2), rect)
    c.add("write", tm.REGION_SIZE, 1 | 1 << 8)
    c.delay(200)
    c.prim((5, 6, 7), box(0, 0, 4095, 4095), last=True)
    c.wait(4)
    c.fence_all()

    # 512 blocks on one tile of a 1 x 1 region
    for b in range(512):
        for p in range(32):
            if b == 511 and p == 31:
                c.add("write", tm.CONTROL, 0)
                c.delay(200)
            c.prim((1, 2, 3), box(0, 0, 10, 10), last=(b == 511 and p == 31))
    c.wait(5)
    c.fence_all()

    # threshold 71 chunks below a ring of 8,448 pages: the second block trips it at any lane count
    pages = 8448
    c.configure(0x10000, pages, pages * tm.CHUNKS_PER_PAGE - 71, 4, 4)
    for p in range(32):
        c.prim((1, 2, 3), box(4 * p, 4 * p, 4 * p + 3, 4 * p + 3))
    for p in range(22):
        a = 10 + 3 * p
        c.prim((a, a + 1, a + 2) if p < 21 else (10, 11, 200), box(40 * p, 0, 40 * p + 20, 30))
    c.prim((300, 301, 302), box(0, 0, 127, 127))
    c.wait(6)
    c.fence_all()
    c.prim((300, 301, 303), box(0, 0, 127, 127), last=True)
    c.wait(7)
    c.check(tm.STATUS, 0x1F3E)
    c.fence_all()

    # the region that enable started at the last push ends with one primitive, and the mesh follows
    c.add("write", tm.CONTROL, 0)
    c.prim((400, 401, 402), box(0, 0, 127, 127), last=True)
    c.wait(8)
    c.fence_all()
    mesh(c, 0x20000, 20000)
    return c


# A mesh of 3,072 triangles with one new vertex each, in blocks of 32 primitives and 34 vertices, on the
# smallest threshold of a full-screen region. Each box is 48 pixels square at a random place in an 8 x 8-tile
# window, so a block covers about 64 tiles with one entry each, in 64 combiner lines, and every tile fills a
# chunk in the same block once in seven. The fabric is always ready and the streams never pause, and both the
# primitives and the vertex beats must keep to two cycles each.
def mesh(c, base_page, first_index):
    c.mode(0, 0, 0, 2, FIXED_RESPONSE)
    c.configure(base_page, smallest_ring(64, 32) + 200, threshold(64, 32), 64, 32)
    count = 3072
    for i in range(count):
        if i == 0:
            c.add("rate", RATE_OPEN, 9, "mesh", RATE_EACH)
        if i == count - 1:
            c.add("rate", RATE_CLOSE, 9, "mesh")
        a = first_index + i
        indices = (a + 1, a, a + 2) if i % 2 else (a, a + 1, a + 2)
        x = c.random.randrange(0, 256)
        y = c.random.randrange(0, 256)
        c.prim(indices, box(x, y, x + 48, y + 48), last=(i == count - 1))
    c.wait(c.machine.pushed)
    c.check(tm.STATUS, 0x1F3E)
    c.fence_all()
    two_sram(c, first_index + count + 2000)


# One-entry lines in combiner SRAMs 0 and 1 only, on the mesh's ring and fabric. Block b takes tile columns
# 0, 32, 4 and 36 in turn over eight rows, and each row has two boxes over two tiles and two over one, so a
# block covers 48 tiles, 32 of them in SRAM 0 with the four of a row in one line slot and 16 in SRAM 1 with
# the two of a row in one slot, so every entry evicts a line that holds one entry. A block has 34 vertices,
# so the rate allows it 68 cycles.
def two_sram(c, first_index):
    blocks = 35
    for b in range(blocks):
        if b == 3:
            c.add("rate", RATE_OPEN, 10, "twosram")
        if b == blocks - 3:
            c.add("rate", RATE_CLOSE, 10, "twosram")
        x = (0, 32, 4, 36)[b % 4]
        top = 8 * (b // 4 % 4)
        n = first_index + 40 * b
        for p in range(32):
            y = top + p // 4
            left, right = ((x, x + 1), (x + 8, x + 9), (x + 16, x + 16), (x + 24, x + 24))[p % 4]
            indices = (n + p + 1, n + p, n + p + 2) if p % 2 else (n + p, n + p + 1, n + p + 2)
            c.prim(indices, box(32 * left + 3, 32 * y + 3, 32 * right + 20, 32 * y + 20))
    n = first_index + 40 * blocks
    c.prim((n, n + 1, n + 2), box(3, 3, 20, 20), last=True)
    c.wait(c.machine.pushed)
    c.check(tm.STATUS, 0x1F3E)
    c.fence_all()


# sixteen fences outstanding, and a region close that waits for the seventeenth
def fences16():
    c = Case("fences16", 4)
    c.mode(10, 10, 10, 8)
    c.configure(0x00300, 16, threshold(2, 2), 2, 2)
    for r in range(17):
        c.random_prims(1 + r % 3, 2, 2, 9)
    c.wait(16)
    c.check(tm.STATUS, 0x1F00)
    c.delay(600)
    c.check(tm.REGIONS, 0xFFFFFFFF)
    c.check(tm.STATUS, 0x1F00)
    c.fence()
    c.wait(17)
    c.check(tm.STATUS, 0x1F00)
    c.random_prims(3, 2, 2, 9)
    c.fence()
    c.wait(18)
    c.fence_all()
    c.check(tm.STATUS, 0x1F3E)
    continuation_case(c, "ring", 0x00400, 1000)
    return c


# error response on the first write of a region
def axierror():
    c = Case("axierror", 5)
    c.mode(20, 20, 20, 15)
    c.add("error", 1)
    c.configure(0x01000, 32, threshold(8, 8), 8, 8)
    c.random_prims(30, 8, 8, 40)
    c.wait(1)
    c.check(tm.STATUS, 0x3E)
    c.fence()
    # the fabric takes few beats, so the header lines of the close queue behind block and list lines
    c.mode(0, 90, 95, 40)
    c.random_prims(20, 8, 8, 40)
    c.wait(2)
    c.check(tm.STATUS, 0x3E)
    c.add("write", tm.CONTROL, 3)
    c.delay(200)
    c.check(tm.STATUS, 0x3E)
    c.fence()
    return c


# diagonal strip, 8 x 8 patches, same-slot evictions and the close latency
def binning():
    c = Case("binning", 6)
    c.mode(0, 0, 0, 4)
    c.configure(0x02000, 192, threshold(64, 32), 32, 32)
    # diagonal strip of one-tile triangles
    for k in range(32):
        a = k
        rect = box(32 * k + 4, 32 * k + 4, 32 * k + 20, 32 * k + 24)
        c.prim((a, a + 1, a + 2), rect)
    for k in range(32):
        a = 100 + k
        t = 31 - k
        c.prim((a, a + 1, a + 2), box(32 * t + 2, 32 * k + 2, 32 * t + 30, 32 * k + 30))
    # 8 x 8 tile patches, aligned and not
    for k in range(64):
        a = 200 + k
        ox = (k % 4) * 3 * 32 + (k % 3) * 5
        oy = (k // 8) * 32 + 7
        c.prim((a, a + 1, a + 2), box(ox, oy, ox + 255, oy + 255))
    # tiles sharing one combiner slot, appended in turn
    for k in range(96):
        a = 300 + (k % 3)
        tx = [0, 8, 16, 24][k % 4]
        ty = [0, 8, 16][(k // 4) % 3]
        c.prim((a, a + 1, a + 2), box(32 * tx + 1, 32 * ty + 1, 32 * tx + 3, 32 * ty + 3))
    c.prim((1, 2, 3), box(0, 0, 10, 10), last=True)
    c.wait(1)
    c.fence()
    # close latency: the seventh block that covers tile 0 fills its first chunk
    c.add("write", tm.REGION_SIZE, 64 | 32 << 8)
    c.delay(300)
    off = box(50, 50, 40, 40)
    for b in range(7):
        base = 1000 + 3 * b
        covering = 10 + b if b < 6 else 5
        for p in range(32):
            c.prim((base, base + 1, base + 2), box(4, 4, 8, 8) if p == covering else off)
    c.delay(200)
    c.add("latency", 1 << 5, 36)
    c.prim((1500, 1501, 1502), off)
    c.delay(100)
    c.prim((2000, 2001, 2002), box(3000, 3000, 3001, 3001), last=True)
    c.wait(2)
    c.fence()
    # Every row's span sits on the same banks as the row before, so a walk that reads a bank in
    # consecutive cycles stacks write-backs, and the next block appends to the same tiles. Spans of one
    # tile come first, then spans of two.
    c.add("write", tm.REGION_SIZE, 8 | 32 << 8)
    c.delay(300)
    c.add("write", tm.REGION_SIZE, 34 | 17 << 8)
    for b in range(6):
        for y in range(32):
            x = (0 if b < 4 else 2) + (0 if y % 2 == 0 else 4)
            span = 10 if b < 4 else 52
            a = 3000 + 40 * b + y
            c.prim((a, a + 1, a + 2), box(32 * x + 3, 32 * y + 3, 32 * x + span, 32 * y + 20),
                   last=(b == 5 and y == 31))
    c.wait(3)
    c.fence()

    # A region 34 tiles wide. Tiles (32, 0) and (4, 1) have the same tile index / 8 and the same bank, and
    # both are appended in every block, next to primitives spread over the whole region.
    for b in range(8):
        for p in range(32):
            a = 4000 + 40 * b + p
            if p == 0:
                rect = box(32 * 32 + 3, 3, 32 * 32 + 20, 20)
            elif p == 1:
                rect = box(4 * 32 + 5, 32 + 5, 4 * 32 + 25, 32 + 25)
            elif p == 2 and b % 2 == 0:
                rect = box(0, 0, 4095, 4095)
            elif p == 3:
                rect = box(33 * 32 + 1, 16 * 32 + 1, 33 * 32 + 30, 16 * 32 + 30)
            else:
                rect = c.random_rect(34, 17)
            if b == 7 and p == 31:
                c.add("write", tm.REGION_SIZE, 64 | 32 << 8)
            c.prim((a, a + 1, a + 2), rect, last=(b == 7 and p == 31))
    c.wait(4)
    c.fence()

    # Each rate window opens at the third block of its section and closes at the last.
    blocks = 32

    def rate_window(b, number, name):
        if b == 2:
            c.add("rate", RATE_OPEN, number, name)
        if b == blocks - 1:
            c.add("rate", RATE_CLOSE, number, name)

    # Vertical strips of 32 triangles over tiles (0, 0) to (0, 15), 34 vertices a block. Every tile is in
    # combiner SRAM 0, and rows r and r + 8 share a line slot.
    for b in range(blocks):
        rate_window(b, 1, "vstrip")
        for p in range(32):
            a = 10000 + 32 * b + p
            y = 32 * (p // 2)
            x = 4 * (p % 2)
            c.prim((a, a + 1, a + 2), box(x + 2, y + 2, x + 25, y + 29), last=(b == blocks - 1 and p == 31))
    c.wait(5)
    c.fence()

    # Two strips of 16 triangles a block, in tile columns 0 and 63 over rows 0 to 7, 36 vertices a block.
    # Each row's span runs from column 0 to column 63.
    for b in range(blocks):
        rate_window(b, 2, "split")
        for p in range(32):
            side = p // 16
            k = p % 16
            a = 20000 + 40 * b + 20 * side + k
            x = 63 * 32 * side + 4 * (k % 2)
            y = 32 * (k // 2)
            if b == blocks - 1 and p == 31:
                c.add("write", tm.REGION_SIZE, 64 | 2 << 8)
            c.prim((a, a + 1, a + 2), box(x + 2, y + 2, x + 25, y + 29), last=(b == blocks - 1 and p == 31))
    c.wait(6)
    c.fence()

    # A region two tiles high under triangles that span tile rows 0 to 31, 34 vertices a block. Each
    # triangle covers one or two columns of a two-tile group, 12 groups spread over the width, so rows 0 and
    # 1 hold 24 groups a block. The 30 rows below the region get no entry and must cost no walk cycle.
    # The first block of the region was taken while the 64 x 32 region was open, and its rows all lie below
    # the new region, so it must get no entry.
    for p in range(32):
        a = 29000 + p
        c.prim((a, a + 1, a + 2), box(64 * p + 3, 32 * 5 + 2, 64 * p + 25, 32 * 9 + 29))
    for b in range(blocks):
        rate_window(b, 3, "cutrows")
        groups = [(3 * k + b) % 32 for k in range(12)]
        for p in range(32):
            a = 30000 + 40 * b + p
            x = 64 * groups[p % 12]
            right = 60 if p % 2 else 25
            c.prim((a, a + 1, a + 2), box(x + 3, 2, x + right, 32 * 31 + 29), last=(b == blocks - 1 and p == 31))
    c.wait(7)
    c.fence()

    # The same region under triangles that stay inside rows 0 and 1, on every other two-tile group of the
    # width, 34 vertices a block. Each block covers 32 groups and 48 tiles, and its two row spans hold 124
    # tiles, so a walk of 62 cycles fits the 68 cycles of a block at the required rate. All tiles of a block
    # lie in combiner SRAMs 0 and 1, or 2 and 3, and the next block moves to the other pair.
    for b in range(blocks):
        rate_window(b, 4, "spread")
        groups = [(2 * k + b) % 32 for k in range(16)]
        for p in range(32):
            a = 40000 + 40 * b + p
            x = 64 * groups[p % 16]
            right = 60 if p % 2 else 25
            if b == blocks - 1 and p == 31:
                c.add("write", tm.REGION_SIZE, 64 | 32 << 8)
            c.prim((a, a + 1, a + 2), box(x + 3, 2, x + right, 32 + 29), last=(b == blocks - 1 and p == 31))
    c.wait(8)
    c.fence()

    # Blocks of 32 primitives on three shared vertices. A primitive listed in a block covers the tiles given,
    # and the rest of the block covers none.
    empty = box(50, 50, 40, 40)
    index = [50000]

    def tiles(x0, y0, x1, y1):
        return box(32 * x0 + 3, 32 * y0 + 3, 32 * x1 + 28, 32 * y1 + 28)

    def block(rects, last=False):
        a = index[0]
        index[0] += 3
        for p in range(32):
            c.prim((a, a + 1, a + 2), rects[p] if p < len(rects) else empty, last=last and p == 31)

    # Drain at one-entry lines. Block b covers tile columns 8 (b mod 8) to 8 (b mod 8) + 7 over all 32 rows,
    # one row a primitive. Rows y and y + 8 share a line slot, and so do columns x and x + 8, so every entry
    # evicts a line that holds one entry and leaves in a line of its own. Each SRAM reads out one such line a
    # cycle, so the four SRAMs could send four lines a cycle and the write channel, at one line a cycle, sets
    # the pace. The allowance for each block is the largest of its lines at one a cycle, its one-entry
    # read-outs in one SRAM, its walk groups at LANES = 2 and its primitives at one a cycle.
    blocks = 12
    drained = []
    for b in range(blocks):
        if b == 2:
            c.add("drain", RATE_OPEN, 5, "drain")
        if b == blocks - 1:
            allowed = sum(max(n + tm.block_chunks(3), n // 4, n // 2, 32) for n in drained[2:])
            c.add("drain", RATE_CLOSE, allowed, sum(drained[2:]))
        x = 8 * (b % 8)
        block([tiles(x, y, x + 7, y) for y in range(32)], last=(b == blocks - 1))
        drained.append(8 * 32)
    c.wait(9)
    c.fence()

    # Entries of one walk still queued in the combiner when a later walk starts. Six blocks put six entries
    # in each of the 64 lines of an 8 x 8 tile window, the next block covers the window eight columns east,
    # whose tiles share those lines, so each of its entries waits for a six-word read-out, and two blocks of
    # one tile each follow at once. The combiner must keep the block of each queued entry until the entry
    # is written.
    for repeat in range(3):
        x = 16 * repeat
        for b in range(6):
            block([tiles(x, 0, x + 7, 7)])
        block([tiles(x + 8, 0, x + 15, 7)])
        for k in range(3):
            block([tiles(20 + k, 20, 20 + k, 20)])
    block([], last=True)
    c.wait(10)
    c.fence()

    # Close latency with combiner SRAM 0 busy. The reference block fills the line of tile (2, 0) with its
    # seventh entry while the combiner is idle. In the next region six blocks put six entries in each of the
    # 16 lines of SRAM 0 (tiles 0 and 4 of rows 0 to 7) and in tile (2, 0), one more block fills those 16
    # lines, and the block after it appends to the same tiles, so its entries wait for 16 read-outs of eight
    # words. Tile (2, 0) uses SRAM 2, bank 2 and none of SRAM 0's banks, so its block must close as fast as
    # the reference, less one line of arbitration at the write channel and one cycle of margin.
    probe = tiles(2, 0, 2, 0)
    zero = [tiles(x, 0, x, 7) for x in (0, 4)]
    for busy in (False, True):
        for b in range(6):
            block((zero if busy else [empty, empty]) + [probe])
        if busy:
            block(zero)
            block(zero)
        block([empty] * 5 + [probe])
        if busy:
            c.add("latency", 1 << 5, 36, 2)
        else:
            c.add("latency", 1 << 5, 36)
        c.prim((60000, 60001, 60002), empty)
        c.delay(100)
        c.prim((60000, 60001, 60002), empty, last=True)
        c.wait(11 + busy)
        c.fence()

    # Close latency past a full queue of combiner SRAM 0. The measured block covers tiles (3, 4) to (4, 7)
    # and (8, 4) to (8, 7), so its walk issues eight groups with an entry for SRAM 0, then two groups in
    # SRAMs 1 and 2 at the east end of row 7, and then tiles (2, 8) and (3, 8), whose entries fill their
    # lines in SRAMs 2 and 3. The last group thus holds an entry in each lane and none for SRAM 0. In
    # the reference region SRAM 0 writes each entry at once. In the next one the block before has just
    # filled the 16 lines of tiles (4, 0) to (4, 7) and (8, 0) to (8, 7), so the eight entries wait for
    # their lines to be read out and fill SRAM 0's queue. The groups after them use none of SRAM 0's
    # resources, so they must still issue at once. The bound at the ports adds a cycle for each group ahead
    # of the last. The closing primitive is held back until the walk that fills the lines is done, which
    # the close would otherwise wait for.
    probe = tiles(2, 8, 3, 8)
    lines = [tiles(4, 0, 4, 7), tiles(8, 0, 8, 7)]
    ahead = [tiles(3, 4, 4, 7), tiles(8, 4, 8, 7), tiles(9, 7, 10, 7), tiles(13, 7, 14, 7)]
    for busy in (False, True):
        for b in range(6):
            block((lines if busy else []) + [probe])
        if busy:
            block(lines)
        block(ahead + [probe])
        c.delay(16)
        if busy:
            c.add("latency", 1 << len(ahead), 36 + 10, 2)
        else:
            c.add("latency", 1 << len(ahead), 36 + 10)
        c.prim((60000, 60001, 60002), empty)
        c.delay(100)
        c.prim((60000, 60001, 60002), empty, last=True)
        c.wait(13 + busy)
        c.fence()
    return c


# Core reset with a data beat waiting for its accepted address (1), with responses owed (2, where CONTROL is
# also written during the reset), and with the ring reset as well (3). In 1 and 2 the reset lands on
# primitive 12 to 24 of a strip block, counted from the arm, so the open block holds vertices that the next
# primitive shares. Run 1 then takes a second core reset with an address held waiting (4).
STRIP_WINDOW = (32, 12, 24)


def reset_case(name, seed, kind):
    c = Case(name, seed)
    c.mode(20, 20, 20, 12 if kind == 1 else 4)
    c.configure(0x04000, 64, threshold(16, 8), 16, 8)
    c.random_prims(30, 16, 8, 40)
    c.wait(1)
    c.fence()
    flags = kind | (tm.ENABLE_IN_RESET if kind == 2 else 0)
    if kind == 3:
        c.add("core_reset", flags)
        c.random_prims(200, 16, 8, 64, last=False)
    else:
        c.add("core_reset", flags, *STRIP_WINDOW)
        c.strip(120, 5000, 8, 40, step=8)
    c.add("resume", None)
    if kind == 3:
        for offset, value in ((tm.RING_BASE, 0x04400), (tm.RING_SIZE, 64), (tm.FENCE_THRESHOLD, threshold(16, 8)),
                              (tm.REGION_SIZE, 10 | 7 << 8)):
            c.add("write", offset, value, 0)
    # the core must stay idle until CONTROL is written, so that write comes late
    if kind != 2:
        c.add("write", tm.CONTROL, 1, 0 if kind == 1 else 40)
    c.random_prims(60, 16, 8, 40)
    c.wait(1)
    c.check(tm.REGIONS, 0xFFFFFFFF)
    c.check(tm.STATUS, 0x1F3E)
    c.fence()
    c.random_prims(20, 16, 8, 40)
    c.wait(2)
    c.fence()
    if kind == 3:
        overlap_resets(c)
    if kind == 2:
        early_writes(c)
    if kind == 1:
        c.add("core_reset", 4)
        c.strip(120, 6000, 8, 40, step=8)
        c.add("resume", None)
        c.add("write", tm.CONTROL, 1, 0)
        c.random_prims(40, 16, 8, 40)
        c.wait(1)
        c.check(tm.REGIONS, 0xFFFFFFFF)
        c.check(tm.STATUS, 0x1F3E)
        c.fence()
    return c


# Both resets over exactly three and then exactly two rising edges of clk_core (kinds 6 and 5), each with
# data beats owed for two accepted addresses, and a region in the configuration written after each.
def overlap_resets(c):
    for kind in (6, 5):
        c.add("core_reset", kind)
        c.random_prims(200, 16, 8, 64, last=False)
        c.add("resume", None)
        for offset, value in ((tm.RING_BASE, 0x04800), (tm.RING_SIZE, 64), (tm.FENCE_THRESHOLD, threshold(16, 8)),
                              (tm.REGION_SIZE, 16 | 8 << 8)):
            c.add("write", offset, value, 0)
        c.add("write", tm.CONTROL, 1, 40)
        c.random_prims(60, 16, 8, 40)
        c.wait(1)
        c.check(tm.REGIONS, 0xFFFFFFFF)
        c.check(tm.STATUS, 0x1F3E)
        c.fence()


# With the block configured and idle, a core reset falls 12.2, 12.5 and 12.8 ns before the clk_ring edge that
# takes the data word of a CONTROL = 1 write (kind 7), and the region after it must start.
def early_writes(c):
    for lead in (122, 125, 128):
        c.delay(300)
        c.add("core_reset", 7 | tm.ENABLE_IN_RESET, lead)
        c.add("resume", None)
        c.random_prims(30, 16, 8, 40)
        c.wait(1)
        c.check(tm.STATUS, 0x1F3E)
        c.fence()


# ring reset in mid-region: the core finishes the region and then stays idle
def rst_ring():
    c = Case("rst_ring", 9)
    c.mode(20, 20, 20, 10)
    c.configure(0x05000, 64, threshold(8, 8), 8, 8)
    c.random_prims(40, 8, 8, 40, last=False)
    c.add("ring_reset")
    c.random_prims(40, 8, 8, 40)
    c.wait(1)
    c.delay(300)
    c.check(tm.STATUS, 0x1F3F)
    c.check(tm.REGIONS, 0xFFFFFFFF)
    c.check(tm.CONTROL, 0xFFFFFFFF)
    c.check(tm.RING_BASE, 0xFFFFFFFF)
    c.check(tm.REGION_SIZE, 0xFFFFFFFF)
    c.fence()
    c.configure(0x05000, 64, threshold(8, 8), 6, 5)
    c.random_prims(40, 6, 5, 40)
    c.wait(2)
    c.fence()
    # a pulse shorter than the reset's minimum leaves the registers and the core as they were
    c.add("ring_pulse")
    c.check(tm.CONTROL, 0xFFFFFFFF)
    c.check(tm.REGION_SIZE, 0xFFFFFFFF)
    c.random_prims(20, 6, 5, 40)
    c.wait(3)
    c.check(tm.STATUS, 0x1F3F)
    c.fence()
    c.delay(400)
    c.add("test_reset")
    return c


# mixed traffic, and a move of the ring once every region is fenced
def mixed():
    c = Case("mixed", 10)
    c.mode(40, 40, 40, 30)
    c.configure(0x06000, 48, threshold(12, 6), 12, 6)
    c.random_prims(150, 12, 6, 90)
    c.random_prims(100, 12, 6, 30, last=False)
    c.add("write", tm.CONTROL, 0)
    c.delay(300)
    c.random_prims(20, 12, 6, 30)
    c.wait(2)
    c.fence_all()
    c.add("stray")
    c.configure(0x07000, 40, threshold(20, 10), 20, 10)
    c.random_prims(120, 20, 10, 100)
    c.wait(3)
    c.fence_all()
    c.check(tm.STATUS, 0x1F3E)
    c.add("write", tm.CONTROL, 3)
    c.delay(200)
    c.check(tm.STATUS, 0x1F3E)

    # Two indices of one primitive that differ in a single bit are two new vertices, and an exact repeat
    # is one. Each pair of positions is tried with each bit set in either index of the pair, and every
    # third primitive repeats one of the pair in its remaining position.
    near = random.Random(12)
    for first, second in ((0, 1), (0, 2), (1, 2)):
        other = 3 - first - second
        for bit in range(16):
            for high in (first, second):
                indices = [near.randrange(0x10000) for _ in range(3)]
                indices[first] = indices[second] = indices[first] & ~(1 << bit)
                indices[high] |= 1 << bit
                if bit % 3 == 1:
                    indices[other] = indices[first]
                elif bit % 3 == 2:
                    indices[other] = indices[second]
                c.prim(indices, c.random_rect(20, 10))

    # indices one bit away from those already in the block
    for bit in range(16):
        indices = [near.randrange(0x10000) for _ in range(3)]
        c.prim(indices, c.random_rect(20, 10))
        c.prim((indices[1], indices[2] ^ 1 << bit, indices[0] ^ 1 << (15 - bit)), c.random_rect(20, 10),
               last=(bit == 15))
    c.wait(4)
    c.fence_all()
    c.check(tm.STATUS, 0x1F3E)
    continuation_case(c, "control", 0x06800, 10000)
    return c


def main():
    names = sys.argv[1:]
    makers = [("workload", workload), ("regions", regions)]
    makers += [("smallring", lambda lanes=lanes: smallring(lanes)) for lanes in tm.LANE_COUNTS]
    makers += [("fences16", fences16), ("axierror", axierror), ("binning", binning),
               ("rst_core_w", lambda: reset_case("rst_core_w", 7, 1)),
               ("rst_core_b", lambda: reset_case("rst_core_b", 8, 2)),
               ("rst_both", lambda: reset_case("rst_both", 11, 3)),
               ("rst_ring", rst_ring), ("mixed", mixed), ("bigring", bigring)]
    for name, make in makers:
        if names and name not in names:
            continue
        make().write()


if __name__ == "__main__":
    main()
