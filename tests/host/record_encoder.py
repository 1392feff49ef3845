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
    link_ids: list = field(default_factory=lambda: [0] * BINS)
    switch_id: int = 0


def hop_words(flow, hop, spec):
    """32 words of a BANKS record, bank 0 then bank 1, by the bank rule."""
    banks = [[0] * 16, [0] * 16]
    queue_bank = (hop ^ flow) & 1
    link_bank = 1 - queue_bank
    banks[queue_bank][:BINS] = spec.queue
    if hop == 0:
        banks[link_bank][14] = spec.queue_max << 18 | spec.switch_id
    else:
        banks[link_bank][:BINS] = [identity << 20 | count for identity, count in zip(spec.link_ids, spec.link)]
        banks[queue_bank][14] = spec.queue_max << 18 | spec.link_max
    return banks[0] + banks[1]


# ============================================================================
# Whole readouts
# ============================================================================

# Record types of each readout order by name, by their type bytes
ORDERS = {
    "trackers-counters-first": (0xB0, 0xB3, 0xB4, 0xB1, 0xB2, 0xBF),
    "trackers-first": (0xB0, 0xB3, 0xB1, 0xB2, 0xB4, 0xBF),
    "banks-first": (0xB0, 0xB1, 0xB2, 0xB3, 0xB4, 0xBF),
}


def reorder(records, order):
    """Records of one readout moved into `order`, each kind keeping its own order."""
    return [record for kind in ORDERS[order] for record in records if record[0] == kind]


def readout(epoch, flows=(), trackers=None, counters=None, flags=0, order="banks-first", tag=None):
    """Records of one readout as a list of byte strings.

    flows is a list of (key bytes, list of 8 Hop); trackers maps group to
    entries; counters maps (name, port) or name to a value."""
    values = [0] * 144
    for name, value in (counters or {}).items():
        name, port = name if isinstance(name, tuple) else (name, None)
        values[counter_address(name, port) - 0x0100] = value
    records = ([epoch_begin(epoch, len(flows), tag)]
               + [tracker_record(group, (trackers or {}).get(group, [])) for group in range(GROUPS)]
               + [counters_record(values)]
               + [key_record(index, key) for index, (key, _) in enumerate(flows)]
               + [banks_record(index, hop, hop_words(index, hop, spec))
                  for index, (_, hops) in enumerate(flows) for hop, spec in enumerate(hops)]
               + [epoch_end(epoch, flags)])
    return reorder(records, order)


def empty_hops():
    return [Hop() for _ in range(HOPS)]


def order_name(section, phrases):
    """Name of the readout order in which a section lists its records.

    `phrases` find the TRACKER, COUNTERS, KEY and BANKS records in it."""
    places = {kind: section.index(phrase) for kind, phrase in zip((0xB3, 0xB4, 0xB1, 0xB2), phrases)}
    listed = tuple(sorted(places, key=places.get))
    for name, order in ORDERS.items():
        if order[1:-1] == listed:
            return name
    raise ValueError(f"no known readout order lists its records as {listed}")


def specified_order(root):
    """Readout order of the Specification, section 7.4, which the model decodes."""
    text = (root / "doc" / "specification.rst").read_text()
    section = text[text.index("7.4 Readout"):text.index("7.5 Clear-Only Deadline")]
    return order_name(section, ("A TRACKER record for each group", "A COUNTERS record", "A KEY record",
                                "a BANKS record"))


def documented_order(root):
    """Readout order that the Host Program document, section 6, judges by."""
    text = (root / "doc" / "host.rst").read_text()
    section = text[text.index("6 Whole"):text.index("7 Errors and Exit Status")]
    return order_name(section, ("16 TRACKER records", "One COUNTERS record", "n KEY records",
                                "8n BANKS records"))
