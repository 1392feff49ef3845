.. ============================================================================
.. derivations.rst : sizes, loads and margins of the analyzer
.. ============================================================================

#############################################################################
Telemetry Sink Analyzer Derivations
#############################################################################

=============================================================================
1 SRAM Load
=============================================================================

Eight ports at 1 Gb/s carry 8 x 10^9 / ((F + 20) x 8) frames per second for
frames of F bytes, where the 20 bytes are the preamble and the minimum gap.
This gives 3.623 M packets/s (24.84 core cycles per packet) at 256 bytes and
2.137 M packets/s (42.12 cycles per packet) at 448 bytes. An RMW takes two
SRAM cycles, one read and one write. The requirement counts each bank at
90 MHz x 70% = 63 M useful cycles per second, which is 31.5 M RMWs per
second.

The mission load counts three RMWs per hop (3H per packet) against both banks
together. The worst-bank load counts the RMWs that actually reach one bank.
Hop 0 makes two and a packet makes 3H - 1 in all, split between the banks by
the rule q_bank = h[0] xor f[0] (Specification, section 5.1). The split for
each flow parity and the resulting loads are given in the next table, which
uses the worse parity for the worst bank.

====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
H     Split,      Split,      RMWs in     256 B       256 B       448 B       448 B
      f[0] = 0    f[0] = 1    worst bank  mission     worst bank  mission     worst bank
====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
1     1 to 1      1 to 1      1           17.3%       11.5%       10.2%       6.8%
2     2 to 3      3 to 2      3           34.5%       34.5%       20.4%       20.4%
3     4 to 4      4 to 4      4           51.8%       46.0%       30.5%       27.1%
4     5 to 6      6 to 5      6           69.0%       69.0%       40.7%       40.7%
5     7 to 7      7 to 7      7           86.3%       80.5%       50.9%       47.5%
6     8 to 9      9 to 8      9           103.5%      103.5%      61.1%       61.1%
7     10 to 10    10 to 10    10          120.8%      115.0%      71.2%       67.8%
8     11 to 12    12 to 11    12          138.0%      138.0%      81.4%       81.4%
====  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The split is given as bank 0 to bank 1. The rate points of the requirement are
256-byte frames with up to five hops and 448-byte frames with up to eight.
Within them no bank carries more than 80.5% at 256 bytes or 81.4% at 448
bytes, and the mission loads of 86.3% and 81.4% match the 81 to 86% of the
requirement. Six or more hops at 256 bytes exceed the banks and are outside
the rate points. There the descriptor buffers fill and frames count
``overload_drop``.

The readout reads and clears a half of 524,288 words per bank once per epoch,
which adds 2 x 524,288 / 63 M = 1.66% to each bank in a one-second epoch. The
worst banks then carry 82.2% at 256 bytes and 83.1% at 448 bytes.

The controller serves each bank in a period of eight cycles with three read
slots, an idle cycle, three write slots and an idle cycle (Specification,
section 5.5). Each RMW takes one read slot and the write slot that belongs to
it, so a bank completes three RMWs per eight cycles, 33.75 M RMWs per second.
That is 75% of the bank cycles, which is above the 70% of the requirement, so
the loads above stay valid against the requirement and the slots themselves
are less busy. The occupancy of the RMW slots at the rate points is given in
the next table.

=====  ======  ================  =================  ==============  =============
Frame  Hops    RMWs per second,  Mission            Worst bank      Worst bank
               worst bank        (both banks)                       with readout
=====  ======  ================  =================  ==============  =============
256 B  5       25.36 M           80.5%              75.1%           76.7%
448 B  8       25.64 M           76.0%              76.0%           77.5%
=====  ======  ================  =================  ==============  =============

The readout takes 524,288 RMW slots per bank and epoch, 1.55% of the slots in
a one-second epoch. The worst bank keeps 22.5% of its slots free at the
448-byte point.

