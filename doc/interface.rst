.. ============================================================================
.. interface.rst : ports, host protocol, registers and counters
.. ============================================================================

#############################################################################
Telemetry Sink Analyzer Interface
#############################################################################

=============================================================================
1 Top-Level Ports
=============================================================================

The top level ``tsa_top`` has the ports listed in the next table. RGMII port n
uses bank 6 for n = 0 to 3 and bank 3 for n = 4 to 7. Vectors are indexed by
port, and ``rgmii_rxd`` and ``rgmii_txd`` are packed as [7:0][3:0].

============  =====  =====  =======  ============  ========================
Port          Dir    Width  Bank     I/O standard  Timed by
============  =====  =====  =======  ============  ========================
clk_ref       in     1      7        LVCMOS25      PLL input
rgmii_rxc     in     8      6, 3     LVCMOS25      clock input
rgmii_rxd     in     8 x 4  6, 3     LVCMOS25      rgmii_rxc[n], both edges
rgmii_rx_ctl  in     8      6, 3     LVCMOS25      rgmii_rxc[n], both edges
rgmii_txc     out    8      6, 3     LVCMOS25      clk_tx, forwarded
rgmii_txd     out    8 x 4  6, 3     LVCMOS25      clk_tx, both edges
rgmii_tx_ctl  out    8      6, 3     LVCMOS25      clk_tx, both edges
mdc           out    1      7        LVCMOS25      clk_core divided by 36
mdio          inout  1      7        LVCMOS25      mdc
phy_reset_n   out    1      7        LVCMOS25      clk_core, static
usb_clk       in     1      7        LVCMOS25      clock input
usb_data      inout  8      7        LVCMOS25      usb_clk
usb_rxf_n     in     1      7        LVCMOS25      usb_clk
usb_txe_n     in     1      7        LVCMOS25      usb_clk
usb_rd_n      out    1      7        LVCMOS25      usb_clk
usb_wr_n      out    1      7        LVCMOS25      usb_clk
usb_oe_n      out    1      7        LVCMOS25      usb_clk
led           out    4      7        LVCMOS25      clk_core, static
sram_a_clk    out    1      0, 1     LVCMOS33      clk_sram, forwarded
sram_a_addr   out    20     0, 1     LVCMOS33      clk_sram
sram_a_dq     inout  36     0, 1     LVCMOS33      clk_sram
sram_a_we_n   out    1      0, 1     LVCMOS33      clk_sram
sram_a_ce_n   out    1      0, 1     LVCMOS33      clk_sram
sram_b_clk    out    1      1, 2, 4  LVCMOS33      clk_sram, forwarded
sram_b_addr   out    20     1, 2, 4  LVCMOS33      clk_sram
sram_b_dq     inout  36     1, 2, 4  LVCMOS33      clk_sram
sram_b_we_n   out    1      1, 2, 4  LVCMOS33      clk_sram
sram_b_ce_n   out    1      1, 2, 4  LVCMOS33      clk_sram
============  =====  =====  =======  ============  ========================

Banks 0, 1, 2 and 4 run at 3.3 V, banks 3, 6 and 7 at 2.5 V, and bank 8 holds
the configuration flash. SRAM A uses all 32 pins of bank 0 and 27 of bank 1.
SRAM B uses the other 13 pins of bank 1, all 32 of bank 2 and all 14 of bank
4. The output enable, ADV/LD, clock enable, byte write enables, ZZ and MODE
pins of both SRAMs are tied on the board. There is no external reset pin. An
idle transmit port keeps rgmii_txc running with rgmii_tx_ctl low.

RGMII is used with the internal delay of the PHY on both receive and transmit.
This delay mode and the board trace delays are assumed figures in the I/O
timing budget. mdio is driven after the falling edge of mdc and sampled at its
rising edge. The pin of each port is given in the pin table below, which is
generated from the pin plan.

.. include:: pinout.rst

=============================================================================
2 USB Bus
=============================================================================

The bridge runs in the synchronous 245 FIFO mode of the FT232H, and all
signals are sampled and launched at the rising edge of usb_clk. The bus works
by the following rules.

