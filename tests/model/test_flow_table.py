# ============================================================================
# test_flow_table.py : hash split, two-choice placement, stash and allocation
# ============================================================================

import random
import zlib

import pytest

from model import reference

import epoch_view as view
import frame_builder as build

P, Q = 0x155, 0x6A2


@pytest.fixture(scope="module")
def solver():
    return build.KeySolver(22, seed=11)


def placed(result):
    success, flow = result
    return bool(success), flow


def keys_for(solver, b1, b2, count):
    return solver.keys(build.hash_target(b1, b2), count)


def frame_of(key, hops=((100, 300, 2),)):
    src_ip, dst_ip, src_port, dst_port, protocol = build.key_fields(key)
    return build.telemetry_frame(list(hops), src_ip=src_ip, dst_ip=dst_ip, src_port=src_port,
                                 dst_port=dst_port, protocol=protocol)


# ============================================================================
# Hash
# ============================================================================

def test_hash_split():
    generator = random.Random(7)
    for _ in range(2000):
        key = bytes(generator.getrandbits(8) for _ in range(13))
        crc = zlib.crc32(key)
        assert tuple(reference.flow_hash(key)) == (crc & 0x7FF, (crc >> 11) & 0x7FF,
                                                   (crc >> 22) & 0x1F)


def test_hash_over_key_bytes_in_order():
    key = build.key_bytes(0x01020304, 0x05060708, 0x090A, 0x0B0C, 0x0D)
    assert key == bytes(range(1, 14))
    crc = zlib.crc32(bytes(range(1, 14)))
    assert tuple(reference.flow_hash(key)) == (crc & 0x7FF, (crc >> 11) & 0x7FF,
                                               (crc >> 22) & 0x1F)


def test_solver_keys(solver):
    for key in keys_for(solver, P, Q, 4):
        assert build.crc_fields(key)[:2] == (P, Q)


# ============================================================================
# Index allocation
# ============================================================================

def test_indices_in_order_and_stable():
    table = reference.FlowTable(4096)
    keys = [build.key_bytes(0x0A000000 + index, 0x0A010002, 1, 2, 17) for index in range(50)]
    for index, key in enumerate(keys):
        assert placed(table.lookup(key)) == (True, index)
    generator = random.Random(2)
    for index in generator.sample(range(50), 50):
        assert placed(table.lookup(keys[index])) == (True, index)


def test_flow_limit_reached():
    table = reference.FlowTable(3)
    keys = [build.key_bytes(0x0A000000 + index, 0x0A010002, 1, 2, 17) for index in range(5)]
    assert [placed(table.lookup(key)) for key in keys] == \
        [(True, 0), (True, 1), (True, 2), (False, 0), (False, 0)]
    assert placed(table.lookup(keys[1])) == (True, 1)
    assert placed(table.lookup(keys[3])) == (False, 0)


def test_empty_restarts_indices():
    table = reference.FlowTable(4096)
    first = [build.key_bytes(0x0B000000 + index, 0x0A010002, 1, 2, 17) for index in range(5)]
    for key in first:
        table.lookup(key)
    table.empty(2)
    assert placed(table.lookup(first[4])) == (True, 0)
    assert placed(table.lookup(first[0])) == (True, 1)
    assert placed(table.lookup(first[1])) == (False, 0)
    table.empty(4096)
    assert placed(table.lookup(first[1])) == (True, 0)


# ============================================================================
# Two-choice placement
# ============================================================================

def test_both_buckets_full(solver):
    table = reference.FlowTable(4096)
    keys = keys_for(solver, P, Q, 9)
    results = [placed(table.lookup(key)) for key in keys]
    assert results == [(True, index) for index in range(9)]
    assert table.stash == [(keys[8], 8), None, None, None]
    for index, key in enumerate(keys):
        assert placed(table.lookup(key)) == (True, index)
    assert table.stashed == 1


def test_alternates_between_buckets(solver):
    # Two keys of the pair fill one way of each bucket, so P takes three more.
    table = reference.FlowTable(4096)
    for key in keys_for(solver, P, Q, 2):
        assert placed(table.lookup(key))[0]
    keys = keys_for(solver, P, P, 4)
    results = [placed(table.lookup(key))[0] for key in keys]
    assert results == [True] * 4
    assert table.stash[0] == (keys[3], 5)


