# VLAN Test Runs

## 1 Tests

The tests of double-tagged frames are written from the Specification, sections 2.1, 2.3 and 8, and the Interface document, section 6. Each builds its frames byte by byte and works out the expected result itself. They are listed in the next table.

| Test | Checks |
|---|---|
| `tests/model/test_vlan.py`, tag table | every row of the tag table of section 2.1 for each TPID, the same sequences with an IPv4 header right after the offending TPID, other outer type fields, and IPv6 or ARP behind one and two tags, by `parse_frame` and by the port counters |
| `tests/model/test_vlan.py`, any columns | the "any" columns of the table, given 0x0800 and each TPID through the IPv4 total length and fragment field |
| `tests/model/test_vlan.py`, alignment | no tag, one tag of each TPID and two tags behind each outer TPID, against stack alignments 0 to 3, and IPv4 options behind the tags |
| `tests/model/test_vlan.py`, flow key | one five-tuple under eight tag sequences and VLAN IDs gives one key, one flow, one KEY record and the readout of the untagged frames |
| `tests/model/test_vlan.py`, length and stack rules | `malformed_length` and `no_stack` behind tags, the other stack classes behind tags, and a third tag ahead of a short total length |
| `tests/model/test_vlan.py`, largest stack | the shortest frame with eight 8-word records behind two tags (306 bytes with its FCS) is `telemetry_ok` with all eight records and analyzed as the untagged frame |
| `tests/model/test_vlan.py`, runts | frames that end inside their tags count `runt` only and are not forwarded |
| `tests/model/test_vlan.py`, forwarding | tags kept, strip point 4 bytes later per tag at every alignment, D = max(kept, 60, N - 146), FCS over the output and inverted on a bad input, tag sequences that are not IPv4 sent whole |
| `tb/unit/parser/gen_parser_cases.py` | 0 to 3 tags against every stack alignment and IHL 5 and 15, every TPID, inner TPIDs other than 0x8100, the key under changed VLAN IDs, runts cut inside their tags, stack classes behind two tags, the largest stack behind two tags and 48 short frames back to back with mixed tag counts |
| `tb/unit/forward/forward_cases.py`, tags case | 160 frames with no tag, one tag and two tags, sequences that are not IPv4 and runts cut inside their tags, checked against `forward_frame` (bytes) and against the frame rules alone (strip) |

The cases `outer_88a8`, `qinq` and `double_8100` of `tests/model/test_stack.py` and one unchanged frame of `tests/model/test_forwarding.py` followed the old rule and were brought to the new one.

## 2 Runs on the Model and RTL of 99a4f6a

The model of 99a4f6a takes one 0x8100 tag and no other. `tests/model/test_vlan.py` was run on it at bf99b14 and printed `139 failed, 191 passed`, every failure on an outer 0x88A8 or 0x9100 or on a second tag, for example:

    FAILED tests/model/test_vlan.py::test_tag_table[88A8 8100] - AssertionError: 88A8 8100
    E       assert 'not_ipv4' == 'telemetry_ok'

The changed stack and forwarding tests printed `7 failed, 159 passed` at ba96523. The final suite of fe8baab on the same model gives `147 failed, 676 passed` (139 in `test_vlan.py`, of 360). One of them, `test_committed_case_matches_generator`, only fails because the old generator was run against the cases committed in d33bf2d.

The parser bench was run at ead86b8 on the parser of 99a4f6a. Its first mode stopped the script:

    parser burst
    FAIL E[60] malformed length two tags
      expected E 0003 126 0 1
      observed E 0203 126 0 0
    E: 488 expected, 488 observed
    D: 333 expected, 241 observed

100 event lines differ, all on an outer 0x88A8 or 0x9100 or on two tags. With the cases of 5c35716 there are 506 event lines, and the same 100 differ.

The forward bench was run at 10a410b on the RTL and model of 99a4f6a and printed `57 passed, 1 failed`, the failure being `FAIL tags strip: 74 of 160 frames differ: frame 1: 2044 bytes, 2024 expected`. The old RTL sends frames with a 0x88A8 or 0x9100 outer tag or two tags whole, as the old model does, so the bytes check passed. With the model of 14493bc and the old RTL, both the bytes and the strip checks fail (`56 passed, 2 failed`). The wording of fe8baab gives `FAIL tags strip: 74 of 149 outputs differ` on the same RTL.

## 3 Runs after the Change

The model change (14493bc, d33bf2d, f64ac3e) and the RTL change (ffc7151) were merged at e29591b and 62f5da2. The results are listed in the next table.