* A byte is read from the bridge at each edge where usb_rxf_n and usb_rd_n are
  both low. usb_oe_n is low for at least one cycle before usb_rd_n goes low
  and stays low while reading.
* A byte is written to the bridge at each edge where usb_txe_n and usb_wr_n
  are both low. The device drives usb_data only while usb_oe_n is high, and
  leaves one idle cycle at each change of direction.
* While both directions have work, neither waits more than 1,024 cycles of
  usb_clk.
* While the usb domain is in reset, usb_rd_n, usb_wr_n and usb_oe_n are high
  and usb_data is released. The bridge may still complete a read or a write
  at the first usb_clk edge after the assertion. After the release the
  bridge reads and drops every byte until it has read seven sync bytes in a
  row (section 3).
* When the core domain enters reset, the bridge stops reading. The last byte
  is read at the third usb_clk edge after the assertion, and no byte is read
  after it until the core reset has ended. Every byte read is kept in the
  command FIFO, and the commands waiting there run after the release.

=============================================================================
3 Host Commands
=============================================================================

The host sends the commands given in the next table. Multi-byte fields are
sent most significant byte first.

=======  ======  =====  =====================================================
Command  Byte 0  Bytes  Following bytes
=======  ======  =====  =====================================================
write    0x57    7      addr[15:8], addr[7:0], data[31:24] to data[7:0]
read     0x52    3      addr[15:8], addr[7:0]
sync     0x55    1      none
=======  ======  =====  =====================================================

A sync byte where a command should start is discarded without counting. Any
byte other than 0x57, 0x52 or 0x55 there is discarded and counts
``usb_bad_command``. A command has no time-out, and a partial command
waits for its remaining bytes. Commands are executed in the order received.
Each write is answered with WRITE_ACK once it has taken effect, and each read
with READ_DATA. An address outside the register map reads as zero, and a write
to it or to a read-only register is ignored but still acknowledged.

The bridge finds command boundaries on the usb side, where every byte is
read in order. The first byte of each command is marked there (0x57 starts 7
bytes, 0x52 starts 3, any other byte but a sync byte stands alone), and the
mark travels with the byte through the command FIFO. A core reset that cuts
a command loses the bytes already taken by the parser. The parser then
discards unmarked bytes, without counting them, until the next marked byte,
so the rest of a cut command never runs as a command. Commands wholly in the command FIFO at
the reset run after it.

A usb reset empties the command FIFO and restarts the parser. The FT232H
keeps the bytes that the host sends meanwhile, and the first byte read after
the release can be any byte of a command, because the host cannot know where
the reset fell in its stream. The usb side therefore drops every byte after
a usb reset, including power-on, until it has read seven sync bytes in a
row, and the byte after them that is not a sync byte starts a command. A
stream of whole commands never holds seven sync bytes in a row, because
each command is at most seven bytes long and starts with 0x57 or 0x52. The
tail of a cut command and the commands behind it are therefore dropped and
never run, and the dropped bytes are not counted.

After the host opens the device, and after a reset of the core or usb domain,
the host realigns to the record boundaries. The steps are the following.

1. The host keeps every command that has not been answered, holds back new
   commands and discards the partial record that it may have received.
2. It sends seven sync bytes and a read of ID, and discards the bytes it
   receives up to and including the READ_DATA record ``A1 00 00 7E 1A 00
   0V`` (V being the variant). The next byte starts a record.
3. It sends the kept commands again, in their order, and then goes on with
   new commands.
4. Each answer is matched with the oldest open command and must carry its
   kind (WRITE_ACK for a write, READ_DATA for a read) and address. An answer
   that does not match starts a new realignment.

A command of step 1 may have run before the reset, or from the command FIFO
after it, and its answer is then among the discarded bytes. Sending it again
runs it twice. A read has no side effect, and a second write of the same
value leaves the same state. The exception is the MDIO register. A repeated
write to it is ignored while the first transaction is busy and otherwise
runs the same PHY transaction again. A core
reset returns the registers to their reset values, so the writes that
configure the device must be sent again after it in any case. An ordinary
read of ID that is still open at a reset can answer first and be taken for
the realignment answer. The next answer then fails the match of step 4, and
the host realigns again.

After a usb reset the tail of a cut command never runs. A usb reset can
still have the following effects on the commands of the host.

