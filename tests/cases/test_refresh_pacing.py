import hashlib
import random

import pytest

from csb_model import DONE, ERROR, KIND_UPDATE, STALENESS_SLOTS, Broadcaster, MalletCsb, decode_flit, ring_word

REFRESH_GAP = 0x2004

# sha-256 of the flits of release_run from the model of release 1.0
RELEASE_DIGEST = "9e693463a37cbba68a3324a33a59df0c11bcd80779b68d6dad06416d62c1f428"


def write_gap(block, value):
    return block.ring(ring_word(5, 1, REFRESH_GAP, value)) >> 58 & 3


def read_gap(block):
    word = block.ring(ring_word(5, 0, REFRESH_GAP))
    return word >> 58 & 3, word & 0xFFFFFFFF


def release_run(gap=None, release="1.3"):
    rng = random.Random(11)
    block = MalletCsb(release=release)
    if gap is not None:
        assert write_gap(block, gap) == DONE
    digest = hashlib.sha256()
    for cycle in range(6000):
        if cycle in (2500, 3700):
            block.ring(ring_word(5, 1, 0x2000, int(cycle == 3700)))
        if rng.random() < 0.3:
            bank = rng.randrange(4)
            block.bcast.offer(bank, rng.randrange(1024) if rng.random() < 0.5 else rng.randrange(48), rng.randrange(8))
        digest.update(block.step().to_bytes(16, "big"))
    return digest.hexdigest()


# one letter for each flit: R refresh, U update, E no record
def letters(bcast, cycles):
    text = ""
    for _ in range(cycles):
        flit = decode_flit(bcast.step())
        if not flit.records:
            text += "E"
        else:
            text += "U" if flit.kind == KIND_UPDATE else "R"
    return text


def slots_between(write_cycle, read_cycle, bank):
    return (read_cycle - bank) // 4 - (write_cycle - bank) // 4


