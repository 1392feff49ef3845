# ============================================================================
# test_replay.py : readout order and deadline cut of full-size replays
# ============================================================================

import math
import random

import pytest

from model import reference
from tools import replay

FLOWS = 4096
PAIRS = FLOWS * 8
BANKS_BYTES = 164


@pytest.fixture(scope="module")
def epochs():
    return {name: replay.epoch_records(0, FLOWS, random.Random(1), order) for name, order in replay.ORDERS.items()}


def stream_bytes(records):
    return sum(len(reference.encode_record(record)) for record in records)


def first_cut(before, rate, ahead):
    """First BANKS record dropped, solved from (pairs - k) x 512 + margin >=
    period - (before + 164 k - ahead) / rate x 90 MHz."""
    per_byte = replay.CORE_HZ / rate
    free = replay.EPOCH_PERIOD - replay.CLEAR_MARGIN - PAIRS * 512 - (before - ahead) * per_byte
    return math.ceil(free / (BANKS_BYTES * per_byte - 512))


@pytest.mark.parametrize("order", list(replay.ORDERS))
def test_full_epoch_bytes(epochs, order):
    assert stream_bytes(epochs[order]) == 5_449_345


def test_default_order_is_trackers_then_counters(epochs):
    kinds = [type(record) for record in epochs["trackers-counters-first"]]
    assert kinds[:18] == [reference.EpochBegin] + [reference.TrackerRecord] * 16 + [reference.CountersRecord]
    assert kinds[18] is reference.KeyRecord
    assert kinds[-2:] == [reference.BanksRecord, reference.EpochEnd]
    default = replay.epoch_records(0, 2, random.Random(1))
    assert [type(record) for record in default[16:19]] == [reference.TrackerRecord, reference.CountersRecord,
                                                           reference.KeyRecord]


@pytest.mark.parametrize("order, before", [("trackers-counters-first", 8 + 17 * 579 + FLOWS * 16),
                                           ("trackers-first", 8 + 16 * 579 + FLOWS * 16),
                                           ("banks-first", 8 + FLOWS * 16)])
@pytest.mark.parametrize("ahead", [0, replay.AHEAD_BYTES])
def test_cut_at_5_mbps(epochs, order, before, ahead):
    records = epochs[order]
    index = replay.deadline_cut(records, 5.0e6, ahead=ahead)
    assert isinstance(records[index], reference.BanksRecord)
    sent = sum(isinstance(record, reference.BanksRecord) for record in records[:index])
    assert sent == first_cut(before, 5.0e6, ahead)
    kept = replay.cut_records(records, index)
    trackers = sum(isinstance(record, reference.TrackerRecord) for record in kept)
    assert trackers == (0 if order == "banks-first" else 16)
    counters = any(isinstance(record, reference.CountersRecord) for record in kept)
    assert counters == (order == "trackers-counters-first")
    assert kept[-1].flags & reference.INCOMPLETE


def test_figures_of_the_decision(epochs):
    assert [first_cut(8 + 17 * 579 + FLOWS * 16, 5.0e6, 0), first_cut(8 + 16 * 579 + FLOWS * 16, 5.0e6, 0),
            first_cut(8 + FLOWS * 16, 5.0e6, 0)] == [29_024, 29_028, 29_097]


@pytest.mark.parametrize("order", list(replay.ORDERS))
def test_complete_above_the_needed_rate(epochs, order):
    assert replay.deadline_cut(epochs[order], 5.52e6) is None
    assert replay.deadline_cut(epochs[order], 5.51e6) is not None


def test_lists_lost_only_far_below(epochs):
    records = epochs["trackers-counters-first"]
    assert replay.deadline_cut(records, 11.0e3, ahead=0) > 16
    assert replay.deadline_cut(records, 10.0e3, ahead=0) <= 16


def test_counters_lost_only_far_below(epochs):
    records = epochs["trackers-counters-first"]
    assert replay.deadline_cut(records, 11.6e3, ahead=0) > 17
    assert replay.deadline_cut(records, 11.5e3, ahead=0) <= 17
