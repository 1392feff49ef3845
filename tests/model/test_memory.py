# ============================================================================
# test_memory.py : SRAM word map, request counts and bin saturation
# ============================================================================

import pytest

from model import reference

import epoch_view as view
import frame_builder as build

BIN_MAX = 2**36 - 1


def expected_words(packets, flow, hop):
    """The 32 words of one flow and hop after the given packets (hop lists)."""
    words = [0] * 32
    queue_bank = (hop ^ flow) & 1
    link_bank = 1 - queue_bank
    queue_code = link_code = 0
    for hops in packets:
        if hop >= len(hops):
            continue
        ingress, egress, width = hops[hop]
        queue = build.signed(egress - ingress, 16 if width == 2 else 32)
        words[16 * queue_bank + build.bin_of(queue)] += 1
        queue_code = max(queue_code, build.code_of(queue))
        if hop:
            narrow = width == 2 or hops[hop - 1][2] == 2
            link = build.signed(ingress - hops[hop - 1][1], 16 if narrow else 32)
            words[16 * link_bank + build.bin_of(link)] += 1
            link_code = max(link_code, build.code_of(link))
    if any(hop < len(hops) for hops in packets):
        if hop:
            words[16 * queue_bank + 14] = (queue_code << 18) | link_code
        else:
            words[16 * link_bank + 14] = queue_code << 18
    return tuple(words)


# ============================================================================
# Address and bank rule
# ============================================================================

@pytest.mark.parametrize("tag, flow, hop, word, address", [
    (0, 0, 0, 0, 0x00000),
    (0, 0, 0, 15, 0x0000F),
    (0, 0, 7, 0, 0x00070),
    (0, 1, 0, 0, 0x00080),
    (0, 4095, 7, 15, 0x7FFFF),
    (1, 0, 0, 0, 0x80000),
    (1, 0xABC, 5, 14, 0x80000 | (0xABC << 7) | (5 << 4) | 14),
])
def test_word_address(tag, flow, hop, word, address):
    assert reference.word_address(tag, flow, hop, word) == address


def test_bank_rule():
    for flow in range(16):
        for hop in range(8):
            assert reference.queue_bank(flow, hop) == (hop & 1) ^ (flow & 1)


# ============================================================================
# Word map seen in the readout
# ============================================================================

PACKETS = {
    0: [build.chain([300, 700, 1500, 3000, 6000, 12000, 25000, 50000],
                    [100000, 200000, 400000, 800000, 1600000, 20, 260], [3, 4, 5, 6, 7, 8, 3, 3]),
        build.chain([40000, 10, 2000, 3001, 6001, 12001, 25001, 49999],
                    [9, 200001, 400001, 800001, 1600001, 21, 261], [3, 4, 5, 6, 7, 8, 3, 3])],
    1: [build.chain([260, 520, 1040, 2080, 4160, 8320, 16640, 33280],
                    [66560, 133120, 266240, 532480, 1064960, 255, 256], [3] * 8)],
    2: [build.chain([5, 6, 7], [8, 9], [2, 2, 2])],
}


@pytest.fixture(scope="module")
def map_epoch():
    analyzer = reference.Analyzer()
    sent = []
    for flow, packets in PACKETS.items():
        for hops in packets:
            frame = build.telemetry_frame(hops, src_port=7000 + flow, size=400)
            analyzer.receive(flow % 8, frame)
            sent.append(hops)
    counters = view.global_counters(analyzer)
    return view.finish(analyzer), counters


def test_flow_indices_in_arrival_order(map_epoch):
    epoch, _ = map_epoch
    for flow in PACKETS:
        assert epoch.flow_of(build.key_bytes(0x0A000001, 0x0A010002, 7000 + flow, 2000, 17)) == flow


@pytest.mark.parametrize("flow", sorted(PACKETS))
@pytest.mark.parametrize("hop", range(8))
def test_banks_words(map_epoch, flow, hop):
    epoch, _ = map_epoch
    assert epoch.banks[flow, hop] == expected_words(PACKETS[flow], flow, hop)


def test_spare_and_unused_words_zero(map_epoch):
    epoch, _ = map_epoch
    for (flow, hop), words in epoch.banks.items():
        queue_bank = (hop ^ flow) & 1
        link_bank = 1 - queue_bank
        assert words[16 * 0 + 15] == 0 and words[16 * 1 + 15] == 0
        if hop == 0:
            assert words[16 * link_bank:16 * link_bank + 14] == (0,) * 14
        else:
            assert words[16 * link_bank + 14] == 0
        if flow >= len(PACKETS):
            assert words == (0,) * 32


def test_rmw_counts_per_bank(map_epoch):
    _, counters = map_epoch
    bank = [0, 0]
    for flow, packets in PACKETS.items():
        for hops in packets:
            for hop in range(len(hops)):
                queue_bank = (hop ^ flow) & 1
                bank[queue_bank] += 2 if hop else 1
                bank[1 - queue_bank] += 1
    assert bank[0] + bank[1] == sum(3 * len(hops) - 1 for packets in PACKETS.values()
                                    for hops in packets)
    assert counters[view.GLOBAL["rmw_0"]] == bank[0]
    assert counters[view.GLOBAL["rmw_1"]] == bank[1]


@pytest.mark.parametrize("flow, hops, rmw", [(0, 5, (7, 7)), (1, 5, (7, 7)), (0, 2, (2, 3)),
                                             (1, 2, (3, 2)), (0, 1, (1, 1))])
def test_rmw_split(flow, hops, rmw):
    analyzer = reference.Analyzer()
    if flow:
        analyzer.receive(0, build.telemetry_frame([(1, 2, 2)], src_port=1))
    before = (view.global_counter(analyzer, "rmw_0"), view.global_counter(analyzer, "rmw_1"))
    chain = build.chain([100] * hops, [50] * (hops - 1), [2] * hops)
    analyzer.receive(0, build.telemetry_frame(chain, src_port=2))
    after = (view.global_counter(analyzer, "rmw_0"), view.global_counter(analyzer, "rmw_1"))
    assert (after[0] - before[0], after[1] - before[1]) == rmw


# ============================================================================
# Bin saturation
# ============================================================================

def test_bin_saturates_at_36_bits():
    analyzer = reference.Analyzer()
    hops = [(100, 400, 2)]
    address = reference.word_address(0, 0, 0, build.bin_of(300))
    analyzer.receive(0, build.telemetry_frame(hops))
    # Preload stands in for a bank loaded after the clear, as no test can reach 2^36 counts.
    analyzer.banks[0][address] = BIN_MAX - 1

    for _ in range(3):
        analyzer.receive(0, build.telemetry_frame(hops))
    assert view.global_counter(analyzer, "bin_saturated") == 2

    epoch = view.finish(analyzer)
    assert epoch.word(0, 0, 0, build.bin_of(300)) == BIN_MAX
    encoded = reference.encode_record(reference.BanksRecord(0, 0, epoch.banks[0, 0]))
    word = 4 + 5 * build.bin_of(300)
    assert encoded[word:word + 5] == bytes.fromhex("0FFFFFFFFF")
