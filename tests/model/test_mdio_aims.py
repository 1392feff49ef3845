# ============================================================================
# test_mdio_aims.py : frame bit and mdc phase met by mdio_reset's resets
# ============================================================================

import json

from model import gen
from model.check import Report, check_mdio_aims

from conftest import ROOT

AIMS = [[16, "low"], [50, "high"]]
HEADER = "# written by tb/tsa_tb.sv\n"


def run_check(tmp_path, text, aims=AIMS):
    (tmp_path / "mdio_resets.txt").write_text(HEADER + text)
    report = Report()
    check_mdio_aims(report, aims, str(tmp_path))
    return report


def test_resets_on_their_aims_pass(tmp_path):
    report = run_check(tmp_path, "26758 16 low 100\n1960558 50 high 100\n")
    assert (report.passed, report.failed) == (3, 0)


def test_reset_in_the_other_phase_fails(tmp_path):
    report = run_check(tmp_path, "26958 16 high 100\n1960558 50 high 100\n")
    assert report.failed == 1


def test_reset_in_the_next_bit_fails(tmp_path):
    report = run_check(tmp_path, "26758 16 low 100\n1960958 51 high 100\n")
    assert report.failed == 1


def test_missing_reset_fails(tmp_path):
    report = run_check(tmp_path, "26758 16 low 100\n")
    assert report.failed == 1


def test_reset_outside_a_frame_fails(tmp_path):
    report = run_check(tmp_path, "26758 -1 low 100\n1960558 50 high 100\n")
    assert report.failed == 1


def test_missing_file_fails(tmp_path):
    report = Report()
    check_mdio_aims(report, AIMS, str(tmp_path))
    assert report.failed == 1


def test_unparsed_line_fails(tmp_path):
    report = run_check(tmp_path, "26758 16 middle 100\n1960558 50 high 100\n")
    assert (report.passed, report.failed) == (0, 1)


def test_committed_case_carries_the_aims():
    case = gen.CI_CASES["mdio_reset"]()
    committed = json.loads((ROOT / "tests" / "cases" / "mdio_reset" / "case.json").read_text())
    assert committed["mdio_reset_aims"] == case.params["mdio_reset_aims"]
    assert len(case.params["mdio_reset_aims"]) == sum(event.kind == "reset" for event in case.events)
