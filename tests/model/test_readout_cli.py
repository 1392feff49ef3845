# ============================================================================
# test_readout_cli.py : host readout tool on model streams
# ============================================================================

import csv
import importlib.util
import json
import pathlib

import pytest

from model import reference

import frame_builder as build

TOOL = pathlib.Path(__file__).resolve().parents[2] / "tools" / "tsa_readout.py"
SPEC = importlib.util.spec_from_file_location("tsa_readout", TOOL)
tsa_readout = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(tsa_readout)

ID_RESPONSE = reference.encode_record(reference.ReadData(reference.REG_ID, reference.ID_VALUE))


# ============================================================================
# Model stream
# ============================================================================

def flow_frame(index, queue_delays, link_delays, destination):
    hops = build.chain(queue_delays, link_delays, [3] * len(queue_delays), start=5000 + index)
    hops = [(*hop, (0xA5A5 + 0x1111 * position + index) & 0xFFFF) for position, hop in enumerate(hops)]
    return build.telemetry_frame(hops, src_ip=0x0A000000 + index, dst_ip=build.ip(destination),
                                 src_port=1000 + index, dst_port=4791)


@pytest.fixture(scope="module")
def model_stream():
    """Two epochs of a small case with two groups, as records and bytes."""
    # group 0 matches 10.2/16 and group 1 takes the rest
    analyzer = reference.Analyzer()
    analyzer.write(reference.REG_GROUP_BASE + 0, build.ip("10.2.0.0"))
    analyzer.write(reference.REG_GROUP_BASE + 1, 0xFFFF0000)
    analyzer.write(reference.REG_GROUP_ENABLE, 0x0003)

    records = [reference.ReadData(reference.REG_ID, reference.ID_VALUE)]
    for index in range(6):
        destination = "10.2.0.9" if index % 2 else "10.1.0.1"
        queue = [200 + 700 * index, 40_000 + index, 3_000_000]
        link = [1_000 * (index + 1), 300]
        for repeat in range(index + 1):
            analyzer.receive(index % 8, flow_frame(index, queue[:2 + index % 2], link[:1 + index % 2],
                                                   destination))
    records += analyzer.swap()
    analyzer.receive(3, flow_frame(9, [20_000_000], [], "10.2.7.7"))
    records += analyzer.swap()
    data = b"".join(reference.encode_record(record) for record in records)
    return records, data


def epochs_of(records):
    _, epochs = reference.assemble([(index, record) for index, record in enumerate(records)])
    return epochs


def read_csv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def run(tmp_path, capture, *options):
    out = tmp_path / "out"
    code = tsa_readout.main([str(capture), "--out", str(out), *options])
    return code, out


def write_text(path, data, step=16.0):
    lines = ["# written by a test"] + [f"{index * step:.1f} {value:02x}" for index, value in enumerate(data)]
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Decoding
# ============================================================================

def test_csv_of_raw_capture(tmp_path, model_stream):
    records, data = model_stream
    capture = tmp_path / "capture.bin"
    capture.write_bytes(data)
    code, out = run(tmp_path, capture, "--format", "csv")
    assert code == 0
    expected = epochs_of(records)

    epochs = read_csv(out / "epochs.csv")
    assert [int(row["epoch"]) for row in epochs] == [0, 1]
    assert [int(row["flow_limit"]) for row in epochs] == [6, 1]
    assert [row["incomplete"] for row in epochs] == ["0", "0"]
    assert [row["errors"] for row in epochs] == ["", ""]

    hops = read_csv(out / "hops.csv")
    assert len(hops) == 8 * 6 + 8 * 1
    for row in hops:
        readout = expected[int(row["epoch"])]
        flow, hop = int(row["flow"]), int(row["hop"])
        stats = reference.hop_stats(flow, hop, readout.banks[flow, hop])
        assert [int(row[f"queue_bin_{index}"]) for index in range(14)] == list(stats.queue_bins)
        assert [int(row[f"link_bin_{index}"]) for index in range(14)] == list(stats.link_bins)
        assert int(row["queue_max_code"]) == stats.queue_max
        assert int(row["link_max_code"]) == stats.link_max
        assert int(row["queue_max_ns"]) == reference.max_decode(stats.queue_max)
        assert [int(row[f"link_id_{index}"]) for index in range(14)] == list(stats.link_ids)
        assert row["maxima_id"] == ("" if hop else str(stats.maxima_id))
        key = readout.keys[flow]
        assert row["src_ip"] == "10.0.0.%d" % (key[3])
        assert int(row["src_port"]) == int.from_bytes(key[8:10], "big")


