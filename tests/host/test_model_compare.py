# ============================================================================
# test_model_compare.py : program files against the reference model's files
# ============================================================================

import filecmp
import subprocess
import sys

import pytest

from fake_device import PYTHON, ROOT, FakeDevice, run_program
from record_encoder import documented_order

sys.path.insert(0, str(ROOT))

from model.report import write_expected  # noqa: E402

ORDER = documented_order(ROOT)
FIXED = {0xA1: 7, 0xA2: 3, 0xB0: 8, 0xB1: 16, 0xB2: 164, 0xBF: 6}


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


def compare_folders(expected, actual):
    names = sorted(path.name for path in expected.iterdir())
    assert sorted(path.name for path in actual.iterdir()) == names
    differences = []
    for name in names:
        files = sorted(path.name for path in (expected / name).iterdir())
        produced = sorted(path.name for path in (actual / name).iterdir() if path.name != "summary.txt")
        assert produced == files, name
        _, mismatch, errors = filecmp.cmpfiles(expected / name, actual / name, files, shallow=False)
        differences += [f"{name}/{file}" for file in mismatch + errors]
    assert not differences, differences


@pytest.mark.parametrize("seed, epochs, flows", [(1, 3, 20), (7, 2, 1), (11, 2, 64)])
def test_program_matches_model(tmp_path, seed, epochs, flows):
    replay = tmp_path / "replay"
    made = subprocess.run([PYTHON, "tools/replay.py", "--epochs", str(epochs), "--flows", str(flows),
                           "--seed", str(seed), "--order", ORDER, "--out", str(replay)],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert made.returncode == 0, made.stderr
    stream = (replay / "stream.bin").read_bytes()

    device = FakeDevice()
    for index, records in enumerate(by_epoch(split_records(stream))):
        device.schedule(0.05 + index, records)
    out = tmp_path / "program"
    result = run_program(["capture", "--out", out, "--epochs", epochs], device)
    assert result.returncode == 0, result.stderr

    received = bytes(device.output[device.aligned_base():])
    write_expected(tmp_path / "model", received)
    compare_folders(tmp_path / "model", out)


def test_comparison_sees_a_changed_file(tmp_path):
    (tmp_path / "a" / "0000_epoch0").mkdir(parents=True)
    (tmp_path / "b" / "0000_epoch0").mkdir(parents=True)
    (tmp_path / "a" / "0000_epoch0" / "latency.csv").write_text("epoch\n0\n")
    (tmp_path / "b" / "0000_epoch0" / "latency.csv").write_text("epoch\n1\n")
    with pytest.raises(AssertionError):
        compare_folders(tmp_path / "a", tmp_path / "b")


def test_hand_built_epoch_matches_model(tmp_path):
    from record_encoder import readout
    from test_report import COUNTERS, EPOCH, HOPS, KEYS, TRACKERS

    device = FakeDevice()
    device.base_epoch = EPOCH
    device.schedule(0.05, readout(EPOCH, list(zip(KEYS, HOPS)), TRACKERS, COUNTERS, order=ORDER))
    out = tmp_path / "program"
    result = run_program(["capture", "--out", out, "--epochs", 1], device)
    assert result.returncode == 0, result.stderr
    write_expected(tmp_path / "model", bytes(device.output[device.aligned_base():]))
    compare_folders(tmp_path / "model", out)