The switch IDs add no request. The ID of hop 0 rides on its maxima request
and the ID of a later hop on its link-bin request, so a packet of H hops
still makes 2 + 3(H - 1) = 3H - 1 RMWs with the splits of the first table.
At 256 bytes and five hops the worst bank carries 7 x 3.623 M = 25.36 M RMWs
per second, 80.5% of 31.5 M and 75.1% of 33.75 M, and at 448 bytes and eight
hops 12 x 2.137 M = 25.64 M, 81.4% and 76.0%. These are the figures above,
so the bank load does not change.

=============================================================================
2 Pins per Bank
=============================================================================

The package has 259 user I/O, split by bank as read from the Trellis database
for the LFE5U-85F in the CABGA554 package. The use of each bank is given in
the next table.

====  ===============  ========  =====  ====================================  ====  =====
Bank  Edge             User I/O  VCCIO  Use                                   Used  Spare
====  ===============  ========  =====  ====================================  ====  =====
0     top, left        32        3.3 V  SRAM A                                32    0
1     top, right       40        3.3 V  SRAM A (27), SRAM B (13)              40    0
2     right, upper     32        3.3 V  SRAM B                                32    0
3     right, lower     48        2.5 V  RGMII ports 4 to 7                    48    0
4     bottom, right    14        3.3 V  SRAM B                                14    0
6     left, lower      48        2.5 V  RGMII ports 0 to 3                    48    0
7     left, upper      32        2.5 V  reference, MDIO, PHY reset, USB, LED  22    10
8     bottom, left     13        3.3 V  configuration flash                   0     13
All                    259                                                    236   23
====  ===============  ========  =====  ====================================  ====  =====

Each SRAM uses 59 pins (20 address, 36 data, clock, write enable and chip
enable). Each RGMII port uses 12 (receive clock, four receive data, receive
control, transmit clock, four transmit data and transmit control). Two banks
of 48 therefore take four ports each. Bank 7 carries the 25 MHz reference (1),
mdc, mdio and phy_reset_n (3), the USB FIFO (14) and the LEDs (4).

The requirement places the SRAMs on the top and bottom edges. Those banks (0,
1 and 4) hold 86 user I/O, or 99 with the configuration bank, against the 118
that two SRAMs need. The two figures contradict each other, and the device
figure is kept. The 32 missing pins are taken from bank 2, which then runs at
3.3 V and holds the rest of SRAM B. The PHYs stay on the left and right edges
at 2.5 V, in banks 3 and 6.

=============================================================================
3 Logic and Block RAM Budget
=============================================================================

The budget uses the LUT and block RAM figures per unit of the requirement,
except for the flow table and the parser, as given in the next table. The
parser needs three block RAMs instead of two, which hold the hop slots and
the key of each descriptor slot. The group matcher shared by the lanes
(``lane_event_arbiter``) is not listed in the requirement and is entered at
its measured size of 1,243 LUT4.

===============================  =======  =======  =====  ====  ======  ====  ======  ====
Unit                             Count A  Count B  LUTs   BRAM  A LUTs  A     B LUTs  B
                                                   each   each          BRAM          BRAM
===============================  =======  =======  =====  ====  ======  ====  ======  ====
RGMII MAC, FIFOs, counters       8        8        2,000  6     16,000  48    16,000  48
Parser and alignment crossbar    8        4        1,500  3     12,000  24    6,000   12
Strip-and-forward                0        4        1,500  2     0       0     6,000   8
Flow table, two tables           1        1        2,500  72    2,500   72    2,500   72
Hop lane                         8        4        600    0     4,800   0     2,400   0
Shared group matcher             1        1        1,243  0     1,243   0     1,243   0
Update engine                    2        2        3,000  6     6,000   12    6,000   12
SRAM controller                  2        2        800    0     1,600   0     1,600   0
Tracker                          16       16       400    2     6,400   32    6,400   32
Host bridge, registers, readout  1        1        2,500  4     2,500   4     2,500   4
Total                                                           53,043  192   50,643  188
===============================  =======  =======  =====  ====  ======  ====  ======  ====

