# ============================================================================
# dump_placement.py : placed cell locations and shell region fill
# ============================================================================
# Run by nextpnr-ecp5 through --post-route. The picture is drawn from the
# locations later; the fill lines are read by check_fill.py.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath("flow/regions.py")))
from regions import REGIONS  # noqa: E402

KINDS = ("TRELLIS_COMB", "TRELLIS_FF")


def region_of(x, y):
    return next((name for name, x0, y0, x1, y1, _ in REGIONS
                 if x0 <= x <= x1 and y0 <= y <= y1), None)


# ---------------------------------------------------------------- capacity
capacity = {(name, kind): 0 for name, *_ in REGIONS for kind in KINDS}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in KINDS:
        location = ctx.getBelLocation(bel)
        region = region_of(location.x, location.y)
        if region is not None:
            capacity[(region, kind)] += 1

# ---------------------------------------------------------------- cells
used = {key: 0 for key in capacity}
with open(os.environ["PLACEMENT_CSV"], "w") as handle:
    handle.write("name,type,x,y\n")
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        handle.write(f"{name},{cell.type},{location.x},{location.y}\n")
        region = region_of(location.x, location.y)
        if region is not None and cell.type in KINDS:
            used[(region, cell.type)] += 1

with open(os.environ["FILL_TXT"], "w") as handle:
    for (region, kind), total in sorted(capacity.items()):
        handle.write(f"fill {region} {kind} {used[(region, kind)]} {total}\n")
