# ============================================================================
# test_overload.py : overload invariants on ideal and corrupted runs
# ============================================================================

import io
import os
from contextlib import redirect_stdout

import pytest

from model import check
from model.case import Case, read_case, write_case
from model.fake_run import GENERATED_LINE, fake_run
from model.gen import Builder, line_rate_gap, random_hops, telemetry_frame
from model.reference import (BanksRecord, CountersRecord, GLOBAL_COUNTER, MAXIMA_WORD, PORT_COUNTER, ReadData,
                             REG_GLOBAL_COUNTERS, REG_PORT_COUNTERS, TrackerRecord, decode_stream, encode_record,
                             frame_status, queue_bank)
from model.timeline import ADMIT_NS

SIZE = 114
PORTS = 4


@pytest.fixture(scope="module")
def case_dir(tmp_path_factory):
    """Eight-hop frames back to back on four ports across the first swap,
    two flows per port."""
    builder = Builder("overload_unit", 7, epoch_period=60000, epoch_check="overload")
    swap = builder.swaps[0]
    for port in range(PORTS):
        flows = builder.flows(2, first=2 * port)
        start = swap - 15000 + 70 * port
        for index in range(14):
            data = telemetry_frame(flows[index % 2], random_hops(builder.rng, 8, lengths=(2,)), SIZE)
            start = builder.send(port, data, start, near_swap=True) + line_rate_gap(SIZE)
    folder = tmp_path_factory.mktemp("overload") / "overload_unit"
    write_case(builder.finish(readouts=2), str(folder))
    return str(folder)


def dropped_run(case_dir, folder, dropped):
    """Run folder of a device that dropped the frames `dropped` (port, line):
    the ideal run of the other frames, with the MAC counts and overload_drop
    of the dropped ones added to every counter read and snapshot."""
    case = read_case(case_dir)
    kept = [frame for frame in case.frames if (frame.port, frame.line) not in dropped]
    fake_run(Case(case.name, case.params, kept, case.commands, case.events), "A", folder)
    lost = [frame for frame in case.frames if (frame.port, frame.line) in dropped]
    swaps = case.params["expected_swaps_ns"]

    def added(index, before):
        port, counter = divmod(index, 16)
        frames = [frame for frame in lost if frame.port == port and frame.end + ADMIT_NS < before]
        if counter == PORT_COUNTER["rx_frames"] or counter == PORT_COUNTER["overload_drop"]:
            return len(frames)
        if counter == PORT_COUNTER["rx_bytes"]:
            return sum(frame_status(frame.data).length for frame in frames)
        return 0

    path = os.path.join(folder, "usb_rx.txt")
    times, data = read_stream(path)
    snapshots = 0
    output = bytearray()
    for _, record in decode_stream(bytes(data)):
        if isinstance(record, ReadData) and REG_PORT_COUNTERS <= record.addr < REG_GLOBAL_COUNTERS:
            record = ReadData(record.addr, record.data + added(record.addr - REG_PORT_COUNTERS, float("inf")))
        elif isinstance(record, CountersRecord):
            values = [value + (added(index, swaps[snapshots]) if index < 128 else 0)
                      for index, value in enumerate(record.values)]
            record = CountersRecord(tuple(values))
            snapshots += 1
        output += encode_record(record)
    assert len(output) == len(data)
    write_stream(path, times, output)


def read_stream(path):
    times, data = [], bytearray()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            time, value = line.split()
            times.append(time)
            data.append(int(value, 16))
    return times, data


def write_stream(path, times, data):
    with open(path, "w") as out:
        out.write(GENERATED_LINE + "\n")
        for time, value in zip(times, data):
            out.write(f"{time} {value:02x}\n")


def edit_stream(folder, change):
    """Apply `change(record)` to every record of usb_rx.txt; it returns the
    record to send, with the same length."""
    path = os.path.join(folder, "usb_rx.txt")
    times, data = read_stream(path)
    output = bytearray()
    for _, record in decode_stream(bytes(data)):
        output += encode_record(change(record))
    assert len(output) == len(data)
    write_stream(path, times, output)


def run_check(case_dir, folder):
    text = io.StringIO()
    with redirect_stdout(text):
        report = check.check(case_dir, folder, "A")
    return report, text.getvalue()


@pytest.fixture(scope="module")
def drops(case_dir):
    case = read_case(case_dir)
    return {(frame.port, frame.line) for frame in case.frames if frame.port in (0, 2) and frame.line % 3 == 0}


@pytest.fixture
def run_dir(case_dir, drops, tmp_path):
    folder = str(tmp_path / "run")
    dropped_run(case_dir, folder, drops)
    return folder


# ============================================================================
# Good runs
# ============================================================================

def test_ideal_run_passes(case_dir, tmp_path):
    folder = str(tmp_path / "ideal")
    fake_run(read_case(case_dir), "A", folder)
    report, text = run_check(case_dir, folder)
    assert report.failed == 0, text
    assert "port 0: 14 offered, 14 binned, 0 overload_drop" in text


