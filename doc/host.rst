.. ============================================================================
.. host.rst : host program of the telemetry sink analyzer
.. ============================================================================

#############################################################################
Telemetry Sink Analyzer Host Program
#############################################################################

=============================================================================
1 Design
=============================================================================

The host program ``host/tsa.py`` drives one appliance over its USB bridge. It
opens the FT232H, realigns to the record boundaries, writes and checks the
registers, reads PHY registers over MDIO, captures epoch readouts as they
come and writes for each epoch a file set that shows where latency builds.
It runs on the Debian ``/usr/bin/python3`` with the standard library only.
The FT232H transport imports libftdi1's Python binding (module ``ftdi1``)
only when it is used.

The program is split into a transport, which moves bytes and gives the device
time, and everything above it, which is the same for every transport. The
transports are listed in the next table.

==========  ===========================  ====================================
Transport   Option                       Device time
==========  ===========================  ====================================
FT232H      (default), ``--serial S``    wall time since the device was
                                         opened
simulated   ``--sim PATH``               simulated time of the testbench
replay      ``--replay FILE``            wall time since the first read
==========  ===========================  ====================================

The replay transport serves a recorded or encoded device-to-host stream that
starts and ends at a record boundary, and refuses another with a usage error.
Byte k of the stream becomes available at device time k / ``--rate``, and the
answers to commands are sent at the next record boundary, so the program can
be run without a device and its read budget measured. Its registers start at
their reset values with ID 0x7E1A000V (``--variant V``). A write below
address 0x0100 is kept, except to ID, STATUS and EPOCH_NUMBER, and
EPOCH_NUMBER reads one above the epoch of the last EPOCH_BEGIN served. When
the stream and the answers are used up, a capture stops as if stopped by the
user, and any other command ends with "link closed". At close the transport
prints on standard error the bytes served, the time and the backlog peak
(section 3). The simulated transport speaks the socket protocol of the
testbench's USB host model, given in the next table (all integers
little-endian).

=========  ========================================  ==========================
Direction  Message                                   Meaning
=========  ========================================  ==========================
to tb      ``W`` u32 length, bytes                   bytes for the FT232H
                                                     receive FIFO
to tb      ``R`` u32 limit, u64 time-out in ps       run until a byte is
                                                     available or the time-out
                                                     has passed, then answer
to tb      ``Q``                                     the program closes
from tb    ``D`` u64 now in ps, u32 count, bytes     answer to ``R``, count at
                                                     most limit, 0 at time-out
from tb    ``E`` u64 now in ps                       the simulation has ended
=========  ========================================  ==========================

The simulation advances only while an ``R`` is outstanding, so the program and
the testbench run in lockstep.

=============================================================================
2 Transport
=============================================================================

The FT232H runs in synchronous 245 FIFO mode, which needs the channel type
"245 FIFO" in its EEPROM. The device is opened by VID 0x0403 and PID 0x6014,
and by its serial number when ``--serial`` is given. The program then sets it
up with the libftdi1 calls of the next table, in this order.

===========================  ==================  ==============================
Call                         Value               Reason
===========================  ==================  ==============================
``set_bitmode``              0xFF, 0x00          reset the bit mode
``set_bitmode``              0xFF, 0x40          synchronous FIFO
``set_latency_timer``        2 ms                short answers leave soon
``read_data_set_chunksize``  65,536 bytes        whole bulk transfers
``write_data_set_chunksize`` 65,536 bytes
``setflowctrl``              0x100 (RTS/CTS)     required by the FIFO mode
``tcioflush``                                    purge both buffers
===========================  ==================  ==============================

Every call's status is checked. A negative status of ``usb_open_desc`` is the
error "no device" (section 7), and one of any later call is "link closed",
with the libftdi1 status and its error string in the message. ``tcioflush``
is used because libftdi1 1.5 deprecates ``usb_purge_buffers``. A read asks for
at most 65,536 bytes and returns as soon as the library returns bytes. When
it returns none, the program retries every 0.2 ms until the time-out has
passed in device time. At close the bit mode is reset to 0x00 and the device
is closed, and a failure there is printed but changes no exit status.

=============================================================================
3 Read Budget
=============================================================================

A full readout of 4,096 flows is the sum of the records in the next table,
listed in the readout order.

============  ========  ==========  ==========
Record        Bytes     Count       Total
============  ========  ==========  ==========
EPOCH_BEGIN   8         1           8
TRACKER       579       16          9,264
COUNTERS      579       1           579
KEY           16        4,096       65,536
BANKS         164       32,768      5,373,952
EPOCH_END     6         1           6
all                                 5,449,345
============  ========  ==========  ==========

