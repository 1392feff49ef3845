# ============================================================================
# ftdi_standin.py : stand-in of the libftdi1 Python module
# ============================================================================

from .replay import ReplayTransport
from .transport import EndOfStream

BITMODE_RESET = 0x00
BITMODE_SYNCFF = 0x40
SIO_RTS_CTS_HS = 0x1 << 8

ERRORS = {-3: "device not found", -4: "unable to open device", -5: "unable to claim device"}


class Context:
    def __init__(self):
        self.open = False
        self.mode = None
        self.latency = None
        self.read_chunk = None
        self.write_chunk = None
        self.flow = None
        self.purged = False
        self.error = "all fine"


class StandIn:
    """Takes the place of the module ftdi1 with the calls of ftdi.py.

    Every call is logged in `calls` as (name, arguments). `fail` maps a call
    name to the negative status it returns. `present` False, or an open
    failure in `fail`, makes usb_open_desc fail. The device behind the bus is
    a replay transport (`device`), so register commands are answered; data
    moves only in bit mode 0x40."""

    def __init__(self, present=True, serial="TSA0001", fail=None, stream=b"", rate=1e9, variant=0):
        self.present = present
        self.serial = serial
        self.fail = dict(fail or {})
        self.device = ReplayTransport(stream, rate, variant)
        self.calls = []
        self.contexts = []

    def _call(self, name, context, *arguments):
        self.calls.append((name, arguments))
        status = self.fail.get(name, 0)
        if status < 0:
            context.error = ERRORS.get(status, f"stand-in failure of {name}")
        return status

    def new(self):
        self.calls.append(("new", ()))
        if self.fail.get("new"):
            return None
        context = Context()
        self.contexts.append(context)
        return context

    def free(self, context):
        self.calls.append(("free", ()))

    def get_error_string(self, context):
        return context.error

    # ------------------------------------------------------------------------
    # Open and close
    # ------------------------------------------------------------------------

    def usb_open_desc(self, context, vendor, product, description, serial):
        status = self._call("usb_open_desc", context, vendor, product, description, serial)
        if status < 0:
            return status
        if not self.present or (vendor, product) != (0x0403, 0x6014) or serial not in (None, self.serial):
            context.error = ERRORS[-3]
            return -3
        context.open = True
        return 0

    def usb_close(self, context):
        status = self._call("usb_close", context)
        context.open = False
        return status

    # ------------------------------------------------------------------------
    # Set-up
    # ------------------------------------------------------------------------

    def _setting(self, name, context, *arguments):
        status = self._call(name, context, *arguments)
        if status == 0 and not context.open:
            context.error = "USB device unavailable"
            return -2
        return status

    def set_bitmode(self, context, mask, mode):
        status = self._setting("set_bitmode", context, mask, mode)
        if status == 0:
            context.mode = mode
        return status

    def set_latency_timer(self, context, latency):
        status = self._setting("set_latency_timer", context, latency)
        if status == 0:
            if not 1 <= latency <= 255:
                context.error = "latency out of range. Only valid for 1-255"
                return -1
            context.latency = latency
        return status

    def read_data_set_chunksize(self, context, size):
        status = self._call("read_data_set_chunksize", context, size)
        if status == 0:
            context.read_chunk = size
        return status

    def write_data_set_chunksize(self, context, size):
        status = self._call("write_data_set_chunksize", context, size)
        if status == 0:
            context.write_chunk = size
        return status

    def setflowctrl(self, context, flow):
        status = self._setting("setflowctrl", context, flow)
        if status == 0:
            context.flow = flow
        return status

    def tcioflush(self, context):
        status = self._setting("tcioflush", context)
        if status == 0:
            context.purged = True
        return status

    # ------------------------------------------------------------------------
    # Data
    # ------------------------------------------------------------------------

    def _moving(self, name, context, *arguments):
        status = self._setting(name, context, *arguments)
        if status == 0 and context.mode != BITMODE_SYNCFF:
            context.error = "not in synchronous FIFO mode"
            return -1
        return status

    def write_data(self, context, data):
        status = self._moving("write_data", context, len(data))
        if status < 0:
            return status
        data = bytes(data[:context.write_chunk or len(data)])
        self.device.write(data)
        return len(data)

    def read_data(self, context, size):
        status = self._moving("read_data", context, size)
        if status < 0:
            return status, b""
        try:
            data = self.device.read(min(size, context.read_chunk or size), 0.0)
        except EndOfStream:
            data = b""
        return len(data), data
