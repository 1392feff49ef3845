# ============================================================================
# regions.py : fixed shell regions shared by the placement scripts
# ============================================================================

import os

# name            x0   y0   x1   y1    cells (regular expression on the name)
REGIONS = [
    ("mac_left",   1,  47,  14,  93,  r"^g_port\[[0-3]\]\.u_mac\."),
    ("mac_right", 112, 47, 125,  93,  r"^g_port\[[4-7]\]\.u_mac\."),
    ("sram_a",     1,   2, 110,  12,  r"^u_bank_a\.u_(ctrl|io)\."),
    ("sram_b",   112,  13, 125,  45,  r"^u_bank_b\.u_(ctrl|io)\."),
    ("host",       1,  13,  40,  45,  r"^u_host\."),
]

# The SRAM regions cut to the rows beside the SRAM pins, which hold the
# controllers and the I/O pipelines of both banks. SHELL_REGIONS=cut selects
# them for every script of one run.
if os.environ.get("SHELL_REGIONS", "full") == "cut":
    REGIONS = [("sram_a",  40,   2, 110,   5,  r"^u_bank_a\.u_(ctrl|io)\."),
               ("sram_b", 112,  13, 125,  24,  r"^u_bank_b\.u_(ctrl|io)\.")] + \
              [region for region in REGIONS if not region[0].startswith("sram")]
elif os.environ.get("SHELL_REGIONS", "full") != "full":
    raise SystemExit(f"regions: SHELL_REGIONS is {os.environ['SHELL_REGIONS']}, not full or cut")

FILL_LIMIT = 0.70
