# ============================================================================
# replay.py : stand-in transport serving a recorded readout stream
# ============================================================================

import struct
import sys
import time

from . import registers as reg
from .records import StreamError, record_length
from .transport import EndOfStream, Transport

READ_ONLY = {reg.ID, reg.STATUS, reg.EPOCH_NUMBER}


class ReplayTransport(Transport):
    """Serves a stream that starts at a record boundary at `rate` bytes per
    second of wall time, and answers commands between its records."""

    def __init__(self, stream, rate=6e6, variant=0):
        self.stream = bytes(stream)
        self.rate = rate
        self.boundaries = self._boundaries()
        self.served = 0
        self.next_boundary = 0
        self.answers = bytearray()
        self.commands = bytearray()
        self.registers = dict(reg.RESET)
        self.registers[reg.ID] = reg.ID_VALUE | variant
        self.start = None
        self.backlog_peak = 0

    def _boundaries(self):
        boundaries, offset = [], 0
        while offset < len(self.stream):
            boundaries.append(offset)
            length = record_length(self.stream, offset)
            if length is None:
                raise StreamError(f"stream ends inside a record header at byte {offset}")
            offset += length
        if offset != len(self.stream):
            raise StreamError("stream ends inside its last record")
        boundaries.append(offset)
        return boundaries

    def _execute(self):
        while self.commands:
            kind = self.commands[0]
            if kind == 0x52 and len(self.commands) >= 3:
                addr = struct.unpack(">H", self.commands[1:3])[0]
                del self.commands[:3]
                self.answers += struct.pack(">BHI", 0xA1, addr, self.registers.get(addr, 0))
            elif kind == 0x57 and len(self.commands) >= 7:
                addr, value = struct.unpack(">HI", self.commands[1:7])
                del self.commands[:7]
                if addr not in READ_ONLY and addr < 0x0100:
                    self.registers[addr] = value
                self.answers += struct.pack(">BH", 0xA2, addr)
            elif kind in (0x52, 0x57):
                return
            else:
                del self.commands[:1]

    def write(self, data):
        self.commands += data
        self._execute()

    def device_time(self):
        if self.start is None:
            return 0.0
        return time.monotonic() - self.start

    def read(self, limit, timeout):
        if self.start is None:
            self.start = time.monotonic()
        deadline = self.device_time() + timeout
        while True:
            # answers go out only at a record boundary
            at_boundary = self.served == self.boundaries[self.next_boundary]
            if self.answers and at_boundary:
                data = bytes(self.answers[:limit])
                del self.answers[:limit]
                return data
            available = min(int(self.device_time() * self.rate), len(self.stream))
            self.backlog_peak = max(self.backlog_peak, available - self.served)
            if available > self.served:
                end = min(available, self.served + limit)
                if self.answers:
                    end = min(end, self.boundaries[self.next_boundary])
                data = self.stream[self.served:end]
                self.served = end
                while self.boundaries[self.next_boundary] < self.served:
                    self._passed(self.boundaries[self.next_boundary])
                    self.next_boundary += 1
                return data
            if self.served >= len(self.stream) and not self.answers:
                raise EndOfStream("end of the replayed stream")
            if self.device_time() >= deadline:
                return b""
            time.sleep(min(max(deadline - self.device_time(), 0), 0.0005))

    def close(self):
        lapse = self.device_time()
        print(f"replay: {self.served} of {len(self.stream)} bytes served in {lapse:.2f} s at {self.rate:.4g} B/s, "
              f"backlog peak {self.backlog_peak} bytes ({self.backlog_peak / self.rate * 1e3:.1f} ms)",
              file=sys.stderr)

    def _passed(self, boundary):
        # the device numbers the running epoch one above the one read out
        if self.stream[boundary] == 0xB0:
            self.registers[reg.EPOCH_NUMBER] = int.from_bytes(self.stream[boundary + 1:boundary + 5], "big") + 1
