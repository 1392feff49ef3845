# ============================================================================
# floorplan.py : fixed shell regions, applied before placement
# ============================================================================
# Run by nextpnr-ecp5 through --pre-place with `ctx` in scope. The same file is
# used for both variants, so the shell regions are identical in both builds.

import re

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath("flow/regions.py")))
from regions import FILL_LIMIT, REGIONS  # noqa: E402


# ---------------------------------------------------------------- capacity
capacity = {name: 0 for name, *_ in REGIONS}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_FF":
        continue
    location = ctx.getBelLocation(bel)
    for name, x0, y0, x1, y1, _ in REGIONS:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            capacity[name] += 1

# ---------------------------------------------------------------- clusters
# Only flip-flops and block RAMs are held in the regions. The packer joins a
# LUT and the flip-flop it drives in one cluster, and a cluster whose cells
# name two regions has no legal site, which stalls strict legalisation.
# Holding each cluster whole legalises but leaves the application too
# crowded to route, so every LUT is left free and follows its flip-flops by
# wirelength.
# Variant B also defeats the analytic placer this way, so builds use the
# static placer.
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
    if cell_name in clustered or cell.type == "TRELLIS_COMB":
        free += 1
        continue
    ctx.constrainCellToRegion(cell_name, region)
    members[region] += 1
    if cell.type == "TRELLIS_FF":
        combinational[region] += 1

print(f"floorplan: {free} shell LUT and distributed RAM cells left free")

# ---------------------------------------------------------------- report
for name, *_ in REGIONS:
    fill = combinational[name] / capacity[name] if capacity[name] else 1.0
    verdict = "ok" if fill <= FILL_LIMIT and members[name] else "OVER"
    print(f"floorplan: region {name:10s} cells {members[name]:6d} "
          f"flip-flops {combinational[name]:6d} of {capacity[name]:6d} fill {fill:6.1%} {verdict}")
