# ============================================================================
# test_switch_ids.py : switch IDs in the bank words and link-bin recovery
# ============================================================================

import pathlib

import pytest

from model import gen
from model import reference
from model.case import read_case

import epoch_view as view
import frame_builder as build

LINK_MAX = 0xFFFFF
CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"


def two_hops(link, first=0x1234, second=0xABCD, queue=100):
    """A wide two-hop stack with the given link delay and switch IDs."""
    return [(1000, 1000 + queue, 3, first), (1000 + queue + link, 1000 + 2 * queue + link, 3, second)]


def link_word(epoch, flow, hop, index):
    bank = 1 - reference.queue_bank(flow, hop)
    return epoch.word(flow, hop, bank, index)


def parsed(hops, **fields):
    return reference.parse_frame(build.telemetry_frame(hops, **fields)[:-4])


# ============================================================================
# Word formats
# ============================================================================

def test_link_bin_holds_id_and_count():
    analyzer = reference.Analyzer()
    for _ in range(3):
        analyzer.receive(0, build.telemetry_frame(two_hops(300)))
    epoch = view.finish(analyzer)
    assert link_word(epoch, 0, 1, build.bin_of(300)) == 0xABCD << 20 | 3
    stats = reference.hop_stats(0, 1, epoch.banks[0, 1])
    assert stats.link_bins[build.bin_of(300)] == 3
    assert stats.link_ids[build.bin_of(300)] == 0xABCD
    assert stats.switch_ids() == {0xABCD}
    assert stats.maxima_id is None


def test_hop0_maxima_word_holds_id():
    analyzer = reference.Analyzer()
    analyzer.receive(0, build.telemetry_frame(two_hops(300, first=0xFFFF, queue=20000)))
    epoch = view.finish(analyzer)
    word = link_word(epoch, 0, 0, reference.MAXIMA_WORD)
    assert word == build.code_of(20000) << 18 | 0xFFFF
    stats = reference.hop_stats(0, 0, epoch.banks[0, 0])
    assert (stats.queue_max, stats.link_max, stats.maxima_id) == (build.code_of(20000), 0, 0xFFFF)
    assert stats.switch_ids() == {0xFFFF}


def test_id_zero_is_known_by_its_count():
    analyzer = reference.Analyzer()
    analyzer.receive(0, build.telemetry_frame(two_hops(300, first=0x0000, second=0x0000)))
    epoch = view.finish(analyzer)
    assert reference.hop_stats(0, 0, epoch.banks[0, 0]).switch_ids() == {0}
    assert reference.hop_stats(0, 1, epoch.banks[0, 1]).switch_ids() == {0}
    assert reference.hop_stats(0, 2, epoch.banks[0, 2]).switch_ids() == set()


def test_request_applied_last_leaves_its_id():
    analyzer = reference.Analyzer()
    analyzer.receive(0, build.telemetry_frame(two_hops(300, first=0x0003, second=0x0004, queue=5000)))
    analyzer.receive(0, build.telemetry_frame(two_hops(300, first=0x0001, second=0x0002, queue=100)))
    epoch = view.finish(analyzer)
    stats = reference.hop_stats(0, 0, epoch.banks[0, 0])
    # the queue maximum stays with the first packet, the ID follows the last
    assert (stats.queue_max, stats.maxima_id) == (build.code_of(5000), 0x0001)
    assert link_word(epoch, 0, 1, build.bin_of(300)) == 0x0002 << 20 | 2


def test_hop_with_two_ids():
    analyzer = reference.Analyzer()
    analyzer.receive(0, build.telemetry_frame(two_hops(300, second=0x0010)))
    analyzer.receive(0, build.telemetry_frame(two_hops(3000, second=0x0020)))
    epoch = view.finish(analyzer)
    assert reference.hop_stats(0, 1, epoch.banks[0, 1]).switch_ids() == {0x0010, 0x0020}


def test_maxima_of_later_hops_unchanged():
    analyzer = reference.Analyzer()
    analyzer.receive(0, build.telemetry_frame(two_hops(700, second=0xFFFF, queue=900)))
    epoch = view.finish(analyzer)
    word = epoch.word(0, 1, reference.queue_bank(0, 1), reference.MAXIMA_WORD)
    assert word == build.code_of(900) << 18 | build.code_of(700)


# ============================================================================
# Link-bin saturation and recovery
# ============================================================================

def test_saturated_link_bin_keeps_count_and_takes_id():
    analyzer = reference.Analyzer()
    analyzer.receive(0, build.telemetry_frame(two_hops(300)))
    address = reference.word_address(0, 0, 1, build.bin_of(300))
    bank = 1 - reference.queue_bank(0, 1)
    # Preload stands in for 2^20 - 2 earlier packets of the flow in this bin.
    analyzer.banks[bank][address] = 0xABCD << 20 | (LINK_MAX - 1)
    rmw = view.global_counter(analyzer, "rmw_0") + view.global_counter(analyzer, "rmw_1")
    for second in (0x0001, 0x0002, 0xFFFF):
        analyzer.receive(0, build.telemetry_frame(two_hops(300, second=second)))
    assert view.global_counter(analyzer, "bin_saturated") == 2
    assert view.global_counter(analyzer, "rmw_0") + view.global_counter(analyzer, "rmw_1") == rmw + 3 * 5
    assert analyzer.banks[bank][address] == 0xFFFF << 20 | LINK_MAX


