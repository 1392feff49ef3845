# ============================================================================
# test_mdio.py : PHY registers and MDIO register prediction
# ============================================================================

import filecmp
import re

import pytest

from model import gen
from model import reference
from model.case import Command, write_case

from conftest import ROOT

MDIO = reference.REG_MDIO
PHY_CONTROL = reference.REG_PHY_CONTROL
FULL = reference.FULL_MASK
STEP = 40000


def command(read, phy, register, data=0):
    return int(read) << 26 | phy << 21 | register << 16 | data


def predict(commands, latency=1000, answers=None, resets=()):
    """Every command answered `latency` after its host time unless given."""
    if answers is None:
        answers = {index: item.time + latency for index, item in enumerate(commands)}
    return reference.predict_mdio(commands, answers, resets)


# ============================================================================
# PHY registers
# ============================================================================

def test_identifiers_hold_the_address():
    bus = reference.PhyBus()
    for address in range(1, 9):
        assert bus.transfer(command(True, address, 2)) == 0x7E1A
        assert bus.transfer(command(True, address, 3)) == 0x5C00 + address


@pytest.mark.parametrize("address", [0, 9, 31])
def test_absent_address_reads_pulled_up(address):
    assert reference.PhyBus().transfer(command(True, address, 1)) == 0xFFFF


def test_unimplemented_register_reads_zero_and_ignores_writes():
    bus = reference.PhyBus()
    bus.transfer(command(False, 4, 17, 0x1234))
    assert bus.transfer(command(True, 4, 17)) == 0


@pytest.mark.parametrize("register, written, kept", [
    (0, 0xB300, 0x3100),
    (1, 0x0000, 0x796D),
    (4, 0x0DE1, 0x0DE1),
    (9, 0x1234, 0x1200),
    (31, 0xBEEF, 0xBEEF),
])
def test_write_keeps_writable_bits(register, written, kept):
    bus = reference.PhyBus()
    assert bus.transfer(command(False, 6, register, written)) == written
    assert bus.transfer(command(True, 6, register)) == kept


def test_write_reaches_one_phy_only():
    bus = reference.PhyBus()
    bus.transfer(command(False, 3, 31, 0xBEEF))
    assert [bus.transfer(command(True, address, 31)) for address in range(1, 9)] == [0, 0, 0xBEEF, 0, 0, 0, 0, 0]


def test_reset_hold_restores_and_silences():
    bus = reference.PhyBus()
    bus.transfer(command(False, 3, 31, 0xBEEF))
    bus.hold(True)
    assert bus.transfer(command(True, 3, 2)) == 0xFFFF
    bus.transfer(command(False, 3, 31, 0x1111))
    bus.hold(False)
    assert bus.transfer(command(True, 3, 31)) == 0


def test_transaction_takes_64_mdc_periods():
    assert reference.MDIO_NS == pytest.approx(64 * 400.0)


# ============================================================================
# MDIO register prediction
# ============================================================================

def test_read_before_any_transaction_is_zero():
    result = predict([Command(1000, "R", MDIO)])
    assert result.reads == {0: [(0, FULL)]} and not result.problems


def test_running_read_hides_data_until_done():
    commands = [Command(0, "W", MDIO, command(True, 1, 2)), Command(1000, "R", MDIO), Command(38000, "R", MDIO)]
    result = predict(commands)
    assert result.reads[1] == [(0x84220000, 0xFFFF0000)]
    assert result.reads[2] == [(0x04227E1A, FULL)]
    assert not result.problems


def test_running_write_shows_its_data():
    commands = [Command(0, "W", MDIO, command(False, 3, 31, 0xBEEF)), Command(1000, "R", MDIO)]
    assert predict(commands).reads[1] == [(0x807FBEEF, FULL)]


def test_write_while_busy_is_ignored():
    commands = [Command(0, "W", MDIO, command(False, 3, 31, 0xBEEF)),
                Command(10000, "W", MDIO, command(True, 5, 0)),
                Command(38000, "R", MDIO),
                Command(STEP, "W", MDIO, command(True, 3, 31)),
                Command(STEP + 38000, "R", MDIO)]
    result = predict(commands)
    assert result.reads[2] == [(0x007FBEEF, FULL)]
    assert result.reads[4] == [(0x047FBEEF, FULL)]
    assert not result.problems


