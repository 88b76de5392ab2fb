"""Reference model of Gunwale-NMT as seen at its ports and registers.

The model serves requests one at a time, in the order they are given. Where
the interface leaves the order free (requests from different sources to one
word), the caller picks the order it wants predicted.
"""

from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

OP_LOAD, OP_STORE, OP_LINE, OP_ADD, OP_MIN, OP_MAX, OP_MINU, OP_MAXU, OP_SWAP, OP_CAS, OP_FENCE = range(11)
OP_OR, OP_AND = 11, 12
ATOMIC_OPS = (OP_ADD, OP_MIN, OP_MAX, OP_MINU, OP_MAXU, OP_SWAP, OP_CAS, OP_OR, OP_AND)

REG_OWNER_MAP = 0x00
REG_THRESHOLDS = 0x04
REG_FENCE_STATUS = 0x08
REG_IRQ_STATUS = 0x0C
REG_IRQ_ENABLE = 0x10
REG_SNAPSHOT = 0x14
REG_BANK_REQUESTS = 0x20
REG_REMOTE_SENT = 0x30
REG_REMOTE_SERVED = 0x34
REG_FLITS_IN = 0x38
REG_FLITS_OUT = 0x3C
REG_ATOMICS = 0x40
REG_DROPPED = 0x44
COUNTER_OFFSETS = [0x20, 0x24, 0x28, 0x2C, 0x30, 0x34, 0x38, 0x3C, 0x40, 0x44]

# head flit fields: (lowest bit, width)
HEADER = {
    "dest_x": (125, 3),
    "dest_y": (122, 3),
    "src_x": (119, 3),
    "src_y": (116, 3),
    "port": (115, 1),
    "tag": (107, 8),
    "op": (103, 4),
    "size": (102, 1),
    "offset": (88, 14),
    "error": (87, 1),
}


def is_reserved(op):
    return op > OP_AND


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def execute(old, op, size, half, operand, swap):
    """One operation on one 64-bit word: returns (new word, response data)."""
    bits = 64 if size else 32
    mask = MASK64 if size else MASK32
    a = old if size else (old >> 32 if half else old) & MASK32
    b = operand & mask
    s = swap & mask
    response = a
    if op in (OP_LOAD, OP_LINE):
        result = a
    elif op == OP_STORE:
        result, response = b, 0
    elif op == OP_ADD:
        result = (a + b) & mask
    elif op == OP_MIN:
        result = a if signed(a, bits) < signed(b, bits) else b
    elif op == OP_MAX:
        result = b if signed(a, bits) < signed(b, bits) else a
    elif op == OP_MINU:
        result = min(a, b)
    elif op == OP_MAXU:
        result = max(a, b)
    elif op == OP_SWAP:
        result = b
    elif op == OP_CAS:
        result = s if a == b else a
    elif op == OP_OR:
        result = a | b
    elif op == OP_AND:
        result = a & b
    else:
        result, response = a, 0
    if size:
        new = result
    elif half:
        new = (result << 32) | (old & MASK32)
    else:
        new = (old & ~MASK32 & MASK64) | result
    return new, response


def remote_initial(tile, word):
    """Contents of another tile's memory before any write, as the bench's tiles hold it."""
    key = (tile << 11) | word
    return ((key * 0x9E3779B97F4A7C15) & MASK64) ^ 0xA5A55A5A0F0FF0F0


def owner_field(addr, field_pos):
    """Owner tile {y, x} of an address; bits above 39 read as 0."""
    return ((addr & ((1 << 40) - 1)) >> (14 + field_pos)) & 0x3F


def place_tile(offset, tile, field_pos, filler=0):
    low = 14 + field_pos
    wide = (filler & ((1 << 40) - 1)) & ~(0x3F << low) & ~0x3FFF
    wide |= (tile << low) | offset
    return wide & ((1 << 40) - 1)


