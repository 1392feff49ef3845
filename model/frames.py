# ============================================================================
# frames.py : Ethernet, IPv4 and telemetry stack encoding
# ============================================================================

import struct
import zlib
from dataclasses import dataclass

SIGNATURE = 0xB1D5
ETH_IPV4 = 0x0800
ETH_VLAN = 0x8100
ETH_QINQ = 0x88A8
ETH_QINQ_LEGACY = 0x9100
ETH_IPV6 = 0x86DD
ETH_ARP = 0x0806
OUTER_TPIDS = (ETH_QINQ, ETH_VLAN, ETH_QINQ_LEGACY)
INNER_TPID = ETH_VLAN
MIN_FRAME = 64


# ----------------------------------------------------------------------------
# Checksums
# ----------------------------------------------------------------------------

def fcs(data):
    """Ethernet FCS of `data` (bytes without FCS), as the 4 bytes sent on the wire."""
    return struct.pack("<I", zlib.crc32(data))


def fcs_ok(frame):
    """True when the last 4 bytes of `frame` are the FCS of the bytes before them."""
    return len(frame) >= 4 and fcs(frame[:-4]) == frame[-4:]


def ipv4_checksum(header):
    """Ones' complement header checksum."""
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


# ----------------------------------------------------------------------------
# Telemetry stack
# ----------------------------------------------------------------------------

@dataclass
class Hop:
    """One hop record as sent by a switch.

    `length` is the record length in words: 2 gives 16-bit (narrow) timestamps,
    3 to 8 give 32-bit (wide) timestamps followed by extension words.
    `length_field` overrides the R field only (for malformed records), while
    `length` words are still written.
    """
    switch: int
    ingress: int
    egress: int
    queue_depth: int = 0
    length: int = 3
    length_field: int | None = None

    def encode(self):
        field = self.length if self.length_field is None else self.length_field
        words = [(self.switch & 0xFFFF) << 16 | (field & 0xF) << 12 | (self.queue_depth & 0xFFF)]
        if self.length == 2:
            words.append((self.ingress & 0xFFFF) << 16 | (self.egress & 0xFFFF))
        elif self.length >= 3:
            words.append(self.ingress & 0xFFFFFFFF)
            words.append(self.egress & 0xFFFFFFFF)
            for index in range(3, self.length):
                words.append(0xE0000000 | (self.switch & 0xFFFF) << 8 | index)
        return b"".join(struct.pack(">I", word) for word in words)


def stack_bytes(hops, hop_count=None, stack_words=None, signature=SIGNATURE, reserved=0):
    """Shim followed by the encoded records.

    `hop_count` and `stack_words` default to the true values and can be
    overridden to build malformed stacks.
    """
    records = b"".join(hop.encode() for hop in hops)
    if hop_count is None:
        hop_count = len(hops)
    if stack_words is None:
        stack_words = len(records) // 4
    shim = (signature & 0xFFFF) << 16 | (hop_count & 0xF) << 12 | (reserved & 0xF) << 8 | (stack_words & 0xFF)
    return struct.pack(">I", shim) + records


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def ip_address(text):
    """Dotted quad to a 32-bit integer."""
    parts = [int(part) for part in text.split(".")]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


def frame_bytes(src_ip, dst_ip, protocol=17, src_port=0, dst_port=0, stack=b"",
                size=MIN_FRAME, payload=None, vlan=None, tags=None, ethertype=ETH_IPV4,
                ethertypes=None, ip_options=b"", ihl=None, version=4, total_length=None,
                fragment_offset=0, l4_length=8, dst_mac=b"\x02\x00\x00\x00\x00\x01",
                src_mac=b"\x02\x00\x00\x00\x00\x02", bad_fcs=False, tail=b""):
    """A complete frame from the destination MAC through the FCS.

    The IPv4 packet (header, the first `l4_length` bytes of an 8-byte L4
    header, payload) is followed by `stack` and then `tail`, so the stack
    ends exactly at the FCS when `tail` is empty. Without an explicit
    `payload` the payload is sized so that the frame is `size` bytes long
    including the FCS.

    `tags` lists (TPID, TCI) pairs sent in order before `ethertype`, for
    example [(0x88A8, 100), (0x8100, 200)] for a double tag. `vlan` is short
    for one 0x8100 tag with that VLAN ID. `ethertypes` replaces the whole
    type field sequence, and a TCI holding the VLAN ID `vlan` (1 when None)
    follows every field but the last. `total_length` overrides the IPv4
    total length, `bad_fcs` inverts the FCS.
    """
    if ethertypes is not None:
        if tags is not None:
            raise ValueError("give either tags or ethertypes")
        tags = [(value, (vlan or 1) & 0x0FFF) for value in ethertypes[:-1]]
        ethertype = ethertypes[-1]
    elif tags is None:
        tags = [] if vlan is None else [(ETH_VLAN, (vlan or 1) & 0x0FFF)]
    elif vlan is not None:
        raise ValueError("give either tags or vlan")
    header = bytearray(dst_mac + src_mac)
    for tpid, tci in tags:
        header += struct.pack(">HH", tpid & 0xFFFF, tci & 0xFFFF)
    header += struct.pack(">H", ethertype & 0xFFFF)

    if ihl is None:
        ihl = 5 + len(ip_options) // 4
    l4_header = struct.pack(">HHHH", src_port, dst_port, 0, 0)[:l4_length]
    fixed = len(header) + 20 + len(ip_options) + len(l4_header) + len(stack) + len(tail) + 4
    if payload is None:
        payload = bytes((index * 7 + 3) & 0xFF for index in range(max(0, size - fixed)))
    natural_length = 20 + len(ip_options) + len(l4_header) + len(payload)
    if total_length is None:
        total_length = natural_length

    ip_header = bytearray(struct.pack(">BBHHHBBH", (version & 0xF) << 4 | (ihl & 0xF), 0,
                                      total_length & 0xFFFF, 0x1234, fragment_offset & 0x1FFF,
                                      64, protocol & 0xFF, 0))
    ip_header += struct.pack(">II", src_ip, dst_ip) + ip_options
    if len(ip_header) % 4 == 0:
        struct.pack_into(">H", ip_header, 10, ipv4_checksum(bytes(ip_header)))

    data = bytes(header) + bytes(ip_header) + l4_header + payload + stack + tail
    check = fcs(data)
    if bad_fcs:
        check = bytes(byte ^ 0xFF for byte in check)
    return data + check


def payload_room(size, **fields):
    """Payload bytes of a `size`-byte frame_bytes frame with these fields,
    negative when the frame cannot be that short."""
    return size - len(frame_bytes(**fields, payload=b""))


def raw_frame(data, bad_fcs=False):
    """Append an FCS (inverted when `bad_fcs`) to arbitrary frame data."""
    check = fcs(data)
    if bad_fcs:
        check = bytes(byte ^ 0xFF for byte in check)
    return bytes(data) + check
