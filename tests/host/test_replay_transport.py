# ============================================================================
# test_replay_transport.py : replay transport of recorded readout streams
# ============================================================================

import csv
import re

from fake_device import ROOT, run_program
from record_encoder import documented_order, readout
from test_report_files import COUNTERS, HOPS, KEYS, TRACKERS

ORDER = documented_order(ROOT)


def stream_file(tmp_path, epochs=(3, 4), cut=0):
    data = b"".join(b"".join(readout(epoch, list(zip(KEYS, HOPS)), TRACKERS, COUNTERS, order=ORDER))
                    for epoch in epochs)
    path = tmp_path / "stream.bin"
    path.write_bytes(data[:len(data) - cut])
    return path, data


def test_capture_of_a_replayed_stream(tmp_path):
    path, data = stream_file(tmp_path)
    out = tmp_path / "out"
    result = run_program(["--replay", path, "--rate", "1e8", "capture", "--out", out])
    assert result.returncode == 0, result.stderr
    folders = sorted(folder.name for folder in out.iterdir())
    assert folders == ["0000_epoch3", "0001_epoch4"]
    with open(out / folders[1] / "epochs.csv", newline="") as handle:
        row, = csv.DictReader(handle)
    # readout offsets equal those of the stream file
    assert int(row["begin_byte"]) == len(data) // 2
    assert int(row["end_byte"]) == len(data) - 6
    # bytes served, time and backlog peak at close
    assert re.search(rf"\b{len(data)}\b.* served .*\bs\b.*backlog peak", result.stderr.replace(",", ""))


def test_replay_refuses_a_cut_stream(tmp_path):
    path, _ = stream_file(tmp_path, cut=10)
    result = run_program(["--replay", path, "capture", "--out", tmp_path / "out"])
    assert result.returncode == 2, result.stderr
    assert result.stderr.startswith("tsa: ")


def test_replay_registers(tmp_path):
    path, _ = stream_file(tmp_path, epochs=(3,))
    result = run_program(["--replay", path, "--variant", "1", "reg", "0"])
    assert result.returncode == 0, result.stderr
    assert re.search(r"0x7E1A0001\b", result.stdout, re.IGNORECASE)
    result = run_program(["--replay", path, "reg", "4", "16"])
    assert result.returncode == 0, result.stderr
    result = run_program(["--replay", path, "reg", "6", "16"])
    assert result.returncode == 7, result.stderr
