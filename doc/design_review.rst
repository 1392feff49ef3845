.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

#############################################################################
Telemetry Sink Analyzer Design Review
#############################################################################

=============================================================================
1 Findings
=============================================================================

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the plan. Each finding below
comes with a failing case that was worked through step by step, and the plan
was fixed before the design started. Rows R1 to R7 are the findings of that
review. Rows C1 to C7 were found later, when the formats and module
boundaries were fixed, and were handled in the same way. The changes of the
plan made after the first review (one flow table per tag, in-order index
allocation with the readout over the allocated flows, the parser slot at
word 4 with a key store, the shared group matcher, counter reads from a
shadow copy, the end-to-end sum and the clear after every reset) were
reviewed in the same way, and rows C8 to C13 are the result. Row C14
reviews the flow-table stash before its RTL, and rows C15 to C21 were found
while the board interfaces, hold, the place and route flow and the unit
margins were closed. Rows C22 to C26 review the parsing of double-tagged VLAN
frames before its RTL, with cases of 0 to 3 tags at every stack alignment run
through a trial build of the planned parser and forwarding strip. Rows C27
to C29 are faults of the MDIO master of the first release, and row C30 a
fault of the testbench checker found with the VLAN cases. Row C31 is a
fault of the receive MAC found with the first-cycle reset cases. Rows C32
to C39 are faults and test gaps of release 1.1 and the readout order
decided for release 1.2, each with the case that failed before its fix.
Rows C35 to C37 are checks that could lose their aim or miss a fault.
Rows C40 to C42 are faults of release 1.2 and of the switch-ID RTL, found
with the case, plant or build that covers them. Rows H1 to H5 come from the review of the host
program and of the bridge fixes before they were built, and rows S1 to S3
from the review of the switch IDs and of the whole shell held in its
regions. The covering column names the test or run that exercises each
case. The result of that test is recorded with its run.

