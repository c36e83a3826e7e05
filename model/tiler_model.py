import itertools

PRIMS_PER_BLOCK = 32
VERTS_PER_BLOCK = 64
LANE_COUNTS = (2, 3, 4, 5, 6)
SPARES_PER_LANE = 3
QUEUE_DEPTH = 16
ENTRY_SLOTS = 7
COUNT_MAX = 511
TILE_SHIFT = 5
CHUNKS_PER_PAGE = 64
ENABLE_IN_RESET = 0x10
# core reset kinds that come with a ring reset: at once, and over exactly two and three clk_core edges
BOTH_RESETS = (3, 5, 6)

CONTROL = 0x00
RING_BASE = 0x04
RING_SIZE = 0x08
FENCE_THRESHOLD = 0x0C
REGION_SIZE = 0x10
STATUS = 0x14
REGIONS = 0x18
LAST_HEADER = 0x1C
TAIL = 0x20
HEAD = 0x24

CONFIG_REGISTERS = (CONTROL, RING_BASE, RING_SIZE, FENCE_THRESHOLD, REGION_SIZE)


class StimulusError(Exception):
    pass


class Ambiguous(Exception):
    pass


class Stall(Exception):
    pass


def region_chunks(width, height):
    return 1 + 8 * height + width * height


def block_chunks(vertices):
    return 2 + (vertices + 1) // 2


def prim_fields(data):
    return {
        "v": (data & 0xFFFF, (data >> 16) & 0xFFFF, (data >> 32) & 0xFFFF),
        "xmin": (data >> 48) & 0xFFF,
        "ymin": (data >> 60) & 0xFFF,
        "xmax": (data >> 72) & 0xFFF,
        "ymax": (data >> 84) & 0xFFF,
    }


def prim_data(i0, i1, i2, xmin, ymin, xmax, ymax):
    return (i0 | i1 << 16 | i2 << 32 | xmin << 48 | ymin << 60
            | xmax << 72 | ymax << 84)


def tile_rect(data, width, height):
    f = prim_fields(data)
    if f["xmin"] > f["xmax"] or f["ymin"] > f["ymax"]:
        return None
    x0 = f["xmin"] >> TILE_SHIFT
    x1 = min(f["xmax"] >> TILE_SHIFT, width - 1)
    y0 = f["ymin"] >> TILE_SHIFT
    y1 = min(f["ymax"] >> TILE_SHIFT, height - 1)
    if x0 > x1 or y0 > y1:
        return None
    return x0, y0, x1, y1


class Block:
    def __init__(self):
        self.slot_of = {}
        self.beats = []
        self.prims = []
        self.data = []

    def new_indices(self, indices):
        seen = []
        for index in indices:
            if index not in self.slot_of and index not in seen:
                seen.append(index)
        return seen


class Region:
    def __init__(self, epoch, number, width, height, threshold):
        self.epoch = epoch
        self.number = number
        self.width = width
        self.height = height
        self.threshold = threshold
        self.partial = False
        self.failed = False
        self.blocks = []
        self.tiles = {}
        self.chunks = 0
        self.granted = False
        self.spares = 0
        self.lazy_refills = 0


class Allocator:
    # variant: (region grant before spares, restart at every empty start,
    # spare refills granted at once rather than at region close, lanes)
    def __init__(self, variant):
        self.region_first, self.restart_always, self.eager, self.lanes = variant
        self.size = 0
        self.tail = 0
        self.used = 0
        self.wrapped_blocks = 0

    def fits(self, n):
        skip = self.size - self.tail if self.tail + n > self.size else 0
        return self.used + skip + n <= self.size

    def grant(self, n, region, kind):
        if n > self.size:
            raise StimulusError("grant of %d chunks exceeds the ring" % n)
        skip = self.size - self.tail if self.tail + n > self.size else 0
        if self.used + skip + n > self.size:
            raise Stall(kind)
        if skip and kind == "block":
            self.wrapped_blocks += 1
        offset = 0 if skip else self.tail
        self.tail = (offset + n) % self.size
        self.used += skip + n
        region.chunks += skip + n
        return offset

    def free(self):
        return self.size - self.used


