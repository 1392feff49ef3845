.. ============================================================================
.. specification.rst : design of the telemetry sink analyzer
.. ============================================================================

#############################################################################
Telemetry Sink Analyzer Specification
#############################################################################

=============================================================================
1 Design
=============================================================================

The analyzer receives sampled Ethernet frames that carry a per-hop telemetry
stack after their IPv4 packet. For each flow and hop it keeps 14-bin
logarithmic histograms of queue delay and link delay, with their maxima, in
two external 1M x 36 synchronous SRAMs. For each of 16 destination groups it
keeps the 64 largest end-to-end latencies of the epoch. All results are
double-buffered by an epoch of one second and are read out through a USB FIFO
bridge, which also carries the register bus.

One SystemVerilog source builds two images for the LFE5U-85F, speed grade 8,
in the CABGA554 package. The top-level parameters of ``tsa_top`` are listed in
the next table.

=================  ===========  ==============================================
Parameter          Build value  Meaning
=================  ===========  ==============================================
VARIANT            0 or 1       0 builds variant A, 1 builds variant B
CLEAR_SPAN_LOG2    20           address span cleared after a core reset
SRAM_PHASE         from budget  PLL phase of the SRAM clock pins
=================  ===========  ==============================================

The two variants differ only in their application logic, as the next table
shows.

=======  ==============  =================================================
Variant  Ports analyzed  Traffic forwarded
=======  ==============  =================================================
A        0 to 7          none, all transmit ports stay idle
B        0 to 3          port n to port n+4 for n = 0 to 3, stack stripped
=======  ==============  =================================================

Both images share one shell in fixed regions with one pin plan. The shell
contains the eight RGMII MACs, the two SRAM controllers, the PLLs and reset
logic, and the USB bridge with the register file and the readout engine. In
variant B four strip-and-forward units take the place of the parsers and hop
lanes of ports 4 to 7.

A frame received on an analyzed port takes the following path.

1. The MAC receives RGMII at 125 MHz, checks the FCS, packs the bytes into
   32-bit words and writes the words and one closing status word into an
   asynchronous FIFO toward the 90 MHz core clock.
2. The parser of the port reads the Ethernet, VLAN and IPv4 headers, takes a
   descriptor slot at data word 4 of the frame, classifies the stack and
   lands each record in a fixed hop slot. Its descriptor is released to the
   lane only after the status word has shown a clean frame.
3. The hop lane of the port asks the flow table for the flow index. The flow
   table returns the index and the epoch tag of the packet.
4. The lane walks the hop slots, computes the delays, bins them, and issues
   the read-modify-write (RMW) requests of each hop to the two update engines.
   It also computes the end-to-end latency and sends one event to the tracker
   array.
5. Each update engine owns one SRAM bank and applies the requests in the order
   it accepts them.
6. The tracker of the destination group keeps the 64 largest entries of the
   epoch.

The descriptor buffer of the parser is the only place where a frame is
dropped. All later stages hold their input until they can take it. A packet is
therefore either handled by all stages or dropped whole and counted.

=============================================================================
2 Telemetry Stack
=============================================================================

2.1 Header Parsing
------------------

Frames are handled as bytes in wire order, and a 32-bit word carries four
bytes with the first byte in bits 31:24. The frame data delivered by the MAC
runs from the first destination address byte to the last byte before the FCS.

The headers are parsed by the following rules.

* A frame carries up to two VLAN tags. The type field at bytes 12 and 13 is
  an outer tag when it holds 0x88A8, 0x8100 or 0x9100, and the next type
  field is then at bytes 16 and 17. That field is an inner tag only when it
  holds 0x8100, and the type field after it is at bytes 20 and 21. The first
  type field that is not a tag by these rules is the EtherType, and layer 3
  starts at byte 14, 18 or 22.
* The frame is IPv4 when its EtherType is 0x0800, the version is 4 and the IHL
  is at least 5. Any other frame is ``not_ipv4``. The header checksum is not
  checked and options are skipped.
* An IPv4 frame with a total length below IHL x 4 counts the global
  ``malformed_length`` and is not classified further. No port counter of
  section 2.3 is incremented for it.
* The source and destination ports are the four bytes that follow the IPv4
  header when the protocol is 6 or 17 and the fragment offset is zero,
  whatever the total length. Otherwise both are zero.
* The stack offset is the layer-3 offset plus the total length, counted in
  bytes from the start of the frame. It can have any byte alignment.

The tag sequences are decided as in the next table. A TPID is any of 0x88A8,
0x8100 and 0x9100.

==============  ==============  ==============  ========  ==================
Bytes 12 to 13  Bytes 16 to 17  Bytes 20 to 21  Layer 3   Result
==============  ==============  ==============  ========  ==================
0x0800          any             any             14        IPv4, no tag
TPID            0x0800          any             18        IPv4, one tag
TPID            0x8100          0x0800          22        IPv4, two tags
TPID            0x8100          TPID            none      ``not_ipv4``, a
                                                          third tag
TPID            0x8100          other           none      ``not_ipv4``
TPID            0x88A8, 0x9100  any             none      ``not_ipv4``, an
                                                          inner TPID that is
                                                          not 0x8100
TPID            other           any             none      ``not_ipv4``
other           any             any             none      ``not_ipv4``
==============  ==============  ==============  ========  ==================

The VLAN IDs and priorities are not checked and do not enter the flow key.
A frame that ends inside its tags is shorter than 26 bytes with its FCS, so
the MAC flags it as a runt, unless a lost receive clock or a receive reset
cut a longer frame there, which closes it with the aborted flag. Either way
it counts the counters of its status word (section 10) and is never
classified. A runt of five or more data words still claims a descriptor slot
at word 4 and counts ``overload_drop`` when it finds none. In variant B a
runt is never forwarded, and a cut frame is handled as section 8 states.

The flow key is 104 bits wide. Its fields are listed in the next table, and
the key is taken as 13 bytes from bit 103 down wherever it is hashed or sent
to the host.

