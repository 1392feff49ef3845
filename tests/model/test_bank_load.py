# ============================================================================
# test_bank_load.py : bank occupancy report of tools/bank_load.py
# ============================================================================

import importlib.util
import io
import pathlib
from contextlib import redirect_stdout

import pytest

from model.case import write_case
from model.gen import Builder, line_rate_gap, random_hops, telemetry_frame

ROOT = pathlib.Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("bank_load", ROOT / "tools" / "bank_load.py")
bank_load = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(bank_load)

BIN_NS = 10000


@pytest.fixture
def folders(tmp_path):
    """A case with frames from 40 us to about 120 us, and a run folder whose
    bank a issues 450 reads and 450 writes in each 900-cycle bin, with an
    idle tail that must not count."""
    builder = Builder("load_unit", 3)
    start = 40000.0
    while start < 120000:
        data = telemetry_frame(builder.flows(1)[0], random_hops(builder.rng, 5, lengths=(3,)), 256)
        start = builder.send(0, data, start) + line_rate_gap(256)
    case_dir = tmp_path / "case"
    write_case(builder.finish(readouts=1), str(case_dir))
    run_dir = tmp_path / "run"
    run_dir.mkdir()
    for name, busy in (("a", 450), ("b", 90)):
        with open(run_dir / f"sram_{name}_bins.txt", "w") as out:
            out.write(f"# zbt_sram.sv commands per {BIN_NS} ns bin from t0: start_ns cycles reads writes\n")
            for index in range(40):
                active = 40000 <= index * BIN_NS < 120000
                out.write(f"{index * BIN_NS} 900 {busy if active else 0} {busy if active else 0}\n")
    return str(case_dir), run_dir


def report(case_dir, run_dir):
    text = io.StringIO()
    with redirect_stdout(text):
        code = bank_load.main([case_dir, str(run_dir)])
    return code, text.getvalue()


def test_window_excludes_idle_tail(folders):
    code, text = report(*folders)
    assert code == 0, text
    rows = {line.split()[0]: line.split() for line in text.splitlines()[2:]}
    assert rows["a"][5] == "100.00%" and rows["a"][6] == "50.00%"
    assert rows["b"][5] == "20.00%"


def test_missing_bins_fail(folders):
    case_dir, run_dir = folders
    (run_dir / "sram_b_bins.txt").unlink()
    code, text = report(case_dir, run_dir)
    assert code == 1 and "missing file" in text


def test_unparsed_line_fails(folders):
    case_dir, run_dir = folders
    with open(run_dir / "sram_a_bins.txt", "a") as out:
        out.write("400000 900 x 0\n")
    code, text = report(case_dir, run_dir)
    assert code == 1 and "expected" in text


def test_wrong_cycle_rate_fails(folders):
    case_dir, run_dir = folders
    path = run_dir / "sram_a_bins.txt"
    path.write_text(path.read_text().replace(" 900 ", " 800 "))
    code, text = report(case_dir, run_dir)
    assert code == 1 and "not 90 M" in text


@pytest.fixture
def bursts(tmp_path):
    """Two bursts of frames, 40 to 120 us and 250 to 330 us, with bank a
    full in the first and half busy in the second."""
    builder = Builder("load_bursts", 4)
    flow = builder.flows(1)[0]
    for first, last in ((40000.0, 120000), (250000.0, 330000)):
        start = first
        while start < last:
            data = telemetry_frame(flow, random_hops(builder.rng, 5, lengths=(3,)), 256)
            start = builder.send(0, data, start) + line_rate_gap(256)
    case_dir = tmp_path / "case"
    write_case(builder.finish(readouts=1), str(case_dir))
    run_dir = tmp_path / "run"
    run_dir.mkdir()
    for name in ("a", "b"):
        with open(run_dir / f"sram_{name}_bins.txt", "w") as out:
            out.write(f"# zbt_sram.sv commands per {BIN_NS} ns bin from t0: start_ns cycles reads writes\n")
            for index in range(40):
                busy = 450 if 40000 <= index * BIN_NS < 130000 else 225 if 250000 <= index * BIN_NS < 340000 else 0
                out.write(f"{index * BIN_NS} 900 {busy} {busy}\n")
    return str(case_dir), run_dir


def test_bursts_reported_apart(bursts):
    case_dir, run_dir = bursts
    text = io.StringIO()
    with redirect_stdout(text):
        code = bank_load.main(["--bursts", case_dir, str(run_dir)])
    text = text.getvalue()
    assert code == 0, text
    rows = [line.split() for line in text.splitlines() if line.startswith("a ")]
    assert len(rows) == 2
    assert rows[0][5] == "100.00%" and rows[1][5] == "50.00%"


def test_one_window_without_bursts(bursts):
    code, text = report(*bursts)
    assert code == 0, text
    rows = [line.split() for line in text.splitlines() if line.startswith("a ")]
    assert len(rows) == 1


def test_burst_without_bins_fails(bursts):
    case_dir, run_dir = bursts
    for name in ("a", "b"):
        path = run_dir / f"sram_{name}_bins.txt"
        lines = path.read_text().splitlines(True)
        path.write_text("".join(lines[:20]))
    text = io.StringIO()
    with redirect_stdout(text):
        code = bank_load.main(["--bursts", case_dir, str(run_dir)])
    assert code == 1 and "no whole bin" in text.getvalue()