def test_histograms_hold_the_sent_delays(tmp_path, model_stream):
    _, data = model_stream
    capture = tmp_path / "capture.bin"
    capture.write_bytes(data)
    run(tmp_path, capture, "--format", "csv")
    rows = {(row["epoch"], row["src_ip"], row["hop"]): row for row in read_csv(tmp_path / "out" / "hops.csv")}

    # flow 10.0.0.4 sent five packets with a 3,000 ns queue delay at hop 0
    row = rows["0", "10.0.0.4", "0"]
    assert int(row[f"queue_bin_{build.bin_of(3000)}"]) == 5
    assert int(row["queue_max_ns"]) == 3000
    assert int(rows["0", "10.0.0.4", "1"]["link_bin_%d" % build.bin_of(5000)]) == 5
    assert int(rows["1", "10.0.0.9", "0"]["queue_max_code"]) == build.code_of(20_000_000)


def test_trackers_sorted_by_the_host(tmp_path, model_stream):
    records, data = model_stream
    capture = tmp_path / "capture.bin"
    capture.write_bytes(data)
    run(tmp_path, capture, "--format", "csv")
    rows = read_csv(tmp_path / "out" / "trackers.csv")
    expected = epochs_of(records)
    for epoch in (0, 1):
        for group in range(16):
            entries = [row for row in rows if row["epoch"] == str(epoch) and row["group"] == str(group)]
            sent = expected[epoch].trackers[group]
            assert len(entries) == len(sent)
            assert [int(row["rank"]) for row in entries] == list(range(1, len(sent) + 1))
            values = [build.entry(int(row["latency_ns"]), int(row["unplaced"]), int(row["flow"]),
                                  int(row["stamp"])) for row in entries]
            assert values == sorted(sent, reverse=True)
    groups = {row["group"] for row in rows if row["epoch"] == "0"}
    assert groups == {"0", "1"}
    assert any(list(expected[0].trackers[group]) != sorted(expected[0].trackers[group], reverse=True)
               for group in (0, 1))


def test_counters(tmp_path, model_stream):
    records, data = model_stream
    capture = tmp_path / "capture.bin"
    capture.write_bytes(data)
    run(tmp_path, capture, "--format", "csv")
    rows = read_csv(tmp_path / "out" / "counters.csv")
    expected = epochs_of(records)
    for epoch in (0, 1):
        values = [int(row["value"]) for row in rows if row["epoch"] == str(epoch)]
        assert values == list(expected[epoch].counters)
    first = [row for row in rows if row["epoch"] == "0"]
    assert (first[0]["address"], first[0]["port"], first[0]["name"]) == ("0x0100", "0", "rx_frames")
    assert (first[-1]["address"], first[-1]["port"], first[-1]["name"]) == ("0x018F", "", "reserved")
    telemetry = {row["port"]: int(row["value"]) for row in first if row["name"] == "telemetry_ok"}
    assert telemetry["0"] == 1 and telemetry["5"] == 6


def test_json_of_text_capture(tmp_path, model_stream):
    records, data = model_stream
    capture = tmp_path / "usb_rx.txt"
    write_text(capture, data)
    code, out = run(tmp_path, capture, "--format", "json")
    assert code == 0
    document = json.loads((out / "readout.json").read_text())
    assert document["bytes"] == len(data)
    assert document["responses"] == 1
    first = document["epochs"][0]
    begin = len(ID_RESPONSE)
    assert (first["begin_byte"], first["begin_ns"]) == (begin, begin * 16.0)
    assert [flow["key"]["src_ip"] for flow in first["flows"]] == [f"10.0.0.{index}" for index in range(6)]
    assert first["flows"][1]["key"]["dst_ip"] == "10.2.0.9"
    assert [hop["hop"] for hop in first["flows"][2]["hops"]] == list(range(8))
    group0 = next(tracker for tracker in first["trackers"] if tracker["group"] == 0)
    latencies = [entry["latency_ns"] for entry in group0["entries"]]
    assert latencies == sorted(latencies, reverse=True) and len(latencies) == 2 + 4 + 6
    assert first["counters"][0] == {"address": "0x0100", "port": 0, "name": "rx_frames", "value": 1}


