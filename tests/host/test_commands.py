# ============================================================================
# test_commands.py : register, MDIO and configuration commands
# ============================================================================

import re
import subprocess
import sys
import time

import pytest

from fake_device import (CLEAR_MARGIN, EPOCH_NUMBER, EPOCH_PERIOD, FLOW_LIMIT, GROUP_ENABLE, HOST, ID, MDIO,
                         ROOT, STATUS, FakeDevice, run_program)
from record_encoder import (GLOBAL_COUNTER_NAMES, PORT_COUNTER_NAMES, banks_record, counter_address,
                            epoch_end, key_record, read_data)


def error_line(result, status, pattern):
    lines = result.stderr.splitlines()
    assert result.returncode == status, f"status {result.returncode}, stderr {result.stderr!r}"
    assert any(re.match(r"tsa: " + pattern, line, re.IGNORECASE) for line in lines), \
        f"no line 'tsa: {pattern}' in {result.stderr!r}"


def waited(device):
    """Device time from the last command, which the failed wait started from."""
    return device.now - device.log[-1][0] + 1e-9


# ============================================================================
# Opening and realigning
# ============================================================================

def test_realign_discards_stale_bytes():
    device = FakeDevice()
    stale = (banks_record(3, 5, [7] * 32)[40:] + key_record(4, bytes(13)) + read_data(EPOCH_PERIOD, 5)
             + read_data(ID, 0x0000_0005) + b"\xA1\x00")
    device.preload(stale)
    result = run_program(["reg", "3"], device)
    assert result.returncode == 0, result.stderr
    assert re.search(r"0x055D4A80\b", result.stdout, re.IGNORECASE)
    assert device.reads_of(ID)[0] == 0.0


def test_open_sends_sync_bytes_ahead_of_the_read_of_id():
    device = FakeDevice()
    result = run_program(["reg", "3"], device)
    assert result.returncode == 0, result.stderr
    assert device.received.startswith(bytes([0x55]) * 7 + bytes([0x52, 0x00, 0x00]))


def test_realign_variant_b():
    device = FakeDevice(variant=1)
    result = run_program(["reg", "0"], device)
    assert result.returncode == 0, result.stderr
    assert re.search(r"0x7E1A0001\b", result.stdout, re.IGNORECASE)


def test_wrong_id():
    device = FakeDevice()
    device.id_value = 0x1234_5678
    result = run_program(["reg", "3"], device)
    error_line(result, 4, r"device ID 0x12345678 is not 0x7E1A0000 or 0x7E1A0001$")
    assert device.now >= 0.5


def test_no_id_answer_within_half_a_second():
    device = FakeDevice()
    device.silent[("R", ID)] = 0.0
    result = run_program(["reg", "3"], device)
    assert result.returncode == 5, result.stderr
    assert result.stderr.startswith("tsa: ")
    assert 0.5 <= device.now < 0.51


def test_stream_that_never_keeps_step_ends_with_an_error_line():
    # Twenty zero bytes follow every answer, so the parser loses step right
    # after each realignment.
    device = FakeDevice()
    device.junk_after_answers = bytes(20)
    result = run_program(["reg", "3"], device)
    assert "Traceback" not in result.stderr
    assert result.returncode in range(2, 15), result.returncode
    assert result.stderr and all(line.startswith("tsa: ") for line in result.stderr.splitlines())


def test_third_loss_of_step_in_a_row_is_a_lost_answer():
    device = FakeDevice()
    device.junk_after_answers = bytes(20)
    result = run_program(["reg", "3"], device)
    error_line(result, 5, r"stream out of step 3 times in a row \(unknown record type 0x00 at readout byte \d+\)$")
    assert len(device.reads_of(ID)) == 3


def test_stream_that_keeps_step_after_a_realignment_goes_on():
    # One framing error before the answer, then a clean stream.
    device = FakeDevice()
    device.preload(read_data(ID, 0x7E1A_0000) + bytes(5))
    result = run_program(["reg", "3"], device)
    assert result.returncode == 0, result.stderr
    assert re.search(r"0x055D4A80\b", result.stdout, re.IGNORECASE)


