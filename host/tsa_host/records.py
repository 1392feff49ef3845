# ============================================================================
# records.py : device record decoder
# ============================================================================

import struct
from collections import namedtuple

READ_DATA = 0xA1
WRITE_ACK = 0xA2
EPOCH_BEGIN = 0xB0
KEY = 0xB1
BANKS = 0xB2
TRACKER = 0xB3
COUNTERS = 0xB4
EPOCH_END = 0xBF

WORD_LIMIT = 1 << 36
INCOMPLETE = 0x01

ReadData = namedtuple("ReadData", "addr data")
WriteAck = namedtuple("WriteAck", "addr")
EpochBegin = namedtuple("EpochBegin", "epoch tag flow_limit")
Key = namedtuple("Key", "flow key")
Banks = namedtuple("Banks", "flow hop words")
Tracker = namedtuple("Tracker", "group entries")
Counters = namedtuple("Counters", "values")
EpochEnd = namedtuple("EpochEnd", "epoch flags")

FIXED = {READ_DATA: 7, WRITE_ACK: 3, EPOCH_BEGIN: 8, KEY: 16, BANKS: 164, EPOCH_END: 6}


class StreamError(Exception):
    pass


def record_length(buffer, start):
    """Length of the record at `start`, or None while its header is incomplete."""
    kind = buffer[start]
    if kind in FIXED:
        return FIXED[kind]
    if kind == TRACKER:
        return None if len(buffer) < start + 3 else 3 + 9 * buffer[start + 2]
    if kind == COUNTERS:
        return None if len(buffer) < start + 3 else 3 + 4 * (buffer[start + 1] << 8 | buffer[start + 2])
    raise StreamError(f"unknown record type 0x{kind:02X}")


def decode(kind, body):
    if kind == READ_DATA:
        return ReadData(*struct.unpack(">HI", body))
    if kind == WRITE_ACK:
        return WriteAck(*struct.unpack(">H", body))
    if kind == EPOCH_BEGIN:
        return EpochBegin(*struct.unpack(">IBH", body))
    if kind == KEY:
        return Key(body[0] << 8 | body[1], bytes(body[2:]))
    if kind == BANKS:
        words = tuple(int.from_bytes(body[3 + 5 * i:8 + 5 * i], "big") for i in range(32))
        if max(words) >= WORD_LIMIT:
            raise StreamError("bank word wider than 36 bits")
        return Banks(body[0] << 8 | body[1], body[2], words)
    if kind == TRACKER:
        return Tracker(body[0], tuple(int.from_bytes(body[2 + 9 * i:11 + 9 * i], "big")
                                      for i in range(body[1])))
    if kind == COUNTERS:
        count = body[0] << 8 | body[1]
        return Counters(struct.unpack(f">{count}I", body[2:]))
    return EpochEnd(*struct.unpack(">IB", body))


class Parser:
    """Splits a byte stream that starts at a record boundary into records."""

    def __init__(self, offset=0):
        self.buffer = bytearray()
        self.offset = offset

    def feed(self, data):
        self.buffer += data

    def records(self):
        """(offset, record) of every whole record buffered so far."""
        out = []
        start = 0
        buffer = self.buffer
        try:
            while start < len(buffer):
                length = record_length(buffer, start)
                if length is None or start + length > len(buffer):
                    break
                out.append((self.offset + start, decode(buffer[start], bytes(buffer[start + 1:start + length]))))
                start += length
        except StreamError as error:
            where = self.offset + start
            raise StreamError(f"{error} at byte {where}") from None
        finally:
            if start:
                del buffer[:start]
                self.offset += start
        return out

    def pending(self):
        return len(self.buffer)


# ----------------------------------------------------------------------------
# Field views
# ----------------------------------------------------------------------------

BINS = 14
MAXIMA_WORD = 14


def hop_view(flow, hop, words):
    """(queue bins, link bins, queue max code, link max code) of a BANKS record."""
    queue_bank = (hop ^ flow) & 1
    queue = words[16 * queue_bank:16 * queue_bank + 16]
    link = words[16 * (1 - queue_bank):16 * (1 - queue_bank) + 16]
    maxima = link[MAXIMA_WORD] if hop == 0 else queue[MAXIMA_WORD]
    return queue[:BINS], link[:BINS], maxima >> 18, maxima & 0x3FFFF


def max_ns(code):
    if code < (1 << 14):
        return code
    return (code & 0x3FFF) << (code >> 14)


def split_entry(entry):
    """(latency, unplaced, flow, stamp) of a 72-bit tracker entry."""
    return entry >> 40, (entry >> 39) & 1, (entry >> 27) & 0xFFF, entry & 0x7FFFFFF