Variant A uses 63.4% of the 83,640 LUTs and variant B 60.5%. Variant A uses
192 of the 208 block RAMs (92.3%) and variant B 188 (90.4%), and neither uses
multipliers. Variant B has no parsers or hop lanes for ports 4 to 7, whose
frames are only counted.

The flow table is entered at the 2,500 LUTs of the requirement, but with its
stash it measures 2,770 LUTs (section 4). That is 270 LUTs over its budget.
Entered at that size it would bring variant A to 53,313 LUTs (63.7%) and
variant B to 50,913 (60.9%).

One flow table needs 32 block RAMs in its cheapest arrangement: 24 for the key
store (4,096 x 104 bits as 2,048 x 9 blocks) and 8 for the hash index (2,048
buckets of four 18-bit slots). Indices are taken from a counter, so no free
list is stored. The budget keeps 36 per table and 72 for the two.

The requirement totals 140 block RAMs with a flow table of 28. Those 28 cannot
hold the 4,096 flows that the requirement also asks for, because the
set-associative table they fit loses about a fifth of the flows. The flow
count is kept, which gives 148 with one two-choice table of 36, as in the
architecture. One complete table per epoch tag adds another 36, and the
parsers add one each, which brings variant A to 192. The 16 block RAMs and
30,597 LUTs left over cover growth of all units by a tenth (5,304 LUTs).

=============================================================================
4 Tracker and Flow Table Rates
=============================================================================

At the 256-byte point the core sees one packet per 24.84 cycles, and all
packets can go to the same group. A heap of 64 entries has seven levels, so
the root sifts down through at most six. With three cycles per level (read
both children, compare, write) and three for the root compare and replace, one
insertion takes at most 21 cycles, which leaves 3.84 cycles (15%) per packet.
When all eight ports end a frame together, the burst of eight events drains in
168 cycles, before the next burst can arrive 198.7 cycles later (one 276-byte
frame time). The 16-entry input FIFO does not fill.

The flow table serves one lookup per packet, also at one per 24.84 cycles.
Candidates are confirmed one per cycle against the shared key store, so a
lookup with k candidates takes k + 8 cycles. A hit with one candidate takes
9 cycles, and a lookup with all eight ways of both buckets as candidates
takes 16, which keeps the table at most 64% busy. When eight lanes ask
together, the last waits 7 x 16 = 112 cycles for the others. It then spends
at most 112 + 16 + 7 = 135 cycles on a five-hop packet at 256 bytes, and
112 + 16 + 12 = 140 cycles on an eight-hop packet at 448 bytes, where 7 and 12
are the requests to its busier bank (section 1). Both stay below one frame
time of its port (198.7 and 337.0 cycles). The stash is compared with the key
while the candidates are confirmed and adds neither a cycle nor a candidate,
so these figures hold with it.

A flow is lost only when both of its buckets hold four ways. With 4,096 keys
in 8,192 ways the mean bucket load is two, and the two-choice rule leaves the
bucket loads given in the next table at the end of an epoch (mean of 1,000,000
sets of random keys).

===========  =======  =======  =======  =======  =======
Ways used    0        1        2        3        4
===========  =======  =======  =======  =======  =======
Buckets      3.6%     21.6%    47.7%    25.5%    1.6%
===========  =======  =======  =======  =======  =======

Both buckets of a key are uniform and independent for random keys, so a key
that arrives while F buckets are full finds both full with the probability
(F / 2,048)^2, also when b1 equals b2. For the last key of an epoch this is
0.016^2 = 2.6 x 10^-4, and the sum over the epoch is 0.057 overflows per set.
The 16,000 runs first made for the index gave 907 sets (5.7%) with at least
one unplaced flow, 0.058 flows per set, in agreement. Keys with b1 = b2 cause
5.2% of the overflows, and the tie rule changes none. The loss is therefore
the tail of the bucket loads at half fill with four ways, and not a fault of
the hash or of the insert rule. The sequential keys of the test cases
(flows_4096 and churn_3000) place without any overflow, because the linear CRC
spreads them evenly, so those cases do not reach the stash.

