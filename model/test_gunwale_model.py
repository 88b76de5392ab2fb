"""Known answers for the reference model, worked by hand from the interface specification."""

import sys

import gunwale_model as model
from gunwale_model import (MASK64, OP_ADD, OP_AND, OP_CAS, OP_FENCE, OP_LINE, OP_LOAD, OP_MAX, OP_MAXU, OP_MIN,
                           OP_MINU, OP_OR, OP_STORE, OP_SWAP, REG_ATOMICS, REG_BANK_REQUESTS, REG_DROPPED,
                           REG_FLITS_IN, REG_FLITS_OUT, REG_OWNER_MAP, REG_REMOTE_SENT, REG_REMOTE_SERVED,
                           REG_SNAPSHOT, Tile, header, header_field, owner_field, place_tile)
from top_cases import Cases

OLD = 0x1111_2222_8000_0005

# (op, size, half, operand, swap, new word, response)
KNOWN = [
    (OP_LOAD, 1, 0, 0, 0, OLD, OLD),
    (OP_LOAD, 0, 1, 0, 0, OLD, 0x1111_2222),
    (OP_STORE, 0, 0, 0xDEAD_BEEF_0000_0007, 0, 0x1111_2222_0000_0007, 0),
    (OP_ADD, 0, 0, 0xFFFF_FFFF, 0, 0x1111_2222_8000_0004, 0x8000_0005),
    (OP_ADD, 1, 0, 1, 0, 0x1111_2222_8000_0006, OLD),
    (OP_MIN, 0, 0, 3, 0, OLD, 0x8000_0005),
    (OP_MINU, 0, 0, 3, 0, 0x1111_2222_0000_0003, 0x8000_0005),
    (OP_MAX, 0, 0, 3, 0, 0x1111_2222_0000_0003, 0x8000_0005),
    (OP_MAXU, 0, 1, 0xFFFF_0000, 0, 0xFFFF_0000_8000_0005, 0x1111_2222),
    (OP_MIN, 1, 0, 0xFFFF_FFFF_FFFF_FFFF, 0, 0xFFFF_FFFF_FFFF_FFFF, OLD),
    (OP_SWAP, 0, 1, 0x42, 0, 0x0000_0042_8000_0005, 0x1111_2222),
    (OP_CAS, 1, 0, OLD, 0x77, 0x77, OLD),
    (OP_CAS, 1, 0, OLD + 1, 0x77, OLD, OLD),
    (OP_CAS, 0, 1, 0x1111_2222, 0x99, 0x0000_0099_8000_0005, 0x1111_2222),
    (OP_OR, 0, 0, 0xFFFF_FFFF_0000_0102, 0, 0x1111_2222_8000_0107, 0x8000_0005),
    (OP_OR, 0, 1, 0x0000_0000_4000_0001, 0, 0x5111_2223_8000_0005, 0x1111_2222),
    (OP_OR, 1, 0, 0x0F00_0000_0000_00F0, 0, 0x1F11_2222_8000_00F5, OLD),
    (OP_OR, 1, 0, 0, 0, OLD, OLD),
    (OP_OR, 1, 0, MASK64, 0, MASK64, OLD),
    (OP_OR, 0, 1, 0xFFFF_FFFF, 0, 0xFFFF_FFFF_8000_0005, 0x1111_2222),
    (OP_AND, 0, 0, 0xFFFF_FFFF_0000_0004, 0, 0x1111_2222_0000_0004, 0x8000_0005),
    (OP_AND, 0, 1, 0x0000_0000_0101_0F0F, 0, 0x0101_0202_8000_0005, 0x1111_2222),
    (OP_AND, 0, 0, 0xFFFF_FFFF_0000_0000, 0, 0x1111_2222_0000_0000, 0x8000_0005),
    (OP_AND, 1, 0, 0xFFFF_0000_0000_FFFF, 0, 0x1111_0000_0000_0005, OLD),
    (OP_AND, 1, 0, MASK64, 0, OLD, OLD),
    (OP_AND, 1, 0, 0, 0, 0, OLD),
    (13, 1, 0, 5, 0, OLD, 0),
    (14, 0, 1, MASK64, 0, OLD, 0),
    (15, 0, 0, 0, MASK64, OLD, 0),
]