* A command that the parser had already passed to the registers when the
  reset was seen takes effect, and its answer is lost. It runs a second time
  when the host sends it again in step 3.
* Every command that the host sends after the reset and before its sync
  bytes is dropped unanswered, and so are the commands waiting in the
  command FIFO. None of them runs until the host sends it again.
* A usb reset that falls inside the sync bytes of a realignment leaves fewer
  than seven of them, so the read of ID behind them is dropped as well. The
  host sees no answer and must realign again.
* A usb reset that the host does not see, because no record was cut, leaves
  the bridge dropping commands. The host sees no answer to its next command
  within its time-out and must then realign.

=============================================================================
4 Device Records
=============================================================================

A record starts with its type byte, and the length of a record follows from
its type and its header. The records are listed in the next table, with c
standing for the count field.

=====  ===========  ========  ===================================================
Type   Name         Bytes     Payload after the type byte
=====  ===========  ========  ===================================================
0xA1   READ_DATA    7         addr[15:0], data[31:0]
0xA2   WRITE_ACK    3         addr[15:0]
0xB0   EPOCH_BEGIN  8         epoch[31:0], tag[7:0], flow_limit[15:0]
0xB1   KEY          16        flow[15:0], 13 key bytes from bit 103 down
0xB2   BANKS        164       flow[15:0], hop[7:0], 32 words of 5 bytes
0xB3   TRACKER      3 + 9c    group[7:0], count[7:0], c entries of 9 bytes
0xB4   COUNTERS     3 + 4c    count[15:0], c counters of 4 bytes
0xBF   EPOCH_END    6         epoch[31:0], flags[7:0]
=====  ===========  ========  ===================================================

The fields of the records are encoded as follows.

* A BANKS word is the 36-bit SRAM word right-aligned in 40 bits, with the top
  four bits zero. The 32 words are bank 0 words 0 to 15, then bank 1 words 0
  to 15. The layout of each word is given below.
* A TRACKER entry is the 72-bit entry of the Specification, section 6. The
  entries are sent in heap array order and c runs from 0 to 64.
* COUNTERS carries c = 144 counters, from address 0x0100 to 0x018F in address
  order.
* In EPOCH_END, flags bit 0 is set when the epoch is incomplete. The other
  bits are zero.
* tag is 0 or 1, and flow_limit is the number n of flow indices allocated in
  the epoch. A complete readout carries n KEY records and 8n BANKS records.

The queue side of a BANKS record for flow f and hop h is the bank q = h[0]
xor f[0], at record words 16q to 16q + 15, and the link side is the other
bank. The words of each side are laid out as in the next table, which
follows the word map of the Specification, section 5.1.

=========  ==========  =======  =====  =========================================
Side       Word        Hops     Bits   Content
=========  ==========  =======  =====  =========================================
queue      0 to 13     all      35:0   queue-delay bin count
queue      14          1 to 7   35:18  queue maximum code
                                17:0   link maximum code
queue      14, 15      0        35:0   zero
queue      15          1 to 7   35:0   zero
link       0 to 13     1 to 7   35:20  switch ID of the packet binned last
                                19:0   link-delay bin count
link       0 to 13     0        35:0   zero
link       14          0        35:18  queue maximum code
                                17:16  zero
                                15:0   switch ID of hop 0, last packet
link       14          1 to 7   35:0   zero
link       15          all      35:0   zero
=========  ==========  =======  =====  =========================================

A link-delay count stops at 0xFFFFF (1,048,575) and a queue-delay count at
2^36 - 1. The ID of a hop is known only where a count shows that a packet
reached the word. For hop 0 that is a nonzero total of its queue bins, and
for a later hop a link bin with a nonzero count. IDs 0x0000 and 0xFFFF are
ordinary values. Section 7 gives the ID that a word keeps when packets of
different IDs reach it.

The records of one epoch readout are sent in the order of the next table,
with n the flow_limit of its EPOCH_BEGIN. The Specification, section 7.4,
gives the steps behind them.

