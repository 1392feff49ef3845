<!-- ========================================================================
     README.md : Murphi model runs of the epoch and RMW protocols
     ======================================================================== -->

# Murphi Model Runs

## 1 Run

Two Murphi models were checked with Rumur 2025.02.02 before the update engine RTL was written. `message.m` covers the messages among two lanes, the two update engines, the tracker, the epoch swap, the readout with clearing and a core reset. `pipeline.m` follows one update engine, its SRAM controller, the I/O registers and a pipelined ZBT SRAM cycle by cycle. Both were run by the committed script, which builds each verifier with `cc -O2 -mcx16`, uses two threads and stops a model after 300 s.

```
model/murphi/run_models.sh
```

The script also runs every planted bug of section 3 and fails unless each one is caught with its own error text. It fails when rumur or cc is missing, when a model times out and when a cover is never reached.

## 2 Results

The pipeline model was rebuilt for the controller's period of eight cycles with three read slots, an idle cycle, three write slots and an idle cycle, and both models were rerun. The model was changed together with the RTL of that schedule, not before it. It was then given the engine's second input entry, which takes a request while the entry that issues next waits, and the arbiter's output register, and rerun. The script printed the following lines, while other jobs shared the machine.

```
ok   message_bug0:  2056095 states, 10836848 rules fired in 18s.
ok   message_bug1:  30470 states, 127541 rules fired in 0s.
ok   message_bug2:  181 states, 344 rules fired in 0s.
ok   pipeline_bug0:  10151716 states, 19382184 rules fired in 168s.
ok   pipeline_bug1:  98400 states, 172580 rules fired in 1s.
ok   pipeline_bug2:  500265 states, 923003 rules fired in 7s.
ok   pipeline_bug3:  16750 states, 26501 rules fired in 1s.
ok   pipeline_bug4:  10913 states, 17365 rules fired in 0s.
ok   pipeline_bug5:  58229 states, 97754 rules fired in 1s.
ok   pipeline_bug6:  221516 states, 396293 rules fired in 2s.
ok   pipeline_bug7:  8189 states, 13450 rules fired in 1s.
```

`make full` ran the script again from clean clones of 8a333d7 and cd96cb0 (`runs/release.md`). Both clean models explored the same state counts, 2,056,095 and 10,151,716, with no error, and every planted bug was caught. A planted bug stops the search at its first error, so the state counts of those runs vary with the thread order.

The clean runs (planted bug 0) are summarized in the next table.

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| message.m | 2 lanes, 2 banks, 2 words per half, 2 packets, 2 swaps, 1 reset | 2,056,095 | 10,836,848 | 18 s | no error, deadlock check "stuck" |
| pipeline.m | 2 lanes, 2 words, values 0 to 2, 3 RMWs, 2 readout words | 10,151,716 | 19,382,184 | 168 s | no error, bounded progress check |

The message model is unchanged by the new schedule, because it abstracts each engine as an ordered queue. It checks ownership by rejecting any RMW, tracker insert or readout word that reaches a half not owned by the epoch of the packet, and any readout that finds an RMW of its tag still in an engine. It checks data by comparing every readout word and tracker list with the packets tagged in that epoch, and the active half with its packets once traffic has finished. It checks order by requiring each epoch to be read out once and in increasing order, and it rejects a balance that would go below zero. Deadlock is a state with no enabled rule before traffic has finished.

The pipeline model computes the expected result of every RMW at acceptance from a reference applied in acceptance order, and the engine must write exactly that value. The SRAM returns an undefined word for a read that overlaps a write to the same word, and the engine must never use such a word. A drained pipeline must leave the SRAM equal to the reference, the readout must read the reference value, and a readout word must never wait more than its slot guarantee. Every write must fall in a write slot, and the data bus must never change driver between two adjacent cycles. A request or readout word that waits must see some input taken within 8 cycles on every path. The stages behind the input register never stall, so this bounded check also shows that the pipeline drains.

Every cover was reached. In the pipeline model, forwarding from distance 1 (taken at the update), from distance 2 and from distance 14 at the end of the window, a forward that hides an SRAM read of a write still in flight, and a reserved readout slot that stalls the engine were each hit at least 22,000 times. In the message model, a swap that waits for a dirty standby half, a readout that waits for an RMW after its packet is done, an old-epoch packet still in a lane after the swap, a clear-only sweep and a lookup that waits for the init clear were all reached.

### 2.1 Readout with the lists first

