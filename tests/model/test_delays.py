# ============================================================================
# test_delays.py : delays, bins, maxima code and end-to-end latency
# ============================================================================

import random

import pytest

from model import reference

import epoch_view as view
import frame_builder as build

BIN_FROM = [0, 256, 512, 1024, 2048, 4096, 8192, 16384, 32768, 65536, 131072, 262144,
            524288, 1048576]


def delays_of(hops):
    parsed = reference.parse_frame(build.ipv4_data(telemetry=build.stack(hops)))
    assert parsed.kind == "telemetry_ok"
    return reference.hop_delays(parsed.records)


# ============================================================================
# Queue and link delays
# ============================================================================

@pytest.mark.parametrize("ingress, egress, width, queue", [
    (0x0100, 0x0300, 2, 0x200),
    (0xFFF0, 0x0010, 2, 0x20),
    (0x0010, 0xFFF0, 2, -0x20),
    (0x0000, 0x7FFF, 2, 32767),
    (0x0000, 0x8000, 2, -32768),
    (0xFFFF_FF00, 0x0000_0100, 3, 0x200),
    (1000, 999, 3, -1),
    (0, 0x7FFF_FFFF, 4, 2**31 - 1),
    (0, 0x8000_0000, 8, -2**31),
    (0x0001_0000, 0x0002_0000, 3, 0x10000),
])
def test_queue_delay(ingress, egress, width, queue):
    result = delays_of([(ingress, egress, width)])
    assert result.queue == [queue]
    assert result.link == [None]
    assert result.negatives == (1 if queue < 0 else 0)


@pytest.mark.parametrize("egress0, width0, ingress1, width1, link", [
    (0x0000_FFF0, 3, 0x0002_0010, 3, 0x10020),
    (0x0001_F000, 3, 0x0100, 2, 0x1100),
    (0xFFF0, 2, 0x1234_0010, 3, 0x20),
    (0x1000, 2, 0x0F00, 2, -0x100),
    (0x2000_0000, 4, 0x1FFF_FFFF, 5, -1),
])
def test_link_delay_width(egress0, width0, ingress1, width1, link):
    hops = [(egress0 - 5, egress0, width0), (ingress1, ingress1 + 7, width1)]
    result = delays_of(hops)
    assert result.queue == [5, 7]
    assert result.link == [None, link]
    assert result.latency == max(0, 5 + 7 + link)
    assert result.negatives == (1 if link < 0 else 0)


def test_latency_sums_signed_differences():
    hops = build.chain([1000, -200, 300], [500, -40], [3, 2, 4])
    result = delays_of(hops)
    assert result.queue == [1000, -200, 300]
    assert result.link == [None, 500, -40]
    assert result.latency == 1560
    assert result.negatives == 2


def test_latency_across_16_bit_wrap():
    hops = build.chain([10000] * 5, [7500] * 4, [2] * 5, start=60000)
    result = delays_of(hops)
    assert result.queue == [10000] * 5
    assert result.link == [None] + [7500] * 4
    assert result.latency == 80000


# ============================================================================
# Outer records
# ============================================================================

def test_latency_outer_wide_narrow_middle():
    hops = [(0, 1000, 3), (1500, 41500, 2), (42000, 43000, 3)]
    result = delays_of(hops)
    assert result.queue == [1000, 40000 - 65536, 1000]
    assert result.link == [None, 500, 500]
    assert result.negatives == 1
    assert result.latency == 43000


def test_latency_outer_wide_across_32_bit_wrap():
    hops = [(0xFFFF_FF00, 0xFFFF_FF80, 3), (0x0040, 0x0080, 2), (0x0000_0100, 0x0000_0180, 3)]
    assert delays_of(hops).latency == 0x280


@pytest.mark.parametrize("hops, latency", [
    (build.chain([2**31 - 1, 2**31 - 1], [1], [3, 3]), 0),
    (build.chain([2**31 - 1] * 8, [2**31 - 1] * 7, [8] * 8), 2**31 - 15),
    (build.chain([0x1000, 0x100], [-0x1800], [3, 4]), 0),
    ([(0xFFFF_0000, 0xFFFF_FFFF, 3)], 0xFFFF),
])
def test_latency_outer_wide_signed_32_bits(hops, latency):
    assert delays_of(hops).latency == latency


