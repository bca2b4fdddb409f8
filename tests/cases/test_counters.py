import random

from csb_model import (
    DEPTH_MAX, DEPTH_MIN, DONE, ERROR, MalletCsb, ring_word, signed,
)


def read_saturations(block, bank):
    word = block.ring(ring_word(1 + bank, 0, 0x2001))
    return word & 0xFFFF


def test_depth_saturates_at_top():
    block = MalletCsb()
    for _ in range(130):
        block.enqueue(0x123, 2047)
    assert block.depth(0x123) == DEPTH_MAX
    assert read_saturations(block, 0) == 2


def test_depth_saturates_at_bottom():
    block = MalletCsb()
    for _ in range(129):
        block.dequeue(3, 0x3F0, -2048)
    assert block.depth(0xFF0) == DEPTH_MIN
    assert read_saturations(block, 3) == 1


def test_saturation_count_clears_on_write():
    block = MalletCsb()
    for _ in range(131):
        block.enqueue(0x800, 2047)
    assert read_saturations(block, 2) == 3
    block.ring(ring_word(3, 1, 0x2001, 0))
    assert read_saturations(block, 2) == 0


def test_final_depth_independent_of_link_order():
    rng = random.Random(11)
    queue = 0x5A7
    links = [[rng.randrange(-2048, 2048) for _ in range(40)] for _ in range(5)]
    expected = sum(sum(deltas) for deltas in links)

    for _ in range(20):
        block = MalletCsb()
        cursors = [0] * len(links)
        while any(cursor < len(deltas) for cursor, deltas in zip(cursors, links)):
            link = rng.choice([index for index, deltas in enumerate(links) if cursors[index] < len(deltas)])
            delta = links[link][cursors[link]]
            cursors[link] += 1
            if link == 4:
                block.dequeue(queue >> 10, queue & 0x3FF, delta)
            else:
                block.enqueue(queue, delta)
        assert block.depth(queue) == expected


def test_dequeue_before_enqueue_gives_level_zero():
    block = MalletCsb()
    for index in range(7):
        block.ring(ring_word(1, 1, 0x1000 + index, 8 * (index + 1)))
    block.dequeue(0, 0x010, -40)
    assert block.depth(0x010) == -40
    assert block.level(0x010) == 0

    word = block.ring(ring_word(1, 0, 0x010))
    assert signed(word, 19) == -40
    assert word >> 19 & 7 == 0


def test_requantize_leaves_drained_queue_at_zero():
    block = MalletCsb()
    idle, busy = 0x4C2, 0x4C3
    for _ in range(10):
        block.enqueue(idle, 500)
        block.enqueue(busy, 350)
    for _ in range(10):
        block.enqueue(idle, -500)
    assert (block.depth(idle), block.level(idle)) == (0, 0)
    assert (block.depth(busy), block.level(busy)) == (3500, 0)

    for index in range(7):
        block.ring(ring_word(2, 1, 0x1000 + index, 1000 * (index + 1)))
    assert block.level(idle) == 0
    assert block.level(busy) == 3

    offered = list(block.bcast.inputs[1])
    assert (idle & 0x3FF) not in [queue for queue, _ in offered]
    assert offered == [(busy & 0x3FF, 1), (busy & 0x3FF, 2), (busy & 0x3FF, 3)]


def test_profile_number_selects_thresholds():
    block = MalletCsb()
    for index in range(7):
        block.ring(ring_word(1, 1, 0x1000 + 8 * 5 + index, 10 * (index + 1)))
    block.enqueue(0x020, 45)
    assert block.level(0x020) == 0

    word = block.ring(ring_word(1, 1, 0x020, 5))
    assert word >> 58 & 3 == DONE
    assert block.level(0x020) == 4

    word = block.ring(ring_word(1, 0, 0x020))
    assert word & 0x7FFFF == 45
    assert word >> 19 & 7 == 4
    assert word >> 22 & 0xF == 5


def test_bank_registers_reject_bad_accesses():
    block = MalletCsb()
    status = lambda word: word >> 58 & 3
    assert status(block.ring(ring_word(1, 1, 0x001, 8))) == ERROR
    assert status(block.ring(ring_word(1, 1, 0x1000 + 8 * 8, 5))) == ERROR
    assert status(block.ring(ring_word(1, 1, 0x2000, 0))) == ERROR
    assert status(block.ring(ring_word(1, 0, 0x0400))) == ERROR
    assert block.ring(ring_word(1, 0, 0x2000)) & 0xFFFFFFFF == 0x801
    assert block.ring(ring_word(1, 0, 0x1003)) & 0xFFFFFFFF == 0x3FFFF
    assert block.ring(ring_word(6, 0, 0x0000)) == ring_word(6, 0, 0x0000)


def test_id_low_byte_is_the_function_revision():
    assert MalletCsb().ring(ring_word(0, 0, 0x0000)) & 0xFFFFFFFF == 0x43534202
    assert MalletCsb(release="1.2").ring(ring_word(0, 0, 0x0000)) & 0xFFFFFFFF == 0x43534201
    word = MalletCsb().ring(ring_word(0, 1, 0x0000, 0x43534203))
    assert word >> 58 & 3 == ERROR