=====  ===========  =======================================================
Order  Record       Count
=====  ===========  =======================================================
1      EPOCH_BEGIN  1
2      TRACKER      16, groups 0 to 15 in order
3      COUNTERS     1
4      KEY          n, flows 0 to n - 1 in order
5      BANKS        8n, flow by flow from 0, hops 0 to 7 within a flow
6      EPOCH_END    1
=====  ===========  =======================================================

The flow field of a TRACKER entry refers to the KEY record of that index
further on in the same epoch, so the host holds the lists until the KEY
records have arrived. The COUNTERS record is read after the epoch has become
quiescent, so it holds all of its events. It includes the ``readout_words``
of earlier readouts but not those of the BANKS records that follow it.

An epoch cut by the clear-only deadline keeps this order with records left
out. It is sent as a prefix of the full sequence up to the last record
started, then EPOCH_END with flags bit 0 set. The COUNTERS record is present
when the deadline was reached after it had started, which is the case for a
host that falls behind during the BANKS records. READ_DATA and WRITE_ACK
records can come between any two records of a readout.

=============================================================================
5 Registers
=============================================================================

The registers have 16-bit word addresses and 32-bit data. They are listed in
the next table, where g runs from 0 to 15 and p from 0 to 7. Bits not listed
read as zero.

==============  ================  ======  ===========  ============================
Address         Name              Access  Reset        Content
==============  ================  ======  ===========  ============================
0x0000          ID                RO      0x7E1A000V   V is 0 for A and 1 for B
0x0001          CONTROL           RW      0x00000003   see the next table
0x0002          STATUS            RO      0x00000000   see the next table
0x0003          EPOCH_PERIOD      RW      90,000,000   epoch length in core cycles
0x0004          FLOW_LIMIT        RW      4,096        most flow indices taken in
                                                       an epoch
0x0005          CLEAR_MARGIN      RW      1,048,576    core cycles reserved for
                                                       the clear-only sweep
0x0006          EPOCH_NUMBER      RO      0            number of the current epoch
0x0007          GROUP_ENABLE      RW      0x00000001   bit g enables rule g
0x0008          MDIO              RW      0x80000000   see the MDIO table, busy
                                                       for 26.0 us after a reset
0x0009          PHY_CONTROL       RW      0x00000000   bit 0 holds the PHYs in
                                                       reset
0x0010+2g       GROUP_PREFIX g    RW      0x00000000   prefix of rule g
0x0011+2g       GROUP_MASK g      RW      0x00000000   mask of rule g
0x0100+16p+i    port counter i    RO      0            section 6
0x0180+i        global counter i  RO      0            section 6
==============  ================  ======  ===========  ============================

A write of 0 to EPOCH_PERIOD is ignored, and the register keeps its value.
FLOW_LIMIT accepts a value from 1 to min(4,096, 2^(CLEAR_SPAN_LOG2 - 8)), which
is also its reset value, and a write outside that range is ignored. All builds
use CLEAR_SPAN_LOG2 = 20, which allows 1 to 4,096. The testbench uses 12,
which allows 1 to 16, so a test build never bins into words that the clear
after reset did not reach (Specification, section 7.6). FLOW_LIMIT is compared
with the allocation count of the current table at each insert (Specification,
section 4).

The fields of CONTROL and STATUS are given in the next table.

===========  =====  ===============  ============================================
Register     Bits   Field            Meaning
===========  =====  ===============  ============================================
CONTROL      0      admit            lookups are served while 1 and init_done
                                     is set, otherwise the lanes stall
CONTROL      1      readout_enable   records are sent, sampled at each readout
                                     start
STATUS       0      init_done        set once both flow tables are empty and
                                     both banks have taken the last clear
                                     write (Specification, section 7.6)
STATUS       1      tag              the current epoch tag
STATUS       2      readout_busy     from a swap until the old half is clean
STATUS       15:8   ports_up         bit p is 1 while port p is not held by
                                     its clock monitor
===========  =====  ===============  ============================================

The MDIO register starts one clause 22 transaction when it is written while
not busy, and a write while busy is ignored. Its fields are given in the next
table. A transaction takes 65 periods of mdc (26.0 us). The 64 frame bits are
followed by one idle period in which mdc stays low and mdio is released, and
busy falls only at its end. A PHY may drive the last bit of a read for up to
300 ns after the rising edge of mdc, so the idle period keeps a transaction
started in the first cycle after busy falls from driving against it.

