# ============================================================================
# capture.py : configuration, epoch assembly and live capture
# ============================================================================

import ipaddress
import multiprocessing
import sys
import time
import tomllib
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from . import registers as reg
from .device import BEHIND, CORE_RESET, CUT, GAP, INCOMPLETE, LOST_ANSWER, NO_READOUT, USAGE, HostError
from .records import (BANKS, COUNTERS, EPOCH_BEGIN, EPOCH_END, KEY, NAMES, TRACKER, counter_values,
                      epoch_begin, epoch_end, tracker_entries, words_fit)
from .report import write_epoch
from .transport import EndOfStream

FLOWS = 4096
HOPS = 8
GROUPS = 16
ENTRIES = 64
MIN_WAIT = 1e-6


# ============================================================================
# Configuration file
# ============================================================================

def address_value(text, where):
    if isinstance(text, int) and 0 <= text <= 0xFFFFFFFF:
        return text
    try:
        return int(ipaddress.IPv4Address(text))
    except ValueError:
        raise HostError(f"{where}: '{text}' is not an IPv4 address", USAGE) from None


class Config:
    def __init__(self, values=None, rules=None):
        self.values = values or {}
        self.rules = rules or {}

    @classmethod
    def load(cls, path):
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except OSError as error:
            raise HostError(f"{path}: {error.strerror}", USAGE) from None
        except tomllib.TOMLDecodeError as error:
            raise HostError(f"{path}: {error}", USAGE) from None
        fields = {"epoch_period": reg.EPOCH_PERIOD, "flow_limit": reg.FLOW_LIMIT,
                  "clear_margin": reg.CLEAR_MARGIN, "group_enable": reg.GROUP_ENABLE}
        values, rules = {}, {}
        for name, value in data.items():
            if name == "group":
                continue
            if name not in fields or not isinstance(value, int) or not 0 <= value <= 0xFFFFFFFF:
                raise HostError(f"{path}: '{name} = {value!r}' is not a known key with a 32-bit integer", USAGE)
            values[fields[name]] = value
        for number, rule in enumerate(data.get("group", [])):
            where = f"{path}: group entry {number}"
            index = rule.get("index")
            if not isinstance(index, int) or not 0 <= index < reg.GROUPS or set(rule) - {"index", "prefix", "mask"}:
                raise HostError(f"{where}: needs index 0 to 15 and only prefix and mask", USAGE)
            rules[index] = (address_value(rule.get("prefix", 0), where), address_value(rule.get("mask", 0), where))
        return cls(values, rules)

    def poll_register(self):
        for addr in (reg.EPOCH_PERIOD, reg.FLOW_LIMIT, reg.CLEAR_MARGIN, reg.GROUP_ENABLE):
            if addr in self.values and self.values[addr] != reg.RESET[addr]:
                return addr
        return None

    def apply(self, device):
        """Write every configured register, each checked by WRITE_ACK and read back."""
        if self.rules:
            mask = sum(1 << index for index in self.rules)
            device.write_checked(reg.GROUP_ENABLE, device.read(reg.GROUP_ENABLE) & ~mask)
            for index, (prefix, rule_mask) in sorted(self.rules.items()):
                device.write_checked(reg.GROUP_BASE + 2 * index, prefix)
                device.write_checked(reg.GROUP_BASE + 2 * index + 1, rule_mask)
        for addr in (reg.EPOCH_PERIOD, reg.FLOW_LIMIT, reg.CLEAR_MARGIN, reg.GROUP_ENABLE):
            if addr in self.values:
                device.write_checked(addr, self.values[addr])


# ============================================================================
# Epoch assembly
# ============================================================================

# Readout order: EPOCH_BEGIN, TRACKER of groups 0 to 15, COUNTERS, KEY of
# flows 0 to n - 1, BANKS of flows 0 to n - 1 and hops 0 to 7, EPOCH_END.
STAGES = (TRACKER, COUNTERS, KEY, BANKS, EPOCH_END)
STAGE = {kind: number for number, kind in enumerate(STAGES)}