More ways or a third bucket would need more block RAM or a third index port.
A bounded cuckoo move needs the other bucket of the entry that moves, which a
slot does not hold. Each move would then cost a key store read, a hash and a
second index write on top of the lookup, and a lookup could meet an entry in
motion. A stash of four entries per tag instead takes each key that finds both
buckets full. It needs no block RAM and no cycle, and entries never move.

A key in the stash changes no bucket load, so a set with X overflows loses
max(0, X - 4) flows. X was counted in 1,000,000 sets of 4,096 random keys,
hashed with the CRC of the specification and placed by its rules
(``tools/flow_capacity.py``, figures in ``runs/model/flow_capacity.txt``).
The reference model, set to a stash of 0 and then 1, also placed the first
300 sets of the first batch and every other set of it with a loss. In every
set it left as many flows unplaced and held as many stash entries as the
count predicts (245 flows lost in 529 sets at stash 0, and 4 in 304 sets at
stash 1). The results for each stash size are given in the next table. The bound is the one-sided 95% upper limit on the
rate of sets with a loss, from the observed count.

=====  ============  ===========  ==============  ===============
Stash  Sets with a   Flows lost   Bound per set   Computed P(loss)
       loss
=====  ============  ===========  ==============  ===============
0      54,905        56,606       5.5 x 10^-2     5.5 x 10^-2
1      1,662         1,701        1.7 x 10^-3     1.8 x 10^-3
2      38            39           5.0 x 10^-5     4.3 x 10^-5
3      1             1            4.7 x 10^-6     9.0 x 10^-7
4      0             0            3.0 x 10^-6     1.7 x 10^-8
=====  ============  ===========  ==============  ===============

The computed probability treats the overflows of a set as independent events,
each with the probability (F / 2,048)^2 taken from that set's own bucket
loads, and averages the tail of their sum over all sets. It predicts 1,720
sets with two overflows, 42 with three and 0.9 with four, against 1,624, 37
and 1 observed. With four entries the computed probability that an epoch of
4,096 new random flows loses a flow is 1.7 x 10^-8, which is one such epoch in
about two years of one-second epochs. This figure is computed and not
observed. The simulation saw no loss in 1,000,000 sets, which only bounds the
rate at 3.0 x 10^-6 per set (95%). A set of flows keeps its bucket pairs from
epoch to epoch, so a set that overflows the stash does so again whenever its
flows arrive in a similar order. Such a loss is counted in ``flow_unplaced``.

Each stash entry holds 117 bits in flip-flops, 936 for the two tags. The
flow table was synthesized alone (``rtl/flow_table.sv`` and its RAM with the
package, read_slang and ``synth_ecp5 -nowidelut``) before and after the
stash, with the results given in the next table. A CCU2C is counted as two
LUTs.

=============  ======  =====  =====  ======  =====
Flow table     LUT4    CCU2C  LUTs   FF      DP16KD
=============  ======  =====  =====  ======  =====
Without stash  1,567   36     1,639  1,150   70
With stash     2,698   36     2,770  2,111   70
=============  ======  =====  =====  ======  =====

The stash adds 1,131 LUT4 and 961 flip-flops. The flow table is therefore 270 LUTs (10.8%) over its 2,500. No
block RAM is added, and the two tables keep their 70 of the 72 budgeted.
Placed and routed alone out of context at a target of 120 MHz, the table
reached 137.4 MHz (default placer, seed 1) and 136.9 MHz (static placer).

=============================================================================
5 Readout and Clear Times
=============================================================================