def header(**fields):
    flit = 0
    for name, value in fields.items():
        low, width = HEADER[name]
        flit |= (value & ((1 << width) - 1)) << low
    return flit


def header_field(flit, name):
    low, width = HEADER[name]
    return (flit >> low) & ((1 << width) - 1)


def tile_xy(tile):
    return {"x": tile & 7, "y": tile >> 3}


@dataclass
class Counters:
    bank_requests: list = field(default_factory=lambda: [0, 0, 0, 0])
    remote_sent: int = 0
    remote_served: int = 0
    flits_in: int = 0
    flits_out: int = 0
    atomics: int = 0
    dropped: int = 0

    def values(self):
        return self.bank_requests + [self.remote_sent, self.remote_served, self.flits_in, self.flits_out,
                                     self.atomics, self.dropped]


class RemoteTiles:
    """The other tiles of the mesh, each with its own memory."""

    def __init__(self):
        self.memory = {}

    def read(self, tile, word):
        return self.memory.get((tile, word), remote_initial(tile, word))

    def serve(self, flits):
        head = flits[0]
        tile = header_field(head, "dest_y") << 3 | header_field(head, "dest_x")
        requester = header_field(head, "src_y") << 3 | header_field(head, "src_x")
        op = header_field(head, "op")
        size = header_field(head, "size")
        offset = header_field(head, "offset")
        word = offset >> 3
        answer = header(dest_x=requester & 7, dest_y=requester >> 3, src_x=tile & 7, src_y=tile >> 3,
                        port=header_field(head, "port"), tag=header_field(head, "tag"), op=op, size=size)
        if op == OP_LINE:
            base = offset >> 5 << 2
            words = [self.read(tile, base + k) for k in range(4)]
            return [answer, words[0] | words[1] << 64, words[2] | words[3] << 64]
        payload = head & MASK64
        swap = flits[1] & MASK64 if op == OP_CAS else 0
        new, response = execute(self.read(tile, word), op, size, (offset >> 2) & 1, payload, swap)
        self.memory[(tile, word)] = new
        return [answer | response]