def test_same_bucket_twice(solver):
    table = reference.FlowTable(4096)
    keys = keys_for(solver, P, P, 9)
    results = [placed(table.lookup(key))[0] for key in keys]
    assert results == [True] * 8 + [False]
    assert [entry[0] for entry in table.stash] == keys[4:8]


def test_tie_goes_to_b1(solver):
    table = reference.FlowTable(4096)
    assert placed(table.lookup(keys_for(solver, P, Q, 1)[0]))[0]
    keys = keys_for(solver, P, P, 4)
    results = [placed(table.lookup(key))[0] for key in keys]
    assert results == [True] * 4
    assert table.stash[0] == (keys[3], 4)


def test_tie_goes_to_b1_mirror(solver):
    table = reference.FlowTable(4096)
    assert placed(table.lookup(keys_for(solver, Q, P, 1)[0]))[0]
    results = [placed(table.lookup(key))[0] for key in keys_for(solver, P, P, 4)]
    assert results == [True] * 4
    assert table.stashed == 0


def test_less_loaded_b2(solver):
    table = reference.FlowTable(4096)
    assert placed(table.lookup(keys_for(solver, P, P, 1)[0]))[0]
    assert placed(table.lookup(keys_for(solver, P, Q, 1)[0]))[0]
    keys = keys_for(solver, Q, Q, 4)
    results = [placed(table.lookup(key))[0] for key in keys]
    assert results == [True] * 4
    assert table.stash[0] == (keys[3], 5)


def test_less_loaded_b1(solver):
    table = reference.FlowTable(4096)
    assert placed(table.lookup(keys_for(solver, Q, Q, 1)[0]))[0]
    assert placed(table.lookup(keys_for(solver, P, Q, 1)[0]))[0]
    keys = keys_for(solver, P, P, 4)
    results = [placed(table.lookup(key))[0] for key in keys]
    assert results == [True] * 4
    assert table.stash[0] == (keys[3], 5)


# ============================================================================
# Stash
# ============================================================================

def test_stash_serves_any_bucket_pair(solver):
    table = reference.FlowTable(4096)
    first = keys_for(solver, P, Q, 10)
    second = keys_for(solver, 0x3FF, 0x3FF, 6)
    third = keys_for(solver, Q, P, 1)
    results = [placed(table.lookup(key)) for key in first + second + third]
    assert results == [(True, index) for index in range(16)] + [(False, 0)]
    assert table.stash == [(first[8], 8), (first[9], 9), (second[4], 14), (second[5], 15)]
    for index, key in enumerate(first + second):
        assert placed(table.lookup(key)) == (True, index)
    assert placed(table.lookup(third[0])) == (False, 0)
    assert table.count == 16


def test_stash_full(solver):
    table = reference.FlowTable(4096)
    keys = keys_for(solver, P, Q, 14)
    results = [placed(table.lookup(key)) for key in keys]
    assert results == [(True, index) for index in range(12)] + [(False, 0)] * 2
    generator = random.Random(9)
    for index in generator.sample(range(12), 12):
        assert placed(table.lookup(keys[index])) == (True, index)
    assert placed(table.lookup(keys[12])) == (False, 0)

    # a flow that finds a free way still goes in after the stash is full
    other = keys_for(solver, 0x0F0, 0x0F1, 1)[0]
    assert placed(table.lookup(other)) == (True, 12)


def test_stash_size_parameter(solver):
    keys = keys_for(solver, P, Q, 10)
    for size in (0, 1, 2):
        table = reference.FlowTable(4096, stash=size)
        results = [placed(table.lookup(key))[0] for key in keys]
        assert results == [True] * (8 + size) + [False] * (2 - size)
        assert len(table.stash) == size
    table = reference.FlowTable(4096, stash=1)
    table.lookup(keys[0])
    table.empty()
    assert table.stash == [None]


def test_stash_keys_with_equal_hash_and_tag():
    solver = build.KeySolver(27, seed=6)
    keys = solver.keys(build.hash_target(P, Q, 0x0B), 13)
    assert len(set(keys)) == 13
    table = reference.FlowTable(4096)
    results = [placed(table.lookup(key)) for key in keys]
    assert results == [(True, index) for index in range(12)] + [(False, 0)]
    for index in random.Random(5).sample(range(12), 12):
        assert placed(table.lookup(keys[index])) == (True, index)


