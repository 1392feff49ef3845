#!/usr/bin/env python3
# ============================================================================
# usb_socket_client.py : smoke client of the testbench USB socket
# ============================================================================

import argparse
import socket
import struct
import sys

ID_VALUE = 0x7E1A0000
PS_PER_US = 1_000_000


def receive(link, count):
    data = bytearray()
    while len(data) < count:
        chunk = link.recv(count - len(data))
        if not chunk:
            raise EOFError("the testbench closed the socket")
        data += chunk
    return bytes(data)


def read(link, limit, timeout_ps):
    link.sendall(b"R" + struct.pack("<IQ", limit, timeout_ps))
    kind = receive(link, 1)
    if kind == b"E":
        now = struct.unpack("<Q", receive(link, 8))[0]
        raise EOFError(f"link closed at {now} ps")
    if kind != b"D":
        raise ValueError(f"answer 0x{kind[0]:02X} is neither D nor E")
    now, count = struct.unpack("<QI", receive(link, 12))
    return now, receive(link, count)


def main():
    parser = argparse.ArgumentParser(description="Read ID through the testbench socket.")
    parser.add_argument("--sim", required=True, metavar="PATH")
    parser.add_argument("--variant", type=int, choices=(0, 1), required=True)
    parser.add_argument("--reads", type=int, default=3, help="reads of ID in a row")
    args = parser.parse_args()

    link = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
    link.connect(args.sim)
    marker = b"\xA1\x00\x00" + struct.pack(">I", ID_VALUE | args.variant)
    received = bytearray()
    last = 0
    try:
        # an empty read at once, then each read of ID within 50 us of device time
        now, data = read(link, 16, 0)
        received += data
        print(f"open at {now / PS_PER_US:.3f} us, {len(data)} bytes waiting")
        for number in range(args.reads):
            link.sendall(b"W" + struct.pack("<I", 3) + bytes((0x52, 0x00, 0x00)))
            start = now
            while received.count(marker) <= number:
                now, data = read(link, 4096, 50 * PS_PER_US)
                if now < last:
                    print(f"FAIL device time went back from {last} to {now} ps")
                    return 1
                last = now
                if not data and now - start >= 50 * PS_PER_US:
                    print(f"FAIL no answer to read {number} of ID within 50 us")
                    return 1
                received += data
            print(f"ID answer {number} by {now / PS_PER_US:.3f} us")
    except (EOFError, ValueError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    link.sendall(b"Q")
    link.close()
    print(f"{args.reads} reads of ID answered, {len(received)} bytes received")
    return 0


if __name__ == "__main__":
    sys.exit(main())