def known_failures(execute):
    return [case for case in KNOWN if execute(OLD, *case[:5]) != case[5:]]


def test_operations():
    assert known_failures(model.execute) == []


def test_wrong_prediction_is_caught():
    # a model that mixes up the signed and unsigned minimum must fail the known answers
    def wrong(old, op, size, half, operand, swap):
        return model.execute(old, OP_MINU if op == OP_MIN else op, size, half, operand, swap)

    assert known_failures(wrong)


def test_and_that_keeps_memory_is_caught():
    # an and that answers right but leaves memory as it was must fail
    def keeps(old, op, size, half, operand, swap):
        new, response = model.execute(old, op, size, half, operand, swap)
        return (old if op == OP_AND else new), response

    assert known_failures(keeps)
    assert model.execute(0xFF, OP_AND, 1, 0, 0x0F, 0) == (0x0F, 0xFF)
    assert keeps(0xFF, OP_AND, 1, 0, 0x0F, 0) != (0x0F, 0xFF)


def test_or_on_both_halves_is_caught():
    # a 32-bit or that also changes the other half must fail
    def both(old, op, size, half, operand, swap):
        if op == OP_OR and not size:
            return model.execute(old, op, 1, 0, (operand & 0xFFFF_FFFF) * 0x1_0000_0001, swap)[0], \
                model.execute(old, op, size, half, operand, swap)[1]
        return model.execute(old, op, size, half, operand, swap)

    assert known_failures(both)


def test_or_and_read_back():
    # each size and half, local, remote and from the network, then read back
    tile = Tile()
    tile.ahb_write(REG_OWNER_MAP, 2 << 8 | 1 << 4 | 6)
    tile.ahb_write(REG_SNAPSHOT, 1)
    own = 0o16
    word = place_tile(0x0208, own, 2)
    assert tile.core_request(0, OP_STORE, 1, word, 0xFFFF_0000_00FF_00F0) == ([(0, False)], False)
    assert tile.core_request(0, OP_OR, 0, word, 0xABCD_0000_0F00_000F) == ([(0x00FF_00F0, False)], False)
    assert tile.core_request(0, OP_LOAD, 1, word) == ([(0xFFFF_0000_0FFF_00FF, False)], False)
    assert tile.core_request(1, OP_AND, 0, word + 4, 0x1234_5678_0F0F_F0F0) == ([(0xFFFF_0000, False)], False)
    assert tile.core_request(1, OP_LOAD, 1, word) == ([(0x0F0F_0000_0FFF_00FF, False)], False)
    assert tile.core_request(0, OP_OR, 0, word + 4, 0x0000_0001) == ([(0x0F0F_0000, False)], False)
    assert tile.core_request(0, OP_AND, 0, word, 0xFFFF_FFFF_0000_FF00) == ([(0x0FFF_00FF, False)], False)
    assert tile.core_request(0, OP_LOAD, 1, word) == ([(0x0F0F_0001_0000_0000, False)], False)
    assert tile.core_request(1, OP_STORE, 1, word, 0xFF) == ([(0, False)], False)
    assert tile.core_request(1, OP_AND, 1, word, 0x0F) == ([(0xFF, False)], False)
    assert tile.core_request(1, OP_LOAD, 1, word) == ([(0x0F, False)], False)
    assert tile.core_request(1, OP_OR, 1, word, 0xF000_0000_0000_0000) == ([(0x0F, False)], False)
    assert tile.core_request(1, OP_LOAD, 1, word) == ([(0xF000_0000_0000_000F, False)], False)

    # remote: one flit to the owner, the owner's memory changes
    far = place_tile(0x0110, 0o25, 2)
    first = model.remote_initial(0o25, 0x22)
    beats, remote = tile.core_request(0, OP_OR, 0, far + 4, 0x8000_0001, tag=9)
    assert remote and beats == [(first >> 32, False)]
    after_or = first | 0x8000_0001 << 32
    assert tile.core_request(0, OP_LOAD, 1, far) == ([(after_or, False)], True)
    beats, remote = tile.core_request(1, OP_AND, 1, far, 0x00FF_00FF_00FF_00FF, tag=10)
    assert remote and beats == [(after_or, False)]
    assert tile.core_request(1, OP_LOAD, 1, far) == ([(after_or & 0x00FF_00FF_00FF_00FF, False)], True)

    # from another tile, answered by this one
    head = header(dest_x=6, dest_y=1, src_x=2, src_y=3, port=0, tag=5, op=OP_AND, size=0, offset=0x0208 | 4)
    reply = tile.network_request([head | 0x0000_0001_FFFF_0000])
    assert len(reply) == 1 and header_field(reply[0], "error") == 0
    assert reply[0] & MASK64 == 0xF000_0000
    head = header(dest_x=6, dest_y=1, src_x=2, src_y=3, port=1, tag=6, op=OP_OR, size=1, offset=0x0208)
    reply = tile.network_request([head | 0x0000_0000_0000_0100])
    assert reply[0] & MASK64 == 0xF000_0000_0000_000F
    assert tile.core_request(0, OP_LOAD, 1, word) == ([(0xF000_0000_0000_010F, False)], False)

    # local or and and count as atomics here, remote ones at their owner
    tile.ahb_write(REG_SNAPSHOT, 0)
    assert tile.ahb_read(REG_ATOMICS) == (8, False)
    assert tile.ahb_read(REG_REMOTE_SENT) == (4, False)
    assert tile.ahb_read(REG_REMOTE_SERVED) == (2, False)