class Tile:
    """One Gunwale-NMT with the registers software sees."""

    def __init__(self, remote=None):
        self.memory = {}
        self.remote = remote if remote is not None else RemoteTiles()
        self.core_reset()
        self.fabric_reset()

    def core_reset(self):
        # the scratchpad keeps its contents
        self.owner_map = 0
        self.thresholds = 0
        self.live = Counters()
        self.snapshot = Counters()

    def fabric_reset(self):
        self.irq_status = 0
        self.irq_enable = 0

    @property
    def own_tile(self):
        return (self.owner_map >> 4 & 7) << 3 | (self.owner_map & 7)

    @property
    def field_pos(self):
        return self.owner_map >> 8 & 0x1F

    def is_local(self, addr):
        return owner_field(addr, self.field_pos) == self.own_tile

    def read_word(self, word):
        if word not in self.memory:
            raise ValueError(f"word 0x{word:03x} read before it was written")
        return self.memory[word]

    def local_op(self, op, size, offset, operand, swap):
        bank = offset >> 5 & 3
        self.live.bank_requests[bank] += 1
        if is_reserved(op):
            return [0], True
        if op in ATOMIC_OPS:
            self.live.atomics += 1
        if op == OP_LINE:
            base = offset >> 5 << 2
            return [self.read_word(base + k) for k in range(4)], False
        word = offset >> 3
        old = self.memory.get(word, 0) if op == OP_STORE and size else self.read_word(word)
        new, response = execute(old, op, size, offset >> 2 & 1, operand, swap)
        self.memory[word] = new
        return [response], False

    def core_request(self, port, op, size, addr, data=0, swap=0, tag=0):
        """Beats of the response at the core port: a list of (data, error), and whether it went remote."""
        if op == OP_FENCE:
            return [(0, False)], False
        compare, swap_value = data, swap
        if op == OP_CAS and not size:
            compare, swap_value = data & MASK32, data >> 32 & MASK32
        if is_reserved(op) or self.is_local(addr):
            words, error = self.local_op(op, size, addr & 0x3FFF, compare, swap_value)
            return [(w, error) for w in words], False

        # remote: request packet out, answer packet back
        dest = owner_field(addr, self.field_pos)
        own = self.own_tile
        head = header(dest_x=dest & 7, dest_y=dest >> 3, src_x=own & 7, src_y=own >> 3, port=port, tag=tag,
                      op=op, size=size, offset=addr & 0x3FFF) | (compare & MASK64)
        flits = [head, swap_value & MASK64] if op == OP_CAS else [head]
        self.live.remote_sent += 1
        self.live.flits_out += len(flits)
        answer = self.remote.serve(flits)
        self.live.flits_in += len(answer)
        error = bool(header_field(answer[0], "error"))
        if op == OP_LINE:
            words = [answer[1] & MASK64, answer[1] >> 64, answer[2] & MASK64, answer[2] >> 64]
            return [(w, error) for w in words], True
        return [(answer[0] & MASK64, error)], True

    def network_request(self, flits):
        """Answer flits of this tile to a request packet from another tile."""
        head = flits[0]
        op = header_field(head, "op")
        size = header_field(head, "size")
        offset = header_field(head, "offset")
        payload = head & MASK64
        swap = flits[1] & MASK64 if op == OP_CAS else 0
        self.live.flits_in += len(flits)
        words, error = self.local_op(op, size, offset, payload, swap)
        requester = header_field(head, "src_y") << 3 | header_field(head, "src_x")
        own = self.own_tile
        answer = header(dest_x=requester & 7, dest_y=requester >> 3, src_x=own & 7, src_y=own >> 3,
                        port=header_field(head, "port"), tag=header_field(head, "tag"), op=op, size=size,
                        error=int(error))
        if op == OP_LINE:
            reply = [answer, words[0] | words[1] << 64, words[2] | words[3] << 64]
        else:
            reply = [answer | words[0]]
        self.live.remote_served += 1
        self.live.flits_out += len(reply)
        return reply

    def unexpected_answer(self, flits):
        self.live.flits_in += len(flits)
        self.live.dropped += 1

    def ahb_read(self, addr, size=2):
        """(data, error) of a read, with no core reset in progress."""
        offset = addr & 0xFF
        if size != 2:
            return 0, True
        if offset == REG_OWNER_MAP:
            return self.owner_map, False
        if offset == REG_THRESHOLDS:
            return self.thresholds, False
        if offset == REG_FENCE_STATUS:
            return 0, False
        if offset == REG_IRQ_STATUS:
            return self.irq_status, False
        if offset == REG_IRQ_ENABLE:
            return self.irq_enable, False
        if offset == REG_SNAPSHOT:
            return 0, False
        if offset in COUNTER_OFFSETS:
            return self.snapshot.values()[COUNTER_OFFSETS.index(offset)] & MASK32, False
        return 0, True

    def ahb_write(self, addr, value, size=2):
        offset = addr & 0xFF
        if size != 2:
            return True
        if offset == REG_OWNER_MAP:
            self.owner_map = value & 0x1F77
        elif offset == REG_THRESHOLDS:
            self.thresholds = value & MASK32
        elif offset == REG_IRQ_STATUS:
            self.irq_status &= ~value & 0xF
        elif offset == REG_IRQ_ENABLE:
            self.irq_enable = value & 0xF
        elif offset == REG_SNAPSHOT:
            self.snapshot = Counters(list(self.live.bank_requests), self.live.remote_sent, self.live.remote_served,
                                     self.live.flits_in, self.live.flits_out, self.live.atomics, self.live.dropped)
            if value & 1:
                self.live = Counters()
        elif offset == REG_FENCE_STATUS or offset in COUNTER_OFFSETS:
            pass
        else:
            return True
        return False
