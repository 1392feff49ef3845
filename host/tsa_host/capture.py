# ============================================================================
# capture.py : configuration, epoch assembly and live capture
# ============================================================================

import ipaddress
import sys
import tomllib
from pathlib import Path

from . import registers as reg
from .device import (BEHIND, CORE_RESET, CUT, GAP, INCOMPLETE, NO_READOUT, USAGE, HostError)
from .records import Banks, Counters, EpochBegin, EpochEnd, Key, Tracker
from .report import write_epoch


# ============================================================================
# Configuration file
# ============================================================================

def address_value(text, where):
    if isinstance(text, int):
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

class Epoch:
    def __init__(self, begin, offset):
        self.epoch = begin.epoch
        self.tag = begin.tag
        self.flow_limit = begin.flow_limit
        self.keys = {}
        self.banks = {}
        self.trackers = {}
        self.counters = None
        self.flags = None
        self.begin_byte = offset
        self.end_byte = None
        self.errors = []
        self.faults = []
        self.stage = 0
        self.next_key = 0
        self.next_bank = (0, 0)
        self.next_group = 0


STAGES = {Key: 1, Banks: 2, Tracker: 3, Counters: 4, EpochEnd: 5}
LABELS = {Key: "KEY", Banks: "BANKS", Tracker: "TRACKER", Counters: "COUNTERS", EpochEnd: "EPOCH_END"}


