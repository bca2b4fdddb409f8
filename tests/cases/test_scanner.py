from csb_model import (
    CHANGE_CEILING, KIND_REFRESH, KIND_UPDATE, STALENESS_SLOTS, Broadcaster, MalletCsb,
    decode_flit, ring_word,
)

HOT_GROUP = 21


def slots_between(write_cycle, read_cycle, bank):
    return (read_cycle - bank) // 4 - (write_cycle - bank) // 4


def run_hot_group(others_busy, gap=0):
    bcast = Broadcaster()
    bcast.refresh_gap = gap
    outstanding = {}
    staleness = []
    records = []
    received = {}
    rotation = [group for group in range(64) if group != HOT_GROUP]
    level = 0

    for cycle in range(4 * (600 + STALENESS_SLOTS)):
        if cycle % 4 != 0 and cycle < 4 * 600:
            level = (level + 1) % 8
            if others_busy and cycle % 4 != 1:
                group = rotation[(cycle // 4 * 2 + cycle % 4) % len(rotation)]
            else:
                group = HOT_GROUP
            bcast.offer(0, group * 16 + cycle % 16, level)

        flit = decode_flit(bcast.step())
        assert flit.crc_ok
        assert flit.sequence == cycle % 256
        assert len(flit.records) == 1 or gap and not flit.records

        for bank, queue, _ in bcast.writes:
            outstanding.setdefault((bank, queue), cycle)
        for record in flit.records:
            for queue, value in record.queues().items():
                received[queue] = value
                written = outstanding.pop((queue >> 10, queue & 0x3FF), None)
                if written is not None:
                    staleness.append(slots_between(written, cycle, queue >> 10))
        if cycle % 4 == 0:
            records.append((flit.kind, flit.records[0].group if flit.records else None))

    assert not outstanding
    return bcast, staleness, records, received


def test_hot_group_sent_within_64_slots():
    for others_busy in (False, True):
        bcast, staleness, records, received = run_hot_group(others_busy)
        assert not bcast.inputs[0]
        assert max(staleness) <= STALENESS_SLOTS
        assert (KIND_UPDATE, HOT_GROUP) in records
        if others_busy:
            assert all(kind == KIND_UPDATE for kind, _ in records[64:600])
        assert all(received.get(queue, 0) == bcast.mirror_level[0][queue] for queue in range(1024))
    assert max(staleness) == STALENESS_SLOTS


def test_hot_group_staleness_does_not_depend_on_the_gap():
    for gap in (1, 255):
        bcast, staleness, _, received = run_hot_group(True, gap)
        assert max(staleness) == STALENESS_SLOTS
        assert all(received.get(queue, 0) == bcast.mirror_level[0][queue] for queue in range(1024))
        _, _, quiet, _ = run_hot_group(False, gap)
        assert [group for _, group in quiet[1:600:2]] == [HOT_GROUP] * 300


def test_group_being_cleared_is_not_read_again():
    _, _, records, _ = run_hot_group(False)
    groups = [group for _, group in records]
    assert groups[1:600:2] == [HOT_GROUP] * 300
    assert all(first != second for first, second in zip(groups, groups[1:]))


def test_mirror_takes_three_changes_in_four_cycles():
    bcast = Broadcaster()
    for cycle in range(400):
        bcast.offer(2, cycle % 1024, cycle % 7 + 1)
        bcast.offer(2, (cycle + 512) % 1024, cycle % 5 + 1)
        bcast.step()
    assert bcast.changes / 400 == CHANGE_CEILING


def test_flag_written_since_read_survives_clear():
    bcast = Broadcaster()
    bcast.refresh_gap = 0
    group = 9
    base = group * 16

    bcast.offer(0, base + 3, 4)
    for _ in range(4):
        bcast.step()
    assert bcast.flags[0][group] == 1 << 3
    assert bcast.pending[0][group]

    bcast.step()
    assert bcast.record.group == group and bcast.record.mask == 1 << 3
    bcast.offer(0, base + 7, 5)
    for _ in range(4):
        bcast.step()

    assert bcast.record.group != group
    assert bcast.flags[0][group] == 1 << 7
    assert bcast.pending[0][group]

    for _ in range(4):
        bcast.step()
    assert bcast.record.group == group
    assert bcast.record.mask == 1 << 7
    assert bcast.record.levels == {7: 5}

    for _ in range(4):
        bcast.step()
    assert bcast.flags[0][group] == 0
    assert not bcast.pending[0][group]


def test_refresh_covers_all_groups():
    bcast = Broadcaster()
    bcast.refresh_gap = 0
    groups = []
    for _ in range(256):
        flit = decode_flit(bcast.step())
        assert flit.kind == KIND_REFRESH
        assert flit.records[0].mask == 0xFFFF
        groups.append(flit.records[0].group)
    assert sorted(groups) == list(range(256))


def test_refresh_disabled_sends_empty_flits():
    block = MalletCsb()
    block.ring(ring_word(5, 1, 0x2000, 0))
    block.enqueue(0x0C5, 0)
    block.bcast.offer(3, 0x011, 2)
    flits = [decode_flit(block.step()) for _ in range(8)]
    assert all(flit.kind == KIND_REFRESH and not flit.records for flit in flits if flit.sequence % 4 != 3)
    assert flits[3].records[0].group == 3 << 6 | 1
    assert flits[7].records == []
    assert block.ring(ring_word(5, 0, 0x2003)) & 0xFFFFFFFF == 8
    assert block.ring(ring_word(5, 0, 0x2002)) & 0xFFFFFFFF == 1
