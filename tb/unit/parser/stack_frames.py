#!/usr/bin/env python3
# ============================================================================
# stack_frames.py : frame builder and reference for parser unit tests
# ============================================================================
"""Builds telemetry frames and computes what the parser and lane must report.

The reference follows the telemetry stack rules of the specification
(classification order, hop slots, delays, end-to-end latency, bins, maxima
codes and the per-hop request order) and is kept independent of the RTL
structure.
"""

import struct

SIGNATURE = 0xB1D5
MAXIMA_WORD = 14
ETH_IPV4 = 0x0800
INNER_TPID = 0x8100
TPIDS = (0x88A8, 0x8100, 0x9100)

# port counter bits
RX_FRAMES, RX_BYTES, FCS_BAD, RX_ER, RUNT, OVERSIZE, ABORTED = range(7)
OVERLOAD_DROP, NOT_IPV4, NO_STACK, BAD_HOP_COUNT = 8, 9, 10, 11
BAD_STACK_LENGTH, BAD_RECORD_LENGTH, TRUNCATED, TELEMETRY_OK = 12, 13, 14, 15

# status word bits
ST_FCS_BAD, ST_RX_ER, ST_ABORTED, ST_RUNT, ST_OVERSIZE = 16, 17, 18, 19, 20
STATUS_TO_EVENT = {ST_FCS_BAD: FCS_BAD, ST_RX_ER: RX_ER, ST_ABORTED: ABORTED,
                   ST_RUNT: RUNT, ST_OVERSIZE: OVERSIZE}


# ----------------------------------------------------------------------------
# Frame construction
# ----------------------------------------------------------------------------

def record(switch_id, timestamps, length, queue_depth=0):
    """One hop record of `length` words; timestamps = (ingress, egress)."""
    ingress, egress = timestamps
    words = [(switch_id << 16) | ((length & 0xF) << 12) | (queue_depth & 0xFFF)]
    if length == 2:
        words.append(((ingress & 0xFFFF) << 16) | (egress & 0xFFFF))
    elif length >= 3:
        words += [ingress & 0xFFFFFFFF, egress & 0xFFFFFFFF]
        words += [0xE0E0_0000 | n for n in range(length - 3)]
    return words


def stack(records, hops=None, words=None, signature=SIGNATURE):
    body = [w for r in records for w in r]
    hops = len(records) if hops is None else hops
    words = len(body) if words is None else words
    shim = (signature << 16) | ((hops & 0xF) << 12) | (words & 0xFF)
    return b"".join(struct.pack(">I", w) for w in [shim] + body)


def frame(stack_bytes=b"", payload=40, vlan=False, ethertype=0x0800,
          version=4, ihl=5, total_length=None, protocol=17, fragment=0,
          src_ip=0x0A000001, dst_ip=0xC0A80101, ports=(1234, 5678),
          tags=None, vlan_ids=None, trailer=b""):
    """Ethernet frame without FCS; the stack follows the IPv4 packet.

    `tags` lists the TPID of each tag from the outer one in, and `vlan`
    alone gives one 0x8100 tag.
    """
    if tags is None:
        tags = [0x8100] if vlan else []
    if vlan_ids is None:
        vlan_ids = [0x064 + 0x111 * index for index in range(len(tags))]
    eth = bytes.fromhex("020000000001") + bytes.fromhex("020000000002")
    for tpid, vlan_id in zip(tags, vlan_ids):
        eth += struct.pack(">HH", tpid, vlan_id)
    eth += struct.pack(">H", ethertype)
    options = bytes((0x01 + n) & 0xFF for n in range(max(ihl - 5, 0) * 4))
    l4 = struct.pack(">HH", *ports) + bytes((0x40 + n) & 0xFF for n in range(payload))
    header_length = 20 + len(options)
    if total_length is None:
        total_length = header_length + len(l4)
    ip = struct.pack(">BBHHHBBH", (version << 4) | (ihl & 0xF), 0, total_length,
                     0x1234, fragment & 0xFFFF, 64, protocol, 0)
    ip += struct.pack(">II", src_ip, dst_ip) + options
    return eth + ip + l4 + stack_bytes + trailer


# ----------------------------------------------------------------------------
# Parser reference
# ----------------------------------------------------------------------------

def be16(data, offset):
    return int.from_bytes(data[offset:offset + 2].ljust(2, b"\0"), "big")


def be32(data, offset):
    return int.from_bytes(data[offset:offset + 4].ljust(4, b"\0"), "big")


