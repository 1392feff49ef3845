#!/usr/bin/env python3
# ============================================================================
# check_flash.py : multi-boot flash image decoder and check
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from dataclasses import dataclass, field

PREAMBLE = b"\xFF\xFF\xBD\xB3"
SECTOR = 0x10000
MULTIBOOT = 1 << 20

# Next boot address word of the configuration frames, in 64 KB units
BOOTADDR_TILE = "EFB1_PICB1"
BOOTADDR_UNIT = 0x10000

# USERCODE of each variant, equal to its ID register
USERCODE = {"A": 0x7E1A0000, "B": 0x7E1A0001}

# LFE5U-85F geometry from the Trellis database
IDCODE = 0x41113043
FRAMES = 13294
FRAME_BITS = 1136
EBR_FRAME_BYTES = 9
COMPRESSED_FRAME_BYTES = (FRAME_BITS + 63) // 64 * 8

# ============================================================================
# Bitstream commands
# ============================================================================

DUMMY = 0xFF
LSC_RESET_CRC = 0x3B
VERIFY_ID = 0xE2
LSC_PROG_CNTRL0 = 0x22
LSC_INIT_ADDRESS = 0x46
LSC_WRITE_ADDRESS = 0xB4
LSC_WRITE_COMP_DIC = 0x02
LSC_PROG_INCR_RTI = 0x82
LSC_PROG_INCR_CMP = 0xB8
LSC_PROG_SED_CRC = 0xA2
LSC_EBR_ADDRESS = 0xF6
LSC_EBR_WRITE = 0xB2
ISC_PROGRAM_USERCODE = 0xC2
ISC_PROGRAM_SECURITY = 0xCE
ISC_PROGRAM_DONE = 0x5E
SPI_MODE = 0x79
JUMP = 0x7E

NAMES = {value: name for name, value in globals().items()
         if name.isupper() and isinstance(value, int) and name.startswith(("LSC", "ISC", "VERIFY", "SPI", "JUMP"))}


class FlashError(Exception):
    """A flash image or bitstream that cannot be decoded."""


def crc16_table():
    table = []
    for value in range(256):
        crc = value << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8005 if crc & 0x8000 else crc << 1) & 0xFFFF
        table.append(crc)
    return table


CRC_TABLE = crc16_table()


def crc16(data, crc=0):
    """CRC-16 with polynomial 0x8005, initial value 0 and no reflection."""
    for value in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ value]
    return crc


# ============================================================================
# Stream parser
# ============================================================================

@dataclass
class Stream:
    preamble: int
    end: int = 0
    idcode: int | None = None
    control: list = field(default_factory=list)
    jumps: list = field(default_factory=list)
    usercode: int | None = None
    frames: int = 0
    compressed: bool = False
    ebr_frames: int = 0
    crc_checks: int = 0
    frame_checks: int = 0
    payload_start: int | None = None
    dictionary: bool = False

    def payload(self, data):
        """Bytes from the first CRC reset through ISC_PROGRAM_DONE."""
        return bytes(data[self.payload_start:self.end])


class Reader:
    def __init__(self, data, offset, label):
        self.data = data
        self.offset = offset
        self.label = label
        self.crc = 0

    def where(self, offset=None):
        return f"{self.label} at 0x{self.offset if offset is None else offset:06X}"

    def take(self, count, crc=True):
        if self.offset + count > len(self.data):
            raise FlashError(f"{self.where()}: image truncated, {count} bytes needed and "
                             f"{len(self.data) - self.offset} left")
        chunk = self.data[self.offset:self.offset + count]
        self.offset += count
        if crc:
            self.crc = crc16(chunk, self.crc)
        return chunk

    def command(self):
        # A dummy byte between commands is left out of the CRC, while dummy
        # bytes inside a frame command are part of it.
        value = self.take(1, crc=False)[0]
        if value != DUMMY:
            self.crc = crc16((value,), self.crc)
        return value

    def byte(self):
        return self.take(1)[0]

    def word(self):
        return int.from_bytes(self.take(4), "big")

    def zeros(self, count, command):
        start = self.offset
        if any(self.take(count)):
            raise FlashError(f"{self.where(start)}: {NAMES[command]} operand bytes are not zero")

    def check_crc(self, what):
        start = self.offset
        stored = int.from_bytes(self.take(2, crc=False), "big")
        if self.crc != stored:
            raise FlashError(f"{self.where(start)}: CRC of {what} is 0x{stored:04X}, "
                             f"0x{self.crc:04X} calculated")
        self.crc = 0