It must be read within EPOCH_PERIOD less CLEAR_MARGIN, (90,000,000 -
1,048,576) / 90 MHz = 0.988 s at the reset values, so the host must sustain
5.51 MB/s with decoding and file writing included. The program parses and
checks each record as it arrives, and hands the records of an epoch to one of
two writer processes at its EPOCH_END. The writers decode the BANKS words and
write the file set while the program goes on reading, so that writing never
holds up the stream.

The TRACKER records and then the COUNTERS record are sent right after
EPOCH_BEGIN, ahead of the KEY and BANKS records. This costs 9,843 bytes,
1.8 ms at 5.51 MB/s, before the first KEY record. A host that reads too
slowly then loses only the last BANKS records to the clear-only deadline of
Specification section 7.5. A record that has started is always finished, so
the tracker lists and the counters are lost only when the deadline is reached
before their record has started, and they no longer rest on the host's
speed. The counters are read while the COUNTERS record is sent, so
readout_words holds the words of earlier readouts but not those of the
BANKS records that follow. A host that falls behind does not delay the swap.
The deadline cuts the readout, and the epoch arrives with fewer than 8n BANKS
records and flags bit 0 set, or without EPOCH_END when the next readout
started before the last record was taken. The program reports "host behind"
in either case and names the epoch. With ``--verbose`` it prints for each
epoch the device time from EPOCH_BEGIN to EPOCH_END.

The rate of the program was measured with the replay transport on ten
encoded epochs of 4,096 flows (seed 1), at an unlimited rate (``--rate 1e9``)
and at 6 MB/s. The backlog is the number of bytes that the replay had made
available but the program had not yet read, the bytes that the FT232H and
the bridge would have to hold. The results are given in the next table, and
the commands in the run record "Host Program Runs", section 1.

==========================  =============  =============  =============  =============
Measure                     3e0998e        a9635e4        0745822        Limit
==========================  =============  =============  =============  =============
sustained rate              2.07 MB/s      14.5 MB/s      7.99 MB/s      5.51 MB/s
rate without writers                       8.21 MB/s      6.16 MB/s
backlog peak at 6 MB/s      grows without  65,174 bytes   126,406 bytes  600,000 bytes
                            bound          (10.9 ms)      (21.1 ms)      (0.1 s)
==========================  =============  =============  =============  =============

The program of 3e0998e read the TRACKER records last and wrote its files in
its own process. The program of 0745822 writes the switch and link files of
section 8 as well, and its stream carries switch IDs. The rates are the
lower of two runs, with a load average of 8 to 11 from other work on the
machine for a9635e4 and 14 to 16 for 0745822. Without writers the margin
over the limit depends on that load and fell to 5% in an earlier run, so
``--writers 0`` is meant for tests only.

``make replay`` repeats the run at 6 MB/s and fails when the backlog peak
passes 0.1 s of stream or any file differs from the model's.

=============================================================================
4 Opening and Realigning
=============================================================================

After open, and after a reset of either domain is seen, the program realigns
as the Interface document, section 3, gives it. It sends seven sync bytes
(0x55) and a read of ID, and discards every byte up to and including ``A1 00
00 7E 1A 00 0V``. The sync bytes come first because the device drops every
byte after a usb reset until it has read them. When no such
record arrives within 0.5 s, the program looks for the first ``A1 00 00`` from
which the bytes received decode as whole records. If there is one, its
READ_DATA is decoded and the program ends with "wrong ID" and the value read.
Otherwise it ends with "lost answer". A later realignment that finds the
other variant also ends with "wrong ID". An epoch in progress when the
program realigns stays open, without the records skipped while realigning,
and is judged at its EPOCH_END (section 6). A usb reset sets flags bit 0 of
that EPOCH_END (Interface document, section 7), so the epoch is accepted as
incomplete. Records that arrive after a realignment and before the next
EPOCH_BEGIN, with no epoch open, belong to no epoch and are skipped.

The program also realigns when the stream loses step. The parser loses step
at an unknown type byte, and at a TRACKER, KEY, BANKS or COUNTERS record of an
open readout with a field out of range (section 6). When the bytes that follow
the answer of ID lose step again, the program realigns again, in a loop. A
read whose bytes give at least one whole record without a loss of step ends a
run of losses, and the third loss of step in a row is a lost answer, because
a stream that cannot be framed right after a realignment carries no answer
that can be trusted. A usb reset costs one loss of step, and a second usb
reset during the realignment another.