def test_one_saturated_link_bin_is_recovered():
    """Every packet runs the whole path, none preloaded: 2^20 + 20 packets in
    one link bin and 7 in another."""
    analyzer = reference.Analyzer()
    full, other = parsed(two_hops(300)), parsed(two_hops(5000))
    for _ in range(LINK_MAX + 20):
        analyzer._analyze(full)
    for _ in range(7):
        analyzer._analyze(other)
    assert view.global_counter(analyzer, "bin_saturated") == 20
    epoch = view.finish(analyzer)
    stats = reference.hop_stats(0, 1, epoch.banks[0, 1])
    assert stats.link_bins[build.bin_of(300)] == LINK_MAX
    assert sum(stats.queue_bins) == LINK_MAX + 27
    bins, saturated = stats.link_counts()
    assert not saturated
    assert bins[build.bin_of(300)] == LINK_MAX + 20
    assert bins[build.bin_of(5000)] == 7
    assert stats.switch_ids() == {0xABCD}


def test_two_saturated_link_bins_mark_the_hop():
    analyzer = reference.Analyzer()
    analyzer.receive(0, build.telemetry_frame(two_hops(300)))
    bank_q = reference.queue_bank(0, 1)
    # Preload stands in for 2^21 - 5 earlier packets split over two link
    # bins, with the queue bin that the same packets filled.
    earlier = {build.bin_of(300): LINK_MAX - 3, build.bin_of(40000): LINK_MAX - 2}
    for index, count in earlier.items():
        address = reference.word_address(0, 0, 1, index)
        analyzer.banks[1 - bank_q][address] = 0xABCD << 20 | count
    queue_address = reference.word_address(0, 0, 1, build.bin_of(100))
    analyzer.banks[bank_q][queue_address] = sum(earlier.values())
    for link in (300, 40000):
        for _ in range(5):
            analyzer.receive(0, build.telemetry_frame(two_hops(link, second=0x5A5A)))
    assert view.global_counter(analyzer, "bin_saturated") == 2 + 3
    epoch = view.finish(analyzer)
    stats = reference.hop_stats(0, 1, epoch.banks[0, 1])
    bins, saturated = stats.link_counts()
    assert saturated
    assert bins == stats.link_bins
    assert [bins[build.bin_of(300)], bins[build.bin_of(40000)]] == [LINK_MAX, LINK_MAX]
    assert sum(stats.queue_bins) == 2 * LINK_MAX - 5 + 10
    assert stats.switch_ids() == {0x5A5A}


def test_exact_count_at_the_limit_is_not_saturated():
    stats = reference.HopStats((0, 0, LINK_MAX + 4) + (0,) * 11, (0, LINK_MAX, 4) + (0,) * 11, 0, 0, (0, 0, 0))
    assert stats.link_counts() == ((0, LINK_MAX, 4) + (0,) * 11, False)


def test_negative_delays_still_pair_queue_and_link():
    analyzer = reference.Analyzer()
    hops = [(1000, 1100, 3, 1), (900, 800, 3, 2)]
    analyzer.receive(0, build.telemetry_frame(hops))
    epoch = view.finish(analyzer)
    stats = reference.hop_stats(0, 1, epoch.banks[0, 1])
    assert sum(stats.queue_bins) == sum(stats.link_bins) == 1
    assert view.global_counter(analyzer, "negative_delay") == 2


# ============================================================================
# Generator
# ============================================================================

def test_path_is_fixed_per_key():
    spec = gen.flow_spec(7)
    first = gen.route(spec, [gen.Hop(0, 0, 1)] * 8)
    second = gen.route(spec, [gen.Hop(0, 5, 9)] * 3)
    assert [hop.switch for hop in second] == [hop.switch for hop in first[:3]]
    assert gen.fabric_path(gen.spec_key(spec)) == gen.fabric_path(gen.spec_key(dict(spec)))


def test_fabric_uses_all_sixteen_bits():
    switches = gen.LEAF_IDS + gen.SPINE_IDS
    assert len(set(switches)) == gen.LEAVES + gen.SPINES
    assert 0x0000 in switches and 0xFFFF in switches
    assert max(switches) >> 15 and min(switch for switch in switches if switch) < 0x1000


def test_paths_alternate_leaf_and_spine():
    for index in range(64):
        path = gen.fabric_path(gen.spec_key(gen.flow_spec(index)))
        assert all((switch in gen.LEAF_IDS) == (hop % 2 == 0) for hop, switch in enumerate(path))
        assert all(path[hop] != path[hop + 2] for hop in range(0, len(path) - 2, 2))


def case_ids(name):
    """{(key, hop): IDs} of the telemetry frames of a case."""
    ids = {}
    for frame in read_case(str(CASES / name)).frames:
        result = reference.parse_frame(frame.data[:-4])
        if result.kind == reference.TELEMETRY_OK:
            for hop, record in enumerate(result.records):
                ids.setdefault((result.key, hop), set()).add(record.switch)
    return ids


ROUTE_CHANGE = "switch_id_route_change"
FIXED_PATHS = sorted(path.name for path in CASES.iterdir() if (path / "case.json").exists()
                     and path.name != ROUTE_CHANGE)


@pytest.mark.parametrize("name", FIXED_PATHS)
def test_cases_keep_one_id_per_flow_and_hop(name):
    assert all(len(switches) == 1 for switches in case_ids(name).values())


def test_route_change_case_meets_ids_in_one_word():
    ids = case_ids(ROUTE_CHANGE)
    changed = {hop for (_, hop), switches in ids.items() if len(switches) > 1}
    assert changed == set(range(6))
    assert any({0x0000, 0xFFFF} <= switches for (_, hop), switches in ids.items() if hop == 0)


def test_smoke_case_carries_the_end_ids():
    ids = case_ids("smoke_short")
    first = set().union(*(switches for (_, hop), switches in ids.items() if hop == 0))
    later = set().union(*(switches for (_, hop), switches in ids.items() if hop > 0))
    assert {0x0000, 0xFFFF} <= first
    assert {0x0000, 0xFFFF} <= later
