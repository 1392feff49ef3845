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


def predict(commands, latency=1000, answers=None, resets=(), values=None, starts=None):
    """Every command answered `latency` after its host time unless given."""
    if answers is None:
        answers = {index: item.time + latency for index, item in enumerate(commands)}
    return reference.predict_mdio(commands, answers, resets, values=values, starts=starts)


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


def test_transaction_takes_65_mdc_periods():
    assert reference.MDIO_NS == pytest.approx(65 * 400.0)
    assert reference.MDIO_RESYNC_NS == pytest.approx(65 * 400.0)


# ============================================================================
# Frames cut by a core reset
# ============================================================================

@pytest.mark.parametrize("phy, register, data, sent, taken", [
    (6, 31, 0x3333, 0, None),
    (6, 31, 0x3333, 32, None),
    (6, 31, 0x3333, 34, None),
    (6, 31, 0x3333, 35, (31, 31, 0xFFFF)),
    (6, 31, 0x3333, 37, (15, 31, 0xFFFF)),
    (6, 31, 0x3333, 39, (7, 31, 0xFFFF)),
    (5, 28, 0x4444, 43, (5, 31, 0xFFFF)),
    (8, 4, 0x0101, 47, (8, 4, 0xFFFF)),
    (2, 31, 0x0F00, 54, (2, 31, 0x0FFF)),
    (2, 31, 0x0000, 56, (2, 31, 0x00FF)),
    (2, 31, 0x1234, 64, (2, 31, 0x1234)),
])
def test_cut_write_takes_released_ones(phy, register, data, sent, taken):
    outcome = reference.cut_write(command(False, phy, register, data), sent)
    if taken is None:
        assert outcome is None
    else:
        assert outcome == command(False, *taken)


def test_cut_read_never_writes():
    for phy, register in [(1, 2), (2, 3), (31, 31), (0, 0)]:
        assert all(reference.cut_write(command(True, phy, register), sent) is None for sent in range(65))


def test_bits_sent_count_rising_edges():
    assert [reference.sent_bits(0, cut) for cut in (0, 200, 201, 600, 601, 25400, 25401, 1e9)] == \
        [0, 0, 1, 1, 2, 63, 64, 64]


def cut_case(start_pulse=None):
    """Write PHY 6 register 31 cut after 39 bits when the write reaches the
    master 250 ns after its host time, then read PHYs 7 and 6."""
    reset = 250 + 39 * 400 + 100
    stop = reset + 2000
    commands = [Command(0, "W", MDIO, command(False, 6, 31, 0x3333)),
                Command(stop + 28000, "W", MDIO, command(True, 7, 31)),
                Command(stop + 56000, "R", MDIO),
                Command(stop + 57000, "W", MDIO, command(True, 6, 31)),
                Command(stop + 85000, "R", MDIO)]
    starts = None
    if start_pulse is not None:
        starts = [(start_pulse, 28664), (stop + 28250, 100), (stop + 57250, 1000)]
    return commands, [(reset, stop)], starts


def test_cut_write_within_the_answer_time_accepts_each_outcome():
    commands, resets, _ = cut_case()
    result = predict(commands, resets=resets)
    assert result.reads[2] == [(0x04FF0000, FULL), (0x04FFFFFF, FULL)]
    assert result.reads[4] == [(0x04DF0000, FULL)]
    assert not result.problems
    assert "after 37 to 40 frame bits" in result.notes[0]


def test_cut_write_from_its_start_pulse_is_exact():
    commands, resets, starts = cut_case(250)
    result = predict(commands, resets=resets, starts=starts)
    assert result.reads[2] == [(0x04FFFFFF, FULL)]
    assert not result.problems
    assert "after 39 to 39 frame bits" in result.notes[0]


def test_read_values_drop_outcomes():
    commands, resets, _ = cut_case()
    commands.append(Command(commands[-1].time + 1000, "W", MDIO, command(True, 7, 31)))
    commands.append(Command(commands[-1].time + 28000, "R", MDIO))
    assert len(predict(commands, resets=resets).reads[6]) == 2
    result = predict(commands, resets=resets, values={2: 0x04FF0000})
    assert result.reads[6] == [(0x04FF0000, FULL)]


def test_cut_read_leaves_the_phys():
    reset = 250 + 50 * 400 + 100
    commands = [Command(0, "W", MDIO, command(True, 2, 2)),
                Command(reset + 30000, "W", MDIO, command(True, 2, 3)),
                Command(reset + 58000, "R", MDIO)]
    result = predict(commands, resets=[(reset, reset + 2000)])
    assert result.reads[2] == [(0x04435C02, FULL)]
    assert "MDIO read" in result.notes[0] and not result.problems


# ============================================================================
# Resync after a core reset
# ============================================================================

