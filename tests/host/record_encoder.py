# ============================================================================
# record_encoder.py : readout record encoder for the host tests
# ============================================================================

import ipaddress
from dataclasses import dataclass, field

BINS = 14
HOPS = 8
GROUPS = 16

PORT_COUNTER_NAMES = (
    "rx_frames", "rx_bytes", "fcs_bad", "rx_er", "runt", "oversize", "aborted", "clock_lost",
    "overload_drop", "not_ipv4", "no_stack", "bad_hop_count", "bad_stack_length",
    "bad_record_length", "truncated", "telemetry_ok")
GLOBAL_COUNTER_NAMES = (
    "flow_unplaced", "tracker_unmatched", "negative_delay", "bin_saturated", "zero_hop",
    "swap_delayed", "epoch_incomplete", "usb_bad_command", "forwarded_0", "forwarded_1",
    "rmw_0", "rmw_1", "readout_words", "epochs", "malformed_length", "reserved")


def counter_address(name, port=None):
    if port is None:
        return 0x0180 + GLOBAL_COUNTER_NAMES.index(name)
    return 0x0100 + 16 * port + PORT_COUNTER_NAMES.index(name)


# ============================================================================
# Records
# ============================================================================

def read_data(addr, value):
    return bytes([0xA1]) + addr.to_bytes(2, "big") + value.to_bytes(4, "big")


def write_ack(addr):
    return bytes([0xA2]) + addr.to_bytes(2, "big")


def epoch_begin(epoch, flows, tag=None):
    tag = epoch & 1 if tag is None else tag
    return bytes([0xB0]) + epoch.to_bytes(4, "big") + bytes([tag]) + flows.to_bytes(2, "big")


def key_record(flow, key):
    assert len(key) == 13
    return bytes([0xB1]) + flow.to_bytes(2, "big") + key


def banks_record(flow, hop, words):
    assert len(words) == 32
    return bytes([0xB2]) + flow.to_bytes(2, "big") + bytes([hop]) + b"".join(
        word.to_bytes(5, "big") for word in words)


def tracker_record(group, entries):
    return bytes([0xB3, group, len(entries)]) + b"".join(entry.to_bytes(9, "big") for entry in entries)


def counters_record(values):
    return bytes([0xB4]) + len(values).to_bytes(2, "big") + b"".join(
        value.to_bytes(4, "big") for value in values)


def epoch_end(epoch, flags=0):
    return bytes([0xBF]) + epoch.to_bytes(4, "big") + bytes([flags])


# ============================================================================
# Field helpers
# ============================================================================

def flow_key(src_ip, dst_ip, src_port, dst_port, protocol):
    return (int(ipaddress.IPv4Address(src_ip)).to_bytes(4, "big")
            + int(ipaddress.IPv4Address(dst_ip)).to_bytes(4, "big")
            + src_port.to_bytes(2, "big") + dst_port.to_bytes(2, "big") + bytes([protocol]))


def max_code(delay):
    if delay < 1 << 14:
        return delay
    exponent = delay.bit_length() - 1 - 13
    if exponent > 15:
        return 0x3FFFF
    return exponent << 14 | (delay >> exponent) & 0x3FFF


def max_code_ns(code):
    return (code & 0x3FFF) << (code >> 14)


def tracker_entry(latency, flow, stamp, unplaced=0):
    return latency << 40 | unplaced << 39 | flow << 27 | stamp


@dataclass
class Hop:
    queue: list = field(default_factory=lambda: [0] * BINS)
    link: list = field(default_factory=lambda: [0] * BINS)
    queue_max: int = 0
    link_max: int = 0


def hop_words(flow, hop, spec):
    """32 words of a BANKS record, bank 0 then bank 1, by the bank rule."""
    banks = [[0] * 16, [0] * 16]
    queue_bank = (hop ^ flow) & 1
    link_bank = 1 - queue_bank
    banks[queue_bank][:BINS] = spec.queue
    if hop == 0:
        banks[link_bank][14] = spec.queue_max << 18
    else:
        banks[link_bank][:BINS] = spec.link
        banks[queue_bank][14] = spec.queue_max << 18 | spec.link_max
    return banks[0] + banks[1]


# ============================================================================
# Whole readouts
# ============================================================================

def reorder(records, order):
    """Records of one readout moved into `order`, the others keeping their places.

    trackers-first sends the tracker lists and the counters ahead of the KEY
    and BANKS records, and banks-first sends them last."""
    head = [record for record in records if record[0] == 0xB0]
    lists = [record for record in records if record[0] in (0xB3, 0xB4)]
    keys_banks = [record for record in records if record[0] in (0xB1, 0xB2)]
    tail = [record for record in records if record[0] == 0xBF]
    body = lists + keys_banks if order == "trackers-first" else keys_banks + lists
    return head + body + tail


def readout(epoch, flows=(), trackers=None, counters=None, flags=0, order="banks-first", tag=None):
    """Records of one readout as a list of byte strings.

    flows is a list of (key bytes, list of 8 Hop); trackers maps group to
    entries; counters maps (name, port) or name to a value."""
    keys = [key_record(index, key) for index, (key, _) in enumerate(flows)]
    banks = [banks_record(index, hop, hop_words(index, hop, spec))
             for index, (_, hops) in enumerate(flows) for hop, spec in enumerate(hops)]
    lists = [tracker_record(group, (trackers or {}).get(group, [])) for group in range(GROUPS)]
    values = [0] * 144
    for name, value in (counters or {}).items():
        name, port = name if isinstance(name, tuple) else (name, None)
        values[counter_address(name, port) - 0x0100] = value
    lists.append(counters_record(values))
    body = lists + keys + banks if order == "trackers-first" else keys + banks + lists
    return [epoch_begin(epoch, len(flows), tag)] + body + [epoch_end(epoch, flags)]


def empty_hops():
    return [Hop() for _ in range(HOPS)]


def specified_order(root):
    """Readout order of the Specification, section 7.4, which the model decodes."""
    text = (root / "doc" / "specification.rst").read_text()
    section = text[text.index("7.4 Readout"):text.index("7.5 Clear-Only Deadline")]
    tracker = section.index("A TRACKER record for each group")
    banks = section.index("a BANKS record")
    return "trackers-first" if tracker < banks else "banks-first"


def documented_order(root):
    """Readout order that the Host Program document, section 6, judges by."""
    text = (root / "doc" / "host.rst").read_text()
    section = text[text.index("6 Whole"):text.index("7 Errors and Exit Status")]
    tracker = section.index("16 TRACKER records")
    banks = section.index("8n BANKS records")
    return "trackers-first" if tracker < banks else "banks-first"