A full half holds 4,096 x 8 x 16 = 524,288 words per bank. The controller
owes the readout a slot after it has lost 11 read slots to the engine, so it
gets one RMW slot in every 12 read slots, which span 32 cycles. At this
guaranteed share it takes 524,288 x 32 / 90 MHz = 186.4 ms to read and clear
a half. The clear after a core reset writes 1,048,576 words per bank and
takes every read slot with its write slot, three words per eight core cycles
(Specification, section 5.5). It lasts 1,048,576 x 8 / 3 / 90 MHz =
31.07 ms. At the start of a readout the deadline reserve is 524,288 x 32 +
1,048,576 = 17,825,792 cycles (198.1 ms), where the second term is the
default CLEAR_MARGIN.

STATUS.init_done is set two cycles after both bank controllers have taken the
last clear write, while that write is still in the controller
(``rtl/host/readout_engine.sv``). A clear write taken in cycle c passes the
register slice of the bank port and is issued in a read slot by cycle c + 6,
because the engines are idle during the clear. Its write slot follows 12
cycles later, the command register of the controller and the I/O register of
each pin add two cycles, and the data follow the address by two more
(``rtl/sram_bank.sv``, ``rtl/sram_ctrl.sv``, ``rtl/sram_io.sv``). The data of
the last clear write therefore reach the SRAM pins by cycle c + 22, up to 20
cycles (222 ns) after init_done is set. With CLEAR_SPAN_LOG2 = 20 the last
write is taken in the cycle of read slot 1 and issued in read slot 2, so its
data reach the pins 15 cycles after init_done, 14 cycles after LED 0 lights.

A flow table empties one tag in 1,025 cycles, one to start and 1,024 in which
it clears two of the 2,048 buckets of the tag (``rtl/flow_table.sv``). Its
reset ends one cycle after the rest of the core, and it starts on tag 0 at
once. The clear request of the readout engine arrives in that same cycle and
sets tag 0 pending again, so tag 0 is emptied twice before tag 1. Counting the
first cycle after the core reset as cycle 0, the last bucket is written in
cycle 3,075 and init_done is set from cycle 3,078 (34.2 us). The bank clear
takes about 2^CLEAR_SPAN_LOG2 x 8 / 3 cycles, 2,731 with CLEAR_SPAN_LOG2 = 10
and 5,461 with 11, so the flow tables set the time of init_done for
CLEAR_SPAN_LOG2 of 10 or less. With CLEAR_SPAN_LOG2 = 8 the data of the first
and last clear writes reach the pins in cycles 19 and 699, 3,059 and 2,379
cycles before init_done.

The stream of one complete epoch at 4,096 flows with full tracker lists is
given in the next table.

============  ========  =================  ===========
Record        Count     Bytes per record   Bytes
============  ========  =================  ===========
EPOCH_BEGIN   1         8                  8
KEY           4,096     16                 65,536
BANKS         32,768    164                5,373,952
TRACKER       16        579                9,264
COUNTERS      1         579                579
EPOCH_END     1         6                  6
Total                                      5,449,345
============  ========  =================  ===========

The switch IDs change neither the size nor the number of records. Each ID
sits in a word that a BANKS record already carries, so a record keeps its 32
words of 5 bytes, 4 + 160 = 164 bytes, and the epoch keeps 8 + 65,536 +
5,373,952 + 9,264 + 579 + 6 = 5,449,345 bytes. Moving COUNTERS ahead of the
KEY records changes the order only. The readout still reads and clears
524,288 words per bank, so its time at the guaranteed share stays 186.4 ms,
its share of the bank 1.66%, and the deadline reserve 17,825,792 cycles.

At the 60 MB/s limit of the bus this takes 90.8 ms. With idle engines the USB
link paces the readout, and with saturated engines the SRAM slot does. With
the default period and margin, and the engines saturated, a host that reads at
5.52 MB/s or more on average does not reach the clear-only deadline (section
9).

