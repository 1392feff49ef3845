#!/usr/bin/env python3
# ============================================================================
# multiboot.py : dual-boot flash image with a golden fallback
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_flash import PREAMBLE, SECTOR, FlashError, read_bitstream  # noqa: E402

SPI_READ = 0x03


def jump_header(address):
    """Preamble, a cleared control register and a JUMP to `address`.

    The bytes are those of Bitstream::generate_jump in libtrellis, which the
    Python binding of this Trellis build does not export.
    """
    return (b"\xFF" * 16 + PREAMBLE + b"\xFF" * 4
            + b"\x22\x00\x00\x00" + b"\x00\x00\x00\x00"
            + b"\x7E\x00\x00\x00" + bytes((SPI_READ,)) + address.to_bytes(3, "big")
            + b"\xFF" * 18)


def build(golden, primary, primary_address, flash_bytes):
    golden_data, golden_stream = golden
    primary_data, primary_stream = primary

    # ---------------------------------------------------------------- golden image
    # The golden stream follows the header without a preamble of its own, so
    # the device reads one command stream at address 0. The jump is taken
    # on power-up, and after a failed primary the same bytes load the golden.
    image = bytearray(jump_header(primary_address))
    image += golden_data[golden_stream.preamble + len(PREAMBLE):golden_stream.end]
    golden_end = len(image)
    if golden_end > primary_address:
        raise FlashError(f"golden image ends at 0x{golden_end:06X}, above the primary at 0x{primary_address:06X}")

    # ---------------------------------------------------------------- primary image
    image += b"\xFF" * (primary_address - golden_end)
    image += primary_data[primary_stream.preamble:primary_stream.end]
    if len(image) > flash_bytes:
        raise FlashError(f"primary image ends at 0x{len(image):06X}, beyond the {flash_bytes:,} byte flash")
    return image, golden_end


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build a dual-boot SPI flash image for the ECP5.")
    parser.add_argument("--golden", required=True, help="fallback bitstream, placed at address 0")
    parser.add_argument("--primary", required=True, help="bitstream the jump at address 0 leads to")
    parser.add_argument("--primary-address", type=lambda text: int(text, 0), default=0x800000)
    parser.add_argument("--flash-mbit", type=int, default=128)
    parser.add_argument("--output", required=True)
    args = parser.parse_args(argv)

    flash_bytes = args.flash_mbit * 1024 * 1024 // 8
    try:
        if args.primary_address % SECTOR or not 0 < args.primary_address < flash_bytes:
            raise FlashError(f"primary address 0x{args.primary_address:06X} is not a sector start inside the flash")
        golden = read_bitstream(args.golden)
        primary = read_bitstream(args.primary)
        for path, (_, stream) in ((args.golden, golden), (args.primary, primary)):
            if stream.jumps:
                raise FlashError(f"{path} already holds a JUMP command")
        image, golden_end = build(golden, primary, args.primary_address, flash_bytes)
        Path(args.output).write_bytes(image)
    except (OSError, FlashError) as error:
        print(f"multiboot: {error}")
        return 1

    header = len(jump_header(0))
    print(f"{'Region':<8}  {'Start':>8}  {'End':>8}  {'Bytes':>10}  Source")
    print(f"{'jump':<8}  {0:>#8x}  {header:>#8x}  {header:>10,}  JUMP to {args.primary_address:#x}")
    print(f"{'golden':<8}  {header:>#8x}  {golden_end:>#8x}  {golden_end - header:>10,}  {args.golden}")
    print(f"{'primary':<8}  {args.primary_address:>#8x}  {len(image):>#8x}  "
          f"{len(image) - args.primary_address:>10,}  {args.primary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
