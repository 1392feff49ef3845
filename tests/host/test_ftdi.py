# ============================================================================
# test_ftdi.py : FT232H transport against the libftdi1 stand-in
# ============================================================================

import inspect
import os
import re
import subprocess

import pytest

from fake_device import PROGRAM, PYTHON, ROOT

from tsa_host.cli import main
from tsa_host.ftdi_standin import StandIn

CHUNK = 65536
SET_UP = [
    ("set_bitmode", (0xFF, 0x00)),
    ("set_bitmode", (0xFF, 0x40)),
    ("set_latency_timer", (2,)),
    ("read_data_set_chunksize", (CHUNK,)),
    ("write_data_set_chunksize", (CHUNK,)),
    ("setflowctrl", (0x100,)),
    ("tcioflush", ()),
]


def run(capsys, argv, library):
    status = main([str(arg) for arg in argv], library=library)
    out, err = capsys.readouterr()
    return status, out, err


def names(library):
    return [name for name, _ in library.calls]


# ============================================================================
# Set-up and close
# ============================================================================

def test_set_up_calls_in_order(capsys):
    library = StandIn()
    status, out, err = run(capsys, ["reg", "3"], library)
    assert status == 0, err
    assert re.search(r"0x055D4A80\b", out, re.IGNORECASE)
    calls = library.calls
    assert calls[0] == ("new", ())
    assert calls[1] == ("usb_open_desc", (0x0403, 0x6014, None, None))
    assert calls[2:2 + len(SET_UP)] == SET_UP
    data = calls[2 + len(SET_UP):]
    assert data[0][0] == "write_data"
    # bit mode reset, close and free at the end
    assert data[-3:] == [("set_bitmode", (0xFF, 0x00)), ("usb_close", ()), ("free", ())]
    assert {name for name, _ in data[:-3]} <= {"write_data", "read_data", "get_error_string"}
    context, = library.contexts
    assert (context.latency, context.read_chunk, context.write_chunk, context.flow, context.purged) == \
        (2, CHUNK, CHUNK, 0x100, True)


def test_reads_ask_for_at_most_one_chunk(capsys):
    library = StandIn()
    status, _, err = run(capsys, ["info"], library)
    assert status == 0, err
    sizes = [arguments[0] for name, arguments in library.calls if name == "read_data"]
    assert sizes and max(sizes) <= CHUNK


class PaddedStandIn(StandIn):
    """read_data as the SWIG binding gives it: a list of the status and a
    buffer of the requested size, valid only up to the status."""

    def read_data(self, context, size):
        status, data = super().read_data(context, size)
        if status < 0:
            return [status, b""]
        return [status, bytes(data) + b"\xEE" * (size - len(data))]


def test_only_the_returned_count_is_used(capsys):
    library = PaddedStandIn()
    status, out, err = run(capsys, ["reg", "4"], library)
    assert status == 0, err
    assert re.search(r"0x00001000\b", out, re.IGNORECASE)


def test_serial_selects_the_device(capsys):
    library = StandIn(serial="TSA0042")
    status, _, err = run(capsys, ["--serial", "TSA0042", "reg", "3"], library)
    assert status == 0, err
    assert library.calls[1] == ("usb_open_desc", (0x0403, 0x6014, None, "TSA0042"))


# ============================================================================
# Open failures
# ============================================================================

def test_device_absent(capsys):
    library = StandIn(present=False)
    status, _, err = run(capsys, ["reg", "3"], library)
    assert status == 3
    assert err.splitlines()[-1] == "tsa: no FT232H 0403:6014 found (device not found)"
    assert "set_bitmode" not in names(library)
    assert names(library)[-1] == "free"


def test_other_serial_absent(capsys):
    library = StandIn(serial="TSA0001")
    status, _, err = run(capsys, ["--serial", "TSA0009", "reg", "3"], library)
    assert status == 3
    assert err.splitlines()[-1] == "tsa: no FT232H 0403:6014 with serial TSA0009 found (device not found)"