The findings are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - 4,096 random five-tuples hashed into 1,024 sets of four ways. With
       four flows per set on average, about 800 flows (19.5%) find their set
       full and are never binned. At 2,048 flows about 77 are still lost.
     - high
     - Keys are kept in a key store addressed by flow index, indices come from
       a free list, and a two-choice hash index of 8,192 slots holding an
       index and a short tag finds them. The table grows from 28 to 36 block
       RAMs.
     - flows_4096, flows_overflow
   * - R2
     - 2,000 new five-tuples in each epoch, with entries that live until
       they miss two epochs. The keys of two epochs compete for 4,096 entries
       and about 23% of the flows go unbinned.
     - high
     - Each epoch uses a table of its own, which starts empty (C3). No entry is
       shared between epochs.
     - churn_3000
   * - R3
     - A packet takes tag N just before the swap and waits in a backpressured
       lane. The engines and trackers hold no tag-N work for a few cycles, so
       the readout reads and clears half N. The packet then lands in the
       cleared half, is missing from epoch N and reappears in epoch N + 2.
     - high
     - Each tag has balances of packets, RMWs and tracker events in flight,
       raised at the flow table and lowered when the last write is visible
       and the tracker event inserted. The readout waits until all three are
       zero.
     - lane_backpressure_swap, message model (make model)
   * - R4
     - The host stops reading and overload leaves the readout one slot in 32.
       Clearing 524,288 words per bank then takes 186 ms, but the sweep
       started with only 100 ms left. Counts from two epochs back survive
       into the new epoch.
     - high
     - The readout turns clear-only once the words left, at 32 cycles each,
       plus CLEAR_MARGIN reach the cycles left in the epoch. A swap waits for
       a clean half and counts ``swap_delayed``.
     - host_stall_swap
   * - R5
     - Eight hops of 8-word records give a 260-byte stack. With a 0.7 us lag
       the output ends about 1.4 us before the input FCS is checked, so a bit
       error in the forwarded bytes goes downstream with a good FCS.
     - high
     - The lag is fixed at 150 byte times (near 1.3 us). The output frame
       does not end before the input FCS is checked, zero bytes stand in for
       the rest of a long stack, and the new FCS is inverted when the input
       FCS failed or RX_ER was seen.
     - errors_fcs_rxer (variant B)
   * - R6
     - 256-byte frames with five hops and all flows with f[0] = 0. Hop 0 put
       both its updates in one bank. The split was 8 to 6 and the worst
       bank carried 92.0% (93.7% with readout), outside 81 to 86%.
     - medium
     - The maxima word of hop 0 moves to a spare word of its link side. The
       split becomes 7 to 7 (80.5%), and no hop count from 1 to 8 is worse.
     - parity_256b_5hop
   * - R7
     - Each RGMII bank has only two PCLK inputs. Two receive clocks per bank
       therefore reach the clock tree through general routing. Their insertion delay
       depends on the placement of each seed and is not covered by the data
       sheet input timing. A delay near 1 ns moves the sample into the next
       bit.
     - medium
     - Each such port gets a data delay set from its routed clock delay, and
       a post-route check reads the routed delays of each build and fails if
       a sampling window does not close. A PLL used as a zero-delay buffer is
       the alternative where its lock time fits the 1 ms rejoin.
     - io_window on four seeds of both variants, with RX_DELAY set per port
       (I/O Timing Budget, section 3)
   * - C1
     - Nothing clears the SRAMs, the flow tables or the heaps after power-up
       or a core reset. The first two epochs then report whatever the SRAMs
       held at power-up, and stale keys and heap entries.
     - high
     - Both halves of both banks, both flow tables and all heaps are cleared
       after each core reset before any lookup is served (23.30 ms, C9).
       The SRAM models of the testbench start with random data.
     - reset_core
   * - C2
     - Five 2-word records, each with a queue delay of 10,000 ns, and a link
       delay of 7,500 ns between hops. The true latency is 80,000 ns, but a
       single subtraction of 16-bit stamps gives 80,000 - 65,536 = 14,464 ns.
     - high
     - The end-to-end latency is the exact sum of the signed per-hop
       differences, clamped to 0 to 2^32 - 1. Stacks with wide outer records
       were later given one 32-bit difference (C8).
     - e2e_wrap_16bit
   * - C3
     - One shared flow table. After a swap with a full table and new flows,
       no index is free until the host has read the 4,096 keys (65,536 bytes,
       1.09 ms at 60 MB/s). About 4,000 packets at the 256-byte point go
       unbinned, and more if the host pauses.
     - high
     - One complete table per tag. The table of the old tag is emptied after
       its readout, also after an incomplete readout. This costs 36 more
       block RAMs (Derivations, section 3).
     - swap_full_table
   * - C4
     - A 64-entry command FIFO with both pointers at 40 (empty). A reset of
       the usb side alone returns its write pointer to 0, the core side sees
       (0 - 40) mod 128 = 88 entries and executes 88 old commands again.
     - high
     - A reset of either side resets both pointers, and each side keeps its
       port closed until it has seen the other side leave reset.
     - reset_usb, reset_rx
   * - C5
     - The Gray skew bound used the destination period. For a core-to-usb
       pointer a bound of 16.7 ns lets a routed skew of 14 ns pass, the usb
       side samples bits of two code steps, and a fill level reads as -1.
     - high
     - Each Gray bus is bounded by its source period, checked at 80% of that
       period on the routed design (8.9 ns for buses leaving the core).
     - gray_skew
   * - C6
     - 4,096 random flows in the two-choice index of 2,048 buckets of four.
       A flow is left unplaced in about one run in 18 (907 of 16,000 runs,
       0.058 flows per run), against the one in 200 assumed for R1.
     - medium
     - Fixed by the stash of C14.
     - flows_4096, flow_table_tb crowded buckets, flows_overflow
   * - C7
     - A lookup that started in the table of the old tag answers just after
       the swap. Its packet balance is raised only with the answer, and the
       old tag can look quiescent for a few cycles and its readout can start
       before the packet is binned.
     - high
     - The flow table takes the swap between two lookups and returns the tag
       of the table that served the lookup. The old tag is tested for
       quiescence only after the flow table has taken the swap.
     - swap_traffic, message model (make model)
   * - C8
     - Hops 0 and 2 wide, hop 1 narrow with a queue of 40 us. Stamps in0 =
       0, eg0 = 1,000, in1 = 1,500, eg1 = 41,500, in2 = 42,000 and eg2 =
       43,000 ns. The sum reads q1 as 40,000 - 65,536 = -25,536 and gives
       -22,536, so the latency is clamped to 0 instead of 43,000.
     - medium
     - When the first and the last record are both wide, E is the signed
       32-bit difference of the last egress and the first ingress stamp, and
       a negative value gives 0. Other stacks keep the per-hop sum, so the
       case of C2 still gives 80,000.
     - lane unit test, model tests of the outer records, e2e_wrap_16bit
   * - C9
     - The clear after a core reset was given as one write per cycle, 11.65
       ms for 1,048,576 words per bank. The controller accepts a clear write
       only in a read slot, so it takes 1,048,576 x 2 / 90 MHz = 23.30 ms.
       The testbench span was given as 16 with a FLOW_LIMIT of 256, while the
       testbench uses 12, which gives 16.
     - low
     - The figures are corrected. With the testbench span of 12 the clear
       takes 8,192 cycles (91 us).
     - reset_core
   * - C10
     - A testbench with CLEAR_SPAN_LOG2 = 12 clears flows 0 to 15. A write
       of FLOW_LIMIT = 4,096 was accepted, and the 17th flow of an epoch was
       binned into words that still held the random start data of the SRAM
       models.
     - low
     - A FLOW_LIMIT write above min(4,096, 2^(CLEAR_SPAN_LOG2 - 8)) is
       ignored. The model does the same.
     - model register tests, flows_overflow
   * - C11
     - A host reads a counter 100 cycles after its event, or just after a
       core reset. Reads come from a shadow copy that the counter sweep
       updates, so the event can be missing, and the first reads after a
       reset wait for the first sweep. The Interface document stated neither.
     - low
     - The counter section states that a read includes every event at least
       149 core cycles old (147 before the increments were registered) and
       that reads wait about 146 cycles after a core reset.
     - read windows of the case checker, reset_core
   * - C12
     - Eight lanes ask the flow table together and each lookup has eight
       candidates. With the shared key store a lookup takes k + 8 cycles, 16
       here, not the 8 of the budget. A five-hop packet at 256 bytes then
       takes 7 x 16 + 16 + 7 = 135 cycles, not 79.
     - low
     - The rate figures are corrected. The worst lane takes 135 cycles
       against 198.7 at 256 bytes and 140 against 337.0 at 448 bytes, both
       inside one frame time.
     - rate_256b_5hop, rate_448b_8hop
   * - C13
     - The LUT budget has no row for the shared group matcher
       (``lane_event_arbiter``), which measures 1,243 LUT4 out of context.
     - low
     - The row is added. Variant A is budgeted at 53,043 LUTs (63.4%) and
       variant B at 50,643 (60.5%), which leaves 30,597 LUTs for growth.
     - synthesis of both variants
   * - C14
     - The open case of C6. With 4,096 random flows in the two-choice index,
       907 of 16,000 runs left a flow unplaced because both of its buckets
       held four ways. At the end of an epoch 1.6% of the buckets are full,
       and the mean bucket load is two.
     - medium
     - A stash of four entries per tag holds the key and index of a flow
       whose buckets are both full. It is compared with the registered key
       of every lookup in the cycles of the candidate confirmation, so a
       lookup keeps its k + 8 cycles and always sees the entry written by
       the lookup before it. Index allocation, FLOW_LIMIT and the readout
       are unchanged, and no entry ever moves. An epoch then loses a flow
       with a computed probability of 1.7 x 10^-8. The flow table measures
       2,770 LUTs and 2,111 flip-flops with the stash, 270 LUTs over its
       2,500, and no block RAM is added (Derivations, section 4).
     - ``tools/flow_capacity.py`` over 1,000,000 sets, model stash tests,
       flow_table_tb crowded buckets, flows_overflow with 13 keys on one
       bucket pair
   * - C15
     - ZBT turnaround with read and write slots alternating every cycle. The
       SRAM drives a read word from tCLZ (1.0) after its edge until tCHZ
       (3.0) after the next, so between two reads the FPGA may drive for at
       most T - 2.0 and must stop between tH (0.4) and tCLZ (1.0) after the
       SRAM edge. With the enables in fabric flops the budget showed both
       drivers on the bus by 1.89 ns (read then write) and 4.78 ns (write
       then read).
     - high
     - Each bank runs three read slots, an idle cycle, three write slots and
       an idle cycle in every eight cycles (75%, above the 70% of the
       requirement), and every SRAM register, the tristate enables included,
       is in its I/O cell. Both turnarounds close with 9.78 and 6.64 ns at
       SRAM_PHASE = 38 (I/O Timing Budget, section 5.4).
     - engine unit bench overlap check, pipeline Murphi model, io_window on
       every seed, rate and overload runs
   * - C16
     - USB FIFO interface with its flops in the fabric. usb_clk reaches the
       capture flops through its pin and the global network later than the
       bridge's data, so receive hold fails by 1.2 ns and transmit setup
       keeps 0.27 ns with the assumed figures.
     - medium
     - The data, enable and strobe registers are in the I/O cells, and every
       input passes a DELAYG (96 taps on the data, 40 on RXF# and TXE#).
     - io_window on every seed, the 32 short cases
   * - C17
     - The release of por_n reaches the receive and USB clock dividers
       without a synchronizer, so a release near an edge of an unrelated
       clock is an unbounded crossing.
     - low
     - Each divider takes por_n through a reset_sync of its own clock.
     - check_crossings, single-bit and reset rows, on every seed
   * - C18
     - Hold is not checked. nextpnr-ecp5 0.11.1 did not report a planted
       violation: a flop clocked through sixteen LUT buffers, 2.88 ns late,
       capturing data that arrives 0.95 ns after the launch edge.
     - medium
     - flow/check_hold.py does a min-delay analysis of the routed SDF with
       the clock arrival of every flop traced to its root.
     - hold_plant in CI, check_hold on every seed
   * - C19
     - A place and route run that does not end. With the shell flip-flops
       in their regions, strict legalisation of the static placer did not
       end on some seeds (seed 2 of one netlist, seeds 1 and 4 of another).
       nextpnr admits one LSR net and one clock net per logic tile, and the
       shell regions hold up to 190 distinct LSR nets.
     - medium
     - Every run has a time limit that fails the build (3,600 s by
       default), and every seed is reported. Moving the synchronous resets
       into LUTs let the stalled seed legalise, but it added 8,000 LUT4 and
       missed 90 MHz, so it was not kept (Floorplan, section 7).
     - flow/pnr.sh on four seeds of both variants
   * - C20
     - The tracker array timed alone at 105.0 to 111.4 MHz on three seeds
       against the 120 MHz of a third of margin. Both heap compares ran from
       the block RAM output (4.10 ns clock to output) through a 72-bit carry
       chain, 6.87 ns of logic on seed 1, so the full device met 90 MHz
       only with the margin the unit was meant to keep.
     - medium
     - Each compare is split at bit 16, with the low part registered from
       the memory output, and the state terms of the write select are
       registered a cycle ahead. Heap operations keep their cycle counts.
     - flow/ooc.sh tracker_array on three seeds, tracker_array_tb, the
       short cases
   * - C21
     - The core side of the host timed alone at 110.5 to 117.4 MHz against
       120 MHz. The register read decode with the group copy read, and on
       one seed the 144-way select of pending counter sums, were 73 to 79%
       routing.
     - medium
     - The register file registers its read decode and group copy in the
       cycle before the access, while the bridge holds the address, and the
       counter block picks each port's next counter one step ahead.
     - flow/ooc.sh host_top on three seeds, tb_counter_block, tb_host_top,
       the short cases
   * - C22
     - A frame with an 0x88A8 tag before an IPv4 telemetry packet
       (bytes 12 to 17 of 88A8 0005 0800). The planned RTL classifies it
       ``telemetry_ok``, but the reference model, the expected values of the
       parser and forwarding unit benches and the committed malformed_stacks
       case still count every second tag and every 0x88A8 tag as
       ``not_ipv4``. The parser bench then fails at its first tagged frame
       and every descriptor after it is shifted.
     - high
     - The model, both bench references and the case generator follow the
       tag table of the Specification, section 2.1, in the same change as
       the RTL, and the frames with two tags move to the legal cases.
     - test_vlan, parser and forwarding unit benches, vlan_mixed,
       vlan_malformed, malformed_stacks
   * - C23
     - A test frame built with the type fields 0x9100, 0x0800. The frame
       builder adds a tag control word only after 0x8100 and 0x88A8, so
       bytes 16 and 17 hold 0x4500 and the frame is ``not_ipv4`` in the
       model and the RTL alike. A test of the 0x9100 tag then passes
       without using it as a tag.
     - medium
     - The builder adds a tag control word after every TPID but the last
       type field.
     - test_vlan
   * - C24
     - A 1,500-byte frame with two tags whose receive clock stops, or whose
       receive domain is reset, before byte 18. The MAC closes it with 8
       bytes and the aborted flag, not as a runt. After the reset nothing is
       transmitted in variant B, which the rule of one byte with the
       transmit error did not allow.
     - low
     - The Specification, sections 2.1 and 8, states that such a frame is a
       runt or aborted and is never classified, and that a frame whose
       output has not started when the receive reset reaches the transmit
       side is not sent.
     - vlan_malformed, reset_rx, forwarding unit bench
   * - C25
     - A TPID followed by 0x86DD, or two tags followed by 0x86DD, matched no
       row of the tag table, while the RTL counts both ``not_ipv4``.
     - low
     - Rows for an unknown type after one tag and after two tags.
     - test_vlan, parser unit bench
   * - C26
     - Forwarded frames leave 1,290 to 1,298 ns after they arrive, which is
       161 to 162 byte times, not the 140 stated for the distance between
       input and output.
     - low
     - The Specification, section 8, gives about 160 bytes.
     - fwd_line_rate_b
   * - C27
     - A core reset in the PHY address bits of a write. The PHY addressed
       has taken 40 bits, so it takes the first 23 ones of the next
       preamble as the rest of the frame and then sees a start bit after 9
       ones, and the next transaction is lost or misread.
     - medium
     - After a reset the master clocks a frame of 64 bits with mdio released
       and an idle period before it accepts a transaction, so a cut frame
       ends on the pull-up and at least 32 ones follow. A cut write can
       still complete with its missing bits taken as 1 (Interface document,
       section 5).
     - mdio_reset, tb_host_top, host unit mutants
   * - C28
     - A write started in the first cycle after a read. busy fell 200 ns
       after the last rising edge of mdc, so the master drove the preamble
       211 ns after it while the PHY may drive the last data bit for 300 ns.
     - medium
     - Each frame ends with one idle period of mdc with mdio released, and
       busy falls at its end. The first drive after a read comes 611 ns
       after the last rising edge.
     - mdio_turnaround, tb_host_top, host unit mutants
   * - C29
     - A core reset in a high phase of mdc. mdc was reset with the core, so
       the high phase ended at once, below the 160 ns of clause 22, and
       after a short reset the next rising edge could follow within a cycle.
     - low
     - mdc is driven by a pin stage that is not reset with the core and
       holds every level for at least 18 core cycles. The lag it can leave
       after a reset ends in the idle period of the released frame.
     - mdio_reset, tb_host_top
   * - C30
     - Two new flows first seen 2 ns apart on two ports. The device gives
       them indices 3 and 2 where the model gives 2 and 3, which the
       Interface document, section 7, allows, but index parity picks the
       bank, so the checker failed the exact split of rmw_0 and rmw_1.
     - low
     - From the first epoch whose keys were taken in another order, the
       checker compares only the sum of the two bank counters.
     - vlan_mixed of an earlier generator with its flows started together,
       variant A
   * - C31
     - A receive reset of port 2 released just after an RXC rise, with the
       first preamble byte of a 200-byte frame in the MAC byte register in
       the first cycle. The MAC left reset in its skip state, which waits
       for a cycle without RX_DV, and started a frame only once its FIFO
       had been ready (80 ns later), so the frame was lost and not counted.
     - medium
     - The skip rule runs through the reset, so the MAC leaves reset idle
       when RX_DV was low in the last reset cycle. A FIFO that is still
       closed at the first data word aborts the frame, which is counted.
       In variant B the frame meets closed forwarding FIFOs and is
       analyzed but not forwarded (Specification, section 11.2).
     - reset_rx, mac_port unit bench
   * - C32
     - A read burst into a core reset. The command FIFO was reset with the
       core, and the usb side went on reading up to the fifth usb_clk edge
       after the assertion, so the bytes read then and those waiting in the
       FIFO were lost.
     - high
     - The usb side stops reading on the core reset taken through two usb
       flops, by the third edge, and the command FIFO is reset by the usb
       reset only, so every byte read is kept (Clock and Reset Plan,
       section 2.2).
     - reset_core_burst, reset_core, tb_usb_bridge
   * - C33
     - A usb reset while a response waits behind a record, with TXE# low at
       the first usb_clk edge after the release. The response is lost with
       the response FIFO, and without a resend its command was never
       answered.
     - medium
     - The host sends every unanswered command again after realigning. The
       case checks TXE# low in the first cycle after the release, no
       transfer during the reset and one answer for every command.
     - reset_usb_txe, both variants
   * - C34
     - A host that reads 5.0 MB/s against the 5.514 MB/s that a full
       readout of 4,096 flows needs within EPOCH_PERIOD less CLEAR_MARGIN.
       The swap does not wait, the clear-only deadline cuts the readout
       after BANKS record 29,097 of 32,768, and with TRACKER sent after
       BANKS every tracker list of the epoch and COUNTERS are lost.
     - high
     - The 16 TRACKER records are sent right after EPOCH_BEGIN, ahead of
       KEY and BANKS, and the lists of the tag are cleared once they have
       been read. The cut at 5.0 MB/s moves to BANKS record 29,028, and the
       lists are lost only below 10.8 kB/s (Derivations, section 9).
       COUNTERS stays last, because the counters are cumulative.
     - host_stall_swap, both variants, tb_host_top, message model planted
       bug 3, the full-size replay cut at 5.0 MB/s and its model tests
   * - C35
     - A receive release whose FIFO handshake ends after the first data
       word of a frame taken in the first cycle, 136 ns after the release
       against 80 ns for the handshake. The abort of that frame was on no
       test's path, so no test showed that it is closed with the aborted
       flag and counted, and that the next frame is received.
     - low
     - The mac_port unit bench holds the read side of a FIFO in reset until
       320 ns after a receive release. The first data word must meet the
       closed FIFO, the frame must close with the aborted flag, its full
       length and no data word, the aborted counter must rise by one and
       the next frame must arrive whole. The aborted and rx_frames counters
       of both ports are compared with the frames seen.
     - mac_port unit bench, with the abort removed from the MAC
   * - C36
     - The resets of mdio_reset are placed with a host-to-master lag of
       250 ns measured on a quiet link. With that lag 200 ns longer every
       reset lands in the high phase of its bit, or in the next bit at
       400 ns, and the other 549 checks of the case still pass.
     - low
     - The testbench records the frame bit and mdc level at the master's
       ports at each core reset, the case carries the bit and phase that
       each reset is aimed at, and the checker fails every reset that
       misses them.
     - mdio_reset, both variants, test_mdio_aims, the case generated with
       lags of 450 and 650 ns
   * - C37
     - The planted faults of the host, forwarding and flow-table unit
       benches were run only by hand. The host script took any failure as
       a catch, a failed build or a missing tool too, and its readout
       deadline fault was caught only by the bench's overall time-out.
     - low
     - make full runs the three scripts in its low-priority group. A fault
       counts as caught only on the bench's own failure verdict, a missing
       tool fails the script, the forwarding script first requires the
       unmodified bench to pass, and tb_host_top bounds its wait for the
       deadline to one epoch period.
     - make full steps mutants_host, mutants_forward and mutants_flow
   * - C38
     - A logic output without an SDF arc was taken as a constant even with
       an input connected. nextpnr-ecp5 0.11.1 writes no arc for a
       connected pin pair missing from its tables, so such a path drops out
       of the hold check. With the arcs of the hold plant's LUT u_invert
       deleted, the check counted its output among the constants and left
       a path from first to inverted untimed that violates hold by 7.9 ns.
     - medium
     - Each output without an arc is classed by cell type and pin. It stays
       a constant only when no input that reaches it is connected; otherwise
       its paths are timed with the smallest arc of its type and output in
       the SDF, or it is named as unchecked in the report, whose section
       tools/pnr_table.py requires. The seed 1 builds of both variants hold
       constants only (Clock and Reset Plan, section 5.2).
     - hold_plant in CI, check_hold on every seed
   * - C39
     - The host stops reading 150 us before a swap and its reads fill the
       response FIFO to less than the room of one record. The clear-only
       deadline of the next readout comes 218 us after the swap, while
       EPOCH_BEGIN still waits for its grant. The engine dropped the
       request and went clear-only, so the host received EPOCH_END of
       epoch 1 with flags bit 0 set and no EPOCH_BEGIN, against the rule
       that every readout sends both.
     - medium
     - An EPOCH_BEGIN cut before its grant is held and sent directly ahead
       of EPOCH_END in one grant of 14 bytes. The clear starts at the
       deadline as before and the half is clean when the table is emptied,
       so the swap never waits for the host (Specification, section 7.5).
     - host_stall_begin, both variants, the ideal run of host_stall_begin
       and its model tests
   * - C40
     - A usb reset between two bytes of a write. The usb side restarted its
       command count with the reset, so the rest of the write ran as
       commands. From any of bytes 1 to 6 of ``57 00 16 0A 01 03 52`` the
       closing 0x52 took the head of the next write, whose prefix then
       wrote EPOCH_PERIOD or started an MDIO write to PHY 2.
     - high
     - After every usb reset the bridge drops each byte until it has read
       seven sync bytes (0x55) in a row, which no stream of whole commands
       holds. The host sends them ahead of every realignment read, and a
       sync byte where a command would start is dropped without counting
       (Interface document, section 3).
     - reset_usb_tail, tb_usb_bridge, the host mutant
       tail_runs_after_usb_reset, both variants
   * - C41
     - A distributed RAM written on one clock and read into a flip-flop on
       a later clock of the same root. The SDF has no arc from the write
       clock to the read output, so check_hold timed the output from its
       read address only and printed nothing for the planted RAM, which
       violates hold by 13.3 ns.
     - medium
     - Every RAM read output is launched from its write clock with the
       least SDPRAME write-clock to output delay of the installed cell
       timing (0.706 ns, grade 8), which the check reads at run time and
       holds against the SDF's RAM hold figures (Clock and Reset Plan,
       section 5.3).
     - make hold-plant in CI, check_hold on every build
   * - C42
     - The core reset leaves one flip-flop and passes the SRAM reset
       inverter that yosys shares between both banks on its way to the
       SRAM B pins at the far corner, so variant A seed 1 of the switch-ID
       RTL with the whole shell held missed clk_core at 81.58 MHz with
       11.58 ns of routing.
     - high
     - Every unit and SRAM bank has its own core reset register, one stage
       from the shared reset, so they all leave reset in the same cycle,
       one after the host. The port events are registered once on the way
       to the counters, and the block RAMs of each tracker heap are bound to
       neighbouring sites.
     - reset_core, reset_core_burst, host_core_reset and the CI set, both
       variants, and the builds of 8d10b27
   * - H1
     - A report that ranks "switch 0x2A" needs the switch ID of hop h of
       flow f, but the device keeps no switch IDs (Specification, section
       2.2), and KEY, BANKS and TRACKER records carry none.
     - high
     - The report named a hop by its flow key and hop index and ranked
       (flow, hop) pairs and (flow, hop h-1 to h) links. The switch IDs of
       rows S1 to S3 now name the hops where they are known, and the
       report ranks switches and links between switches (Host Program
       document, section 8).
     - tests/host report tests, model/report.py tests, host_capture_vlan,
       path_change, both variants
   * - H2
     - A host a few percent slow. A full readout of 4,096 flows is
       5,449,345 bytes due within 0.988 s, so 5.51 MB/s. At 5.0 MB/s the
       deadline cut the readout after about 29,100 BANKS records and every
       tracker list and COUNTERS were lost.
     - high
     - The host's budget per epoch is stated (Host Program document,
       section 3), the program decodes and writes at more than 8 MB/s, and
       the TRACKER records come first (row C34).
     - make replay: ten epochs of 4,096 flows at 6 MB/s, files equal to the
       model's and the backlog bounded, in make full
   * - H3
     - A usb reset inside a BANKS record. The bridge drops whole records
       while the usb domain is down, and the readout engine flagged an epoch
       only at its deadline, so EPOCH_END went out with flags 0 and
       epoch_incomplete stayed 0.
     - high
     - The bridge pulses rec_lost at a usb reset and for every record byte
       dropped, or sent before the answer of the realignment read. The
       readout engine then flags the epoch and counts it once, and the TRACKER
       and COUNTERS records are still sent (Interface document, section 7).
     - reset_usb_banks, reset_usb_txe, tb_host_top, both variants
   * - H4
     - A core reset during a capture returns EPOCH_PERIOD to 1 s and clears
       the group rules. A host that waits for the epoch numbers to restart
       sees it a whole default epoch later and runs on the default
       configuration meanwhile.
     - high
     - The program polls EPOCH_NUMBER and one configured register four
       times per epoch, configures again after a reset and counts every
       time-out in device time from its transport (Host Program document,
       section 4).
     - host_core_reset, both variants, tests/host capture tests
   * - H5
     - A write of GROUP_PREFIX 1 = 10.82.0.0 (57 00 12 0A 52 00 00) cut by a
       core reset after four bytes. The parser restarted idle, ran 52 00 00
       as a read of ID, the host realigned on that answer and matched every
       later answer one command late. A 0x57 in a tail took the realignment
       read as its data.
     - high
     - The usb side marks the first byte of each command in a ninth bit of
       the command FIFO, and the parser drops unmarked bytes. The host
       resends every command left unanswered by a reset and matches every
       answer's kind and address (Interface document, section 3).
     - reset_core_burst, tb_usb_bridge, both variants
   * - S1
     - A two-hop flow of 64-byte frames on one port (1,488,095 packets/s)
       with the switch ID in every queue bin beside a 20-bit count. 99.2%
       of its packets go to queue bin 2, which stops at 1,048,575 after
       0.70 s, so the 99th percentile moves from bin 2 to bin 9 and the
       report shows latency where none builds. The model saturates the
       same way, so no bit-exact test sees it.
     - high
     - The queue bins keep their 36-bit counts. Hop 0 keeps its ID in bits
       15:0 of its maxima word, and hops 1 to 7 in bits 35:20 of their link
       bins beside a 20-bit count (Specification, section 5.1). Every
       packet binned at a hop makes one queue-bin and one link-bin request,
       so the host recovers one saturated link bin from the queue-bin total
       and marks a link histogram with two (Host Program document, section
       8).
     - link_saturation, switch_ids, both variants, the engine bench cases
       link_saturate and link_ids, the model tests with one and two
       saturated link bins, make replay
   * - S2
     - SRAM B has pins in banks 1, 2 and 4, so no small region at the top
       right lies beside all of them, and a region placed as first worded
       would put the bank-4 pipeline a die height from its pads.
     - low
     - Every SRAM pin is registered in its I/O cell, and the regions hold
       only the controllers and the fabric stages of their pipelines, cut
       to the rows beside their pins. The I/O-cell to controller and
       readout to controller paths are core-clock paths timed in every
       build (Floorplan, section 1).
     - check_timing and check_io_window on every build of the whole-shell
       floorplan
   * - S3
     - A host at 5.0 MB/s. The clear-only deadline trips after about
       29,085 of 32,768 BANKS records, and a clear-only readout sent no
       COUNTERS record, so the counters of every such epoch, the loss
       counters among them, were lost.
     - medium
     - COUNTERS follows the sixteen TRACKER records, ahead of the KEY
       records, and is skipped only when the deadline comes before it
       starts (Specification, section 7.4).
     - host_stall_swap, both variants, tb_host_top, the host test of a
       clear-only epoch with COUNTERS, the replay at 5.0 MB/s
