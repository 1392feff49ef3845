#!/usr/bin/env python3
# ============================================================================
# replay.py : full-size readout streams paced at device rate
# ============================================================================

import argparse
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.reference import (  # noqa: E402
    BANKS_FIRST_ORDER, BINS, INCOMPLETE, MAXIMA_WORD, READOUT_ORDER, TRACKERS_FIRST_ORDER, BanksRecord,
    CountersRecord, EpochBegin, EpochEnd, KeyRecord, TrackerRecord, encode_record)
from model.report import write_report  # noqa: E402
from tools.tsa_readout import decode  # noqa: E402

FLOWS = 4096
HOPS = 8
GROUPS = 16
COUNTERS = 144

# Reset values of EPOCH_PERIOD and CLEAR_MARGIN, core clock, and the bytes
# that the engine can run ahead of the host (response FIFO less one record)
EPOCH_PERIOD = 90_000_000
CLEAR_MARGIN = 1_048_576
CORE_HZ = 90e6
SLOT_CYCLES = 32
BANK_WORDS = 16
AHEAD_BYTES = 2048 - 579

# Readout orders by name: that of Specification 7.4, and those of earlier
# devices
ORDERS = {
    "trackers-counters-first": READOUT_ORDER,
    "trackers-first": TRACKERS_FIRST_ORDER,
    "banks-first": BANKS_FIRST_ORDER,
}

# ============================================================================
# Readout encoder
# ============================================================================


LINK_FULL = 0xFFFFF
SWITCHES = 64


def switch_pool(rng):
    """IDs of the switches that the flows cross, with 0 and 0xFFFF among them."""
    return [0x0000, 0xFFFF] + rng.sample(range(1, 0xFFFF), SWITCHES - 2)


def hop_counts(rng, hop):
    """Queue and link bin counts of one hop.

    A few hops get one or two link bins past the 20-bit count, and a few get
    a saturated link bin that does not add up with the queue total, so that
    the report's recovery meets both."""
    queue = [rng.randrange(1 << rng.randrange(1, 20)) if rng.random() < 0.5 else 0 for _ in range(BINS)]
    draw = rng.random()
    if draw < 0.001:
        for index in rng.sample(range(BINS), 1 + (draw < 0.0005)):
            queue[index] = rng.randrange(LINK_FULL, 3 * LINK_FULL)
    elif draw < 0.0012:
        queue[rng.randrange(BINS)] = rng.randrange(1 << 36)
    if not any(queue):
        queue[rng.randrange(BINS)] = 1
    link = list(queue)
    rng.shuffle(link)
    if hop and 0.0012 <= draw < 0.0015:
        link[rng.randrange(BINS)] = LINK_FULL
    return queue, link


def hop_words(flow, hop, rng, switch, pool):
    """The 32 words of one flow and hop in the word map of Specification 5.1."""
    banks = [[0] * 16, [0] * 16]
    queue_bank = (hop ^ flow) & 1
    link_bank = 1 - queue_bank
    queue, link = hop_counts(rng, hop)
    banks[queue_bank][:BINS] = queue
    queue_max = rng.randrange(1 << 18)
    if hop == 0:
        banks[link_bank][MAXIMA_WORD] = queue_max << 18 | switch
        return banks[0] + banks[1]

    other = rng.choice(pool) if rng.random() < 0.003 else switch
    for index, count in enumerate(link):
        if count:
            owner = other if index & 1 else switch
            banks[link_bank][index] = owner << 20 | min(count, LINK_FULL)
    banks[queue_bank][MAXIMA_WORD] = queue_max << 18 | rng.randrange(1 << 18)
    return banks[0] + banks[1]


def epoch_records(epoch, flows, rng, order=READOUT_ORDER):
    """Records of one whole readout in `order`.

    Each flow crosses one to eight switches of a small pool, so that the
    switch and link rankings sum many flows, and a few paths skip a hop."""
    pool = switch_pool(rng)
    keys = [KeyRecord(flow, rng.randbytes(13)) for flow in range(flows)]
    banks = []
    for flow in range(flows):
        length = rng.randint(1, HOPS)
        for hop in range(HOPS):
            if hop < length and rng.random() > 0.01:
                words = hop_words(flow, hop, rng, rng.choice(pool), pool)
            else:
                words = [0] * 32
            banks.append(BanksRecord(flow, hop, tuple(words)))
    trackers = []
    for group in range(GROUPS):
        entries = tuple((rng.randrange(1 << 32) << 40) | (rng.randrange(flows) << 27) | rng.randrange(1 << 27)
                        for _ in range(64))
        trackers.append(TrackerRecord(group, entries))
    counters = CountersRecord(tuple(rng.randrange(1 << 20) for _ in range(COUNTERS)))

    parts = {EpochBegin: [EpochBegin(epoch, epoch & 1, flows)], TrackerRecord: trackers, CountersRecord: [counters],
             KeyRecord: keys, BanksRecord: banks, EpochEnd: [EpochEnd(epoch, 0)]}
    return [record for kind in order for record in parts[kind]]


# ============================================================================
# Clear-only deadline
# ============================================================================

