# Hold Check: Logic Outputs Without an SDF Arc

## 1 Cause

`flow/check_hold.py` of 3e0998e took every logic output without an IOPATH as a constant and only counted them. nextpnr-ecp5 0.11.1 writes no arc into a LUT output whose A to D and FCI are unconnected, but it also writes none for a connected input whose pin pair is missing from its tables, so a live path could drop out of the check. The count of 133 in the known issues came from variant A.

## 2 Fix

From 0b78e26 each such output is classed by cell type and pin with the inputs that reach it in the slice (Clock and Reset Plan, section 5.1). With no reaching input connected it stays a constant, with its reason. With one connected, its paths are timed with the smallest arc of the same type and output in the SDF, or it is named as unchecked. The report has a section of these outputs, which `tools/pnr_table.py` requires and parses. The hold plant adds a flop on the delayed clock fed through the LUT `u_invert`, and `flow/hold_plant.sh` deletes that LUT's arcs from a copy of the SDF.

## 3 Runs

Both variants were synthesized at 3e0998e. Variant B seed 1 was routed at 3e0998e, and variant A seed 1 from the same netlist on this branch, whose flow is unchanged from 3e0998e:

    flow/pnr.sh a 1
    flow/pnr.sh b 1
    python3 flow/check_hold.py build/pnr/a_s1/design.sdf
    python3 flow/check_hold.py build/pnr/b_s1/design.sdf
    flow/hold_plant.sh

A seed 1 took 1,398 s and reproduced the figures of its row in the builds table (96.3 MHz clk_core, hold 0.317 ns, fill 72.8%), with region fill the only failing check (known issue 1). The section of the variant A report reads:

    # outputs without an SDF arc
    arcless constant  TRELLIS_COMB F          2  inputs A B C D FCI unconnected
    arcless constant  TRELLIS_RAMW WDO1       1  input A1 unconnected
    arcless constant  TRELLIS_RAMW WDO2      65  input D1 unconnected
    arcless constant  TRELLIS_RAMW WDO3      65  input B1 unconnected
    # end of outputs without an SDF arc: 133 constant, 0 bounded, 0 unchecked, 0 unknown

Variant B gives 2, 5, 37 and 37, 81 in all. The hold plant with the arcs of `u_invert` deleted gives:

    FAIL bounded   u_invert/F  inputs A  bound 0.153 ns  1 endpoints  worst hold slack  -7.884 ns  at inverted_TRELLIS_FF_Q/DI

The results before and after the change are compared in the next table.

| Input | Check of 3e0998e | Check of 0b78e26 |
|---|---|---|
| A seed 1 | 133 outputs without an arc, all constants, worst slack 0.317 ns | 133 constants by type and pin, none bounded or unchecked, worst slack 0.317 ns |
| B seed 1 | 81 outputs without an arc, worst slack 0.359 ns | 81 constants, worst slack 0.359 ns |
| hold plant, arcs of `u_invert` deleted | 4 of 8 hold checks timed, the path to `inverted` counted as fed from constants | the output bounded at 0.153 ns, its path fails at -7.884 ns, 0 passed, 2 failed |

## 4 Not Checked

Only seed 1 of each variant was run, so seeds 2 to 4 were not checked with the new classes. No real build has a bounded or unchecked output, so the bound has been exercised on the hold plant alone. The bound assumes that a pin pair missing from nextpnr's tables is no faster than the fastest pair in them. The path from the write clock of a distributed RAM through its read output has no arc in the SDF and is not timed for hold (1,560 RAM outputs in A, 952 in B).
