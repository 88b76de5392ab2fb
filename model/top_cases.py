#!/usr/bin/env python3
"""Write the directed cases of the top-level testbench, with the responses the model predicts.

Each line of the output is one 512-bit record in hex, read by the bench with
$readmemh. Sources never share a word between two barriers, so the order in
which the block serves them does not change any response.
"""

import random
import sys

from gunwale_model import (MASK32, MASK64, OP_ADD, OP_AND, OP_CAS, OP_FENCE, OP_LINE, OP_LOAD, OP_MAX, OP_MAXU,
                           OP_MIN, OP_MINU, OP_OR, OP_STORE, OP_SWAP, REG_DROPPED, REG_FENCE_STATUS, REG_IRQ_ENABLE,
                           REG_IRQ_STATUS, REG_OWNER_MAP, REG_SNAPSHOT, REG_THRESHOLDS, COUNTER_OFFSETS, Tile, execute,
                           header, header_field, owner_field, place_tile)

KIND_CORE, KIND_NETWORK, KIND_WRITE, KIND_READ, KIND_BARRIER, KIND_ALU = 1, 2, 3, 4, 5, 6
STALE_TAG = 248
EDGES32 = [0, 1, 2, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0xFFFFFFFE, 0x12345678]
EDGES64 = [0, 1, 0x7FFFFFFFFFFFFFFF, 0x8000000000000000, MASK64, MASK64 - 1, 0x00000000FFFFFFFF, 0xFFFFFFFF00000000]
RESERVED = (13, 14, 15)
# (size, half) of each access width
ACCESSES = ((1, 0), (0, 0), (0, 1))


def put(record, low, width, value):
    return record | (value & ((1 << width) - 1)) << low