=====  =========  ==============================================================
Bits   Field      Meaning
=====  =========  ==============================================================
31     busy       read only, 1 while a transaction runs
26     read       1 for a read, 0 for a write
25:21  phy        PHY address
20:16  register   register address
15:0   data       data to write, or after a read has finished, the data read
=====  =========  ==============================================================

While a read runs, its data field is not defined. The eight PHYs share mdc and
mdio. The board is assumed to strap the PHY of port p to address p + 1 and to
pull mdio up, so a read of an address at which no PHY answers, or of any
address while PHY_CONTROL holds the PHYs in reset, returns 0xFFFF.

A core reset abandons a running transaction and clears the register to
0x80000000, and busy falls with the other fields at 0. After the reset the
master sends 64 periods of mdc with mdio released,
followed by the idle period, before it accepts a transaction. Busy reads 1
for these 26.0 us, and writes to the register are ignored. A PHY whose frame
was cut by the reset takes the first of these bits, which the pull-up holds
at 1, as the rest of that frame, and at least 32 of them remain as the
preamble of the next frame. Every transaction after a reset therefore starts
with a full preamble. A write cut by the reset can still complete in a PHY,
with every bit that was not sent taken as 1. A read cut by the reset is
answered to its end on a released line.

=============================================================================
6 Counters
=============================================================================

All counters are 32 bits wide, wrap, and are cleared only by a core reset. The
sixteen counters of port p are at 0x0100 + 16p + i and are listed in the next
table. In variant B counters 8 to 15 stay zero for ports 4 to 7, which have
no parser.

The counters are kept in a block RAM that a sweep updates, and every read,
by register or for the COUNTERS record, is taken from a shadow copy of that
RAM. A value read includes every event that is at least 149 core cycles old
and may include younger ones. After a core reset, reads wait about 146
cycles until the first sweep has finished.

==  ======================  =====================================================
i   Name                    Counts
==  ======================  =====================================================
0   rx_frames               frames that ended with a status word
1   rx_bytes                the length field of each status word
2   fcs_bad                 frames with the fcs_bad flag
3   rx_er                   frames with the rx_er flag
4   runt                    frames with the runt flag
5   oversize                frames with the oversize flag
6   aborted                 frames with the aborted flag
7   clock_lost              losses detected by the receive clock monitor
8   overload_drop           frames that found no free descriptor slot
9   not_ipv4                classification 1
10  no_stack                classification 2
11  bad_hop_count           classification 3
12  bad_stack_length        classification 4
13  bad_record_length       classification 5
14  truncated               classification 6
15  telemetry_ok            classification 7
==  ======================  =====================================================

The flags are those of the MAC status word (Specification, section 10), and
the classification rules are given in section 2.3 of the same document.
Frames with no tag, one tag or two tags before IPv4 are analyzed. A frame
with a third tag or with an inner TPID other than 0x8100 counts
``not_ipv4``. A frame that ends inside its tags is a runt or, when cut, is
aborted, and is not classified (Specification, section 2.1). A
forced reset of a receive domain counts ``aborted`` for a cut frame but not
``clock_lost``.

The sixteen global counters are at 0x0180 + i and are listed in the next
table.

==  ======================  =====================================================
i   Name                    Counts
==  ======================  =====================================================
0   flow_unplaced           lookups that could not place their flow
1   tracker_unmatched       lookups whose destination matched no enabled rule
2   negative_delay          negative queue or link delays, one per difference
3   bin_saturated           bin increments lost at the limit of the bin,
                            2^36 - 1 for a queue bin and 2^20 - 1 for a
                            link bin
4   zero_hop                telemetry frames with H = 0
5   swap_delayed            swaps that waited for a clean standby half
6   epoch_incomplete        readouts ended with flags bit 0 set
7   usb_bad_command         bytes discarded at a command start (section 3)
8   forwarded_0             bank 0 reads that took an in-flight value
9   forwarded_1             bank 1 reads that took an in-flight value
10  rmw_0                   RMWs applied by the bank 0 update engine
11  rmw_1                   RMWs applied by the bank 1 update engine
12  readout_words           SRAM words read for BANKS records, 32 per record
13  epochs                  readouts finished, complete or not
14  malformed_length        IPv4 frames with a total length below IHL x 4
15  reserved                reads as zero
==  ======================  =====================================================

