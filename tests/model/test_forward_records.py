# ============================================================================
# test_forward_records.py : forwarding latency from the PHY send records
# ============================================================================

import io
import os
import pathlib
from contextlib import redirect_stdout

import pytest

from model import check
from model.case import read_case
from model.fake_run import fake_run

CASE = str(pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "smoke_short")


def write_sent(folder, case, shift=None, how=None):
    """port<p>_sent.txt as the PHY writes it, with one frame moved or cut."""
    for port in range(8):
        with open(os.path.join(folder, f"port{port}_sent.txt"), "w") as out:
            out.write("# test records\n")
            for frame in case.port_frames(port):
                start = frame.start + (shift or {}).get((port, frame.line), 0)
                out.write(f"{round(start)} {frame.line} {(how or {}).get((port, frame.line), 'full')}\n")


def run_check(folder):
    text = io.StringIO()
    with redirect_stdout(text):
        report = check.check(CASE, folder, "B")
    return report, text.getvalue()


@pytest.fixture
def run_dir(tmp_path):
    folder = str(tmp_path / "run")
    fake_run(read_case(CASE), "B", folder)
    return folder


def test_records_as_played_pass(run_dir):
    write_sent(run_dir, read_case(CASE))
    report, text = run_check(run_dir)
    assert report.failed == 0, text
    assert "port 2: " in text and "variation 0 ns" in text


def test_input_played_early_fails(run_dir):
    """A PHY that started one frame 80 ns before its case time adds 80 ns
    of latency variation that the case times would not show."""
    case = read_case(CASE)
    frame = case.port_frames(1)[3]
    write_sent(run_dir, case, shift={(1, frame.line): -80})
    report, text = run_check(run_dir)
    assert report.failed and "port 1: latency varies by 80 ns" in text


def test_cut_input_fails(run_dir):
    case = read_case(CASE)
    frame = case.port_frames(0)[2]
    write_sent(run_dir, case, how={(0, frame.line): "cut"})
    report, text = run_check(run_dir)
    assert report.failed and f"port 0: lines [{frame.line}] were cut by the PHY" in text


def test_bad_record_fails(run_dir):
    write_sent(run_dir, read_case(CASE))
    with open(os.path.join(run_dir, "port3_sent.txt"), "a") as out:
        out.write("1234 7\n")
    report, text = run_check(run_dir)
    assert report.failed and "port3_sent.txt" in text