def test_flow_limit_before_stash(solver):
    table = reference.FlowTable(9)
    keys = keys_for(solver, P, Q, 10)
    results = [placed(table.lookup(key)) for key in keys]
    assert results == [(True, index) for index in range(9)] + [(False, 0)]
    assert table.stashed == 1

    table.empty(8)
    results = [placed(table.lookup(key)) for key in keys]
    assert results == [(True, index) for index in range(8)] + [(False, 0)] * 2
    assert table.stashed == 0


def test_empty_clears_stash(solver):
    table = reference.FlowTable(4096)
    keys = keys_for(solver, P, Q, 12)
    for key in keys:
        table.lookup(key)
    assert table.stashed == 4
    table.empty()
    assert table.stashed == 0
    assert [placed(table.lookup(key)) for key in keys[8:]] == [(True, index) for index in range(4)]
    assert table.stashed == 0


def test_short_tag_collisions_resolved_by_key():
    solver = build.KeySolver(27, seed=5)
    keys = solver.keys(build.hash_target(P, Q, 0x13), 8)
    table = reference.FlowTable(4096)
    for index, key in enumerate(keys):
        assert placed(table.lookup(key)) == (True, index)
    for index in random.Random(4).sample(range(8), 8):
        assert placed(table.lookup(keys[index])) == (True, index)


def test_unplaced_indices_stay_ordered(solver):
    # Whether an unplaced key uses up a free index is left open, so only the order is checked.
    table = reference.FlowTable(4096)
    keys = keys_for(solver, P, Q, 9)
    for key in keys:
        table.lookup(key)
    other = [build.key_bytes(0x0C000000 + index, 0x0A010002, 1, 2, 17) for index in range(3)]
    flows = [placed(table.lookup(key)) for key in other]
    assert all(success for success, _ in flows)
    assert flows[0][1] >= 8
    assert [flow for _, flow in flows] == list(range(flows[0][1], flows[0][1] + 3))


# ============================================================================
# Tables in the analyzer
# ============================================================================

def test_unplaced_packet_tracked_not_binned(solver):
    analyzer = reference.Analyzer()
    keys = keys_for(solver, P, Q, 13)
    for key in keys[:12]:
        analyzer.receive(0, frame_of(key))
    before = (view.global_counter(analyzer, "rmw_0"), view.global_counter(analyzer, "rmw_1"))
    analyzer.receive(0, frame_of(keys[12], [(0, 5000, 2), (6000, 6100, 2)]))

    assert view.global_counter(analyzer, "flow_unplaced") == 1
    after = (view.global_counter(analyzer, "rmw_0"), view.global_counter(analyzer, "rmw_1"))
    assert after == before
    epoch = view.finish(analyzer)
    assert sorted(epoch.keys) == list(range(12))
    assert set(epoch.keys.values()) == set(keys[:12])
    entries = epoch.trackers[0]
    assert len(entries) == 13
    assert build.entry(6100, 1, 0, 6100) in entries
    assert epoch.banks[0, 0] == (1,) + (0,) * 29 + (200 << 18, 0)
    assert sum(epoch.banks[0, 1]) == 0


def test_stashed_flow_binned_and_read_out(solver):
    analyzer = reference.Analyzer()
    keys = keys_for(solver, P, Q, 9)
    for key in keys:
        analyzer.receive(0, frame_of(key))
    analyzer.receive(0, frame_of(keys[8], [(0, 5000, 2), (6000, 6100, 2)]))
    assert view.global_counter(analyzer, "flow_unplaced") == 0
    epoch = view.finish(analyzer)

    assert epoch.keys == dict(enumerate(keys))
    assert epoch.bank_order == [(flow, hop) for flow in range(9) for hop in range(8)]
    assert epoch.word(8, 0, 0, build.bin_of(200)) == 1
    assert epoch.word(8, 0, 0, build.bin_of(5000)) == 1
    assert build.entry(6100, 0, 8, 6100) in epoch.trackers[0]


