"""Reference model of Taveta-DMB, as seen at its ports and registers."""

from collections import Counter

SLOTS = 6
WORDS = 341
MAX_LEVEL = 5
TILE_SHIFT = 14

TYPE_TRIANGLE = 1
TYPE_LOAD = 2
TYPE_CONFIG = 3
TYPE_READ = 4
TYPE_BATCH_END = 5

KIND_TILE = 1
KIND_RESPONSE = 2
KIND_MARKER = 3

REG_ID = 0x00
REG_CONFIG = 0x01
REG_RESIDENT = 0x02
REG_TRIANGLES = 0x03
REG_DROPPED = 0x04
REG_RECORDS = 0x05
REG_STATUS = 0x06
REG_PASSES = 0x10

ID_BASE = 0x7DB00100
CONFIG_RESET = 0x7F7F
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# register response checks, beside the masked compare
CHECK_EXACT = 0
CHECK_LANES = 1
CHECK_RANGE = 2


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def word_offset(level, path_index):
    return ((1 << (2 * level)) - 1) // 3 + path_index


def ceil_half(count):
    return (count + 1) // 2


def record_hash(record):
    """Multiset hash of one record (the splitmix64 finalizer); the bench sums it."""
    z = record & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def tile_record(bound_min, bound_max, path_field, level, tile_x, tile_y, tag):
    return ((bound_min & 0xFF)
            | (bound_max & 0xFF) << 8
            | path_field << 19
            | level << 29
            | tile_x << 32
            | tile_y << 39
            | tag << 46
            | KIND_TILE << 62)


def response_record(value, address, tag):
    return (value & MASK32) | (address & 0xFF) << 32 | (tag & 0xFFFF) << 46 | KIND_RESPONSE << 62


def marker_record(count, tag):
    return (count & MASK32) | (tag & 0xFFFF) << 46 | KIND_MARKER << 62


def triangle_packet(vertices, direction, tag, block):
    (x0, y0), (x1, y1), (x2, y2) = vertices
    dx, dy = direction
    return (x0 | y0 << 16 | x1 << 32 | y1 << 48 | x2 << 64 | y2 << 80
            | (dx & 0xFF) << 96 | (dy & 0xFF) << 104
            | (tag & 0xFFFF) << 112 | (block & 7) << 128
            | TYPE_TRIANGLE << 252)


def load_packet(block, offset, words, root=None):
    words = list(words)
    assert len(words) <= 3
    packet = 0
    for k, word in enumerate(words):
        packet |= (word & MASK64) << (64 * k)
    if root is not None:
        packet |= (root[0] & 0xFF) << 192 | (root[1] & 0xFF) << 200 | 1 << 208
    return packet | len(words) << 210 | (offset & 0x1FF) << 216 | (block & 7) << 228 | TYPE_LOAD << 252


def config_packet(width_tiles, height_tiles, early_emit_size=0):
    return ((width_tiles - 1) & 0x7F) | ((height_tiles - 1) & 0x7F) << 8 \
        | (early_emit_size & 0xF) << 16 | TYPE_CONFIG << 252


def read_packet(address, tag):
    return (address & 0xFF) | (tag & 0xFFFF) << 8 | TYPE_READ << 252


def batch_end_packet(tag):
    return (tag & 0xFFFF) | TYPE_BATCH_END << 252


def bound_word(bounds):
    """Pack four (minimum, maximum) pairs into one pyramid word."""
    word = 0
    for child, (low, high) in enumerate(bounds):
        word |= ((low & 0xFF) | (high & 0xFF) << 8) << (16 * child)
    return word


class Node:
    __slots__ = ("level", "path_index", "path_field", "vertices", "bound")

    def __init__(self, level, path_index, path_field, vertices, bound):
        self.level = level
        self.path_index = path_index
        self.path_field = path_field
        self.vertices = vertices
        self.bound = bound


class Binning:
    """Outcome of one triangle: records, loop passes and node counts."""

    def __init__(self):
        self.records = []
        self.passes = 0
        self.refined = 0
        self.emitted = 0
        self.culled = 0

    @property
    def evaluations(self):
        return self.passes + self.culled


