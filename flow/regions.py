# ============================================================================
# regions.py : fixed shell regions shared by the placement scripts
# ============================================================================

# name            x0   y0   x1   y1    cells (regular expression on the name)
REGIONS = [
    ("mac_left",   1,  47,  14,  93,  r"^g_port\[[0-3]\]\.u_mac\."),
    ("mac_right", 112, 47, 125,  93,  r"^g_port\[[4-7]\]\.u_mac\."),
    ("sram_a",     1,   2, 110,  12,  r"^u_bank_a\.u_(ctrl|io)\."),
    ("sram_b",   112,  13, 125,  45,  r"^u_bank_b\.u_(ctrl|io)\."),
    ("host",       1,  13,  40,  45,  r"^u_host\."),
]

FILL_LIMIT = 0.70
