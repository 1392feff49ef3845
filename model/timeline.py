# ============================================================================
# timeline.py : reference run of a case against swap instants
# ============================================================================

from dataclasses import dataclass, field

from model.case import CORE_NS
from model.reference import (Analyzer, CLEAR_SPAN_LOG2, CountersRecord, REGISTER_RESET, REG_EPOCH_PERIOD,
                             REG_PORT_COUNTERS, REG_GLOBAL_COUNTERS, PORT_COUNTER, PORTS)

ADMIT_NS = 3000
WRITE_EFFECT_NS = 1000
READ_WINDOW_NS = 5000
RESET_MARGIN_NS = 5000
RX_MARGIN_NS = 2000
# A frame whose preamble starts this long after a receive or transmit reset
# request ends meets FIFOs that are open again (the synchronizer and the
# FIFO reset handshake take about 100 ns).
JOIN_NS = 200
# The PHY starts a frame up to one RXC period after its case time
PLAYER_SLACK_NS = 50
REJOIN_NS = 40000
CLOCK_LOST_DELAY_NS = 10000


# ----------------------------------------------------------------------------
# Swap prediction
# ----------------------------------------------------------------------------

def core_resets(case):
    return sorted(event.time for event in case.events if event.kind == "reset" and event.target == "core")


def predict_swaps(case, init_ns=0.0):
    """Expected swap times of an ideal device.

    The timer compares the cycles since the last swap with EPOCH_PERIOD in
    every cycle, so a write (taken as effective 1 us after its host time)
    also applies to the running epoch, and ends it at once when it is
    already longer. A write of 0 is ignored. A core reset returns the period
    to its reset value; the timer then starts at the end of the reset plus
    `init_ns`.
    """
    end = case.end_time()
    resets = [(event.time, event.time + event.value) for event in case.events
              if event.kind == "reset" and event.target == "core"]
    starts = [0.0] + [stop + init_ns for _, stop in resets]
    limits = [start for start, _ in resets] + [end]
    swaps = []
    for start, limit in zip(starts, limits):
        writes = [(command.time + WRITE_EFFECT_NS, command.data) for command in case.commands
                  if command.kind == "W" and command.addr == REG_EPOCH_PERIOD and command.data > 0
                  and start <= command.time < limit]
        pieces = [(start, REGISTER_RESET[REG_EPOCH_PERIOD])] + writes
        last = start
        for index, (begin, period) in enumerate(pieces):
            stop = pieces[index + 1][0] if index + 1 < len(pieces) else limit
            time = max(begin, last + period * CORE_NS)
            while time < stop:
                swaps.append(time)
                last = time
                time += period * CORE_NS
    return swaps


# ----------------------------------------------------------------------------
# Disturbed frames
# ----------------------------------------------------------------------------

def rx_resets(case):
    """(port, start, end) of every forced receive reset."""
    return [(int(event.target[2:]), event.time, event.time + event.value) for event in case.events
            if event.kind == "reset" and event.target.startswith("rx")]


def dropped_frames(case):
    """Frames played wholly inside a forced receive reset of their port,
    which the port must not receive, as a set of (port, line)."""
    result = set()
    for port, start, stop in rx_resets(case):
        for frame in case.port_frames(port):
            if frame.start > start + PLAYER_SLACK_NS and frame.end < stop - PLAYER_SLACK_NS:
                result.add((frame.port, frame.line))
    return result


def disturbed_frames(case, init_done, offered=()):
    """Frames whose fate depends on a reset or clock loss, as a set of
    (port, line). `init_done` lists the init_done instants of the run.
    `offered` holds the frames that the testbench placed in the first cycle
    after a receive release; they are handled like any other frame."""
    windows = []
    for event in case.events:
        if event.kind == "reset" and event.target == "core":
            after = [time for time in init_done if time > event.time]
            stop = (after[0] if after else float("inf")) + RESET_MARGIN_NS
            windows += [(port, event.time - RESET_MARGIN_NS, stop) for port in range(PORTS)]
        elif event.kind == "clockstop":
            port = int(event.target)
            windows.append((port, event.time - RX_MARGIN_NS, event.time + event.value + REJOIN_NS))
    for port, start, stop in rx_resets(case):
        windows.append((port, start - RX_MARGIN_NS, stop + JOIN_NS))
    skipped = dropped_frames(case) | set(offered)
    result = set()
    for frame in case.frames:
        for port, start, stop in windows:
            if frame.port == port and frame.end > start and frame.start < stop:
                result.add((frame.port, frame.line))
    return result - skipped


def disturbed_forwarding(case, init_done, offered=(), silent=()):
    """Frames whose forwarded copy depends on a reset or clock loss. The
    frames in `offered` are forwarded like any other, and those in `silent`
    or dropped by a receive reset must leave no copy."""
    result = disturbed_frames(case, init_done, offered)
    for event in case.events:
        if event.kind == "reset" and event.target == "tx":
            for frame in case.frames:
                if frame.end + 2 * RX_MARGIN_NS > event.time and frame.start < event.time + event.value + JOIN_NS:
                    result.add((frame.port, frame.line))
    return result - set(silent) - set(offered) - dropped_frames(case)


# ----------------------------------------------------------------------------
# Reference run
# ----------------------------------------------------------------------------

def preload_word(event):
    """(bank, address, value) of a preload event, whose target is "a:<hex
    address>" or "b:<hex address>" and whose value is the 36-bit word."""
    bank, _, address = event.target.partition(":")
    value = int(event.value)
    if bank not in ("a", "b") or not address or value != event.value or not 0 <= value < 1 << 36:
        raise ValueError(f"preload {event.target} {event.value} cannot be parsed")
    address = int(address, 16)
    if not 0 <= address < 1 << 20:
        raise ValueError(f"preload address {event.target} out of range")
    return "ab".index(bank), address, value


