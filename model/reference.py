# ============================================================================
# reference.py : classification, flow table, bins, trackers and readout
# ============================================================================

import heapq
import struct
import zlib
from dataclasses import dataclass, field

from model.frames import SIGNATURE, ETH_IPV4, INNER_TPID, OUTER_TPIDS, fcs, fcs_ok

# ----------------------------------------------------------------------------
# Sizes and register map
# ----------------------------------------------------------------------------

PORTS = 8
FLOWS = 4096
HOPS = 8
BINS = 14
GROUPS = 16
HEAP_SIZE = 64
MAXIMA_WORD = 14
BIN_MAX = (1 << 36) - 1
LINK_COUNT_MAX = (1 << 20) - 1
CORE_HZ = 90_000_000

REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_STATUS = 0x0002
REG_EPOCH_PERIOD = 0x0003
REG_FLOW_LIMIT = 0x0004
REG_CLEAR_MARGIN = 0x0005
REG_EPOCH_NUMBER = 0x0006
REG_GROUP_ENABLE = 0x0007
REG_MDIO = 0x0008
REG_PHY_CONTROL = 0x0009
REG_GROUP_BASE = 0x0010
REG_PORT_COUNTERS = 0x0100
REG_GLOBAL_COUNTERS = 0x0180
ID_VALUE = 0x7E1A0000

CLEAR_SPAN_LOG2 = 20

REGISTER_RESET = {
    REG_CONTROL: 0x3,
    REG_EPOCH_PERIOD: 90_000_000,
    REG_FLOW_LIMIT: 4096,
    REG_CLEAR_MARGIN: 1_048_576,
    REG_GROUP_ENABLE: 0x0001,
    REG_MDIO: 0,
    REG_PHY_CONTROL: 0,
}


def flow_limit_reset(clear_span_log2=CLEAR_SPAN_LOG2):
    """FLOW_LIMIT after reset: the flows inside the cleared span, at most 4,096.
    It is also the largest value that a FLOW_LIMIT write may set."""
    return min(FLOWS, 1 << max(clear_span_log2 - 8, 0))

PORT_COUNTER_NAMES = (
    "rx_frames", "rx_bytes", "fcs_bad", "rx_er", "runt", "oversize", "aborted", "clock_lost",
    "overload_drop", "not_ipv4", "no_stack", "bad_hop_count", "bad_stack_length",
    "bad_record_length", "truncated", "telemetry_ok",
)
GLOBAL_COUNTER_NAMES = (
    "flow_unplaced", "tracker_unmatched", "negative_delay", "bin_saturated", "zero_hop",
    "swap_delayed", "epoch_incomplete", "usb_bad_command", "forwarded_0", "forwarded_1",
    "rmw_0", "rmw_1", "readout_words", "epochs", "malformed_length", "reserved",
)
PORT_COUNTER = {name: index for index, name in enumerate(PORT_COUNTER_NAMES)}
GLOBAL_COUNTER = {name: index for index, name in enumerate(GLOBAL_COUNTER_NAMES)}
COUNTER_WORDS = PORTS * 16 + 16

# Classification results, in priority order after the status checks
NOT_IPV4 = "not_ipv4"
MALFORMED_LENGTH = "malformed_length"
NO_STACK = "no_stack"
BAD_HOP_COUNT = "bad_hop_count"
BAD_STACK_LENGTH = "bad_stack_length"
BAD_RECORD_LENGTH = "bad_record_length"
TRUNCATED = "truncated"
TELEMETRY_OK = "telemetry_ok"


# ----------------------------------------------------------------------------
# Receive status
# ----------------------------------------------------------------------------

@dataclass
class Status:
    """Closing status of a received frame (length includes the FCS)."""
    length: int
    fcs_bad: bool
    rx_er: bool
    runt: bool
    oversize: bool

    @property
    def good(self):
        return not (self.fcs_bad or self.rx_er or self.runt or self.oversize)


def frame_status(frame, rxer_pos=-1):
    """MAC status of a frame given from the destination MAC through the FCS."""
    return Status(length=min(len(frame), 65535),
                  fcs_bad=not fcs_ok(frame),
                  rx_er=0 <= rxer_pos < len(frame),
                  runt=len(frame) < 64,
                  oversize=len(frame) > 2048)


# ----------------------------------------------------------------------------
# Header and stack parsing
# ----------------------------------------------------------------------------

@dataclass
class Record:
    """One parsed hop record; narrow stamps are 16-bit values."""
    switch: int
    length: int
    queue_depth: int
    wide: bool
    ingress: int
    egress: int


@dataclass
class Parsed:
    """Classification, key, destination address and records of a frame."""
    kind: str
    l3_offset: int = 0
    stack_offset: int = 0
    key: bytes = b""
    dst_ip: int = 0
    hop_count: int = 0
    records: list = field(default_factory=list)


def _word(data, offset):
    return struct.unpack_from(">I", data, offset)[0]