=======  ========================
Bits     Field
=======  ========================
103:72   source IPv4 address
71:40    destination IPv4 address
39:24    source port
23:8     destination port
7:0      protocol
=======  ========================

The key leaves out the VLAN IDs. Two IDs would widen the key from 104 to 128
bits, and the key store, the stash and the parser key words would grow by a
quarter, which is beyond the growth of a tenth allowed for the change. Packets
of one five-tuple that arrive under different tags therefore share one flow
index. Where two customers reuse one five-tuple under different outer tags,
their histograms, maxima and tracker entries are merged under that index, and
the host cannot tell them apart from the readout.

2.2 Shim and Records
--------------------

The stack runs from the stack offset to the FCS. It starts with a one-word
shim, whose fields are given in the next table.

=======  ==================================================================
Bits     Field
=======  ==================================================================
31:16    signature, 0xB1D5
15:12    hop count H, 0 to 8
11:8     reserved, ignored
7:0      stack length L in words after the shim, the sum of the record
         lengths
=======  ==================================================================

H records follow the shim, hop 0 (the oldest) first. Word 0 of each record has
the layout given in the next table.

=======  ==================================================================
Bits     Field
=======  ==================================================================
31:16    switch ID
15:12    record length R in words, 2 to 8
11:0     queue depth
=======  ==================================================================

A record with R = 2 is narrow. Its word 1 holds the ingress timestamp in bits
31:16 and the egress timestamp in bits 15:0. A record with R of 3 or more is
wide. Its word 1 holds the 32-bit ingress timestamp and word 2 the 32-bit
egress timestamp, and words 3 to R-1 are extensions, which are skipped.
Timestamps count nanoseconds of the PTP-synchronized clock, and a narrow
timestamp holds the low 16 bits of the same count. The switch ID of each hop
is kept with its timestamps and stored as section 5.1 describes. The queue
depth is not used.

2.3 Classification
------------------

A frame is classified when it obtained a descriptor slot and its status word
shows a good FCS with no RX_ER, abort, runt or oversize flag. The rules of the
next table are applied in order and the first that matches decides. N is the
number of frame data bytes from the stack offset to the end of the data.

=====  ======================  ==============================================
Order  Per-port counter        Condition
=====  ======================  ==============================================
1      ``not_ipv4``            not IPv4 by the rules of section 2.1
2      ``no_stack``            stack offset beyond the data, N < 4, or a
                               signature other than 0xB1D5
3      ``bad_hop_count``       H > 8
4      ``bad_stack_length``    N differs from 4 + 4 x L
5      ``bad_record_length``   a record reached by the walk has R < 2 or
                               R > 8
6      ``truncated``           the walk ends before H records, or the H
                               records do not fill exactly L words
7      ``telemetry_ok``        all other frames
=====  ======================  ==============================================

The walk starts at the first word after the shim. For each of the H records it
stops as ``truncated`` if the record header lies at or beyond word L, and
stops as ``bad_record_length`` if R is outside 2 to 8. Otherwise it advances
by R words. After H records the position must equal L. Rule 2 covers ordinary
frames without telemetry.

A frame that counts ``malformed_length`` (section 2.1) stops after rule 1.
Each other classified frame increments one of the seven counters and no other.
Only a telemetry frame with H of at least 1 is looked up, binned and tracked.
A telemetry frame with H = 0 also counts ``zero_hop`` and goes no further.

=============================================================================
3 Delays and Binning
=============================================================================

3.1 Delays
----------

For a width w, d_w(a, b) is (a - b) mod 2^w read as a signed w-bit number. The
lane computes the following differences for each packet.

* The queue delay of hop h is q_h = d_w(egress_h, ingress_h), with w = 16 for
  a narrow hop and 32 for a wide hop.
* The link delay of hop h >= 1 is l_h = d_w(ingress_h, egress_(h-1)), with
  w = 16 when either hop is narrow and 32 otherwise. A wide timestamp then
  takes part with its low 16 bits.

A negative q_h or l_h increments ``negative_delay`` once and is binned and
maximized as zero. Hop 0 has no link delay.

3.2 End-to-End Latency
----------------------

When the first and the last record of the stack are both wide, the
end-to-end latency E is d_32(egress_(H-1), ingress_0), the egress timestamp
of the last hop less the ingress timestamp of hop 0. A negative E is then
replaced by 0.

In every other stack E is the sum of all q_h and all l_h, taken with their
signed values before any clamping. The sum is exact, which needs 36 signed
bits for eight wide hops. A negative sum is replaced by 0 and a sum above
2^32 - 1 by 2^32 - 1. The clamp of E counts nothing.

The sum keeps E correct when a path that starts or ends with a narrow record
is longer than one period of a 16-bit timestamp, where a single subtraction
of the outer timestamps would wrap. It fails, however, when one narrow
difference wraps by itself, which the single subtraction of two wide stamps
avoids. With hops 0 and 2 wide and a queue of 40,000 ns in the narrow hop 1,
for example, q_1 reads as 40,000 - 65,536 = -25,536 and the sum as -22,536,
while d_32 of the outer stamps gives the true 43,000 ns. The per-hop delays
of that packet are still binned and counted by section 3.1.

3.3 Bins
--------

A delay d >= 0 goes to bin 0 when d < 256 and otherwise to bin min(13,
floor(log2 d) - 7). The bin edges are given in the next table, in nanoseconds.

===  ===========  ===========  ===  ===========  ===========
Bin  From         Below        Bin  From         Below
===  ===========  ===========  ===  ===========  ===========
0    0            256          7    16,384       32,768
1    256          512          8    32,768       65,536
2    512          1,024        9    65,536       131,072
3    1,024        2,048        10   131,072      262,144
4    2,048        4,096        11   262,144      524,288
5    4,096        8,192        12   524,288      1,048,576
6    8,192        16,384       13   1,048,576    no limit
===  ===========  ===========  ===  ===========  ===========

A queue-delay bin is a 36-bit counter that saturates at 2^36 - 1. A
link-delay bin is a 20-bit counter kept beside a switch ID (section 5.1),
and it saturates at 1,048,575 (0xFFFFF). An increment that finds a bin at
its limit leaves the count there and counts ``bin_saturated``. The increment
of a link bin still writes its ID in that case.

