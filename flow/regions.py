# ============================================================================
# regions.py : fixed shell regions shared by the placement scripts
# ============================================================================

# name            x0   y0   x1   y1    cells (regular expression on the name)
REGIONS = [
    ("mac_left",   1,  47,  14,  93,  r"^g_port\[[0-3]\]\.u_mac\."),
    ("mac_right", 112, 47, 125,  93,  r"^g_port\[[4-7]\]\.u_mac\."),
    ("sram_a",    40,   2, 110,   5,  r"^u_bank_a\.u_(ctrl|io)\."),
    ("sram_b",   112,  13, 125,  24,  r"^u_bank_b\.u_(ctrl|io)\."),
    ("host",       1,   2,  34,  45,  r"^u_host\."),
]

# Every SRAM pin is registered in its I/O cell, so sram_a and sram_b hold
# only the controllers and the fabric stages of the I/O pipelines, in the
# rows beside the pins. The host region takes the rows above it that the
# cut of sram_a frees and ends at x = 34, so that the application has the
# columns beside the host where the flow table meets the host readout.

FILL_LIMIT = 0.70