class Assembler:
    """Collects the records of each readout and judges it whole, incomplete or cut."""

    def __init__(self, finish):
        self.finish = finish
        self.current = None

    def record(self, offset, record):
        kind = type(record)
        if kind is EpochBegin:
            if self.current is not None:
                self.current.errors.append("EPOCH_BEGIN before EPOCH_END of the previous epoch")
                self.close(BEHIND, "its EPOCH_END was dropped")
            self.current = Epoch(record, offset)
            return
        epoch = self.current
        if epoch is None:
            return
        if STAGES[kind] < epoch.stage:
            epoch.errors.append(f"{LABELS[kind]} after a later record type")
        epoch.stage = STAGES[kind]

        if kind is Key:
            if record.flow in epoch.keys:
                epoch.errors.append(f"KEY for flow {record.flow} sent twice")
            if record.flow != epoch.next_key:
                epoch.faults.append(f"KEY of flow {record.flow} where {epoch.next_key} was due")
            epoch.next_key = record.flow + 1
            epoch.keys[record.flow] = record.key
        elif kind is Banks:
            place = (record.flow, record.hop)
            if place in epoch.banks:
                epoch.errors.append(f"BANKS for flow {record.flow} hop {record.hop} sent twice")
            if place != epoch.next_bank:
                epoch.faults.append(f"BANKS of flow {record.flow} hop {record.hop} out of order")
            epoch.next_bank = (record.flow + (record.hop + 1) // 8, (record.hop + 1) % 8)
            epoch.banks[place] = record.words
        elif kind is Tracker:
            if record.group != epoch.next_group or len(record.entries) > 64:
                epoch.faults.append(f"TRACKER of group {record.group} out of order or over 64 entries")
            epoch.next_group = record.group + 1
            epoch.trackers[record.group] = record.entries
        elif kind is Counters:
            if len(record.values) != len(reg.COUNTERS):
                epoch.errors.append(f"COUNTERS record holds {len(record.values)} counters, "
                                    f"{len(reg.COUNTERS)} expected")
            epoch.counters = record.values
        else:
            epoch.flags = record.flags
            epoch.end_byte = offset
            if record.epoch != epoch.epoch:
                epoch.errors.append(f"EPOCH_END number {record.epoch} after EPOCH_BEGIN {epoch.epoch}")
            self.judge(epoch)

    def judge(self, epoch):
        count = epoch.flow_limit
        if epoch.flags & 1:
            if epoch.counters is None:
                self.close(BEHIND, "clear-only deadline, no COUNTERS record")
            else:
                self.close(INCOMPLETE, "flags bit 0")
            return
        missing = []
        if len(epoch.keys) != count:
            missing.append(f"{len(epoch.keys)} KEY of {count}")
        if len(epoch.banks) != 8 * count:
            missing.append(f"{len(epoch.banks)} BANKS of {8 * count}")
        if len(epoch.trackers) != 16:
            missing.append(f"{len(epoch.trackers)} TRACKER of 16")
        if epoch.counters is None:
            missing.append("no COUNTERS")
        problems = epoch.errors + epoch.faults + missing
        if problems:
            self.close(CUT, "; ".join(problems))
        else:
            self.close(0, None)

    def cut(self, reason):
        if self.current is not None:
            self.current.errors.append("stream ends inside the readout")
            self.close(CUT, reason)

    def close(self, status, reason):
        epoch, self.current = self.current, None
        self.finish(epoch, status, reason)


# ============================================================================
# Live capture
# ============================================================================

MESSAGES = {INCOMPLETE: "epoch {} incomplete (flags bit 0)", BEHIND: "host behind in epoch {}",
            CUT: "epoch {} cut"}


class Capture:
    def __init__(self, device, out, config=None, epochs=None, poll=True, verbose=False):
        self.device = device
        self.out = Path(out)
        self.config = config or Config()
        self.epochs = epochs
        self.poll = poll
        self.verbose = verbose
        self.sequence = 0
        self.status = 0
        self.last_epoch = None
        self.last_number = None
        self.reset_seen = False
        self.device.sink = Assembler(self.finish)

    def event(self, status, message):
        print(f"tsa: {message}", file=sys.stderr)
        if not self.status:
            self.status = status

    def finish(self, epoch, status, reason):
        if self.last_epoch is not None and epoch.epoch != self.last_epoch + 1:
            if epoch.epoch == 0 and not self.reset_seen:
                self.event(CORE_RESET, "epoch numbers restarted at 0, core reset seen")
            elif epoch.epoch > self.last_epoch + 1:
                self.event(GAP, f"epochs {self.last_epoch + 1} to {epoch.epoch - 1} missing")
        self.reset_seen = False
        self.last_epoch = epoch.epoch
        if status:
            self.event(status, MESSAGES[status].format(epoch.epoch))
            if reason:
                print(f"tsa:   ({reason})", file=sys.stderr)
        label = {0: "whole", INCOMPLETE: "incomplete", BEHIND: "incomplete, host behind", CUT: "cut"}[status]
        folder = write_epoch(self.out / f"{self.sequence:04d}_epoch{epoch.epoch}", epoch, label)
        self.sequence += 1
        if self.verbose:
            print(f"{folder}: {label}, {len(epoch.banks)} hops")

    def check(self):
        """Poll EPOCH_NUMBER and one configured register for a core reset."""
        number = self.device.read(reg.EPOCH_NUMBER)
        watched = self.config.poll_register()
        reset = self.last_number is not None and number < self.last_number
        if watched is not None and self.device.read(watched) == reg.RESET[watched]:
            reset = True
        self.last_number = number
        if reset:
            self.event(CORE_RESET, "core reset seen, configuration written again")
            self.reset_seen = True
            self.device.realign("core reset seen")
            self.config.apply(self.device)
            self.last_number = self.device.read(reg.EPOCH_NUMBER)

    def run(self):
        device = self.device
        self.config.apply(device)
        period = device.read(reg.EPOCH_PERIOD) / reg.CORE_HZ
        interval = period / 4
        next_poll = device.now() + interval
        waited_from = device.now()
        while self.epochs is None or self.sequence < self.epochs:
            before = self.sequence
            device.pump(max(min(next_poll - device.now(), interval), 0.0))
            if self.sequence != before or device.sink.current is not None:
                waited_from = device.now()
            if self.poll and device.now() >= next_poll:
                self.check()
                next_poll = device.now() + interval
            if device.now() - waited_from > 3 * period + 0.5:
                raise HostError(f"no epoch readout within {3 * period + 0.5:.3g} s "
                                f"(is CONTROL.readout_enable set?)", NO_READOUT)
        return self.status
