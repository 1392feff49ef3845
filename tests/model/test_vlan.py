# ============================================================================
# test_vlan.py : tagged frames in parsing, flow key and forwarding
# ============================================================================

import struct

import pytest

from model import reference

import epoch_view as view
import frame_builder as build

OK = "telemetry_ok"
TPIDS = (0x88A8, 0x8100, 0x9100)
CLASS_COUNTER = {
    "not_ipv4": 9, "no_stack": 10, "bad_hop_count": 11, "bad_stack_length": 12,
    "bad_record_length": 13, "truncated": 14, "telemetry_ok": 15,
}

HOPS = [(100, 300, 2), (600, 1000, 3)]
STACK = build.stack(HOPS)
LARGEST = build.stack([(10 * index, 10 * index + 5, 8) for index in range(8)])


def tag_name(value):
    if isinstance(value, tuple) and all(isinstance(item, int) for item in value):
        return "-".join(f"{tpid:04X}" for tpid in value) or "untagged"
    return None


def parse(data):
    return reference.parse_frame(data)


def tags_of(*tpids):
    return [build.tag(tpid, vlan_id=0x010 + index) for index, tpid in enumerate(tpids)]


def tagged(tpids, **options):
    return build.tagged(build.ipv4_data(**options), *tags_of(*tpids))


def with_total_length(data, total_length, l3=14):
    return data[:l3 + 2] + struct.pack(">H", total_length) + data[l3 + 4:]


def hop_pairs(result):
    return [(hop.ingress, hop.egress) for hop in result.records]


# ============================================================================
# Tag table, row by row
# ============================================================================

TABLE = {}

# IPv4, no tag, one tag and two tags
TABLE["no tag"] = (build.ipv4_data(telemetry=STACK), OK, 14)
for outer in TPIDS:
    TABLE[f"{outer:04X}"] = (tagged([outer], telemetry=STACK), OK, 18)
    TABLE[f"{outer:04X} 8100"] = (tagged([outer, 0x8100], telemetry=STACK), OK, 22)

# third tag, whatever the type field after it
for outer in TPIDS:
    for third in TPIDS:
        TABLE[f"{outer:04X} 8100 {third:04X}"] = (tagged([outer, 0x8100, third], telemetry=STACK),
                                                  "not_ipv4", None)

# inner TPID that is not 0x8100, followed by IPv4 or by another tag
for outer in TPIDS:
    for inner in (0x88A8, 0x9100):
        TABLE[f"{outer:04X} {inner:04X}"] = (tagged([outer, inner], telemetry=STACK), "not_ipv4", None)
        TABLE[f"{outer:04X} {inner:04X} 8100"] = (tagged([outer, inner, 0x8100], telemetry=STACK),
                                                  "not_ipv4", None)

# the same with an IPv4 header right after the offending TPID
for outer in TPIDS:
    for tpid in TPIDS:
        TABLE[f"{outer:04X} 8100 {tpid:04X} then IPv4"] = (
            build.tagged(build.ipv4_data(ethertypes=(tpid,), telemetry=STACK), *tags_of(outer, 0x8100)),
            "not_ipv4", None)
    for inner in (0x88A8, 0x9100):
        TABLE[f"{outer:04X} {inner:04X} then IPv4"] = (
            build.tagged(build.ipv4_data(ethertypes=(inner,), telemetry=STACK), *tags_of(outer)),
            "not_ipv4", None)

# other outer type fields, with a valid frame behind them
for other in (0x86DD, 0x0806, 0x8847, 0x0000, 0xFFFF, 0x0801, 0x8101, 0x88A9, 0x9200, 0x9101):
    TABLE[f"other {other:04X}"] = (tagged([other], telemetry=STACK), "not_ipv4", None)
    TABLE[f"other {other:04X} 8100"] = (tagged([other, 0x8100], telemetry=STACK), "not_ipv4", None)

# first type field that is no tag is not IPv4
for outer in TPIDS:
    for ethertype in (0x86DD, 0x0806):
        TABLE[f"{outer:04X} then {ethertype:04X}"] = (
            build.tagged(build.ipv4_data(ethertypes=(ethertype,), telemetry=STACK), *tags_of(outer)),
            "not_ipv4", None)
        TABLE[f"{outer:04X} 8100 then {ethertype:04X}"] = (
            build.tagged(build.ipv4_data(ethertypes=(ethertype,), telemetry=STACK),
                         *tags_of(outer, 0x8100)), "not_ipv4", None)


@pytest.fixture(params=list(TABLE))
def row(request):
    data, kind, l3 = TABLE[request.param]
    return request.param, data, kind, l3


