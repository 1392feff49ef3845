# ============================================================================
# test_key_order.py : KEY record order within the free admission order
# ============================================================================

from model.check import LOOKUP_REORDER, misplaced_keys


def keys(order):
    return {index: f"flow{name}" for index, name in enumerate(order)}


def test_same_order_passes():
    assert misplaced_keys(keys(range(12)), keys(range(12))) == []


def test_adjacent_swap_passes():
    device = keys([0, 1, 3, 2, 4, 5])
    assert misplaced_keys(device, keys(range(6))) == []


def test_move_by_the_limit_passes():
    order = list(range(12))
    order.insert(LOOKUP_REORDER, order.pop(0))
    assert misplaced_keys(keys(order), keys(range(12))) == []


def test_move_past_the_limit_fails():
    order = list(range(12))
    order.insert(LOOKUP_REORDER + 1, order.pop(0))
    assert misplaced_keys(keys(order), keys(range(12))) == [LOOKUP_REORDER + 1]


def test_unknown_key_fails():
    device = keys(range(4))
    device[2] = "stranger"
    assert misplaced_keys(device, keys(range(4))) == [2]


def test_missing_key_fails_only_when_complete():
    device = keys(range(3))
    assert misplaced_keys(device, keys(range(4))) == [3]
    assert misplaced_keys(device, keys(range(4)), complete=False) == []
