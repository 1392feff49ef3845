# ============================================================================
# frame_builder.py : hand-built frames and independent reference rules
# ============================================================================

import random
import struct
import zlib

SIGNATURE = 0xB1D5
DST_MAC = bytes.fromhex("020000000001")
SRC_MAC = bytes.fromhex("020000000002")


# ============================================================================
# Addresses and keys
# ============================================================================

def ip(text):
    return struct.unpack(">I", bytes(int(part) for part in text.split(".")))[0]


def key_bytes(src_ip, dst_ip, src_port, dst_port, protocol):
    return struct.pack(">IIHHB", src_ip, dst_ip, src_port, dst_port, protocol)


def key_fields(key):
    return struct.unpack(">IIHHB", key)


# ============================================================================
# Telemetry stack
# ============================================================================

def shim(hop_count, stack_words, signature=SIGNATURE, reserved=0):
    return struct.pack(">I", (signature << 16) | (hop_count << 12) | (reserved << 8) | stack_words)


def narrow_record(ingress, egress, switch=0, queue_depth=0, length_field=2):
    word0 = (switch << 16) | (length_field << 12) | queue_depth
    word1 = ((ingress & 0xFFFF) << 16) | (egress & 0xFFFF)
    return struct.pack(">II", word0, word1)


def wide_record(ingress, egress, length=3, switch=0, queue_depth=0, length_field=None,
                extension=0xB1D5_8001):
    field = length if length_field is None else length_field
    word0 = (switch << 16) | (field << 12) | queue_depth
    words = [word0, ingress & 0xFFFFFFFF, egress & 0xFFFFFFFF]
    words += [extension] * (length - 3)
    return struct.pack(">%dI" % len(words), *words)


def record(hop):
    """hop = (ingress, egress, length) or (ingress, egress, length, switch);
    length 2 is narrow."""
    ingress, egress, length = hop[:3]
    switch = hop[3] if len(hop) > 3 else 0
    if length == 2:
        return narrow_record(ingress, egress, switch)
    return wide_record(ingress, egress, length, switch)


def stack(hops, hop_count=None, stack_words=None, signature=SIGNATURE, reserved=0):
    body = b"".join(record(hop) for hop in hops)
    if hop_count is None:
        hop_count = len(hops)
    if stack_words is None:
        stack_words = len(body) // 4
    return shim(hop_count, stack_words, signature, reserved) + body


def chain(queue_delays, link_delays, widths, start=1000):
    """Hops whose queue and link delays are given, on a 32-bit time base."""
    hops = []
    time = start
    for index, width in enumerate(widths):
        if index:
            time += link_delays[index - 1]
        ingress = time
        time += queue_delays[index]
        hops.append((ingress & 0xFFFFFFFF, time & 0xFFFFFFFF, width))
    return hops


# ============================================================================
# Frames
# ============================================================================

def fcs(data):
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def with_fcs(data, bad=False):
    check = fcs(data)
    if bad:
        check = bytes(byte ^ 0xFF for byte in check)
    return data + check


def ipv4_data(src_ip=0x0A000001, dst_ip=0x0A010002, protocol=17, src_port=1000, dst_port=2000,
              telemetry=b"", payload=b"", size=64, ethertypes=(0x0800,), version=4, ihl=None,
              options=b"", total_length=None, fragment=0, tail=b""):
    """Frame data without FCS: Ethernet, IPv4, 8 L4 bytes, payload, stack, tail.

    The payload is padded so that the frame with its FCS has at least `size`
    bytes. `ethertypes` lists every type field (a VLAN TCI follows each one
    but the last).
    """
    ethernet = DST_MAC + SRC_MAC
    for index, ethertype in enumerate(ethertypes):
        ethernet += struct.pack(">H", ethertype)
        if index < len(ethertypes) - 1:
            ethernet += struct.pack(">H", 0x0123 + index)
    if ihl is None:
        ihl = 5 + len(options) // 4
    l4 = struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0)
    fixed = len(ethernet) + ihl * 4 + len(l4) + len(telemetry) + len(tail) + 4
    payload = payload + bytes(max(0, size - fixed - len(payload)))
    if total_length is None:
        total_length = ihl * 4 + len(l4) + len(payload)
    header = struct.pack(">BBHHHBBHII", (version << 4) | ihl, 0, total_length & 0xFFFF, 0x1234,
                         fragment, 64, protocol, 0, src_ip, dst_ip) + options
    return ethernet + header + l4 + payload + telemetry + tail