3.4 Maxima Code
---------------

Each maximum is kept as an 18-bit code that is monotone in d and compared as
an unsigned number. For d < 2^14 the code is d. Otherwise e = floor(log2
d) - 13, and the code is {e[3:0], (d >> e)[13:0]} when e <= 15 and 0x3FFFF
when e > 15. The host decodes a code as the lower bound m << e, where m is
bits 13:0 and e is bits 17:14. The code saturates from d = 2^29 ns (536.9 ms).

=============================================================================
4 Flow Table
=============================================================================

The flow table maps the key of a packet to a flow index from 0 to 4,095. It
contains two complete tables, one for each epoch tag, and a lookup uses the
table of the tag that is current when the lookup starts. Each table has the
following parts.

* A key store of 4,096 x 104 bits addressed by flow index.
* A hash index of 8,192 slots in 2,048 buckets of four ways. A slot holds
  {valid, stag[4:0], flow[11:0]}.
* A stash of four entries for keys whose two buckets are both full. An entry
  holds {valid, key[103:0], flow[11:0]}.
* An allocation count n, the number of flow indices taken in the epoch.

The hash is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
reflected input and output and a final inversion (the zlib CRC). It is taken
over the 13 key bytes. The two candidate buckets are b1 = crc[10:0] and
b2 = crc[21:11], and the slot tag is stag = crc[26:22]. When b1 equals b2 both
choices name the same bucket.

A lookup reads both buckets. Each valid way whose stag matches is a candidate,
and the candidates are confirmed against the key store in the order b1 ways 0
to 3, then b2 ways 0 to 3. The first full match gives the index. The
registered key of the lookup is compared with the four stash entries of its
tag in the cycles of the candidate confirmation, and a valid entry with an
equal key gives its index. The compare is not made at the hash stage,
because the lookup ahead may not yet have written its entry. A key is stored
in one place only, so at most one of these matches. The stash adds no cycle
to a lookup. On a miss the key is inserted.

1. Index n is taken, the key is written at that index and n is incremented.
2. The slot is written into the bucket with fewer valid ways (b1 on a tie), in
   its lowest free way.
3. When both buckets are full, the key and its index are written into the
   lowest free stash entry.
4. When both buckets and the stash are full, or n is not below FLOW_LIMIT,
   the packet is not placed and no index is taken. The response then carries
   placed = 0 and flow = 0, and ``flow_unplaced`` is counted.

FLOW_LIMIT is tested before a way or a stash entry is chosen, so a key past the
limit is not placed even when a way or an entry is free. The chance that an
epoch of 4,096 random flows still leaves one unplaced is derived in the
Derivations, section 4.

An unplaced packet is not binned, but it still sends its tracker event.

Lookups and inserts are served one at a time in a single pipeline, with the
lanes arbitrated round robin. A lookup therefore sees all inserts admitted
before it, in the buckets and in the stash, and two packets of a new flow
always receive the same index. Entries are never moved between buckets or
from the stash, so a placed key stays where its insert put it until the table
is emptied.

The flow table is not in the Murphi models. Its state (buckets, stash, key
store and n) is read and written only by the one lookup that holds the
pipeline, from the read of its buckets to the write of its insert, and the
hash stages in front of it read no table state. No two operations therefore
overlap on a bucket, an entry or n, and every ordering case reduces to the
order of admission. A second packet of a new flow reads the table after the
insert of the first has been written and finds the key in a bucket or in the
stash. An empty starts only when no lookup of its tag is in the pipeline, and
lookups of that tag are held until it ends. A swap takes effect between two
lookups.

Indices are taken from 0 upward in order and are never freed within an epoch,
so the indices allocated in a table are always 0 to n - 1. The first new flow
of an epoch receives index 0, the next 1, and so on. FLOW_LIMIT is compared
with n at each insert, with the register value at that moment. A write that
lowers it below n stops further inserts, and the flows already placed are
still found. Emptying a table invalidates its hash index and its stash and
sets n to 0.

The readout covers the allocated indices and no others (section 7.4), so its
length follows the flows in use rather than the limit. A stashed flow takes
its index in the same order and its key is in the key store, so the readout
does not read the stash. No index at or above FLOW_LIMIT is taken, and
FLOW_LIMIT cannot be set above the flows cleared after reset (section 7.6).
No word outside the cleared range is therefore ever written.

Both tables are emptied after a core reset. The table of the old tag is
emptied at the end of its readout (section 7.4), also when that readout was
incomplete. An epoch therefore always starts with an empty table of its own.
Each tag has its own stash, which a lookup of the other tag never reads. The
empty of a table starts only when no lookup of its tag is in the pipeline,
and its stash is invalidated in the first cycle of the empty.

The swap of the epoch tag takes effect in the flow table between two lookups.
The response returns the tag of the table that served the lookup, and the
per-tag packet balance (section 7.2) is raised in the same cycle. The epoch
controller does not test the old tag for quiescence before the flow table has
taken the swap, to avoid missing a lookup that started before it.

=============================================================================
5 Statistics Memory
=============================================================================

5.1 Word Map
------------

Each bank is a 1M x 36 pipelined SRAM with no turnaround cycles between reads
and writes. Bank 0 is SRAM A and bank 1 is SRAM B. The 20-bit word address is
{tag, flow[11:0], hop[2:0], word[3:0]}, so each bank holds both halves. The 32
words of a flow and hop are split between the banks by the bank rule
q_bank = h[0] xor f[0], with l_bank = 1 - q_bank. The words of each bank are
assigned as shown in the next table.

========  =======================================  ==========================
Word      q_bank                                   l_bank
========  =======================================  ==========================
0 to 13   queue-delay bins 0 to 13                 link-delay bins 0 to 13
                                                   (hops 1 to 7)
14        maxima word (hops 1 to 7)                maxima word (hop 0)
15        spare, always 0                          spare, always 0
========  =======================================  ==========================

