# ============================================================================
# test_model_compare.py : program files against the reference model's files
# ============================================================================

import csv
import subprocess
import sys

import pytest

from fake_device import PYTHON, ROOT, FakeDevice, run_program
from record_encoder import documented_order, readout, reorder, specified_order

sys.path.insert(0, str(ROOT))

from model.report import write_expected  # noqa: E402

PROGRAM_ORDER = documented_order(ROOT)
MODEL_ORDER = specified_order(ROOT)
FIXED = {0xA1: 7, 0xA2: 3, 0xB0: 8, 0xB1: 16, 0xB2: 164, 0xBF: 6}
TIME_COLUMNS = ("begin_ns", "end_ns")


def split_records(stream):
    """Record boundaries by the record table of the Interface document."""
    records, offset = [], 0
    while offset < len(stream):
        kind = stream[offset]
        if kind in FIXED:
            length = FIXED[kind]
        elif kind == 0xB3:
            length = 3 + 9 * stream[offset + 2]
        elif kind == 0xB4:
            length = 3 + 4 * int.from_bytes(stream[offset + 1:offset + 3], "big")
        else:
            raise ValueError(f"type 0x{kind:02X} at byte {offset}")
        records.append(stream[offset:offset + length])
        offset += length
    return records


def by_epoch(records):
    epochs = []
    for record in records:
        if record[0] == 0xB0:
            epochs.append([])
        epochs[-1].append(record)
    return epochs


def rows(path):
    with open(path, newline="") as handle:
        return list(csv.reader(handle))


def compare_folders(expected, actual):
    """Every file word for word, except device times within 1 ns."""
    names = sorted(path.name for path in expected.iterdir())
    assert sorted(path.name for path in actual.iterdir()) == names
    differences = []
    for name in names:
        files = sorted(path.name for path in (expected / name).iterdir())
        produced = sorted(path.name for path in (actual / name).iterdir() if path.name != "summary.txt")
        assert produced == files, name
        for file in files:
            want, got = (expected / name / file).read_bytes(), (actual / name / file).read_bytes()
            if want == got:
                continue
            if file == "epochs.csv" and close_in_time(rows(expected / name / file), rows(actual / name / file)):
                continue
            differences.append(f"{name}/{file}")
    assert not differences, differences


def close_in_time(want, got):
    if len(want) != len(got) or want[0] != got[0]:
        return False
    times = [want[0].index(column) for column in TIME_COLUMNS]
    for row_want, row_got in zip(want[1:], got[1:]):
        for index, (a, b) in enumerate(zip(row_want, row_got)):
            if a == b:
                continue
            if index not in times or not a or not b or abs(int(a) - int(b)) > 1:
                return False
    return True


def capture_and_model(tmp_path, readouts, base_epoch=0):
    """Capture readouts given in the model's order, the device sending them in
    the program's order, and write the model's files of the same records.

    The order changes no byte offset of EPOCH_BEGIN or EPOCH_END, so the
    model's files of the reordered stream are those of the stream sent."""
    device = FakeDevice()
    device.base_epoch = base_epoch
    for index, records in enumerate(readouts):
        device.schedule(0.05 + index, reorder(records, PROGRAM_ORDER))
    out = tmp_path / "program"
    result = run_program(["capture", "--out", out, "--epochs", len(readouts)], device)
    assert result.returncode == 0, result.stderr

    stream, times = bytearray(), []
    pieces = 0
    for records in readouts:
        sent = reorder(records, PROGRAM_ORDER)
        for record in reorder(records, MODEL_ORDER):
            index = pieces + sent.index(record)
            stream += record
            times += [round(device.piece_times[index] * 1e9)] * len(record)
        pieces += len(records)
    write_expected(tmp_path / "model", bytes(stream), times)
    return tmp_path / "model", out


@pytest.mark.parametrize("seed, epochs, flows", [(1, 3, 20), (7, 2, 1), (11, 2, 64)])
def test_program_matches_model(tmp_path, seed, epochs, flows):
    replay = tmp_path / "replay"
    made = subprocess.run([PYTHON, "tools/replay.py", "--epochs", str(epochs), "--flows", str(flows),
                           "--seed", str(seed), "--order", MODEL_ORDER, "--out", str(replay)],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert made.returncode == 0, made.stderr
    stream = (replay / "stream.bin").read_bytes()
    compare_folders(*capture_and_model(tmp_path, by_epoch(split_records(stream))))


def test_hand_built_epoch_matches_model(tmp_path):
    from test_report_files import COUNTERS, EPOCH, HOPS, KEYS, TRACKERS

    records = readout(EPOCH, list(zip(KEYS, HOPS)), TRACKERS, COUNTERS, order=MODEL_ORDER)
    compare_folders(*capture_and_model(tmp_path, [records], EPOCH))


@pytest.mark.parametrize("name", ["IDS", "FULL"])
def test_switch_epochs_match_model(tmp_path, name):
    import test_report_switches as switches

    epoch, flows = getattr(switches, f"EPOCH_{name}"), getattr(switches, f"FLOWS_{name}")
    records = readout(epoch, flows, order=MODEL_ORDER)
    compare_folders(*capture_and_model(tmp_path, [records], epoch))


def test_comparison_sees_a_changed_file(tmp_path):
    for side, value in (("a", "0"), ("b", "1")):
        (tmp_path / side / "0000_epoch0").mkdir(parents=True)
        (tmp_path / side / "0000_epoch0" / "latency.csv").write_text(f"epoch\n{value}\n")
    with pytest.raises(AssertionError):
        compare_folders(tmp_path / "a", tmp_path / "b")


def test_comparison_sees_a_time_off_by_two(tmp_path):
    for side, value in (("a", "100"), ("b", "102")):
        (tmp_path / side / "0000_epoch0").mkdir(parents=True)
        (tmp_path / side / "0000_epoch0" / "epochs.csv").write_text(f"epoch,begin_ns,end_ns\n0,{value},5\n")
    with pytest.raises(AssertionError):
        compare_folders(tmp_path / "a", tmp_path / "b")
