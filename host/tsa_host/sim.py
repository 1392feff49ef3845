# ============================================================================
# sim.py : transport to the testbench USB host model
# ============================================================================

import math
import socket
import struct

from .transport import DeviceNotFound, LinkClosed, Transport

PS = 1e-12


class SimTransport(Transport):
    def __init__(self, path):
        self.socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        try:
            self.socket.connect(path)
        except OSError as error:
            self.socket.close()
            raise DeviceNotFound(f"no testbench at {path} ({error.strerror})") from None
        self.now_ps = 0
        self.pending = bytearray()
        self.closed = False

    def _send(self, data):
        if self.closed:
            raise LinkClosed("the testbench closed the link")
        try:
            self.socket.sendall(data)
        except OSError:
            self.closed = True
            raise LinkClosed("the testbench socket closed") from None

    def _receive(self, count):
        data = bytearray()
        while len(data) < count:
            try:
                chunk = self.socket.recv(count - len(data))
            except OSError:
                chunk = b""
            if not chunk:
                self.closed = True
                raise LinkClosed("the testbench socket closed")
            data += chunk
        return bytes(data)

    def write(self, data):
        self._send(b"W" + struct.pack("<I", len(data)) + bytes(data))

    def read(self, limit, timeout):
        self._send(b"R" + struct.pack("<IQ", limit, max(math.ceil(timeout / PS), 0)))
        kind = self._receive(1)
        if kind == b"E":
            self.now_ps = struct.unpack("<Q", self._receive(8))[0]
            self.closed = True
            raise LinkClosed("the testbench closed the link")
        if kind != b"D":
            self.closed = True
            raise LinkClosed(f"unexpected answer 0x{kind[0]:02X} from the testbench")
        self.now_ps, count = struct.unpack("<QI", self._receive(12))
        return self._receive(count) if count else b""

    def device_time(self):
        return self.now_ps * PS

    def close(self):
        if not self.closed:
            try:
                self.socket.sendall(b"Q")
            except OSError:
                pass
        self.socket.close()
        self.closed = True