=============================================================================
7 Contention and Ordering
=============================================================================

Where two requests can meet on one address or resource, the outcome is fixed
by the following rules. Where the order is free, a test must accept any order.

Two packets of one flow back to back
   Both packets are counted in full, whether they come from one port or from
   two. When the second reads a word whose update by the first is still in
   flight, it takes the in-flight value, ID included, and ``forwarded_0`` or
   ``forwarded_1`` is counted for that bank. Each word ends with the sum of
   both increments and the larger of both maxima.

Requests of different switch IDs on one word
   Two requests with different IDs reach one word only when the path of a
   flow changes between its packets, or when two sources send the same
   five-tuple. This applies to the link bins of hops 1 to 7 and to the
   maxima word of hop 0. The counts add exactly and the maxima are the
   larger in any order. The word keeps the ID of the request applied last,
   which is the request that the engine of the bank accepted last, whether
   the earlier request was still in flight or had been written.

   Within one lane the requests are accepted in the order the packets were
   admitted, so for two packets of one flow on one port the later packet's
   ID stays, and this order is fixed. Requests from different lanes are
   accepted in round-robin order, which is free. The word then holds one of
   the IDs that reached it. A test that compares IDs must accept any of
   them, or space such packets so that every request of the earlier packet
   has been accepted before the later packet is looked up.

Readout and update on one word
   This cannot happen. The readout of tag O starts only when all three
   balances of O are zero, and from the swap on each lookup returns the new
   tag T. No request with tag O can then be issued, and the next swap, which
   would make O current again, waits until the half of O is clean. An update
   and the readout therefore always differ in address bit 19.

Two new flows in one bucket
   Lookups are served one at a time, and their order of admission decides the
   indices and the ways. Lookups that wait at the same time, at most one per
   lane, are admitted in round-robin order, which is free, so a new flow's
   index can differ by up to seven places from the order in which its first
   packet arrived. A new key looked up by two lanes at
   once is inserted by the first, and the second finds it and receives the
   same index. When both buckets are full, the admission order also decides
   which new flows take the stash entries of the tag, and a later new flow
   of those buckets is unplaced once the stash is full.

Two lanes ending together
   Their requests to one engine, and their tracker events, are taken in
   round-robin order, which is free. The counts and maxima in the SRAM and
   the kept tracker sets do not depend on that order. The ID of a word can
   depend on it, as stated for requests of different switch IDs.

Register write during a swap
   EPOCH_PERIOD is compared with the cycles of the running epoch in every
   cycle, so a write applies to the running epoch. A write in the cycle of a
   swap may apply to the epoch that ends there or to the one that starts,
   which is free. FLOW_LIMIT applies to each insert after the write has been
   acknowledged, and for an insert in flight during the write the order is
   free. GROUP_ENABLE, GROUP_PREFIX and
   GROUP_MASK take effect for each packet whose group is found after the write
   has been acknowledged, and for packets in flight during the write the order
   is free. A rule is changed safely by disabling it before its prefix and
   mask are written. CONTROL.admit takes effect for lookups after the write,
   readout_enable at the next readout start, and CLEAR_MARGIN at the next
   comparison.

Host command during a readout record
   The response follows the end of the record being sent and is never placed
   inside it. Responses keep the order of their commands.

Register read of a counter while it increments
   The read returns the value before or after that increment, and it
   includes the increment once the event is 149 core cycles old (section 6).
   Reads of two counters, and the values in one COUNTERS record, are not
   taken in the same cycle.

Write and read of one register
   Commands are executed in order, so a read that follows a write returns the
   written value for all RW registers, except after an ignored write and in
   the busy and read data fields of MDIO.

Readout and a core reset
   The readout is abandoned and no EPOCH_END is sent for it. Its data are
   lost, because the clear after reset empties both halves, both tables and
   all heaps. Bytes not yet sent to the host are lost, and the host realigns
   as described in section 3. The first epoch after the reset is numbered 0.