def deadline_cut(records, rate, period=EPOCH_PERIOD, margin=CLEAR_MARGIN, ahead=AHEAD_BYTES):
    """Index of the first record that the clear-only deadline drops for a host
    that reads `rate` bytes per second from the readout start on, or None.

    Before each record but EPOCH_BEGIN and EPOCH_END the engine compares
    (words left) x 32 + CLEAR_MARGIN with the cycles left, at the time the
    host has taken all but `ahead` bytes of the records before it. The SRAM pace is not
    modelled, so the figures hold for a host below 28.8 MB/s."""
    pairs = sum(isinstance(record, BanksRecord) for record in records)
    sent = 0
    for index, record in enumerate(records):
        if not isinstance(record, (EpochBegin, EpochEnd)):
            cycles = max(0, sent - ahead) / rate * CORE_HZ
            if pairs * BANK_WORDS * SLOT_CYCLES + margin >= period - cycles:
                return index
        if isinstance(record, BanksRecord):
            pairs -= 1
        sent += len(encode_record(record))
    return None


def cut_records(records, index):
    """The records sent when the deadline drops record `index` on."""
    if index is None:
        return records
    end = records[-1]
    return records[:index] + [EpochEnd(end.epoch, end.flags | INCOMPLETE)]


def encode_epochs(count, flows, seed, order=READOUT_ORDER, rate=None):
    rng = random.Random(seed)
    stream = bytearray()
    cuts = []
    for epoch in range(count):
        records = epoch_records(epoch, flows, rng, order)
        cut = deadline_cut(records, rate) if rate else None
        cuts.append((records, cut))
        stream += b"".join(encode_record(record) for record in cut_records(records, cut))
    return bytes(stream), cuts


# ============================================================================
# Paced stand-in transport
# ============================================================================

class PacedTransport:
    """Transport of the host API that hands out a stream at a fixed device rate.

    Device time moves only inside read(), so the host's decoding and file
    writing are charged to it as backlog rather than as device time."""

    def __init__(self, stream, rate):
        self.stream = stream
        self.rate = rate
        self.offset = 0
        self.now = 0.0
        self.started = time.monotonic()
        self.backlog_max = 0
        self.written = bytearray()

    def device_time(self):
        return self.now

    def produced(self):
        return min(len(self.stream), int(self.now * self.rate))

    def write(self, data):
        self.written += data

    def read(self, limit, timeout):
        # Device time follows wall time, so a slow host lets bytes pile up.
        self.now = max(self.now, time.monotonic() - self.started)
        if self.offset >= len(self.stream):
            self.now += timeout
            return b""
        if self.produced() <= self.offset:
            wait = (self.offset + 1) / self.rate - self.now
            if wait > timeout:
                self.now += timeout
                return b""
            time.sleep(max(0.0, wait))
            self.now = max(self.now + wait, time.monotonic() - self.started)
        self.backlog_max = max(self.backlog_max, self.produced() - self.offset)
        end = min(self.produced(), self.offset + limit)
        chunk = self.stream[self.offset:end]
        self.offset = end
        return chunk

    def close(self):
        pass


# ============================================================================
# Expected files
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Encode full-size readouts and write the files the model expects.")
    parser.add_argument("--epochs", type=int, default=10)
    parser.add_argument("--flows", type=int, default=FLOWS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--order", choices=list(ORDERS), default="trackers-counters-first",
                        help="readout order of the encoded epochs")
    parser.add_argument("--host-rate", type=float,
                        help="host read rate in MB/s, cutting each epoch at the clear-only deadline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    started = time.monotonic()
    order = ORDERS[args.order]
    rate = args.host_rate * 1e6 if args.host_rate else None
    stream, cuts = encode_epochs(args.epochs, args.flows, args.seed, order, rate)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stream.bin").write_bytes(stream)
    _, epochs = decode(stream, None, readout_order=order)
    write_report(folder / "expected", epochs)
    if rate:
        for epoch, (records, cut) in zip(epochs, cuts):
            banks = sum(isinstance(record, BanksRecord) for record in records)
            sent = sum(isinstance(record, BanksRecord) for record in records[:cut])
            print(f"epoch {epoch['epoch']}: {'complete' if cut is None else 'cut'} at {args.host_rate} MB/s, "
                  f"{sent} of {banks} BANKS records, {len(epoch['trackers'])} TRACKER records, "
                  f"COUNTERS {'sent' if epoch['counters'] else 'lost'}")
    broken = [epoch for epoch in epochs if epoch["errors"] or (epoch["incomplete"] and not rate)]
    for epoch in broken:
        print(f"replay: epoch {epoch['epoch']}: {'; '.join(epoch['errors']) or 'incomplete'}", file=sys.stderr)
    if len(epochs) != args.epochs or broken:
        print(f"replay: the model decoded {len(epochs)} epochs, {len(broken)} with errors", file=sys.stderr)
        return 1
    print(f"{args.epochs} epochs of {args.flows} flows, {len(stream)} bytes, "
          f"{len(stream) / args.epochs:.0f} per epoch, expected files in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