During a capture the program reads EPOCH_NUMBER and one configured register
every EPOCH_PERIOD / 4 of device time. The register is the first of
EPOCH_PERIOD, FLOW_LIMIT, CLEAR_MARGIN and GROUP_ENABLE whose configured value
differs from its reset value. A core reset is seen when that register reads
its reset value, when EPOCH_NUMBER falls, or when an EPOCH_BEGIN carries a
number no greater than the one before it. In each case the program writes
the whole configuration again and reads it back. A reset seen by a poll also
cuts the epoch in progress, because the device abandons its readout, and the
program realigns first. A lost answer to a poll is taken as a break in the
stream. The program realigns and polls again, and a second lost answer ends
the program. A usb reset that cuts no record is not seen by the program, and
the device then drops its commands until the next realignment. A capture
recovers at the next poll in this way, and any other command ends with a
lost answer, after which the program can be run again.
The epoch numbers restart at 0 only a whole default epoch (1 s) after a core
reset, so the polls see the reset well before the first epoch after it.

The program has at most one command outstanding, and its answer is matched
to it by kind (WRITE_ACK or READ_DATA) and address. An answer of another kind
or address starts a new realignment, after which the command is sent again,
as is a command whose answer a realignment has discarded (Interface document,
section 3). The third such answer within one command, or no answer within
the time-out, is a lost answer. Every time-out is counted in device time, so
the program waits the same simulated time in a slow testbench as in a fast
one. The time-outs are given in the next table.

======================  ====================  ================================
Wait                    Time-out              Error
======================  ====================  ================================
WRITE_ACK, READ_DATA    0.25 s (--timeout)    lost answer
realignment             0.5 s                 wrong ID or lost answer
MDIO busy               2 ms, at least        MDIO busy stuck
                        three polls
readout record          3 EPOCH_PERIOD        no readout
======================  ====================  ================================

The no-readout time-out runs from the start of the capture, from the last
readout record taken (also while an answer is awaited) and from the end of
each recovery after a reset or a lost poll answer. The capture reads with a
time-out of at most EPOCH_PERIOD / 4 and at least 1 us of device time, so
that a lockstep testbench always moves on.

=============================================================================
5 Commands
=============================================================================

The program is run as ``python3 host/tsa.py [transport options] COMMAND``.
The commands are listed in the next table.

====================================  ========================================
Command                               Action
====================================  ========================================
``info``                              prints ID, variant, STATUS, the
                                      configuration registers, EPOCH_NUMBER,
                                      the enabled group rules and the 144
                                      counters by name
``config FILE``                       writes the registers of FILE, each
                                      checked by its WRITE_ACK and read back
``reg ADDR [VALUE]``                  reads or writes one register
``phy read PHY REG``                  reads a PHY register through MDIO
``phy write PHY REG VALUE``           writes a PHY register through MDIO
``capture --out DIR``                 captures epoch readouts, one file set
                                      per epoch (options below)
``report DIR``                        prints the summaries of a capture
====================================  ========================================

The transport options are ``--serial S``, ``--sim PATH``, ``--replay FILE``
with ``--rate B`` (bytes per second, 6e6 by default) and ``--variant 0|1``
(the ID that the replay answers), and ``--timeout T``. The options of
``capture`` are given in the next table.

====================  ========================================================
Option                Effect
====================  ========================================================
``--epochs N``        stops after N readouts have ended, whole, incomplete or
                      cut; without it the capture runs until stopped (Ctrl-C)
                      or until a replayed stream ends
``--config FILE``     writes FILE before the capture and after every reset
``--raw FILE``        keeps every byte received after the first realignment
``--no-poll``         leaves out the polls of section 4
``--writers N``       writer processes, 2 by default, 0 to write in the
                      program's own process
``--verbose``         prints one line per readout
====================  ========================================================

The configuration file is TOML. Every key is optional, and a key that is not
given is not written.

.. code-block:: toml

   epoch_period = 9000000      # core cycles
   flow_limit   = 4096
   clear_margin = 1048576
   group_enable = 0x0003

   [[group]]
   index  = 0
   prefix = "10.0.0.0"
   mask   = "255.255.0.0"

Each write is followed by a read of the same register. A read that differs
from the value written is the error "write ignored". A rule is rewritten with
its GROUP_ENABLE bit cleared first and GROUP_ENABLE is written last
(Interface document, section 7).

An MDIO transaction waits until busy is 0, writes the MDIO register, and
polls it until busy falls. A read then returns bits 15:0.

=============================================================================
6 Whole, Incomplete and Cut Epochs
=============================================================================

The stream has no checksum, so the program judges each readout by its record
order, counts, flow, hop and group fields and epoch numbers. A whole readout
is the following sequence, n being the flow_limit field of EPOCH_BEGIN
(at most 4,096).

#. EPOCH_BEGIN.
#. 16 TRACKER records of groups 0 to 15, each with a count of at most 64.
#. One COUNTERS record with a count of 144.
#. n KEY records of flows 0 to n - 1.
#. 8n BANKS records of flows 0 to n - 1 and hops 0 to 7, in that order, with
   the top four bits of every word zero.