def find_preamble(data, start, label):
    """Offset of the preamble at `start`, which only 0xFF bytes may precede."""
    offset = start
    while offset < len(data) and data[offset] == 0xFF:
        offset += 1
    if offset - 2 < start or data[offset - 2:offset + 2] != PREAMBLE:
        raise FlashError(f"{label}: no preamble FF FF BD B3 at 0x{start:06X}")
    return offset - 2


def compressed_frame_end(bits, position):
    """Bit position after the compressed frame that starts at `position`.

    Each byte of the frame, padded to 64 bits, is coded as 0 (zero byte),
    10 and four bits (a single set bit or a dictionary entry), or 11 and the
    byte itself. The next frame starts at a byte boundary.
    """
    for _ in range(COMPRESSED_FRAME_BYTES):
        if bits[position] == "0":
            position += 1
        elif bits[position + 1] == "0":
            position += 6
        else:
            position += 10
    return position


def read_frames(reader, command, stream):
    params = reader.byte()
    count = int.from_bytes(reader.take(2), "big")
    check_crc = bool(params & 0x80)
    every_frame = check_crc and not params & 0x40
    dummy_bytes = params & 0x0F
    if stream.idcode is None:
        raise FlashError(f"{reader.where()}: configuration frames before VERIFY_ID")
    if count != FRAMES:
        raise FlashError(f"{reader.where()}: {count} frames, the LFE5U-85F has {FRAMES}")
    compressed = command == LSC_PROG_INCR_CMP
    if compressed and not stream.dictionary:
        raise FlashError(f"{reader.where()}: compressed frames without a dictionary")

    # The frames are decoded from one bit string, which keeps the work per
    # code to a string index. A frame never codes to more than 10 bits a byte.
    base = reader.offset
    if compressed:
        longest = count * (COMPRESSED_FRAME_BYTES * 10 // 8 + 3 + dummy_bytes)
        window = reader.data[base:base + longest]
        bits = bin(int.from_bytes(b"\x01" + window, "big"))[3:]
    for frame in range(count):
        start = reader.offset
        if compressed:
            try:
                end = base + (compressed_frame_end(bits, (start - base) * 8) + 7) // 8
            except IndexError:
                raise FlashError(f"{reader.where(start)}: image truncated in frame {frame} of {count}") from None
        else:
            end = start + FRAME_BITS // 8
        if end > len(reader.data):
            raise FlashError(f"{reader.where(start)}: image truncated in frame {frame} of {count}")
        reader.take(end - start)
        if every_frame or (check_crc and frame == count - 1):
            reader.check_crc(f"frame {frame}")
            stream.crc_checks += 1
            stream.frame_checks += 1
        reader.take(dummy_bytes)
    stream.frames = count
    stream.compressed = compressed


def read_ebr(reader, stream):
    params = reader.byte()
    count = int.from_bytes(reader.take(2), "big")
    check_crc = bool(params & 0x80)
    every_frame = check_crc and not params & 0x40
    for frame in range(count):
        reader.take(EBR_FRAME_BYTES)
        if every_frame or (check_crc and frame == count - 1):
            reader.check_crc(f"EBR frame {frame}")
            stream.crc_checks += 1
        reader.take(params & 0x0F)
    stream.ebr_frames += count


def parse_stream(data, start, label):
    """Decode one command stream from its preamble through ISC_PROGRAM_DONE."""
    stream = Stream(find_preamble(data, start, label))
    reader = Reader(data, stream.preamble + len(PREAMBLE), label)
    while True:
        offset = reader.offset
        command = reader.command()
        if command == DUMMY:
            continue
        if command == LSC_RESET_CRC:
            reader.zeros(3, command)
            reader.crc = 0
            if stream.payload_start is None:
                stream.payload_start = offset
        elif command == VERIFY_ID:
            reader.zeros(3, command)
            stream.idcode = reader.word()
            if stream.idcode != IDCODE:
                raise FlashError(f"{reader.where(offset)}: IDCODE 0x{stream.idcode:08X} is not "
                                 f"the LFE5U-85F (0x{IDCODE:08X})")
        elif command == LSC_PROG_CNTRL0:
            reader.zeros(3, command)
            stream.control.append(reader.word())
        elif command == LSC_INIT_ADDRESS:
            reader.zeros(3, command)
        elif command in (LSC_WRITE_ADDRESS, LSC_EBR_ADDRESS, LSC_PROG_SED_CRC):
            reader.zeros(3, command)
            reader.word()
        elif command == LSC_WRITE_COMP_DIC:
            params = reader.byte()
            reader.take(2 + 8)
            if params & 0x80:
                reader.check_crc("the compression dictionary")
                stream.crc_checks += 1
            stream.dictionary = True
        elif command in (LSC_PROG_INCR_RTI, LSC_PROG_INCR_CMP):
            read_frames(reader, command, stream)
        elif command == LSC_EBR_WRITE:
            read_ebr(reader, stream)
        elif command == ISC_PROGRAM_USERCODE:
            params = reader.byte()
            reader.take(2)
            stream.usercode = reader.word()
            if params & 0x80:
                reader.check_crc("USERCODE")
                stream.crc_checks += 1
        elif command == ISC_PROGRAM_SECURITY:
            reader.zeros(3, command)
        elif command == SPI_MODE:
            reader.take(3)
        elif command == JUMP:
            reader.zeros(3, command)
            mode = reader.byte()
            address = int.from_bytes(reader.take(3), "big")
            stream.jumps.append((offset, mode, address))
        elif command == ISC_PROGRAM_DONE:
            reader.zeros(3, command)
            stream.end = reader.offset
            break
        else:
            raise FlashError(f"{reader.where(offset)}: unknown command byte 0x{command:02X}")

    if stream.idcode is None or stream.frames == 0 or stream.payload_start is None:
        raise FlashError(f"{label}: stream at 0x{stream.preamble:06X} lacks LSC_RESET_CRC, VERIFY_ID "
                         f"or configuration frames")
    return stream


def read_bitstream(path):
    """(bytes, stream) of a .bit file, whose comment block is skipped."""
    with open(path, "rb") as handle:
        data = handle.read()
    start = 0
    if data[:2] == b"\xFF\x00":
        start = data.find(b"\x00\xFF", 2)
        if start < 0:
            raise FlashError(f"{path}: comment block has no end")
        start += 1
    return data, parse_stream(data, start, path)


def boot_address(payload, label):
    """Next boot address held in the frames of one stream, read back by
    ecpunpack. The word is left out of the text when it is zero."""
    if shutil.which("ecpunpack") is None:
        raise FlashError("ecpunpack not found, the boot address cannot be decoded")
    with tempfile.TemporaryDirectory() as folder:
        bit = os.path.join(folder, "stream.bit")
        text = os.path.join(folder, "stream.config")
        with open(bit, "wb") as handle:
            handle.write(b"\xFF\x00\x00\xFF" + PREAMBLE + b"\xFF" * 4 + payload)
        run = subprocess.run(["ecpunpack", bit, text], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(text):
            raise FlashError(f"{label}: ecpunpack failed: {run.stderr.strip()[-200:]}")
        with open(text) as handle:
            lines = handle.read().splitlines()
    tile = [number for number, line in enumerate(lines) if line.startswith(".tile ") and line.endswith(BOOTADDR_TILE)]
    if len(tile) != 1:
        raise FlashError(f"{label}: {len(tile)} {BOOTADDR_TILE} tiles in the unpacked frames, 1 expected")
    for line in lines[tile[0] + 1:]:
        if line.startswith(".") or not line:
            return 0
        fields = line.split()
        if fields[:2] == ["word:", "BOOTADDR"]:
            if len(fields) != 3 or set(fields[2]) - {"0", "1"}:
                raise FlashError(f"{label}: unparsed BOOTADDR line '{line}'")
            return int(fields[2], 2) * BOOTADDR_UNIT
    return 0


# ============================================================================
# Flash layout
# ============================================================================

def hex_code(value):
    return "none" if value is None else f"0x{value:08X}"


def describe(role, stream):
    control = " ".join(hex_code(value) for value in stream.control)
    return (f"{role:<8} preamble 0x{stream.preamble:06X}  end 0x{stream.end:06X}  "
            f"{stream.end - stream.preamble:>9,} bytes  IDCODE 0x{stream.idcode:08X}  "
            f"{'compressed' if stream.compressed else 'plain':<10}  frames {stream.frames}  "
            f"EBR frames {stream.ebr_frames}  CRC checks {stream.crc_checks}  "
            f"USERCODE {hex_code(stream.usercode)}  CNTRL0 {control}")


def check_flash(flash, golden_bit, primary_bit, flash_bytes, results):
    """Append (passed, text) to `results` for one flash image against the
    golden and primary bitstreams, each given as (path, (data, stream))."""

    def check(condition, text):
        results.append((bool(condition), text))
        return condition

    check(len(flash) <= flash_bytes, f"image of {len(flash):,} bytes fits the {flash_bytes:,} byte flash")

    # ---------------------------------------------------------------- boot stream
    boot = parse_stream(flash, 0, "flash")
    print(describe("boot", boot))
    check(boot.preamble < 0x100, f"preamble at 0x{boot.preamble:06X}, in the first page")
    check(len(boot.jumps) == 1, f"{len(boot.jumps)} JUMP commands at address 0, 1 expected")
    if not boot.jumps:
        return
    jump_offset, mode, target = boot.jumps[0]
    print(f"jump     at 0x{jump_offset:06X}  read command 0x{mode:02X}  to 0x{target:06X}")
    check(jump_offset < boot.payload_start,
          f"JUMP at 0x{jump_offset:06X} comes before the golden image starts at 0x{boot.payload_start:06X}")
    check(mode == 0x03, f"JUMP read command 0x{mode:02X} is SPI read (0x03)")
    check(target % SECTOR == 0 and target > 0, f"jump target 0x{target:06X} is a sector start above 0")
    check(target >= boot.end, f"jump target 0x{target:06X} lies above the golden image end 0x{boot.end:06X}")
    check(target < len(flash), f"jump target 0x{target:06X} lies inside the image")
    if target >= len(flash):
        return
    check(flash[boot.end:target].count(0xFF) == target - boot.end, "flash between the images is erased")

    # ---------------------------------------------------------------- primary image
    primary = parse_stream(flash, target, "flash")
    print(describe("primary", primary))
    check(primary.preamble == target, f"primary preamble at the jump target 0x{target:06X}")
    check(not primary.jumps, "primary image holds no JUMP")
    check(flash[primary.end:].count(0xFF) == len(flash) - primary.end, "flash after the primary image is erased")

    # ---------------------------------------------------------------- identity
    references = {path: stream.payload(data) for path, (data, stream) in (golden_bit, primary_bit)}
    if len(references) != 2:
        raise FlashError("the golden and primary bitstreams are one file")
    golden_path, primary_path = golden_bit[0], primary_bit[0]
    check(references[golden_path] != references[primary_path], "golden and primary bitstreams differ")

    def identify(payload):
        names = [path for path, reference in references.items() if reference == payload]
        return names[0] if names else "neither bitstream"

    golden_payload = boot.payload(flash)
    primary_payload = primary.payload(flash)
    check(golden_payload == references[golden_path],
          f"fallback image behind the jump at address 0 is {golden_path} (found: {identify(golden_payload)})")
    check(primary_payload == references[primary_path],
          f"image at the jump target is {primary_path} (found: {identify(primary_payload)})")
    for role, stream, variant in (("fallback", boot, "A"), ("primary", primary, "B")):
        check(stream.usercode == USERCODE[variant],
              f"{role} USERCODE {hex_code(stream.usercode)} is variant {variant}'s {hex_code(USERCODE[variant])}")
    for role, stream in (("golden", boot), ("primary", primary)):
        check(stream.frame_checks == stream.frames,
              f"{role}: {stream.frame_checks} of {stream.frames} frames close with a CRC check")
        check(stream.control and stream.control[-1] & MULTIBOOT,
              f"{role} CNTRL0 has the multi-boot bit 20 set")

    # ---------------------------------------------------------------- next boot addresses
    # A reconfiguration from the fallback loads the primary, and one from the
    # primary reads address 0 and follows the jump.
    for role, stream, expected in (("golden", boot, target), ("primary", primary, 0)):
        address = boot_address(stream.payload(flash), f"flash {role}")
        print(f"{role:<8} next boot address 0x{address:06X}")
        check(address == expected, f"{role} next boot address 0x{address:06X} is 0x{expected:06X}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Decode and check a multi-boot flash image.")
    parser.add_argument("flash", help="flash image (binary)")
    parser.add_argument("--golden", required=True, help="bitstream expected as the fallback (variant A)")
    parser.add_argument("--primary", required=True, help="bitstream expected at the jump target (variant B)")
    parser.add_argument("--flash-mbit", type=int, default=128)
    args = parser.parse_args(argv)

    results = []
    try:
        with open(args.flash, "rb") as handle:
            flash = handle.read()
        golden = (args.golden, read_bitstream(args.golden))
        primary = (args.primary, read_bitstream(args.primary))
        check_flash(flash, golden, primary, args.flash_mbit * 1024 * 1024 // 8, results)
    except (OSError, FlashError) as error:
        results.append((False, str(error)))

    for passed, text in results:
        print(f"{'ok  ' if passed else 'FAIL'} {text}")
    failed = sum(not passed for passed, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
