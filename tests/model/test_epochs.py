# ============================================================================
# test_epochs.py : readout sequence, epoch assignment, registers
# ============================================================================

import pytest

from model import case as case_files
from model import reference
from model import timeline

import epoch_view as view
import frame_builder as build

WORDS_PER_FLOW = 8 * 32


def key(index):
    return build.key_bytes(0x0A000000 + index, 0x0A010002, 1, 2, 17)


def frame_of(index, hops=((100, 300, 2),)):
    return build.telemetry_frame(list(hops), src_ip=0x0A000000 + index, src_port=1, dst_port=2)


# ============================================================================
# Readout sequence
# ============================================================================

@pytest.fixture(scope="module")
def two_epochs():
    analyzer = reference.Analyzer()
    sizes = []
    for index in (5, 3, 9):
        data = frame_of(index)
        sizes.append(len(data))
        analyzer.receive(index % 8, data)
    first = view.finish(analyzer)
    after_first = view.global_counters(analyzer), analyzer.read(0x0006), analyzer.read(0x0002)
    analyzer.receive(1, frame_of(3))
    second = view.finish(analyzer)
    after_second = view.global_counters(analyzer), analyzer.read(0x0006), analyzer.read(0x0002)
    return first, second, after_first, after_second, sizes


def test_record_order(two_epochs):
    first, _, _, _, _ = two_epochs
    expected = ["EpochBegin"] + ["TrackerRecord"] * 16 + ["CountersRecord"] + ["KeyRecord"] * 3 + \
        ["BanksRecord"] * (3 * 8) + ["EpochEnd"]
    assert first.kinds == expected
    assert first.key_order == [0, 1, 2]
    assert first.bank_order == [(flow, hop) for flow in range(3) for hop in range(8)]
    assert first.tracker_order == list(range(16))


def test_keys_in_arrival_order(two_epochs):
    first, second, _, _, _ = two_epochs
    assert first.keys == {0: key(5), 1: key(3), 2: key(9)}
    assert second.keys == {0: key(3)}


def test_begin_and_end(two_epochs):
    first, second, _, _, _ = two_epochs
    assert (first.begin.epoch, first.begin.tag, first.begin.flow_limit) == (0, 0, 3)
    assert (first.end.epoch, first.end.flags) == (0, 0)
    assert (second.begin.epoch, second.begin.tag, second.begin.flow_limit) == (1, 1, 1)
    assert (second.end.epoch, second.end.flags) == (1, 0)


def test_counters_record(two_epochs):
    first, second, _, _, sizes = two_epochs
    assert len(first.counters) == 144
    port5 = first.counters[16 * 5:16 * 6]
    assert port5[view.PORT["rx_frames"]] == 1
    assert port5[view.PORT["rx_bytes"]] == sizes[0]
    assert port5[view.PORT["telemetry_ok"]] == 1
    assert sum(first.counters[16 * p + view.PORT["telemetry_ok"]] for p in range(8)) == 3
    assert second.counters[16 + view.PORT["telemetry_ok"]] == 2
    assert sum(second.counters[16 * p + view.PORT["rx_frames"]] for p in range(8)) == 4
    assert first.counters[128 + view.GLOBAL["rmw_0"]] + first.counters[128 + view.GLOBAL["rmw_1"]] \
        == 6
    assert first.counters[128 + view.GLOBAL["reserved"]] == 0


def test_readout_counters(two_epochs):
    first, second, after_first, after_second, _ = two_epochs
    # the snapshot leaves out the words of its own BANKS step
    assert first.counters[128 + view.GLOBAL["readout_words"]] == 0
    assert first.counters[128 + view.GLOBAL["epochs"]] == 0
    assert after_first[0][view.GLOBAL["readout_words"]] == 3 * WORDS_PER_FLOW
    assert after_first[0][view.GLOBAL["epochs"]] == 1
    assert second.counters[128 + view.GLOBAL["readout_words"]] == 3 * WORDS_PER_FLOW
    assert after_second[0][view.GLOBAL["readout_words"]] == 4 * WORDS_PER_FLOW
    assert second.counters[128 + view.GLOBAL["epochs"]] == 1
    assert after_second[0][view.GLOBAL["epochs"]] == 2


def test_epoch_number_and_tag_registers(two_epochs):
    _, _, after_first, after_second, _ = two_epochs
    assert after_first[1] == 1
    assert (after_first[2] >> 1) & 1 == 1
    assert after_second[1] == 2
    assert (after_second[2] >> 1) & 1 == 0


def test_each_epoch_in_own_half(two_epochs):
    first, second, _, _, _ = two_epochs
    assert [first.word(flow, 0, flow & 1, 0) for flow in range(3)] == [1, 1, 1]
    assert second.word(0, 0, 0, 0) == 1
    assert sum(sum(words) for (flow, _), words in second.banks.items() if flow) == 0


def test_readout_disabled_still_clears():
    analyzer = reference.Analyzer()
    analyzer.receive(0, frame_of(1, [(0, 5000, 2)]))
    analyzer.write(0x0001, 0x1)
    assert analyzer.swap() == []
    analyzer.write(0x0001, 0x3)
    analyzer.receive(0, frame_of(2, [(0, 600, 2)]))
    view.finish(analyzer)
    analyzer.receive(0, frame_of(3, [(0, 700, 2)]))
    epoch2 = view.finish(analyzer)

    assert (epoch2.begin.epoch, epoch2.begin.tag) == (2, 0)
    assert epoch2.keys == {0: key(3)}
    assert epoch2.banks[0, 0] == tuple(1 if word == 2 else 0 for word in range(30)) + \
        (700 << 18, 0)
    assert [value >> 40 for value in epoch2.trackers[0]] == [700]


