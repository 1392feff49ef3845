# ============================================================================
# dump_placement.py : write every placed cell's location and type
# ============================================================================
# Run by nextpnr-ecp5 through --post-route; the picture is drawn from it later.

import os

with open(os.environ["PLACEMENT_CSV"], "w") as handle:
    handle.write("name,type,x,y\n")
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        handle.write(f"{name},{cell.type},{location.x},{location.y}\n")