# ============================================================================
# Lost answers and device time
# ============================================================================

def test_lost_read_data():
    device = FakeDevice()
    device.silent[("R", EPOCH_PERIOD)] = 0.0
    result = run_program(["reg", "3"], device)
    error_line(result, 5, r"no READ_DATA for 0x0*3 \(EPOCH_PERIOD\) within 0\.25 s$")
    assert 0.25 <= waited(device) < 0.251


def test_lost_write_ack():
    device = FakeDevice()
    device.silent[("W", FLOW_LIMIT)] = 0.0
    result = run_program(["reg", "4", "16"], device)
    error_line(result, 5, r"no WRITE_ACK for 0x0*4 \(FLOW_LIMIT\) within 0\.25 s$")


def test_answer_with_another_address_third_time_is_lost():
    device = FakeDevice()
    device.misaddressed.add(("R", EPOCH_PERIOD))
    result = run_program(["reg", "3"], device)
    error_line(result, 5, r"answer ReadData for 0x0*43 to a command on 0x0*3 \(EPOCH_PERIOD\)$")
    assert len(device.reads_of(EPOCH_PERIOD)) == 3
    assert len(device.reads_of(ID)) == 3


def test_answer_with_another_address_realigns_and_resends():
    device = FakeDevice()
    device.misaddressed.add(("R", EPOCH_PERIOD))
    device.misaddress_count = 1
    result = run_program(["reg", "3"], device)
    assert result.returncode == 0, result.stderr
    assert re.search(r"0x055D4A80\b", result.stdout, re.IGNORECASE)
    assert len(device.reads_of(EPOCH_PERIOD)) == 2
    assert len(device.reads_of(ID)) == 2


def test_timeout_option_in_device_time():
    device = FakeDevice()
    device.silent[("R", CLEAR_MARGIN)] = 0.0
    result = run_program(["--timeout", "0.1", "reg", "5"], device)
    error_line(result, 5, r"no READ_DATA for 0x0*5 \(CLEAR_MARGIN\) within 0\.1 s$")
    assert 0.1 <= waited(device) < 0.101


def test_timeout_follows_slow_device_time():
    # Each answer of the socket takes 20 ms of wall time, so a program that
    # counted wall time would wait for fewer or more device seconds.
    device = FakeDevice()
    device.silent[("R", EPOCH_PERIOD)] = 0.0
    result = run_program(["reg", "3"], device, wall_delay=0.02)
    error_line(result, 5, r"no READ_DATA for 0x0*3\b")
    assert 0.25 <= waited(device) < 0.251


def test_timeout_does_not_wait_in_wall_time():
    device = FakeDevice()
    device.silent[("R", EPOCH_PERIOD)] = 0.0
    device.latency = 0.0
    started = time.monotonic()
    result = run_program(["--timeout", "30", "reg", "3"], device)
    error_line(result, 5, r"no READ_DATA for 0x0*3\b")
    assert time.monotonic() - started < 10


def test_link_closed():
    device = FakeDevice()
    device.close_at = 1e-3
    device.silent[("R", EPOCH_PERIOD)] = 0.0
    result = run_program(["reg", "3"], device)
    error_line(result, 8, r"the link closed \(.+\)$")


# ============================================================================
# Registers
# ============================================================================

def test_reg_write_checked():
    device = FakeDevice()
    result = run_program(["reg", "0x0004", "16"], device)
    assert result.returncode == 0, result.stderr
    assert device.registers[FLOW_LIMIT] == 16
    commands = [(kind, addr) for _, kind, addr, _ in device.log]
    assert commands[-2:] == [("W", FLOW_LIMIT), ("R", FLOW_LIMIT)]


@pytest.mark.parametrize("addr, name, value, reads", [
    (EPOCH_PERIOD, "EPOCH_PERIOD", 0, 90_000_000),
    (FLOW_LIMIT, "FLOW_LIMIT", 5000, 4096),
    (STATUS, "STATUS", 5, 1),
])
def test_write_ignored(addr, name, value, reads):
    device = FakeDevice()
    result = run_program(["reg", hex(addr), str(value)], device)
    error_line(result, 7, rf"register 0x0*{addr:X} \({name}\) reads 0x0*{reads:X} after a write of 0x0*{value:X} "
                          r"\(read-only or out of range, the write was ignored\)$")


