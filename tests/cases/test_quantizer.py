from csb_model import THRESHOLD_RESET, quantize

STEPS = [100, 200, 300, 400, 500, 600, 700]


def test_level_rises_at_once():
    assert quantize(300, 0, STEPS, 50) == 3
    assert quantize(700, 2, STEPS, 50) == 7


def test_level_falls_only_past_hysteresis():
    assert quantize(299, 3, STEPS, 50) == 3
    assert quantize(250, 3, STEPS, 50) == 3
    assert quantize(249, 3, STEPS, 50) == 2
    assert quantize(0, 5, STEPS, 50) == 0


def test_level_without_hysteresis_follows_depth():
    assert quantize(299, 3, STEPS, 0) == 2


def test_negative_depth_counts_as_zero():
    thresholds = [0, 10, 20, 30, 40, 50, 60]
    assert quantize(-5, 0, thresholds, 0) == quantize(0, 0, thresholds, 0) == 1
    assert quantize(-262144, 4, STEPS, 0) == 0


def test_thresholds_need_not_ascend():
    thresholds = [500, 100, 700, 300, 600, 200, 400]
    assert quantize(350, 0, thresholds, 0) == 3
    assert quantize(650, 0, thresholds, 0) == 6
    assert quantize(120, 6, thresholds, 0) == 1


def test_reset_thresholds_give_level_zero():
    thresholds = [THRESHOLD_RESET] * 7
    for depth in (-262144, -1, 0, 1, 1000, 262142):
        assert quantize(depth, 0, thresholds, 0) == 0


def test_full_counter_reaches_reset_threshold():
    assert quantize(262143, 0, [THRESHOLD_RESET] * 7, 0) == 7