The readout covers the n flows allocated in the epoch, so the reserve at its
start is n x 8 x 16 x 32 + CLEAR_MARGIN cycles. A test with short epochs must
lower CLEAR_MARGIN and use few enough flows that the reserve stays inside
EPOCH_PERIOD with a tenth to spare. The short testbench cases use an epoch of
38,000 cycles (422 us) and a margin of 2,000 cycles. Four flows then reserve
18,384 cycles. The case with 12 flows (flows_overflow) uses an epoch of
57,000 cycles against a reserve of 51,152. Once the readout runs, the reserve
shrinks by 512 cycles per BANKS record, which is faster than the 90 cycles per
microsecond of the epoch for any host that reads more than 28.8 MB/s, so the
deadline is not reached unless the host stalls.

=============================================================================
6 Forwarding Latency
=============================================================================

The output of a frame starts 150 byte times (1,200 ns) after its input, which
leaves 300 ns of the 1.5 us limit for the receive and transmit I/O registers,
the FIFO and the synchronizer. Each frame is timed from its own input start,
so drift does not add up from frame to frame. The variation comes from the
synchronizer (one transmit cycle, 8 ns) and the byte alignment (8 ns), 16 ns
in all against the limit of 64 ns. The unit testbench measures 1,290 to
1,298 ns pin to pin, with the register in front of the strip logic, at every
offset from -200 to +200 ppm. A 2,048-byte frame with the transmit clock
200 ppm slower stretches by 0.41 byte, which the 12-byte input gap absorbs
well above its floor of 8 bytes.

The output FCS must not start before the input FCS has been checked. With N
the input frame length including its FCS and D the output data bytes, counted
in byte times from the first input preamble byte, the input FCS ends at 8 + N
and the output FCS starts at 150 + 8 + D. Allowing 4 byte times for the check
and for 200 ppm over a long frame gives 158 + D >= 8 + N + 4, which is
D >= N - 146. A frame that keeps its data meets this by itself, because its D
is N - 4. The longest stack is 260 bytes (a shim and eight records of 8
words), so a stripped frame gets at most 260 + 4 - 146 = 118 zero bytes more
than it kept. The output frame is not longer than the input frame.

=============================================================================
7 Receive Clock Monitor
=============================================================================

The divider of a receive clock toggles its top bit every four receive cycles,
and the monitor counts both edges of that bit, 31.25 M per second at 125 MHz
(``rtl/shell/rx_clock_monitor.sv``). Its window is 900 core cycles (10 us),
but an edge seen in the last cycle is dropped when the count restarts, so the
count covers 899 cycles. A 125 MHz clock then reads 899 x 31.25 / 90 = 312.15
on average, and a clock within 100 ppm reads 312 or 313.

Edges are more than two core cycles apart, so a window with a mean count x
reads floor(x) or floor(x) + 1, depending on the phase of the clock. The band
of 310 to 315 therefore accepts every window for 310 <= x < 315 and rejects
every window for x < 309 or x >= 316. Relative to 312.15, a clock from -0.69%
to +0.91% is always accepted, and a clock below -1.01% or above +1.23% is
always rejected. A clock in between reads a good or a bad count as its phase
drifts through the windows, so it can be held and released from window to
window, with ``clock_lost`` counted at each drop. A PHY at 100 Mb/s (25 MHz,
62.43 counts) reads 62 or 63 and one at 10 Mb/s (2.5 MHz, 6.24 counts) 6 or 7,
so both are held.

A lost clock is seen within two windows (20 us), and a returned clock is
accepted after at most one partial and two good windows (30 us), both far
inside the 1 ms rejoin.

=============================================================================
8 Field Widths
=============================================================================

The end-to-end latency adds at most 15 signed differences of at most 2^31 in
magnitude. The sum stays below 2^35, and 36 signed bits hold it. A stack with
wide outer records takes one 32-bit difference instead. The maxima
code saturates at 2^29 ns (536.9 ms), well above any delay that a one-second
epoch can hold.