class Expectation:
    """One ordered output record: a register response or a batch-end marker."""

    def __init__(self, record, mask=MASK64, low=None, high=None, check=CHECK_EXACT):
        self.record = record
        self.mask = mask
        value = record & MASK32
        self.low = value if low is None else low
        self.high = value if high is None else high
        self.check = check


class Outcome:
    def __init__(self, kind):
        self.kind = kind
        self.binning = None
        self.dropped = False
        self.expectation = None


class Model:
    """Packets in, expected outputs out, in packet order.

    Packets are handled one at a time in arrival order, which is the order
    in which the block decodes them. Everything that the block may do out of
    order (tile records inside a batch) is returned as a multiset per batch.
    """

    def __init__(self):
        self.words = [[0] * WORDS for _ in range(SLOTS)]
        self.written = [[False] * WORDS for _ in range(SLOTS)]
        self.root = [(0, 0)] * SLOTS
        self.reset()

    def reset(self):
        self.resident = [False] * SLOTS
        self.width_m1 = 0x7F
        self.height_m1 = 0x7F
        self.triangles = 0
        self.dropped = 0
        self.records_sent = 0
        self.records_pending = 0
        self.passes = 0
        self.error = False
        self.batch = Counter()
        self.batches = []
        self.packets_since_drop = None

    # pyramid

    def slot_word(self, slot, offset):
        if not self.written[slot][offset]:
            raise ValueError(f"slot {slot} word {offset} read before it was loaded")
        return self.words[slot][offset]

    def child_bound(self, slot, level, path_index, child):
        word = self.slot_word(slot, word_offset(level, path_index))
        pair = field(word, 16 * child, 16)
        return signed(pair, 8), signed(pair >> 8, 8)

    # binning

    @property
    def limits(self):
        return ((self.width_m1 + 1) << TILE_SHIFT) - 1, ((self.height_m1 + 1) << TILE_SHIFT) - 1

    def node_box(self, node, direction):
        bmin, bmax = node.bound
        limit_x, limit_y = self.limits
        tiles = []
        for axis, limit in ((0, limit_x), (1, limit_y)):
            coords = [vertex[axis] for vertex in node.vertices]
            products = (bmin * direction[axis], bmax * direction[axis])
            low = min(coords) + (min(products) << 5)
            high = max(coords) + (max(products) << 5)
            if high < 0 or low > limit:
                return None
            low = min(max(low, 0), limit)
            high = min(max(high, 0), limit)
            tiles.append((low >> TILE_SHIFT, high >> TILE_SHIFT))
        return tiles

    def bin_triangle(self, packet):
        vertices = tuple((field(packet, 32 * k, 16) << 5, field(packet, 32 * k + 16, 16) << 5)
                         for k in range(3))
        direction = (signed(field(packet, 96, 8), 8), signed(field(packet, 104, 8), 8))
        tag = field(packet, 112, 16)
        slot = field(packet, 128, 3)
        result = Binning()
        stack = [Node(0, 0, 0, vertices, self.root[slot])]
        while stack:
            node = stack.pop()
            box = self.node_box(node, direction)
            if box is None:
                result.culled += 1
                continue
            (x_lo, x_hi), (y_lo, y_hi) = box
            straddles = x_lo != x_hi or y_lo != y_hi
            if straddles and node.level < MAX_LEVEL:
                result.refined += 1
                result.passes += 1
                p0, p1, p2 = node.vertices
                m01 = ((p0[0] + p1[0]) >> 1, (p0[1] + p1[1]) >> 1)
                m12 = ((p1[0] + p2[0]) >> 1, (p1[1] + p2[1]) >> 1)
                m20 = ((p2[0] + p0[0]) >> 1, (p2[1] + p0[1]) >> 1)
                children = ((p0, m01, m20), (m01, p1, m12), (m20, m12, p2), (m12, m20, m01))
                level = node.level + 1
                for child in reversed(range(4)):
                    stack.append(Node(level,
                                      node.path_index * 4 + child,
                                      node.path_field | child << (2 * level - 2),
                                      children[child],
                                      self.child_bound(slot, node.level, node.path_index, child)))
                continue
            result.emitted += 1
            result.passes += ceil_half(x_hi - x_lo + 1) * ceil_half(y_hi - y_lo + 1)
            for tile_y in range(y_lo, y_hi + 1):
                for tile_x in range(x_lo, x_hi + 1):
                    result.records.append(tile_record(node.bound[0], node.bound[1], node.path_field,
                                                      node.level, tile_x, tile_y, tag))
        return result

    # registers

    def register(self, address, lanes=None):
        """Value of a register that the packets fix, else None."""
        if address == REG_ID:
            return None if lanes is None else ID_BASE + lanes
        if address == REG_CONFIG:
            return self.width_m1 | self.height_m1 << 8
        if address == REG_RESIDENT:
            return sum(1 << slot for slot in range(SLOTS) if self.resident[slot])
        if address == REG_TRIANGLES:
            return self.triangles & MASK32
        if address == REG_DROPPED:
            return self.dropped & MASK32
        if address == REG_RECORDS:
            return self.records_sent & MASK32 if self.records_pending == 0 else None
        if address in (REG_STATUS,) or REG_PASSES <= address < REG_PASSES + 8:
            return None
        return 0

    def read_expectation(self, address, tag):
        record = response_record(0, address, tag)
        value = self.register(address)
        if address == REG_ID:
            return Expectation(response_record(ID_BASE, address, tag), MASK64 ^ 0xFF, check=CHECK_LANES)
        if address == REG_RECORDS and value is None:
            low = self.records_sent & MASK32
            high = (self.records_sent + self.records_pending) & MASK32
            if high < low:
                return Expectation(record, MASK64 ^ MASK32)
            return Expectation(record, MASK64 ^ MASK32, low, high, CHECK_RANGE)
        if address == REG_STATUS:
            # error is known once the last drop is a few packets back, the other bits depend on timing
            mask = MASK64 ^ 0xF
            known_error = self.packets_since_drop is None or self.packets_since_drop >= 3
            if known_error:
                mask |= 0x4
            return Expectation(response_record(0x4 if self.error else 0, address, tag), mask)
        if value is None:
            return Expectation(record, MASK64 ^ MASK32)
        return Expectation(response_record(value, address, tag))

    # packets

    def packet(self, packet):
        kind = field(packet, 252, 4)
        outcome = Outcome(kind)
        if self.packets_since_drop is not None:
            self.packets_since_drop += 1
        if kind == TYPE_TRIANGLE:
            slot = field(packet, 128, 3)
            if slot >= SLOTS or not self.resident[slot]:
                outcome.dropped = True
                self.dropped += 1
                self.error = True
                self.packets_since_drop = 0
                return outcome
            result = self.bin_triangle(packet)
            outcome.binning = result
            self.triangles += 1
            self.passes += result.passes
            self.records_pending += len(result.records)
            self.batch.update(result.records)
        elif kind == TYPE_LOAD:
            slot = field(packet, 228, 3)
            if slot < SLOTS:
                offset = field(packet, 216, 9)
                for k in range(field(packet, 210, 2)):
                    if offset + k < WORDS:
                        self.words[slot][offset + k] = field(packet, 64 * k, 64)
                        self.written[slot][offset + k] = True
                if field(packet, 208, 1):
                    self.root[slot] = (signed(field(packet, 192, 8), 8), signed(field(packet, 200, 8), 8))
                    self.resident[slot] = True
        elif kind == TYPE_CONFIG:
            self.width_m1 = field(packet, 0, 7)
            self.height_m1 = field(packet, 8, 7)
        elif kind == TYPE_READ:
            outcome.expectation = self.read_expectation(field(packet, 0, 8), field(packet, 8, 16))
        elif kind == TYPE_BATCH_END:
            count = self.records_pending
            self.records_sent += count
            self.records_pending = 0
            self.batches.append(self.batch)
            self.batch = Counter()
            outcome.expectation = Expectation(marker_record(count, field(packet, 0, 16)))
        return outcome

    def run(self, packets):
        """Batch multisets, the ordered expectations and the pass total of a packet list."""
        expectations = []
        for packet in packets:
            outcome = self.packet(packet)
            if outcome.expectation is not None:
                expectations.append(outcome.expectation)
        return self.batches, expectations, self.passes