The fields of each kind of word are given in the next table. The switch ID
is bits 31:16 of word 0 of the hop's record (section 2.2).

=======================  =====  ==============================================
Word                     Bits   Field
=======================  =====  ==============================================
queue-delay bin          35:0   count
link-delay bin           35:20  switch ID of the request applied last
                         19:0   count
maxima word, hops 1..7   35:18  queue maximum code
                         17:0   link maximum code
maxima word, hop 0       35:18  queue maximum code
                         17:16  zero
                         15:0   switch ID of the request applied last
=======================  =====  ==============================================

Hop 0 has no link delay, so its maxima word carries the ID in the bits that
a later hop uses for its link maximum. Bits 17:16 are written back as stored
and stay zero. The link words 0 to 13 of hop 0 and word 14 of the l_bank of
hops 1 to 7 therefore stay zero, as does word 15. Moving the hop-0 maxima to
its link side gives a five-hop packet a 7 to 7 split.

The queue-delay bins keep 36 bits. A 20-bit count there would stop after
0.70 s for one flow of 64-byte frames on one port and move the percentiles
of the queue histograms, which are the ones the host ranks. The link bins
can saturate in the same time, but every packet binned at hop h >= 1 makes
one queue-bin and one link-bin request, so the queue bins of the hop give
its exact packet count (Derivations, section 8). The values 0x0000 and
0xFFFF are ordinary IDs. Whether a word holds an ID is decided by its count,
from bits 19:0 for a link bin and from the queue-bin total of hop 0 for its
maxima word.

5.2 Requests
------------

Hop 0 makes two RMWs, its queue bin in q_bank and its maxima word in l_bank.
Each later hop makes three, its queue bin and maxima word in q_bank and its
link bin in l_bank. A lane issues the requests of a packet hop by hop, and
within a hop in the order queue bin, link bin, maxima. Each lane has one
request stream per bank, and each engine takes one request per cycle from the
lanes in round-robin order. The tag is address bit 19.

A queue-bin request increments the word with saturation (section 3.3). A
link-bin request carries the switch ID of its hop, and it writes the ID into
bits 35:20 and the count plus one, saturating at 0xFFFFF, into bits 19:0. A
maxima request of hops 1 to 7 replaces each half of the word with the larger
of the stored code and the new code. The maxima request of hop 0 carries the
ID of hop 0, raises bits 35:18 the same way, keeps bits 17:16 and writes the
ID into bits 15:0. Every request counts ``rmw_0`` or ``rmw_1`` as before.

Increments and maxima commute, so the counts and maximum codes of a word do
not depend on the order in which requests reach it. The ID does. A word keeps
the ID of the request applied last, which is the request that its engine
accepted last (section 5.3). The Interface document, section 7, states where
that order is fixed and where it is free.

5.3 Update Engine
-----------------

Each engine applies its requests to its bank as atomic RMWs in the order it
accepts them. The read of a request always returns the word as left by all
earlier accepted requests to the same address, whether or not the earlier
write has reached the SRAM. A request to an address in flight does not wait
for the earlier write.

The engine keeps a table of its requests in flight, from read issue until the
write is visible to a later read. A new read to an address in the table takes
the youngest in-flight value for that address instead of the SRAM data, and
``forwarded_0`` or ``forwarded_1`` is counted for the bank. The value taken
is the whole 36-bit word, ID included, so a word hit by RMWs in flight ends
with the sum of their counts and the ID of the one accepted last. Each applied
request counts ``rmw_0`` or ``rmw_1``. The engine pulses ``rmw_accepted`` when
it accepts a request and ``rmw_visible`` when the write of that request is
visible, both with the tag.

The arbiter of each bank takes a granted request from its lane into an
output register, and that lane handshake is the acceptance that
``rmw_accepted`` reports. The engine takes the request from the register
into one of two input entries, where it waits for its read slot. The engine
is ready while its second entry is free, so its ready is a register, and
requests issue in the order of acceptance.

The in-flight table reads shared state and writes it later, so its ordering
rules are model-checked cycle by cycle before the RTL is written. The model
follows the pipeline with all its tables and only the stalls and bypasses
stated in this section, and checks ownership, data, order and deadlock. Its
data check covers the count and the ID of a word.

5.4 SRAM Controller
-------------------

The controller of each bank serves the engine first. While the readout engine
has a request pending it is given at least one RMW slot (one read and one
write) in each 32 cycles. A readout request either reads a word and writes
zero in its place, or only writes zero, and its read data return in request
order. The readout does not reach an address in the in-flight table of the
engine, because the two always differ in the tag bit (section 7.3).

5.5 Slot Schedule
-----------------

The controller of each bank repeats a period of eight core cycles. The use of
each cycle is given in the next table.

=====  ===========  ==========================================
Cycle  Slot         Use
=====  ===========  ==========================================
0      read 0       engine read, or readout read or clear
1      read 1       engine read, or readout read or clear
2      read 2       engine read, or readout read or clear
3      idle         none, the data bus turns around
4      write 0      write of the RMW read in read slot 0
5      write 1      write of the RMW read in read slot 1
6      write 2      write of the RMW read in read slot 2
7      idle         none, the data bus turns around
=====  ===========  ==========================================

A bank therefore completes three RMWs in eight cycles. The write of an RMW is
issued 12 cycles after its read, in the write slot that belongs to its read
slot, and a readout word takes the same pair of slots. The read data reach the
engine 6 cycles after the read is issued. A read issued 15 or more cycles
after the read of an earlier RMW returns that RMW's write, and
``rmw_visible`` is pulsed 15 cycles after the read.

Reads are issued only in read slots, so an earlier RMW whose write is not yet
visible to a new read lies 1, 2, 6, 7, 8, 9, 10 or 14 cycles before it. At
most five such RMWs are in flight at once, for a read in read slot 2. Each of
these distances is compared with the new read address at issue, and the
youngest match supplies the operand (section 5.3). A match at distance 1 has
its result one cycle too late for the operand register and is taken from the
result register at the update instead.