@dataclass
class Readout:
    swap_time: float
    segment: int
    records: list
    counters_low: tuple


@dataclass
class Response:
    command: object
    low: int
    high: int
    is_counter: bool


@dataclass
class Expected:
    readouts: list = field(default_factory=list)
    responses: list = field(default_factory=list)
    snapshots: dict = field(default_factory=dict)
    epochs_of_frames: dict = field(default_factory=dict)
    ambiguous: list = field(default_factory=list)
    analyzer: object = None


def run_reference(case, swaps, init_done, variant="A", checkpoints=(), guard_check=True,
                  response_times=None, offered=()):
    """Drive the reference through a case.

    `swaps` are the swap instants in ns, `init_done` the init_done instants
    (one per segment). Two analyzers run side by side: the low one ignores
    disturbed frames, the high one counts each of them as received and also
    as aborted, so every counter of the device must lie between them.
    `checkpoints` are times at which both counter blocks are kept in
    Expected.snapshots as (low, high). `response_times` maps a command's
    index to the time its answer arrived; a read is taken somewhere between
    its command and its answer, so its window closes after the answer.
    A write whose answer comes after a core reset that followed its command
    is applied at its answer. `offered` lists the frames placed in the
    first cycle after a receive release, which are not disturbed. Frames
    wholly inside a receive reset reach neither analyzer.
    """
    guard = case.params.get("guard_ns", 10000)
    span = case.params.get("clear_span_log2", CLEAR_SPAN_LOG2)
    disturbed = disturbed_frames(case, init_done, offered)
    dropped = dropped_frames(case)
    expected = Expected()

    events = []
    for time in core_resets(case):
        events.append((time, 0, "reset", None))
    for time in swaps:
        events.append((time, 1, "swap", None))
    for frame in case.frames:
        if (frame.port, frame.line) not in dropped:
            events.append((frame.end + ADMIT_NS, 3, "frame", frame))
    for event in case.events:
        if event.kind == "clockstop":
            events.append((event.time + CLOCK_LOST_DELAY_NS, 3, "clock_lost", int(event.target)))
        elif event.kind == "preload":
            events.append((event.time, 2, "preload", preload_word(event)))
    # A write that a core reset leaves unanswered is sent again after the
    # realignment, so it takes effect at its answer.
    resets = core_resets(case)
    for index, command in enumerate(case.commands):
        if command.kind == "W":
            answered = (response_times or {}).get(index, command.time)
            cut = any(command.time <= reset < answered for reset in resets)
            events.append((answered if cut else command.time, 2, "write", command))
        elif command.kind == "R":
            events.append((command.time - READ_WINDOW_NS, 4, "read_low", index))
            answered = (response_times or {}).get(index, command.time)
            events.append((max(answered, command.time) + READ_WINDOW_NS, 4, "read_high", index))
    for time in checkpoints:
        events.append((time, 5, "checkpoint", time))
    events.sort(key=lambda item: (item[0], item[1]))

    low, high = Analyzer(variant, span), Analyzer(variant, span)
    segment = 0
    epoch_start = {}
    reads = {}
    for time, _, kind, item in events:
        if kind == "reset":
            low, high = Analyzer(variant, span), Analyzer(variant, span)
            segment += 1
        elif kind == "swap":
            records = low.swap()
            high.swap()
            counters = next((r.values for r in records if isinstance(r, CountersRecord)), None)
            expected.readouts.append(Readout(time, segment, records, counters))
        elif kind == "frame":
            key = (item.port, item.line)
            if key in disturbed:
                high.receive(item.port, item.data, item.rxer_pos)
                high.port_counters[item.port][PORT_COUNTER["aborted"]] += 1
                continue
            low.receive(item.port, item.data, item.rxer_pos)
            high.receive(item.port, item.data, item.rxer_pos)
            expected.epochs_of_frames[key] = (segment, low.epoch)
            if guard_check:
                near = [swap for swap in swaps if abs(swap - time) < guard]
                if near:
                    expected.ambiguous.append((item, near[0]))
        elif kind == "clock_lost":
            for analyzer in (low, high):
                analyzer.port_counters[item][PORT_COUNTER["clock_lost"]] += 1
        elif kind == "write":
            low.write(item.addr, item.data)
            high.write(item.addr, item.data)
        elif kind == "read_low":
            addr = case.commands[item].addr
            reads[item] = (low.read(addr), None)
        elif kind == "read_high":
            addr = case.commands[item].addr
            is_counter = REG_PORT_COUNTERS <= addr < REG_GLOBAL_COUNTERS + 16
            source = high if is_counter else low
            reads[item] = (reads[item][0], source.read(addr))
        elif kind == "checkpoint":
            expected.snapshots[item] = (low.counter_block(), high.counter_block())
        elif kind == "preload":
            bank, address, value = item
            for analyzer in (low, high):
                analyzer.banks[bank][address] = value

    for index, command in enumerate(case.commands):
        if command.kind == "W":
            expected.responses.append(Response(command, 0, 0, False))
        elif command.kind == "R":
            value_low, value_high = reads[index]
            is_counter = REG_PORT_COUNTERS <= command.addr < REG_GLOBAL_COUNTERS + 16
            expected.responses.append(Response(command, value_low, value_high, is_counter))
    expected.analyzer = low
    return expected
