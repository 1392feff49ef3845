# ============================================================================
# test_stack.py : stack encoding, header parsing and classification
# ============================================================================

import struct

import pytest

from model import reference

import epoch_view as view
import frame_builder as build

OK = "telemetry_ok"
CLASS_COUNTER = {
    "not_ipv4": 9, "no_stack": 10, "bad_hop_count": 11, "bad_stack_length": 12,
    "bad_record_length": 13, "truncated": 14, "telemetry_ok": 15,
}


def parse(data):
    return reference.parse_frame(data)


def words(*values):
    return struct.pack(">%dI" % len(values), *values)


def with_total_length(data, total_length):
    return data[:16] + struct.pack(">H", total_length) + data[18:]


# ============================================================================
# Shim and records, bit by bit
# ============================================================================

def test_narrow_record_fields():
    telemetry = words(0xB1D5_1002, 0xABCD_2FED, 0x1234_5678)
    result = parse(build.ipv4_data(telemetry=telemetry))
    assert result.kind == OK
    assert result.hop_count == 1
    (hop,) = result.records
    assert (hop.switch, hop.length, hop.queue_depth) == (0xABCD, 2, 0xFED)
    assert hop.wide is False
    assert (hop.ingress, hop.egress) == (0x1234, 0x5678)


def test_wide_record_fields():
    telemetry = words(0xB1D5_1003, 0x0001_3000, 0x89AB_CDEF, 0x0123_4567)
    (hop,) = parse(build.ipv4_data(telemetry=telemetry)).records
    assert (hop.switch, hop.length, hop.queue_depth, hop.wide) == (1, 3, 0, True)
    assert (hop.ingress, hop.egress) == (0x89AB_CDEF, 0x0123_4567)


def test_extension_words_skipped():
    # The extensions imitate a shim and a record header, which must not be parsed.
    first = [0xFFFF_8FFF, 0x0000_0010, 0x0000_0020] + [0xB1D5_1002, 0x0000_2000] * 2 + [0xB1D5_F0FF]
    second = [0x0002_2001, 0x0030_0040]
    telemetry = words(0xB1D5_2000 | 10, *first, *second)
    result = parse(build.ipv4_data(telemetry=telemetry))
    assert result.kind == OK
    assert [(hop.switch, hop.length, hop.queue_depth) for hop in result.records] == \
        [(0xFFFF, 8, 0xFFF), (2, 2, 1)]
    assert [(hop.ingress, hop.egress) for hop in result.records] == [(0x10, 0x20), (0x30, 0x40)]


def test_shim_reserved_bits_ignored():
    hops = [(100, 300, 2), (500, 900, 4)]
    plain = parse(build.ipv4_data(telemetry=build.stack(hops)))
    marked = parse(build.ipv4_data(telemetry=build.stack(hops, reserved=0xF)))
    assert plain.kind == marked.kind == OK
    assert plain.records == marked.records


@pytest.mark.parametrize("payload", [0, 1, 2, 3])
def test_stack_at_any_byte_alignment(payload):
    telemetry = build.stack([(7, 9, 3)])
    data = build.ipv4_data(payload=bytes(range(payload + 30)), telemetry=telemetry, size=0)
    result = parse(data)
    assert result.kind == OK
    assert result.l3_offset == 14
    assert result.stack_offset == 14 + 20 + 8 + payload + 30
    assert (result.records[0].ingress, result.records[0].egress) == (7, 9)


def test_largest_stack():
    hops = [(1000 * index, 1000 * index + 10, 8) for index in range(8)]
    result = parse(build.ipv4_data(telemetry=build.stack(hops)))
    assert result.kind == OK
    assert result.hop_count == 8
    assert [hop.length for hop in result.records] == [8] * 8


def test_key_layout():
    data = build.ipv4_data(src_ip=0xC0A8_0102, dst_ip=0x0A0B_0C0D, src_port=0x1122,
                           dst_port=0x3344, protocol=6, telemetry=build.stack([(1, 2, 2)]))
    result = parse(data)
    assert result.key == bytes.fromhex("C0A80102 0A0B0C0D 1122 3344 06")
    assert result.dst_ip == 0x0A0B_0C0D