The message model was changed with the readout order of the Specification, section 7.4. After quiescence the readout reads and clears the tracker lists of its tag, then reads and clears the bank words, and only then makes the half clean. The deadline can cut the lists, in which case they are cleared unsent, and once a readout is cut every later word is clear-only, as in the RTL. A list that is sent must equal the packets of its epoch even when the bank sweep is cut later. Planted bug 3 restores the earlier order, with the lists after the bank sweep, and the model then reports a readout cut in its bank sweep that loses its lists. `model/murphi/run_models.sh` was run on a5f1a89 with Rumur v2025.02.02 and printed the following lines for the message model.

```
ok   message_bug0:  2491319 states, 12994010 rules fired in 18s.
ok   message_bug1:  2750 states, 7975 rules fired in 0s.
ok   message_bug2:  181 states, 344 rules fired in 0s.
ok   message_bug3:  20224 states, 82169 rules fired in 0s.
```

The pipeline model is unchanged and gave the same 10,151,716 states in 115 s, with all seven planted bugs caught. The message model grows from 2,056,095 to 2,491,319 states, because the readout keeps one more flag and the cut is now a choice at the lists as well as at each word. Both new covers were reached: a readout cut in its bank sweep after its lists were sent, and lists cut by the deadline.

### 2.2 Switch IDs beside the count

The pipeline model was given the switch ID of the Specification, section 5.1. A word is now a pair of a count from 0 to 2 and an ID of 0 or 1. Word 0 holds an ID: its increments carry one and write it, as a link-bin request does, and its maxima requests keep it. Word 1 has no ID. The reference applies every request in acceptance order, so it holds the sum of the counts and the ID of the request accepted last. Each update is compared with it in two parts, the count ("update lost or applied twice") and the ID ("word lost the ID of the request applied last"), and a drained SRAM and every readout word must equal it. Planted bug 8 forwards the count of an in-flight word without its ID. In the design every request to a word with an ID writes one, and such a request hides a wrong forwarded ID, so the maxima requests of word 0, which keep the ID, stand for the bits that a request keeps, such as bits 17:16 of the hop-0 maxima word. `model/murphi/run_models.sh` (`make model`) was run with the model and script committed in f2483f6, with Rumur v2025.02.02, two threads and the 300 s limit, while other jobs loaded the machine to a load average of about 20. It took 5 min 47 s in all and printed the following lines.

```
ok   message_bug0:  2491319 states, 12994010 rules fired in 15s.
ok   message_bug1:  1858 states, 5087 rules fired in 0s.
ok   message_bug2:  310 states, 588 rules fired in 0s.
ok   message_bug3:  22538 states, 90115 rules fired in 0s.
ok   pipeline_bug0:  11214514 states, 21201678 rules fired in 233s.
ok   pipeline_bug1:  3650 states, 5379 rules fired in 0s.
ok   pipeline_bug2:  284315 states, 509579 rules fired in 3s.
ok   pipeline_bug3:  159558 states, 268008 rules fired in 2s.
ok   pipeline_bug4:  784428 states, 1422120 rules fired in 9s.
ok   pipeline_bug5:  426910 states, 773845 rules fired in 5s.
ok   pipeline_bug6:  2380436 states, 4413574 rules fired in 33s.
ok   pipeline_bug7:  20474 states, 33850 rules fired in 0s.
ok   pipeline_bug8:  116199 states, 208316 rules fired in 2s.
```

The clean pipeline model grows from 10,151,716 to 11,214,514 states. It took 200 s when run alone by hand and 233 s under the script, which leaves 67 s of the limit on a loaded machine. Both new covers were reached: a forwarded word whose ID is kept by a request without one (30,726 hits) and a forwarded word whose ID is replaced by another (61,452 hits). The earlier covers were all hit at least 24,696 times. The message model abstracts each engine as an ordered queue and holds no data beside the epoch, so it was not changed.

### 2.3 Release run with the limit of make model

`make full` runs the models with the 300 s limit of `make model`, first, beside synthesis, before the place and route builds and the long runs load every core. In the run of fe04ddd (`runs/release.md`, section 1) the step took 296 s in all and printed the following lines.

```
ok   message_bug0:  2491319 states, 12994010 rules fired in 16s.
ok   pipeline_bug0:  11214514 states, 21201678 rules fired in 178s.
```

Every planted bug was caught, pipeline bug 8 after 118,732 states. The clean pipeline model leaves 122 s of its limit. A clone of fe04ddd with REQUESTS raised from 3 to 4 in `pipeline.m` was stopped at the limit ("FAIL pipeline_bug0: time-out after 300 s"), and the script ended with status 1.

