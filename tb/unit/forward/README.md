# Forward Unit Testbench

## 1 Design Under Test

`tb_forward` connects one receive port (`mac_port`), the strip-and-forward unit (`forward_unit`) and one transmit MAC (`rgmii_tx` with `IFG_BYTES` = 7) at their RGMII pins. A receive PHY model drives the frames of a case with data a quarter period away from each RXC edge, and a capture process decodes the transmit pins. The receive clock runs at the ppm offset of the case against the 125 MHz transmit clock.

Latency is taken from the first preamble nibble at the receive pins to the rise of TX_CTL at the transmit pins.

## 2 Cases

`forward_cases.py gen` builds the frames of each case with `model/frames.py`, and `forward_cases.py check` compares the captured output with `forward_frame` of `model/reference.py`. The frames of the tags case get their tags inserted after the source address by `forward_cases.py` itself, which also works out their output from the number of bytes kept, apart from the model. The cases are listed in the next table.

| Case | Frames | Receive clock | Contents |
|---|---|---|---|
| mix_0ppm | 220 | 0 ppm | mixed kinds, mostly 12-byte gaps |
| mix_p100 | 220 | +100 ppm | mixed kinds |
| mix_m100 | 220 | -100 ppm | mixed kinds |
| mix_p200 | 120 | +200 ppm | mixed kinds |
| mix_m200 | 120 | -200 ppm | mixed kinds |
| short_gap | 100 | -200 ppm | every fifth input gap of 5 to 8 bytes |
| disturb | 90 | +37 ppm | a receive clock stop and two receive resets |
| tags | 160 | -100 ppm | no tag, one tag of each TPID, two tags behind each outer TPID, mostly 12-byte gaps |

The mixed kinds are stacks of 0 to 8 hops with records of 2 to 8 words, stacks that end beyond the lag (eight records of 8 words), stacks behind a short IPv4 packet, malformed stacks, plain IPv4, VLAN, bad signatures, frames that are not IPv4 (among them a third tag and an inner 0x88A8), a shim signature in the last bytes before the FCS, frames of 2,049 to 3,199 bytes and runts of 1 to 63 bytes. About one frame in ten has a bad FCS and one in twelve has RX_ER at byte 0, 13, the middle, the FCS or the last byte.

The tags case cycles through the seven tag sets that are analyzed. Its stacks are kept parts below 60 bytes, eight records of 8 words, 100 to 400-byte frames and frames of 1,518 and 2,040 bytes, and some frames carry no shim. Every ninth frame has a tag sequence that is not IPv4 (a third tag or an inner TPID other than 0x8100) and is sent whole, and every thirteenth is a runt that ends inside its tags.

## 3 Checks

Every case is checked by the rules of the next table. A frame is disturbed when its input or its lagged output overlaps a disturbance or the receive reset that follows it.

| Check | Rule |
|---|---|
| run | every frame was sent and the run file ends with `done`, with no unparsed line |
| count | each undisturbed frame that is not a runt gives one output, in order, and nothing else is sent |
| bytes | each such output equals `forward_frame`, FCS included |
| strip | in the tags case, each such output equals the frame cut after its IPv4 packet and tags, padded to the largest of the bytes kept, 60 and the input length less 146, with a new FCS |
| txer | no TX_ER on undisturbed frames |
| latency | at most 1,500 ns |
| variation | spread of the latencies below 64 ns |
| framing | preamble of seven 0x55 and one 0xD5, output gap of 8 bytes or more |
| cut | each frame hit by a clock stop or receive reset ends with TX_ER |

## 4 Running

The commands are listed in the next table. Both print one line per check and end with `N passed, M failed`, and both exit non-zero on any failure.

| Command | Purpose |
|---|---|
| `bash tb/unit/forward/run.sh` | build under `build/forward/unit/` and run all cases, three at a time |
| `bash tb/unit/forward/mutants.sh` | run the unmodified bench, which must pass, then plant one fault per check and require that check to fail |
