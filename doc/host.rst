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
FT232H      (default), ``--serial S``    wall time of the host
simulated   ``--sim PATH``               simulated time of the testbench
replay      ``--replay FILE``            bytes served divided by ``--rate``
==========  ===========================  ====================================

The replay transport serves a recorded or encoded device-to-host stream at a
fixed rate and answers register reads between records, so the program can be
run without a device and its read budget measured.

=============================================================================
2 Transport
=============================================================================

The FT232H runs in synchronous 245 FIFO mode, which needs the channel type
"245 FIFO" in its EEPROM. The program sets the device up as given in the next
table.

======================  ==================  =================================
Setting                 Value               Reason
======================  ==================  =================================
bit mode                0x00, then 0x40     reset, then synchronous FIFO
latency timer           2 ms                short register answers leave soon
read chunk size         65,536 bytes        whole bulk transfers
write chunk size        65,536 bytes
flow control            RTS/CTS             required by the FIFO mode
buffers                 purged after open
read call               at most 65,536      one libftdi1 read per call
======================  ==================  =================================

A read returns as soon as the library returns bytes. When it returns none,
the program retries until the time-out has passed in device time. The device
is found by VID 0x0403 and PID 0x6014, and by its serial number when
``--serial`` is given.

=============================================================================
3 Read Budget
=============================================================================

A full readout of 4,096 flows is the sum of the records in the next table.

============  ========  ==========  ==========
Record        Bytes     Count       Total
============  ========  ==========  ==========
EPOCH_BEGIN   8         1           8
KEY           16        4,096       65,536
BANKS         164       32,768      5,373,952
TRACKER       579       16          9,264
COUNTERS      579       1           579
EPOCH_END     6         1           6
all                                 5,449,345
============  ========  ==========  ==========

It must be read within EPOCH_PERIOD less CLEAR_MARGIN, (90,000,000 -
1,048,576) / 90 MHz = 0.988 s at the reset values, so the host must sustain
5.51 MB/s with decoding and file writing included. The program decodes each
record as it arrives and writes the file set of an epoch after its EPOCH_END,
while the device buffers the next bytes in the FT232H (4 KB) and the bridge.

A host that falls behind does not delay the swap. The clear-only deadline of
Specification section 7.5 cuts the readout, and the epoch arrives with fewer
than 8n BANKS records, no TRACKER or COUNTERS record and flags bit 0 set, or
without EPOCH_END when the next readout started before the last record was
taken. The program reports "host behind" in either case and names the epoch.
It also prints, for each epoch with ``--verbose``, the device time from
EPOCH_BEGIN to EPOCH_END against the budget.

The TRACKER lists come after the BANKS records (Specification section 7.4),
so a slow host loses them first. Sending them ahead of the BANKS records
would cost 9,264 bytes (1.7 ms at 5.51 MB/s) before the first BANKS record
and keep the lists whole at any host speed. That change of the readout order
is a proposal and is not decided. The program accepts the current order, in
which TRACKER records follow the last BANKS record.

=============================================================================
4 Opening and Realigning
=============================================================================

After open, and after a reset of either domain is seen, the program realigns
as the Interface document, section 3, gives it. It sends a read of ID and
discards every byte up to and including ``A1 00 00 7E 1A 00 0V``. A READ_DATA
of ID with another value ends the program with "wrong ID". An epoch in
progress when the program realigns is reported as cut and no file set is
written for it.

During a capture the program reads EPOCH_NUMBER and one configured register
four times per EPOCH_PERIOD of device time. The register is the first of
EPOCH_PERIOD, FLOW_LIMIT, CLEAR_MARGIN and GROUP_ENABLE whose configured value
differs from its reset value. A core reset is seen when that register reads
its reset value, or when EPOCH_NUMBER falls. A lost answer to a poll is taken
as a cut stream. In each case the program realigns, writes the whole
configuration again and reads it back. The epoch numbers restart at 0 only a
whole default epoch (1 s) after a core reset, so the polls see the reset well
before the first epoch after it.

Every answer is matched to its command by its address, and the commands of
the program are answered in order. An answer with another address is a lost
answer. Every time-out is counted in device time, so the program waits the
same simulated time in a slow testbench as in a fast one. The time-outs are
given in the next table.