#. EPOCH_END with the number of EPOCH_BEGIN and flags 0.

The last record of the sequence before EPOCH_END is the BANKS record of flow
n - 1 and hop 7, or the COUNTERS record when n is 0.

Each readout ends in one of the ways of the next table. A readout whose
records are in this order, with some left out, is said to keep the order. A
record that comes after a later one or twice, a flow_limit above 4,096 in
EPOCH_BEGIN, a different number in EPOCH_END or a flags bit other than bit 0
breaks it. A realignment does not end a readout, whose records skipped while
realigning are then left out. A TRACKER, KEY, BANKS or COUNTERS record with a
field out of range (a group above 15, more than 64 entries, a flow at or
above n, a hop above 7, a word above 36 bits or a count other than 144) does
not break the order. It is taken as a record read out of step, left out like
a record cut by a usb reset, and the program realigns (section 4).

The clear-only deadline skips every record that has not started when it
trips, so a readout that it cuts ends before its last record. A usb reset
drops records only while the usb domain is down, and the readout then runs
to its end. The program therefore takes a flagged readout that lacks its
last record as cut by the deadline. A usb reset that falls on the last
record is reported as host behind too, because the two cannot be told apart
in the stream. Whether the COUNTERS record arrived does not decide the
status. It is missing only when the deadline tripped before it started or a
usb reset took it, and the file set then has no counters.csv rows.

=========================================  ======  ============  ============
Readout                                    Status  Marked        File set
=========================================  ======  ============  ============
the whole sequence                         0       whole         written
flags bit 0, keeps the order, ends with    9       incomplete    written
the last record
flags bit 0, keeps the order, ends         12      incomplete,   written
before the last record                             host behind
EPOCH_BEGIN follows before EPOCH_END       12      --            none
the same after a realignment               13      --            none
flags 0 with records left out              13      --            none
breaks the order                           13      --            none
a core reset seen by a poll                13      --            none
a loss of step right after EPOCH_BEGIN     13      --            none
the capture stops before EPOCH_END         13      --            none
=========================================  ======  ============  ============

A cut is made by a reset. A core reset abandons the readout and sends no
EPOCH_END, and the device sends no record for a whole default epoch (1 s)
after it, only the answers to the program's commands. A usb reset drops whole
records while the usb domain is down, loses the rest of a record that was
being sent, and sets flags bit 0 of the epoch. The places where a cut can
fall are worked through in the next table. Record R is the record cut, and S
the next record that arrives whole.

=========================  ====================================================
Cut falls                  Caught by
=========================  ====================================================
between two records,       no EPOCH_END. The poll within EPOCH_PERIOD / 4 sees
core reset                 the reset value or a fall of EPOCH_NUMBER and cuts
                           the epoch. Without a watched register and at epoch
                           0 the next EPOCH_BEGIN arrives before EPOCH_END.
                           Either way the epoch is not whole.
between two records,       the records left out and flags bit 0: incomplete,
usb reset                  never whole
inside EPOCH_BEGIN, KEY,   core reset: R waits for its missing bytes, and only
BANKS, TRACKER or          answers follow, so R swallows the answer to the next
COUNTERS                   poll, which is lost after 0.25 s. The program
                           realigns, polls again and sees the reset. usb reset:
                           R is completed with the head of S and the parser
                           goes on inside S. When R, or a record read from
                           there, has a field out of range, that record is
                           dropped. An unknown type byte drops the record
                           taken last, usually R. Either way the program
                           realigns. Until then, or until it lands on a record
                           boundary, the parser stays out of step. Flags bit 0
                           is set in any case, so the epoch is at best
                           incomplete.
inside EPOCH_END           core reset: as above. usb reset: EPOCH_END is
                           completed with the head of S, so its flags byte or
                           its epoch number comes from S. A type byte as flags
                           has bits other than bit 0 set, and the epoch is cut.
                           An EPOCH_END dropped whole leaves the epoch to the
                           next EPOCH_BEGIN (host behind, or cut after a
                           realignment).
inside a READ_DATA or      the answer is lost or names another address, and
WRITE_ACK                  the program realigns. The epoch is then judged as
                           in the rows above.
=========================  ====================================================