| Run | Result |
|---|---|
| `python3 -m pytest tests/model` | 823 passed |
| `tb/unit/parser/run_unit.sh` | ALL PASS, 506 E and 333 D lines in the burst, gap30, gap65 and Icarus runs |
| `tb/unit/forward/run.sh` | 58 passed, 0 failed |
| `tb/unit/forward/mutants.sh` (fe8baab) | 11 passed, 0 failed |
| `tb/run.py --variant both vlan_mixed vlan_malformed malformed_stacks` | 5 passed, 1 failed (vlan_mixed A, section 5) |

The reference of the parser bench and `parse_frame` were also compared by hand on the 447 cleanly received frames of the parser stimulus, with no difference in class, key or record count, and the strip expectation of the tags case equals `forward_frame` on all 160 frames.

The tags do not move the output start, as section 8 states. The latencies of the forward bench are listed in the next table.

| Case | Latency | Variation |
|---|---|---|
| mix_0ppm | 1,298.0 ns | 0.0 ns |
| mix_m100 | 1,290.1 to 1,298.0 ns | 7.9 ns |
| tags (-100 ppm) | 1,290.0 to 1,298.0 ns | 8.0 ns |

## 4 Planted Faults

Faults were planted in copies of the RTL of ffc7151. The two rows marked as committed are in `tb/unit/forward/mutants.sh`, and the others were run by hand. The results are listed in the next table.

| Fault | Bench | Result |
|---|---|---|
| parser takes any TPID as the inner tag | parser | caught, `FAIL E[142] inner 88a8 behind 88a8` |
| parser without 0x9100 | parser | caught, `FAIL E[60] malformed length two tags` |
| parser stack offset 18 behind two tags | parser | caught, `FAIL E[94] tags 88a8-8100 ihl=5 payload=36 hops=1` |
| parser inner tag not cleared between frames | parser | caught, `FAIL E[58] malformed length` |
| parser takes any type field but 0x8100 after the inner tag as IPv4 | parser | caught, `FAIL E[147] ipv4 header after 88a8 8100 88a8` |
| strip without 0x9100 (committed) | forward | caught, `FAIL tags strip: 27 of 149 outputs differ` |
| strip takes any type field but 0x8100 after the inner tag as IPv4 (committed) | forward | caught, `FAIL tags strip: 2 of 149 outputs differ` |
| strip takes 0x88A8 as the inner tag | forward | caught, `FAIL mix_p100 bytes: frame 22: 981 bytes, model 1033` |
| strip layer 3 at 18 behind two tags | forward | caught, `FAIL tags strip: 48 of 160 frames differ` (wording of 10a410b) |
| strip outer tag flag not cleared at frame start | forward | survived |

The last fault is equivalent. The flag is written at byte 13 of every frame before it is used, and a frame that ends earlier is a runt. The strip fault that takes any type field but 0x8100 after the inner tag as IPv4 survived the cases of 10a410b, whose third tags and inner TPIDs were always followed by a full tag. 5c35716 added the sequences with an IPv4 header right after the offending TPID, which catch it. The matching parser fault was run only on the cases of 5c35716, and the other hand-run faults on those of 10a410b.

## 5 Findings

The vlan_mixed case of f64ac3e fails in variant A on the merged model and RTL:

    FAIL epoch 1: counters word 138 = 3304, expected 3317..3317; word 139 = 3321, expected 3308..3308
    494 passed, 3 failed

Words 138 and 139 are `rmw_0` and `rmw_1`, and their sum agrees (6,625). In the first epoch the device gives flow indices 2 and 3 to the two keys that the model numbers 3 and 2. That order is free (Interface document, section 7), and `model/check.py` accepts it for the KEY records. The bank of every hop follows the parity of the flow index, so the split between the two banks moves with it, but `model/check.py` compares the split exactly outside conservation cases. The check is wrong here, not the RTL or the model. The per-flow statistics and the trackers of the case match.

The tag table of section 2.1 lists no row for a TPID followed by a type field that is neither 0x0800 nor a tag (for example 0x86DD), nor for two tags followed by such a field. The rule above the table decides these frames (`not_ipv4`), and the tests follow it.

Section 8 does not say whether a frame above 2,048 bytes that carries a shim is stripped. The tagged forwarding tests use frames of at most 2,048 bytes with their tags.

## 6 Not Run

The full CI list of `tb/run.py`, the other unit benches of `tb/unit/run_all.sh`, lint, synthesis and the out-of-context timing of the changed parser and strip logic were not run, so the growth limit of a tenth is unchecked. The parser faults of section 4 were run by hand and have no committed script.