class Cases:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.tile = Tile()
        self.records = []
        self.tags = [0, 0]
        self.net_tags = {}

    def emit(self, kind, fields):
        record = put(0, 508, 4, kind)
        for low, width, value in fields:
            record = put(record, low, width, value)
        self.records.append(record)

    def next_tag(self, port):
        tag = self.tags[port]
        self.tags[port] = (tag + 1) % STALE_TAG
        return tag

    def filler(self):
        return self.random.getrandbits(40)

    def core(self, port, op, size, addr, data=0, swap=0):
        tag = self.next_tag(port)
        beats, remote = self.tile.core_request(port, op, size, addr, data, swap, tag)
        expect = 0
        for k, (word, _) in enumerate(beats):
            expect |= word << (64 * k)
        self.emit(KIND_CORE, [(507, 1, port), (503, 4, op), (502, 1, size), (462, 40, addr), (398, 64, data),
                              (334, 64, swap), (326, 8, tag), (325, 1, beats[0][1]), (321, 1, remote),
                              (0, 256, expect)])

    def local(self, port, op, size, word, data=0, swap=0, low_bits=None):
        low = self.random.getrandbits(3) if low_bits is None else low_bits
        addr = place_tile(word << 3 | low, self.tile.own_tile, self.tile.field_pos, self.filler())
        self.core(port, op, size, addr, data, swap)

    def remote(self, port, op, size, tile, word, data=0, swap=0, low_bits=None):
        low = self.random.getrandbits(3) if low_bits is None else low_bits
        addr = place_tile(word << 3 | low, tile, self.tile.field_pos, self.filler())
        assert not self.tile.is_local(addr)
        self.core(port, op, size, addr, data, swap)

    def network(self, source, port, op, size, offset, payload=0, swap=0):
        key = (source, port)
        tag = self.net_tags.get(key, 0)
        self.net_tags[key] = (tag + 1) % 256
        own = self.tile.own_tile
        head = header(dest_x=own & 7, dest_y=own >> 3, src_x=source & 7, src_y=source >> 3, port=port, tag=tag,
                      op=op, size=size, offset=offset) | (payload & MASK64)
        flits = [head, swap & MASK64] if op == OP_CAS else [head]
        reply = self.tile.network_request(flits)
        if op == OP_LINE:
            expect = reply[1] | reply[2] << 128
        else:
            expect = reply[0] & MASK64
        self.emit(KIND_NETWORK, [(502, 6, source), (501, 1, port), (493, 8, tag), (489, 4, op), (488, 1, size),
                                 (474, 14, offset), (410, 64, payload), (346, 64, swap),
                                 (345, 1, header_field(reply[0], "error")), (0, 256, expect)])

    def write(self, offset, value):
        addr = self.random.getrandbits(24) << 8 | offset
        error = self.tile.ahb_write(addr, value)
        self.emit(KIND_WRITE, [(476, 32, addr), (444, 32, value), (443, 1, error)])

    def read(self, offset):
        addr = self.random.getrandbits(24) << 8 | offset
        data, error = self.tile.ahb_read(addr)
        self.emit(KIND_READ, [(476, 32, addr), (444, 32, data), (443, 1, error)])

    def barrier(self):
        self.emit(KIND_BARRIER, [])

    def alu(self, old, op, size, half, operand, swap):
        new, response = execute(old, op, size, half, operand, swap)
        self.emit(KIND_ALU, [(442, 64, old), (438, 4, op), (437, 1, size), (436, 1, half), (372, 64, operand),
                             (308, 64, swap), (244, 64, new), (180, 64, response)])

    def value(self, word):
        return self.tile.memory[word]

    # ------------------------------------------------------------------

    def alu_vectors(self):
        for op in list(range(OP_LOAD, OP_CAS + 1)) + [OP_OR, OP_AND]:
            for size in (0, 1):
                edges = EDGES64 if size else EDGES32
                for half in (0, 1):
                    for a in edges:
                        for b in edges[::3]:
                            old = (a << 32 | self.random.getrandbits(32)) if (half and not size) else a
                            if not size and not half:
                                old |= self.random.getrandbits(32) << 32
                            swap = self.random.getrandbits(64)
                            compare = a if self.random.random() < 0.5 else b
                            self.alu(old, op, size, half, compare if op == OP_CAS else b, swap)
        for _ in range(200):
            self.alu(self.random.getrandbits(64), self.random.randrange(0, 16), self.random.getrandbits(1),
                     self.random.getrandbits(1), self.random.getrandbits(64), self.random.getrandbits(64))

    def words_of(self, lines):
        return [line << 2 | k for line in lines for k in range(4)]

    def source_sequence(self, port, words, lines):
        """Every operation on words that only this core port touches."""
        for word in words:
            self.local(port, OP_STORE, 1, word, self.random.getrandbits(64))
        for op in (OP_ADD, OP_MIN, OP_MAX, OP_MINU, OP_MAXU, OP_SWAP):
            for size in (0, 1):
                edges = EDGES64 if size else EDGES32
                for operand in edges[::2]:
                    word = self.random.choice(words)
                    self.local(port, op, size, word, operand | (0 if size else self.random.getrandbits(32) << 32))
                    self.local(port, OP_LOAD, size, word)
        for size in (0, 1):
            for hit in (0, 1):
                word = self.random.choice(words)
                half = self.random.getrandbits(1)
                current = self.value(word) if size else (self.value(word) >> (32 * half)) & MASK32
                compare = current if hit else current ^ 1
                new = self.random.getrandbits(64 if size else 32)
                if size:
                    self.local(port, OP_CAS, 1, word, compare, new)
                else:
                    self.local(port, OP_CAS, 0, word, new << 32 | compare, self.random.getrandbits(64),
                               low_bits=half << 2)
                self.local(port, OP_LOAD, 1, word, low_bits=0)
        # a store then a line read of its line, the next cycle
        for line in lines:
            self.local(port, OP_STORE, 1, line << 2 | 2, self.random.getrandbits(64))
            self.local(port, OP_LINE, 1, line << 2 | self.random.getrandbits(2))
            self.local(port, OP_ADD, 0, line << 2 | 1, 5, low_bits=4)
            self.local(port, OP_LINE, 0, line << 2)
        self.bitwise_sequence(port, words)
        for op in RESERVED:
            for size in (0, 1):
                word = self.random.choice(words)
                self.local(port, op, size, word, self.random.getrandbits(64))
                self.local(port, OP_LOAD, 1, word, low_bits=0)
        self.core(port, OP_FENCE, 0, self.filler())

    def bitwise_sequence(self, port, words):
        """Fetch-and-or and fetch-and-and at each size and half, each read back as a whole word."""
        olds = [0xFF, 0, MASK64, 0x8000000000000001, 0x00000000FFFFFFFF, 0xFFFFFFFF00000000, 0x5A5A5A5AA5A5A5A5]
        for op in (OP_OR, OP_AND):
            for size, half in ACCESSES:
                edges = EDGES64 if size else EDGES32
                for k, operand in enumerate(edges + [0x0F]):
                    word = self.random.choice(words)
                    old = olds[k % len(olds)] if k < len(olds) else self.random.getrandbits(64)
                    if not size:
                        # the other half non-zero, so a write to it shows
                        old |= (self.random.getrandbits(32) | 1) << (0 if half else 32)
                        operand |= self.random.getrandbits(32) << 32
                    self.local(port, OP_STORE, 1, word, old, low_bits=0)
                    self.local(port, op, size, word, operand, low_bits=half << 2 | self.random.getrandbits(2))
                    self.local(port, OP_LOAD, 1, word, low_bits=0)
        # a 64-bit and of 0xFF with 0x0F leaves 0x0F
        word = self.random.choice(words)
        self.local(port, OP_STORE, 1, word, 0xFF, low_bits=0)
        self.local(port, OP_AND, 1, word, 0x0F, low_bits=0)
        self.local(port, OP_LOAD, 1, word, low_bits=0)
        # back to back on one word, with the other atomics
        word = self.random.choice(words)
        self.local(port, OP_STORE, 1, word, self.random.getrandbits(64), low_bits=0)
        for op in (OP_OR, OP_ADD, OP_AND, OP_SWAP, OP_OR, OP_MAXU, OP_AND, OP_MIN, OP_OR, OP_AND):
            for size, half in ACCESSES:
                self.local(port, op, size, word, self.random.getrandbits(64), low_bits=half << 2)
        self.local(port, OP_LOAD, 1, word, low_bits=0)

    def remote_sequence(self, port, tile):
        words = [self.random.randrange(0, 2048) for _ in range(6)]
        for word in words:
            self.remote(port, OP_LOAD, 1, tile, word)
            self.remote(port, OP_LOAD, 0, tile, word)
        for op in (OP_STORE, OP_ADD, OP_MIN, OP_MAX, OP_MINU, OP_MAXU, OP_SWAP, OP_CAS):
            for size in (0, 1):
                word = self.random.choice(words)
                data = self.random.choice(EDGES64) if size else self.random.getrandbits(64)
                swap = self.random.getrandbits(64)
                if op == OP_CAS and size and self.random.random() < 0.5:
                    data = self.tile.remote.read(tile, word)
                self.remote(port, op, size, tile, word, data, swap)
                self.remote(port, OP_LOAD, 1, tile, word)
        for word in words[:3]:
            self.remote(port, OP_LINE, 1, tile, word)
        for op in (OP_OR, OP_AND):
            for size, half in ACCESSES:
                word = self.random.choice(words)
                data = self.random.choice(EDGES64) if size else self.random.getrandbits(64)
                self.remote(port, op, size, tile, word, data, low_bits=half << 2)
                self.remote(port, OP_LOAD, 1, tile, word)
        for op in RESERVED:
            self.remote(port, op, self.random.getrandbits(1), tile, words[0], self.random.getrandbits(64))
        self.remote(port, OP_LOAD, 1, tile, words[0])
        self.core(port, OP_FENCE, 0, self.filler())

    def network_sequence(self, sources, words, lines):
        for i, word in enumerate(words):
            self.network(sources[i % 2], i % 2, OP_STORE, 1, word << 3, self.random.getrandbits(64))
        for op in (OP_LOAD, OP_ADD, OP_MIN, OP_MAX, OP_MINU, OP_MAXU, OP_SWAP, OP_OR, OP_AND):
            for size in (0, 1):
                word = self.random.choice(words)
                half = self.random.getrandbits(1)
                payload = self.random.choice(EDGES64 if size else EDGES32)
                if not size:
                    payload |= self.random.getrandbits(32) << 32
                self.network(self.random.choice(sources), self.random.getrandbits(1), op, size,
                             word << 3 | half << 2, payload)
        for size in (0, 1):
            for hit in (0, 1):
                word = self.random.choice(words)
                current = self.value(word) if size else self.value(word) & MASK32
                compare = current if hit else current ^ 4
                self.network(sources[0], 0, OP_CAS, size, word << 3, compare, self.random.getrandbits(64 if size else 32))
        for line in lines:
            self.network(sources[1], 1, OP_LINE, self.random.getrandbits(1), line << 5)
        for op in (OP_OR, OP_AND):
            for size, half in ACCESSES:
                word = self.random.choice(words)
                payload = self.random.choice(EDGES64) if size else self.random.getrandbits(64)
                source = self.random.choice(sources)
                self.network(source, self.random.getrandbits(1), op, size, word << 3 | half << 2, payload)
                self.network(source, self.random.getrandbits(1), OP_LOAD, 1, word << 3)

    def owner_map_cases(self):
        known = [w for w in sorted(self.tile.memory)][:8]
        settings = [
            (5, 2, 4),
            (0, 0, 26),
            (1, 0, 26),
            (2, 0, 24),
            (7, 7, 0),
            (3, 6, 19),
        ]
        for x, y, pos in settings:
            self.barrier()
            self.write(REG_OWNER_MAP, pos << 8 | y << 4 | x)
            self.read(REG_OWNER_MAP)
            own = y << 3 | x
            for port in (0, 1):
                for word in known[:4]:
                    addr = place_tile(word << 3, own, pos, self.filler())
                    if self.tile.is_local(addr):
                        self.core(port, OP_LOAD, 1, addr)
                for _ in range(3):
                    addr = self.filler() & ~0x3FFF | (known[4 + port] << 3)
                    if owner_field(addr, pos) != own:
                        self.core(port, OP_LOAD, 1, addr)
            self.barrier()

    def build(self):
        self.alu_vectors()

        # registers out of reset
        for offset in [REG_OWNER_MAP, REG_THRESHOLDS, REG_FENCE_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                       REG_SNAPSHOT] + COUNTER_OFFSETS:
            self.read(offset)
        self.write(REG_OWNER_MAP, 4 << 8 | 2 << 4 | 5)
        self.read(REG_OWNER_MAP)
        self.write(REG_THRESHOLDS, 0xC1C2C3C4)
        self.read(REG_THRESHOLDS)
        self.write(REG_IRQ_ENABLE, 0xF)
        self.read(REG_IRQ_ENABLE)
        self.write(REG_SNAPSHOT, 1)

        lines = self.random.sample(range(512), 12)
        port_lines = [lines[0:4], lines[4:8]]
        net_lines = lines[8:12]
        self.barrier()
        for port in (0, 1):
            self.source_sequence(port, self.words_of(port_lines[port]), port_lines[port])
        self.network_sequence([9, 54], self.words_of(net_lines), net_lines)
        self.barrier()
        self.remote_sequence(0, 1)
        self.remote_sequence(1, 50)
        self.barrier()

        # counters and fence status after the traffic
        self.read(REG_FENCE_STATUS)
        self.write(REG_SNAPSHOT, 0)
        for offset in COUNTER_OFFSETS:
            self.read(offset)
        self.write(REG_SNAPSHOT, 1)
        for offset in COUNTER_OFFSETS:
            self.read(offset)
        self.write(REG_SNAPSHOT, 0)
        for offset in COUNTER_OFFSETS:
            self.read(offset)

        # writes that go nowhere
        self.write(REG_FENCE_STATUS, 0xFFFFFFFF)
        self.read(REG_FENCE_STATUS)
        self.read(0x48)
        self.write(0x18, 1)
        self.read(REG_IRQ_STATUS)
        self.read(REG_DROPPED)

        self.owner_map_cases()

        # requests with a reserved operation from the network
        self.write(REG_OWNER_MAP, 4 << 8 | 2 << 4 | 5)
        self.barrier()
        for op in RESERVED:
            for size in (0, 1):
                word = self.words_of(net_lines)[op - 13]
                self.network(9, op & 1, op, size, word << 3 | size << 2, self.random.getrandbits(64))
                self.network(54, size, OP_LOAD, 1, word << 3)
        self.barrier()
        self.emit(0, [])
        return self.records


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/top_directed.hex"
    records = Cases(seed=7).build()
    with open(path, "w") as out:
        for record in records:
            out.write(f"{record:0128x}\n")
    print(f"{len(records)} records written to {path}")


if __name__ == "__main__":
    main()
