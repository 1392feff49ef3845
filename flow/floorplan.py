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
    ("sram_a",     1,   2, 110,  12,  r"^u_bank_a\.u_(ctrl|io)\."),
    ("sram_b",   112,  13, 125,  45,  r"^u_bank_b\.u_(ctrl|io)\."),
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

# ---------------------------------------------------------------- clusters
# Carry chains and distributed RAMs are clusters that the placer legalises as
# one piece, and a region constraint on them stalls the static placer and
# leaves the analytic placer without a legal site. Their cells are left free
# and follow the constrained logic around them by wirelength.
CLUSTER_PORTS = {"FCI", "FCO", "WDO0", "WDO1", "WDO2", "WDO3",
                 "WADO0", "WADO1", "WADO2", "WADO3", "WCKO", "WREO"}

clustered = set()
for net_name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.port not in CLUSTER_PORTS:
        continue
    clustered.add(driver.cell.name)
    for user in net.users:
        if user.cell is not None:
            clustered.add(user.cell.name)

# ---------------------------------------------------------------- constrain
for name, x0, y0, x1, y1, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

SKIPPED_TYPES = ("TRELLIS_IO", "EHXPLLL", "DCCA", "IOLOGIC", "SIOLOGIC")
patterns = [(name, re.compile(pattern)) for name, *_, pattern in REGIONS]
members = {name: 0 for name, *_ in REGIONS}
combinational = {name: 0 for name, *_ in REGIONS}
free = 0
for cell_name, cell in ctx.cells:
    if cell.type in SKIPPED_TYPES:
        continue
    region = next((name for name, pattern in patterns if pattern.search(cell_name)), None)
    if region is None:
        continue
    if cell_name in clustered:
        free += 1
        continue
    ctx.constrainCellToRegion(cell_name, region)
    members[region] += 1
    if cell.type == "TRELLIS_COMB":
        combinational[region] += 1

print(f"floorplan: {free} shell cells in carry chains or distributed RAMs left free")

# ---------------------------------------------------------------- report
for name, *_ in REGIONS:
    fill = combinational[name] / capacity[name] if capacity[name] else 1.0
    verdict = "ok" if fill <= FILL_LIMIT and members[name] else "OVER"
    print(f"floorplan: region {name:10s} cells {members[name]:6d} "
          f"luts {combinational[name]:6d} of {capacity[name]:6d} fill {fill:6.1%} {verdict}")