======================  ==============  =====================================
Wait                    Time-out        Error
======================  ==============  =====================================
WRITE_ACK, READ_DATA    0.25 s          lost answer
realignment             0.5 s           no ID
MDIO busy               2 ms            MDIO busy stuck
next EPOCH_BEGIN        3 periods       no readout
======================  ==============  =====================================

=============================================================================
5 Commands
=============================================================================

The program is run as ``python3 host/tsa.py [transport options] COMMAND``.
The commands are listed in the next table.

====================================  ========================================
Command                               Action
====================================  ========================================
``info``                              prints ID, variant, STATUS, the
                                      configuration registers, EPOCH_NUMBER
                                      and the 144 counters by name
``config FILE``                       writes the registers of FILE, each
                                      checked by its WRITE_ACK and read back
``reg ADDR [VALUE]``                  reads or writes one register
``phy read PHY REG``                  reads a PHY register through MDIO
``phy write PHY REG VALUE``           writes a PHY register through MDIO
``capture --out DIR [--epochs N]``    captures N epochs, or until stopped,
                                      one file set per epoch
                                      (``--config FILE`` configures first)
``report DIR``                        prints the summaries of a capture
====================================  ========================================

The transport options are ``--serial S``, ``--sim PATH``, ``--replay FILE``
with ``--rate B`` and ``--timeout T``. The configuration file is TOML. Every
key is optional, and a key that is not given is not written.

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
6 Whole and Cut Epochs
=============================================================================

The stream has no checksum, so the program accepts an epoch as whole only
when all of the following hold.

* EPOCH_BEGIN is followed by n KEY records of flows 0 to n - 1 in order, n
  being its flow_limit field.
* Exactly 8n BANKS records follow, in flow and hop order, with every word
  below 2^36.
* Exactly 16 TRACKER records of groups 0 to 15 follow, each with a count of
  at most 64.
* One COUNTERS record with a count of 144 follows.
* EPOCH_END carries the number of EPOCH_BEGIN and flags 0.
* No realignment, lost answer or seen reset fell between EPOCH_BEGIN and
  EPOCH_END.

A cut is made by a reset. A core reset abandons the readout and sends no
EPOCH_END, and a usb reset loses bytes and sets flags bit 0. The places
where a cut can fall and how each is caught are given in the next table.

===========================  ==================================================
Cut falls                    Caught by
===========================  ==================================================
between two records          a record missing from the order, or a missing
                             EPOCH_END, or flags bit 0
inside EPOCH_BEGIN           an epoch without EPOCH_BEGIN, so its records are
                             outside an epoch
inside KEY or BANKS          the parser takes its length from the header and
                             loses step. The next type byte is unknown, a word
                             exceeds 36 bits, a flow or hop is out of order,
                             or a poll answer is lost
inside TRACKER or COUNTERS   a count out of range or out of step, as above
inside EPOCH_END             the epoch lacks EPOCH_END and the next record is
                             read out of step
inside a READ_DATA or        the answer is lost, which is a cut by rule
WRITE_ACK
===========================  ==================================================

After a core reset the device sends no record for about 1 s, and only the
answers to polls arrive, so a parser out of step meets either an unknown type
byte or a lost poll answer within a quarter epoch. After a usb reset the
device itself marks the epoch incomplete. Every cut therefore ends an epoch
that is not accepted as whole, and EPOCH_END needs no CRC for cuts. A bit
error on the FIFO bus that keeps the framing intact is not caught, because no
field is checked against its value.

=============================================================================
7 Errors and Exit Status
=============================================================================

The program prints each error on standard error as ``tsa: MESSAGE`` and exits
with the status of the next table. A capture goes on after incomplete,
cut, gapped and behind epochs and after a core reset, and exits at its end
with the status of the first such event. Every other error ends the program.

======  ===========================  ========================================
Status  Error                        Message
======  ===========================  ========================================
0       none
2       usage or configuration file  the option or the file line
3       no device                    no FT232H 0403:6014 found
4       wrong ID                     device ID 0x... is not 0x7E1A000V
5       lost answer                  no WRITE_ACK (or READ_DATA) for 0x...
                                     within T s