def parse_frame(data):
    """Classify frame data (without FCS) and extract the key and hop records.

    Only frames with a good receive status are classified. The result kind is
    one of the module constants NOT_IPV4 ... TELEMETRY_OK; the first matching
    rule wins. An outer tag (any of OUTER_TPIDS) may be followed by one inner
    0x8100 tag, so layer 3 starts at byte 14, 18 or 22. A third tag or an
    inner TPID other than 0x8100 leaves a type field other than 0x0800 and
    gives NOT_IPV4. MALFORMED_LENGTH (IPv4 total length below IHL*4) is
    tested after NOT_IPV4. Records are walked in order: a record whose first
    word lies outside the L stack words, or a walk that does not end exactly
    at L words, gives TRUNCATED, and an R field outside 2..8 met during the
    walk gives BAD_RECORD_LENGTH.
    """
    if len(data) < 14:
        return Parsed(NOT_IPV4)
    l3 = 14
    ethertype = (data[12] << 8) | data[13]
    if ethertype in OUTER_TPIDS:
        if len(data) < 18:
            return Parsed(NOT_IPV4)
        l3 = 18
        ethertype = (data[16] << 8) | data[17]
        if ethertype == INNER_TPID:
            if len(data) < 22:
                return Parsed(NOT_IPV4)
            l3 = 22
            ethertype = (data[20] << 8) | data[21]
    if ethertype != ETH_IPV4 or len(data) < l3 + 20:
        return Parsed(NOT_IPV4)
    version, ihl = data[l3] >> 4, data[l3] & 0xF
    if version != 4 or ihl < 5:
        return Parsed(NOT_IPV4)

    total_length = (data[l3 + 2] << 8) | data[l3 + 3]
    if total_length < ihl * 4:
        return Parsed(MALFORMED_LENGTH, l3_offset=l3)

    # five-tuple key
    protocol = data[l3 + 9]
    fragment = ((data[l3 + 6] << 8) | data[l3 + 7]) & 0x1FFF
    l4 = l3 + ihl * 4
    ports = bytes(4)
    if protocol in (6, 17) and fragment == 0:
        ports = bytes(data[l4:l4 + 4]).ljust(4, b"\x00")
    key = bytes(data[l3 + 12:l3 + 20]) + ports + bytes([protocol])
    dst_ip = _word(data, l3 + 16)
    parsed = Parsed(NO_STACK, l3_offset=l3, stack_offset=l3 + total_length, key=key, dst_ip=dst_ip)

    # shim
    stack = parsed.stack_offset
    if stack + 4 > len(data):
        return parsed
    shim = _word(data, stack)
    if shim >> 16 != SIGNATURE:
        return parsed
    hop_count = (shim >> 12) & 0xF
    stack_words = shim & 0xFF
    parsed.hop_count = hop_count
    if hop_count > HOPS:
        parsed.kind = BAD_HOP_COUNT
        return parsed
    if 4 + 4 * stack_words != len(data) - stack:
        parsed.kind = BAD_STACK_LENGTH
        return parsed

    # record walk
    position = 0
    for _ in range(hop_count):
        if position >= stack_words:
            parsed.kind = TRUNCATED
            return parsed
        offset = stack + 4 + 4 * position
        word0 = _word(data, offset)
        length = (word0 >> 12) & 0xF
        if length < 2 or length > 8:
            parsed.kind = BAD_RECORD_LENGTH
            return parsed
        if position + length > stack_words:
            parsed.kind = TRUNCATED
            return parsed
        if length == 2:
            word1 = _word(data, offset + 4)
            record = Record(word0 >> 16, length, word0 & 0xFFF, False, word1 >> 16, word1 & 0xFFFF)
        else:
            record = Record(word0 >> 16, length, word0 & 0xFFF, True,
                            _word(data, offset + 4), _word(data, offset + 8))
        parsed.records.append(record)
        position += length
    if position != stack_words:
        parsed.kind = TRUNCATED
        parsed.records = []
        return parsed
    parsed.kind = TELEMETRY_OK
    return parsed


# ----------------------------------------------------------------------------
# Delays, bins and maxima
# ----------------------------------------------------------------------------

def delay(later, earlier, width):
    """(later - earlier) mod 2^width, read as a signed width-bit number."""
    difference = (later - earlier) & ((1 << width) - 1)
    if difference >> (width - 1):
        difference -= 1 << width
    return difference


@dataclass
class HopDelays:
    """Signed per-hop delays, clamped latency and negative count."""
    queue: list
    link: list
    latency: int
    negatives: int


def hop_delays(records):
    """Signed queue and link delays per hop, end-to-end latency and the
    number of negative differences. link[0] is None.

    With wide first and last records the latency is one signed 32-bit
    difference of the outer stamps, which a narrow middle hop cannot wrap.
    Otherwise it is the exact sum of the signed differences."""
    queue, link = [], []
    total = 0
    negatives = 0
    for hop, record in enumerate(records):
        width = 32 if record.wide else 16
        q = delay(record.egress, record.ingress, width)
        queue.append(q)
        total += q
        negatives += q < 0
        if hop == 0:
            link.append(None)
            continue
        previous = records[hop - 1]
        width = 32 if (record.wide and previous.wide) else 16
        l = delay(record.ingress, previous.egress, width)
        link.append(l)
        total += l
        negatives += l < 0
    if records[0].wide and records[-1].wide:
        total = delay(records[-1].egress, records[0].ingress, 32)
    latency = min(max(total, 0), 0xFFFFFFFF)
    return HopDelays(queue, link, latency, negatives)


def bin_index(value):
    """Histogram bin of a non-negative delay in ns."""
    if value < 256:
        return 0
    return min(13, value.bit_length() - 1 - 7)


def max_code(value):
    """18-bit monotone maxima code of a non-negative delay in ns."""
    if value < (1 << 14):
        return value
    exponent = value.bit_length() - 1 - 13
    if exponent > 15:
        return 0x3FFFF
    return (exponent << 14) | ((value >> exponent) & 0x3FFF)


def max_decode(code):
    """Lower bound in ns of the delays that give `code`."""
    if code < (1 << 14):
        return code
    exponent = code >> 14
    return (code & 0x3FFF) << exponent


# ----------------------------------------------------------------------------
# SRAM word map
# ----------------------------------------------------------------------------

def word_address(tag, flow, hop, word):
    """20-bit SRAM word address {tag, flow, hop, word}."""
    return (tag & 1) << 19 | (flow & 0xFFF) << 7 | (hop & 7) << 4 | (word & 0xF)


def queue_bank(flow, hop):
    """Bank that holds the queue side of a flow and hop (0 = SRAM A)."""
    return (hop ^ flow) & 1


# ----------------------------------------------------------------------------
# Flow table
# ----------------------------------------------------------------------------

def flow_hash(key):
    """Bucket 1, bucket 2 and short tag of a 13-byte key."""
    crc = zlib.crc32(key)
    return crc & 0x7FF, (crc >> 11) & 0x7FF, (crc >> 22) & 0x1F


STASH_ENTRIES = 4