class Epoch:
    def __init__(self, begin, position, time):
        self.epoch = begin.epoch
        self.tag = begin.tag
        self.flow_limit = begin.flow_limit
        self.flags = None
        self.incomplete = True
        self.begin_byte = position
        self.end_byte = None
        self.begin_ns = round(time * 1e9)
        self.end_ns = None
        self.errors = []
        self.keys = {}
        self.banks = []
        self.trackers = {}
        self.counters = None
        self.faults = []
        self.missing = False
        self.realigned = None
        self.taken = (EPOCH_BEGIN, None)
        self.last = None
        self.before_end = None
        self.next = self.first()

    def sizes(self):
        return (GROUPS, 1, self.flow_limit, HOPS * self.flow_limit, 1)

    def first(self):
        return self.successor((0, -1))

    def successor(self, place):
        """Place of the record that follows `place` in a whole readout."""
        stage, index = place
        sizes = self.sizes()
        index += 1
        while index >= sizes[stage]:
            stage, index = stage + 1, 0
        return stage, index


class Assembler:
    """Collects the records of each readout and judges it whole, incomplete or cut."""

    def __init__(self, finish, begin=None):
        self.finish = finish
        self.begin = begin
        self.current = None
        self.closed = False

    def record(self, position, kind, body, time):
        if self.closed:
            return
        epoch = self.current

        # BANKS in order, the bulk of a readout
        if kind == BANKS and epoch is not None:
            place = (STAGE[BANKS], (body[0] << 8 | body[1]) * HOPS + body[2])
            if place == epoch.next and body[2] < HOPS and words_fit(body):
                epoch.banks.append(body)
                epoch.taken = (BANKS, None)
                epoch.last = place
                epoch.next = epoch.successor(place)
                return

        if kind == EPOCH_BEGIN:
            if epoch is not None and epoch.realigned:
                self.close(CUT, f"no EPOCH_END after a realignment, {epoch.realigned}")
            elif epoch is not None:
                self.close(BEHIND, "EPOCH_END dropped")
            epoch = self.current = Epoch(epoch_begin(body), position, time)
            if epoch.flow_limit > FLOWS:
                epoch.faults.append(f"flow_limit {epoch.flow_limit} above {FLOWS}")
            if self.begin is not None:
                self.begin(epoch)
            return
        if epoch is None:
            return

        label = NAMES[kind]
        problem = None
        if kind == TRACKER:
            group, entries = tracker_entries(body)
            place = (STAGE[TRACKER], group)
            if group >= GROUPS or len(entries) > ENTRIES:
                problem = f"TRACKER of group {group} with {len(entries)} entries"
        elif kind == KEY:
            flow = body[0] << 8 | body[1]
            place = (STAGE[KEY], flow)
            if flow >= epoch.flow_limit:
                problem = f"KEY of flow {flow} at flow_limit {epoch.flow_limit}"
        elif kind == BANKS:
            flow, hop = body[0] << 8 | body[1], body[2]
            place = (STAGE[BANKS], flow * HOPS + hop)
            if flow >= epoch.flow_limit or hop >= HOPS:
                problem = f"BANKS of flow {flow} hop {hop} at flow_limit {epoch.flow_limit}"
            elif not words_fit(body):
                problem = f"BANKS of flow {flow} hop {hop} with a word above 36 bits"
        elif kind == COUNTERS:
            values = counter_values(body)
            place = (STAGE[COUNTERS], 0)
            if len(values) != len(reg.COUNTERS):
                problem = f"COUNTERS with {len(values)} counters"
        else:
            end = epoch_end(body)
            place = (STAGE[EPOCH_END], 0)
            if end.epoch != epoch.epoch:
                epoch.faults.append(f"EPOCH_END of epoch {end.epoch}")
            if end.flags & ~1:
                epoch.faults.append(f"EPOCH_END flags 0x{end.flags:02X}")

        # A field out of range is the mark of a record read out of step, most
        # often one cut by a usb reset, so it is dropped like a framing error.
        if problem is not None:
            self.refused(problem)
            return problem

        if epoch.last is not None and place <= epoch.last:
            epoch.faults.append(f"{label} out of order")
        elif place != epoch.next:
            epoch.missing = True
        if kind == EPOCH_END:
            epoch.before_end = epoch.last
        epoch.last = place
        if kind != EPOCH_END:
            epoch.next = epoch.successor(place)

        if kind == TRACKER:
            epoch.trackers[group] = entries
            epoch.taken = (TRACKER, group)
        elif kind == KEY:
            epoch.keys[flow] = bytes(body[2:])
            epoch.taken = (KEY, flow)
        elif kind == BANKS:
            epoch.banks.append(body)
            epoch.taken = (BANKS, None)
        elif kind == COUNTERS:
            epoch.counters = values
            epoch.taken = (COUNTERS, None)
        else:
            epoch.flags = end.flags
            epoch.end_byte = position
            epoch.end_ns = round(time * 1e9)
            self.judge(epoch)

    def judge(self, epoch):
        if epoch.faults:
            self.close(CUT, epoch.faults[0])
        elif epoch.flags & 1:
            # The clear-only deadline skips every record not yet started, so
            # only a readout cut by it lacks its last record.
            if epoch.before_end is None or epoch.successor(epoch.before_end) != (STAGE[EPOCH_END], 0):
                self.close(BEHIND, "clear-only deadline")
            else:
                self.close(INCOMPLETE, None)
        elif epoch.missing and epoch.realigned:
            self.close(CUT, f"records missing after a realignment, {epoch.realigned}")
        elif epoch.missing:
            self.close(CUT, "records missing")
        else:
            epoch.incomplete = False
            self.close(0, None)

    def cut(self, reason):
        if self.current is not None:
            self.close(CUT, reason)

    def framing_lost(self):
        """Drop the record taken last before a framing error.

        A usb reset that cuts a record lets the parser complete it with the
        head of a later record, and the error usually follows right after it."""
        epoch = self.current
        if epoch is None:
            return
        kind, key = epoch.taken
        if kind == EPOCH_BEGIN:
            self.close(CUT, "framing lost right after EPOCH_BEGIN")
            return
        if kind == BANKS:
            epoch.banks.pop()
        elif kind == KEY:
            del epoch.keys[key]
        elif kind == TRACKER:
            del epoch.trackers[key]
        elif kind == COUNTERS:
            epoch.counters = None
        epoch.taken = (None, None)
        epoch.missing = True

    def refused(self, problem):
        """Leave out a record with a field out of range."""
        epoch = self.current
        if epoch.taken[0] == EPOCH_BEGIN:
            self.close(CUT, f"framing lost right after EPOCH_BEGIN, {problem}")
            return
        epoch.taken = (None, None)
        epoch.missing = True

    def realigned(self, reason):
        """A realignment leaves the readout open, to be judged at its EPOCH_END."""
        if self.current is not None and self.current.realigned is None:
            self.current.realigned = reason

    def close(self, status, reason):
        epoch, self.current = self.current, None
        self.finish(epoch, status, reason)