def test_busy_for_the_resync_after_a_core_reset():
    stop = 52000
    commands = [Command(stop + 500, "R", MDIO),
                Command(stop + 4000, "W", MDIO, command(False, 8, 31, 0xA000)),
                Command(stop + 6000, "R", MDIO),
                Command(stop + 25500, "R", MDIO),
                Command(stop + 27000, "R", MDIO),
                Command(stop + 28000, "W", MDIO, command(True, 8, 31)),
                Command(stop + 56000, "R", MDIO)]
    result = predict(commands, resets=[(50000, stop)])
    assert result.reads[0] == [(0x80000000, FULL)]
    assert result.reads[2] == [(0x80000000, FULL)]
    assert result.reads[3] == [(0x80000000, FULL), (0, FULL)]
    assert result.reads[4] == [(0, FULL)]
    assert result.reads[6] == [(0x051F0000, FULL)]
    assert not result.problems


def test_write_at_the_end_of_the_resync_is_a_problem():
    commands = [Command(52000 + 25900, "W", MDIO, command(True, 1, 2))]
    problems = predict(commands, resets=[(50000, 52000)]).problems
    assert len(problems) == 1 and "may meet the end" in problems[0]


# ============================================================================
# Start pulses
# ============================================================================

def end_write(delay):
    return [Command(0, "W", MDIO, command(True, 1, 3)),
            Command(26000 + delay, "W", MDIO, command(False, 2, 31, 0x6001)),
            Command(26000 + delay + 3000, "R", MDIO)]


@pytest.mark.parametrize("cycles, value", [(0, 0x04235C01), (1, 0x805F_6001), (3, 0x805F_6001)])
def test_start_pulse_settles_a_write_at_the_end(cycles, value):
    commands = end_write(0)
    result = predict(commands, starts=[(250, 28664), (26250, cycles)])
    assert result.reads[2] == [(value, FULL)]
    assert result.landed == {0: 28664, 1: cycles}
    assert not result.problems


def test_start_pulse_against_the_timing_is_a_problem():
    early = predict(end_write(-1000), starts=[(250, 28664), (25250, 1)])
    assert len(early.problems) == 1 and "still runs" in early.problems[0]
    late = predict(end_write(2000), starts=[(250, 28664), (28250, 0)])
    assert len(late.problems) == 1 and "ignored as busy" in late.problems[0]
    # the host window meets the end, the pulse does not
    close = predict(end_write(-400), starts=[(250, 28664), (25850, 1)])
    assert len(close.problems) == 1 and "still runs" in close.problems[0]


def test_missing_or_extra_start_pulse_is_a_problem():
    missing = predict(end_write(0), starts=[(250, 28664)])
    assert any("0 start pulses" in problem for problem in missing.problems)
    extra = predict(end_write(0), starts=[(250, 28664), (26250, 1), (40000, 5)])
    assert any("without a write" in problem for problem in extra.problems)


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


def test_access_across_a_core_reset_is_a_problem():
    commands = [Command(0, "W", MDIO, command(False, 3, 31, 0xBEEF)), Command(9500, "R", MDIO)]
    problems = predict(commands, resets=[(10000, 12000)]).problems
    assert len(problems) == 1 and "may meet the core reset" in problems[0]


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


@pytest.mark.parametrize("name", ["mdio_access", "mdio_reset", "mdio_turnaround"])
def test_committed_case_matches_generator(tmp_path, name):
    folder = tmp_path / name
    write_case(gen.CI_CASES[name](), str(folder))
    committed = ROOT / "tests" / "cases" / name
    names = sorted(path.name for path in folder.iterdir())
    assert names == sorted(path.name for path in committed.iterdir())
    _, mismatch, errors = filecmp.cmpfiles(folder, committed, names, shallow=False)
    assert not mismatch and not errors


def test_reset_case_cuts_the_bits_it_names():
    case = gen.case_mdio_reset()
    resets = [(event.time, event.time + event.value) for event in case.events]
    writes = [item for item in case.commands if item.kind == "W" and item.addr == MDIO]
    landing = [item.time + gen.MDIO_LAG_NS for item in writes]
    busy = [any(stop < time < stop + reference.MDIO_RESYNC_NS + 40 for _, stop in resets) for time in landing]
    starts = [(time, 0 if held else 1000) for time, held in zip(landing, busy)]
    result = predict(case.commands, latency=400, resets=resets, starts=starts)
    assert not result.problems
    sent = [int(note.split(" after ")[1].split()[0]) for note in result.notes]
    assert sent == [16, 34, 38, 43, 47, 55, 16, 34, 39, 43, 47, 54, 51, 56]
    assert [note.split("PHYs take ")[1] for note in result.notes if "PHYs take" in note] == \
        ["none", "none", "0x0FFFFFF", "0x0BFFFFF", "0x104FFFF", "0x05F0FFF", "0x07F0FFF"]