def test_tag_table(row):
    name, data, kind, l3 = row
    result = parse(data)
    assert result.kind == kind, name
    if kind == OK:
        assert result.l3_offset == l3, name
        assert result.stack_offset == len(data) - len(STACK), name
        assert hop_pairs(result) == [(100, 300), (600, 1000)], name
        assert result.key == build.key_bytes(0x0A000001, 0x0A010002, 1000, 2000, 17), name
        assert result.dst_ip == 0x0A010002, name


def test_tag_table_counters(row, analyzer):
    name, data, kind, _ = row
    frame = build.with_fcs(data)
    assert 64 <= len(frame) <= 2048
    analyzer.receive(5, frame)
    counters = view.port_counters(analyzer, 5)
    expected = [0] * 16
    expected[view.PORT["rx_frames"]] = 1
    expected[view.PORT["rx_bytes"]] = len(frame)
    expected[CLASS_COUNTER[kind]] = 1
    assert counters == expected, name
    analyzed = 1 if kind == OK else 0
    assert view.global_counter(analyzer, "rmw_0") + view.global_counter(analyzer, "rmw_1") == 5 * analyzed


# The columns marked "any" fall on the IPv4 total length or the fragment
# field, so those fields are given each TPID and 0x0800 in turn.
ANY_VALUES = (0x0800, 0x8100, 0x88A8, 0x9100)


@pytest.mark.parametrize("value", ANY_VALUES)
def test_no_tag_any_at_bytes_20_21(value):
    data = build.ipv4_data(fragment=value, telemetry=STACK)
    assert data[20:22] == struct.pack(">H", value)
    result = parse(data)
    assert result.kind == OK
    assert result.l3_offset == 14
    assert build.key_fields(result.key)[2:] == (0, 0, 17)


@pytest.mark.parametrize("tpids", [(), (0x88A8,), (0x8100,), (0x9100,)], ids=tag_name)
@pytest.mark.parametrize("value", ANY_VALUES)
def test_any_at_total_length(tpids, value):
    l3 = 14 + 4 * len(tpids)
    if value == 0x0800:
        data = tagged(tpids, payload=bytes(0x0800 - 28), size=0, telemetry=STACK)
    else:
        data = with_total_length(tagged(tpids, telemetry=STACK), value, l3)
    assert data[l3 + 2:l3 + 4] == struct.pack(">H", value)
    result = parse(data)
    assert result.l3_offset == l3
    assert result.stack_offset == l3 + value
    assert result.kind == (OK if value == 0x0800 else "no_stack")


def test_priority_and_drop_eligible_ignored():
    plain = parse(tagged([0x88A8, 0x8100], telemetry=STACK))
    marked = parse(build.tagged(build.ipv4_data(telemetry=STACK),
                                build.tag(0x88A8, 0xFFF, priority=7, drop_eligible=1),
                                build.tag(0x8100, 0x000, priority=5, drop_eligible=1)))
    assert plain.kind == marked.kind == OK
    assert (plain.key, plain.records, plain.stack_offset) == (marked.key, marked.records,
                                                              marked.stack_offset)


# ============================================================================
# Tag counts against the stack alignment
# ============================================================================

TAG_SETS = [(), (0x88A8,), (0x8100,), (0x9100,), (0x88A8, 0x8100), (0x8100, 0x8100), (0x9100, 0x8100)]


def aligned(tpids, alignment, hops=HOPS, **options):
    """Tagged frame data whose stack offset has the given byte alignment."""
    l3 = 14 + 4 * len(tpids)
    payload = 30 + (alignment - (l3 + 28 + 30)) % 4
    telemetry = build.stack(hops)
    data = tagged(tpids, payload=bytes(range(payload)), size=0, telemetry=telemetry, **options)
    return data, l3, l3 + 28 + payload


@pytest.mark.parametrize("tpids", TAG_SETS, ids=tag_name)
@pytest.mark.parametrize("alignment", [0, 1, 2, 3])
def test_tags_against_stack_alignment(tpids, alignment):
    hops = [(0x1234, 0x5678, 2), (0x0001_0000, 0x0002_0000, 3), (7, 9, 8)]
    data, l3, stack_offset = aligned(tpids, alignment, hops)
    assert stack_offset % 4 == alignment
    assert data[stack_offset:stack_offset + 2] == b"\xB1\xD5"
    result = parse(data)
    assert result.kind == OK
    assert result.l3_offset == l3
    assert result.stack_offset == stack_offset
    assert result.hop_count == 3
    assert hop_pairs(result) == [(0x1234, 0x5678), (0x0001_0000, 0x0002_0000), (7, 9)]
    assert [hop.length for hop in result.records] == [2, 3, 8]