# ============================================================================
# Live capture
# ============================================================================

LABELS = {0: "whole", INCOMPLETE: "incomplete", BEHIND: "incomplete, host behind", CUT: "cut"}


def start_writers(count):
    """Processes that write the file sets.

    They are forked before the transport is opened, so that they hold no copy
    of its socket or USB handle and no library thread, and they are started
    at once, so that their start-up does not hold up the stream."""
    pool = ProcessPoolExecutor(count, mp_context=multiprocessing.get_context("fork"))
    for job in [pool.submit(time.sleep, 0.01) for _ in range(count)]:
        job.result()
    return pool


class Capture:
    def __init__(self, device, out, config=None, epochs=None, poll=True, verbose=False, writers=2, pool=None):
        self.device = device
        self.out = Path(out)
        self.config = config or Config()
        self.epochs = epochs
        self.poll = poll
        self.verbose = verbose
        self.writers = writers
        self.pool = pool
        self.pending = []
        self.sequence = 0
        self.ended = 0
        self.status = 0
        self.last_number = None
        self.last_begin = None
        self.reset_seen = False
        self.restart = False
        self.quiet_from = 0.0
        self.device.sink = Assembler(self.finish, self.begin)

    def event(self, status, message):
        print(f"tsa: {message}", file=sys.stderr)
        if not self.status:
            self.status = status

    # ------------------------------------------------------------------------
    # Epochs
    # ------------------------------------------------------------------------

    def begin(self, epoch):
        last, self.last_begin = self.last_begin, epoch.epoch
        if last is None or epoch.epoch == last + 1:
            self.reset_seen = False
            return
        if epoch.epoch > last + 1:
            self.event(GAP, f"epochs {last + 1} to {epoch.epoch - 1} missing")
        elif not self.reset_seen:
            self.restart = True
        self.reset_seen = False

    def finish(self, epoch, status, reason):
        self.ended += 1
        if self.epochs is not None and self.ended >= self.epochs:
            self.device.sink.closed = True
        if status == CUT:
            self.event(CUT, f"epoch {epoch.epoch} cut ({reason})")
        elif status == BEHIND:
            self.event(BEHIND, f"host behind in epoch {epoch.epoch} ({reason})")
        elif status == INCOMPLETE:
            self.event(INCOMPLETE, f"epoch {epoch.epoch} incomplete (flags bit 0)")
        if self.verbose:
            lapse = "" if epoch.end_ns is None else f", {(epoch.end_ns - epoch.begin_ns) / 1e6:.1f} ms from begin to end"
            print(f"epoch {epoch.epoch}: {LABELS[status]}, {len(epoch.banks)} BANKS records{lapse}")
        if status == CUT or (status == BEHIND and epoch.flags is None):
            return
        epoch.banks = b"".join(epoch.banks)
        folder = self.out / f"{self.sequence:04d}_epoch{epoch.epoch}"
        self.sequence += 1
        if self.pool is None:
            write_epoch(folder, epoch, LABELS[status])
        else:
            self.pending.append(self.pool.submit(write_epoch, folder, epoch, LABELS[status]))
            self.reap()

    def reap(self, wait=False):
        # Keep at most two file sets per writer in flight, to bound memory.
        while self.pending and (wait or self.pending[0].done() or len(self.pending) > 2 * self.writers):
            self.pending.pop(0).result()

    # ------------------------------------------------------------------------
    # Polls
    # ------------------------------------------------------------------------

    def recover(self):
        """Write the configuration again after a core reset."""
        self.reset_seen = True
        self.config.apply(self.device)
        self.last_number = self.device.read(reg.EPOCH_NUMBER)
        self.quiet_from = self.device.now()

    def check(self):
        """Poll EPOCH_NUMBER and one configured register for a core reset."""
        watched = self.config.poll_register()
        for attempt in (0, 1):
            try:
                number = self.device.read(reg.EPOCH_NUMBER)
                value = self.device.read(watched) if watched is not None else None
                break
            except HostError as error:
                if error.status != LOST_ANSWER or attempt:
                    raise
                self.event(LOST_ANSWER, f"{error}, stream taken as cut")
                self.device.realign("lost answer to a poll")
                self.quiet_from = self.device.now()
        reset = self.last_number is not None and number < self.last_number
        if watched is not None and value == reg.RESET[watched]:
            reset = True
        self.last_number = number
        if reset:
            # The device abandons its readout at a core reset.
            self.event(CORE_RESET, "core reset seen, configuration written again")
            self.device.sink.cut("core reset seen")
            self.device.realign("core reset seen")
            self.recover()

    # ------------------------------------------------------------------------
    # Main loop
    # ------------------------------------------------------------------------

    def start(self):
        if self.writers and self.pool is None:
            self.pool = start_writers(self.writers)

    def stop(self):
        if self.pool is not None:
            pool, self.pool = self.pool, None
            try:
                self.reap(wait=True)
            finally:
                pool.shutdown()

    def run(self):
        self.start()
        try:
            return self.loop()
        finally:
            self.stop()

    def loop(self):
        device = self.device
        self.config.apply(device)
        period = device.read(reg.EPOCH_PERIOD) / reg.CORE_HZ
        interval = period / 4
        limit = 3 * period
        next_poll = device.now() + interval
        self.quiet_from = device.now()
        try:
            while self.epochs is None or self.ended < self.epochs:
                # A lockstep testbench moves on only for a time-out above zero.
                wait = interval
                if self.poll:
                    wait = min(max(next_poll - device.now(), MIN_WAIT), interval)
                device.pump(wait)
                if self.restart:
                    self.restart = False
                    self.event(CORE_RESET, "core reset seen, configuration written again")
                    self.recover()
                if self.pending:
                    self.reap()
                if self.poll and device.now() >= next_poll:
                    self.check()
                    next_poll = device.now() + interval
                waited_from = max(self.quiet_from, device.last_record or 0.0)
                if device.now() - waited_from > limit:
                    device.sink.cut(f"no record within {limit:.3g} s")
                    raise HostError(f"no epoch readout within {limit:.3g} s (is CONTROL.readout_enable set?)",
                                    NO_READOUT)
        except (KeyboardInterrupt, EndOfStream):
            device.sink.cut("capture stopped")
        return self.status
