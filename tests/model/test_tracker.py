# ============================================================================
# test_tracker.py : tracker heaps, entry layout and destination groups
# ============================================================================

import random

import pytest

from model import reference

import epoch_view as view
import frame_builder as build


def kept(entries):
    tracker = reference.Tracker()
    for value in entries:
        tracker.insert(value)
    return list(tracker.heap)


def is_min_heap(array):
    return all(array[(index - 1) // 2] <= array[index] for index in range(1, len(array)))


# ============================================================================
# Entry layout
# ============================================================================

@pytest.mark.parametrize("latency, placed, flow, stamp, value", [
    (0x12345678, True, 0xABC, 0x7654321, 0x12345678_55E7654321),
    (0xFFFFFFFF, False, 0, 0x7FFFFFF, 0xFFFFFFFF_8007FFFFFF),
    (0, True, 1, 0, 0x08000000),
    (1, True, 0, 0, 1 << 40),
])
def test_entry_layout(latency, placed, flow, stamp, value):
    assert reference.tracker_entry(latency, placed, flow, stamp) == value
    assert build.entry(latency, 0 if placed else 1, flow, stamp) == value
    assert tuple(reference.split_entry(value)) == (latency, 0 if placed else 1, flow, stamp)


# ============================================================================
# Heap contents
# ============================================================================

def test_fewer_than_64_all_kept():
    entries = [build.entry(latency, 0, latency % 7, 0) for latency in (50, 10, 30, 20, 40)]
    heap = kept(entries)
    assert sorted(heap) == sorted(entries)
    assert is_min_heap(heap)


def test_exactly_64():
    entries = [build.entry(1000 - index, 0, index, 0) for index in range(64)]
    assert sorted(kept(entries)) == sorted(entries)


@pytest.mark.parametrize("seed", range(6))
def test_keeps_64_largest_in_any_order(seed):
    generator = random.Random(seed)
    entries = [generator.getrandbits(72) for _ in range(500)]
    entries += [build.entry(generator.randrange(1 << 12), generator.randrange(2),
                            generator.randrange(4096), generator.randrange(1 << 27))
                for _ in range(500)]
    expected = sorted(entries)[-64:]
    for _ in range(3):
        generator.shuffle(entries)
        heap = kept(entries)
        assert len(heap) == 64
        assert sorted(heap) == expected
        assert is_min_heap(heap)


def test_ascending_and_descending_arrival():
    entries = [build.entry(latency, 0, 0, latency) for latency in range(200)]
    expected = entries[-64:]
    assert sorted(kept(entries)) == expected
    assert sorted(kept(entries[::-1])) == expected


def test_equal_entries():
    same = build.entry(777, 0, 3, 9)
    assert kept([same] * 100) == [same] * 64

    generator = random.Random(9)
    entries = [build.entry(500, 0, 1, 1)] * 70 + [build.entry(400, 0, 1, 1)] * 30 + \
        [build.entry(600, 0, 1, 1)] * 10
    for _ in range(4):
        generator.shuffle(entries)
        assert sorted(kept(entries)) == sorted(entries)[-64:]


def test_clear_empties():
    tracker = reference.Tracker()
    for value in range(100):
        tracker.insert(value)
    tracker.clear()
    assert list(tracker.heap) == []
    tracker.insert(5)
    assert list(tracker.heap) == [5]


# ============================================================================
# Group rules
# ============================================================================

PREFIXES = [0] * 16
MASKS = [0] * 16
PREFIXES[1], MASKS[1] = build.ip("10.1.0.0"), 0xFFFF0000
PREFIXES[2], MASKS[2] = build.ip("10.1.2.0"), 0xFFFFFF00
PREFIXES[3], MASKS[3] = build.ip("10.2.0.0"), 0xFFFF0000
PREFIXES[4], MASKS[4] = build.ip("10.3.255.255"), 0xFFFF0000
PREFIXES[15], MASKS[15] = build.ip("192.168.0.0"), 0xFFFF0000
ENABLE = (1 << 1) | (1 << 2) | (1 << 4) | (1 << 15)

DESTINATIONS = {
    "10.1.2.3": 1,
    "10.1.9.9": 1,
    "10.2.0.1": None,
    "10.3.0.9": 4,
    "192.168.5.5": 15,
    "172.16.0.1": None,
}


@pytest.mark.parametrize("destination", sorted(DESTINATIONS))
def test_match_group(destination):
    assert reference.match_group(build.ip(destination), PREFIXES, MASKS, ENABLE) == \
        DESTINATIONS[destination]


def test_match_group_defaults():
    assert reference.match_group(build.ip("1.2.3.4"), [0] * 16, [0] * 16, 1) == 0
    assert reference.match_group(build.ip("1.2.3.4"), [0] * 16, [0] * 16, 0) is None
    assert reference.match_group(build.ip("1.2.3.4"), [0] * 16, [0] * 16, 0x8000) == 15


@pytest.fixture(scope="module")
def group_epoch():
    analyzer = reference.Analyzer()
    analyzer.write(0x0007, ENABLE)
    for rule in range(16):
        analyzer.write(0x0010 + 2 * rule, PREFIXES[rule])
        analyzer.write(0x0011 + 2 * rule, MASKS[rule])
    for index, destination in enumerate(sorted(DESTINATIONS)):
        frame = build.telemetry_frame([(0, 1000 + index, 3)], dst_ip=build.ip(destination))
        analyzer.receive(index % 8, frame)
    unmatched = view.global_counter(analyzer, "tracker_unmatched")
    return view.finish(analyzer), unmatched


def test_group_of_each_packet(group_epoch):
    epoch, unmatched = group_epoch
    assert unmatched == 2
    assert epoch.tracker_order == list(range(16))
    for index, destination in enumerate(sorted(DESTINATIONS)):
        latency = 1000 + index
        holders = [group for group, entries in epoch.trackers.items()
                   if any(value >> 40 == latency for value in entries)]
        expected = [] if DESTINATIONS[destination] is None else [DESTINATIONS[destination]]
        assert holders == expected, destination


def test_unmatched_packets_still_binned(group_epoch):
    epoch, _ = group_epoch
    assert len(epoch.keys) == len(DESTINATIONS)
    assert len(epoch.all_entries()) == len(DESTINATIONS) - 2


# ============================================================================
# Trackers in the analyzer
# ============================================================================

def tracker_lists(order):
    analyzer = reference.Analyzer()
    for latency in order:
        frame = build.telemetry_frame([(0, latency, 3)], src_port=latency % 5)
        analyzer.receive(latency % 8, frame)
    return view.finish(analyzer)


def test_tracker_lists_independent_of_order():
    latencies = list(range(1000, 1100))
    forward = tracker_lists(latencies)
    backward = tracker_lists(latencies[::-1])
    assert len(forward.trackers[0]) == 64
    assert sorted(x >> 40 for x in forward.trackers[0]) == latencies[-64:]
    assert sorted(x >> 40 for x in backward.trackers[0]) == latencies[-64:]
    assert is_min_heap(list(forward.trackers[0]))
    assert is_min_heap(list(backward.trackers[0]))
    for group in range(1, 16):
        assert forward.trackers[group] == ()