class FlowTable:
    """One epoch's flow table: key store, two-choice hash index, stash and
    the allocation count. Indices are taken from 0 upward and never freed
    before the table is emptied, so the allocated set is 0 .. count-1."""

    def __init__(self, limit=FLOWS, stash=STASH_ENTRIES):
        self.limit = limit
        self.stash_entries = stash
        self.empty()

    def empty(self, limit=None):
        if limit is not None:
            self.limit = limit
        self.buckets = {}
        self.stash = [None] * self.stash_entries
        self.keys = {}

    @property
    def count(self):
        return len(self.keys)

    @property
    def stashed(self):
        return sum(entry is not None for entry in self.stash)

    def lookup(self, key, limit=None):
        """Return (placed, flow); a missing key is inserted when the limit
        allows it and a bucket or the stash has a free entry. `limit` is
        FLOW_LIMIT at this lookup."""
        if limit is None:
            limit = self.limit
        first, second, short_tag = flow_hash(key)
        for bucket in (first, second):
            for slot in self.buckets.get(bucket, [None] * 4):
                if slot is not None and slot[0] == short_tag and self.keys[slot[1]] == key:
                    return True, slot[1]
        for entry in self.stash:
            if entry is not None and entry[0] == key:
                return True, entry[1]

        ways_first = self.buckets.setdefault(first, [None] * 4)
        ways_second = self.buckets.setdefault(second, [None] * 4)
        used_first = sum(slot is not None for slot in ways_first)
        used_second = sum(slot is not None for slot in ways_second)
        ways = ways_first if used_first <= used_second else ways_second
        if self.count >= min(limit, FLOWS):
            return False, 0

        flow = self.count
        if None in ways:
            ways[ways.index(None)] = (short_tag, flow)
        elif None in self.stash:
            self.stash[self.stash.index(None)] = (key, flow)
        else:
            return False, 0
        self.keys[flow] = key
        return True, flow


# ----------------------------------------------------------------------------
# Trackers
# ----------------------------------------------------------------------------

def tracker_entry(latency, placed, flow, stamp):
    """72-bit entry {latency[31:0], unplaced, flow[11:0], stamp[26:0]}."""
    unplaced = 0 if placed else 1
    flow = flow if placed else 0
    return (latency & 0xFFFFFFFF) << 40 | unplaced << 39 | (flow & 0xFFF) << 27 | (stamp & 0x7FFFFFF)


def split_entry(entry):
    """(latency, unplaced, flow, stamp) of a 72-bit entry."""
    return entry >> 40, (entry >> 39) & 1, (entry >> 27) & 0xFFF, entry & 0x7FFFFFF


class Tracker:
    """Min-heap keeping the 64 largest entries of one group and tag."""

    def __init__(self):
        self.heap = []

    def insert(self, entry):
        if len(self.heap) < HEAP_SIZE:
            heapq.heappush(self.heap, entry)
        elif entry > self.heap[0]:
            heapq.heapreplace(self.heap, entry)

    def clear(self):
        self.heap = []


def match_group(dst_ip, prefixes, masks, enable):
    """Lowest enabled rule whose prefix matches, or None."""
    for group in range(GROUPS):
        if enable >> group & 1 and (dst_ip & masks[group]) == (prefixes[group] & masks[group]):
            return group
    return None


# ----------------------------------------------------------------------------
# Readout records
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class ReadData:
    addr: int
    data: int


@dataclass(frozen=True)
class WriteAck:
    addr: int


@dataclass(frozen=True)
class EpochBegin:
    epoch: int
    tag: int
    flow_limit: int


@dataclass(frozen=True)
class KeyRecord:
    flow: int
    key: bytes


@dataclass(frozen=True)
class BanksRecord:
    flow: int
    hop: int
    words: tuple


@dataclass(frozen=True)
class TrackerRecord:
    group: int
    entries: tuple


@dataclass(frozen=True)
class CountersRecord:
    values: tuple


@dataclass(frozen=True)
class EpochEnd:
    epoch: int
    flags: int


INCOMPLETE = 0x01


def encode_record(record):
    """Device-to-host bytes of one record."""
    if isinstance(record, ReadData):
        return struct.pack(">BHI", 0xA1, record.addr, record.data)
    if isinstance(record, WriteAck):
        return struct.pack(">BH", 0xA2, record.addr)
    if isinstance(record, EpochBegin):
        return struct.pack(">BIBH", 0xB0, record.epoch, record.tag, record.flow_limit)
    if isinstance(record, KeyRecord):
        return struct.pack(">BH", 0xB1, record.flow) + record.key
    if isinstance(record, BanksRecord):
        body = b"".join(word.to_bytes(5, "big") for word in record.words)
        return struct.pack(">BHB", 0xB2, record.flow, record.hop) + body
    if isinstance(record, TrackerRecord):
        body = b"".join(entry.to_bytes(9, "big") for entry in record.entries)
        return struct.pack(">BBB", 0xB3, record.group, len(record.entries)) + body
    if isinstance(record, CountersRecord):
        body = b"".join(struct.pack(">I", value) for value in record.values)
        return struct.pack(">BH", 0xB4, len(record.values)) + body
    if isinstance(record, EpochEnd):
        return struct.pack(">BIB", 0xBF, record.epoch, record.flags)
    raise TypeError(f"not a record: {record!r}")


class StreamError(Exception):
    """A device-to-host byte stream that cannot be parsed."""


def decode_stream(data):
    """Parse device-to-host bytes into a list of (offset, record).

    Raises StreamError on an unknown type byte, a truncated record or a bank
    word with bits above 35 set.
    """
    records = []
    offset = 0

    def take(count):
        nonlocal offset
        if offset + count > len(data):
            raise StreamError(f"record truncated at byte {offset} of {len(data)}")
        chunk = data[offset:offset + count]
        offset += count
        return chunk

    while offset < len(data):
        start = offset
        kind = take(1)[0]
        if kind == 0xA1:
            addr, value = struct.unpack(">HI", take(6))
            record = ReadData(addr, value)
        elif kind == 0xA2:
            record = WriteAck(struct.unpack(">H", take(2))[0])
        elif kind == 0xB0:
            record = EpochBegin(*struct.unpack(">IBH", take(7)))
        elif kind == 0xB1:
            flow = struct.unpack(">H", take(2))[0]
            record = KeyRecord(flow, bytes(take(13)))
        elif kind == 0xB2:
            flow, hop = struct.unpack(">HB", take(3))
            body = take(160)
            words = tuple(int.from_bytes(body[5 * i:5 * i + 5], "big") for i in range(32))
            if any(word > BIN_MAX for word in words):
                raise StreamError(f"bank word wider than 36 bits in record at byte {start}")
            record = BanksRecord(flow, hop, words)
        elif kind == 0xB3:
            group, count = take(2)
            body = take(9 * count)
            record = TrackerRecord(group, tuple(int.from_bytes(body[9 * i:9 * i + 9], "big")
                                                for i in range(count)))
        elif kind == 0xB4:
            count = struct.unpack(">H", take(2))[0]
            body = take(4 * count)
            record = CountersRecord(struct.unpack(f">{count}I", body))
        elif kind == 0xBF:
            record = EpochEnd(*struct.unpack(">IB", take(5)))
        else:
            raise StreamError(f"unknown record type 0x{kind:02X} at byte {start}")
        records.append((start, record))
    return records