def test_read_near_the_end_accepts_both():
    commands = [Command(0, "W", MDIO, command(True, 1, 3)), Command(25000, "R", MDIO)]
    assert predict(commands, latency=2000).reads[1] == [(0x84230000, 0xFFFF0000), (0x04235C01, FULL)]


def test_late_answer_widens_the_end():
    commands = [Command(0, "W", MDIO, command(True, 1, 3)), Command(38000, "R", MDIO)]
    answers = {0: 15000, 1: 39000}
    assert len(predict(commands, answers=answers).reads[1]) == 2


def test_write_near_the_end_is_a_problem():
    commands = [Command(0, "W", MDIO, command(True, 1, 3)), Command(25800, "W", MDIO, command(True, 2, 3))]
    problems = predict(commands).problems
    assert len(problems) == 1 and "may meet the end" in problems[0]


def test_core_reset_clears_the_register_but_not_the_phys():
    commands = [Command(0, "W", MDIO, command(False, 3, 31, 0xBEEF)),
                Command(100000, "R", MDIO),
                Command(110000, "W", MDIO, command(True, 3, 31)),
                Command(150000, "R", MDIO)]
    result = predict(commands, resets=[(50000, 52000)])
    assert result.reads[1] == [(0, FULL)]
    assert result.reads[3] == [(0x047FBEEF, FULL)]
    assert not result.problems


def test_core_reset_in_a_transaction_is_a_problem():
    commands = [Command(0, "W", MDIO, command(False, 3, 31, 0xBEEF)), Command(100000, "R", MDIO)]
    problems = predict(commands, resets=[(10000, 12000)]).problems
    assert len(problems) == 1 and "may cut" in problems[0]


def test_phy_reset_through_phy_control():
    commands = [Command(0, "W", MDIO, command(False, 3, 31, 0xBEEF)),
                Command(STEP, "W", PHY_CONTROL, 1),
                Command(STEP + 2000, "W", MDIO, command(True, 3, 31)),
                Command(STEP + 40000, "R", MDIO),
                Command(STEP + 45000, "W", PHY_CONTROL, 0),
                Command(STEP + 50000, "W", MDIO, command(True, 3, 31)),
                Command(STEP + 90000, "R", MDIO)]
    result = predict(commands)
    assert result.reads[3] == [(0x047FFFFF, FULL)]
    assert result.reads[6] == [(0x047F0000, FULL)]
    assert not result.problems


def test_phy_control_in_a_transaction_is_a_problem():
    commands = [Command(0, "W", MDIO, command(True, 3, 31)), Command(10000, "W", PHY_CONTROL, 1)]
    problems = predict(commands).problems
    assert len(problems) == 1 and "PHY_CONTROL" in problems[0]


# ============================================================================
# Testbench model and case
# ============================================================================

def sv_table(text, function):
    body = re.search(rf"function automatic logic \[15:0\] {function}\(.*?endfunction", text, re.S).group(0)
    return {int(number): int(value, 16)
            for number, value in re.findall(r"^\s*(\d+):\s+return 16'h([0-9A-Fa-f]{4})", body, re.M)}


def test_testbench_phy_matches_reference():
    text = (ROOT / "tb" / "models" / "mdio_phy.sv").read_text()
    assert sv_table(text, "reset_value") == {register: value for register, (value, _) in reference.PHY_REGISTERS.items()
                                             if value}
    assert sv_table(text, "writable") == {register: mask for register, (_, mask) in reference.PHY_REGISTERS.items()
                                          if mask}
    assert "3:       return 16'h5C00 + 16'(address);" in text
    bench = (ROOT / "tb" / "tsa_tb.sv").read_text()
    assert (f"mdio_phy #(.FIRST_ADDRESS({reference.PHY_FIRST_ADDRESS}), .COUNT({reference.PHY_COUNT}))"
            in bench)


def test_committed_case_matches_generator(tmp_path):
    folder = tmp_path / "mdio_access"
    write_case(gen.case_mdio_access(), str(folder))
    committed = ROOT / "tests" / "cases" / "mdio_access"
    names = sorted(path.name for path in folder.iterdir())
    assert names == sorted(path.name for path in committed.iterdir())
    _, mismatch, errors = filecmp.cmpfiles(folder, committed, names, shallow=False)
    assert not mismatch and not errors