def test_stash_per_tag(solver):
    analyzer = reference.Analyzer()
    keys = keys_for(solver, P, Q, 13)
    for key in keys:
        analyzer.receive(0, frame_of(key))
    epoch0 = view.finish(analyzer)
    for key in keys[4:]:
        analyzer.receive(0, frame_of(key))
    epoch1 = view.finish(analyzer)
    for key in keys[8:]:
        analyzer.receive(0, frame_of(key))
    epoch2 = view.finish(analyzer)

    assert view.global_counter(analyzer, "flow_unplaced") == 1
    assert epoch0.keys == dict(enumerate(keys[:12]))
    assert epoch1.keys == dict(enumerate(keys[4:]))
    assert epoch2.keys == dict(enumerate(keys[8:]))
    assert [table.stashed for table in analyzer.tables] == [0, 0]


def test_table_per_tag_and_emptied_after_readout():
    first, second, third = (build.key_bytes(0x0A000000 + index, 0x0A010002, 1, 2, 17)
                            for index in range(3))
    analyzer = reference.Analyzer()

    analyzer.receive(0, frame_of(first))
    analyzer.receive(0, frame_of(second))
    epoch0 = view.finish(analyzer)
    analyzer.receive(0, frame_of(second))
    analyzer.receive(0, frame_of(first, [(0, 1000, 2)]))
    epoch1 = view.finish(analyzer)
    analyzer.receive(0, frame_of(third))
    analyzer.receive(0, frame_of(first, [(0, 3000, 2)]))
    epoch2 = view.finish(analyzer)

    assert epoch0.keys == {0: first, 1: second}
    assert epoch1.keys == {0: second, 1: first}
    assert epoch2.keys == {0: third, 1: first}
    assert (epoch1.begin.tag, epoch2.begin.tag) == (1, 0)
    assert epoch1.word(1, 0, 1, build.bin_of(1000)) == 1
    assert epoch2.word(1, 0, 1, build.bin_of(3000)) == 1
    assert epoch2.word(1, 0, 1, build.bin_of(200)) == 0
    assert sum(epoch2.banks[0, 0]) == 1 + (200 << 18)


def test_flow_limit_checked_at_each_insert():
    keys = [build.key_bytes(0x0D000000 + index, 0x0A010002, 1, 2, 17) for index in range(4)]
    analyzer = reference.Analyzer()

    for key in keys[:3]:
        analyzer.receive(0, frame_of(key))
    analyzer.write(0x0004, 2)
    assert analyzer.read(0x0004) == 2
    analyzer.receive(0, frame_of(keys[3]))
    analyzer.receive(0, frame_of(keys[1]))
    unplaced0 = view.global_counter(analyzer, "flow_unplaced")
    epoch0 = view.finish(analyzer)

    for key in keys:
        analyzer.receive(0, frame_of(key))
    analyzer.write(0x0004, 3)
    analyzer.receive(0, frame_of(keys[3]))
    unplaced1 = view.global_counter(analyzer, "flow_unplaced")
    epoch1 = view.finish(analyzer)
    epoch2 = view.finish(analyzer)

    assert unplaced0 == 1
    assert epoch0.begin.flow_limit == 3
    assert epoch0.keys == {0: keys[0], 1: keys[1], 2: keys[2]}
    assert epoch0.bank_order == [(flow, hop) for flow in range(3) for hop in range(8)]
    assert unplaced1 == 3
    assert epoch1.begin.flow_limit == 3
    assert epoch1.keys == {0: keys[0], 1: keys[1], 2: keys[3]}
    assert epoch2.begin.flow_limit == 0
    assert epoch2.keys == {} and epoch2.banks == {}


def test_slot_ways_filled_from_way_0():
    # Ways are not visible at the outputs, so the bucket lists of the table are read directly.
    solver = build.KeySolver(22, seed=3)
    keys = solver.keys(build.hash_target(P, Q), 8)
    table = reference.FlowTable(4096)
    for key in keys:
        table.lookup(key)
    stags = [build.crc_fields(key)[2] for key in keys]
    assert [tuple(slot) for slot in table.buckets[P]] == [(stags[i], i) for i in (0, 2, 4, 6)]
    assert [tuple(slot) for slot in table.buckets[Q]] == [(stags[i], i) for i in (1, 3, 5, 7)]
