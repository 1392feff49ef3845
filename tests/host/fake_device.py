# ============================================================================
# fake_device.py : scripted analyzer behind the host transport API
# ============================================================================

import os
import socket
import struct
import subprocess
import sys
import tempfile
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# TSA_HOST_DIR points the tests at a patched copy of host/ for planted faults
HOST = Path(os.environ.get("TSA_HOST_DIR", ROOT / "host"))
sys.path.insert(0, str(HOST))

from tsa_host.transport import LinkClosed, Transport  # noqa: E402

from record_encoder import read_data, write_ack  # noqa: E402

ID, CONTROL, STATUS, EPOCH_PERIOD, FLOW_LIMIT, CLEAR_MARGIN, EPOCH_NUMBER, GROUP_ENABLE, MDIO, \
    PHY_CONTROL = range(10)
RESET_VALUES = {CONTROL: 3, STATUS: 1, EPOCH_PERIOD: 90_000_000, FLOW_LIMIT: 4096, CLEAR_MARGIN: 1_048_576,
                GROUP_ENABLE: 1, MDIO: 0x8000_0000, PHY_CONTROL: 0}
RESET_VALUES.update({0x0010 + index: 0 for index in range(32)})
READ_ONLY = {ID, STATUS, EPOCH_NUMBER}
CORE_HZ = 90e6
MDIO_TIME = 26.0e-6
SYNC = 0x55


