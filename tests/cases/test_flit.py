import random

from csb_model import KIND_REFRESH, Record, build_flit, decode_flit, pack_record


def random_record(rng):
    mask = rng.randrange(1, 1 << 16)
    levels = {index: rng.randrange(8) for index in range(16) if mask >> index & 1}
    return Record(rng.randrange(256), mask, levels)


def test_record_length_follows_mask():
    assert pack_record(Record(1, 0x0001, {0: 7}))[1] == 27
    assert pack_record(Record(1, 0xFFFF, {index: 0 for index in range(16)}))[1] == 72


def test_record_starts_at_bit_118():
    flit = build_flit(0, 0, [Record(0xA5, 0x8001, {0: 3, 15: 6})])
    assert flit >> 111 & 0xFF == 0xA5
    assert flit >> 95 & 0xFFFF == 0x8001
    assert flit >> 89 & 0x3F == 3 << 3 | 6
    assert flit >> 16 & ((1 << 73) - 1) == 0


def test_random_masks_round_trip():
    rng = random.Random(5)
    for _ in range(2000):
        record = random_record(rng)
        sequence = rng.randrange(256)
        kind = rng.randrange(2)
        decoded = decode_flit(build_flit(sequence, kind, [record]))
        assert decoded.crc_ok
        assert (decoded.sequence, decoded.kind) == (sequence, kind)
        assert decoded.records == [record]


def test_two_short_records_round_trip():
    rng = random.Random(9)
    records = [Record(rng.randrange(256), 0x0210, {4: 1, 9: 6}), Record(rng.randrange(256), 0x0003, {0: 2, 1: 7})]
    assert decode_flit(build_flit(200, 0, records)).records == records


def test_empty_flit_has_no_record():
    decoded = decode_flit(build_flit(255, KIND_REFRESH, []))
    assert decoded.crc_ok
    assert decoded.kind == KIND_REFRESH
    assert decoded.records == []
