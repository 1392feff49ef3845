A flop (`late`) whose clock runs through sixteen LUT buffers captures data launched by `first` on the undelayed clock, so its hold is violated by several nanoseconds; `flow/hold_plant.sh` routes it and expects `flow/check_hold.py` to fail. A second flop on the delayed clock (`inverted`) captures `first` through the LUT `u_invert`. The script deletes the arcs of `u_invert` from a copy of the SDF, which leaves a logic output with a connected input and no arc, and expects the check to bound that output and fail its path.