class Machine:
    def __init__(self, variant, vertex_indices, plan=False):
        self.variant = variant
        self.vertex_indices = vertex_indices
        self.plan = plan
        self.resume_points = []
        self.registers = dict.fromkeys(CONFIG_REGISTERS, 0)
        self.epoch = 0
        self.regions = []
        self.checks = []
        self.vertex_pointer = 0
        self.aborting = False
        self.core_reset_state()

    def core_reset_state(self):
        self.core_config = dict.fromkeys(CONFIG_REGISTERS, 0)
        self.ring_taken = None
        self.alloc = Allocator(self.variant)
        self.queue = []
        self.closing = None
        self.continuing = None
        self.pushed = 0
        self.region = None
        self.next_number = 0
        self.block = None
        self.pending_prims = []
        self.sticky = {"index_mismatch": 0, "stray_fence": 0, "axi_error": 0}
        self.last_failed = 0
        self.last_partial = 0
        self.error_armed = False

    # configuration
    def ring_write(self, offset, value):
        if offset not in CONFIG_REGISTERS:
            raise StimulusError("write to register 0x%02x" % offset)
        if offset == CONTROL and value & 2:
            for key in self.sticky:
                self.sticky[key] = 0
            value &= ~2
        self.registers[offset] = value
        self.core_config = dict(self.registers)
        self.try_start()

    def enabled(self):
        return self.core_config[CONTROL] & 1

    # regions
    def try_start(self):
        if self.region is not None or self.closing is not None:
            return
        # the continuation of a partial close keeps its region's shape, threshold and ring, whatever enable holds
        follow = self.continuing
        self.continuing = None
        if follow is not None:
            self.region = Region(self.epoch, self.next_number, follow.width, follow.height, follow.threshold)
            self.start_region()
            return
        if not self.enabled():
            return
        config = self.core_config
        width = config[REGION_SIZE] & 0x7F
        height = (config[REGION_SIZE] >> 8) & 0x3F
        if not 1 <= width <= 64 or not 1 <= height <= 32:
            raise StimulusError("region size %dx%d" % (width, height))
        ring = (config[RING_BASE], config[RING_SIZE])
        if not self.queue:
            if self.ring_taken != ring or self.alloc.restart_always:
                self.alloc.size = (config[RING_SIZE] & 0x1FFFF) * CHUNKS_PER_PAGE
                self.alloc.tail = 0
                self.alloc.used = 0
                self.ring_taken = ring
        elif self.ring_taken != ring:
            raise StimulusError("ring changed with fences outstanding")
        self.region = Region(self.epoch, self.next_number, width, height,
                             config[FENCE_THRESHOLD] & 0x3FFFFF)
        self.start_region()

    def start_region(self):
        self.region.ring_chunks = self.alloc.size
        if self.error_armed:
            self.region.failed = True
            self.error_armed = False
        self.next_number += 1
        self.grant_region()

    def grant_region(self):
        region = self.region
        order = ["region", "spares"] if self.alloc.region_first else ["spares", "region"]
        try:
            for kind in order:
                if kind == "region":
                    if not region.granted:
                        region.offset = self.alloc.grant(region_chunks(region.width, region.height), region, "region")
                        region.granted = True
                else:
                    while region.spares < self.alloc.lanes * SPARES_PER_LANE:
                        self.alloc.grant(1, region, "spare")
                        region.spares += 1
        except Stall:
            return False
        return True

    def region_ready(self):
        return (self.region is not None and self.region.granted
                and self.region.spares >= self.alloc.lanes * SPARES_PER_LANE)

    def close_region(self, partial):
        region = self.region
        for _ in range(region.lazy_refills):
            try:
                self.alloc.grant(1, region, "spare")
            except Stall:
                raise StimulusError("spare refill waits for a fence")
        region.partial = partial
        self.regions.append(region)
        self.region = None
        self.closing = region
        self.continuing = region if partial else None
        self.try_push()

    def try_push(self):
        if self.closing is None or len(self.queue) >= QUEUE_DEPTH:
            return
        region = self.closing
        self.closing = None
        self.queue.append(region)
        self.pushed += 1
        self.last_failed = int(region.failed)
        self.last_partial = int(region.partial)
        self.try_start()

    def fence(self):
        if not self.queue:
            self.sticky["stray_fence"] = 1
            return
        region = self.queue.pop(0)
        self.alloc.used -= region.chunks
        self.try_push()
        if self.region is not None and not self.region_ready():
            self.grant_region()

    # assembly
    def primitive(self, data, last):
        if self.region is None or not self.region_ready():
            raise StimulusError("primitive %x without a granted region" % data)
        fields = prim_fields(data)
        if self.block is None:
            self.block = Block()
        new = self.block.new_indices(fields["v"])
        if (len(self.block.prims) + 1 > PRIMS_PER_BLOCK
                or len(self.block.beats) + len(new) > VERTS_PER_BLOCK):
            partial = self.close_block()
            if partial:
                self.close_region(True)
                if self.region is None or not self.region_ready():
                    self.pending_prims.append((data, last))
                    return
            self.block = Block()
            new = self.block.new_indices(fields["v"])
        self.add(data, new)
        if last:
            if self.close_block():
                raise Ambiguous("the threshold trips at the last block of a region")
            self.close_region(False)

    def flush_pending(self):
        while self.pending_prims and self.region_ready():
            data, last = self.pending_prims.pop(0)
            self.block = Block()
            self.primitive(data, last)

    def add(self, data, new):
        block = self.block
        for index in new:
            if self.plan and self.vertex_pointer == len(self.vertex_indices):
                self.vertex_indices.append(index)
            if self.vertex_pointer >= len(self.vertex_indices):
                raise StimulusError("vertex stream runs out")
            beat = self.vertex_pointer
            self.vertex_pointer += 1
            if self.vertex_indices[beat] != index:
                self.sticky["index_mismatch"] = 1
            block.slot_of[index] = len(block.beats)
            block.beats.append(beat)
        block.prims.append(tuple(block.slot_of[i] for i in prim_fields(data)["v"]))
        block.data.append(data)

    def close_block(self):
        region = self.region
        block = self.block
        ordinal = len(region.blocks)
        try:
            self.alloc.grant(block_chunks(len(block.beats)), region, "block")
        except Stall:
            raise StimulusError("block grant waits for a fence that the stimulus sends later")
        region.blocks.append(block)
        partial = self.alloc.free() < region.threshold
        masks = {}
        for p, data in enumerate(block.data):
            rect = tile_rect(data, region.width, region.height)
            if rect is None:
                continue
            x0, y0, x1, y1 = rect
            for y in range(y0, y1 + 1):
                for x in range(x0, x1 + 1):
                    t = y * region.width + x
                    masks[t] = masks.get(t, 0) | 1 << p
        refills = 0
        for t in sorted(masks):
            entries = region.tiles.setdefault(t, [])
            if len(entries) % ENTRY_SLOTS == ENTRY_SLOTS - 1:
                refills += 1
            entries.append((ordinal, masks[t]))
        if self.alloc.eager:
            for _ in range(refills):
                try:
                    self.alloc.grant(1, region, "spare")
                except Stall:
                    raise StimulusError("spare refill waits for a fence")
        else:
            region.lazy_refills += refills
        self.block = None
        return partial

    # status
    def read(self, offset):
        if offset in CONFIG_REGISTERS:
            return self.registers[offset] & ~2 if offset == CONTROL else self.registers[offset]
        if offset == STATUS:
            open_bit = int(self.region is not None or self.closing is not None)
            return (open_bit
                    | self.sticky["index_mismatch"] << 1
                    | self.sticky["stray_fence"] << 2
                    | self.sticky["axi_error"] << 3
                    | self.last_failed << 4
                    | self.last_partial << 5
                    | len(self.queue) << 8)
        if offset == REGIONS:
            return self.pushed
        raise StimulusError("register 0x%02x is not modelled" % offset)

    def step(self, event):
        kind = event[0]
        if kind == "prim":
            self.primitive(event[1], event[2])
        elif kind == "write":
            self.ring_write(event[1], event[2])
            self.flush_pending()
        elif kind in ("fence", "fences"):
            for _ in range(event[1] if kind == "fences" else 1):
                if not self.queue:
                    raise StimulusError("fence with no region pushed")
                self.fence()
            self.flush_pending()
        elif kind == "stray":
            if self.queue or self.closing is not None:
                raise StimulusError("stray fence with regions outstanding")
            self.fence()
        elif kind == "wait":
            if self.pushed < event[1]:
                raise StimulusError("wait for %d regions, only %d pushed" % (event[1], self.pushed))
        elif kind == "check":
            offset, mask = event[1], event[2]
            self.checks.append((offset, mask, self.read(offset) & mask))
        elif kind == "error":
            self.sticky["axi_error"] = 1
            if self.region is not None:
                self.region.failed = True
            else:
                self.error_armed = True
        elif kind == "core_reset":
            self.aborting = True
            self.abort_pushed = self.pushed
            self.abort_kind = event[1]
        elif kind == "resume":
            if self.aborting and self.pushed != self.abort_pushed:
                raise StimulusError("a region closes between reset arm and resume")
            self.regions = [r for r in self.regions
                            if r.epoch != self.epoch or r.number < self.pushed]
            self.aborting = False
            self.epoch += 1
            self.core_reset_state()
            if self.abort_kind & 0xF in BOTH_RESETS:
                for offset in CONFIG_REGISTERS:
                    self.registers[offset] = 0
            if event[1] is not None:
                self.vertex_pointer = event[1]
            self.resume_points.append(self.vertex_pointer)
            if self.abort_kind & ENABLE_IN_RESET:
                self.ring_write(CONTROL, 1)
        elif kind == "ring_reset":
            for offset in CONFIG_REGISTERS:
                self.registers[offset] = 0
            self.core_config = dict(self.registers)
        elif kind in ("delay", "latency", "forward", "mode", "lanes", "ring_pulse", "test_reset", "rate", "drain",
                      "end"):
            pass
        else:
            raise StimulusError("unknown event %r" % (kind,))
        self.flush_pending()


