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
    return {order: replay.epoch_records(0, FLOWS, random.Random(1), order)
            for order in ("trackers-first", "banks-first")}


def stream_bytes(records):
    return sum(len(reference.encode_record(record)) for record in records)


def first_cut(before, rate, ahead):
    """First BANKS record dropped, solved from (pairs - k) x 512 + margin >=
    period - (before + 164 k - ahead) / rate x 90 MHz."""
    per_byte = replay.CORE_HZ / rate
    free = replay.EPOCH_PERIOD - replay.CLEAR_MARGIN - PAIRS * 512 - (before - ahead) * per_byte
    return math.ceil(free / (BANKS_BYTES * per_byte - 512))


def test_full_epoch_bytes(epochs):
    assert stream_bytes(epochs["trackers-first"]) == 5_449_345
    assert stream_bytes(epochs["banks-first"]) == 5_449_345


def test_default_order_is_trackers_first(epochs):
    kinds = [type(record) for record in epochs["trackers-first"]]
    assert kinds[:18] == [reference.EpochBegin] + [reference.TrackerRecord] * 16 + [reference.CountersRecord]
    assert kinds[18] is reference.KeyRecord
    assert kinds[-2:] == [reference.BanksRecord, reference.EpochEnd]
    kinds = [type(record) for record in epochs["banks-first"]]
    assert kinds[-3:] == [reference.TrackerRecord, reference.CountersRecord, reference.EpochEnd]
    default = replay.epoch_records(0, 2, random.Random(1))
    assert [type(record) for record in default[1:18]] == [reference.TrackerRecord] * 16 + [reference.CountersRecord]


@pytest.mark.parametrize("order, before", [("trackers-first", 8 + 17 * 579 + FLOWS * 16),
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
    counters = sum(isinstance(record, reference.CountersRecord) for record in kept)
    assert (trackers, counters) == ((16, 1) if order == "trackers-first" else (0, 0))
    assert kept[-1].flags & reference.INCOMPLETE


def test_figures_of_the_decision(epochs):
    assert [first_cut(8 + 17 * 579 + FLOWS * 16, 5.0e6, 0), first_cut(8 + FLOWS * 16, 5.0e6, 0)] == [29_024, 29_097]


@pytest.mark.parametrize("order", ["trackers-first", "banks-first"])
def test_complete_above_the_needed_rate(epochs, order):
    assert replay.deadline_cut(epochs[order], 5.52e6) is None
    assert replay.deadline_cut(epochs[order], 5.51e6) is not None


def test_lists_lost_only_far_below(epochs):
    records = epochs["trackers-first"]
    assert replay.deadline_cut(records, 12.0e3, ahead=0) > 17
    assert replay.deadline_cut(records, 11.0e3, ahead=0) <= 17