The readout is owed a read slot after it has lost 11 read slots to the
engine, which gives it at least one RMW slot in every 32 cycles. While the
engine is idle, the readout and the clear after reset can take every read
slot, which clears three words per eight cycles.

=============================================================================
6 Destination Groups and Trackers
=============================================================================

Sixteen rules map the destination IPv4 address of a packet to a group. Rule g
is enabled by bit g of GROUP_ENABLE and matches when (dst_ip & mask_g) equals
(prefix_g & mask_g). The lowest enabled rule that matches gives the group.
After reset only rule 0 is enabled, with a zero mask, and all packets go to
group 0.

Each packet that was looked up, placed or not, sends one tracker event with
its destination address. The eight lanes are arbitrated round robin into one
event stream. A matcher shared by all lanes finds the group once per event,
after the arbiter and before the 16-entry input FIFO of the trackers. An event
that matches no enabled rule counts ``tracker_unmatched`` and is discarded.
The arbiter acknowledges an event to its lane only when the event has entered
the FIFO or has been discarded.

The tracker entry is 72 bits wide and is compared as one unsigned number. Its
fields are given in the next table.

=======  ============  ========================================================
Bits     Field         Content
=======  ============  ========================================================
71:40    latency       E after clamping (section 3.2)
39       unplaced      1 when the packet was not placed
38:27    flow          flow index, 0 when unplaced
26:0     stamp         low 27 bits of the egress timestamp of the last hop,
                       a narrow stamp zero-extended
=======  ============  ========================================================

Each group keeps one binary min-heap of up to 64 entries per tag, 32 heaps in
all. While a heap holds fewer than 64 entries, each event is inserted. When it
holds 64, an event strictly greater than the root replaces the root and sifts
down, and any other event is discarded without a count. The kept set is the 64
largest entries of the epoch as a multiset, independent of the order of
arrival. Each heap is read out in array order and the host sorts the lists in
descending order of the whole entry. Clearing the lists of a tag empties all
16 heaps of that tag in one cycle.

The tracker array pulses ``trk_pushed`` when the input FIFO takes an event and
``trk_inserted`` when its heap operation has finished, both with the tag.

=============================================================================
7 Epochs and Readout
=============================================================================

7.1 Epoch Timer
---------------

The epoch timer counts the core cycles since the start of the epoch. It starts
when STATUS.init_done is set (section 7.6), with epoch number 0 and tag 0. The
count is compared with EPOCH_PERIOD in every cycle. When it reaches the
register value the tag swaps, EPOCH_NUMBER increments and the count restarts
from zero. A write to EPOCH_PERIOD therefore also applies to the running
epoch, and a value below the cycles already counted ends it at once. The tag
of an epoch is its number modulo 2.

The swap needs a clean standby half, which means that the readout of the
previous use of that tag has finished. If the standby half is not clean when
the timer expires, the swap waits until it is, ``swap_delayed`` is counted
once, and the timer restarts at the actual swap. A write that raises
EPOCH_PERIOD above the count while the swap waits cancels it, and the epoch
runs on until the count reaches the new value. The first two epochs after a
reset use halves cleared by the clear after reset.

7.2 In-Flight Balances
----------------------

Three balances are kept for each tag, from the pulses listed in the next
table.

========  ======================================  ===========================
Balance   Raised by                               Lowered by
========  ======================================  ===========================
pkt       ``pkt_tagged`` (flow table response)    ``pkt_done`` (lane)
rmw       ``rmw_accepted`` (engine)               ``rmw_visible`` (engine)
trk       ``trk_pushed`` (tracker input)          ``trk_inserted`` (tracker)
========  ======================================  ===========================

A lane pulses ``pkt_done`` once all RMWs of the packet have been accepted and
the event arbiter has acknowledged its tracker event (section 6). Each stage
raises the next balance no later than it lowers the current one. A packet in
flight is therefore always held by at least one balance. A tag is quiescent
when all three of its balances are zero.

7.3 Swap
--------

From the swap on, each new lookup returns the new tag T, and packets that
already hold the old tag O finish normally. No request with tag O can be
issued after O is quiescent, and O cannot return before its half is clean. The
readout of O cannot meet an update of the same word, because updates carry tag
T in address bit 19 while the readout works on O.

7.4 Readout
-----------

The readout of O starts when O is quiescent and runs in the following steps.
The record formats are given in the Interface document, section 4.

1. An EPOCH_BEGIN record with the epoch number, the tag and the allocation
   count n_O of the table of O in its flow_limit field.
2. A TRACKER record for each group from 0 to 15, after which the lists of O
   are cleared.
3. A COUNTERS record with all counters from address 0x0100 up, each value read
   once during this step.
4. A KEY record for each flow from 0 to n_O - 1, in index order. Every one of
   these indices is allocated.
5. For each flow from 0 to n_O - 1 and each hop from 0 to 7, a BANKS record
   with words 0 to 15 of bank 0 and then words 0 to 15 of bank 1. Each word is
   read and cleared, and ``readout_words`` counts it. The table of O is then
   emptied.
6. An EPOCH_END record with the epoch number and the flags. ``epochs`` is
   counted.

The TRACKER and COUNTERS records come first because the lists are kept for
one epoch only and the counters hold the losses of the epoch, while the bank
words are the bulk of the stream. A host that falls behind loses BANKS
records at the deadline of section 7.5, and it loses lists or counters only
when the deadline is reached before their record has started (Derivations,
section 9). The lists of O are cleared only after the last TRACKER record has
been loaded, and no event of O can reach a heap once O is quiescent, so the
clear cannot meet a read or an insertion. A TRACKER entry names its flow by
index, and the KEY record of that index follows in step 4.

O is quiescent when step 3 starts, so the COUNTERS record holds every event
of the epoch. It includes the ``readout_words`` of earlier readouts but not
those of its own step 5, and not its own count in ``epochs``. The half of O
is clean once the table of O has been emptied in step 5, and the swap never
waits for EPOCH_END. Words above flow n_O - 1 are not touched, because no packet of the
epoch was binned there. CONTROL.readout_enable is sampled when a readout
starts. With it at 0, the readout sends no records but still clears the lists
and the half and empties the table, at the pace of the clear-only sweep
(section 7.5). It then counts ``epochs`` but no ``readout_words``.