def test_dropped_frames_pass(case_dir, drops, run_dir):
    report, text = run_check(case_dir, run_dir)
    assert report.failed == 0, text
    assert f"port 0: 14 offered, {14 - sum(port == 0 for port, _ in drops)} binned" in text


# ============================================================================
# Corrupted runs
# ============================================================================

def failures(case_dir, folder):
    report, text = run_check(case_dir, folder)
    assert report.failed > 0, text
    return text


def test_bin_decremented_fails(case_dir, run_dir):
    done = []

    def change(record):
        if isinstance(record, BanksRecord) and record.hop == 3 and not done:
            index = next(index for index, word in enumerate(record.words) if 0 < word < 1 << 18)
            done.append(index)
            words = list(record.words)
            words[index] -= 1
            return BanksRecord(record.flow, record.hop, tuple(words))
        return record

    edit_stream(run_dir, change)
    text = failures(case_dir, run_dir)
    assert "partial packet" in text or "link counts" in text


def test_overload_drop_off_by_one_fails(case_dir, run_dir):
    address = REG_PORT_COUNTERS + 16 * 2 + PORT_COUNTER["overload_drop"]

    def change(record):
        if isinstance(record, ReadData) and record.addr == address:
            return ReadData(address, record.data - 1)
        return record

    edit_stream(run_dir, change)
    assert "port 2: 14 telemetry frames offered" in failures(case_dir, run_dir)


def test_unproduced_tracker_latency_fails(case_dir, run_dir):
    done = []

    def change(record):
        if isinstance(record, TrackerRecord) and record.entries and not done:
            done.append(record.group)
            entries = list(record.entries)
            entries[-1] += 1 << 40
            return TrackerRecord(record.group, tuple(entries))
        return record

    edit_stream(run_dir, change)
    assert "match no binned packet" in failures(case_dir, run_dir)


def test_unproduced_maximum_fails(case_dir, run_dir):
    done = []

    def change(record):
        if isinstance(record, BanksRecord) and record.hop == 2 and not done:
            index = 16 * queue_bank(record.flow, record.hop) + MAXIMA_WORD
            done.append(index)
            words = list(record.words)
            words[index] += 1 << 18
            return BanksRecord(record.flow, record.hop, tuple(words))
        return record

    edit_stream(run_dir, change)
    assert "comes from no offered packet" in failures(case_dir, run_dir)


def test_link_id_of_no_packet_fails(case_dir, run_dir):
    done = []

    def change(record):
        if isinstance(record, BanksRecord) and record.hop == 3 and not done:
            side = 16 * (1 - queue_bank(record.flow, record.hop))
            index = next(side + word for word in range(14) if record.words[side + word] & 0xFFFFF)
            done.append(index)
            words = list(record.words)
            words[index] ^= 1 << 35
            return BanksRecord(record.flow, record.hop, tuple(words))
        return record

    edit_stream(run_dir, change)
    assert "not all among the packets'" in failures(case_dir, run_dir)


def test_id_in_an_empty_link_bin_fails(case_dir, run_dir):
    done = []

    def change(record):
        if isinstance(record, BanksRecord) and record.hop == 1 and not done:
            side = 16 * (1 - queue_bank(record.flow, record.hop))
            index = next(side + word for word in range(14) if not record.words[side + word])
            done.append(index)
            words = list(record.words)
            words[index] = 0x1234 << 20
            return BanksRecord(record.flow, record.hop, tuple(words))
        return record

    edit_stream(run_dir, change)
    assert "an empty link bin holds an ID" in failures(case_dir, run_dir)


def test_counter_going_back_fails(case_dir, run_dir):
    index = 128 + GLOBAL_COUNTER["rmw_1"]
    done = []

    def change(record):
        if isinstance(record, CountersRecord) and not done:
            done.append(1)
            values = list(record.values)
            values[index] += 1 << 20
            return CountersRecord(tuple(values))
        return record

    edit_stream(run_dir, change)
    assert "went back" in failures(case_dir, run_dir)


def test_rmw_count_fails(case_dir, run_dir):
    address = REG_GLOBAL_COUNTERS + GLOBAL_COUNTER["rmw_0"]

    def change(record):
        if isinstance(record, ReadData) and record.addr == address:
            return ReadData(address, record.data + 1)
        return record

    edit_stream(run_dir, change)
    assert "rmw_0 =" in failures(case_dir, run_dir)


def test_packet_binned_after_its_swap_fails(case_dir, run_dir):
    """Port 1 offered 50 us later than played: its packets binned in epoch 0
    would then have ended after the swap."""
    case = read_case(case_dir)
    for frame in case.frames:
        if frame.port == 1:
            frame.start_ns += 50000
    moved = os.path.join(os.path.dirname(run_dir), "moved_case")
    write_case(case, moved)
    text = failures(moved, run_dir)
    assert "exceed the offered packets" in text or "offered before its swap" in text