VARIANTS = list(itertools.product((True, False), (True, False), (True, False), LANE_COUNTS))


def outcome(machine):
    regions = []
    for r in machine.regions:
        regions.append((r.epoch, r.number, r.width, r.height, r.partial,
                        tuple((tuple(b.prims), tuple(b.beats)) for b in r.blocks),
                        tuple(sorted((t, tuple(e)) for t, e in r.tiles.items()))))
    return regions, machine.checks, machine.vertex_pointer


def variants(serialized=False, lanes=None):
    return [v for v in VARIANTS if (v[2] or not serialized) and (lanes is None or v[3] == lanes)]


def run(events, vertex_indices, serialized=False, lanes=None):
    results = {}
    machines = {}
    for variant in variants(serialized, lanes):
        machine = Machine(variant, vertex_indices)
        for event in events:
            machine.step(event)
        if machine.block is not None or machine.pending_prims:
            raise StimulusError("the stimulus ends inside a region")
        results[variant] = outcome(machine)
        machines[variant] = machine
    reference = next(iter(results.values()))
    for variant, result in results.items():
        if result != reference:
            raise Ambiguous("allocator variant %s gives another outcome" % (variant,))
    first = machines[next(iter(machines))]
    first.wrapped = min(m.alloc.wrapped_blocks for m in machines.values())
    return first
