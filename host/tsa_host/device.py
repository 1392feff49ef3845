# ============================================================================
# device.py : realignment, register commands and MDIO
# ============================================================================

import struct
from collections import deque

from . import registers as reg
from .records import READ_DATA, WRITE_ACK, Parser, ReadData, WriteAck, read_data, write_ack
from .transport import LinkClosed

USAGE = 2
NO_DEVICE = 3
WRONG_ID = 4
LOST_ANSWER = 5
MDIO_STUCK = 6
WRITE_IGNORED = 7
LINK_CLOSED = 8
INCOMPLETE = 9
GAP = 10
CORE_RESET = 11
BEHIND = 12
CUT = 13
NO_READOUT = 14

REALIGN_TIMEOUT = 0.5
MDIO_TIMEOUT = 2e-3
MDIO_BUSY = 1 << 31
MDIO_READ = 1 << 26
CHUNK = 65536
MISMATCHES = 3
LOSSES = 3
ID_HEAD = bytes((READ_DATA, 0x00, 0x00))
SYNC = bytes((0x55,)) * 7


class HostError(Exception):
    def __init__(self, message, status):
        super().__init__(message)
        self.status = status


class Device:
    def __init__(self, transport, timeout=0.25, sink=None):
        self.transport = transport
        self.timeout = timeout
        self.sink = sink
        self.parser = None
        self.responses = deque()
        self.variant = None
        self.realignments = 0
        self.losses = 0
        self.raw = None
        self.aligned = False
        self.read_time = 0.0
        self.last_record = None

    # ------------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------------

    def now(self):
        return self.transport.device_time()

    def pump(self, timeout):
        """Read once, waiting at most `timeout` of device time; False on time-out."""
        data = self.transport.read(CHUNK, max(timeout, 0.0))
        if data:
            self.read_time = self.transport.device_time()
            self._keep(data)
            lost = self._take(data)
            if lost is not None:
                self.realign(f"stream out of step, {lost}")
        return bool(data)

    def _keep(self, data):
        if self.raw is not None and self.aligned:
            self.raw.write(data)

    def _take(self, data):
        """Parse `data` and pass the records on; the reason when the stream lost step."""
        if self.parser is None:
            return None
        self.parser.feed(data)
        records, error = self.parser.records()
        sink = self.sink
        time = self.read_time
        for number, (position, kind, body) in enumerate(records):
            if kind == READ_DATA:
                self.responses.append(read_data(body))
            elif kind == WRITE_ACK:
                self.responses.append(write_ack(body))
            else:
                self.last_record = time
                problem = None if sink is None else sink.record(position, kind, body, time)
                if problem is not None:
                    # The records behind a field out of range were read out of
                    # step, so their bytes are skipped as readout bytes.
                    skipped = sum(1 + len(later[2]) for later in records[number + 1:])
                    self.parser.position = position + 1 + len(body) + skipped
                    error = f"{problem} at readout byte {position}"
                    break
        else:
            if error is not None and sink is not None:
                sink.framing_lost()

        # Bound on realignments
        if error is None:
            if records:
                self.losses = 0
            return None
        self.losses += 1
        if self.losses >= LOSSES:
            raise HostError(f"stream out of step {self.losses} times in a row ({error})", LOST_ANSWER)
        return error

    def _decoded_id(self, raw):
        """READ_DATA of ID at the first place from which the bytes decode as records."""
        index = raw.find(ID_HEAD)
        while 0 <= index <= len(raw) - 7:
            parser = Parser()
            parser.feed(bytes(raw[index:]))
            if parser.records()[1] is not None:
                index = raw.find(ID_HEAD, index + 1)
                continue
            return read_data(raw[index + 1:index + 7]).data
        return None

    def realign(self, reason=None):
        """Read ID and drop every byte up to and including its READ_DATA, again
        while the bytes after it lose step."""
        while True:
            variant, rest = self._align(reason)
            lost = self._take(rest)
            if lost is None:
                return variant
            reason = f"stream out of step, {lost}"

    def _align(self, reason):
        if reason is not None and self.sink is not None:
            self.sink.realigned(reason)
        position = 0
        if self.parser is not None:
            position = self.parser.position + self.parser.pending()
        self.parser = None
        self.responses.clear()
        self.realignments += 1
        # After a usb reset the device drops every byte up to seven sync
        # bytes in a row, and it ignores them otherwise.
        self.transport.write(SYNC + struct.pack(">BH", 0x52, reg.ID))

        markers = [ID_HEAD + struct.pack(">I", reg.ID_VALUE | variant) for variant in (0, 1)]
        raw = bytearray()
        searched = 0
        deadline = self.now() + REALIGN_TIMEOUT
        while True:
            found = [(raw.find(marker, searched), variant) for variant, marker in enumerate(markers)]
            found = [(index, variant) for index, variant in found if index >= 0]
            if found:
                index, variant = min(found)
                break
            searched = max(len(raw) - 6, 0)
            left = deadline - self.now()
            data = self.transport.read(CHUNK, left) if left > 0 else b""
            if not data:
                value = self._decoded_id(raw)
                if value is not None:
                    raise HostError(f"device ID 0x{value:08X} is not 0x{reg.ID_VALUE:08X} or "
                                    f"0x{reg.ID_VALUE | 1:08X}", WRONG_ID)
                raise HostError(f"no READ_DATA for 0x0000 (ID) within {REALIGN_TIMEOUT} s", LOST_ANSWER)
            self.read_time = self.transport.device_time()
            self._keep(data)
            raw += data

        end = index + 7
        if not self.aligned:
            self.aligned = True
            self._keep(raw[end:])
        if self.variant is not None and variant != self.variant:
            raise HostError(f"device variant changed from {'AB'[self.variant]} to {'AB'[variant]}", WRONG_ID)
        self.variant = variant
        self.parser = Parser(position + index if reason is not None else 0)
        return variant, bytes(raw[end:])

    # ------------------------------------------------------------------------
    # Register commands
    # ------------------------------------------------------------------------

    def _answer(self, kind, addr, command):
        """Wait for the answer to `command`, sending it again after each realignment."""
        generation = self.realignments
        mismatches = 0
        deadline = self.now() + self.timeout
        while True:
            if self.realignments != generation:
                generation = self.realignments
                self.transport.write(command)
                deadline = self.now() + self.timeout
            if not self.responses:
                left = deadline - self.now()
                if left <= 0 or not self.pump(left):
                    if self.responses:
                        continue
                    label = "READ_DATA" if kind is ReadData else "WRITE_ACK"
                    raise HostError(f"no {label} for 0x{addr:04X} ({reg.name(addr)}) within {self.timeout} s",
                                    LOST_ANSWER)
                continue
            answer = self.responses.popleft()
            if isinstance(answer, kind) and answer.addr == addr:
                return answer
            problem = (f"answer {type(answer).__name__} for 0x{answer.addr:04X} to a command on "
                       f"0x{addr:04X} ({reg.name(addr)})")
            mismatches += 1
            if mismatches >= MISMATCHES:
                raise HostError(problem, LOST_ANSWER)
            self.realign(problem)

    def read(self, addr):
        command = struct.pack(">BH", 0x52, addr)
        self.transport.write(command)
        return self._answer(ReadData, addr, command).data

    def write(self, addr, value):
        command = struct.pack(">BHI", 0x57, addr, value & 0xFFFFFFFF)
        self.transport.write(command)
        self._answer(WriteAck, addr, command)

    def write_checked(self, addr, value):
        self.write(addr, value)
        readback = self.read(addr)
        if readback != value:
            raise HostError(f"register 0x{addr:04X} ({reg.name(addr)}) reads 0x{readback:08X} after a write "
                            f"of 0x{value:08X} (read-only or out of range, the write was ignored)",
                            WRITE_IGNORED)

    # ------------------------------------------------------------------------
    # MDIO
    # ------------------------------------------------------------------------

    def _mdio_idle(self):
        deadline = self.now() + MDIO_TIMEOUT
        polls = 0
        while True:
            value = self.read(reg.MDIO)
            polls += 1
            if not value & MDIO_BUSY:
                return value
            if polls >= 3 and self.now() > deadline:
                raise HostError(f"MDIO busy did not fall within {MDIO_TIMEOUT * 1e3:g} ms", MDIO_STUCK)

    def _mdio(self, command):
        self._mdio_idle()
        self.write(reg.MDIO, command)
        return self._mdio_idle()

    def phy_read(self, phy, register):
        return self._mdio(MDIO_READ | (phy & 0x1F) << 21 | (register & 0x1F) << 16) & 0xFFFF

    def phy_write(self, phy, register, value):
        self._mdio((phy & 0x1F) << 21 | (register & 0x1F) << 16 | (value & 0xFFFF))

    def close(self):
        self.transport.close()


def closed_error(error):
    return HostError(f"the link closed ({error})" if str(error) else "the link closed", LINK_CLOSED)


__all__ = ["Device", "HostError", "LinkClosed", "closed_error"]