## 3 Planted Bugs

Each model was shown to fail on planted bugs, which the script sets through the `PLANTED_BUG` constant. The next table lists them with the first error found.

| Model | Bug | Error reported | States |
|---|---|---|---|
| message.m | readout waits only for the packet and tracker balances | RMW lands in a half under readout | 9,754 |
| message.m | swap does not wait for a clean standby half | swap while a readout is running | 181 |
| message.m | lists read after the bank sweep (the earlier readout order) | tracker lists lost to a cut in the bank sweep | 20,224 |
| pipeline.m | no forwarding | update lost or applied twice | 3,650 |
| pipeline.m | distance 14 left out of the compare | engine used SRAM data of a write still in flight | 284,315 |
| pipeline.m | rmw_visible at stage 12 instead of 15 | readout word differs from the reference | 159,558 |
| pipeline.m | distance 1 left out of the compare | update lost or applied twice | 784,428 |
| pipeline.m | writes and their slots one cycle earlier, with no idle cycle after the reads | no idle cycle at a bus turnaround | 426,910 |
| pipeline.m | a reserved read slot is never released | the pipeline stopped making progress | 2,380,436 |
| pipeline.m | writes one cycle earlier, slots unchanged | write outside a write slot | 20,474 |
| pipeline.m | forwarding passes the count of an in-flight word without its ID | word lost the ID of the request applied last | 116,199 |

The state counts of the pipeline bugs are those of the run of section 2.2, with the ID in the word. The state counts of failing runs vary from run to run because two threads search in parallel.

## 4 Counterexample Scenarios

Each counterexample seen during development became a named scenario. The next table gives the input sequence of each and where it is tested. The cases under `tb/unit/engine/` are run by `tb/unit/engine/run.sh`. The cases named for the top-level testbench are not run here.

| Scenario | Input sequence | Found by | Test |
|---|---|---|---|
| readout_reread | The readout reads and clears a word and offers the same word again 7 cycles later, before the clear is visible. The second read returned the old value. | pipeline.m during development | unit case readout_reread |
| same_word_back_to_back | One lane sends two increments to one word in quick succession. The model wrote the result one stage late and lost the first update. | pipeline.m during development, a model fault | unit cases same_word_two_lanes and forward_distances |
| same_word_two_lanes | A maximum update and an increment to one word arrive from two lanes in the same cycle and issue in consecutive read slots. | planted bugs, no forwarding and distance 1 left out | unit case same_word_two_lanes |
| window_edge | Two RMWs to one word issue 14 cycles apart, the last distance of the window, and another pair 15 cycles apart, which reads the SRAM. | planted bug, distance 14 left out | unit case window_edge |
| readout_at_visible | Two lanes increment two words, and the readout reads one of them as soon as the epoch side has seen its rmw_visible pulse. | planted bug, early rmw_visible | unit case readout_at_visible |
| turnaround | A group of reads is followed by a group of writes with no idle cycle between them. | planted bug, no idle cycle | unit SRAM model, driver overlap check |
| swap_with_rmw_in_flight | A packet is tagged, both engines accept its RMWs, the lane reports the packet done and the epoch swaps while the bank 0 write is still in flight. | planted bug, readout without rmw balance | top-level case lane_backpressure_swap |
| swap_before_readout_done | The epoch timer expires twice before the readout of the first swap has finished. | planted bug, swap without clean standby | top-level case host_stall_swap |

## 5 What the Models Leave Out

The message model abstracts each engine as an ordered queue of two RMWs, so the pipeline timing is covered only by the pipeline model. A packet makes one RMW per bank on one of two words, so the ordering of the three RMWs of a hop is not checked. The flow table is reduced to tag assignment, so key readout, the freeing of entries and the flow limit are left out. The readout covers the tracker lists and the banks but not the key records or the counter snapshot. Clear-only words and a cut of the lists stand for the deadline, whose timing is not modeled, so the host rates at which a cut falls are derived in the Derivations document, section 9, and not here. The core reset is taken at most once and resets every core unit together, so resets of other domains are left out.