@pytest.mark.parametrize("code, message", [
    (-4, r"FT232H 0403:6014 found but not opened, check the udev rule \(.+\)"),
    (-5, r"FT232H 0403:6014 found but not claimed, another program holds it \(.+\)"),
    (-8, r"FT232H 0403:6014 not opened \(libftdi1 status -8\) \(.+\)"),
])
def test_open_failure_messages(capsys, code, message):
    library = StandIn(fail={"usb_open_desc": code})
    status, _, err = run(capsys, ["reg", "3"], library)
    assert status == 3
    assert re.fullmatch("tsa: " + message, err.splitlines()[-1])


@pytest.mark.parametrize("call", sorted({name for name, _ in SET_UP}))
def test_set_up_failure_closes_the_link(capsys, call):
    library = StandIn(fail={call: -7})
    status, _, err = run(capsys, ["reg", "3"], library)
    assert status == 8, err
    line = [line for line in err.splitlines() if line.startswith("tsa: the link closed")]
    assert line and "-7" in line[0] and f"stand-in failure of {call}" in line[0], err
    assert "write_data" not in names(library)


def test_close_failure_keeps_the_status(capsys):
    library = StandIn(fail={"usb_close": -1})
    status, out, err = run(capsys, ["reg", "3"], library)
    assert status == 0
    assert re.search(r"0x055D4A80\b", out, re.IGNORECASE)
    assert "usb_close" in err or "close" in err


def test_wrong_id_through_the_bridge(capsys):
    library = StandIn(variant=2)
    status, _, err = run(capsys, ["reg", "3"], library)
    assert status == 4
    assert err.splitlines()[-1] == "tsa: device ID 0x7E1A0002 is not 0x7E1A0000 or 0x7E1A0001"


# ============================================================================
# Real binding
# ============================================================================

class Recording:
    """Passes every call to the stand-in and notes the name and argument count
    under which the transport made it."""

    def __init__(self, library):
        self.library = library
        self.used = set()

    def __getattr__(self, name):
        target = getattr(self.library, name)
        if not callable(target):
            return target

        def call(*arguments):
            self.used.add((name, len(arguments)))
            return target(*arguments)
        return call


def test_calls_exist_in_the_debian_binding(capsys):
    import ftdi1
    library = Recording(StandIn(fail={"usb_close": -1}))
    status, _, err = run(capsys, ["reg", "3"], library)
    assert status == 0, err
    assert {name for name, _ in library.used} >= {"new", "usb_open_desc", "set_bitmode", "set_latency_timer",
                                                  "read_data_set_chunksize", "write_data_set_chunksize",
                                                  "setflowctrl", "tcioflush", "write_data", "read_data",
                                                  "usb_close", "free", "get_error_string"}
    for name, count in sorted(library.used):
        function = getattr(ftdi1, name, None)
        assert function is not None, f"ftdi1 has no {name}"
        assert len(inspect.signature(function).parameters) == count, name
    assert (ftdi1.BITMODE_RESET, ftdi1.BITMODE_SYNCFF, ftdi1.SIO_RTS_CTS_HS) == (0x00, 0x40, 0x100)


def test_real_library_without_device():
    result = subprocess.run([PYTHON, PROGRAM, "reg", "0"], capture_output=True, text=True, timeout=60, cwd=ROOT)
    assert result.returncode == 3
    assert result.stderr.splitlines()[-1] == "tsa: no FT232H 0403:6014 found (device not found)"


def test_module_missing(tmp_path):
    (tmp_path / "ftdi1.py").write_text("raise ImportError('no module named ftdi1')\n")
    environment = dict(os.environ, PYTHONPATH=str(tmp_path))
    result = subprocess.run([PYTHON, PROGRAM, "reg", "0"], capture_output=True, text=True, timeout=60, cwd=ROOT,
                            env=environment)
    assert result.returncode == 3
    assert result.stderr.splitlines()[-1] == ("tsa: no FT232H support, the Python module ftdi1 is missing "
                                              "(Debian package python3-ftdi1)")