Readout and a usb reset
   The readout engine goes on through a usb reset. The bridge drops the
   following bytes of the readout, and the host discards more while it
   realigns.

   * The bytes in the response FIFO and in the output register of the bus
     interface when the reset asserts. A record can be cut there.
   * Every record whose first byte is offered while the usb side is seen in
     reset, and the rest of a record that is being sent when the reset is
     seen. Whole records are dropped, so the bytes after the release start
     at a record boundary.
   * The records that the host receives after the release and before the
     answer to its realignment read (section 3).

   The bridge reports a loss to the readout engine when it sees the usb
   reset, and for every record byte that it drops or sends before that
   answer. The report is conservative, because it does not check whether
   the response FIFO held record bytes at the reset. Any usb reset during a
   readout that sends records therefore makes the epoch incomplete, and so
   can a readout that starts after power-on before the first answer to a
   read of ID, when the usb domain leaves reset after the core. Its EPOCH_END has flags
   bit 0 set, ``epoch_incomplete`` is counted once, and the TRACKER and
   COUNTERS records are still sent. EPOCH_BEGIN or EPOCH_END themselves can
   be among the dropped records.

=============================================================================
8 Host Readout Tool
=============================================================================

tools/tsa_readout.py decodes a captured device-to-host stream with the
decoder of the reference model and writes every epoch readout in it as CSV
or JSON. It is run as follows.

::

   python3 tools/tsa_readout.py CAPTURE --format csv|json --out DIR [--align]

CAPTURE is either the raw bytes read from the USB FIFO or a text capture with
one ``<time_ns> <hex>`` line per byte, such as usb_rx.txt of a testbench run,
where lines starting with ``#`` are skipped. The kind is found from the
content, and ``--input raw`` or ``--input text`` forces it. The stream is
decoded from its first byte. With ``--align`` the bytes up to and including
the first READ_DATA record of the ID register are skipped first, as the host
does after opening the device (section 3).

The CSV format writes the four files of the next table into DIR, and the JSON
format writes readout.json, which holds the same fields nested by epoch, flow
and group.

============  ====================  =========================================
File          One row per           Columns after epoch
============  ====================  =========================================
epochs.csv    epoch readout         tag, flow_limit, flags, incomplete,
                                    begin_byte, end_byte, begin_ns, end_ns,
                                    flows, errors
hops.csv      flow and hop          flow, key fields, hop, queue_bin_0 to 13,
                                    link_bin_0 to 13, queue_max_code,
                                    queue_max_ns, link_max_code, link_max_ns,
                                    link_id_0 to 13, maxima_id
trackers.csv  tracker entry         group, rank, latency_ns, unplaced, flow,
                                    key fields, stamp
counters.csv  counter               address, port, name, value
============  ====================  =========================================

The key fields are src_ip, dst_ip, src_port, dst_port and protocol, taken
from the KEY record of the flow and left empty where no KEY record was
received. The queue and link sides of each BANKS record are sorted out by the
bank rule of the Specification, section 5.1. A link bin column gives the
count in bits 19:0 and the matching link_id column the ID in bits 35:20, as
a decimal number like every other integer of the files. maxima_id is the ID
in bits 15:0 of the maxima word of hop 0, whose link_max_code is 0, and it
is empty for later hops. The tool gives the IDs as stored and does not
decide which are known. A maxima code is given as sent and as the smallest
delay in nanoseconds that gives it, which is exact below
16,384 ns. Tracker entries are sorted by the tool in descending order of the
whole 72-bit entry, so rank 1 is the largest latency of the group. The port
column of a global counter is empty. begin_ns and end_ns are the capture
times of the EPOCH_BEGIN and EPOCH_END type bytes, and they are empty for a
raw capture.

An epoch whose EPOCH_END has flags bit 0 set is marked incomplete, and its
missing records are simply absent. The tool exits with status 1 and writes
nothing when the stream cannot be parsed (an unknown type byte, a truncated
record or a bank word over 36 bits), and the message gives the byte offset.
It also exits with status 1, after writing its files, when the capture holds
no epoch readout, when an epoch breaks the record order of the Specification,
section 7.4, or when the stream ends inside a readout. The error of an epoch
is given in its errors column. READ_DATA and WRITE_ACK records are counted
but not written.