@pytest.mark.parametrize("hops, latency", [
    (build.chain([100, 2**31 - 1, 2**31 - 1, 100], [200, 2, 300], [2, 3, 3, 2]), 2**32 - 1),
    (build.chain([300, 5000], [70000], [2, 3]), 300 + 70000 - 65536 + 5000),
    (build.chain([5000, 300], [70000], [3, 2]), 5000 + 70000 - 65536 + 300),
    (build.chain([100, 2**31 - 1, 2**31 - 1, 100], [200, 2, 300], [3, 3, 3, 2]), 2**32 - 1),
])
def test_latency_outer_narrow_sums(hops, latency):
    assert delays_of(hops).latency == latency


# ============================================================================
# Bins
# ============================================================================

def test_bin_table():
    for index, start in enumerate(BIN_FROM):
        assert reference.bin_index(start) == index
        if index:
            assert reference.bin_index(start - 1) == index - 1
    assert reference.bin_index(2**32 - 1) == 13
    assert reference.bin_index(2**31) == 13


def test_bin_edges_every_power_of_two():
    for power in range(8, 21):
        assert reference.bin_index(2**power - 1) == power - 8
        assert reference.bin_index(2**power) == power - 7


def test_bin_rule_sampled():
    generator = random.Random(3)
    values = list(range(0, 4096)) + [generator.getrandbits(generator.randint(1, 32))
                                     for _ in range(20000)]
    for value in values:
        assert reference.bin_index(value) == build.bin_of(value), value


# ============================================================================
# Maxima code
# ============================================================================

@pytest.mark.parametrize("delay, code", [
    (0, 0),
    (1, 1),
    (16383, 0x3FFF),
    (16384, 0x6000),
    (16385, 0x6000),
    (16386, 0x6001),
    (32767, 0x7FFF),
    (32768, 0xA000),
    (2**28, 0x3E000),
    (2**29 - 1, 0x3FFFF),
    (2**29, 0x3FFFF),
    (2**30, 0x3FFFF),
    (2**32 - 1, 0x3FFFF),
])
def test_max_code_values(delay, code):
    assert reference.max_code(delay) == code


@pytest.mark.parametrize("code, lower", [
    (0, 0), (0x3FFF, 16383), (0x6000, 16384), (0x6001, 16386), (0xA000, 32768),
    (0x3E000, 2**28), (0x3FFFF, 0x3FFF << 15),
])
def test_max_decode_values(code, lower):
    assert reference.max_decode(code) == lower


def test_max_code_monotone_and_bounded():
    values = set(range(0, 1 << 16))
    for power in range(14, 33):
        for offset in range(-3, 4):
            values.add(max(0, (1 << power) + offset))
    generator = random.Random(5)
    values.update(generator.getrandbits(generator.randint(14, 32)) for _ in range(20000))
    values = sorted(value for value in values if value < 2**32)

    previous = -1
    for value in values:
        code = reference.max_code(value)
        assert code == build.code_of(value), value
        assert 0 <= code < 1 << 18
        assert code >= previous, value
        previous = code
        if value < 2**29:
            exponent = code >> 14 if code >= 1 << 14 else 0
            lower = reference.max_decode(code)
            assert lower <= value < lower + (1 << exponent), value


# ============================================================================
# Delays in the analyzer
# ============================================================================