7.5 Clear-Only Deadline
-----------------------

From the start of a readout until step 5 has ended, the readout engine
compares (words left) x 32 + CLEAR_MARGIN with the cycles left before the
timer next expires. Words left is the number of words per bank still to be
handled in step 5, (n_O x 8 - BANKS records done) x 16. When the first value
reaches the second, the rest of the readout becomes clear-only.

* Any remaining TRACKER records are skipped, and the lists of O are cleared.
* The COUNTERS record is skipped if it has not started.
* Any remaining KEY records are skipped.
* The remaining words of step 5 are cleared without being sent, and
  ``readout_words`` does not count them. A word pair that was already read
  for a BANKS record not yet sent is among them. The table of O is still
  emptied.
* EPOCH_END is sent with flags bit 0 set, and ``epoch_incomplete`` is counted.

A record that has started is always finished. A host that is slow enough to
reach the deadline normally reaches it during step 5, so its COUNTERS record
arrives whole. ``epoch_incomplete`` counts when the deadline is reached, and
a COUNTERS record that is being sent at that moment may include that count
or not. While readout is enabled, every
readout sends EPOCH_BEGIN and EPOCH_END, which lets the host see each epoch.
An EPOCH_BEGIN that has not been granted by the USB bridge when the deadline
is reached is held back and sent directly ahead of EPOCH_END, in the same
grant. The clear then starts at the deadline as in any other cut and never
waits for the host, so the half of O is clean before the timer expires. The
one exception is a host that has not made room for a record since the clear
ended. When the next readout starts before EPOCH_END has been granted,
EPOCH_END and any EPOCH_BEGIN held with it are dropped. A readout that is
still running when a swap is deferred has no cycles left and becomes
clear-only at once.

7.6 Clear After Reset
---------------------

After each core reset both halves of both banks are written with zero, both
flow tables are emptied and all 32 heaps are cleared. The clear covers
2^CLEAR_SPAN_LOG2 words per bank, the lowest 2^(CLEAR_SPAN_LOG2 - 1) words of
each half. The controller accepts a clear write only in a read slot, so each
bank clears three words in every period of eight core cycles (section 5.5).

STATUS.init_done is set once both flow tables are empty and both bank
controllers have taken the last clear write. No lookup is served before it is
set. Until then the lanes stall, the descriptor buffers fill and frames count
``overload_drop``. The register bus works during the clear. A clear write
taken by a controller still waits for its read and write slots, so the last
ones reach the SRAM pins up to 20 core cycles after init_done is set. They
are the highest words of tag 1 in the cleared span, which no request reaches
that early.

Emptying both flow tables takes 3,076 core cycles from the end of the core
reset. This outlasts the bank clear when CLEAR_SPAN_LOG2 is 10 or less, and
init_done is then set 3,078 core cycles (34.2 us) after the core reset ends.
The figures of this section are derived in the Derivations, section 5.

Builds use CLEAR_SPAN_LOG2 = 20. A testbench may use a value from 8 to 19,
which clears the flows below 2^(CLEAR_SPAN_LOG2 - 8). The reset value of
FLOW_LIMIT is the smaller of 4,096 and that flow count. A FLOW_LIMIT write
above that count is ignored, so a test build never bins into words that it
did not clear. The testbench uses CLEAR_SPAN_LOG2 = 12, which gives a
FLOW_LIMIT of 16 and a clear of 4,096 words per bank in about 10,923 core
cycles (121 us). A build clears 1,048,576 words per bank in 31.07 ms.

=============================================================================
8 Variant B Forwarding
=============================================================================

Port n (0 to 3) forwards its frames to port n + 4 and is also analyzed. The
strip-and-forward unit of the pair reads the receive bytes through an
asynchronous FIFO into the transmit clock domain and sends them cut-through.
The added latency is measured from the first preamble bit at the receive pins
to the first preamble bit at the transmit pins. It must stay below 1.5 us, and
its variation must stay below 64 ns.

The output of a frame starts a fixed lag of 150 byte times (1,200 ns) after
its first preamble byte is seen in the transmit domain, which puts the latency
near 1.3 us. If the previous output frame and a gap of 8 bytes have not passed
by then, the output starts as soon as they have. The output gap can shrink
from 12 to 8 bytes in this way, which absorbs up to 200 ppm between the
receive and transmit clocks when the input gaps are 12 bytes.

The frames are edited by the following rules.

* A runt (below 64 bytes) is never forwarded. It has ended before the lag
  expires.
* A frame that passes rules 1 and 2 of section 2.3 without counting
  ``malformed_length`` carries a shim. Its bytes from the stack offset to the
  FCS are not sent, and no other stack check is applied. This holds for
  frames above 2,048 bytes too, whose bytes reach the forwarding unit whole.
* The output frame carries D data bytes before its FCS. D is the largest of
  the number of bytes kept, 60, and the length of the input frame with its FCS
  less 146. Data bytes beyond those kept are zero, and receivers discard them
  by the IPv4 total length.
* The transmit MAC appends a new FCS. The FCS is inverted when the input FCS
  failed or RX_ER was seen in the frame, so a corrupted frame never leaves
  with a good FCS.
* A frame is forwarded whole when its receive clock runs for nine cycles
  after the last byte of the frame and the receive reset of the port has not
  reached the transmit side before the frame has been sent. A clock that
  stops sooner can cut the frame. The reset that follows a lost clock
  (section 11.4) flushes both forwarding FIFOs of the pair, so it also cuts
  a frame that was received whole while its output is still being sent.
* A cut frame whose output has started ends with one byte sent with the
  transmit error asserted. A frame whose output has not started when the
  receive reset reaches the transmit side is not sent.
* All other frames, including those above 2,048 bytes, are sent with their
  data unchanged.

