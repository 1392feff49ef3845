# ============================================================================
# floorplan.py : whole shell held in its regions, by cluster
# ============================================================================
# Run by nextpnr-ecp5 through --pre-place with `ctx` in scope. The packer has
# already built its clusters (carry chains, distributed RAMs, and every
# flip-flop with the LUT on its DI), and the static placer places a cluster
# only where every member passes its own region, so each cluster is given
# exactly one region here. A cluster split across two regions has no legal
# site and stalls strict legalisation without a message.

import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath("flow/regions.py")))
from regions import FILL_LIMIT, REGIONS  # noqa: E402

APPLICATION = "application"
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
STORAGE_TYPES = ("TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
REACH_DEPTH = 6
CHECK_ONLY = os.environ.get("FLOORPLAN_CHECK_ONLY", "0") == "1"


def region_of(x, y):
    return next((name for name, x0, y0, x1, y1, _ in REGIONS
                 if x0 <= x <= x1 and y0 <= y <= y1), None)


def net_name(cell, port):
    if port not in cell.ports:
        return None
    net = cell.ports[port].net
    return None if net is None else net.name


def param(cell, key, default=""):
    return str(cell.params[key]).strip() if key in cell.params else default


# ---------------------------------------------------------------- device
# The shell uses 12 of the 36 block RAM sites inside its regions, while the
# flow table and the trackers compete for the rest of the device's sites. The
# spare sites of host and the MAC regions are therefore open to the
# application. Those of sram_b stay closed, because a tracker that took one
# placed its logic both above and below sram_b.
SHARED_RAM_REGIONS = ("host", "mac_left", "mac_right")

tiles = {name: set() for name, *_ in REGIONS}
tiles[APPLICATION] = set()
sites = defaultdict(Counter)
outside = []
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in LOGIC_TYPES:
        continue
    location = ctx.getBelLocation(bel)
    region = region_of(location.x, location.y) or APPLICATION
    sites[region][kind] += 1
    if kind == "TRELLIS_FF":
        tiles[region].add((location.x, location.y))
    if region == APPLICATION:
        outside.append(bel)
    elif kind == "DP16KD" and region in SHARED_RAM_REGIONS:
        sites[APPLICATION][kind] += 1
        outside.append(bel)

# ---------------------------------------------------------------- owners by name
# Cells renamed by yosys or the packer ($abc$, $nextpnr_CCU2C_ and so on)
# carry no hierarchy, so their owner is taken from the named cells they
# share a cluster or a net with.
patterns = [(name, re.compile(pattern)) for name, *_, pattern in REGIONS]

# The iterators of the nextpnr maps have no __iter__, so they are walked by
# plain loops and never by comprehensions.
cells = {}
for name, cell in ctx.cells:
    if cell.type in LOGIC_TYPES:
        cells[name] = cell

owner = {}
for name in cells:
    if name.startswith("$"):
        continue
    owner[name] = next((region for region, pattern in patterns if pattern.search(name)), APPLICATION)

# ---------------------------------------------------------------- clusters
parent = {name: name for name in cells}


def find(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def union(first, second):
    if first in parent and second in parent:
        parent[find(first)] = find(second)


CARRY_PORTS = ("FCO",)
RAM_PORTS = ("WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3", "WCKO", "WREO")
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.name not in cells:
        continue
    if driver.port in CARRY_PORTS + RAM_PORTS:
        for user in net.users:
            if user.cell is not None:
                union(driver.cell.name, user.cell.name)
    elif driver.port == "F" and driver.cell.type == "TRELLIS_COMB":
        for user in net.users:
            if user.cell is not None and user.cell.type == "TRELLIS_FF" and user.port == "DI":
                union(driver.cell.name, user.cell.name)

# RAMW_BLOCK cells have no connections, only the name of their RAM.
for name in cells:
    if "$RAMW_BLOCK" in name:
        union(name, name.split("$RAMW_BLOCK")[0] + "$RAMW_SLICE")

members = defaultdict(list)
for name in cells:
    members[find(name)].append(name)

# ---------------------------------------------------------------- unnamed cells
unnamed = [name for name in cells if name not in owner]
neighbours = defaultdict(Counter)
for name, net in ctx.nets:
    attached = [net.driver.cell.name] if net.driver.cell is not None else []
    for user in net.users:
        if user.cell is not None:
            attached.append(user.cell.name)
    if len(attached) > 64:
        continue
    known = Counter(owner[cell] for cell in attached if cell in owner)
    for cell in attached:
        if cell in cells and cell not in owner:
            neighbours[cell].update(known)

for name in unnamed:
    root = find(name)
    votes = Counter(owner[cell] for cell in members[root] if cell in owner)
    votes = votes or neighbours[name]
    owner[name] = votes.most_common(1)[0][0] if votes else APPLICATION

# ---------------------------------------------------------------- owners by register
# yosys names a LUT after one of its nets, so a LUT that computes a host
# counter can carry a MAC name. A flip-flop or block RAM is named after its
# own output, so a LUT takes the owner that most of the registers it reaches
# within a few LUT levels have. Every net is followed, however wide, because
# the counter select of the host drives nets of more than 64 users.
sinks = defaultdict(list)
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.name not in cells:
        continue
    for user in net.users:
        if user.cell is not None and user.cell.name in cells:
            sinks[driver.cell.name].append(user.cell.name)

register_owner = {name: owner[name] for name in cells if cells[name].type in STORAGE_TYPES}
combinational = [name for name in cells if cells[name].type == "TRELLIS_COMB"
                 and param(cells[name], "MODE") != "DPRAM"]
relabelled = Counter()
for name in combinational:
    votes = Counter()
    seen = {name}
    front = [name]
    for _ in range(REACH_DEPTH):
        following = []
        for cell in front:
            for sink in sinks[cell]:
                if sink in seen:
                    continue
                seen.add(sink)
                if sink in register_owner:
                    votes[register_owner[sink]] += 1
                elif cells[sink].type == "TRELLIS_COMB":
                    following.append(sink)
        if votes:
            break
        front = following
    if votes:
        chosen = votes.most_common(1)[0][0]
        if chosen != owner[name]:
            relabelled[(owner[name], chosen)] += 1
        owner[name] = chosen

for (old, new), count in sorted(relabelled.items()):
    print(f"floorplan: owner of {count:5d} LUTs from {old} to {new} by the registers they reach")


# ---------------------------------------------------------------- cluster regions
# A cluster follows the owner of its flip-flops, so a LUT of one unit that
# feeds the register of another is placed with the register.
def kind_of(names):
    modes = {param(cells[name], "MODE") for name in names}
    if "CCU2" in modes:
        return "chain"
    if "DPRAM" in modes:
        return "ram"
    return "pair"


region_of_cell = {}
split = Counter()
examples = {}
for root, names in members.items():
    flops = Counter(owner[name] for name in names if cells[name].type == "TRELLIS_FF")
    votes = flops or Counter(owner[name] for name in names)
    chosen = votes.most_common(1)[0][0]
    owners = sorted({owner[name] for name in names})
    if len(owners) > 1:
        key = (kind_of(names), "+".join(owners))
        split[key] += 1
        examples.setdefault(key, sorted(names)[:3])
    for name in names:
        region_of_cell[name] = chosen

# ---------------------------------------------------------------- demand
demand = defaultdict(Counter)
control_sets = defaultdict(lambda: defaultdict(Counter))
for name, region in region_of_cell.items():
    cell = cells[name]
    demand[region][cell.type] += 1
    if cell.type == "TRELLIS_FF":
        key = (net_name(cell, "CLK"), net_name(cell, "LSR"), param(cell, "CLKMUX"),
               param(cell, "LSRMUX"), param(cell, "SRMODE"))
        control_sets[region][key][(net_name(cell, "CE"), param(cell, "CEMUX"), param(cell, "GSR"))] += 1

chains = defaultdict(list)
for root, names in members.items():
    carry = [name for name in names if param(cells[name], "MODE") == "CCU2"]
    if carry:
        chains[region_of_cell[root]].append((len(carry) + 7) // 8)

print(f"floorplan: {len(unnamed)} unnamed cells given the owner of their cluster or nets")
print(f"floorplan: {len(members)} clusters, {sum(split.values())} with cells of more than one owner")
for (kind, owners), count in sorted(split.items()):
    print(f"floorplan: split {kind:5s} {owners:28s} {count:4d}  {' '.join(examples[(kind, owners)])}")

moved = Counter((owner[name], region) for name, region in region_of_cell.items() if owner[name] != region)
for (own, region), count in sorted(moved.items()):
    print(f"floorplan: moved {own:11s} to {region:11s} {count:4d} cells")

# ---------------------------------------------------------------- report
# A logic tile takes flip-flops of one clock and one LSR net, and the two
# flip-flops of a slice share CE, so the least number of tiles a region
# needs is counted by set. A carry chain needs a run of whole tiles in one
# row.
failed = 0
for name in [region for region, *_ in REGIONS] + [APPLICATION]:
    needed = 0
    for by_enable in control_sets[name].values():
        slices = sum((count + 1) // 2 for count in by_enable.values())
        needed += (slices + 3) // 4

    rows = defaultdict(list)
    for x, y in tiles[name]:
        rows[y].append(x)
    longest = 0
    for xs in rows.values():
        xs.sort()
        run = 1
        for previous, current in zip(xs, xs[1:]):
            run = run + 1 if current == previous + 1 else 1
            longest = max(longest, run)

    chain_tiles = sum(chains[name])
    longest_chain = max(chains[name], default=0)
    lut_fill = demand[name]["TRELLIS_COMB"] / max(sites[name]["TRELLIS_COMB"], 1)
    ff_fill = demand[name]["TRELLIS_FF"] / max(sites[name]["TRELLIS_FF"], 1)
    limit = FILL_LIMIT if name != APPLICATION else 1.0
    ok = (lut_fill <= limit and ff_fill <= limit and needed <= len(tiles[name])
          and longest_chain <= longest and demand[name]["DP16KD"] <= sites[name]["DP16KD"])
    failed += not ok
    print(f"floorplan: region {name:11s} luts {demand[name]['TRELLIS_COMB']:6d} of "
          f"{sites[name]['TRELLIS_COMB']:6d} {lut_fill:6.1%}  flip-flops {demand[name]['TRELLIS_FF']:6d} "
          f"{ff_fill:6.1%}  ram {demand[name]['DP16KD']:3d} of {sites[name]['DP16KD']:3d}  "
          f"sets {len(control_sets[name]):4d}  tiles {needed:5d} of {len(tiles[name]):5d}  "
          f"chains {len(chains[name]):4d} in {chain_tiles:5d} tiles, longest {longest_chain:3d} "
          f"of run {longest:3d}  {'ok' if ok else 'OVER'}")

# An over-full region is reported and placed anyway, so the routed fill
# check gives the verdict of the build.
sys.stdout.flush()
if CHECK_ONLY:
    os._exit(0 if failed == 0 else 1)

# ---------------------------------------------------------------- tracker heaps
# A heap entry is 72 bits wide and lies in two block RAMs that are read in
# the same cycle. Left free, the placer put the two up to 45 columns apart
# and split the heap's compare logic between them, so each heap is placed
# at two neighbouring sites. The pairs are taken from rows 46 and 22 in turn
# from the right edge, where most trackers were placed anyway, so the flow
# table keeps the sites nearer the host. The RAMs are bound to their sites,
# because with a region of two sites each the annealer stalled for more than
# 15 minutes in its first iterations on five of eight builds.
HEAP_ROWS = (46, 22)
HEAP = re.compile(r"^u_trackers\.g_tracker\[(\d+)\]\.u_heap\.")

heap_rams = defaultdict(list)
for name, cell in cells.items():
    found = HEAP.match(name)
    if found and cell.type == "DP16KD":
        heap_rams[int(found.group(1))].append(name)
if not heap_rams:
    raise SystemExit("floorplan: no tracker heap block RAMs found")

free_sites = defaultdict(list)
for bel in outside:
    location = ctx.getBelLocation(bel)
    if ctx.getBelType(bel) == "DP16KD" and location.y in HEAP_ROWS and region_of(location.x, location.y) is None:
        free_sites[location.y].append((location.x, bel))

row_pairs = []
for row in HEAP_ROWS:
    row_sites = sorted(free_sites[row], reverse=True)
    found = []
    for index in range(0, len(row_sites) - 1, 2):
        (x_right, right), (x_left, left) = row_sites[index], row_sites[index + 1]
        if x_right - x_left <= 3:
            found.append((row, x_left, x_right, left, right))
    row_pairs.append(found)
pairs = [pair for group in zip(*row_pairs) for pair in group]

if len(pairs) < len(heap_rams):
    raise SystemExit(f"floorplan: {len(pairs)} neighbouring block RAM pairs for {len(heap_rams)} tracker heaps")
held = {name for names in heap_rams.values() for name in names}

# ---------------------------------------------------------------- constrain
for name, x0, y0, x1, y1, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

ctx.createRectangularRegion(APPLICATION, 0, 0, 0, 0)
for bel in outside:
    ctx.addBelToRegion(APPLICATION, bel)

for name, region in region_of_cell.items():
    if name not in held:
        ctx.constrainCellToRegion(name, region)
print(f"floorplan: {len(region_of_cell)} cells constrained")

for tracker, (row, x_left, x_right, left, right) in zip(sorted(heap_rams), pairs):
    if len(heap_rams[tracker]) != 2:
        raise SystemExit(f"floorplan: tracker {tracker} heap has {len(heap_rams[tracker])} block RAMs, not 2")
    for name, bel in zip(sorted(heap_rams[tracker]), (left, right)):
        ctx.bindBel(bel, cells[name], STRENGTH_USER)
    print(f"floorplan: tracker {tracker:2d} heap placed at block RAM sites ({x_left},{row}) and ({x_right},{row})")