Every cut therefore ends a readout that is not accepted as whole. Three
faults are not caught. First, in an epoch that a usb reset has flagged, R
completed with the head of S keeps R's header and order, and its fields are
in range unless a byte of S of 16 or more falls on the top byte of a BANKS
word. S's type byte does so for one cut position in five inside the words.
When the bytes after R read as records that keep the order, the record
dropped at the framing error is the last of them and not R, so R's wrong
words and the misread records reach the incomplete file set. The same happens
when the parser lands on a record boundary with no framing error at all. This
needs a valid type byte and fields in range at an arbitrary place inside S,
so it is unlikely but not excluded. Second, a bit error on the FIFO bus that
keeps the framing is not caught, because no field is checked against its
value. Third, a record that the device sends whole with a field out of range
is taken as read out of step and left out. In an epoch with flags 0 the
readout is still cut, for the records left out, but in a flagged epoch the
fault shows only as an incomplete epoch.

A CRC-32 of the epoch's records in EPOCH_END, computed by the readout engine
over the records as it sends them, is proposed for the second fault. The
program would then accept an epoch as whole only when the CRC of the records
it received matches, which also checks every cut above a second time. The
CRC does not settle the first fault, because the records of a flagged epoch
differ from it in any case, so the values of an incomplete file set stay
unverified. The device does not carry this CRC.

=============================================================================
7 Errors and Exit Status
=============================================================================

The program prints each error on standard error as ``tsa: MESSAGE`` and exits
with the status of the next table. A capture goes on after incomplete, cut,
gapped and behind epochs, after a core reset and after a lost answer to a
poll that the next poll does not repeat, and exits at its end with the
status of the first such event. Every other error ends the program. In the
messages, A, B and E are epoch numbers, T is a time-out in seconds, and the
text in parentheses gives the reason.

======  ===========================  ========================================
Status  Error                        Message
======  ===========================  ========================================
0       none
2       usage or configuration file  the option, or ``FILE: REASON``
3       no device                    ``no FT232H 0403:6014 found (REASON)``,
                                     see section 9 for the other forms
4       wrong ID                     ``device ID 0x... is not 0x7E1A0000 or
                                     0x7E1A0001``, or ``device variant
                                     changed from A to B``
5       lost answer                  ``no WRITE_ACK for 0x... (NAME) within
                                     T s``, the same with READ_DATA, or
                                     ``answer ReadData for 0x... to a command
                                     on 0x... (NAME)``, or ``stream out of
                                     step 3 times in a row (REASON)``. In a
                                     capture poll ``, stream taken as cut``
                                     is added
6       MDIO busy stuck              ``MDIO busy did not fall within 2 ms``
7       write ignored                ``register 0x... (NAME) reads 0x...
                                     after a write of 0x... (read-only or out
                                     of range, the write was ignored)``
8       link closed                  ``the link closed (REASON)``
9       incomplete epoch             ``epoch E incomplete (flags bit 0)``
10      epoch gap                    ``epochs A to B missing``
11      core reset seen              ``core reset seen, configuration written
                                     again``
12      host behind                  ``host behind in epoch E (clear-only
                                     deadline)`` or ``host behind in epoch E
                                     (EPOCH_END dropped)``
13      cut epoch                    ``epoch E cut (REASON)``
14      no readout                   ``no epoch readout within T s (is
                                     CONTROL.readout_enable set?)``, T being
                                     3 EPOCH_PERIOD
======  ===========================  ========================================

=============================================================================
8 Report
=============================================================================

Each readout with a file set is written to ``OUT/<seq>_epoch<epoch>/``, where
seq counts the file sets of the run from 0000, because the epoch numbers
restart after a core reset. The files are listed in the next table.
epochs.csv, hops.csv, trackers.csv and counters.csv hold the columns and
rules of the Interface document, section 8, for the one epoch, with the words
read as in section 8.2. All CSV files have a header row and "\\n" line ends.
Integers are decimal, switch IDs included, except the address column of
counters.csv, which is hexadecimal (0x0100) as in the Interface document. An
empty cell means that the value is not defined for the row. The reference
model writes every file of the set except summary.txt.

====================  =======================================================
File                  One row per
====================  =======================================================
epochs.csv            epoch readout
hops.csv              flow and hop
trackers.csv          tracker entry, sorted by the program
counters.csv          counter
latency.csv           flow and hop, with its switch ID, packets, median,
                      99th percentile and maxima
queue_rank.csv        flow and hop with packets, ranked by queue delay
link_rank.csv         link from hop h - 1 to h of a flow, ranked by link
                      delay
switch_rank.csv       switch, ranked by queue delay
switch_link_rank.csv  link from switch a to switch b, ranked by link delay
multiple_ids.csv      link bin of a hop that holds more than one switch ID
saturated.csv         hop with a link bin at 1,048,575
lost.csv              nonzero counter that means lost data
summary.txt           text summary for a person
====================  =======================================================

8.1 Epoch Columns
-----------------

The columns of epochs.csv that the program alone defines are given in the
next table.