def test_info_names_every_counter():
    device = FakeDevice()
    device.base_epoch = 12
    device.counters[counter_address("fcs_bad", 3)] = 77
    device.counters[counter_address("bin_saturated")] = 5
    result = run_program(["info"], device)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    for name in PORT_COUNTER_NAMES + GLOBAL_COUNTER_NAMES[:-1]:
        assert any(line.split() and line.split()[0] == name for line in lines), name
    fcs = next(line for line in lines if line.split() and line.split()[0] == "fcs_bad").split()
    assert fcs[1:] == ["0", "0", "0", "77", "0", "0", "0", "0"]
    saturated = next(line for line in lines if line.split() and line.split()[0] == "bin_saturated").split()
    assert saturated[1:] == ["5"]
    assert re.search(r"EPOCH_NUMBER\s+12\b", result.stdout)
    assert re.search(r"0x7E1A0000\b", result.stdout, re.IGNORECASE)
    every = {addr for _, kind, addr, _ in device.log if kind == "R"}
    assert set(range(0x0100, 0x0190)) <= every


# ============================================================================
# Configuration file
# ============================================================================

CONFIG = """\
epoch_period = 9000000      # core cycles
flow_limit   = 16
clear_margin = 65536
group_enable = 0x0003

[[group]]
index  = 0
prefix = "10.0.0.0"
mask   = "255.255.0.0"

[[group]]
index  = 1
prefix = "192.168.1.0"
mask   = "255.255.255.0"
"""


def config_file(tmp_path, text):
    path = tmp_path / "device.toml"
    path.write_text(text)
    return path