# ----------------------------------------------------------------------------
# Host view of an epoch readout
# ----------------------------------------------------------------------------

@dataclass
class HopStats:
    """Bins, maxima codes, switch IDs and spare words of one flow and hop.

    Link bins are the 20-bit counts and `link_ids` the IDs beside them. For
    hop 0, `maxima_id` is bits 15:0 of its maxima word and `link_max` holds
    bits 17:16 of that word, which stay zero. `maxima_id` is None for later
    hops."""
    queue_bins: tuple
    link_bins: tuple
    queue_max: int
    link_max: int
    spare: tuple
    link_ids: tuple = (0,) * BINS
    maxima_id: int | None = None

    def switch_ids(self):
        """IDs that the hop's words show, decided by counts and never by
        the ID value: hop 0 has one when its queue bins are nonzero, a later
        hop one per distinct ID of its nonzero link bins."""
        if self.maxima_id is not None:
            return {self.maxima_id} if any(self.queue_bins) else set()
        return {switch for switch, count in zip(self.link_ids, self.link_bins) if count}

    def link_counts(self):
        """(link bins, saturated). One bin at LINK_COUNT_MAX is restored as
        the queue-bin total less the other 13 link bins. With two or more the
        bins are returned as read and `saturated` is True."""
        full = [index for index, count in enumerate(self.link_bins) if count == LINK_COUNT_MAX]
        if len(full) > 1:
            return self.link_bins, True
        bins = list(self.link_bins)
        if full:
            bins[full[0]] = sum(self.queue_bins) - (sum(bins) - LINK_COUNT_MAX)
        return tuple(bins), False


def hop_stats(flow, hop, words):
    """Relabel the 32 words of a BANKS record by queue and link side."""
    bank_q = queue_bank(flow, hop)
    q_words = words[16 * bank_q:16 * bank_q + 16]
    l_words = words[16 * (1 - bank_q):16 * (1 - bank_q) + 16]
    link_bins = tuple(word & LINK_COUNT_MAX for word in l_words[:BINS])
    link_ids = tuple(word >> 20 for word in l_words[:BINS])
    if hop == 0:
        maxima = l_words[MAXIMA_WORD]
        spare = (q_words[14], q_words[15], l_words[15])
        return HopStats(tuple(q_words[:BINS]), link_bins, maxima >> 18, (maxima >> 16) & 0x3, spare,
                        link_ids, maxima & 0xFFFF)
    maxima = q_words[MAXIMA_WORD]
    spare = (q_words[15], l_words[14], l_words[15])
    return HopStats(tuple(q_words[:BINS]), link_bins, maxima >> 18, maxima & 0x3FFFF, spare, link_ids)


@dataclass
class EpochReadout:
    """One epoch as received by the host, with the stream times of its parts."""
    epoch: int
    tag: int
    flow_limit: int
    keys: dict = field(default_factory=dict)
    banks: dict = field(default_factory=dict)
    trackers: dict = field(default_factory=dict)
    counters: tuple | None = None
    flags: int | None = None
    begin_time: float = 0.0
    counters_time: float | None = None
    end_time: float | None = None
    errors: list = field(default_factory=list)
    banks_order: list = field(default_factory=list)

    def tracker_sorted(self, group):
        """Entries of one group, largest first."""
        return sorted(self.trackers.get(group, ()), reverse=True)

    def flow_name(self, flow):
        """Key of a flow index, or ("index", flow) when no KEY record
        named it (a readout cut short by the clear-only deadline)."""
        if flow in self.keys:
            return self.keys[flow]
        return ("index", flow)

    def canonical_entry(self, entry):
        """(latency, unplaced, flow name, stamp) of a tracker entry."""
        latency, unplaced, flow, stamp = split_entry(entry)
        if unplaced:
            return latency, 1, None, stamp
        return latency, 0, self.flow_name(flow), stamp

    def flow_view(self):
        """{flow name: {hop: HopStats}} for every BANKS record."""
        view = {}
        for (flow, hop), words in self.banks.items():
            view.setdefault(self.flow_name(flow), {})[hop] = hop_stats(flow, hop, words)
        return view


# Record types of one epoch in the order of Specification 7.4, and the orders
# of earlier devices, which sent COUNTERS last and before that KEY and BANKS
# ahead of TRACKER
READOUT_ORDER = (EpochBegin, TrackerRecord, CountersRecord, KeyRecord, BanksRecord, EpochEnd)
TRACKERS_FIRST_ORDER = (EpochBegin, TrackerRecord, KeyRecord, BanksRecord, CountersRecord, EpochEnd)
BANKS_FIRST_ORDER = (EpochBegin, KeyRecord, BanksRecord, TrackerRecord, CountersRecord, EpochEnd)