A queue-delay bin saturates after 2^36 increments. The flow table serves at
most one lookup per 8 core cycles, 11.25 M lookups per second, and every
lookup adds at most one to a queue bin of each hop. One queue bin therefore
needs 2^36 / 11.25 M = 6,108 s, about 6,100 s, to saturate. The longest
epoch that EPOCH_PERIOD can set is 2^32 - 1 core cycles (47.7 s), in which
at most 5.4 x 10^8 increments arrive, so a queue bin never saturates.

A link-delay bin holds a 20-bit count beside the ID and saturates at
1,048,575 per epoch. One port of 64-byte frames carries 10^9 / ((64 + 20) x
8) = 1,488,095 packets per second, so a single flow on one port fills one
link bin in 1,048,575 / 1,488,095 = 0.70 s. This happens within the default
one-second epoch, and ``bin_saturated`` counts each increment lost there.
Two saturated link bins in one hop need more than 2 x 1,048,575 = 2,097,150
packets of one flow in an epoch. One port needs 1.41 s for them, which takes
a longer epoch, while a flow spread over two ports reaches them in 0.70 s.

Every packet binned at hop h >= 1 makes one queue-bin request and one
link-bin request for that hop. The 14 queue bins of the hop then sum to its
packet count, and so do its 14 link bins while none saturates. When one link
bin reads 0xFFFFF, its count is recovered exactly as the sum of the hop's
queue bins less the sum of its other 13 link bins. A bin that reached
exactly 1,048,575 without an increment being lost gives the same figure.
When two or more read 0xFFFFF the split between them is unknown, and the
link histogram of the hop is marked saturated.

The pairing was checked against the RTL of the parser and the hop lane and
against the reset rules of the Specification, sections 7.6 and 11.2, for the
cases of the next table.

=====================  =====================================================
Case                   Requests of the packet at hop h >= 1
=====================  =====================================================
Overload               A frame that finds no descriptor slot counts
                       ``overload_drop`` and makes no request. A lane that
                       waits for a busy engine holds its request and never
                       drops it, so a packet that is looked up makes all of
                       its requests.
Negative delay         The delay is binned and maximized as zero and counts
                       ``negative_delay``. Both requests are made.
Unplaced flow          The lane makes no bin request for any hop of the
                       packet, only its tracker event.
Receive reset          The cut frame closes with the aborted flag and is
                       never classified, so it makes no request.
Core reset             Lanes and engines drop what they hold, and some
                       requests of a packet may have been applied. The clear
                       after reset then zeroes both halves before any request
                       reaches them, and the readout in progress is
                       abandoned, so no readout holds a part of that packet.
Swap                   All requests of a packet carry the tag of its lookup,
                       so both land in the same epoch.
=====================  =====================================================

In each case both requests are made or neither is, so the recovery holds
without restriction. A BANKS record carries both sides of its flow and hop,
so a record that arrives always holds the matching queue and link bins. The
overload cases check on every run that the link bins of each hop h >= 1 sum
to its queue bins (``model/overload.py``). The recovery is covered by
``tests/model/test_switch_ids.py`` with one saturated link bin reached by
1,048,602 packets through the reference model and two reached from preloaded
words. It has not been run on the RTL.

=============================================================================
9 Readout Order
=============================================================================

The TRACKER records are sent right after EPOCH_BEGIN, followed by the
COUNTERS record (Specification, section 7.4). The lists exist for one epoch
only, and the counters hold the losses of the epoch. A host that falls
behind loses the end of the readout at the clear-only deadline, so the
records at the end are the ones at risk. The figures below are for 4,096
flows with full lists, the reset EPOCH_PERIOD of 90,000,000 cycles and the
reset CLEAR_MARGIN of 1,048,576 cycles. Three orders are compared. KEY first
is the order of the first devices, TRACKER first sent COUNTERS last, and
TRACKER and COUNTERS first is the present order.