VLAN tags are forwarded unchanged, and only the stack is stripped. The strip
point is found by the rules of section 2.1, so each tag moves it four bytes
later than in an untagged frame with the same IPv4 packet. The new FCS is
computed over the output frame with its tags. The strip is decided seven
bytes after the stack offset, before any byte from the stack offset on enters
the forwarding FIFO, while the output runs about 160 bytes behind the input.
The tags therefore change neither the start of the output nor the added
latency.

Frames received on ports 4 to 7 are counted by their MACs and dropped. The
transmit outputs of ports 0 to 3 stay idle.

=============================================================================
9 Host Bridge
=============================================================================

The USB bridge is a synchronous 245 FIFO of the FT232H kind, which supplies
the 60 MHz usb_clk. The host sends read and write commands, and the device
answers each command with one record and sends the readout records of section
7.4 in between. Two asynchronous FIFOs carry the bytes between the usb and
core domains. The register file, the counters, the epoch controller and the
readout engine are in the core domain. No register access waits on a receive
or transmit clock. The command and record formats, the registers and the
counters are given in the Interface document.

The MDIO master drives mdc at 2.5 MHz (core clock divided by 36) and performs
clause 22 transactions on request from the MDIO register. Each frame has a
preamble of 32 ones and is followed by one idle period of mdc with mdio
released. After a core reset the master first clocks 64 released bits, so a
PHY cut in the middle of a frame completes it and then sees a full preamble
(Interface document, section 5). PHY_CONTROL bit 0
drives phy_reset_n low while it is set. A core reset returns it to 0 and so
does not reset the PHYs.

The four LEDs are driven from the core domain as listed in the next table.
An LED is lit while its pin is high.

=====  ===============================================================
LED    Lit
=====  ===============================================================
0      while STATUS.init_done is 1
1      for 2^22 core cycles (46.6 ms) after a lookup is served or a
       command or record byte passes the USB bridge
2      while ports 0 to 3 are all up (STATUS.ports_up bits 0 to 3)
3      while ports 4 to 7 are all up (STATUS.ports_up bits 4 to 7)
=====  ===============================================================

=============================================================================
10 Counters, Overload and Backpressure
=============================================================================

All counters are 32 bits wide, wrap, and are cleared only by a core reset.
They are kept in one counter block in the core domain. Each unit reports its
events as pulses and keeps no copy of a count. The counter list is in the
Interface document, section 6.

The MAC takes gaps down to 8 bytes between frames, and a frame must carry at
least one preamble byte before its SFD. The MAC closes each frame with one
status word, also a frame that carried no data. The status word of a frame is
written once the receive clock has run for six cycles after the last byte of
the frame. A clock that stops sooner can leave the frame to be closed with the
aborted flag when the port is held (section 11.4). The port counters of the
frame are taken from the fields of its status word, which are given in the
next table.

=======  ==============  =====================================================
Bits     Field           Meaning
=======  ==============  =====================================================
15:0     length          bytes from the destination address to the end of the
                         FCS, saturated at 65,535
16       fcs_bad         the FCS did not match
17       rx_er           RX_ER was seen during the frame
18       aborted         cut by a lost clock, a port reset or a FIFO overflow,
                         and the length and the other flags are then free
19       runt            shorter than 64 bytes
20       oversize        longer than 2,048 bytes, data after byte 2,048 cut
=======  ==============  =====================================================

The frames of a port pass the following stages, each holding its input until
the next can take it.

1. The MAC FIFO toward the core. The parser takes a word in each cycle, so
   this FIFO does not overflow while the core runs. A frame cut by an overflow
   would be closed as aborted.
2. The descriptor buffer of the parser, 64 slots per port. A frame takes its
   slot at data word 4, and a frame that finds no free slot there is dropped
   whole and counts ``overload_drop``. It is not classified, but the error
   flags of its status word are counted. A frame of fewer than five data
   words never takes a slot. It is a runt and is only counted from its status
   word. The buffer uses three block RAMs per port, which hold the hop slots
   and the key of each slot.

   The lane reads the hop slots of a frame as soon as it takes its
   descriptor, while its lookup still waits, and returns the slot after the
   last hop. A port whose lane stalls therefore holds 65 frames, 64 in its
   buffer and one in its lane. A frame that holds a slot but is not looked up
   returns it when the parser has classified it or found a status error,
   whatever the lane is doing.
3. The lane, which waits for its single outstanding flow lookup.
4. The request streams to the two engines and the event stream to the
   trackers.
5. The SRAM controllers and the heaps.

The descriptor buffer is the only point where a frame is dropped. Overload
does not change a statistic. It only removes whole frames, and each of them is
counted.

The counters obey the following rules in all tests.

* Each frame with a status word counts ``rx_frames`` and adds the length field
  of its status word to ``rx_bytes``.
* A frame that obtained a slot has at least one status error counted, or
  counts ``malformed_length``, or increments exactly one classification
  counter.
* ``telemetry_ok`` minus ``zero_hop`` over all ports equals the number of
  lookups, and each lookup ends placed or counts ``flow_unplaced``.
* ``rmw_0`` plus ``rmw_1`` increases by 3H - 1 for each placed packet of H
  hops. Readout accesses are not counted there.
* Each lookup sends one tracker event or counts ``tracker_unmatched``.

=============================================================================
11 Clocks, Resets and Clock Crossings
=============================================================================

11.1 Clocks
-----------

The design has the clocks listed in the next table.

==============  =================  ========================  ==================
Clock           Frequency          Source                    Logic
==============  =================  ========================  ==================
clk_ref         25 MHz, 100 ppm    oscillator, bank 7        PLL reference
clk_tx          125 MHz            PLL0                      RGMII transmit
rgmii_rxc[n]    125 MHz, 100 ppm   PHY receive clock pins    receive front end
clk_core        90 MHz             PLL1 CLKOP                core and SRAM logic
clk_sram        90 MHz, shifted    PLL1 CLKOS                SRAM clock pins
usb_clk         60 MHz             USB bridge, bank 7        USB FIFO interface
==============  =================  ========================  ==================

The 200 ppm that the forwarding absorbs (section 8) is the sum of the
tolerances of clk_ref, from which clk_tx is made, and of a receive clock.