@pytest.mark.parametrize("tpids", TAG_SETS, ids=tag_name)
@pytest.mark.parametrize("ihl", [6, 15])
def test_options_behind_tags(tpids, ihl):
    options = bytes((0x01 + index) & 0xFF for index in range(4 * (ihl - 5)))
    data = tagged(tpids, options=options, src_port=0x0102, dst_port=0x0304, telemetry=STACK)
    result = parse(data)
    assert result.kind == OK
    assert result.l3_offset == 14 + 4 * len(tpids)
    assert build.key_fields(result.key)[2:] == (0x0102, 0x0304, 17)


# ============================================================================
# Flow key leaves out the tags
# ============================================================================

def tuple_options():
    return dict(src_ip=0xC0A8_0102, dst_ip=0x0A0B_0C0D, src_port=0x1122, dst_port=0x3344,
                protocol=6, telemetry=STACK)


KEY_FRAMES = {
    "untagged": build.ipv4_data(**tuple_options()),
    "8100 id 1": build.tagged(build.ipv4_data(**tuple_options()), build.tag(0x8100, 1)),
    "8100 id 4094": build.tagged(build.ipv4_data(**tuple_options()), build.tag(0x8100, 4094)),
    "88A8 id 10": build.tagged(build.ipv4_data(**tuple_options()), build.tag(0x88A8, 10)),
    "9100 id 20": build.tagged(build.ipv4_data(**tuple_options()), build.tag(0x9100, 20)),
    "88A8 10 8100 30": build.tagged(build.ipv4_data(**tuple_options()), build.tag(0x88A8, 10),
                                    build.tag(0x8100, 30)),
    "88A8 20 8100 30": build.tagged(build.ipv4_data(**tuple_options()), build.tag(0x88A8, 20),
                                    build.tag(0x8100, 30)),
    "9100 10 8100 31": build.tagged(build.ipv4_data(**tuple_options()), build.tag(0x9100, 10),
                                    build.tag(0x8100, 31, priority=3)),
}


def test_key_equal_under_every_tag():
    expected = bytes.fromhex("C0A80102 0A0B0C0D 1122 3344 06")
    for name, data in KEY_FRAMES.items():
        result = parse(data)
        assert result.kind == OK, name
        assert result.key == expected, name
        assert result.dst_ip == 0x0A0B_0C0D, name


def readout(frames, port=0):
    analyzer = reference.Analyzer()
    for frame in frames:
        analyzer.receive(port, frame)
    return analyzer, view.finish(analyzer)


def test_tagged_frames_share_one_flow():
    frames = [build.with_fcs(data) for data in KEY_FRAMES.values()]
    analyzer, epoch = readout(frames)
    assert view.port_counter(analyzer, 0, "telemetry_ok") == len(frames)
    assert list(epoch.keys) == [0]
    assert epoch.keys[0] == bytes.fromhex("C0A80102 0A0B0C0D 1122 3344 06")

    # hop 0 queue delay 200 in bin 0, hop 1 queue delay 400 in bin 1, link 300 in bin 1
    assert epoch.word(0, 0, 0, 0) == len(frames)
    assert epoch.word(0, 1, 1, 1) == len(frames)
    assert epoch.word(0, 1, 0, 1) == len(frames)
    assert len(epoch.trackers[0]) == len(frames)


def test_tagged_readout_equals_untagged():
    untagged = [build.with_fcs(build.ipv4_data(**tuple_options()))] * len(KEY_FRAMES)
    tagged_frames = [build.with_fcs(data) for data in KEY_FRAMES.values()]
    _, plain = readout(untagged)
    _, mixed = readout(tagged_frames)
    assert mixed.keys == plain.keys
    assert mixed.banks == plain.banks
    assert mixed.trackers == plain.trackers


# ============================================================================
# Length and stack rules behind tags
# ============================================================================

@pytest.mark.parametrize("tpids", TAG_SETS[1:], ids=tag_name)
@pytest.mark.parametrize("total_length, options", [(19, b""), (0, b""), (23, bytes(4))])
def test_malformed_length_behind_tags(tpids, total_length, options, analyzer):
    data = tagged(tpids, total_length=total_length, options=options, telemetry=STACK)
    result = parse(data)
    assert result.kind == "malformed_length"
    assert result.l3_offset == 14 + 4 * len(tpids)

    analyzer.receive(1, build.with_fcs(data))
    assert view.global_counter(analyzer, "malformed_length") == 1
    assert view.port_counters(analyzer, 1)[9:16] == [0] * 7


