# ============================================================================
# ftdi.py : FT232H transport through libftdi1
# ============================================================================

import time

from .transport import DeviceNotFound, LinkClosed, Transport

VENDOR = 0x0403
PRODUCT = 0x6014
BITMODE_RESET = 0x00
BITMODE_SYNCFF = 0x40
LATENCY_MS = 2
CHUNK = 65536
SIO_RTS_CTS_HS = 0x1 << 8
IDLE_SLEEP = 0.0002


def load_library():
    try:
        import ftdi1
    except ImportError:
        raise DeviceNotFound("the Python module ftdi1 is missing (install the Debian package python3-ftdi1)") \
            from None
    return ftdi1


class FtdiTransport(Transport):
    """The library module is a parameter, so a stand-in can take its place in tests."""

    def __init__(self, library=None, serial=None):
        self.ftdi = library if library is not None else load_library()
        self.context = self.ftdi.new()
        if not self.context:
            raise DeviceNotFound("libftdi1 could not allocate a context")
        self.opened = False
        status = self.ftdi.usb_open_desc(self.context, VENDOR, PRODUCT, None, serial)
        if status < 0:
            where = f" with serial {serial}" if serial else ""
            detail = self.ftdi.get_error_string(self.context)
            self.ftdi.free(self.context)
            raise DeviceNotFound(f"no FT232H {VENDOR:04x}:{PRODUCT:04x}{where} found ({detail})")
        self.opened = True
        self.start = time.monotonic()

        # bridge set-up
        self._check(self.ftdi.set_bitmode(self.context, 0xFF, BITMODE_RESET), "reset the bit mode")
        self._check(self.ftdi.set_bitmode(self.context, 0xFF, BITMODE_SYNCFF), "set synchronous FIFO mode")
        self._check(self.ftdi.set_latency_timer(self.context, LATENCY_MS), "set the latency timer")
        self._check(self.ftdi.read_data_set_chunksize(self.context, CHUNK), "set the read chunk size")
        self._check(self.ftdi.write_data_set_chunksize(self.context, CHUNK), "set the write chunk size")
        self._check(self.ftdi.setflowctrl(self.context, SIO_RTS_CTS_HS), "set flow control")
        self._check(self.ftdi.usb_purge_buffers(self.context), "purge the buffers")

    def _check(self, status, action):
        if status < 0:
            message = self.ftdi.get_error_string(self.context)
            self.close()
            raise LinkClosed(f"libftdi1 could not {action}: {message}")

    def write(self, data):
        data = bytes(data)
        while data:
            sent = self.ftdi.write_data(self.context, data)
            if sent < 0:
                raise LinkClosed(f"write failed: {self.ftdi.get_error_string(self.context)}")
            data = data[sent:]

    def read(self, limit, timeout):
        deadline = self.device_time() + timeout
        while True:
            status, data = self.ftdi.read_data(self.context, min(limit, CHUNK))
            if status < 0:
                raise LinkClosed(f"read failed: {self.ftdi.get_error_string(self.context)}")
            if status:
                return bytes(data[:status])
            if self.device_time() >= deadline:
                return b""
            time.sleep(IDLE_SLEEP)

    def device_time(self):
        return time.monotonic() - self.start

    def close(self):
        if self.opened:
            self.ftdi.usb_close(self.context)
            self.opened = False
        if self.context:
            self.ftdi.free(self.context)
            self.context = None