def test_text_and_raw_agree(tmp_path, model_stream):
    _, data = model_stream
    raw, text = tmp_path / "capture.bin", tmp_path / "usb_rx.txt"
    raw.write_bytes(data)
    write_text(text, data)
    assert tsa_readout.main([str(raw), "--format", "csv", "--out", str(tmp_path / "raw")]) == 0
    assert tsa_readout.main([str(text), "--format", "csv", "--out", str(tmp_path / "text")]) == 0
    for name in ("hops", "trackers", "counters"):
        assert (tmp_path / "raw" / f"{name}.csv").read_text() == (tmp_path / "text" / f"{name}.csv").read_text()


def test_align_skips_a_partial_record(tmp_path, model_stream):
    _, data = model_stream
    capture = tmp_path / "capture.bin"
    # the tail of a BANKS record received before the host opened the device
    capture.write_bytes(bytes(range(0x10, 0x40)) + data)
    code, _ = run(tmp_path, capture)
    assert code == 1
    code, out = run(tmp_path, capture, "--align")
    assert code == 0
    assert len(read_csv(out / "epochs.csv")) == 2


def test_incomplete_epoch(tmp_path):
    records = [reference.EpochBegin(4, 0, 2), reference.KeyRecord(0, bytes(13)), reference.EpochEnd(4, 1)]
    capture = tmp_path / "capture.bin"
    capture.write_bytes(b"".join(reference.encode_record(record) for record in records))
    code, out = run(tmp_path, capture)
    assert code == 0
    rows = read_csv(out / "epochs.csv")
    assert (rows[0]["flags"], rows[0]["incomplete"], rows[0]["errors"]) == ("1", "1", "")
    assert read_csv(out / "counters.csv") == []


# ============================================================================
# Malformed captures
# ============================================================================

def test_unknown_record_type(tmp_path, model_stream, capsys):
    records, data = model_stream
    cut = len(ID_RESPONSE) + 8 + len(reference.encode_record(records[2]))
    capture = tmp_path / "capture.bin"
    capture.write_bytes(data[:cut] + b"\xC7" + data[cut:])
    code, out = run(tmp_path, capture)
    assert code == 1
    assert f"unknown record type 0xC7 at byte {cut}" in capsys.readouterr().err
    assert not out.exists()


def test_truncated_record(tmp_path, model_stream, capsys):
    _, data = model_stream
    capture = tmp_path / "capture.bin"
    capture.write_bytes(data[:len(ID_RESPONSE) + 8 + 10])
    code, _ = run(tmp_path, capture)
    assert code == 1
    assert "record truncated at byte 18 of 25" in capsys.readouterr().err


def test_bank_word_over_36_bits(tmp_path, capsys):
    words = (0,) * 31 + ((1 << 36),)
    body = bytes((0xB2, 0, 0, 0)) + b"".join(word.to_bytes(5, "big") for word in words)
    capture = tmp_path / "capture.bin"
    capture.write_bytes(body)
    assert run(tmp_path, capture)[0] == 1
    assert "wider than 36 bits" in capsys.readouterr().err


def test_bad_text_line(tmp_path, model_stream, capsys):
    _, data = model_stream
    capture = tmp_path / "usb_rx.txt"
    write_text(capture, data[:40])
    lines = capture.read_text().splitlines()
    lines[5] = "80.0 1ff"
    capture.write_text("\n".join(lines) + "\n")
    assert run(tmp_path, capture)[0] == 1
    assert f"{capture}:6: expected '<time_ns> <hex byte>', found '80.0 1ff'" in capsys.readouterr().err


def test_stream_ending_inside_a_readout(tmp_path, model_stream, capsys):
    records, _ = model_stream
    cut = records.index(next(record for record in records if isinstance(record, reference.CountersRecord)))
    capture = tmp_path / "capture.bin"
    capture.write_bytes(b"".join(reference.encode_record(record) for record in records[:cut]))
    code, out = run(tmp_path, capture)
    assert code == 1
    assert "epoch 0: stream ends inside the readout" in capsys.readouterr().err
    assert read_csv(out / "epochs.csv")[0]["errors"] == "stream ends inside the readout"


def test_missing_capture(tmp_path, capsys):
    assert run(tmp_path, tmp_path / "none.bin")[0] == 1
    assert "none.bin" in capsys.readouterr().err


def test_capture_without_readout(tmp_path, capsys):
    capture = tmp_path / "capture.bin"
    capture.write_bytes(ID_RESPONSE + reference.encode_record(reference.WriteAck(0x0007)))
    code, out = run(tmp_path, capture)
    assert code == 1
    assert "no epoch readout" in capsys.readouterr().err
    assert read_csv(out / "epochs.csv") == []