FLOWS = {
    "wrap": build.chain([10000] * 5, [7500] * 4, [2] * 5, start=60000),
    "negative": build.chain([-5, 300], [-10], [2, 3]),
    "below_zero": [(0x0010, 0xFFF0, 2)],
    "exact_top": build.chain([2**31 - 1, 2**31 - 1], [1], [3, 3]),
    "over_top": build.chain([2**31 - 1, 2**31 - 1], [2], [3, 3]),
    "far_over": build.chain([2**31 - 1] * 8, [2**31 - 1] * 7, [8] * 8),
    "mixed": [(0x0001_0000, 0x0001_F000, 3), (0x0100, 0x0200, 2)],
    "wide_stamp": [(0xFFFF_0000, 0xFFFF_FFFF, 3)],
}
LATENCY = {
    "wrap": 80000,
    "negative": 285,
    "below_zero": 0,
    "exact_top": 0,
    "over_top": 0,
    "far_over": 2**31 - 15,
    "mixed": 0xF000 + 0x1100 + 0x100,
    "wide_stamp": 0xFFFF,
}
STAMP = {
    "wrap": FLOWS["wrap"][-1][1] & 0xFFFF,
    "negative": FLOWS["negative"][-1][1] & 0x7FFFFFF,
    "below_zero": 0xFFF0,
    "mixed": 0x0200,
    "wide_stamp": 0x7FF_FFFF,
}


def flow_key(index):
    return build.key_bytes(0x0A000001, 0x0A010002, 4000 + index, 2000, 17)


@pytest.fixture(scope="module")
def delay_epoch():
    analyzer = reference.Analyzer()
    for index, name in enumerate(FLOWS):
        analyzer.receive(0, build.telemetry_frame(FLOWS[name], src_port=4000 + index, size=300))
    counters = view.global_counters(analyzer)
    return view.finish(analyzer), counters


def flow_index(epoch, name):
    return epoch.flow_of(flow_key(list(FLOWS).index(name)))


@pytest.mark.parametrize("name", sorted(LATENCY))
def test_latency_in_tracker_entry(delay_epoch, name):
    epoch, _ = delay_epoch
    flow = flow_index(epoch, name)
    entries = [value for value in epoch.trackers[0] if (value >> 27) & 0xFFF == flow]
    assert len(entries) == 1
    assert entries[0] >> 40 == LATENCY[name]
    assert (entries[0] >> 39) & 1 == 0
    if name in STAMP:
        assert entries[0] & 0x7FF_FFFF == STAMP[name]


def test_negative_delay_count(delay_epoch):
    _, counters = delay_epoch
    assert counters[view.GLOBAL["negative_delay"]] == 3


def test_wrap_flow_bins(delay_epoch):
    epoch, _ = delay_epoch
    flow = flow_index(epoch, "wrap")
    for hop in range(5):
        queue_bank = (hop ^ flow) & 1
        link_bank = 1 - queue_bank
        assert epoch.word(flow, hop, queue_bank, 6) == 1
        if hop:
            assert epoch.word(flow, hop, link_bank, 5) == 1
            assert epoch.word(flow, hop, queue_bank, 14) == (10000 << 18) | 7500
        else:
            assert epoch.word(flow, hop, link_bank, 14) == 10000 << 18


def test_negative_delays_binned_as_zero(delay_epoch):
    epoch, _ = delay_epoch
    flow = flow_index(epoch, "negative")
    queue_bank0 = flow & 1
    queue_bank1 = 1 - queue_bank0
    assert epoch.word(flow, 0, queue_bank0, 0) == 1
    assert epoch.word(flow, 0, 1 - queue_bank0, 14) == 0
    assert epoch.word(flow, 1, queue_bank1, build.bin_of(300)) == 1
    assert epoch.word(flow, 1, 1 - queue_bank1, 0) == 1
    assert epoch.word(flow, 1, queue_bank1, 14) == (300 << 18) | 0


def test_mixed_width_link_bin(delay_epoch):
    epoch, _ = delay_epoch
    flow = flow_index(epoch, "mixed")
    queue_bank1 = (1 ^ flow) & 1
    assert epoch.word(flow, 1, 1 - queue_bank1, build.bin_of(0x1100)) == 1
    assert epoch.word(flow, 1, queue_bank1, 14) == (0x100 << 18) | 0x1100


def test_saturated_maxima(delay_epoch):
    epoch, _ = delay_epoch
    flow = flow_index(epoch, "far_over")
    queue_bank = (1 ^ flow) & 1
    assert epoch.word(flow, 1, queue_bank, 14) == (0x3FFFF << 18) | 0x3FFFF
    assert epoch.word(flow, 1, queue_bank, 13) == 1