def tag(tpid, vlan_id=0x064, priority=0, drop_eligible=0):
    return struct.pack(">HH", tpid, (priority << 13) | (drop_eligible << 12) | vlan_id)


def tagged(data, *tags):
    """Frame data with the given tags placed after the source address."""
    return data[:12] + b"".join(tags) + data[12:]


def frame(**options):
    bad_fcs = options.pop("bad_fcs", False)
    return with_fcs(ipv4_data(**options), bad_fcs)


def telemetry_frame(hops, src_ip=0x0A000001, dst_ip=0x0A010002, src_port=1000, dst_port=2000,
                    protocol=17, size=128, **options):
    return frame(src_ip=src_ip, dst_ip=dst_ip, src_port=src_port, dst_port=dst_port,
                 protocol=protocol, telemetry=stack(hops), size=size, **options)


# ============================================================================
# Reference rules
# ============================================================================

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def bin_of(delay):
    delay = max(delay, 0)
    if delay < 256:
        return 0
    return min(13, delay.bit_length() - 1 - 7)


def code_of(delay):
    delay = max(delay, 0)
    if delay < 1 << 14:
        return delay
    exponent = delay.bit_length() - 1 - 13
    if exponent > 15:
        return 0x3FFFF
    return (exponent << 14) | ((delay >> exponent) & 0x3FFF)


def entry(latency, unplaced, flow, stamp):
    return (latency << 40) | (unplaced << 39) | (flow << 27) | (stamp & 0x7FFFFFF)


# ============================================================================
# Keys with chosen hash bits
# ============================================================================

def crc_fields(key):
    crc = zlib.crc32(key) & 0xFFFFFFFF
    return crc & 0x7FF, (crc >> 11) & 0x7FF, (crc >> 22) & 0x1F


class KeySolver:
    """Keys whose CRC-32 has chosen low bits.

    The CRC of keys of one length is affine in the key bits, so a key is
    corrected by a combination of single-bit flips found by elimination. Only
    the source address and both ports are varied.
    """

    FREE_BITS = list(range(72, 104)) + list(range(8, 40))

    def __init__(self, bits, dst_ip=0x0A010002, protocol=17, seed=1):
        self.mask = (1 << bits) - 1
        self.dst_ip = dst_ip
        self.protocol = protocol
        self.random = random.Random(seed)
        zero = zlib.crc32(bytes(13))
        self.rows = []
        for bit in self.FREE_BITS:
            flip = (1 << bit).to_bytes(13, "big")
            vector = (zlib.crc32(flip) ^ zero) & self.mask
            combination = 1 << bit
            for row_vector, row_combination in self.rows:
                if vector ^ row_vector < vector:
                    vector ^= row_vector
                    combination ^= row_combination
            if vector:
                self.rows.append((vector, combination))
                self.rows.sort(reverse=True)

    def key(self, target):
        src_ip = self.random.getrandbits(32)
        src_port = self.random.getrandbits(16)
        dst_port = self.random.getrandbits(16)
        base = int.from_bytes(key_bytes(src_ip, self.dst_ip, src_port, dst_port, self.protocol),
                              "big")
        error = (zlib.crc32(base.to_bytes(13, "big")) & self.mask) ^ target
        correction = 0
        for row_vector, row_combination in self.rows:
            if error ^ row_vector < error:
                error ^= row_vector
                correction ^= row_combination
        assert error == 0
        return (base ^ correction).to_bytes(13, "big")

    def keys(self, target, count):
        found = []
        while len(found) < count:
            key = self.key(target)
            if key not in found:
                found.append(key)
        return found


def hash_target(b1, b2=0, stag=0):
    return b1 | (b2 << 11) | (stag << 22)