============  ================================================================
Column        Value
============  ================================================================
begin_byte    readout byte offset of the EPOCH_BEGIN type byte
end_byte      readout byte offset of the EPOCH_END type byte
begin_ns      device time in ns at which the read that delivered the
              EPOCH_BEGIN type byte returned
end_ns        the same for EPOCH_END
errors        empty in every file set written
============  ================================================================

A readout byte offset counts every byte received since the end of the first
realignment, less the READ_DATA and WRITE_ACK records taken by the parser and
the READ_DATA of ID that ends each later realignment. Bytes dropped while
realigning count as readout bytes. Without a cut, the offsets are therefore
those of the device's readout stream, whatever the number of polls, and equal
the offsets of a replayed stream file. The device times are those of the
transport (section 1), so they bound the time at which the byte left the
device from above by at most one read.

8.2 Words of a Hop
------------------

The 32 words of a BANKS record are split into its q_bank and l_bank halves
by the bank rule of Specification section 5.1, words 0 to 15 of the record
being bank 0. The program takes the fields of the next table from them, k
being a bin from 0 to 13.

===================  ======  ================  =====  ========================
Field                Hops    Word              Bits   File column
===================  ======  ================  =====  ========================
queue bin k          0 to 7  q_bank word k     35:0   queue_bin_k
queue maximum code   1 to 7  q_bank word 14    35:18  queue_max_code
link maximum code    1 to 7  q_bank word 14    17:0   link_max_code
queue maximum code   0       l_bank word 14    35:18  queue_max_code
switch ID            0       l_bank word 14    15:0
link count of bin k  1 to 7  l_bank word k     19:0   link_bin_k
switch ID of bin k   1 to 7  l_bank word k     35:20
===================  ======  ================  =====  ========================

In hops.csv, link_bin_k is the count as the device stored it, before the
recovery of section 8.4, and it is bits 19:0 of l_bank word k for hop 0 as
well, where the word is zero. link_max_code and link_max_ns of hop 0 are 0,
because hop 0 has no link delay and bits 15:0 of its maxima word hold the
switch ID. The other words of the record carry nothing and are not read.

A maximum is given in ns as the lower bound m << e of its code
(Specification section 3.4). The percentile p (0.5 or 0.99) of a histogram
with total N > 0 lies in the bin that holds sample k = ceil(p N), counted
from 1 at the smallest delay. A row gives the From and Below edges of that
bin (Specification section 3.3), with Below empty for bin 13. The bins bound
the percentile and do not give it. The edges are empty when N = 0. Every
ranking below that orders by a percentile orders by the index of its bin.

8.3 Switch ID of a Hop
----------------------

A hop is named by the switch ID of the switch that wrote its record, where
the ID is known, and otherwise by its flow key and hop index. The ID of hop
0 is bits 15:0 of its maxima word, and it is known when the sum of the
hop's 14 queue bins is above 0. The IDs of hop h from 1 to 7 are those of
its link bins whose count is above 0. The ID count of a hop is the number of
distinct IDs found in this way, so it is 0 or 1 for hop 0. A hop with an ID
count of 1 has a single ID. A hop with an ID count of 2 or more saw more than
one switch in the epoch, after a route change or when one 5-tuple came from
two sources. It is listed in multiple_ids.csv and is left out of the switch
and switch link sums of section 8.6. The IDs 0 and 65,535 are ordinary IDs,
because whether an ID is known is decided by the counts alone.

Each word keeps the ID of the packet that was applied to it last, so a hop
whose path changed within the epoch but which left one ID in every bin that
it touched shows a single ID. When two packets of different IDs reach one
word through different ports, the ID left is that of the one that the
update engine accepted last, and it is one of the two (Interface document,
section 7).

8.4 Link Counts and Saturation
------------------------------

A link bin counts to 1,048,575 (0xFFFFF) and then stops, while its word
still takes the ID of every packet and the counter bin_saturated counts the
increments lost. A queue bin counts to 2^36 - 1. Every packet binned at a
hop h from 1 to 7 makes one queue-bin and one link-bin increment, so the sum
P of the hop's 14 queue bins is its exact packet count while no queue bin has
saturated, which takes about 6,100 s at the flow table's lookup limit. The
link histogram
of a hop is taken from the counts of section 8.2 by the number s of its link
bins at 1,048,575, as follows.

* s = 0: the link histogram is the 14 counts.
* s = 1: the count of the bin at 1,048,575 is replaced by P less the sum of
  the other 13 counts, or kept at 1,048,575 when that difference is smaller.
  The histogram is then exact. The difference can be smaller only after a
  queue bin has saturated.
* s >= 2: the link histogram is marked saturated. It has no link_packets
  and no link percentiles, and it is left out of link_rank.csv and of the
  switch link sums. Its link maximum, its ID and its queue side are used as
  usual.

