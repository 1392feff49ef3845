# ============================================================================
# records.py : device record framing and decoding
# ============================================================================

import struct
from array import array
from collections import namedtuple

READ_DATA = 0xA1
WRITE_ACK = 0xA2
EPOCH_BEGIN = 0xB0
KEY = 0xB1
BANKS = 0xB2
TRACKER = 0xB3
COUNTERS = 0xB4
EPOCH_END = 0xBF

FIXED = {READ_DATA: 7, WRITE_ACK: 3, EPOCH_BEGIN: 8, KEY: 16, BANKS: 164, EPOCH_END: 6}
NAMES = {READ_DATA: "READ_DATA", WRITE_ACK: "WRITE_ACK", EPOCH_BEGIN: "EPOCH_BEGIN", KEY: "KEY",
         BANKS: "BANKS", TRACKER: "TRACKER", COUNTERS: "COUNTERS", EPOCH_END: "EPOCH_END"}

WORDS = 32
BANKS_BODY = 163

ReadData = namedtuple("ReadData", "addr data")
WriteAck = namedtuple("WriteAck", "addr")
EpochBegin = namedtuple("EpochBegin", "epoch tag flow_limit")
EpochEnd = namedtuple("EpochEnd", "epoch flags")


class StreamError(Exception):
    pass


def record_length(buffer, start):
    """Length of the record at `start`, or None while its header is incomplete."""
    kind = buffer[start]
    length = FIXED.get(kind)
    if length is not None:
        return length
    if kind == TRACKER:
        return None if len(buffer) < start + 3 else 3 + 9 * buffer[start + 2]
    if kind == COUNTERS:
        return None if len(buffer) < start + 3 else 3 + 4 * (buffer[start + 1] << 8 | buffer[start + 2])
    raise StreamError(f"unknown record type 0x{kind:02X}")


def read_data(body):
    return ReadData(*struct.unpack(">HI", body))


def write_ack(body):
    return WriteAck(body[0] << 8 | body[1])


def epoch_begin(body):
    return EpochBegin(*struct.unpack(">IBH", body))


def epoch_end(body):
    return EpochEnd(*struct.unpack(">IB", body))


def tracker_entries(body):
    """Group and 72-bit entries of a TRACKER body."""
    count = body[1]
    return body[0], [int.from_bytes(body[2 + 9 * index:11 + 9 * index], "big") for index in range(count)]


def counter_values(body):
    count = body[0] << 8 | body[1]
    return struct.unpack(f">{count}I", body[2:2 + 4 * count])


def words_fit(body):
    """True when every word of a BANKS body has its top four bits zero."""
    return max(body[3::5]) < 16


# ============================================================================
# Framing
# ============================================================================

class Parser:
    """Splits a stream that starts at a record boundary into records.

    `position` counts the readout bytes taken, that is every byte except
    READ_DATA and WRITE_ACK records."""

    def __init__(self, position=0):
        self.buffer = b""
        self.position = position

    def feed(self, data):
        self.buffer = self.buffer + data if self.buffer else bytes(data)

    def pending(self):
        return len(self.buffer)

    def records(self):
        """(position, type, body) of every whole record buffered so far, and
        the error that stopped the parse, or None."""
        buffer = self.buffer
        size = len(buffer)
        position = self.position
        fixed = FIXED
        out = []
        append = out.append
        start = 0
        error = None
        try:
            while start < size:
                kind = buffer[start]
                length = fixed.get(kind)
                if length is None:
                    length = record_length(buffer, start)
                    if length is None:
                        break
                end = start + length
                if end > size:
                    break
                append((position, kind, buffer[start + 1:end]))
                if kind >= EPOCH_BEGIN:
                    position += length
                start = end
        except StreamError as problem:
            error = f"{problem} at readout byte {position}"
        self.buffer = buffer[start:]
        self.position = position
        return out, error


# ============================================================================
# BANKS words
# ============================================================================

def bank_words(block, count):
    """Flat list of the 32 words of each of `count` BANKS bodies laid end to end.

    Each 40-bit word is moved into the low five bytes of a 64-bit slot with
    strided copies, so that the whole block converts in a few C calls."""
    wide = bytearray(8 * WORDS * count)
    for word in range(WORDS):
        for byte in range(5):
            wide[8 * word + 3 + byte::8 * WORDS] = block[3 + 5 * word + byte::BANKS_BODY]
    values = array("Q")
    values.frombytes(wide)
    if values.itemsize != 8:
        raise RuntimeError("array type Q is not 64 bits wide")
    if struct.pack("=H", 1) == b"\x01\x00":
        values.byteswap()
    return values.tolist()


# ============================================================================
# Field views
# ============================================================================

BINS = 14


def split_entry(entry):
    """(latency, unplaced, flow, stamp) of a 72-bit tracker entry."""
    return entry >> 40, (entry >> 39) & 1, (entry >> 27) & 0xFFF, entry & 0x7FFFFFF