def test_reserved_leave_memory():
    tile = Tile()
    tile.ahb_write(REG_OWNER_MAP, 5 << 4 | 3)
    tile.ahb_write(REG_SNAPSHOT, 1)
    addr = place_tile(0x0040, 0o53, 0)
    far = place_tile(0x0040, 0o12, 0)
    tile.core_request(0, OP_STORE, 1, addr, 0x0123_4567_89AB_CDEF)
    for op in (13, 14, 15):
        for size in (0, 1):
            assert tile.core_request(0, op, size, addr, MASK64) == ([(0, True)], False)
            assert tile.core_request(1, op, size, far + 4, 0) == ([(0, True)], False)
            reply = tile.network_request([header(op=op, size=size, offset=0x0044) | MASK64])
            assert header_field(reply[0], "error") == 1 and reply[0] & MASK64 == 0
    assert tile.core_request(0, OP_LOAD, 1, addr) == ([(0x0123_4567_89AB_CDEF, False)], False)
    tile.ahb_write(REG_SNAPSHOT, 0)
    assert tile.ahb_read(REG_ATOMICS) == (0, False)
    assert tile.ahb_read(REG_REMOTE_SENT) == (0, False)


def test_owner_decode():
    assert owner_field(0x00_000F_C000, 0) == 0x3F
    assert owner_field(0xC0_0000_0000, 24) == 3
    assert owner_field(0xFF_FFFF_FFFF, 26) == 0
    addr = place_tile(0x1234, 0o52, 9, filler=0xFF_FFFF_FFFF)
    assert addr & 0x3FFF == 0x1234
    assert owner_field(addr, 9) == 0o52


def test_local_requests_and_line_read():
    tile = Tile()
    tile.ahb_write(REG_OWNER_MAP, 3 << 8 | 5 << 4 | 2)
    base = place_tile(0x0040, 0o52, 3)
    for k in range(4):
        assert tile.core_request(0, OP_STORE, 1, base + 8 * k, k + 1) == ([(0, False)], False)
    assert tile.core_request(1, OP_ADD, 0, base + 0x1C, 10) == ([(0, False)], False)
    beats, remote = tile.core_request(1, OP_LINE, 1, base + 0x1F)
    assert not remote
    assert beats == [(1, False), (2, False), (3, False), (4 | 10 << 32, False)]
    assert tile.core_request(0, 13, 1, base, 0) == ([(0, True)], False)
    assert tile.core_request(0, OP_FENCE, 0, 0) == ([(0, False)], False)