The whole stream of 5,449,345 bytes (section 5) must be taken within
EPOCH_PERIOD less CLEAR_MARGIN, 88,951,424 cycles or 0.9883 s, which needs
5.514 MB/s. In the present order the last check of the deadline is made
before the last BANKS record, after 5,449,175 bytes and with 512 + 1,048,576
cycles still reserved, which needs 5,449,175 x 90 MHz / 88,950,912 =
5.5134 MB/s. With COUNTERS last that check came after 5,448,760 bytes and
needed 5.5130 MB/s. The bytes sent ahead of the first BANKS record are given
in the next table, with their time at 5.51 MB/s.

==================  ==========================  ===========  ================
Order               Records before BANKS        Bytes        At 5.51 MB/s
==================  ==========================  ===========  ================
KEY first           EPOCH_BEGIN, 4,096 KEY      65,544       11.90 ms
TRACKER first       EPOCH_BEGIN, 16 TRACKER,    74,808       13.58 ms
                    4,096 KEY
TRACKER and         EPOCH_BEGIN, 16 TRACKER,    75,387       13.68 ms
COUNTERS first      COUNTERS, 4,096 KEY
==================  ==========================  ===========  ================

For a host that reads R bytes per second, BANKS record k (from 0) starts
once about B + 164k bytes have been taken, B being the bytes before the
first BANKS record. The deadline drops it when (32,768 - k) x 512 +
1,048,576 reaches 90,000,000 - (B + 164k) x 90 MHz / R. At 5.0 MB/s a byte
takes 18 cycles, so the condition is 18B + 2,440k >= 72,174,208. Before the
test the response FIFO of the bridge lets the engine run up to 1,469 bytes
(2,048 less one record of 579) ahead of the host, which moves the cut about
ten records later. The cut at 5.0 MB/s is given in the next table.

==================  ===================  ===================  ==================
Order               BANKS records sent,  BANKS records sent,  Lists and
                    host pace only       with the FIFO lead   COUNTERS
==================  ===================  ===================  ==================
KEY first           29,097 of 32,768     29,107 of 32,768     all lost
TRACKER first       29,028 of 32,768     29,039 of 32,768     16 lists kept,
                                                              COUNTERS lost
TRACKER and         29,024 of 32,768     29,035 of 32,768     16 lists and
COUNTERS first                                                COUNTERS kept
==================  ===================  ===================  ==================

The 9,264 bytes of lists cost 69 BANKS records at this rate, 0.2% of the
bank data, and in exchange all 16 lists arrive at any host rate that takes
the first 8,693 bytes (EPOCH_BEGIN and 15 TRACKER records) within the
72,174,208 cycles before the reserve of 17,825,792 cycles is reached. That
rate is 10.8 kB/s. The 579 bytes of COUNTERS cost 4 more BANKS records, and
the record arrives at any host rate that takes the first 9,272 bytes in the
same time, 9,272 x 90 MHz / 72,174,208 = 11.6 kB/s. Below 28.8 MB/s the SRAM
slot (section 5) does not pace the readout, so it plays no part in these
figures.

COUNTERS follows the lists because a clear-only readout would otherwise send
no counters, and with them the loss counters of the epoch would be lost.
The counters are read once the epoch is quiescent, so they hold every event
of the epoch. They include the ``readout_words`` of the earlier readouts,
which lets the host check the BANKS words of the previous epoch, but not
those of the BANKS records that follow them.

The figures of the two tables are computed by ``tests/model/test_replay.py``
in closed form and checked against the deadline model of ``tools/replay.py``
(``deadline_cut``). The runs ``python3 tools/replay.py --epochs 1 --flows
4096 --host-rate 5.0 --order O`` for O of banks-first, trackers-first and
the default trackers-counters-first, at commit 39bd8f9, give 29,107, 29,039
and 29,035 BANKS records with 0, 16 and 16 TRACKER records, and COUNTERS
only in the last. At 5.52 MB/s the default order is complete, and at
5.51 MB/s it is cut after 32,753 BANKS records with COUNTERS sent. The drain
before the readout starts and the USB bus limit of 60 MB/s are left out of
these figures.