class FakeDevice(Transport):
    """Plays the analyzer on the host side of the FT232H.

    Device time moves only inside read(), by the time-out when nothing is
    due, or up to the moment the next scripted bytes become due."""

    def __init__(self, variant=0, rate=20e6, latency=2e-6, min_step=1e-9):
        self.variant = variant
        self.min_step = min_step
        self.rate = rate
        self.latency = latency
        self.now = 0.0
        self.registers = dict(RESET_VALUES)
        self.counters = {}
        self.phys = {}
        self.commands = bytearray()
        self.received = bytearray()
        self.aligned = False
        self.sync_run = 0
        self.answers = []
        self.fifo = bytearray()
        self.pieces = []
        self.index = 0
        self.offset = 0
        self.output = bytearray()
        self.piece_offsets = {}
        self.record_offsets = {}
        self.piece_times = {}
        self.record_bytes = 0
        self.reset_variant = None
        self.frozen_epoch_number = None
        self.junk_after_answers = b""
        self.log = []
        self.reads = 0

        # faults
        self.id_value = None
        self.silent = {}
        self.drop_once = {}
        self.misaddressed = set()
        self.misaddress_count = -1
        self.ignored = set()
        self.mdio_stuck = False
        self.mdio_time = MDIO_TIME
        self.mdio_busy_until = MDIO_TIME
        self.close_at = None
        self.resets = []
        self.done_resets = []
        self.base_epoch = 0
        self.readouts = []
        self.closed = False

    # ------------------------------------------------------------------ script
    def preload(self, data):
        """Bytes already waiting in the FT232H when the program opens."""
        self.fifo += data

    def schedule(self, start, records):
        """Send a list of records from `start` s of device time on."""
        readout = len(self.readouts)
        epoch = int.from_bytes(records[0][1:5], "big") if records and records[0][:1] == b"\xB0" else None
        self.readouts.append((start, epoch))
        time = start
        for record in records:
            self.pieces.append([time, bytes(record), readout])
            time += len(record) / self.rate
        self.pieces.sort(key=lambda piece: piece[0])
        return time

    def reset_core(self, at):
        self.resets.append(at)
        self.resets.sort()

    # ------------------------------------------------------------------ registers
    def epoch_number(self):
        last_reset = self.done_resets[-1] if self.done_resets else None
        number = 0 if last_reset is not None else self.base_epoch
        for start, epoch in self.readouts:
            if start <= self.now and epoch is not None and (last_reset is None or start >= last_reset):
                number = max(number, epoch + 1)
        return number

    def register(self, addr):
        if addr == ID:
            return (0x7E1A_0000 | self.variant) if self.id_value is None else self.id_value
        if addr == EPOCH_NUMBER:
            return self.epoch_number() if self.frozen_epoch_number is None else self.frozen_epoch_number
        if addr == MDIO:
            value = self.registers[MDIO] & 0x7FFF_FFFF
            busy = self.mdio_stuck or self.now < self.mdio_busy_until
            return value | busy << 31
        if 0x0100 <= addr < 0x0190:
            return self.counters.get(addr, 0)
        return self.registers.get(addr, 0)

    def write_register(self, addr, value):
        if addr in READ_ONLY or addr in self.ignored or addr not in self.registers:
            return
        if addr == EPOCH_PERIOD and value == 0:
            return
        if addr == FLOW_LIMIT and not 1 <= value <= 4096:
            return
        if addr == MDIO:
            if self.mdio_stuck or self.now < self.mdio_busy_until:
                return
            phy, reg = value >> 21 & 0x1F, value >> 16 & 0x1F
            if value >> 26 & 1:
                value = value & 0xFFFF_0000 | self.phys.get((phy, reg), 0xFFFF)
            else:
                self.phys[(phy, reg)] = value & 0xFFFF
            self.mdio_busy_until = self.now + self.mdio_time
            self.registers[MDIO] = value & 0x07FF_FFFF
            return
        self.registers[addr] = value

    def _answer(self, kind, addr, record):
        start = self.silent.get((kind, addr))
        if start is not None and self.now >= start:
            return
        start = self.drop_once.get((kind, addr))
        if start is not None and self.now >= start:
            del self.drop_once[(kind, addr)]
            self.log.append((self.now, "dropped", addr, None))
            return
        if (kind, addr) in self.misaddressed and self.misaddress_count != 0:
            self.misaddress_count -= 1
            record = record[:1] + ((addr ^ 0x40) & 0xFFFF).to_bytes(2, "big") + record[3:]
        self.answers.append([self.now + self.latency, bytearray(record) + self.junk_after_answers])

    def _execute(self):
        # Like the bridge after its usb reset, every byte is dropped until
        # seven sync bytes in a row, and a sync byte at a command start is
        # dropped without counting.
        while self.commands and not self.aligned:
            self.sync_run = self.sync_run + 1 if self.commands[0] == SYNC else 0
            self.aligned = self.sync_run >= 7
            del self.commands[:1]
        while self.commands:
            kind = self.commands[0]
            if kind == SYNC:
                del self.commands[:1]
                continue
            if kind == 0x52 and len(self.commands) >= 3:
                addr = int.from_bytes(self.commands[1:3], "big")
                del self.commands[:3]
                value = self.register(addr)
                self.log.append((self.now, "R", addr, value))
                self._answer("R", addr, read_data(addr, value))
            elif kind == 0x57 and len(self.commands) >= 7:
                addr = int.from_bytes(self.commands[1:3], "big")
                value = int.from_bytes(self.commands[3:7], "big")
                del self.commands[:7]
                self.log.append((self.now, "W", addr, value))
                self.write_register(addr, value)
                self._answer("W", addr, write_ack(addr))
            elif kind in (0x52, 0x57):
                return
            else:
                self.log.append((self.now, "bad", kind, None))
                del self.commands[:1]

    # ------------------------------------------------------------------ time
    def _next_event(self):
        times = []
        if self.index < len(self.pieces):
            times.append(self.pieces[self.index][0])
        if self.answers:
            times.append(self.answers[0][0])
        times += [time for time in self.resets if time > self.now]
        if self.close_at is not None:
            times.append(self.close_at)
        if self.now < self.mdio_busy_until:
            times.append(self.mdio_busy_until)
        times = [time for time in times if time > self.now]
        return min(times) if times else None

    def _advance(self, time):
        self.now = max(self.now, time)
        while self.resets and self.resets[0] <= self.now:
            self._apply_reset(self.resets.pop(0))
        if self.close_at is not None and self.now >= self.close_at:
            self.closed = True
            raise LinkClosed("the device closed the link")

    def _apply_reset(self, at):
        self.done_resets.append(at)
        self.registers = dict(RESET_VALUES)
        if self.reset_variant is not None:
            self.variant = self.reset_variant
        self.mdio_busy_until = at + MDIO_TIME
        abandoned = {readout for readout, (start, _) in enumerate(self.readouts) if start < at}
        if self.offset and self.pieces[self.index][2] in abandoned:
            self.index += 1
            self.offset = 0
        self.pieces = self.pieces[:self.index] + [
            piece for piece in self.pieces[self.index:] if piece[2] not in abandoned]

    def _take(self, limit):
        out = bytearray()
        if self.fifo:
            out += self.fifo[:limit]
            del self.fifo[:limit]
        while len(out) < limit:
            if self.offset == 0 and self.answers and self.answers[0][0] <= self.now:
                answer = self.answers[0][1]
                count = min(limit - len(out), len(answer))
                out += answer[:count]
                del answer[:count]
                if not answer:
                    self.answers.pop(0)
                continue
            if self.index < len(self.pieces) and self.pieces[self.index][0] <= self.now:
                piece = self.pieces[self.index][1]
                if self.offset == 0:
                    self.piece_offsets[self.index] = len(self.output) + len(out)
                    self.record_offsets[self.index] = self.record_bytes
                    self.piece_times[self.index] = self.now
                count = min(limit - len(out), len(piece) - self.offset)
                self.record_bytes += count
                out += piece[self.offset:self.offset + count]
                self.offset += count
                if self.offset == len(piece):
                    self.index += 1
                    self.offset = 0
                continue
            break
        self.output += out
        return bytes(out)

    # ------------------------------------------------------------------ transport
    def write(self, data):
        if self.closed:
            raise LinkClosed("the device closed the link")
        self.received += data
        self.commands += data
        self._execute()

    def read(self, limit, timeout):
        if self.closed:
            raise LinkClosed("the device closed the link")
        self.reads += 1
        self._advance(self.now)
        self._execute()
        # A read with a time-out under min_step still moves time by min_step.
        # A lockstep testbench does not, which min_step=0 reproduces.
        deadline = self.now + max(timeout, self.min_step)
        while True:
            data = self._take(limit)
            if data:
                return data
            event = self._next_event()
            if event is None or event > deadline:
                self._advance(deadline)
                return b""
            self._advance(event)
            self._execute()

    def device_time(self):
        return self.now

    def close(self):
        self.closed = True

    # ------------------------------------------------------------------ queries
    def writes(self, addr=None):
        return [(time, a, value) for time, kind, a, value in self.log
                if kind == "W" and (addr is None or a == addr)]

    def reads_of(self, addr):
        return [time for time, kind, a, _ in self.log if kind == "R" and a == addr]

    def aligned_base(self):
        """Offset of the first byte after the first ID answer."""
        pattern = read_data(ID, self.register(ID) if self.id_value is None else self.id_value)
        return self.output.find(pattern) + len(pattern)


