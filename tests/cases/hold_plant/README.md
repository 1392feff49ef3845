A flop (`late`) whose clock runs through sixteen LUT buffers captures data launched by `first` on the undelayed clock, so its hold is violated by several nanoseconds; `flow/hold_plant.sh` routes it and expects `flow/check_hold.py` to fail.
