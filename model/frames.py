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
ETH_IPV6 = 0x86DD
ETH_ARP = 0x0806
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
                size=MIN_FRAME, payload=None, vlan=None, ethertypes=None,
                ip_options=b"", ihl=None, version=4, total_length=None,
                fragment_offset=0, dst_mac=b"\x02\x00\x00\x00\x00\x01",
                src_mac=b"\x02\x00\x00\x00\x00\x02", bad_fcs=False, tail=b""):
    """A complete frame from the destination MAC through the FCS.

    The IPv4 packet (header, 8 bytes of L4 header, payload) is followed by
    `stack` and then `tail`, so the stack ends exactly at the FCS when `tail`
    is empty. Without an explicit `payload` the payload is sized so that the
    frame is `size` bytes long including the FCS. `vlan` adds one 0x8100 tag;
    `ethertypes` replaces the whole type field sequence (for example
    [0x8100, 0x8100, 0x0800] for a double tag). `total_length` overrides the
    IPv4 total length, `bad_fcs` inverts the FCS.
    """
    if ethertypes is None:
        ethertypes = [ETH_IPV4] if vlan is None else [ETH_VLAN, ETH_IPV4]
    header = bytearray(dst_mac + src_mac)
    for position, ethertype in enumerate(ethertypes):
        header += struct.pack(">H", ethertype)
        if ethertype in (ETH_VLAN, ETH_QINQ) and position < len(ethertypes) - 1:
            header += struct.pack(">H", (vlan or 1) & 0x0FFF)

    if ihl is None:
        ihl = 5 + len(ip_options) // 4
    l4_header = struct.pack(">HHHH", src_port, dst_port, 0, 0)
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


def raw_frame(data, bad_fcs=False):
    """Append an FCS (inverted when `bad_fcs`) to arbitrary frame data."""
    check = fcs(data)
    if bad_fcs:
        check = bytes(byte ^ 0xFF for byte in check)
    return bytes(data) + check