def test_remote_request_and_counters():
    tile = Tile()
    tile.ahb_write(REG_SNAPSHOT, 1)
    addr = place_tile(0x0108, 9, 0)
    old = model.remote_initial(9, 0x21)
    beats, remote = tile.core_request(0, OP_SWAP, 1, addr, 5, tag=3)
    assert remote and beats == [(old, False)]
    assert tile.core_request(0, OP_LOAD, 1, addr) == ([(5, False)], True)
    beats, remote = tile.core_request(1, OP_CAS, 0, addr + 4, 7 << 32, tag=4)
    assert beats == [(0, False)]
    assert tile.core_request(1, OP_LOAD, 1, addr) == ([(7 << 32 | 5, False)], True)
    tile.ahb_write(REG_SNAPSHOT, 0)
    assert tile.ahb_read(REG_REMOTE_SENT) == (4, False)
    assert tile.ahb_read(REG_FLITS_OUT) == (5, False)
    assert tile.ahb_read(REG_FLITS_IN) == (4, False)
    assert tile.ahb_read(REG_BANK_REQUESTS) == (0, False)


def test_network_request_packets():
    tile = Tile()
    tile.ahb_write(REG_OWNER_MAP, 2 << 4 | 1)
    tile.core_request(0, OP_STORE, 1, place_tile(0x0020, 0o21, 0), 0x55)
    head = header(dest_x=1, dest_y=2, src_x=4, src_y=6, port=1, tag=0x9A, op=OP_ADD, size=0, offset=0x0020)
    reply = tile.network_request([head | 0xFFFF_FFFF_0000_0001])
    assert len(reply) == 1
    assert header_field(reply[0], "dest_x") == 4 and header_field(reply[0], "dest_y") == 6
    assert header_field(reply[0], "src_x") == 1 and header_field(reply[0], "src_y") == 2
    assert header_field(reply[0], "tag") == 0x9A and header_field(reply[0], "port") == 1
    assert header_field(reply[0], "offset") == 0 and header_field(reply[0], "error") == 0
    assert reply[0] & MASK64 == 0x55
    reply = tile.network_request([header(op=14, offset=0x0020) | 3])
    assert header_field(reply[0], "error") == 1 and reply[0] & MASK64 == 0
    tile.unexpected_answer([0])
    tile.ahb_write(REG_SNAPSHOT, 0)
    assert tile.ahb_read(REG_REMOTE_SERVED) == (2, False)
    assert tile.ahb_read(REG_DROPPED) == (1, False)
    assert tile.ahb_read(REG_BANK_REQUESTS + 4) == (3, False)


def test_registers():
    tile = Tile()
    assert tile.ahb_write(REG_OWNER_MAP, 0xFFFF_FFFF) is False
    assert tile.ahb_read(REG_OWNER_MAP) == (0x1F77, False)
    assert tile.ahb_read(0x18) == (0, True)
    assert tile.ahb_read(REG_OWNER_MAP, size=1) == (0, True)
    tile.core_reset()
    assert tile.ahb_read(REG_OWNER_MAP) == (0, False)


def test_case_file_replays():
    # the records hold what a fresh model predicts for them
    cases = Cases(seed=3)
    records = cases.build()
    assert len(records) > 500
    kinds = {record >> 508 for record in records}
    assert kinds == {0, 1, 2, 3, 4, 5, 6}
    for record in records:
        if record >> 508 == 6:
            old = record >> 442 & MASK64
            op = record >> 438 & 0xF
            size = record >> 437 & 1
            half = record >> 436 & 1
            operand = record >> 372 & MASK64
            swap = record >> 308 & MASK64
            assert model.execute(old, op, size, half, operand, swap) == (record >> 244 & MASK64, record >> 180 & MASK64)


def main():
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except Exception as error:
                failed += 1
                print(f"FAILED {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