def assemble(timed_records, readout_order=READOUT_ORDER):
    """Split a timed record list into register responses and epoch readouts.

    `timed_records` is a list of (time, record). Returns (responses, epochs),
    where responses is a list of (time, record) and epochs a list of
    EpochReadout. Records out of `readout_order` are noted in the epoch's
    `errors`.
    """
    responses, epochs = [], []
    current = None
    stage = 0
    order = {kind: rank for rank, kind in enumerate(readout_order)}
    for time, record in timed_records:
        if isinstance(record, (ReadData, WriteAck)):
            responses.append((time, record))
            continue
        kind = type(record)
        if kind is EpochBegin:
            if current is not None:
                current.errors.append("EPOCH_BEGIN before EPOCH_END of the previous epoch")
                epochs.append(current)
            current = EpochReadout(record.epoch, record.tag, record.flow_limit, begin_time=time)
            stage = 0
            continue
        if current is None:
            epochs.append(EpochReadout(-1, -1, 0, begin_time=time,
                                       errors=[f"{kind.__name__} outside an epoch readout"]))
            continue
        if order[kind] < stage:
            current.errors.append(f"{kind.__name__} after a later record type")
        stage = order[kind]
        if kind is KeyRecord:
            if record.flow in current.keys:
                current.errors.append(f"KEY for flow {record.flow} sent twice")
            current.keys[record.flow] = record.key
        elif kind is BanksRecord:
            if (record.flow, record.hop) in current.banks:
                current.errors.append(f"BANKS for flow {record.flow} hop {record.hop} sent twice")
            current.banks[(record.flow, record.hop)] = record.words
            current.banks_order.append((record.flow, record.hop))
        elif kind is TrackerRecord:
            current.trackers[record.group] = record.entries
        elif kind is CountersRecord:
            current.counters = record.values
            current.counters_time = time
        elif kind is EpochEnd:
            current.flags = record.flags
            current.end_time = time
            if record.epoch != current.epoch:
                current.errors.append(f"EPOCH_END number {record.epoch} after EPOCH_BEGIN {current.epoch}")
            epochs.append(current)
            current = None
    if current is not None:
        current.errors.append("stream ends inside the readout")
        epochs.append(current)
    return responses, epochs