# ============================================================================
# Header parsing
# ============================================================================

def test_vlan_tag_moves_layer3():
    hops = [(100, 200, 2)]
    data = build.ipv4_data(ethertypes=(0x8100, 0x0800), telemetry=build.stack(hops))
    result = parse(data)
    assert result.kind == OK
    assert result.l3_offset == 18
    assert result.key == build.key_bytes(0x0A000001, 0x0A010002, 1000, 2000, 17)


def test_ip_options_skipped():
    options = bytes([0x01] * 8)
    data = build.ipv4_data(options=options, src_port=0x0102, dst_port=0x0304, protocol=17,
                           telemetry=build.stack([(5, 6, 2)]))
    result = parse(data)
    assert result.kind == OK
    assert result.key[8:12] == bytes.fromhex("01020304")
    assert result.stack_offset == len(data) - 12


@pytest.mark.parametrize("protocol, fragment, ports", [
    (17, 0x0000, True),
    (6, 0x0000, True),
    (17, 0x4000, True),
    (17, 0x2000, True),
    (6, 0x0001, False),
    (17, 0x1FFF, False),
    (17, 0x2010, False),
    (1, 0x0000, False),
    (47, 0x0000, False),
])
def test_ports_by_protocol_and_fragment(protocol, fragment, ports):
    data = build.ipv4_data(protocol=protocol, fragment=fragment, src_port=0xAAAA, dst_port=0x5555,
                           telemetry=build.stack([(5, 6, 2)]))
    result = parse(data)
    assert result.kind == OK
    expected = (0xAAAA, 0x5555) if ports else (0, 0)
    assert build.key_fields(result.key) == (0x0A000001, 0x0A010002, *expected, protocol)


def test_ports_taken_whatever_the_total_length():
    # Total length 20 puts the shim right after the header, so the ports are the shim bytes.
    telemetry = build.stack([(1, 2, 3), (3, 4, 3), (5, 6, 3)])
    data = with_total_length(build.ipv4_data(size=0)[:34], 20) + telemetry
    result = parse(data)
    assert result.kind == OK
    assert result.stack_offset == 34
    assert build.key_fields(result.key)[2:] == (0xB1D5, 0x3009, 17)


# ============================================================================
# Classification, first match wins
# ============================================================================

def good_stack():
    return build.stack([(100, 300, 2), (600, 1000, 3)])


def raw_stack(hop_count, stack_words, *values, signature=0xB1D5):
    return build.shim(hop_count, stack_words, signature) + words(*values)


def stacked(hop_count, stack_words, *values):
    return build.ipv4_data(telemetry=raw_stack(hop_count, stack_words, *values))


def length_20_frame():
    data = with_total_length(build.ipv4_data(size=0)[:34], 20)
    return data + build.stack([(100, 300, 3), (600, 1000, 3), (1500, 1600, 2)])


R2 = 0x0000_2000