Every hop with s >= 1 has a row in saturated.csv.

8.5 Flow and Hop Tables
-----------------------

latency.csv has a row for every BANKS record received, in the order of the
records (flow, then hop, ascending). Its columns are given in the next
table. The link columns are empty for hop 0.

======================  ======================================================
Column                  Value
======================  ======================================================
epoch, flow             epoch number and flow index
src_ip, dst_ip,         key fields of the flow's KEY record, empty when no
src_port, dst_port,     KEY record of the flow was received
protocol
hop                     hop index, 0 to 7
switch_id               the single ID of the hop, empty when its ID count is
                        not 1
id_count                ID count of the hop (section 8.3)
packets                 sum of the 14 queue bins
queue_median_from_ns,   edges of the bin of the queue-delay median
queue_median_below_ns
queue_p99_from_ns,      edges of the bin of the queue-delay 99th percentile
queue_p99_below_ns
queue_max_ns            queue maximum
link_packets            sum of the link histogram of section 8.4, empty when
                        it is marked saturated
link_median_from_ns,    edges of the bin of the link-delay median, empty when
link_median_below_ns    the histogram is marked saturated
link_p99_from_ns,       edges of the bin of the link-delay 99th percentile,
link_p99_below_ns       empty when the histogram is marked saturated
link_max_ns             link maximum
link_saturated_bins     s, the number of link bins at 1,048,575
======================  ======================================================

queue_rank.csv holds every row of latency.csv with packets above 0, with the
columns rank, epoch, flow, the key fields, hop, switch_id, packets,
queue_p99_from_ns, queue_p99_below_ns and queue_max_ns. The rows are ordered
by the queue 99th percentile bin descending, then the queue maximum code
descending, then flow and hop ascending, and ranked from 1 in that order.

link_rank.csv holds every row of latency.csv of a hop h from 1 to 7 with
link_packets above 0, with the columns rank, epoch, flow, the key fields,
from_hop (h - 1), to_hop (h), from_switch, to_switch, link_packets,
link_p99_from_ns, link_p99_below_ns and link_max_ns. from_switch is the
switch_id of hop h - 1 of the same flow, and it is empty when that hop has no
single ID or its BANKS record was not received. to_switch is the switch_id
of hop h. The rows are ordered by the link 99th percentile bin descending,
then the link maximum code descending, then flow and to_hop ascending, and
ranked from 1.

8.6 Switch and Link Rankings
----------------------------

The switch ranking sums the queue histograms of every switch over all flows.
The members of switch a are the rows of latency.csv with switch_id a and
packets above 0. Their queue bins are added bin by bin into the histogram of
the switch, which is exact because counts add. switch_rank.csv has one row
for every switch with a member, with the columns of the next table.

======================  ======================================================
Column                  Value
======================  ======================================================
rank                    place in the order below, from 1
epoch                   epoch number
switch_id               ID of the switch
flows                   number of distinct flows among the members
hops                    number of members
packets                 sum of the summed histogram
queue_median_from_ns,   edges of the bin of the median of the summed
queue_median_below_ns   histogram
queue_p99_from_ns,      edges of the bin of its 99th percentile
queue_p99_below_ns
queue_max_ns            the largest queue maximum of the members
======================  ======================================================

The rows are ordered by the 99th percentile bin descending, then the largest
queue maximum code descending, then switch_id ascending.

The link ranking sums the link histograms of every link from switch a to
switch b. The members of link a to b are the hops h from 1 to 7 of every
flow for which all of the following hold.

* Hop h has the single ID b and a link histogram that is not marked
  saturated.
* The BANKS record of hop h - 1 of the same flow was received, and that hop
  has the single ID a. Its own link histogram may be marked saturated.

The link histograms of the members, with the recovery of section 8.4, are
added bin by bin. switch_link_rank.csv has one row for every link with a
member, with the columns of the next table. A link from a switch to itself
is listed like any other.

======================  ======================================================
Column                  Value
======================  ======================================================
rank                    place in the order below, from 1
epoch                   epoch number
from_switch             ID a of hop h - 1
to_switch               ID b of hop h
flows                   number of distinct flows among the members
links                   number of members
link_packets            sum of the summed histogram
link_median_from_ns,    edges of the bin of the median of the summed
link_median_below_ns    histogram
link_p99_from_ns,       edges of the bin of its 99th percentile
link_p99_below_ns
link_max_ns             the largest link maximum of the members
======================  ======================================================

The rows are ordered by the 99th percentile bin descending, then the largest
link maximum code descending, then from_switch and to_switch ascending.

8.7 Hops Left Out
-----------------