def classify(data, errors=0, dropped=False):
    """Return (events, zero_hop, malformed, descriptor or None)."""
    events = (1 << RX_FRAMES) | (1 << RX_BYTES)
    for bit, event in STATUS_TO_EVENT.items():
        if errors & (1 << bit):
            events |= 1 << event
    if dropped:
        return events | (1 << OVERLOAD_DROP), 0, 0, None
    if errors:
        return events, 0, 0, None

    # up to two tags, the inner one only 0x8100
    l3 = 14
    ethertype = be16(data, 12)
    if ethertype in TPIDS:
        l3 = 18
        ethertype = be16(data, 16)
        if ethertype == INNER_TPID:
            l3 = 22
            ethertype = be16(data, 20)
    if ethertype != ETH_IPV4:
        return events | (1 << NOT_IPV4), 0, 0, None
    version, ihl = data[l3] >> 4, data[l3] & 0xF
    if version != 4 or ihl < 5:
        return events | (1 << NOT_IPV4), 0, 0, None
    total_length = be16(data, l3 + 2)
    if total_length < ihl * 4:
        return events, 0, 1, None

    start = l3 + total_length
    available = len(data) - start
    if available < 4 or be32(data, start) >> 16 != SIGNATURE:
        return events | (1 << NO_STACK), 0, 0, None
    shim = be32(data, start)
    hops, words = (shim >> 12) & 0xF, shim & 0xFF
    if hops > 8:
        return events | (1 << BAD_HOP_COUNT), 0, 0, None
    if available != 4 + 4 * words:
        return events | (1 << BAD_STACK_LENGTH), 0, 0, None

    def stack_word(index):
        return be32(data, start + 4 * index)

    slots = []
    position = 1
    complete = True
    for _ in range(hops):
        if position > words:
            complete = False
            break
        length = (stack_word(position) >> 12) & 0xF
        if length < 2 or length > 8:
            return events | (1 << BAD_RECORD_LENGTH), 0, 0, None
        switch_id = stack_word(position) >> 16
        if length == 2:
            w = stack_word(position + 1)
            slots.append((0, w >> 16, w & 0xFFFF, switch_id))
        else:
            slots.append((1, stack_word(position + 1), stack_word(position + 2), switch_id))
        position += length
    if not complete or position - 1 != words:
        return events | (1 << TRUNCATED), 0, 0, None

    events |= 1 << TELEMETRY_OK
    if hops == 0:
        return events, 1, 0, None
    protocol = data[l3 + 9]
    fragment = be16(data, l3 + 6) & 0x1FFF
    l4 = l3 + 4 * ihl
    ports_ok = protocol in (6, 17) and fragment == 0
    src_port = be16(data, l4) if ports_ok else 0
    dst_port = be16(data, l4 + 2) if ports_ok else 0
    key = ((be32(data, l3 + 12) << 72) | (be32(data, l3 + 16) << 40)
           | (src_port << 24) | (dst_port << 8) | protocol)
    return events, 0, 0, (hops, key, slots)


def mac_words(data, status):
    """MAC stream of one frame: (is_status, sop, nbytes_m1, word) tuples."""
    out = []
    for offset in range(0, len(data), 4):
        chunk = data[offset:offset + 4]
        out.append((0, int(offset == 0), len(chunk) - 1,
                    int.from_bytes(chunk.ljust(4, b"\0"), "big")))
    out.append((1, 0, 3, status))
    return out


def status_word(data, errors=0):
    return errors | min(len(data) + 4, 0xFFFF)


# ----------------------------------------------------------------------------
# Lane reference
# ----------------------------------------------------------------------------

def signed_difference(a, b, width):
    value = (a - b) & ((1 << width) - 1)
    return value - (1 << width) if value >> (width - 1) else value


def delay_bin(d):
    if d < 256:
        return 0
    return min(13, d.bit_length() - 1 - 7)


def maxima_code(d):
    if d < (1 << 14):
        return d
    exponent = d.bit_length() - 1 - 13
    if exponent > 15:
        return 0x3FFFF
    return (exponent << 14) | ((d >> exponent) & 0x3FFF)


def lane_reference(slots, placed, flow, tag):
    """Return (requests per bank, latency, stamp, negatives).

    A slot is (wide, ingress, egress, switch_id). A request is (addr, is_max,
    q_valid, q_code, l_valid, l_code, id_valid, id), with id 0 when id_valid
    is 0.
    """
    requests = {0: [], 1: []}
    total = 0
    negatives = 0
    for hop, (wide, ingress, egress, switch_id) in enumerate(slots):
        q = signed_difference(egress, ingress, 32 if wide else 16)
        total += q
        negatives += q < 0
        q_pos = max(q, 0)
        l_pos = 0
        if hop > 0:
            previous_wide, _, previous_egress, _ = slots[hop - 1]
            width = 32 if wide and previous_wide else 16
            link = signed_difference(ingress, previous_egress, width)
            total += link
            negatives += link < 0
            l_pos = max(link, 0)
        q_bank = (hop & 1) ^ (flow & 1)
        l_bank = 1 - q_bank
        base = (tag << 19) | (flow << 7) | (hop << 4)
        if not placed:
            continue
        requests[q_bank].append((base | delay_bin(q_pos), 0, 0, 0, 0, 0, 0, 0))
        if hop == 0:
            requests[l_bank].append((base | MAXIMA_WORD, 1, 1, maxima_code(q_pos), 0, 0,
                                     1, switch_id))
        else:
            requests[l_bank].append((base | delay_bin(l_pos), 0, 0, 0, 0, 0, 1, switch_id))
            requests[q_bank].append((base | MAXIMA_WORD, 1, 1, maxima_code(q_pos),
                                     1, maxima_code(l_pos), 0, 0))
    if slots[0][0] and slots[-1][0]:
        total = signed_difference(slots[-1][2], slots[0][1], 32)
    latency = min(max(total, 0), (1 << 32) - 1)
    stamp = slots[-1][2] & ((1 << 27) - 1)
    return requests, latency, stamp, negatives


def group_of(dst_ip, rules):
    """Lowest enabled rule whose masked prefix matches, else None."""
    for index, (prefix, mask, enable) in enumerate(rules):
        if enable and (dst_ip & mask) == (prefix & mask):
            return index
    return None
