import random

from csb_model import Record, build_flit, crc16, flit_crc


def test_crc_check_value():
    assert crc16(b"123456789") == 0x29B1


def test_crc_of_built_flit_matches():
    flit = build_flit(17, 0, [Record(0x9C, 0x0101, {0: 5, 8: 2})])
    assert flit & 0xFFFF == flit_crc(flit)


def test_crc_rejects_flit_with_one_flipped_bit():
    flit = build_flit(3, 1, [Record(0x41, 0xFFFF, {index: index % 8 for index in range(16)})])
    bad = flit ^ (1 << random.Random(7).randrange(16, 128))
    assert flit_crc(bad) != bad & 0xFFFF
