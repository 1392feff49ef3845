# ============================================================================
# test_stall_begin.py : EPOCH_BEGIN of a readout cut before its grant
# ============================================================================

import io
import pathlib
from contextlib import redirect_stdout

import pytest

from model import check
from model.case import read_case
from model.fake_run import fake_run
from model.reference import INCOMPLETE, EpochBegin, EpochEnd, decode_stream

CASE = str(pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "host_stall_begin")


def stream(folder):
    lines = [line.split() for line in (folder / "usb_rx.txt").read_text().splitlines() if not line.startswith("#")]
    return [record for _, record in decode_stream(bytes(int(value, 16) for _, value in lines))]


def run_check(folder):
    with redirect_stdout(io.StringIO()):
        return check.check(CASE, str(folder), "A")


@pytest.fixture(scope="module")
def run_dir(tmp_path_factory):
    folder = tmp_path_factory.mktemp("run")
    fake_run(read_case(CASE), "A", str(folder))
    return folder


def test_begin_held_ahead_of_end(run_dir):
    epochs = [record for record in stream(run_dir) if isinstance(record, (EpochBegin, EpochEnd))]
    assert [(type(record), record.epoch) for record in epochs] == [
        (EpochBegin, 0), (EpochEnd, 0), (EpochBegin, 1), (EpochEnd, 1), (EpochBegin, 2), (EpochEnd, 2)]
    assert [record.flags for record in epochs if isinstance(record, EpochEnd)] == [0, INCOMPLETE, 0]


def test_cut_epoch_sends_nothing_between(run_dir):
    records = stream(run_dir)
    start = next(index for index, record in enumerate(records)
                 if isinstance(record, EpochBegin) and record.epoch == 1)
    assert isinstance(records[start + 1], EpochEnd)


def test_ideal_run_passes(run_dir):
    report = run_check(run_dir)
    assert report.failed == 0


def test_begin_missing_fails(run_dir, tmp_path):
    lines = (run_dir / "usb_rx.txt").read_text().splitlines()
    data = [index for index, line in enumerate(lines) if not line.startswith("#")]
    values = bytes(int(lines[index].split()[1], 16) for index in data)
    offset = next(offset for offset, record in decode_stream(values)
                  if isinstance(record, EpochBegin) and record.epoch == 1)
    dropped = set(data[offset:offset + 8])
    folder = tmp_path / "cut"
    folder.mkdir()
    for path in run_dir.iterdir():
        (folder / path.name).write_text(path.read_text())
    (folder / "usb_rx.txt").write_text("\n".join(line for index, line in enumerate(lines)
                                                 if index not in dropped) + "\n")
    report = run_check(folder)
    assert report.failed > 0
