# ============================================================================
# test_capture.py : epoch capture, cuts, gaps, resets and polling
# ============================================================================

import csv
import re

import pytest

from fake_device import (CLEAR_MARGIN, EPOCH_NUMBER, EPOCH_PERIOD, FLOW_LIMIT, GROUP_ENABLE, ID, ROOT,
                         FakeDevice, run_program)
from record_encoder import (BINS, ORDERS, Hop, banks_record, documented_order, empty_hops, epoch_begin,
                            epoch_end, flow_key, hop_words, key_record, readout, tracker_record)

ORDER = documented_order(ROOT)
FLOWS = [(flow_key("10.0.0.1", "10.1.0.2", 1000 + index, 2000, 17), empty_hops()) for index in range(2)]
FAST_CONFIG = "epoch_period = 9000000\nflow_limit = 16\ngroup_enable = 0x0003\n"
PERIOD = 0.1


def records(epoch, **options):
    return readout(epoch, FLOWS, order=ORDER, **options)


def parts(epoch):
    """Begin, keys, banks, trackers, counters and end records of one readout."""
    whole = records(epoch)
    kinds = {kind: [record for record in whole if record[0] == kind] for kind in (0xB1, 0xB2, 0xB3, 0xB4)}
    return whole[0], kinds[0xB1], kinds[0xB2], kinds[0xB3], kinds[0xB4][0], whole[-1]


def assemble(begin, keys, banks, trackers, counters, end):
    parts = {0xB0: [begin], 0xB1: keys, 0xB2: banks, 0xB3: trackers, 0xB4: counters, 0xBF: end}
    return [record for kind in ORDERS[ORDER] for record in parts[kind]]


def capture(tmp_path, device, epochs, *options):
    out = tmp_path / "out"
    result = run_program(["capture", "--out", out, "--epochs", epochs, *options], device)
    folders = sorted(path.name for path in out.iterdir()) if out.is_dir() else []
    return result, out, folders


def epochs_of(folders):
    return [int(re.fullmatch(r"\d{4}_epoch(\d+)", name).group(1)) for name in folders]


def messages(result):
    return [line for line in result.stderr.splitlines() if line.startswith("tsa: ")]


def has_message(result, pattern):
    return any(re.match(r"tsa: " + pattern, line, re.IGNORECASE) for line in messages(result))


def read_csv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def steady_device(first, count, start=0.05, period=1.0, **options):
    device = FakeDevice(**options)
    device.base_epoch = first
    for index in range(count):
        device.schedule(start + index * period, records(first + index))
    return device


# ============================================================================
# Whole epochs
# ============================================================================

def test_whole_epochs(tmp_path):
    device = steady_device(5, 3)
    result, out, folders = capture(tmp_path, device, 3)
    assert result.returncode == 0, result.stderr
    assert folders == ["0000_epoch5", "0001_epoch6", "0002_epoch7"]
    for name in folders:
        for file in ("epochs.csv", "hops.csv", "trackers.csv", "counters.csv", "latency.csv",
                     "queue_rank.csv", "link_rank.csv", "lost.csv", "summary.txt"):
            assert (out / name / file).is_file(), f"{name}/{file}"


def test_readout_byte_offsets_and_times(tmp_path):
    # At 5 kB/s a readout lasts 0.66 s, so polls fall inside it, and their
    # answers are not readout bytes.
    device = steady_device(5, 2, rate=5e3)
    result, out, folders = capture(tmp_path, device, 2)
    assert result.returncode == 0, result.stderr
    pieces = len(records(5))
    inside = [time for time in device.reads_of(EPOCH_NUMBER)
              if device.piece_times[0] < time < device.piece_times[pieces - 1]]
    assert len(inside) >= 2
    for readout_index, name in enumerate(folders):
        row, = read_csv(out / name / "epochs.csv")
        first, last = readout_index * pieces, (readout_index + 1) * pieces - 1
        assert int(row["begin_byte"]) == device.record_offsets[first]
        assert int(row["end_byte"]) == device.record_offsets[last]
        assert abs(int(row["begin_ns"]) - device.piece_times[first] * 1e9) <= 1
        assert abs(int(row["end_ns"]) - device.piece_times[last] * 1e9) <= 1
        assert row["incomplete"] == "0" and row["flags"] == "0" and row["errors"] == ""


