# ============================================================================
# test_records.py : device record encoding and host stream decoder
# ============================================================================

import pytest

from model import reference

import epoch_view as view
import frame_builder as build

ENTRY = 0x12345678_55E7654321
BANK_WORDS = tuple(range(30)) + (0xF_FFFF_FFFF, 0x1_2345_6789)

EXAMPLES = [
    (reference.ReadData(0x0102, 0xDEADBEEF), "A1 0102 DEADBEEF"),
    (reference.ReadData(0x0000, 0x7E1A0001), "A1 0000 7E1A0001"),
    (reference.WriteAck(0x0004), "A2 0004"),
    (reference.EpochBegin(0x01020304, 1, 0x0FFF), "B0 01020304 01 0FFF"),
    (reference.EpochBegin(0, 0, 4096), "B0 00000000 00 1000"),
    (reference.KeyRecord(0x0ABC, bytes(range(1, 14))), "B1 0ABC 0102030405060708090A0B0C0D"),
    (reference.TrackerRecord(5, (ENTRY, 1)), "B3 05 02 1234567855E7654321 000000000000000001"),
    (reference.TrackerRecord(9, ()), "B3 09 00"),
    (reference.EpochEnd(7, 1), "BF 00000007 01"),
    (reference.EpochEnd(0xFFFFFFFE, 0), "BF FFFFFFFE 00"),
]


def banks_bytes():
    words = "".join("%010X" % index for index in range(30))
    return bytes.fromhex("B2 0003 07" + words + "0FFFFFFFFF 0123456789")


def counters_bytes():
    return bytes.fromhex("B4 0090" + "".join("%08X" % (index * 0x01010101) for index in range(144)))


def all_examples():
    examples = [(record, bytes.fromhex(text)) for record, text in EXAMPLES]
    examples.append((reference.BanksRecord(3, 7, BANK_WORDS), banks_bytes()))
    values = tuple(index * 0x01010101 for index in range(144))
    examples.append((reference.CountersRecord(values), counters_bytes()))
    return examples


# ============================================================================
# Encoding
# ============================================================================

@pytest.mark.parametrize("record, data", all_examples())
def test_encode_record(record, data):
    assert reference.encode_record(record) == data


def test_record_lengths():
    assert len(banks_bytes()) == 164
    assert len(counters_bytes()) == 579
    assert len(reference.encode_record(reference.TrackerRecord(0, (ENTRY,) * 64))) == 3 + 9 * 64


# ============================================================================
# Decoding
# ============================================================================

def test_decode_hand_built_stream():
    examples = all_examples()
    stream = b"".join(data for _, data in examples)
    decoded = reference.decode_stream(stream)
    offsets = []
    position = 0
    for _, data in examples:
        offsets.append(position)
        position += len(data)
    assert [offset for offset, _ in decoded] == offsets
    assert [record for _, record in decoded] == [record for record, _ in examples]


@pytest.mark.parametrize("stream", [
    "C0",
    "00",
    "A1 0102 DEADBE",
    "B3 05 02 1234567855E7654321 0000000000000000",
    "BF 00000007",
    "B2 0003 07" + "00" * 159,
    "B2 0003 07" + "1000000000" + "00" * 155,
    "A2 0004 B0",
])
def test_decode_rejects(stream):
    with pytest.raises(reference.StreamError):
        reference.decode_stream(bytes.fromhex(stream))


# ============================================================================
# Round trip of a real readout
# ============================================================================

@pytest.fixture(scope="module")
def readout():
    analyzer = reference.Analyzer()
    analyzer.write(0x0007, 0x0003)
    analyzer.write(0x0010, build.ip("10.9.0.0"))
    analyzer.write(0x0011, 0xFFFF0000)
    for index in range(70):
        hops = build.chain([100 * index + 1, 3], [index], [3, 2])
        destination = build.ip("10.9.0.1") if index % 3 == 0 else build.ip("10.1.0.2")
        analyzer.receive(index % 8, build.telemetry_frame(hops, dst_ip=destination,
                                                          src_port=index % 10))
    return analyzer.swap()


def test_round_trip(readout):
    stream = b"".join(reference.encode_record(record) for record in readout)
    decoded = reference.decode_stream(stream)
    assert [record for _, record in decoded] == list(readout)


def test_assemble(readout):
    stream = b"".join(reference.encode_record(record) for record in readout)
    timed = [(float(offset), record) for offset, record in reference.decode_stream(stream)]
    responses, epochs = reference.assemble(timed)
    assert responses == []
    assert len(epochs) == 1
    epoch = epochs[0]
    # 20 flows: ten source ports, each seen with both destinations
    assert (epoch.epoch, epoch.tag, epoch.flow_limit, epoch.flags) == (0, 0, 20, 0)
    assert epoch.errors == []
    expected = view.Epoch(readout)
    for group in range(16):
        assert list(epoch.tracker_sorted(group)) == sorted(expected.trackers[group], reverse=True)
    assert len(expected.trackers[0]) == 24
    assert len(expected.trackers[1]) == 46


def test_trackers_and_counters_lead_the_readout(readout):
    kinds = [type(record).__name__ for record in readout]
    assert kinds[:17] == ["EpochBegin"] + ["TrackerRecord"] * 16
    assert [record.group for record in readout[1:17]] == list(range(16))
    assert kinds[17] == "CountersRecord"
    assert kinds[18:38] == ["KeyRecord"] * 20
    assert kinds[-2:] == ["BanksRecord", "EpochEnd"]


def test_tracker_flows_named_by_later_keys(readout):
    timed = [(float(index), record) for index, record in enumerate(readout)]
    _, epochs = reference.assemble(timed)
    names = {epochs[0].canonical_entry(entry)[2] for group in range(16) for entry in epochs[0].trackers[group]}
    assert names and all(isinstance(name, bytes) for name in names)


def test_banks_first_order_is_an_error(readout):
    records = [readout[0]] + list(readout[18:-1]) + list(readout[1:17]) + [readout[17], readout[-1]]
    timed = [(float(index), record) for index, record in enumerate(records)]
    _, epochs = reference.assemble(timed)
    assert epochs[0].errors and "after a later record type" in epochs[0].errors[0]
    _, epochs = reference.assemble(timed, reference.BANKS_FIRST_ORDER)
    assert epochs[0].errors == []


def test_counters_last_order_is_an_error(readout):
    records = list(readout[:17]) + list(readout[18:-1]) + [readout[17], readout[-1]]
    timed = [(float(index), record) for index, record in enumerate(records)]
    _, epochs = reference.assemble(timed)
    assert epochs[0].errors == ["CountersRecord after a later record type"]
    _, epochs = reference.assemble(timed, reference.TRACKERS_FIRST_ORDER)
    assert epochs[0].errors == []


def test_key_before_tracker_is_an_error(readout):
    records = [readout[0], readout[18]] + list(readout[1:18]) + list(readout[19:])
    timed = [(float(index), record) for index, record in enumerate(records)]
    _, epochs = reference.assemble(timed)
    assert epochs[0].errors == ["TrackerRecord after a later record type"]


def test_responses_between_records(readout):
    records = list(readout[:3]) + [reference.ReadData(0, 0x7E1A0000)] + list(readout[3:])
    records.append(reference.WriteAck(0x0001))
    timed = [(float(index), record) for index, record in enumerate(records)]
    responses, epochs = reference.assemble(timed)
    assert [record for _, record in responses] == [reference.ReadData(0, 0x7E1A0000),
                                                   reference.WriteAck(0x0001)]
    assert len(epochs) == 1 and epochs[0].errors == []