def test_trackers_cleared_by_readout():
    analyzer = reference.Analyzer()
    for index in range(3):
        analyzer.receive(0, frame_of(index, [(0, 9000 + index, 3)]))
    first = view.finish(analyzer)
    view.finish(analyzer)
    analyzer.receive(0, frame_of(7, [(0, 100, 3)]))
    third = view.finish(analyzer)
    assert sorted(value >> 40 for value in first.trackers[0]) == [9000, 9001, 9002]
    assert [value >> 40 for value in third.trackers[0]] == [100]


# ============================================================================
# Epoch assignment and guard
# ============================================================================

SWAP_NS = 200_000.0
GUARD_NS = 10_000


def timed_case(starts):
    frames = []
    for line, (port, start, index) in enumerate(starts):
        frames.append(case_files.Frame(port, start, -1, frame_of(index), line=line + 1))
    case_files.place_frames(frames)
    return case_files.Case("epoch_assignment", {"guard_ns": GUARD_NS}, frames)


@pytest.fixture(scope="module")
def assigned():
    starts = [
        (0, 20_000.0, 1),
        (1, SWAP_NS - 60_000.0, 2),
        (2, SWAP_NS - 1_500.0, 3),
        (3, SWAP_NS + 1_000.0, 4),
        (4, SWAP_NS + 60_000.0, 5),
        (0, 300_000.0, 6),
    ]
    case = timed_case(starts)
    expected = timeline.run_reference(case, [SWAP_NS], [0.0])
    return case, expected


def test_frames_clear_of_the_swap(assigned):
    _, expected = assigned
    epochs = expected.epochs_of_frames
    assert epochs[0, 1] == (0, 0)
    assert epochs[1, 2] == (0, 0)
    assert epochs[4, 5] == (0, 1)
    assert epochs[0, 6] == (0, 1)


def test_frames_inside_guard_flagged(assigned):
    _, expected = assigned
    flagged = sorted((item.port, item.line) for item, _ in expected.ambiguous)
    assert flagged == [(2, 3), (3, 4)]
    assert all(swap == SWAP_NS for _, swap in expected.ambiguous)


def test_readout_holds_frames_before_swap(assigned):
    _, expected = assigned
    assert len(expected.readouts) == 1
    epoch = view.Epoch(expected.readouts[0].records)
    assert key(1) in epoch.keys.values() and key(2) in epoch.keys.values()
    assert key(5) not in epoch.keys.values() and key(6) not in epoch.keys.values()


# ============================================================================
# Registers
# ============================================================================

RESET_VALUES = {
    0x0000: 0x7E1A0000, 0x0001: 0x3, 0x0003: 90_000_000, 0x0004: 4096, 0x0005: 1_048_576,
    0x0006: 0, 0x0007: 0x1, 0x0008: 0, 0x0009: 0,
}


@pytest.mark.parametrize("address", sorted(RESET_VALUES))
def test_register_reset(address):
    assert reference.Analyzer().read(address) == RESET_VALUES[address]


def test_flow_limit_reset_follows_clear_span():
    assert reference.Analyzer(clear_span_log2=16).read(0x0004) == 256
    assert reference.Analyzer(clear_span_log2=20).read(0x0004) == 4096


@pytest.mark.parametrize("span, value, result", [
    (12, 17, 16),
    (12, 4096, 16),
    (12, 16, 16),
    (12, 9, 9),
    (8, 2, 1),
    (19, 4096, 2048),
    (20, 4096, 4096),
])
def test_flow_limit_write_inside_clear_span(span, value, result):
    analyzer = reference.Analyzer(clear_span_log2=span)
    if value == result:
        analyzer.write(0x0004, 1)
    analyzer.write(0x0004, value)
    assert analyzer.read(0x0004) == result


def test_variant_b_id():
    assert reference.Analyzer("B").read(0x0000) == 0x7E1A0001


@pytest.mark.parametrize("address", [0x000A, 0x000F, 0x0030, 0x00FF, 0x018F, 0x0190, 0xFFFF])
def test_unlisted_reads_zero(address):
    analyzer = reference.Analyzer()
    analyzer.write(address, 0x12345678)
    assert analyzer.read(address) == 0


def test_group_registers_read_back():
    analyzer = reference.Analyzer()
    for rule in range(16):
        analyzer.write(0x0010 + 2 * rule, 0x0A000000 + rule)
        analyzer.write(0x0011 + 2 * rule, 0xFFFFFF00 | rule)
    for rule in range(16):
        assert analyzer.read(0x0010 + 2 * rule) == 0x0A000000 + rule
        assert analyzer.read(0x0011 + 2 * rule) == 0xFFFFFF00 | rule


@pytest.mark.parametrize("address, value, result", [
    (0x0000, 5, 0x7E1A0000),
    (0x0006, 5, 0),
    (0x0003, 0, 90_000_000),
    (0x0003, 1, 1),
    (0x0004, 0, 4096),
    (0x0004, 4097, 4096),
    (0x0004, 1, 1),
    (0x0004, 4096, 4096),
    (0x0005, 7, 7),
    (0x0180, 9, 0),
])
def test_register_writes(address, value, result):
    analyzer = reference.Analyzer()
    if address == 0x0004 and value == 4096:
        analyzer.write(address, 12)
    analyzer.write(address, value)
    assert analyzer.read(address) == result