def test_poll_four_times_per_period(tmp_path):
    device = steady_device(0, 4, period=PERIOD, start=PERIOD)
    config = tmp_path / "fast.toml"
    config.write_text(FAST_CONFIG)
    result, _, folders = capture(tmp_path, device, 4, "--config", config)
    assert result.returncode == 0, result.stderr
    assert len(folders) == 4
    polls = [time for time in device.reads_of(EPOCH_NUMBER) if time < 4 * PERIOD]
    assert 15 <= len(polls) <= 17, polls
    gaps = [later - earlier for earlier, later in zip(polls, polls[1:])]
    assert max(gaps) < PERIOD / 4 * 1.1
    # the first configured register that differs from its reset value
    watched = [time for time in device.reads_of(EPOCH_PERIOD) if time > 1e-3]
    assert len(watched) >= 15
    assert not [time for time in device.reads_of(GROUP_ENABLE) if time > 1e-3]


def test_watched_register_is_first_configured(tmp_path):
    device = steady_device(0, 2, start=1.0)
    config = tmp_path / "rules.toml"
    config.write_text("group_enable = 0x0003\nclear_margin = 1048576\n")
    result, _, _ = capture(tmp_path, device, 2, "--config", config)
    assert result.returncode == 0, result.stderr
    assert len([time for time in device.reads_of(GROUP_ENABLE) if time > 0.2]) >= 6
    assert not [time for time in device.reads_of(CLEAR_MARGIN) if time > 0.2]


def test_no_poll_option(tmp_path):
    device = steady_device(5, 2)
    out = tmp_path / "out"
    try:
        result = run_program(["capture", "--out", out, "--epochs", 2, "--no-poll"], device, timeout=20)
    except Exception as error:
        pytest.fail(f"no end within 20 s of wall time: {type(error).__name__}")
    folders = sorted(path.name for path in out.iterdir())
    assert result.returncode == 0, result.stderr
    assert device.reads_of(EPOCH_NUMBER) == []
    assert epochs_of(folders) == [5, 6]


# ============================================================================
# Gaps, incomplete, behind and cut readouts
# ============================================================================

def test_epoch_gap(tmp_path):
    device = FakeDevice()
    device.base_epoch = 5
    for start, epoch in ((0.05, 5), (1.05, 6), (2.05, 9), (3.05, 10)):
        device.schedule(start, records(epoch))
    result, _, folders = capture(tmp_path, device, 4)
    assert result.returncode == 10, result.stderr
    assert has_message(result, r"epochs 7 to 8 missing$")
    assert epochs_of(folders) == [5, 6, 9, 10]


def three_epochs(tmp_path, middle, count=3):
    """Epochs 5, a scripted 6, then 7 and 8."""
    device = FakeDevice()
    device.base_epoch = 5
    device.schedule(0.05, records(5))
    device.schedule(1.05, middle)
    device.schedule(2.05, records(7))
    device.schedule(3.05, records(8))
    return device, *capture(tmp_path, device, count)