clk_sram runs from the same VCO as clk_core and only drives the SRAM clock
pins through ODDRX1F, so it forms no clock crossing. Its phase is set by
SRAM_PHASE from the SRAM timing budget.

11.2 Domain Resets
------------------

Each domain has a separate reset, asserted asynchronously and released
synchronously to the domain clock. The core and transmit resets follow the
lock of their PLL and a power-on counter. The usb reset follows a monitor of
usb_clk, and each receive reset follows the monitor of its clock (section
11.4). No port accepts a transfer while the logic behind it is in reset, and
the first transfer offered after the release is handled like any other. The
effect of each reset alone is given in the next table.

======  =====================================  ==================================
Domain  Inside the domain                      Seen by the other domains
======  =====================================  ==================================
core    Registers return to reset values,      The bridge stops reading commands
        counters to zero, and epoch number     by the third usb edge, keeps those
        and tag to 0. A readout in progress    read and runs them after the
        is abandoned without EPOCH_END. No     release, apart from a command cut
        lookup is served before the clear of   by the reset. The receive MACs
        section 7.6 has set init_done.         discard frames until their FIFOs
                                               reopen. Bytes not yet sent to the
                                               host are lost, so the host
                                               realigns as described in the
                                               Interface document, section 3.
tx      Transmit outputs go idle. In variant   Frames that start while the
        B a frame being sent is cut without    forwarding FIFO is closed are
        its FCS and its FIFO is emptied.       analyzed but not forwarded.
usb     The command parser and the bus         The readout engine continues
        interface restart. usb_rd_n, usb_wr_n  while the bridge drops its
        and usb_oe_n stay high, and usb_data   records. A partial command is
        is released. Every byte read after     discarded. A readout in progress
        the release is dropped until seven     ends with flags bit 0 set in
        sync bytes (0x55) in a row have been   EPOCH_END, and
        read (Interface document, section 3).  ``epoch_incomplete`` is counted
                                               (Interface document, section 7).
rx n    The receive front end of port n        The partial frame on the core side
        restarts and joins at the next frame   is closed with the aborted flag.
        start, also one whose preamble starts  In variant B the reset flushes
        in the first cycle after the release.  both forwarding FIFOs of the pair
        No word of it is written before the    when it reaches the transmit side.
        FIFO has opened (section 11.3).        A frame being sent then ends with
                                               one TX_ER byte, also one received
                                               whole, and a frame whose output
                                               has not started is not sent.
                                               Frames that start while the
                                               forwarding FIFO is closed are
                                               analyzed but not forwarded.
======  =====================================  ==================================

During a core reset the SRAM controllers hold ce_n and we_n high and release
the data pins, mdc ends a high phase that has begun and then stays low, mdio
is released, and the LEDs are dark.

11.3 Asynchronous FIFOs
-----------------------

When either side of an asynchronous FIFO is reset, both of its pointers are
reset. Each side then keeps its port closed (not ready on the write side, not
valid on the read side) until it has seen, through a two-flop synchronizer,
that the other side has left reset. A FIFO therefore does not replay old
entries to a side that stayed out of reset. The read side is show-ahead.
Both sides of the command FIFO are reset by the usb reset alone, so the
commands in it survive a core reset.

11.4 Receive Clock Monitor
--------------------------

A monitor in the core domain counts both edges of each receive clock divided
by 8, synchronized, over windows of 900 core cycles (10 us). An edge in the
last cycle of a window is lost when the count restarts, so each count covers
899 cycles, and a 125 MHz clock reads 312.15 on average. A window with a count
from 310 to 315 is good. Any other count, including zero and the counts that
a PHY gives at 10 and 100 Mb/s, holds the port in reset and flushes its FIFO
from the core side. The port rejoins after two consecutive good windows, at the
next frame start. A loss is detected within 20 us and a returned clock is
accepted within 30 us, well inside the 1 ms rejoin limit. Because no shared
resource is granted to a frame before its status word has passed, a held port
holds nothing that another port needs.

``clock_lost`` is counted once at each drop of a port that was up, so a port
that has not been up since the core reset counts none. A clock is always
accepted from -0.69% to +0.91% and always held below -1.01% or above +1.23%
(Derivations, section 7). A clock between these bands can be held and released
from window to window, counting ``clock_lost`` at each drop.

11.5 Clock Crossings
--------------------

All clock crossings are listed in the next table. A Gray-coded bus must reach
its synchronizer with a skew across its bits that stays below one period of
its source clock. The post-route check ``gray_skew`` reads the routed delays
of each such bus and fails when the spread between its fastest and slowest bit
is not below 80% of the source period.

==================================  ==============  ========  ========
Crossing                            Bus             Source    Bound
==================================  ==============  ========  ========
receive FIFO of port n, rx to core  write pointer   8.0 ns    6.4 ns
receive FIFO of port n, core to rx  read pointer    11.1 ns   8.9 ns
forwarding FIFO (B), rx to tx       write pointer   8.0 ns    6.4 ns
forwarding FIFO (B), tx to rx       read pointer    8.0 ns    6.4 ns
command FIFO, usb to core           write pointer   16.7 ns   13.3 ns
command FIFO, core to usb           read pointer    11.1 ns   8.9 ns
record FIFO, core to usb            write pointer   11.1 ns   8.9 ns
record FIFO, usb to core            read pointer    16.7 ns   13.3 ns
FIFO reset handshakes               single bits     any       none
clock activity toggles              single bits     any       none
reset requests                      single bits     any       none
==================================  ==============  ========  ========

The data of a FIFO are read only after their pointer has passed two
synchronizer stages, which leaves them at least one destination period to
settle. The transmit and core clocks come from different PLLs and are treated
as unrelated.

=============================================================================
12 Resources
=============================================================================

Variant A is budgeted at 53,043 LUTs and 192 of the 208 block RAMs, and
variant B at 50,643 LUTs and 188 block RAMs. Neither uses multipliers. The
derivation of these figures, the SRAM load at each hop count, the pin count of
each bank, and the readout and clear times are given in the Derivations
document.