def test_config_written_and_read_back(tmp_path):
    device = FakeDevice()
    result = run_program(["config", config_file(tmp_path, CONFIG)], device)
    assert result.returncode == 0, result.stderr
    expected = {EPOCH_PERIOD: 9_000_000, FLOW_LIMIT: 16, CLEAR_MARGIN: 65536, GROUP_ENABLE: 3,
                0x10: 0x0A00_0000, 0x11: 0xFFFF_0000, 0x12: 0xC0A8_0100, 0x13: 0xFFFF_FF00}
    for addr, value in expected.items():
        assert device.registers[addr] == value, hex(addr)

    # every write read back
    log = [(kind, addr) for _, kind, addr, _ in device.log]
    for position, (kind, addr) in enumerate(log):
        if kind == "W":
            assert log[position + 1] == ("R", addr), f"write of 0x{addr:04X} not read back"

    # rule written while disabled, enable last
    enable = 1
    for _, addr, value in device.writes():
        if addr == GROUP_ENABLE:
            enable = value
        elif 0x10 <= addr < 0x30:
            assert not enable >> ((addr - 0x10) // 2) & 1, f"rule register 0x{addr:04X} written while enabled"
    assert device.writes()[-1][1:] == (GROUP_ENABLE, 3)
    assert {addr for _, addr, _ in device.writes()} == set(expected)


def test_config_key_not_given_is_not_written(tmp_path):
    device = FakeDevice()
    result = run_program(["config", config_file(tmp_path, "flow_limit = 8\n")], device)
    assert result.returncode == 0, result.stderr
    assert [addr for _, addr, _ in device.writes()] == [FLOW_LIMIT]


def test_config_syntax_error_names_the_line(tmp_path):
    device = FakeDevice()
    result = run_program(["config", config_file(tmp_path, "flow_limit = 8\n\nepoch_period = = 5\n")], device)
    error_line(result, 2, r".*device\.toml: .*(line 3\b|:3\b)")
    assert device.writes() == []


def test_config_missing_file(tmp_path):
    result = run_program(["config", tmp_path / "absent.toml"], FakeDevice())
    error_line(result, 2, r".*absent\.toml")


def test_config_write_ignored(tmp_path):
    device = FakeDevice()
    device.ignored.add(CLEAR_MARGIN)
    result = run_program(["config", config_file(tmp_path, "clear_margin = 65536\n")], device)
    error_line(result, 7, r"register 0x0*5 \(CLEAR_MARGIN\) reads 0x0*100000 after a write of 0x0*10000 ")


def test_usage_error():
    result = run_program(["phy", "write", "1", "2"], FakeDevice())
    assert result.returncode == 2
    assert result.stderr.startswith("tsa: ") or "usage" in result.stderr
    result = run_program(["frobnicate"], None)
    assert result.returncode == 2


# ============================================================================
# MDIO
# ============================================================================

def mdio_writes(device):
    return [(time, value) for time, addr, value in device.writes(MDIO)]


def test_phy_read_waits_for_busy():
    device = FakeDevice()
    device.mdio_busy_until = 1.0e-3
    device.phys[(1, 2)] = 0x0141
    result = run_program(["phy", "read", "1", "2"], device)
    assert result.returncode == 0, result.stderr
    assert re.search(r"0x0141\b", result.stdout, re.IGNORECASE)
    (written, value), = mdio_writes(device)
    assert written >= 1.0e-3
    assert value >> 26 & 1 == 1 and value >> 21 & 0x1F == 1 and value >> 16 & 0x1F == 2
    assert value >> 31 == 0
    # answer taken only after busy fell
    assert device.reads_of(MDIO)[-1] >= written + 26.0e-6


def test_phy_write():
    device = FakeDevice()
    result = run_program(["phy", "write", "3", "4", "0xBEEF"], device)
    assert result.returncode == 0, result.stderr
    assert device.phys[(3, 4)] == 0xBEEF
    (written, value), = mdio_writes(device)
    assert value >> 26 & 1 == 0 and value >> 21 & 0x1F == 3 and value >> 16 & 0x1F == 4
    assert value & 0xFFFF == 0xBEEF
    assert device.reads_of(MDIO)[-1] >= written + 26.0e-6


def test_phy_absent_reads_ffff():
    device = FakeDevice()
    result = run_program(["phy", "read", "9", "0"], device)
    assert result.returncode == 0, result.stderr
    assert re.search(r"0xFFFF\b", result.stdout, re.IGNORECASE)


def test_mdio_busy_stuck_before_transaction():
    device = FakeDevice()
    device.mdio_stuck = True
    result = run_program(["phy", "read", "1", "2"], device)
    error_line(result, 6, r"MDIO busy did not fall within 2 ms$")
    assert mdio_writes(device) == []
    assert 2.0e-3 <= device.now - device.reads_of(MDIO)[0] < 2.5e-3


def test_mdio_busy_stuck_polled_three_times():
    # Answers take 1.5 ms, so 2 ms hold only two polls.
    device = FakeDevice(latency=1.5e-3)
    device.mdio_stuck = True
    result = run_program(["phy", "read", "1", "2"], device)
    error_line(result, 6, r"MDIO busy did not fall within 2 ms$")
    assert len(device.reads_of(MDIO)) >= 3


def test_mdio_busy_stuck_after_write():
    device = FakeDevice()
    device.mdio_time = 0.5
    result = run_program(["phy", "read", "1", "2"], device)
    error_line(result, 6, r"MDIO busy did not fall within 2 ms")
    (written, _), = mdio_writes(device)
    assert 2.0e-3 <= device.now - written < 2.5e-3


def test_closed_output_pipe_ends_quietly(tmp_path):
    stream = tmp_path / "try"
    subprocess.run([sys.executable, str(ROOT / "tools" / "replay.py"), "--epochs", "1", "--flows", "2",
                    "--out", str(stream)], check=True, capture_output=True, cwd=ROOT, timeout=120)
    process = subprocess.Popen([sys.executable, str(HOST / "tsa.py"), "--replay",
                                str(stream / "stream.bin"), "info"],
                               stdout=subprocess.PIPE, stderr=subprocess.PIPE, cwd=ROOT)
    process.stdout.close()
    error = process.stderr.read().decode()
    assert process.wait(timeout=120) == 0
    assert "Traceback" not in error and "BrokenPipeError" not in error, error