6       MDIO busy stuck              MDIO busy did not fall within 2 ms
7       write ignored                register 0x... reads 0x... after a
                                     write of 0x... (read-only or out of
                                     range)
8       link closed                  the link closed
9       incomplete epoch             epoch E incomplete (flags bit 0)
10      epoch gap                    epochs A to B missing
11      core reset seen              core reset seen, configuration
                                     rewritten
12      host behind                  host behind in epoch E
13      cut epoch                    epoch E cut (reason)
======  ===========================  ========================================

=============================================================================
8 Report
=============================================================================

Each epoch readout is written to ``OUT/<seq>_epoch<epoch>/``, where seq counts
the readouts of the run from 0000, because the epoch numbers restart after a
core reset. The files are listed in the next table. epochs.csv, hops.csv,
trackers.csv and counters.csv hold the columns and rules of the Interface
document, section 8, for the one epoch, with begin_byte and end_byte counted
from the first byte after the first realignment and begin_ns and end_ns left
empty. All CSV files have a header row, decimal integers and "\\n" line ends.

==============  =============================================================
File            One row per
==============  =============================================================
epochs.csv      epoch readout
hops.csv        flow and hop
trackers.csv    tracker entry, sorted by the program
counters.csv    counter
latency.csv     flow and hop, with count, median, 99th percentile and max
queue_rank.csv  flow and hop with packets, ranked by queue delay
link_rank.csv   link from hop h - 1 to h with packets, ranked by link delay
lost.csv        nonzero counter that means lost data
summary.txt     text summary for a person
==============  =============================================================

The device keeps no switch IDs (Specification section 2.2), so a hop is named
by its flow key and hop index, and a link by its flow key and hop indices h -
1 and h. The values of latency.csv are defined as follows.

* packets is the sum of the 14 queue bins of the hop, and link_packets the
  sum of the 14 link bins of hops 1 to 7 (empty for hop 0).
* The percentile p (0.5 or 0.99) of a histogram with total N > 0 lies in the
  bin that holds sample k = ceil(p N), counted from 1 at the smallest delay.
  The row gives the From and Below edges of that bin (Specification section
  3.3), with Below empty for bin 13. The bins bound the percentile and do not
  give it. All fields are empty when N = 0.
* A maximum is the lower bound m << e of its code (Specification section
  3.4). The queue maximum of hop 0 is in the maxima word of its link bank.

queue_rank.csv holds every flow and hop with packets > 0, ordered by the
99th percentile bin descending, then the queue maxima code descending, then
flow and hop ascending, ranked from 1. link_rank.csv does the same on the
link side for every hop h >= 1 with link_packets > 0, with from_hop h - 1 and
to_hop h.

The counters of the next table mean that data were lost. lost.csv has a row
for each of them that is nonzero, with its port where it has one, and a row
``incomplete`` when flags bit 0 is set. The summary flags them too.

=================  ======================================================
Counter            Data lost
=================  ======================================================
overload_drop      frames of the port that were not analyzed
flow_unplaced      lookups whose flow got no index or bins
tracker_unmatched  latencies in no tracker list
negative_delay     delays that were not binned
bin_saturated      bin increments above 2^36 - 1
swap_delayed       epochs that ran longer than EPOCH_PERIOD
epoch_incomplete   readouts cut short
=================  ======================================================

=============================================================================
9 Host Set-Up and Limits
=============================================================================

The program needs the Debian packages ``python3`` and, for the FT232H,
``python3-ftdi1``. A user who is not root needs a udev rule such as the
following in ``/etc/udev/rules.d/60-tsa.rules``, and the ftdi_sio driver
must not hold the device (libftdi1 detaches it when it opens the device).

::

   SUBSYSTEM=="usb", ATTR{idVendor}=="0403", ATTR{idProduct}=="6014", MODE="0660", GROUP="plugdev"

With the device absent, the program prints ``tsa: no FT232H 0403:6014
found`` and exits with status 3. With ``ftdi1`` missing it names the
package and exits with status 3.

The FT232H transport has not been run against a device here. Its calls that
set the mode, latency timer and transfer sizes are run against a stand-in of
the library. The sustained 5.51 MB/s, the EEPROM channel type, the udev rule
and the behaviour of libftdi1 on a real bus are not tested.