def refresh_slots(text, macro):
    return [cycle // 4 for cycle in range(macro, len(text), 4) if text[cycle] == "R"]


@pytest.mark.parametrize("release, reset", [("1.2", 0), ("1.3", 3)])
def test_register_reset_read_and_write(release, reset):
    block = MalletCsb(release=release)
    assert read_gap(block) == (DONE, reset)
    for value in (1, 0x5A, 255):
        assert write_gap(block, value) == DONE
        assert read_gap(block) == (DONE, value)
    assert block.ring(ring_word(5, 0, 0x2000)) & 1


def test_write_above_255_changes_nothing():
    block = MalletCsb()
    write_gap(block, 0xA5)
    for value in (0x100, 0x1FF, 0x100 | 0x3C, 1 << 15, 1 << 23 | 0x42, 1 << 31 | 7, 0xFFFFFFFF):
        assert write_gap(block, value) == ERROR
        assert read_gap(block) == (DONE, 0xA5)


def test_gap_zero_gives_release_stream():
    assert release_run(release="1.2") == RELEASE_DIGEST
    assert release_run(gap=0, release="1.2") == RELEASE_DIGEST
    assert release_run(gap=0) == RELEASE_DIGEST
    assert release_run() != RELEASE_DIGEST


def test_gap_one_sends_bursts_of_four():
    bcast = Broadcaster()
    bcast.refresh_gap = 1
    text = letters(bcast, 256)
    assert text == "EEEERRRR" * 32
    assert all(text[start:start + 8].count("R") == 4 for start in range(len(text) - 8))


@pytest.mark.parametrize("gap", [1, 2, 3, 7])
def test_every_macro_refreshes_at_its_own_gap(gap):
    bcast = Broadcaster()
    bcast.refresh_gap = gap
    text = letters(bcast, 32 * (gap + 1))
    for macro in range(4):
        slots = refresh_slots(text, macro)
        assert len(slots) == 8
        assert {later - earlier for earlier, later in zip(slots, slots[1:])} == {gap + 1}


def test_gap_255_spaces_refreshes_by_256_slots():
    bcast = Broadcaster()
    bcast.refresh_gap = 0
    text = letters(bcast, 8)
    bcast.refresh_gap = 255
    text += letters(bcast, 2100)
    for macro in range(4):
        assert refresh_slots(text, macro) == [0, 1, 257, 513]


@pytest.mark.parametrize("gap", [0, 1, 3])
def test_idle_switch_refreshes_every_group_within_256_gaps(gap):
    bcast = Broadcaster()
    bcast.refresh_gap = gap
    groups = []
    for _ in range(3 * 256 * (gap + 1)):
        flit = decode_flit(bcast.step())
        groups.append(flit.records[0].group if flit.records else None)
    span = 256 * (gap + 1)
    for start in range(0, len(groups) - span, 97):
        assert set(groups[start:start + span]) - {None} == set(range(256))


def test_at_most_four_refreshes_in_four_gaps_under_changes():
    rng = random.Random(3)
    gap = 2
    bcast = Broadcaster()
    bcast.refresh_gap = gap
    text = ""
    for _ in range(4000):
        if rng.random() < 0.4:
            bcast.offer(rng.randrange(4), rng.randrange(1024), rng.randrange(8))
        text += letters(bcast, 1)
    assert "U" in text and "E" in text
    window = 4 * (gap + 1)
    assert max(text[start:start + window].count("R") for start in range(len(text) - window)) == 4
    for macro in range(4):
        slots = refresh_slots(text, macro)
        assert min(later - earlier for earlier, later in zip(slots, slots[1:])) == gap + 1


@pytest.mark.parametrize("gap", [0, 5, 255])
def test_changes_keep_their_staleness_at_any_gap(gap):
    rng = random.Random(7)
    bcast = Broadcaster()
    bcast.refresh_gap = gap
    written = {}
    received = {}
    staleness = []
    for cycle in range(4000):
        if cycle < 3000 and rng.random() < 0.6:
            bcast.offer(rng.randrange(4), rng.randrange(1024), rng.randrange(8))
        flit = decode_flit(bcast.step())
        for bank, queue, _ in bcast.writes:
            written.setdefault((bank, queue), cycle)
        for record in flit.records:
            for queue, level in record.queues().items():
                received[queue] = level
                write = written.pop((queue >> 10, queue & 0x3FF), None)
                if write is not None:
                    staleness.append(slots_between(write, cycle, queue >> 10))
    assert not written
    assert 0 < max(staleness) <= STALENESS_SLOTS
    assert all(received.get(bank << 10 | queue, 0) == bcast.mirror_level[bank][queue]
               for bank in range(4) for queue in range(1024))


def test_gap_write_counts_from_the_next_slot_of_each_macro():
    block = MalletCsb()
    write_gap(block, 0)
    assert letters(block.bcast, 8) == "RRRRRRRR"

    # raised after a refresh of every macro
    write_gap(block, 3)
    assert letters(block.bcast, 16) == "EEEEEEEEEEEERRRR"

    # lowered with every count at 1
    assert letters(block.bcast, 4) == "EEEE"
    write_gap(block, 1)
    assert letters(block.bcast, 12) == "RRRREEEERRRR"


def test_disabled_refresh_leaves_counts_saturated():
    block = MalletCsb()
    write_gap(block, 255)
    block.ring(ring_word(5, 1, 0x2000, 0))
    assert set(letters(block.bcast, 4 * 300)) == {"E"}
    assert block.bcast.refresh_count == [255] * 4
    block.ring(ring_word(5, 1, 0x2000, 1))
    text = letters(block.bcast, 4 * 260)
    for macro in range(4):
        assert refresh_slots(text, macro) == [0, 256]


def test_held_back_slot_sends_an_empty_flit():
    block = MalletCsb()
    write_gap(block, 4)
    block.bcast.offer(2, 0x155, 6)
    flits = [decode_flit(block.step()) for _ in range(12)]
    assert [flit.sequence for flit in flits] == list(range(12))
    assert all(flit.crc_ok for flit in flits)
    assert [bool(flit.records) for flit in flits] == [False] * 2 + [True] + [False] * 9
    assert flits[2].kind == KIND_UPDATE and flits[2].records[0].group == 2 << 6 | 0x15
    assert all(flit.kind == 1 for flit in flits if not flit.records)
    assert block.ring(ring_word(5, 0, 0x2003)) & 0xFFFFFFFF == 12


def test_core_reset_restores_gap_of_three():
    block = MalletCsb()
    write_gap(block, 0x5A)
    letters(block.bcast, 40)
    block.core_reset()
    assert read_gap(block) == (DONE, 3)
    assert block.bcast.refresh_count == [0] * 4


def test_first_refresh_after_core_reset_is_in_fourth_slot():
    block = MalletCsb()
    text = letters(block.bcast, 64)
    assert text == ("E" * 12 + "RRRR") * 4
    for macro in range(4):
        assert refresh_slots(text, macro) == [3, 7, 11, 15]

    # an update in a bank's first slot counts as one of its three
    block.core_reset()
    block.bcast.offer(2, 0x155, 6)
    assert letters(block.bcast, 16) == "EEU" + "E" * 9 + "RRRR"


def test_refresh_after_core_reset_walks_groups_at_gap_three():
    block = MalletCsb()
    groups = []
    for _ in range(256 * 4):
        flit = decode_flit(block.step())
        groups.append(flit.records[0].group if flit.records else None)
    assert sorted(groups[12:16]) == [0, 64, 128, 192]
    assert set(groups) - {None} == set(range(256))
    assert groups.count(None) == 3 * 256