def test_third_tag_wins_over_malformed_length(analyzer):
    data = tagged([0x88A8, 0x8100, 0x8100], total_length=19, telemetry=STACK)
    assert parse(data).kind == "not_ipv4"
    analyzer.receive(1, build.with_fcs(data))
    assert view.global_counter(analyzer, "malformed_length") == 0
    assert view.port_counter(analyzer, 1, "not_ipv4") == 1


NO_STACK_CASES = {
    "no telemetry": dict(),
    "bad signature": dict(telemetry=build.stack(HOPS, signature=0xB1D4)),
    "offset beyond data": dict(telemetry=STACK, total_length=400),
    "one byte": dict(tail=bytes.fromhex("B1")),
    "three bytes": dict(tail=bytes.fromhex("B1D510")),
}


@pytest.mark.parametrize("tpids", TAG_SETS[1:], ids=tag_name)
@pytest.mark.parametrize("name", list(NO_STACK_CASES))
def test_no_stack_behind_tags(tpids, name, analyzer):
    data = tagged(tpids, **NO_STACK_CASES[name])
    result = parse(data)
    assert result.kind == "no_stack"
    assert result.l3_offset == 14 + 4 * len(tpids)

    analyzer.receive(2, build.with_fcs(data))
    assert view.port_counter(analyzer, 2, "no_stack") == 1
    assert sum(view.port_counters(analyzer, 2)[9:16]) == 1


@pytest.mark.parametrize("tpids", [(0x8100,), (0x88A8, 0x8100)], ids=tag_name)
def test_stack_checks_behind_tags(tpids):
    shim_only = build.shim(1, 2) + bytes.fromhex("0000F00000000000")
    cases = [(build.stack(HOPS, hop_count=9), "bad_hop_count"),
             (build.stack(HOPS, stack_words=6), "bad_stack_length"),
             (shim_only, "bad_record_length"),
             (build.stack(HOPS, hop_count=3), "truncated")]
    for telemetry, kind in cases:
        assert parse(tagged(tpids, telemetry=telemetry)).kind == kind


# ============================================================================
# Largest stack behind two tags
# ============================================================================

def largest_records():
    records = []
    for hop in range(8):
        ingress = 0x1000_0000 + 0x100 * hop
        records.append((0x0A00 + hop, 0x100 + hop, ingress, ingress + 0x10 * (hop + 1)))
    return records


def largest_frame(tpids):
    """Shortest frame data that holds eight 8-word records: an IPv4 header alone."""
    body = b"".join(build.wide_record(ingress, egress, length=8, switch=switch, queue_depth=depth)
                    for switch, depth, ingress, egress in largest_records())
    telemetry = build.shim(8, 64) + body
    header = with_total_length(build.ipv4_data(size=0)[:34], 20)
    return build.tagged(header + telemetry, *tags_of(*tpids))


def test_shortest_largest_stack_behind_two_tags():
    data = largest_frame((0x88A8, 0x8100))
    assert len(data) + 4 == 22 + 20 + 4 + 8 * 32 + 4 == 306
    result = parse(data)
    assert result.kind == OK
    assert result.l3_offset == 22
    assert result.stack_offset == 42
    assert result.hop_count == 8
    expected = [reference.Record(switch, 8, depth, True, ingress, egress)
                for switch, depth, ingress, egress in largest_records()]
    assert result.records == expected

    # the ports are the first shim bytes, since the total length leaves no L4 header
    assert build.key_fields(result.key) == (0x0A000001, 0x0A010002, 0xB1D5, 0x8040, 17)


def test_shortest_largest_stack_analyzed():
    _, plain = readout([build.with_fcs(largest_frame(()))])
    analyzer, double = readout([build.with_fcs(largest_frame((0x9100, 0x8100)))])
    assert view.port_counter(analyzer, 0, "telemetry_ok") == 1
    assert view.port_counter(analyzer, 0, "runt") == 0
    assert len(double.banks) == 8
    assert double.banks == plain.banks
    assert double.keys == plain.keys
    assert double.trackers == plain.trackers


# ============================================================================
# Frames that end inside their tags
# ============================================================================

def cut_in_tags(tpids, length):
    data = build.tagged(build.ipv4_data(telemetry=STACK), *tags_of(*tpids))
    return build.with_fcs(data[:length])


