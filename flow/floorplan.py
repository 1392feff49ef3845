# ============================================================================
# floorplan.py : fixed shell regions, applied before placement
# ============================================================================
# Run by nextpnr-ecp5 through --pre-place with `ctx` in scope. The same file is
# used for both variants, so the shell regions are identical in both builds.

import re

# ---------------------------------------------------------------- regions
# name            x0   y0   x1   y1    cells (regular expression on the name)
REGIONS = [
    ("mac_left",   1,  47,  14,  93,  r"^g_port\[[0-3]\]\.u_mac\."),
    ("mac_right", 112, 47, 125,  93,  r"^g_port\[[4-7]\]\.u_mac\."),
    ("sram_a",     1,   2,  44,  12,  r"^u_bank_a\.u_(ctrl|io)\."),
    ("sram_b",    82,   2, 125,  12,  r"^u_bank_b\.u_(ctrl|io)\."),
    ("host",       1,  13,  40,  45,  r"^u_host\."),
]

FILL_LIMIT = 0.70

# ---------------------------------------------------------------- capacity
capacity = {name: 0 for name, *_ in REGIONS}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_COMB":
        continue
    location = ctx.getBelLocation(bel)
    for name, x0, y0, x1, y1, _ in REGIONS:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            capacity[name] += 1

# ---------------------------------------------------------------- constrain
for name, x0, y0, x1, y1, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

patterns = [(name, re.compile(pattern)) for name, *_, pattern in REGIONS]
members = {name: 0 for name, *_ in REGIONS}
combinational = {name: 0 for name, *_ in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "EHXPLLL", "DCCA", "IOLOGIC", "SIOLOGIC"):
        continue
    for name, pattern in patterns:
        if pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, name)
            members[name] += 1
            if cell.type == "TRELLIS_COMB":
                combinational[name] += 1
            break

# ---------------------------------------------------------------- report
for name, *_ in REGIONS:
    fill = combinational[name] / capacity[name] if capacity[name] else 1.0
    verdict = "ok" if fill <= FILL_LIMIT and members[name] else "OVER"
    print(f"floorplan: region {name:10s} cells {members[name]:6d} "
          f"luts {combinational[name]:6d} of {capacity[name]:6d} fill {fill:6.1%} {verdict}")