CASES = {
    # rule 1
    "ipv6": (build.ipv4_data(ethertypes=(0x86DD,), telemetry=good_stack()), "not_ipv4"),
    "arp": (build.ipv4_data(ethertypes=(0x0806,), telemetry=good_stack()), "not_ipv4"),
    "version_6": (build.ipv4_data(version=6, telemetry=good_stack()), "not_ipv4"),
    "ihl_4": (build.ipv4_data(ihl=4, telemetry=good_stack()), "not_ipv4"),
    "ihl_4_short_length": (build.ipv4_data(ihl=4, total_length=3), "not_ipv4"),
    "qinq_inner_88a8": (build.ipv4_data(ethertypes=(0x88A8, 0x88A8, 0x0800), telemetry=good_stack()),
                        "not_ipv4"),
    "third_tag": (build.ipv4_data(ethertypes=(0x8100, 0x8100, 0x8100, 0x0800),
                                  telemetry=good_stack()), "not_ipv4"),
    "vlan_ipv6": (build.ipv4_data(ethertypes=(0x8100, 0x86DD), telemetry=good_stack()), "not_ipv4"),
    # after rule 1
    "length_19": (build.ipv4_data(total_length=19, telemetry=good_stack()), "malformed_length"),
    "length_0": (build.ipv4_data(total_length=0), "malformed_length"),
    "options_length_23": (build.ipv4_data(options=bytes(4), total_length=23), "malformed_length"),
    "vlan_length_19": (build.ipv4_data(ethertypes=(0x8100, 0x0800), total_length=19,
                                       telemetry=good_stack()), "malformed_length"),
    # rule 2
    "bad_signature": (build.ipv4_data(telemetry=build.stack([(1, 2, 2)], signature=0xB1D4)),
                      "no_stack"),
    "no_telemetry": (build.ipv4_data(), "no_stack"),
    "zero_padding": (build.ipv4_data(tail=bytes(10)), "no_stack"),
    "three_bytes": (build.ipv4_data(tail=bytes.fromhex("B1D500")), "no_stack"),
    "two_bytes": (build.ipv4_data(tail=bytes.fromhex("B1D5")), "no_stack"),
    "one_byte": (build.ipv4_data(tail=bytes.fromhex("B1")), "no_stack"),
    "bad_signature_hop_15": (build.ipv4_data(telemetry=raw_stack(15, 9, R2, 0, signature=0xB1D6)),
                             "no_stack"),
    "offset_past_end": (build.ipv4_data(telemetry=good_stack(), total_length=200), "no_stack"),
    "offset_one_past_end": (build.ipv4_data(total_length=47), "no_stack"),
    # rule 3
    "hop_count_9": (stacked(9, 18, *([R2, 0] * 9)), "bad_hop_count"),
    "hop_count_15_bad_length": (stacked(15, 40, R2, 0), "bad_hop_count"),
    # rule 4
    "length_one_long": (stacked(1, 3, R2, 0), "bad_stack_length"),
    "length_one_short": (stacked(1, 1, R2, 0), "bad_stack_length"),
    "odd_byte_tail": (build.ipv4_data(telemetry=good_stack(), tail=b"\x00"), "bad_stack_length"),
    "word_tail": (build.ipv4_data(telemetry=good_stack(), tail=bytes(4)), "bad_stack_length"),
    "length_wrong_and_r0": (stacked(1, 5, 0, 0), "bad_stack_length"),
    # rule 5
    "r0": (stacked(1, 2, 0x0000_0000, 0), "bad_record_length"),
    "r1": (stacked(1, 2, 0x0000_1000, 0), "bad_record_length"),
    "r9": (stacked(1, 2, 0x0000_9000, 0), "bad_record_length"),
    "r15": (stacked(1, 2, 0x0000_F000, 0), "bad_record_length"),
    "r1_with_underfill": (stacked(1, 4, 0x0000_1000, 0, 0, 0), "bad_record_length"),
    "third_record_r9": (stacked(3, 6, R2, 0, R2, 0, 0x0000_9000, 0), "bad_record_length"),
    "second_record_r15": (stacked(2, 4, R2, 0, 0x0000_F000, 0), "bad_record_length"),
    # rule 6
    "header_beyond_l": (stacked(2, 2, R2, 0), "truncated"),
    "overrun_hides_bad_r": (stacked(2, 4, 0x0000_8000, 0, 0x0000_F000, 0), "truncated"),
    "underfill": (stacked(1, 4, R2, 0, 0, 0), "truncated"),
    "last_record_overruns": (stacked(1, 2, 0x0000_3000, 0), "truncated"),
    "zero_hops_spare_word": (stacked(0, 1, 0), "truncated"),
    # rule 7
    "zero_hops": (stacked(0, 0), OK),
    "two_hops": (build.ipv4_data(telemetry=good_stack()), OK),
    "every_length": (build.ipv4_data(telemetry=build.stack([(10, 20, r) for r in range(2, 9)])), OK),
    "vlan": (build.ipv4_data(ethertypes=(0x8100, 0x0800), telemetry=good_stack()), OK),
    "outer_88a8": (build.ipv4_data(ethertypes=(0x88A8, 0x0800), telemetry=good_stack()), OK),
    "qinq": (build.ipv4_data(ethertypes=(0x88A8, 0x8100, 0x0800), telemetry=good_stack()), OK),
    "double_8100": (build.ipv4_data(ethertypes=(0x8100, 0x8100, 0x0800), telemetry=good_stack()), OK),
    "length_20": (length_20_frame(), OK),
}