def test_incomplete_epoch(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    middle = assemble(begin, keys, banks[:5] + banks[9:], trackers, [counters], [epoch_end(6, flags=1)])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 9, result.stderr
    assert has_message(result, r"epoch 6 incomplete \(flags bit 0\)$")
    assert folders == ["0000_epoch5", "0001_epoch6", "0002_epoch7"]
    row, = read_csv(out / folders[1] / "epochs.csv")
    assert (row["flags"], row["incomplete"]) == ("1", "1")
    lost = read_csv(out / folders[1] / "lost.csv")
    assert {"epoch": "6", "counter": "incomplete", "port": "", "value": "1"} in lost
    assert "incomplete" in (out / folders[1] / "summary.txt").read_text()


def test_host_behind_clear_only(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    # the deadline sends whole what has started before it trips in BANKS
    early = ORDERS[ORDER].index(0xB4) < ORDERS[ORDER].index(0xB2)
    middle = assemble(begin, keys, banks[:5], trackers if ORDER != "banks-first" else [],
                      [counters] if early else [], [epoch_end(6, flags=1)])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 12, result.stderr
    assert has_message(result, r"host behind in epoch 6 \(clear-only deadline\)$")
    assert epochs_of(folders) == [5, 6, 7]
    lost = read_csv(out / folders[1] / "lost.csv")
    assert {"epoch": "6", "counter": "incomplete", "port": "", "value": "1"} in lost


def test_host_behind_next_readout_started(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    early = ORDERS[ORDER].index(0xB4) < ORDERS[ORDER].index(0xB2)
    middle = assemble(begin, keys, banks[:7], trackers if ORDER != "banks-first" else [],
                      [counters] if early else [], [])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 12, result.stderr
    assert has_message(result, r"host behind in epoch 6 \(EPOCH_END dropped\)$")
    assert folders == ["0000_epoch5", "0001_epoch7"]


def test_missing_record_cuts_the_epoch(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    middle = assemble(begin, keys, banks[:3] + banks[4:], trackers, [counters], [end])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 13, result.stderr
    assert has_message(result, r"epoch 6 cut\b")
    assert folders == ["0000_epoch5", "0001_epoch7"]


def test_cut_message_on_one_line(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    middle = assemble(begin, keys, banks[:3] + banks[4:], trackers, [counters], [end])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert has_message(result, r"epoch 6 cut \(.+\)$")


def test_record_twice_cuts_the_epoch(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    middle = assemble(begin, keys, banks[:4] + banks[3:], trackers, [counters], [end])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 13, result.stderr
    assert has_message(result, r"epoch 6 cut\b")
    assert 6 not in epochs_of(folders)


def test_end_with_other_number_cuts_the_epoch(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    middle = assemble(begin, keys, banks, trackers, [counters], [epoch_end(9)])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 13, result.stderr
    assert has_message(result, r"epoch 6 cut\b")
    assert 6 not in epochs_of(folders)


def test_other_flags_bit_cuts_the_epoch(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    middle = assemble(begin, keys, banks, trackers, [counters], [epoch_end(6, flags=2)])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 13, result.stderr
    assert 6 not in epochs_of(folders)


def test_bank_word_over_36_bits_cuts_the_epoch(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    bad = bytearray(banks[2])
    bad[4 + 5 * 3] = 0x10
    middle = assemble(begin, keys, banks[:2] + [bytes(bad)] + banks[3:], trackers, [counters], [end])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 13, result.stderr
    assert 6 not in epochs_of(folders)


def truncated_middle():
    begin, keys, banks, trackers, counters, end = parts(6)
    return assemble(begin, keys, banks[:3] + [banks[3][:60]] + banks[4:], trackers, [counters], [end])


def test_truncated_record_cuts_the_epoch(tmp_path):
    device, result, out, folders = three_epochs(tmp_path, truncated_middle())
    assert result.returncode == 13, result.stderr
    assert has_message(result, r"epoch 6 cut\b")
    assert folders == ["0000_epoch5", "0001_epoch7"]


def test_usb_reset_inside_a_record_gives_an_incomplete_epoch(tmp_path):
    # The rest of BANKS record 3 is lost and flags bit 0 is set. The parser
    # loses step inside record 4, so the program realigns, and the readout
    # stays open and is judged at its EPOCH_END.
    begin, keys, banks, trackers, counters, end = parts(6)
    middle = assemble(begin, keys, banks[:3] + [banks[3][:60]] + banks[4:], trackers, [counters],
                      [epoch_end(6, flags=1)])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 9, result.stderr
    assert has_message(result, r"epoch 6 incomplete \(flags bit 0\)$")
    assert len(device.reads_of(ID)) >= 2
    assert folders == ["0000_epoch5", "0001_epoch6", "0002_epoch7"]
    hops = {(row["flow"], row["hop"]) for row in read_csv(out / folders[1] / "hops.csv")}
    assert ("0", "3") not in hops
    assert {("0", "0"), ("0", "1"), ("0", "2"), ("1", "7")} <= hops
    lost = read_csv(out / folders[1] / "lost.csv")
    assert {"epoch": "6", "counter": "incomplete", "port": "", "value": "1"} in lost


def test_usb_reset_completing_a_record_with_a_wide_word_gives_an_incomplete_epoch(tmp_path):
    # BANKS record 3 is cut after 59 bytes and arrives in one read with
    # record 4, whose type byte becomes the top byte of word 11. The last 59
    # bytes of record 4 read as eight READ_DATA and a WRITE_ACK, so the parser
    # lands on record 5 with no framing error. The record with the wide word
    # is left out, the bytes behind it are skipped as readout bytes, and the
    # flagged readout is incomplete.
    begin, keys, banks, trackers, counters, end = parts(6)
    tail = bytes.fromhex("A1000300000000") * 8 + bytes.fromhex("A20003")
    cut = banks[3][:59] + banks[4][:105] + tail
    middle = assemble(begin, keys, banks[:3] + [cut] + banks[5:], trackers, [counters],
                      [epoch_end(6, flags=1)])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 9, result.stderr
    assert has_message(result, r"epoch 6 incomplete \(flags bit 0\)$")
    assert not has_message(result, r"epoch 6 cut")
    assert len(device.reads_of(ID)) >= 2
    assert folders == ["0000_epoch5", "0001_epoch6", "0002_epoch7"]
    hops = {(row["flow"], row["hop"]) for row in read_csv(out / folders[1] / "hops.csv")}
    assert not {("0", "3"), ("0", "4")} & hops
    assert {("0", "0"), ("0", "1"), ("0", "2"), ("1", "7")} <= hops
    row, = read_csv(out / folders[1] / "epochs.csv")
    first = sum(len(record) for record in records(5))
    assert (int(row["begin_byte"]), int(row["end_byte"])) == (first, first + sum(map(len, middle[:-1])))


def test_field_out_of_range_right_after_begin_cuts_the_epoch(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    middle = assemble(begin, keys, banks, trackers, [counters], [epoch_end(6, flags=1)])
    middle.insert(1, tracker_record(16, []))
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 13, result.stderr
    assert has_message(result, r"epoch 6 cut \(framing lost right after EPOCH_BEGIN, .+\)$")
    assert folders == ["0000_epoch5", "0001_epoch7"]


def test_next_begin_after_a_realignment_cuts_the_epoch(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    middle = assemble(begin, keys, banks[:3] + [banks[3][:60]] + banks[4:], trackers, [], [])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 13, result.stderr
    assert has_message(result, r"epoch 6 cut \(.+\)$")
    assert folders == ["0000_epoch5", "0001_epoch7"]


def test_framing_error_right_after_begin_cuts_the_epoch(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    middle = assemble(begin, keys, banks, trackers, [counters], [end])
    middle[1] = bytes(12) + middle[1]
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 13, result.stderr
    assert has_message(result, r"epoch 6 cut \(.+\)$")
    assert folders == ["0000_epoch5", "0001_epoch7"]


def test_usb_reset_inside_epoch_end_cuts_the_epoch(tmp_path):
    # EPOCH_END is completed with the head of the next record, the answer to
    # a poll, so its epoch number and flags are wrong.
    begin, keys, banks, trackers, counters, end = parts(6)
    middle = assemble(begin, keys, banks, trackers, [counters], [end[:3]])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 13, result.stderr
    assert has_message(result, r"epoch 6 cut \(.+\)$")
    assert 6 not in epochs_of(folders)
    assert 7 in epochs_of(folders)


def test_tracker_count_out_of_range_cuts_the_epoch(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(6)
    bad = bytearray(trackers[4])
    bad[2] = 65
    bad += bytes(9 * 65)
    middle = assemble(begin, keys, banks, trackers[:4] + [bytes(bad)] + trackers[5:], [counters], [end])
    device, result, out, folders = three_epochs(tmp_path, middle)
    assert result.returncode == 13, result.stderr
    assert has_message(result, r"epoch 6 cut\b")
    assert 6 not in epochs_of(folders)


def test_epochs_option_counts_cut_readouts(tmp_path):
    device, result, out, folders = three_epochs(tmp_path, truncated_middle(), count=2)
    assert result.returncode == 13, result.stderr
    assert folders == ["0000_epoch5"]


def test_first_event_gives_the_status(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(8)
    device = FakeDevice()
    device.base_epoch = 5
    device.schedule(0.05, records(5))
    device.schedule(1.05, records(7))
    device.schedule(2.05, assemble(begin, keys, banks[:5] + banks[9:], trackers, [counters],
                                   [epoch_end(8, flags=1)]))
    device.schedule(3.05, records(9))
    result, _, folders = capture(tmp_path, device, 4)
    assert result.returncode == 10, result.stderr
    assert has_message(result, r"epochs 6 to 6 missing$")
    assert has_message(result, r"epoch 8 incomplete")


def test_no_readout(tmp_path):
    device = FakeDevice()
    result, _, folders = capture(tmp_path, device, 1)
    assert result.returncode == 14, result.stderr
    assert has_message(result, r"no epoch readout within 3(\.0*)? s \(is CONTROL\.readout_enable set\?\)$")
    assert folders == []
    assert 3.0 <= device.now <= 3.0 + 0.25 + 1e-3


def test_no_readout_after_last_record(tmp_path):
    device = FakeDevice()
    device.base_epoch = 5
    device.schedule(0.05, records(5))
    device.schedule(1.05, records(6)[:7])
    result, _, folders = capture(tmp_path, device, 3)
    assert result.returncode in (13, 14), result.stderr
    assert has_message(result, r"no epoch readout within")
    last = device.piece_times[max(device.piece_times)]
    assert 3.0 <= device.now - last <= 3.0 + 0.25 + 1e-3


def test_link_closed_during_capture(tmp_path):
    device = steady_device(5, 3)
    device.close_at = 1.5
    result, _, folders = capture(tmp_path, device, 3)
    assert result.returncode == 8, result.stderr
    assert has_message(result, r"the link closed \(.+\)$")
    assert epochs_of(folders) == [5, 6]


# ============================================================================
# Realignment and core resets
# ============================================================================

def test_readout_streaming_before_open(tmp_path):
    begin, keys, banks, trackers, counters, end = parts(7)
    whole = assemble(begin, keys, banks, trackers, [counters], [end])
    device = FakeDevice()
    device.base_epoch = 8
    device.preload(b"".join(whole[:6]) + whole[6][:50])
    device.schedule(0.0, [whole[6][50:]] + whole[7:])
    device.schedule(0.5, records(8))
    device.schedule(1.5, records(9))
    result, out, folders = capture(tmp_path, device, 2)
    assert result.returncode == 0, result.stderr
    assert folders == ["0000_epoch8", "0001_epoch9"]
    row, = read_csv(out / folders[0] / "epochs.csv")
    assert row["incomplete"] == "0"


def reset_device(reset_at, rate=20e6, before=4):
    """Epochs from 0 at 0.1 s, a core reset, then epochs 0 and 1 again."""
    device = FakeDevice(rate=rate)
    for epoch in range(before):
        device.schedule(PERIOD * (epoch + 1), records(epoch))
    device.reset_core(reset_at)
    for epoch in range(2):
        device.schedule(reset_at + 0.2 + PERIOD * epoch, records(epoch))
    return device


def config_writes(device, after):
    return [(time, addr, value) for time, addr, value in device.writes() if time > after]


def check_reconfigured(device, reset_at, realign=True):
    after = config_writes(device, reset_at)
    assert {addr for _, addr, _ in after} == {EPOCH_PERIOD, FLOW_LIMIT, GROUP_ENABLE}
    assert after[-1][1:] == (GROUP_ENABLE, 3)
    log = [(kind, addr) for time, kind, addr, _ in device.log if time > reset_at]
    for position, (kind, addr) in enumerate(log):
        if kind == "W":
            assert log[position + 1] == ("R", addr), f"write of 0x{addr:04X} not read back"
    assert device.registers[EPOCH_PERIOD] == 9_000_000
    if realign:
        realigned = [time for time in device.reads_of(ID) if time > reset_at]
        assert realigned and realigned[0] <= reset_at + PERIOD / 4 + 1e-3
        assert after[0][0] > realigned[0]


def fast_config(tmp_path):
    config = tmp_path / "fast.toml"
    config.write_text(FAST_CONFIG)
    return config


def test_core_reset_between_readouts(tmp_path):
    reset_at = 0.47
    device = reset_device(reset_at)
    result, _, folders = capture(tmp_path, device, 6, "--config", fast_config(tmp_path))
    assert result.returncode == 11, result.stderr
    assert has_message(result, r"core reset seen, configuration written again$")
    check_reconfigured(device, reset_at)
    assert folders == ["0000_epoch0", "0001_epoch1", "0002_epoch2", "0003_epoch3", "0004_epoch0",
                       "0005_epoch1"]


def test_core_reset_seen_by_epoch_number(tmp_path):
    reset_at = 4.5
    device = FakeDevice()
    for epoch in range(4):
        device.schedule(epoch + 1.0, records(epoch))
    device.reset_core(reset_at)
    device.schedule(reset_at + 1.05, records(0))
    result, _, folders = capture(tmp_path, device, 5)
    assert result.returncode == 11, result.stderr
    realigned = [time for time in device.reads_of(ID) if time > reset_at]
    assert realigned and realigned[0] <= reset_at + 0.25 + 1e-3
    assert epochs_of(folders) == [0, 1, 2, 3, 0]


def test_core_reset_seen_by_epoch_begin(tmp_path):
    # EPOCH_NUMBER reads 0 throughout and no register is watched, so only
    # the EPOCH_BEGIN of epoch 0 after epoch 3 shows the reset.
    reset_at = 4.5
    device = FakeDevice()
    device.frozen_epoch_number = 0
    for epoch in range(4):
        device.schedule(epoch + 1.0, records(epoch))
    device.reset_core(reset_at)
    device.schedule(reset_at + 1.05, records(0))
    result, _, folders = capture(tmp_path, device, 5)
    assert result.returncode == 11, result.stderr
    assert has_message(result, r"core reset seen, configuration written again$")
    assert epochs_of(folders) == [0, 1, 2, 3, 0]


def test_core_reset_cuts_a_readout(tmp_path):
    # At 50 kB/s a readout of 3.8 kB lasts 76 ms, so the reset at 0.33 s
    # falls inside the readout of epoch 2 and inside one of its records.
    reset_at = 0.33
    device = reset_device(reset_at, rate=50e3, before=3)
    result, _, folders = capture(tmp_path, device, 5, "--config", fast_config(tmp_path))
    assert result.returncode in (11, 13), result.stderr
    assert has_message(result, r"epoch 2 cut")
    assert has_message(result, r"core reset seen")
    check_reconfigured(device, reset_at)
    assert folders == ["0000_epoch0", "0001_epoch1", "0002_epoch0", "0003_epoch1"]


def test_variant_changed_after_reset(tmp_path):
    reset_at = 0.47
    device = reset_device(reset_at)
    device.reset_variant = 1
    result, _, folders = capture(tmp_path, device, 6, "--config", fast_config(tmp_path))
    assert result.returncode == 4, result.stderr
    assert has_message(result, r"device variant changed from A to B$")


def test_lost_poll_answer_is_a_cut_stream(tmp_path):
    device = FakeDevice()
    for epoch in range(12):
        device.schedule(PERIOD * (epoch + 1), records(epoch))
    device.drop_once[("R", EPOCH_NUMBER)] = 0.26
    result, _, folders = capture(tmp_path, device, 10, "--config", fast_config(tmp_path))
    assert result.returncode == 5, result.stderr
    assert has_message(result, r"no READ_DATA for 0x0*6 \(EPOCH_NUMBER\) within 0\.25 s, stream taken as cut$")
    dropped = next(time for time, kind, _, _ in device.log if kind == "dropped")
    realigned = [time for time in device.reads_of(ID) if time > dropped]
    assert realigned
    assert [time for time in device.reads_of(EPOCH_NUMBER) if time > realigned[0]]
    assert {0, 1, 8, 9} <= set(epochs_of(folders))


def test_second_lost_poll_answer_ends_the_program(tmp_path):
    device = FakeDevice()
    for epoch in range(12):
        device.schedule(PERIOD * (epoch + 1), records(epoch))
    device.silent[("R", EPOCH_NUMBER)] = 0.26
    result, _, folders = capture(tmp_path, device, 10, "--config", fast_config(tmp_path))
    assert result.returncode == 5, result.stderr
    assert has_message(result, r"no READ_DATA for 0x0*6 \(EPOCH_NUMBER\) within 0\.25 s, stream taken as cut$")
    assert len([line for line in messages(result) if "EPOCH_NUMBER" in line]) == 2
    assert len(device.reads_of(ID)) == 2
    assert device.now < 0.26 + 2 * 0.25 + 0.1


def test_lockstep_device_with_zero_timeouts(tmp_path):
    device = steady_device(5, 3, min_step=0.0)
    out = tmp_path / "out"
    try:
        result = run_program(["capture", "--out", out, "--epochs", 3], device, timeout=30)
    except Exception as error:
        pytest.fail(f"no end within 30 s of wall time: {type(error).__name__}")
    assert result.returncode == 0, result.stderr


# ============================================================================
# Report command
# ============================================================================

def test_report_command(tmp_path):
    device = steady_device(5, 2)
    result, out, folders = capture(tmp_path, device, 2)
    assert result.returncode == 0, result.stderr
    shown = run_program(["report", out])
    assert shown.returncode == 0, shown.stderr
    for name in folders:
        assert name in shown.stdout
        assert (out / name / "summary.txt").read_text().strip() in shown.stdout


def test_report_of_empty_folder(tmp_path):
    result = run_program(["report", tmp_path])
    assert result.returncode == 2
    assert result.stderr.startswith("tsa: ")


# ============================================================================
# Capture options
# ============================================================================

def test_raw_keeps_bytes_after_first_realignment(tmp_path):
    device = steady_device(5, 2)
    raw = tmp_path / "raw.bin"
    result, _, _ = capture(tmp_path, device, 2, "--raw", raw)
    assert result.returncode == 0, result.stderr
    assert raw.read_bytes() == bytes(device.output[device.aligned_base():])


def test_writer_processes_give_the_same_files(tmp_path):
    sets = []
    for writers in (0, 2):
        device = steady_device(5, 2)
        folder = tmp_path / f"writers{writers}"
        folder.mkdir()
        result, out, folders = capture(folder, device, 2, "--writers", writers)
        assert result.returncode == 0, result.stderr
        sets.append({(name, file.name): file.read_bytes() for name in folders for file in (out / name).iterdir()})
    assert sets[0] == sets[1]


def test_verbose_line_per_readout(tmp_path):
    device = steady_device(5, 3)
    result, _, _ = capture(tmp_path, device, 3, "--verbose")
    assert result.returncode == 0, result.stderr
    lines = [line for line in result.stdout.splitlines() if re.match(r"epoch [567]\b", line)]
    assert len(lines) == 3


def test_no_testbench_socket(tmp_path):
    result = run_program(["--sim", tmp_path / "absent", "reg", "0"])
    assert result.returncode == 3
    assert has_message(result, r"no testbench at .*absent \(.+\)$")


def test_core_reset_seen_by_watched_register(tmp_path):
    # EPOCH_NUMBER reads 0 throughout, so only EPOCH_PERIOD at its reset
    # value shows the reset before the next EPOCH_BEGIN.
    reset_at = 0.47
    device = reset_device(reset_at)
    device.frozen_epoch_number = 0
    result, _, folders = capture(tmp_path, device, 6, "--config", fast_config(tmp_path))
    assert result.returncode == 11, result.stderr
    check_reconfigured(device, reset_at)
    assert epochs_of(folders) == [0, 1, 2, 3, 0, 1]