def is_min_heap(entries):
    """True when every entry is no smaller than its parent."""
    return all(entries[(i - 1) // 2] <= entries[i] for i in range(1, len(entries)))


# ----------------------------------------------------------------------------
# Analyzer
# ----------------------------------------------------------------------------

class Analyzer:
    """Reference of the whole core: counters, flow tables, banks, trackers.

    Frames are given in admission order with receive(); swap() starts the
    next epoch and returns the readout records of the finished one. The
    readout of the old epoch is taken as done before any frame of the next
    epoch is received, which the test cases guarantee by their guard time.
    """

    def __init__(self, variant="A", clear_span_log2=CLEAR_SPAN_LOG2):
        self.variant = variant
        self.registers = dict(REGISTER_RESET)
        self.flow_limit_top = flow_limit_reset(clear_span_log2)
        self.registers[REG_FLOW_LIMIT] = self.flow_limit_top
        self.prefixes = [0] * GROUPS
        self.masks = [0] * GROUPS
        self.port_counters = [[0] * 16 for _ in range(PORTS)]
        self.global_counters = [0] * 16
        self.tables = [FlowTable(FLOWS), FlowTable(FLOWS)]
        self.trackers = [[Tracker() for _ in range(GROUPS)] for _ in range(2)]
        self.banks = [{}, {}]
        self.tag = 0
        self.epoch = 0

    # ---------------------------------------------------------------- registers

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == REG_EPOCH_PERIOD and data == 0:
            return
        if addr == REG_FLOW_LIMIT and not 1 <= data <= self.flow_limit_top:
            return
        if addr in (REG_EPOCH_PERIOD, REG_FLOW_LIMIT, REG_CLEAR_MARGIN, REG_MDIO):
            self.registers[addr] = data
        elif addr == REG_CONTROL:
            self.registers[addr] = data & 0x3
        elif addr == REG_PHY_CONTROL:
            self.registers[addr] = data & 0x1
        elif addr == REG_GROUP_ENABLE:
            self.registers[addr] = data & 0xFFFF
        elif REG_GROUP_BASE <= addr < REG_GROUP_BASE + 2 * GROUPS:
            group, is_mask = divmod(addr - REG_GROUP_BASE, 2)
            (self.masks if is_mask else self.prefixes)[group] = data

    def read(self, addr):
        if addr == REG_ID:
            return ID_VALUE | (1 if self.variant == "B" else 0)
        if addr == REG_STATUS:
            return 1 | self.tag << 1
        if addr == REG_EPOCH_NUMBER:
            return self.epoch
        if addr in self.registers:
            return self.registers[addr]
        if REG_GROUP_BASE <= addr < REG_GROUP_BASE + 2 * GROUPS:
            group, is_mask = divmod(addr - REG_GROUP_BASE, 2)
            return (self.masks if is_mask else self.prefixes)[group]
        if REG_PORT_COUNTERS <= addr < REG_PORT_COUNTERS + PORTS * 16:
            port, index = divmod(addr - REG_PORT_COUNTERS, 16)
            return self.port_counters[port][index] & 0xFFFFFFFF
        if REG_GLOBAL_COUNTERS <= addr < REG_GLOBAL_COUNTERS + 16:
            return self.global_counters[addr - REG_GLOBAL_COUNTERS] & 0xFFFFFFFF
        return 0

    def counter_block(self):
        """The 144 counters in address order from 0x0100."""
        values = [value for port in self.port_counters for value in port] + list(self.global_counters)
        return tuple(value & 0xFFFFFFFF for value in values)

    # ---------------------------------------------------------------- frames

    def receive(self, port, frame, rxer_pos=-1):
        """Count, classify and analyze one received frame (bytes through FCS)."""
        counters = self.port_counters[port]
        status = frame_status(frame, rxer_pos)
        counters[PORT_COUNTER["rx_frames"]] += 1
        counters[PORT_COUNTER["rx_bytes"]] += status.length
        counters[PORT_COUNTER["fcs_bad"]] += status.fcs_bad
        counters[PORT_COUNTER["rx_er"]] += status.rx_er
        counters[PORT_COUNTER["runt"]] += status.runt
        counters[PORT_COUNTER["oversize"]] += status.oversize
        if not status.good:
            return
        if self.variant == "B" and port >= 4:
            return

        parsed = parse_frame(frame[:-4])
        if parsed.kind == MALFORMED_LENGTH:
            self.global_counters[GLOBAL_COUNTER["malformed_length"]] += 1
            return
        counters[PORT_COUNTER[parsed.kind]] += 1
        if parsed.kind != TELEMETRY_OK:
            return
        if parsed.hop_count == 0:
            self.global_counters[GLOBAL_COUNTER["zero_hop"]] += 1
            return
        self._analyze(parsed)

    def _analyze(self, parsed):
        tag = self.tag
        placed, flow = self.tables[tag].lookup(parsed.key, self.registers[REG_FLOW_LIMIT])
        if not placed:
            self.global_counters[GLOBAL_COUNTER["flow_unplaced"]] += 1

        delays = hop_delays(parsed.records)
        self.global_counters[GLOBAL_COUNTER["negative_delay"]] += delays.negatives
        if placed:
            for hop in range(len(parsed.records)):
                self._update_hop(tag, flow, hop, delays.queue[hop], delays.link[hop], parsed.records[hop].switch)

        last = parsed.records[-1]
        stamp = last.egress & (0x7FFFFFF if last.wide else 0xFFFF)
        group = match_group(parsed.dst_ip, self.prefixes, self.masks, self.registers[REG_GROUP_ENABLE])
        if group is None:
            self.global_counters[GLOBAL_COUNTER["tracker_unmatched"]] += 1
        else:
            self.trackers[tag][group].insert(tracker_entry(delays.latency, placed, flow, stamp))

    def _update_hop(self, tag, flow, hop, queue, link, switch):
        bank_q = queue_bank(flow, hop)
        bank_l = 1 - bank_q
        queue = max(queue, 0)
        self._add_bin(bank_q, word_address(tag, flow, hop, bin_index(queue)))
        if hop == 0:
            self._raise_max(bank_l, word_address(tag, flow, hop, MAXIMA_WORD), max_code(queue), None, switch)
            return
        link = max(link, 0)
        self._add_link_bin(bank_l, word_address(tag, flow, hop, bin_index(link)), switch)
        self._raise_max(bank_q, word_address(tag, flow, hop, MAXIMA_WORD), max_code(queue), max_code(link))

    def _add_bin(self, bank, address):
        self.global_counters[GLOBAL_COUNTER["rmw_0"] + bank] += 1
        value = self.banks[bank].get(address, 0)
        if value == BIN_MAX:
            self.global_counters[GLOBAL_COUNTER["bin_saturated"]] += 1
        else:
            self.banks[bank][address] = value + 1

    def _add_link_bin(self, bank, address, switch):
        self.global_counters[GLOBAL_COUNTER["rmw_0"] + bank] += 1
        count = self.banks[bank].get(address, 0) & LINK_COUNT_MAX
        if count == LINK_COUNT_MAX:
            self.global_counters[GLOBAL_COUNTER["bin_saturated"]] += 1
        else:
            count += 1
        self.banks[bank][address] = (switch & 0xFFFF) << 20 | count

    def _raise_max(self, bank, address, queue_code, link_code, switch=None):
        self.global_counters[GLOBAL_COUNTER["rmw_0"] + bank] += 1
        value = self.banks[bank].get(address, 0)
        high, low = value >> 18, value & 0x3FFFF
        high = max(high, queue_code)
        if switch is not None:
            low = low & 0x30000 | switch & 0xFFFF
        elif link_code is not None:
            low = max(low, link_code)
        self.banks[bank][address] = high << 18 | low

    # ---------------------------------------------------------------- epochs

    def swap(self):
        """Start the next epoch and return the readout records of the old one.

        The readout sends the 16 tracker lists of the old tag and clears
        them, and then the counters, which include every earlier readout's
        words but not those of this one. It then covers the flows allocated
        in the old table: a KEY record for each, then eight BANKS records for
        each. It clears the old half of both banks, then empties the old
        table. Nothing is returned while CONTROL.readout_enable is 0, but the
        old half is cleared all the same and the readout still counts in
        `epochs`.
        """
        old_tag, old_epoch = self.tag, self.epoch
        self.tag ^= 1
        self.epoch += 1
        table = self.tables[old_tag]
        allocated = table.count
        enabled = bool(self.registers[REG_CONTROL] & 2)

        records = [EpochBegin(old_epoch, old_tag, allocated)]
        for group in range(GROUPS):
            records.append(TrackerRecord(group, tuple(self.trackers[old_tag][group].heap)))
            self.trackers[old_tag][group].clear()
        records.append(CountersRecord(self.counter_block()))
        for flow in range(allocated):
            records.append(KeyRecord(flow, table.keys[flow]))
        for flow in range(allocated):
            for hop in range(HOPS):
                words = []
                for bank in (0, 1):
                    for word in range(16):
                        words.append(self.banks[bank].pop(word_address(old_tag, flow, hop, word), 0))
                records.append(BanksRecord(flow, hop, tuple(words)))
        if enabled:
            self.global_counters[GLOBAL_COUNTER["readout_words"]] += allocated * HOPS * 32
        records.append(EpochEnd(old_epoch, 0))
        self.global_counters[GLOBAL_COUNTER["epochs"]] += 1

        table.empty()
        return records if enabled else []


# ----------------------------------------------------------------------------
# Variant B forwarding
# ----------------------------------------------------------------------------

FORWARD_LAG = 150


def forward_frame(frame, rxer_pos=-1):
    """Expected output of a strip-and-forward unit for one input frame.

    Returns the output bytes (destination MAC through FCS) or None for a
    runt. A frame whose IPv4 packet is followed by a shim with the right
    signature loses everything from the shim to the FCS. Its VLAN tags are
    kept, and the shim is found after them as in parse_frame. The output data is
    zero padded to at least 60 bytes and to at least N - 146 bytes, N being
    the input length with its FCS. The new FCS is inverted when the input
    FCS failed or RX_ER was seen.
    """
    status = frame_status(frame, rxer_pos)
    if status.runt:
        return None
    data = frame[:-4]
    parsed = parse_frame(data)
    if parsed.kind not in (NOT_IPV4, MALFORMED_LENGTH, NO_STACK):
        data = data[:parsed.stack_offset]
    # output FCS starts at 8 + LAG + D, no earlier than the input FCS check at 8 + N + 4
    length = max(len(data), 60, len(frame) + 4 - FORWARD_LAG)
    data = data + bytes(length - len(data))
    check = fcs(data)
    if status.fcs_bad or status.rx_er:
        check = bytes(byte ^ 0xFF for byte in check)
    return data + check


# ----------------------------------------------------------------------------
# PHY management
# ----------------------------------------------------------------------------

MDIO_BUSY = 1 << 31
MDIO_READ = 1 << 26
MDIO_TARGET = 0x03FF0000
MDIO_FIELDS = 0x07FFFFFF
MDIO_PERIOD_NS = 36 * 1e9 / CORE_HZ
MDIO_FRAME_BITS = 64
MDIO_CYCLES = 65 * 36
MDIO_NS = MDIO_CYCLES * 1e9 / CORE_HZ
MDIO_RESYNC_NS = MDIO_NS
MDIO_SLACK_NS = 100
MDIO_EDGE_NS = 25
PHY_FIRST_ADDRESS = 1
PHY_COUNT = 8
PHY_ABSENT = 0xFFFF
FULL_MASK = 0xFFFFFFFF

# Reset value and writable bits of each register that the board PHYs are
# modelled with. Register 3 adds the PHY address to its value. All other
# registers read as 0 and ignore writes.
PHY_REGISTERS = {
    0: (0x1140, 0x7DFF),
    1: (0x796D, 0x0000),
    2: (0x7E1A, 0x0000),
    3: (0x5C00, 0x0000),
    4: (0x01E1, 0xFFFF),
    9: (0x0300, 0xFF00),
    31: (0x0000, 0xFFFF),
}


def phy_reset_value(address, register):
    value = PHY_REGISTERS.get(register, (0, 0))[0]
    return value + address if register == 3 else value


class PhyBus:
    """Registers of the PHYs that share mdc and mdio. While PHY_CONTROL holds
    them in reset they keep their reset values and answer no frame, and a
    read then finds the bus pulled up."""

    def __init__(self):
        self.held = False
        self.reset()

    def reset(self):
        self.registers = {address: {register: phy_reset_value(address, register) for register in PHY_REGISTERS}
                          for address in range(PHY_FIRST_ADDRESS, PHY_FIRST_ADDRESS + PHY_COUNT)}

    def hold(self, held):
        if held:
            self.reset()
        self.held = held

    def clone(self):
        other = PhyBus.__new__(PhyBus)
        other.held = self.held
        other.registers = {address: dict(values) for address, values in self.registers.items()}
        return other

    def key(self):
        return self.held, tuple(tuple(sorted(values.items())) for _, values in sorted(self.registers.items()))

    def transfer(self, command):
        """Run the frame of MDIO bits 26:0 and return the data field that the
        MDIO register holds when the frame has finished."""
        phy, register, data = command >> 21 & 0x1F, command >> 16 & 0x1F, command & 0xFFFF
        answering = not self.held and phy in self.registers
        if command & MDIO_READ:
            return self.registers[phy].get(register, 0) if answering else PHY_ABSENT
        if answering and register in PHY_REGISTERS:
            mask = PHY_REGISTERS[register][1]
            self.registers[phy][register] = self.registers[phy][register] & ~mask | data & mask
        return data


# ----------------------------------------------------------------------------
# Frames cut by a core reset
# ----------------------------------------------------------------------------

def mdio_frame(command):
    """The 64 frame bits of MDIO bits 26:0, frame bit 0 in bit 63."""
    read = bool(command & MDIO_READ)
    return (0xFFFFFFFF << 32 | 0b01 << 30 | (0b10 if read else 0b01) << 28
            | (command >> 16 & 0x3FF) << 18 | (0b11 if read else 0b10) << 16 | command & 0xFFFF)


def cut_write(command, sent):
    """The command that a PHY completes when only the first `sent` bits of
    the frame of `command` were clocked and every later bit read as the
    released 1, or None when it sees no frame or no write. A PHY takes a
    write whatever its turnaround bits."""
    bits = mdio_frame(command) | (1 << (MDIO_FRAME_BITS - min(sent, MDIO_FRAME_BITS))) - 1
    if bits >> 30 & 0b11 != 0b01 or bits >> 28 & 0b11 != 0b01:
        return None
    return (bits >> 18 & 0x3FF) << 16 | bits & 0xFFFF


def sent_bits(frame_start, cut):
    """Frame bits clocked from a start at `frame_start` before a reset that
    reaches the master at `cut`. Bit k is sampled by the rising edge of mdc
    half a period into period k."""
    span = cut - frame_start - MDIO_PERIOD_NS / 2
    if span <= 0:
        return 0
    return min(MDIO_FRAME_BITS, int(-(-span // MDIO_PERIOD_NS)))


def cut_range(start, acked, reset):
    """Fewest and most frame bits that a transaction started between `start`
    and `acked` can have clocked before a core reset at `reset`. The edges of
    mdc and the reset's reach of the master are taken within MDIO_EDGE_NS."""
    return (sent_bits(acked + MDIO_EDGE_NS, reset),
            sent_bits(start - MDIO_EDGE_NS, reset + MDIO_EDGE_NS))


# ----------------------------------------------------------------------------
# MDIO register prediction
# ----------------------------------------------------------------------------

@dataclass
class MdioTransaction:
    start: float
    acked: float
    busy: tuple
    kind: str = "write"
    command: int = 0
    before: list = None
    length: float = MDIO_NS

    @property
    def end_low(self):
        return self.start + self.length

    @property
    def end_high(self):
        return self.acked + self.length + MDIO_SLACK_NS


@dataclass
class MdioWorld:
    """One outcome of the cut writes so far: the PHY registers and the value
    that the MDIO register holds once no transaction runs."""
    phys: PhyBus
    done: tuple

    def clone(self):
        return MdioWorld(self.phys.clone(), self.done)

    def key(self):
        return self.phys.key(), self.done


@dataclass
class MdioPrediction:
    reads: dict = field(default_factory=dict)
    problems: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    landed: dict = field(default_factory=dict)


def distinct(worlds):
    seen = {}
    for world in worlds:
        seen.setdefault(world.key(), world)
    return list(seen.values())


def matches(value, allowed):
    return any((value ^ expected) & mask == 0 for expected, mask in allowed)


def predict_mdio(commands, answers, resets=(), values=None, starts=None):
    """Values that each read of the MDIO register may return, as a list of
    (value, mask) per command index.

    Commands act in order, each after its host time and before its answer
    arrives (`answers` maps a command index to that time). A transaction
    ends MDIO_NS after its write has acted, and a core reset (start, stop)
    keeps the master busy until MDIO_RESYNC_NS after its stop. A read whose
    window meets the end of a transaction may return the running or the
    finished value, and the data field of a running read is not compared.

    A write cut by a core reset completes in the PHY with the bits not sent
    taken as 1. The bits sent are known only to within the time that the
    write took to reach the master, so every outcome of that range is kept,
    and a later read accepts the value of any of them. `values` (index to
    the value read) drops the outcomes that a read rules out.

    A write of MDIO that may meet the end of a transaction is taken or
    ignored as `starts` shows, a list of (time, cycles) for every start
    pulse that the master sampled, cycles being 0 while busy. Without
    `starts`, that write is reported in `problems`, as is a write of MDIO or
    PHY_CONTROL whose outcome depends on a core reset. With `starts`, a
    write acts at the time of its pulse, a pulse that the timing of the
    specification rules out is reported too, and `landed` maps each MDIO
    write to the cycles of its pulse.
    """
    prediction = MdioPrediction()
    problems = prediction.problems
    worlds = [MdioWorld(PhyBus(), (0, FULL_MASK))]
    current = None
    pending = sorted(resets)
    pulses = sorted(starts) if starts is not None else None
    used = set()

    def cut(reset):
        nonlocal worlds
        if current is None or reset >= current.end_high:
            return
        if current.kind == "write":
            fewest, most = cut_range(current.start, current.acked, reset)
            outcomes = {sent: cut_write(current.command, sent) for sent in range(fewest, most + 1)}
            branched = []
            for world in current.before:
                for outcome in outcomes.values():
                    copy = world.clone()
                    if outcome is not None:
                        copy.phys.transfer(outcome)
                    branched.append(copy)
            worlds = distinct(branched)
            effects = sorted({"none" if outcome is None else f"0x{outcome:07X}" for outcome in outcomes.values()})
            prediction.notes.append(f"core reset at {reset:.0f} ns cuts the MDIO write 0x{current.command:07X} "
                                    f"after {fewest} to {most} frame bits, PHYs take {', '.join(effects)}")
        elif current.kind == "read":
            fewest, most = cut_range(current.start, current.acked, reset)
            prediction.notes.append(f"core reset at {reset:.0f} ns cuts the MDIO read 0x{current.command:07X} "
                                    f"after {fewest} to {most} frame bits")

    def pulse(index, low, high):
        """The start pulse of the MDIO write at `index`, or None."""
        found = [position for position, (time, _) in enumerate(pulses)
                 if position not in used and low - 1 <= time <= high + 1]
        if len(found) != 1:
            problems.append(f"MDIO write at {low:.0f} ns: {len(found)} start pulses between its host time "
                            f"and its answer")
            return None
        used.add(found[0])
        return pulses[found[0]]

    for index, command in enumerate(commands):
        if command.kind not in ("W", "R"):
            continue
        low = command.time
        high = answers.get(index, float("inf"))
        relevant = command.addr in (REG_MDIO, REG_PHY_CONTROL)
        while pending and pending[0][0] <= low:
            start, stop = pending.pop(0)
            cut(start)
            for world in worlds:
                world.phys.hold(False)
                world.done = (0, FULL_MASK)
            current = MdioTransaction(stop, stop, (MDIO_BUSY, FULL_MASK), "resync", length=MDIO_RESYNC_NS)
        if not relevant:
            continue
        if pending and pending[0][0] < high:
            problems.append(f"access to 0x{command.addr:04X} at {low:.0f} ns may meet the core reset "
                            f"at {pending[0][0]:.0f} ns")
        running = current is not None and low - MDIO_SLACK_NS < current.end_high
        finished = current is None or high + MDIO_SLACK_NS > current.end_low

        if command.kind == "R" and command.addr == REG_MDIO:
            allowed = []
            for world in worlds:
                for item in ([current.busy] if running else []) + ([world.done] if finished else []):
                    if item not in allowed:
                        allowed.append(item)
            prediction.reads[index] = allowed
            if values is not None and index in values:
                kept = [world for world in worlds
                        if matches(values[index], ([current.busy] if running else [])
                                   + ([world.done] if finished else []))]
                worlds = kept or worlds
        elif command.kind == "W" and command.addr == REG_MDIO:
            taken = not running
            if pulses is not None:
                found = pulse(index, low, high)
                if found is not None:
                    time, cycles = found
                    prediction.landed[index] = cycles
                    running = current is not None and time - MDIO_SLACK_NS < current.end_high
                    finished = current is None or time + MDIO_SLACK_NS > current.end_low
                    if cycles and not finished:
                        problems.append(f"MDIO write at {low:.0f} ns taken at {time:.0f} ns, while the "
                                        f"transaction started at {current.start:.0f} ns still runs")
                    elif not cycles and not running:
                        problems.append(f"MDIO write at {low:.0f} ns ignored as busy at {time:.0f} ns, after "
                                        f"the transaction started at {current.start:.0f} ns has ended")
                    taken = cycles > 0
                    low = high = time
            elif running and finished:
                problems.append(f"MDIO write at {low:.0f} ns may meet the end of the transaction "
                                f"written at {current.start:.0f} ns")
            if taken:
                current = mdio_transaction(worlds, command.data, low, high)
        elif command.kind == "W":
            held = bool(command.data & 1)
            if running and any(held != world.phys.held for world in worlds):
                problems.append(f"PHY_CONTROL write at {low:.0f} ns may meet the MDIO transaction "
                                f"written at {current.start:.0f} ns")
            for world in worlds:
                world.phys.hold(held)

    if pulses is not None:
        for position, (time, _) in enumerate(pulses):
            if position not in used:
                problems.append(f"MDIO start pulse at {time:.0f} ns without a write of MDIO")
    return prediction


def mdio_transaction(worlds, command, start, acked):
    """Start a transaction in every world and return it. The worlds before
    a write are kept in case a core reset cuts it."""
    command &= MDIO_FIELDS
    fields = command & (MDIO_READ | MDIO_TARGET)
    read = bool(command & MDIO_READ)
    before = None if read else [world.clone() for world in worlds]
    for world in worlds:
        world.done = (fields | world.phys.transfer(command), FULL_MASK)
    busy = (MDIO_BUSY | fields, 0xFFFF0000) if read else (MDIO_BUSY | command, FULL_MASK)
    return MdioTransaction(start, acked, busy, "read" if read else "write", command, before)
