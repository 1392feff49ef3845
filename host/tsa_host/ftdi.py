# ============================================================================
# ftdi.py : FT232H transport through libftdi1
# ============================================================================

import sys
import time

from .transport import DeviceNotFound, LinkClosed, Transport

VENDOR = 0x0403
PRODUCT = 0x6014
MASK = 0xFF
BITMODE_RESET = 0x00
BITMODE_SYNCFF = 0x40
LATENCY_MS = 2
CHUNK = 65536
SIO_RTS_CTS_HS = 0x1 << 8
IDLE_SLEEP = 0.0002

# usb_open_desc status and the reason given for it
OPEN_ERRORS = {
    -3: "no FT232H 0403:6014 found",
    -4: "FT232H 0403:6014 found but not opened, check the udev rule",
    -5: "FT232H 0403:6014 found but not claimed, another program holds it",
}


def load_library():
    try:
        import ftdi1
    except ImportError:
        raise DeviceNotFound("no FT232H support, the Python module ftdi1 is missing "
                             "(Debian package python3-ftdi1)") from None
    return ftdi1


class FtdiTransport(Transport):
    """FT232H in synchronous 245 FIFO mode. `library` takes the place of the
    module ftdi1, for the stand-in of ftdi_standin.py."""

    def __init__(self, library=None, serial=None):
        self.ftdi = library if library is not None else load_library()
        self.context = None
        self.opened = False
        self.context = self.ftdi.new()
        if not self.context:
            self.context = None
            raise DeviceNotFound("libftdi1 could not allocate a context")

        # open
        status = self.ftdi.usb_open_desc(self.context, VENDOR, PRODUCT, None, serial)
        if status < 0:
            detail = self.ftdi.get_error_string(self.context)
            self.close()
            message = OPEN_ERRORS.get(status, f"FT232H 0403:6014 not opened (libftdi1 status {status})")
            if serial and status == -3:
                message = f"no FT232H 0403:6014 with serial {serial} found"
            raise DeviceNotFound(f"{message} ({detail})")
        self.opened = True
        self.start = time.monotonic()

        # bridge set-up
        self._check(self.ftdi.set_bitmode(self.context, MASK, BITMODE_RESET), "reset the bit mode")
        self._check(self.ftdi.set_bitmode(self.context, MASK, BITMODE_SYNCFF), "set synchronous FIFO mode")
        self._check(self.ftdi.set_latency_timer(self.context, LATENCY_MS), "set the latency timer")
        self._check(self.ftdi.read_data_set_chunksize(self.context, CHUNK), "set the read chunk size")
        self._check(self.ftdi.write_data_set_chunksize(self.context, CHUNK), "set the write chunk size")
        self._check(self.ftdi.setflowctrl(self.context, SIO_RTS_CTS_HS), "set flow control")
        self._check(self.ftdi.tcioflush(self.context), "purge the buffers")

    def _check(self, status, action):
        if status < 0:
            detail = self.ftdi.get_error_string(self.context)
            self.close()
            raise LinkClosed(f"libftdi1 could not {action} (status {status}: {detail})")

    def write(self, data):
        data = bytes(data)
        while data:
            sent = self.ftdi.write_data(self.context, data)
            if sent < 0:
                raise LinkClosed(f"libftdi1 write failed (status {sent}: {self.ftdi.get_error_string(self.context)})")
            data = data[sent:]

    def read(self, limit, timeout):
        deadline = self.device_time() + timeout
        while True:
            status, data = self.ftdi.read_data(self.context, min(limit, CHUNK))
            if status < 0:
                raise LinkClosed(f"libftdi1 read failed (status {status}: {self.ftdi.get_error_string(self.context)})")
            if status:
                return bytes(data[:status])
            if self.device_time() >= deadline:
                return b""
            time.sleep(IDLE_SLEEP)

    def device_time(self):
        return time.monotonic() - self.start

    def close(self):
        # A failure here is reported but changes no exit status, because the
        # run has already ended.
        if self.opened:
            self.opened = False
            for action, status in (("reset the bit mode", self.ftdi.set_bitmode(self.context, MASK, BITMODE_RESET)),
                                   ("close the device", self.ftdi.usb_close(self.context))):
                if status < 0:
                    print(f"tsa: libftdi1 could not {action} (status {status}: "
                          f"{self.ftdi.get_error_string(self.context)})", file=sys.stderr)
        if self.context is not None:
            self.ftdi.free(self.context)
            self.context = None