@pytest.mark.parametrize("tpids, length", ids=tag_name, argvalues=[
    ((0x8100,), 13), ((0x8100,), 15), ((0x88A8,), 17),
    ((0x88A8, 0x8100), 14), ((0x88A8, 0x8100), 19), ((0x9100, 0x8100), 21),
])
def test_frame_ending_inside_tags_is_runt(tpids, length, analyzer):
    frame = cut_in_tags(tpids, length)
    assert len(frame) < 26
    analyzer.receive(4, frame)
    counters = view.port_counters(analyzer, 4)
    assert counters[view.PORT["runt"]] == 1
    assert counters[view.PORT["rx_bytes"]] == len(frame)
    assert counters[8:16] == [0] * 8
    assert view.global_counter(analyzer, "malformed_length") == 0
    assert reference.forward_frame(frame) is None


# ============================================================================
# Variant B forwarding of tagged frames
# ============================================================================

def expected_output(data, kept, bad=False):
    length = max(kept, 60, len(data) + 4 - 146)
    return build.with_fcs(data[:kept] + bytes(length - kept), bad)


@pytest.mark.parametrize("tpids", TAG_SETS, ids=tag_name)
@pytest.mark.parametrize("alignment", [0, 1, 2, 3])
def test_forward_strips_after_tags(tpids, alignment):
    data, _, stack_offset = aligned(tpids, alignment)
    frame = build.with_fcs(data)
    output = reference.forward_frame(frame)
    assert output == expected_output(data, stack_offset)
    assert output[12:12 + 4 * len(tpids)] == b"".join(tags_of(*tpids))


@pytest.mark.parametrize("tpids", TAG_SETS, ids=tag_name)
def test_forward_kept_part_padded_to_60(tpids):
    data = tagged(tpids, size=0, telemetry=STACK)
    kept = 14 + 4 * len(tpids) + 28
    assert kept < 60
    output = reference.forward_frame(build.with_fcs(data))
    assert len(output) == 64
    assert output[:kept] == data[:kept]
    assert output[kept:60] == bytes(60 - kept)


def test_forward_worked_example_two_tags():
    # A 608-byte frame with two tags and a 260-byte stack keeps 344 bytes and sends 462.
    data = tagged([0x88A8, 0x8100], telemetry=LARGEST, size=600)
    assert len(data) + 4 == 608
    output = reference.forward_frame(build.with_fcs(data))
    assert len(output) == 462 + 4
    assert output[:344] == data[:344]
    assert output[344:462] == bytes(118)
    assert output[-4:] == build.fcs(output[:-4])


@pytest.mark.parametrize("tpids", TAG_SETS, ids=tag_name)
@pytest.mark.parametrize("size", [320, 1518, 2040])
def test_forward_long_stack_padding(tpids, size):
    data = tagged(tpids, telemetry=LARGEST, size=size)
    output = reference.forward_frame(build.with_fcs(data))
    assert output == expected_output(data, len(data) - len(LARGEST))


@pytest.mark.parametrize("tpids", [(0x9100,), (0x8100, 0x8100)], ids=tag_name)
def test_forward_inverts_fcs_of_bad_tagged_frame(tpids):
    data = tagged(tpids, telemetry=STACK, size=128)
    kept = len(data) - len(STACK)
    assert reference.forward_frame(build.with_fcs(data, bad=True)) == expected_output(data, kept, bad=True)
    assert reference.forward_frame(build.with_fcs(data), rxer_pos=20) == expected_output(data, kept, bad=True)


@pytest.mark.parametrize("name", [
    "88A8 8100 9100", "8100 8100 8100", "9100 88A8", "8100 9100 8100", "other 86DD 8100",
    "88A8 then 86DD", "8100 8100 then 0806",
])
def test_forward_unchanged_when_not_ipv4(name):
    data, kind, _ = TABLE[name]
    assert kind == "not_ipv4"
    frame = build.with_fcs(data)
    assert reference.forward_frame(frame) == frame


@pytest.mark.parametrize("tpids", TAG_SETS[1:], ids=tag_name)
@pytest.mark.parametrize("options", [dict(total_length=19, telemetry=STACK), dict(tail=bytes(10)),
                                     dict(telemetry=build.stack(HOPS, signature=0xB1D4))])
def test_forward_unchanged_without_shim(tpids, options):
    frame = build.with_fcs(tagged(tpids, size=100, **options))
    assert reference.forward_frame(frame) == frame


def test_variant_b_analyzes_tagged_frames():
    analyzer = reference.Analyzer("B")
    for port, tpids in enumerate([(), (0x88A8,), (0x8100, 0x8100), (0x9100, 0x8100)]):
        analyzer.receive(port, build.with_fcs(tagged(tpids, telemetry=STACK)))
    for port in range(4):
        assert view.port_counter(analyzer, port, "telemetry_ok") == 1
    assert view.global_counter(analyzer, "rmw_0") + view.global_counter(analyzer, "rmw_1") == 20
