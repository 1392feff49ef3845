A flop (`late`) whose clock runs through sixteen LUT buffers captures data launched by `first` on the undelayed clock, so its hold is violated by several nanoseconds; `flow/hold_plant.sh` routes it and expects `flow/check_hold.py` to fail. A second flop on the delayed clock (`inverted`) captures `first` through the LUT `u_invert`. The script deletes the arcs of `u_invert` from a copy of the SDF, which leaves a logic output with a connected input and no arc, and expects the check to bound that output and fail its path.

A distributed RAM (`u_ram`, TRELLIS_DPR16X4) is written on the undelayed clock and read by a counter on the delayed clock into the flop `captured`. Its read address arcs are met, and the only violating path runs from the write clock through the read output, which has no arc in the SDF. The script expects the check to time that path with the write clock to output delay of the cell timing and fail it at `captured_TRELLIS_FF_Q/DI`. It also expects the check to fail when the cell timing is missing (`--database` on an empty folder) and when it is of another speed grade (`--speed 6`), whose RAM hold figures differ from those of the SDF.
