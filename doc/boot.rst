.. ============================================================================
.. boot.rst : dual-boot flash layout, variant A as fallback
.. ============================================================================

#############################################################################
Telemetry Sink Analyzer Configuration Flash
#############################################################################

=============================================================================
1 Layout
=============================================================================

Both variants are stored in one 128 Mbit (16 MB) SPI flash on bank 8, in the
dual-boot arrangement of the ECP5 and ECP5-5G sysCONFIG Usage Guide (dual-boot
and multi-boot section). Variant B is the primary image. Variant A is the
golden image, which the device loads when the primary fails. The regions of
the flash are given in the next table.

=========  =========  ========  ============================================
Start      End        Region    Content
=========  =========  ========  ============================================
0x000000   0x000039   header    16 dummy bytes, preamble, LSC_PROG_CNTRL0 of
                                0, JUMP to 0x800000, 18 dummy bytes
0x00003A   0x135D67   golden    command stream of variant A from the byte
                                after its preamble through ISC_PROGRAM_DONE
0x800000   0x9196F7   primary   bitstream of variant B from its preamble
                                through ISC_PROGRAM_DONE
=========  =========  ========  ============================================

The end addresses are those of the seed 1 routes of both variants and move
with every build. All other bytes are erased (0xFF). The header is the one
that Bitstream::generate_jump of libtrellis writes, byte for byte. Both
images are packed with ``ecppack --compress``, and each carries a USERCODE
equal to its ID register (0x7E1A0000 for A and 0x7E1A0001 for B).

=============================================================================
2 Boot Sequence
=============================================================================

2.1 Power-Up
------------

The device reads the flash from address 0 in master SPI mode and skips the
dummy bytes up to the preamble (FF FF BD B3). It then clears control register
0 and executes the JUMP command, which makes it read on from 0x800000 with
the SPI read command 0x03. There it finds the preamble of variant B and loads
it.

2.2 Fallback
------------

The device checks the IDCODE in VERIFY_ID against its own, and it checks the
CRC-16 that closes every configuration frame, the data of each EBR and the
USERCODE command. The CRC uses the polynomial 0x8005 with an initial value of
0 and covers all bytes since the previous check, except the dummy bytes
between commands. When a check of the primary fails, the device reads the
flash again from address 0. On that attempt it passes over the JUMP and loads
the command stream that follows it, which is variant A.

The golden stream follows the header without a preamble of its own, so both
attempts read one command stream from address 0. The header holds no CRC
check, and the dummy bytes around it are outside every CRC, so the CRCs of
variant A are those that ecppack wrote.

2.3 Reconfiguration
-------------------

Both images are packed with ``--bootaddr``, which sets bit 20 of control
register 0 and stores the next boot address in the configuration frames, as
ecpmulti does for its images. The next address of A is 0x800000 and that of B
is 0x000000. A reconfiguration from A (PROGRAMN or REFRESH) therefore loads
B. One from B reads address 0 and follows the jump to B again, so variant A
runs only after B has failed.

=============================================================================
3 Choice of Images and Addresses
=============================================================================

The golden image is placed behind the header at address 0, because that is
where the device reads after a failed primary. It must be variant A, the
specification's fallback. The primary must then be variant B, because a jump
to a second copy of A would leave B without a place to boot from.

The primary is the image that is replaced in the field. At 0x800000 it owns
the upper half of the flash, so it is erased and rewritten in whole 64 KB
sectors while the header and variant A stay untouched. An update that is cut
short leaves a primary that does not load, and variant A is loaded instead.
The jump target must be a 64 KB sector start, which ecppack also requires of
a boot address.

Each half of the flash holds an uncompressed image with room to spare, so
the layout does not depend on compression. The sizes of the seed 1 images
are given in the next table, as .bit files from ecppack.

=======  ================  ==================
Variant  Compressed        Uncompressed
=======  ================  ==================
A        1,269,075 bytes   2,247,609 bytes
B        1,152,793 bytes   2,229,065 bytes
=======  ================  ==================

=============================================================================
4 Build and Check
=============================================================================

The flash image is built from the routed configurations of seed 1 as
follows.

::

   ecppack --compress --bootaddr 0x800000 --usercode 2115633152 \
       build/pnr/a_s1/design.config build/full/golden_a.bit
   ecppack --compress --bootaddr 0x000000 --usercode 2115633153 \
       build/pnr/b_s1/design.config build/full/primary_b.bit
   python3 tools/multiboot.py --golden build/full/golden_a.bit \
       --primary build/full/primary_b.bit --primary-address 0x800000 \
       --output build/full/flash.bin
   python3 tools/check_flash.py build/full/flash.bin \
       --golden build/full/golden_a.bit --primary build/full/primary_b.bit

ecppack takes the USERCODE in decimal, so 2115633152 is 0x7E1A0000 and
2115633153 is 0x7E1A0001. ecpmulti is not used. Its ``--golden`` option
aborts with an out_of_range error in the installed Trellis, and without it
ecpmulti places every image behind 256 erased bytes, with no JUMP at address
0, and rewrites the images uncompressed.

tools/check_flash.py decodes the command streams of the image itself and
fails in the cases of the next table. A command byte it does not know, or a
preamble preceded by anything but dummy bytes, is a failure too. Only the
next boot address is read through Trellis: each stream is cut from the image
and unpacked with ecpunpack, whose text gives the BOOTADDR word of tile
EFB1_PICB1 in 64 KB units and leaves the word out when it is zero.

=======================================  ===================================
Check                                    Fails when
=======================================  ===================================
Parse of the stream at 0 and at the      a command is unknown, an operand is
jump target                              not zero, or the image ends early
CRC-16 of every frame and command        a stored CRC differs
VERIFY_ID                                the IDCODE is not 0x41113043
                                         (LFE5U-85F)
JUMP                                     there is not exactly one at address
                                         0 before the golden stream, it is
                                         not a read with 0x03, or its target
                                         is not a sector start above the
                                         golden image
Golden and primary identity              either stream differs from the
                                         bitstream given for it, or its
                                         USERCODE is not that of A or B
Erased gaps                              a byte outside the three regions is
                                         not 0xFF
Multi-boot bit                           bit 20 of control register 0 is
                                         clear in either image
Next boot address                        the golden stream's is not the jump
                                         target or the primary's is not 0,
                                         or ecpunpack fails or is missing
=======================================  ===================================

=============================================================================
5 Limits
=============================================================================

The boot was not tried on a device. The fallback of section 2.2, in which the
device passes over the JUMP on its second read of address 0, is taken from the
sysCONFIG Usage Guide and has not been observed, and neither has the effect
of the next boot addresses (section 2.3) on PROGRAMN and REFRESH. The
addresses are decoded from the image, but their meaning on a device rests on
the Trellis database and the usage guide alone.