multiple_ids.csv has a row for every link bin with a count above 0 of every
hop with an ID count of 2 or more, ordered by flow, hop and bin ascending.
Its columns are epoch, flow, the key fields, hop, bin (0 to 13), switch_id
(bits 35:20 of the word) and count (bits 19:0, as stored).

saturated.csv has a row for every hop h from 1 to 7 with at least one link
bin at 1,048,575, ordered by flow and hop ascending. Its columns are epoch,
flow, the key fields, hop, switch_id and packets as in latency.csv,
saturated_bins (s), and recovered_bin and recovered_count, which give the bin
and its count after the recovery of section 8.4 when s is 1 and are empty
when the histogram is marked saturated.

8.8 Lost Data
-------------

The counters of the next table mean that data were lost. lost.csv has a row
for each of them that is nonzero, with the columns epoch, counter, port
(empty for a global counter) and value, in the order of counters.csv, and a
row ``incomplete`` with an empty port and the value 1 when flags bit 0 is
set. The summary flags them too.

=================  ======================================================
Counter            Data lost
=================  ======================================================
overload_drop      frames of the port that were not analyzed
flow_unplaced      lookups whose flow got no index or bins
tracker_unmatched  latencies in no tracker list
negative_delay     delays that were not binned
bin_saturated      bin increments lost at the top count of a queue bin
                   or a link bin
swap_delayed       epochs that ran longer than EPOCH_PERIOD
epoch_incomplete   readouts cut short
=================  ======================================================

8.9 Reading a File Set
----------------------

An operator reads summary.txt first. Its first line gives the epoch and
whether its readout was whole or incomplete, and a block headed ``LOST
DATA`` follows at once when lost.csv has a row, because every figure below
it is then short of packets. The switches with the largest queue delay come
next, ranked as in switch_rank.csv, and then the links between switches with
the largest link delay, ranked as in switch_link_rank.csv. These two lists
answer where latency builds. The summary then names the hops with more than
one ID and the saturated link histograms, which the two lists leave out,
then the flows and hops with the largest queue and link delay, and last the
largest latency of every tracker group. Each list of the summary shows its
first ten rows, and the CSV files hold them all.

=============================================================================
9 Host Set-Up and Limits
=============================================================================

The program needs the Debian packages ``python3`` and, for the FT232H,
``python3-ftdi1`` (libftdi1 1.5). The FT232H's EEPROM must hold the channel
type "245 FIFO", which is set once with ``ftdi_eeprom`` or the vendor's
utility. A user who is not root needs a udev rule such as the following in
``/etc/udev/rules.d/60-tsa.rules``, and must be in the group it names. The
ftdi_sio driver may be loaded, because libftdi1 detaches it when it opens the
device.

::

   SUBSYSTEM=="usb", ATTR{idVendor}=="0403", ATTR{idProduct}=="6014", MODE="0660", GROUP="plugdev"

The first FT232H with VID 0x0403 and PID 0x6014 is opened, or the one whose
serial number is given by ``--serial``. The forms of the "no device" message
(status 3) are given in the next table, REASON being libftdi1's error string.

===========================  ==================================================
Case                         Message
===========================  ==================================================
no device on the bus         ``no FT232H 0403:6014 found (device not found)``
no device with the serial    ``no FT232H 0403:6014 with serial S found
                             (device not found)``
no permission (status -4)    ``FT232H 0403:6014 found but not opened, check
                             the udev rule (REASON)``
held elsewhere (status -5)   ``FT232H 0403:6014 found but not claimed, another
                             program holds it (REASON)``
other open status            ``FT232H 0403:6014 not opened (libftdi1 status
                             N) (REASON)``
module ftdi1 missing         ``no FT232H support, the Python module ftdi1 is
                             missing (Debian package python3-ftdi1)``
no testbench socket          ``no testbench at PATH (REASON)``
===========================  ==================================================

``host/tsa_host/ftdi_standin.py`` holds ``StandIn``, a stand-in of the module
``ftdi1`` with the calls of the FT232H transport. It logs every call with its
arguments in ``calls``, keeps the bit mode, latency timer, chunk sizes, flow
control and purge of each context, returns the status given in ``fail`` for
a call name, and fails ``usb_open_desc`` with -3 when ``present`` is false or
the serial differs. Data moves only in bit mode 0x40, and a replay transport
(``device``) behind it answers the commands. ``cli.main(argv, library)`` runs
the program with it in place of ``ftdi1``, for example
``main(["info"], library=StandIn())``.

The FT232H transport has not been run against a device here. The order and
values of its calls, the status checks, the messages of a failed open and the
wrong-ID path are run against the stand-in only. The real libftdi1 on a bus,
the EEPROM channel type, the udev rule, the ftdi_sio detach and the sustained
5.51 MB/s through a real FT232H are not tested.