@pytest.fixture(params=sorted(CASES))
def case(request):
    data, kind = CASES[request.param]
    return request.param, data, kind


def test_classification(case):
    name, data, kind = case
    assert reference.parse_frame(data).kind == kind, name


def test_classification_counters(case, analyzer):
    name, data, kind = case
    frame = build.with_fcs(data)
    assert len(frame) >= 64
    analyzer.receive(3, frame)

    counters = view.port_counters(analyzer, 3)
    expected = [0] * 16
    expected[view.PORT["rx_frames"]] = 1
    expected[view.PORT["rx_bytes"]] = len(frame)
    if kind in CLASS_COUNTER:
        expected[CLASS_COUNTER[kind]] = 1
    assert counters == expected, name

    malformed = 1 if kind == "malformed_length" else 0
    assert view.global_counter(analyzer, "malformed_length") == malformed


def test_zero_hop_frame_goes_no_further(analyzer):
    analyzer.receive(0, build.with_fcs(stacked(0, 0)))
    assert view.port_counter(analyzer, 0, "telemetry_ok") == 1
    assert view.global_counter(analyzer, "zero_hop") == 1
    for name in ("rmw_0", "rmw_1", "tracker_unmatched", "flow_unplaced", "negative_delay"):
        assert view.global_counter(analyzer, name) == 0, name


@pytest.mark.parametrize("name", ["r9", "header_beyond_l", "bad_signature", "length_19"])
def test_malformed_frames_are_not_analyzed(analyzer, name):
    # All rules off, so a frame that wrongly reached a lookup counts tracker_unmatched.
    analyzer.write(0x0007, 0)
    analyzer.receive(0, build.with_fcs(CASES[name][0]))
    for counter in ("rmw_0", "rmw_1", "tracker_unmatched", "flow_unplaced", "zero_hop"):
        assert view.global_counter(analyzer, counter) == 0, counter


# ============================================================================
# MAC status flags
# ============================================================================

def test_bad_fcs_not_classified(analyzer):
    frame = build.telemetry_frame([(100, 300, 2)], bad_fcs=True)
    analyzer.receive(1, frame)
    counters = view.port_counters(analyzer, 1)
    assert counters[view.PORT["fcs_bad"]] == 1
    assert counters[view.PORT["rx_frames"]] == 1
    assert sum(counters[9:16]) == 0
    assert view.global_counter(analyzer, "rmw_0") + view.global_counter(analyzer, "rmw_1") == 0


def test_rx_er_not_classified(analyzer):
    frame = build.telemetry_frame([(100, 300, 2)])
    analyzer.receive(2, frame, rxer_pos=40)
    counters = view.port_counters(analyzer, 2)
    assert counters[view.PORT["rx_er"]] == 1
    assert sum(counters[9:16]) == 0


@pytest.mark.parametrize("size, runt, oversize", [
    (63, 1, 0), (64, 0, 0), (2048, 0, 0), (2049, 0, 1),
])
def test_runt_and_oversize_limits(analyzer, size, runt, oversize):
    frame = build.telemetry_frame([(100, 300, 2)], size=size)
    assert len(frame) == size
    analyzer.receive(0, frame)
    counters = view.port_counters(analyzer, 0)
    assert counters[view.PORT["rx_bytes"]] == size
    assert (counters[view.PORT["runt"]], counters[view.PORT["oversize"]]) == (runt, oversize)
    assert counters[view.PORT["telemetry_ok"]] == 1 - runt - oversize