The pipeline model gives the readout a slot after 1 lost read slot instead of 11, to keep the state count down. The round-robin arbiter is a combinational pick in the model, while the RTL holds a registered grant. Values are saturating counters from 0 to 2 with one maximum field and, on one word, an ID of 0 or 1, so the 36-bit and 20-bit saturations, the two 18-bit maxima and the placement of the ID fields are covered by the unit testbench and the reference model only. On the word with an ID the maxima requests keep the ID and use one code, while the design's hop-0 maxima request writes its ID. The ID is written by an increment, which is the same path in the engine. The lanes present their requests in any order, so the fixed order within one lane is not modeled, and the order between lanes is checked only as the acceptance order that the reference follows. The SRAM model returns an undefined word for any read that overlaps a pending write to the same address, which is stricter than a real ZBT part. The bus is modeled in whole cycles, so the model checks that an idle cycle separates the drivers but not the nanosecond overlap. That is checked by the unit SRAM model with the figures of the I/O Timing Budget, section 5. Progress is checked as a bound of 8 cycles on every path rather than as a liveness property (section 7).

## 6 Decisions

The models fixed the following rules, which the RTL follows.

1. A period of eight cycles holds three read slots, an idle cycle, three write slots and an idle cycle. The idle cycles keep the SRAM and the FPGA from driving the data bus in adjacent cycles.
2. A write is issued at engine stage 12, in the write slot that belongs to its read slot, and is seen by a read issued at stage 15 or later. Reads issue only in read slots, so an older RMW that must be forwarded lies 1, 2, 6, 7, 8, 9, 10 or 14 cycles before the new read. Those eight distances are compared at issue, and at most five of them hold an RMW at once.
3. The result of an RMW one cycle older is not ready for the operand register, so a match at distance 1 takes the value from the RESULT stage at the update. This closes a one-cycle loop through the update logic.
4. rmw_visible is pulsed at stage 15, and a read issued in that cycle or later returns the update.
5. rmw_accepted is pulsed in the cycle of the lane handshake, so a lane can report its packet done in the same cycle without a gap in the balances.
6. The readout port gives no ordering between two slots on one word closer than the write visibility. A readout sweep touches each word once, so the port needs no compare.
7. The readout is owed a slot after 11 lost read slots. It then waits at most 31 cycles.
8. The readout reads the tracker lists of its tag before any bank word and clears them in the step after the last read. Nothing can insert into them by then, because the readout starts only when the tag is quiescent.

## 7 Earlier Runs

The first sizes of both models ran too long and were cut down. The pipeline model was also extended by one cycle when the controller gained its command register, and it was rebuilt for the schedule with idle cycles. The next table compares the runs.

| Model | Size | States | Time | Outcome |
|---|---|---|---|---|
| message.m | 3 packets | 24,897,447 | 249 s | no error, too close to the limit |
| message.m | 2 packets | 2,056,095 | 18 s | kept |
| pipeline.m, stage 5 data | 4 RMWs | 6,270,000 explored in 93 s | over 300 s | liveness pass not finished |
| pipeline.m, stage 5 data | 3 RMWs | 976,332 | 54 s | no error |
| pipeline.m, stage 6 data | 3 RMWs | 1,696,364 | 125 s | kept for the alternating schedule |
| pipeline.m, idle cycles, liveness | 3 RMWs | 6,000,000 explored in 130 s | over 300 s | liveness pass not finished |
| pipeline.m, idle cycles, 32 cycles to drain | 3 RMWs | 10,640,000 explored in 162 s | stopped | counter multiplied the states |
| pipeline.m, idle cycles, 8 cycles of waiting | 3 RMWs | 8,070,292 | 107 s to 138 s | no error |
| pipeline.m, second input entry | 3 RMWs | 8,594,920 | 141 s | no error |
| pipeline.m, second input entry and arbiter output register | 3 RMWs | 10,151,716 | 168 s | kept until the switch IDs |
| pipeline.m, IDs on both words, every request kind on every word | 3 RMWs | 40,574,416 | 634 s | no error, over the limit |
| pipeline.m, IDs on word 0, two maxima codes there | 3 RMWs | 17,982,393 | 312 s | no error, over the limit |
| pipeline.m, IDs on word 0, one maxima code there | 3 RMWs | 11,214,514 | 200 s alone, 233 s in the script | kept |

The 4-RMW run found no safety error in its 93 s of search, but its liveness pass was cut off, so that size is unchecked. With the schedule of idle cycles, the liveness pass of "the pipeline drains" proved only about a thousand states per second and was cut off at 300 s with 5.9 million left. The search itself had found no error. A counter of cycles without progress, reset when the pipeline drained, counted the same contents in many states and was stopped by hand. The kept check counts only cycles in which an input waits and none is taken, which stays at zero in most states.