# ============================================================================
# Socket of the simulated transport
# ============================================================================

class SimServer:
    """Serves a FakeDevice on the AF_UNIX socket of --sim."""

    def __init__(self, device, wall_delay=0.0):
        self.device = device
        self.wall_delay = wall_delay
        self.folder = tempfile.mkdtemp(prefix="tsa_sim_", dir="/tmp")
        self.path = os.path.join(self.folder, "socket")
        self.listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.listener.bind(self.path)
        self.listener.listen(1)
        self.quit = False
        self.closing = False
        self.error = None
        self.thread = threading.Thread(target=self._serve, daemon=True)
        self.thread.start()

    def _receive(self, connection, count):
        data = bytearray()
        while len(data) < count:
            chunk = connection.recv(count - len(data))
            if not chunk:
                raise EOFError
            data += chunk
        return bytes(data)

    def _serve(self):
        self.listener.settimeout(0.1)
        while True:
            try:
                connection, _ = self.listener.accept()
                break
            except socket.timeout:
                if self.closing:
                    return
            except OSError:
                return
        connection.settimeout(None)
        with connection:
            try:
                while True:
                    kind = self._receive(connection, 1)
                    if kind == b"W":
                        length = struct.unpack("<I", self._receive(connection, 4))[0]
                        self.device.write(self._receive(connection, length))
                    elif kind == b"R":
                        limit, timeout_ps = struct.unpack("<IQ", self._receive(connection, 12))
                        if self.wall_delay:
                            threading.Event().wait(self.wall_delay)
                        try:
                            data = self.device.read(limit, timeout_ps * 1e-12)
                        except LinkClosed:
                            connection.sendall(b"E" + struct.pack("<Q", round(self.device.now * 1e12)))
                            return
                        connection.sendall(b"D" + struct.pack("<QI", round(self.device.now * 1e12), len(data))
                                           + data)
                    elif kind == b"Q":
                        self.quit = True
                        return
                    else:
                        self.error = f"unknown command byte {kind!r}"
                        return
            except (EOFError, OSError, LinkClosed):
                return
            except Exception as error:  # a fault in the fake itself must show in the test
                self.error = repr(error)

    def close(self):
        self.closing = True
        self.thread.join(timeout=5)
        self.listener.close()
        try:
            os.unlink(self.path)
            os.rmdir(self.folder)
        except OSError:
            pass


# ============================================================================
# Program runs
# ============================================================================

PYTHON = "/usr/bin/python3"
PROGRAM = str(HOST / "tsa.py")


def run_program(arguments, device=None, timeout=120, wall_delay=0.0, env=None):
    """Run host/tsa.py on a FakeDevice through --sim, or alone without one."""
    server = SimServer(device, wall_delay) if device is not None else None
    command = [PYTHON, PROGRAM] + (["--sim", server.path] if server else []) + [str(arg) for arg in arguments]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT,
                                env=env)
    finally:
        if server:
            server.close()
    if server and server.error:
        raise AssertionError(f"fake device failed: {server.error}")
    return result
