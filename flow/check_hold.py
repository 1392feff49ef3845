#!/usr/bin/env python3
# ============================================================================
# check_hold.py : min-delay hold analysis of a routed SDF
# ============================================================================

import argparse
import json
import math
import shutil
import sys
import threading
import time
from pathlib import Path

import sdf

# ---------------------------------------------------------------- cell roles
REGISTERS = {"TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC"}
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "DCCA"}
PLL_CLOCKS = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}

# Pads and PLLs start no same-domain data path
SOURCES = {"TRELLIS_IO", "EHXPLLL"}

# cell types that carry no arc in the SDF
QUIET = {"TRELLIS_IO", "EHXPLLL", "top"}

# ---------------------------------------------------------------- outputs without an arc
# nextpnr writes an arc only from a connected input that has an entry in its
# timing table, and none into a LUT output whose A to D and FCI are all
# unconnected. These are the inputs that reach each output in the slice.
LUT_INPUTS = ("A", "B", "C", "D", "FCI")
REACH = {
    ("TRELLIS_COMB", "F"):     LUT_INPUTS,
    ("TRELLIS_COMB", "FCO"):   LUT_INPUTS,
    ("TRELLIS_COMB", "OFX"):   ("A", "B", "C", "D", "M", "F1", "FXA", "FXB"),
    ("TRELLIS_RAMW", "WADO3"): ("A0",),
    ("TRELLIS_RAMW", "WDO1"):  ("A1",),
    ("TRELLIS_RAMW", "WADO1"): ("B0",),
    ("TRELLIS_RAMW", "WDO3"):  ("B1",),
    ("TRELLIS_RAMW", "WADO2"): ("C0",),
    ("TRELLIS_RAMW", "WDO0"):  ("C1",),
    ("TRELLIS_RAMW", "WADO0"): ("D0",),
    ("TRELLIS_RAMW", "WDO2"):  ("D1",),
    ("DCCA", "CLKO"):          ("CLKI",),
}
RAM_WRITE = {"WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3"}
REACH_BY_INPUT = {}
for (kind, output), sources in REACH.items():
    for source in sources:
        REACH_BY_INPUT.setdefault((kind, source), []).append(output)

# ---------------------------------------------------------------- distributed RAM write port
# nextpnr gives the slice no arc from WCK to F, so the least write clock to
# read output delay is taken from the Trellis cell timing that its chip
# database was built from (cell SDPRAME, min of the min:typ:max column).
RAM_CELL = "SDPRAME"
RAM_OUTPUTS = ("F0", "F1")
RAM_CHECK_PINS = {"WD": "WD0"}


class CheckError(Exception):
    pass


# ============================================================================
# Graph
# ============================================================================

class Graph:
    def __init__(self, delays, pads=False, ram_read=None):
        # pads=True also starts a path at every pad input, tagged "pad:<cell>".
        # ram_read=(min, max) in ns also starts a path at the write clock of
        # every distributed RAM output.
        self.delays = delays
        self.pads = pads
        self.ram_read = ram_read
        self.driver = {}
        for sink_cell, entries in delays.interconnect.items():
            for source_cell, source_pin, sink_pin, low, high in entries:
                key = (sink_cell, sink_pin)
                if key in self.driver:
                    raise CheckError(f"pin {sink_cell}/{sink_pin} has two drivers")
                self.driver[key] = (source_cell, source_pin, low, high)

        # output pin -> [(input pin, min, max)] for every cell
        self.arcs = {}
        for cell, paths in delays.iopath.items():
            for (source, sink), (low, high) in paths.items():
                self.arcs.setdefault((cell, sink), []).append((source, low, high))

        # reference pins of the timing checks, by cell
        self.clock_pins = {}
        for cell, checks in delays.checks.items():
            for kind, data, reference, setup, hold in checks:
                self.clock_pins.setdefault(cell, set()).add(reference)

        # connected inputs by cell, and the fanout of every output
        self.inputs = {}
        self.fanout = {}
        for (sink_cell, sink_pin), (source_cell, source_pin, low, _) in self.driver.items():
            self.inputs.setdefault(sink_cell, set()).add(sink_pin)
            self.fanout.setdefault((source_cell, source_pin), []).append((sink_cell, sink_pin, low))

        # arcs by cell and output, and the data pins of the hold checks
        self.cell_arcs = {}
        for (cell, sink), entries in self.arcs.items():
            self.cell_arcs.setdefault(cell, {})[sink] = entries
        self.data_pins = {}
        for cell, checks in delays.checks.items():
            for check_kind, data, _, _, _ in checks:
                if check_kind not in ("WIDTH", "PERIOD", "SETUP"):
                    self.data_pins.setdefault(cell, set()).add(data)

        # smallest arc into each output pin, by cell type
        self.smallest = {}
        for (cell, sink), entries in self.arcs.items():
            key = (delays.celltype.get(cell), sink)
            low = min(entry[1] for entry in entries)
            self.smallest[key] = min(low, self.smallest.get(key, low))

        self.nodes = {}
        self.arrivals = {}
        self.arcless = {}
        self.untraced = set()

    def celltype(self, cell):
        kind = self.delays.celltype.get(cell)
        if kind is None:
            raise CheckError(f"cell {cell} is driven but not listed in the SDF")
        return kind

    # ------------------------------------------------------------ clock tree
    def clock_node(self, cell, pin):
        # A clock node is an output pin of the clock network. It carries its
        # root, its arrival range from the root, and its parent node.
        key = (cell, pin)
        if key in self.nodes:
            node = self.nodes[key]
            if node == "busy":
                raise CheckError(f"clock network loops through {cell}/{pin}")
            return node
        self.nodes[key] = "busy"
        node = self.trace(cell, pin)
        self.nodes[key] = node
        return node

    def trace(self, cell, pin):
        kind = self.celltype(cell)
        if kind == "EHXPLLL":
            return (key_name(cell, pin), 0.0, 0.0, None, 0) if pin in PLL_CLOCKS else None
        if kind == "TRELLIS_IO":
            return (key_name(cell, pin), 0.0, 0.0, None, 0) if pin == "O" else None
        if kind in REGISTERS:
            return None
        if kind not in COMBINATIONAL:
            raise CheckError(f"clock passes through {kind} {cell}, which is not understood")

        found = []
        for source, low, high in self.arcs.get((cell, pin), []):
            upstream = self.driver.get((cell, source))
            if upstream is None:
                continue
            parent = self.clock_node(upstream[0], upstream[1])
            if parent is not None:
                found.append((parent, upstream[0], upstream[1],
                              upstream[2] + low, upstream[3] + high))
        if not found:
            return None
        if len(found) > 1:
            raise CheckError(f"{cell}/{pin} mixes {len(found)} clock inputs")
        parent, parent_cell, parent_pin, low, high = found[0]
        root, parent_low, parent_high, _, depth = parent
        return (root, parent_low + low, parent_high + high, (parent_cell, parent_pin), depth + 1)

    def clock_arrival(self, cell, pin):
        # (driver node key, root, min, max) at a clock pin, or None
        upstream = self.driver.get((cell, pin))
        if upstream is None:
            return None
        node = self.clock_node(upstream[0], upstream[1])
        if node is None:
            return None
        root, low, high, _, _ = node
        return ((upstream[0], upstream[1]), root, low + upstream[2], high + upstream[3])

    def ancestors(self, key):
        chain = []
        while key is not None:
            chain.append(key)
            key = self.nodes[key][3]
        return chain

    def credit(self, launch, capture):
        # Launch and capture share the clock path down to their lowest
        # common node, where the min and max of the same wires are removed.
        shared = set(self.ancestors(launch))
        for key in self.ancestors(capture):
            if key in shared:
                _, low, high, _, _ = self.nodes[key]
                return high - low
        return 0.0

    # ------------------------------------------------------------ data paths
    def arrival(self, cell, pin):
        # Earliest and latest arrival at an output pin, per launching clock
        # node: {node key: (min, max, launching cell of the min)}
        key = (cell, pin)
        if key in self.arrivals:
            result = self.arrivals[key]
            if result is None:
                raise CheckError(f"combinational loop through {cell}/{pin}")
            return result
        self.arrivals[key] = None
        result = self.compute_arrival(cell, pin)
        self.arrivals[key] = result
        return result

    def compute_arrival(self, cell, pin):
        kind = self.celltype(cell)
        if kind == "TRELLIS_IO" and self.pads and pin == "O":
            return {f"pad:{cell}": (0.0, 0.0, cell)}
        if kind in SOURCES:
            return {}
        arcs = self.arcs.get((cell, pin), [])
        result = {}
        if kind in ("IOLOGIC", "SIOLOGIC") and pin == "INDD":
            # The pad input passed to the fabric, through a DELAYG if the
            # cell holds one. nextpnr gives the delay line no figure, so the
            # path is taken as a wire, which is early for hold.
            upstream = self.driver.get((cell, "PADDI"))
            if upstream is None:
                return {}
            for node, (early, late, launch) in self.arrival(upstream[0], upstream[1]).items():
                merge(result, node, early + upstream[2], late + upstream[3], launch)
            return result
        if kind in REGISTERS:
            if not arcs:
                raise CheckError(f"{kind} {cell} drives {pin} with no clock-to-output arc")
            for source, low, high in arcs:
                if source not in self.clock_pins.get(cell, ()) and not source.startswith("CLK"):
                    raise CheckError(f"{kind} {cell} arc {source} -> {pin} is not a clock arc")
                clock = self.clock_arrival(cell, source)
                if clock is None:
                    self.untraced.add(f"{cell}/{source}")
                    continue
                node, _, clock_low, clock_high = clock
                merge(result, node, clock_low + low, clock_high + high, cell)
            return result
        if kind not in COMBINATIONAL:
            raise CheckError(f"data passes through {kind} {cell}, which is not understood")
        if self.ram_read and self.is_ram(cell, kind, pin):
            self.write_launch(cell, result)
        if not arcs:
            outcome, reason, bound = self.classify(cell, kind, pin)
            self.arcless[(cell, pin)] = (kind, outcome, reason, bound)
            if outcome != "bounded":
                return result
            # The bound is a least delay only, so the latest arrival through
            # the output is unknown and taken as infinite.
            arcs = [(source, bound, math.inf) for source in self.reaching(cell, kind, pin)]
        for source, low, high in arcs:
            upstream = self.driver.get((cell, source))
            if upstream is None:
                continue
            for node, (early, late, launch) in self.arrival(upstream[0], upstream[1]).items():
                merge(result, node, early + upstream[2] + low, late + upstream[3] + high, launch)
        return result

    # ------------------------------------------------------------ distributed RAM
    def is_ram(self, cell, kind, pin):
        return kind == "TRELLIS_COMB" and pin == "F" and "WCK" in self.inputs.get(cell, ())

    def write_launch(self, cell, result):
        clock = self.clock_arrival(cell, "WCK")
        if clock is None:
            self.untraced.add(f"{cell}/WCK")
            return
        node, _, clock_low, clock_high = clock
        merge(result, node, clock_low + self.ram_read[0], clock_high + self.ram_read[1], cell)

    # ------------------------------------------------------------ outputs without an arc
    def reaching(self, cell, kind, pin):
        return sorted(self.inputs.get(cell, set()) & set(REACH.get((kind, pin), ())))

    def classify(self, cell, kind, pin):
        # (constant | bounded | unchecked | unknown, reason, bound in ns)
        if (kind, pin) not in REACH:
            return "unknown", f"no rule for output {pin} of {kind}", None
        if kind == "TRELLIS_COMB" and self.inputs.get(cell, set()) & RAM_WRITE \
                and not self.ram_read:
            return ("unchecked", "distributed RAM output, which follows the write port "
                    "without an arc", None)
        if not self.reaching(cell, kind, pin):
            reach = REACH[(kind, pin)]
            plural = "s" if len(reach) > 1 else ""
            return "constant", f"input{plural} {' '.join(reach)} unconnected", None
        bound = self.smallest.get((kind, pin))
        if bound is None:
            return "unchecked", f"input connected, no {kind} {pin} arc in the SDF to bound it", None
        return ("bounded", f"input connected without a table entry, smallest {kind} {pin} "
                "arc of the SDF taken", bound)

    def downstream(self, cell, pin):
        # Least delay from an output pin to every hold endpoint it reaches,
        # {(cell, data pin): delay}, with the bound of each bounded output
        best = {}
        reached = {}
        stack = [(cell, pin, 0.0)]
        while stack:
            source_cell, source_pin, delay = stack.pop()
            if delay >= best.get((source_cell, source_pin), float("inf")):
                continue
            best[(source_cell, source_pin)] = delay
            for sink_cell, sink_pin, wire in self.fanout.get((source_cell, source_pin), []):
                arrival = delay + wire
                if sink_pin in self.data_pins.get(sink_cell, ()):
                    key = (sink_cell, sink_pin)
                    reached[key] = min(arrival, reached.get(key, arrival))
                kind = self.delays.celltype.get(sink_cell)
                if kind not in COMBINATIONAL:
                    continue
                for output, entries in self.cell_arcs.get(sink_cell, {}).items():
                    for source, low, _ in entries:
                        if source == sink_pin:
                            stack.append((sink_cell, output, arrival + low))
                for output in REACH_BY_INPUT.get((kind, sink_pin), ()):
                    entry = self.arcless.get((sink_cell, output))
                    if entry and entry[1] == "bounded":
                        stack.append((sink_cell, output, arrival + entry[3]))
        return reached


def merge(result, node, early, late, launch):
    if node not in result:
        result[node] = (early, late, launch)
        return
    old_early, old_late, old_launch = result[node]
    if early < old_early:
        result[node] = (early, max(late, old_late), launch)
    else:
        result[node] = (old_early, max(late, old_late), old_launch)


def key_name(cell, pin):
    return f"{cell}/{pin}"


# ============================================================================
# Distributed RAM cell timing
# ============================================================================

def default_database():
    tool = shutil.which("ecppack")
    if tool is None:
        return None
    return str(Path(tool).parent.parent / "share" / "trellis" / "database")


def ram_timing(database, speed):
    # ((min, max) write clock to read output in ns, {pin: hold (min, max)}, file)
    if database is None:
        raise CheckError("Trellis database not found (no ecppack on PATH), give --database")
    path = Path(database) / "ECP5" / "timing" / f"speed_{speed}" / "cells.json"
    try:
        with open(path) as handle:
            cells = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cell timing {path} cannot be read: {error}")
    entries = cells.get(RAM_CELL)
    if not entries:
        raise CheckError(f"{path} has no {RAM_CELL} cell")

    lows, highs, holds = [], [], {}
    try:
        for entry in entries:
            if entry["type"] == "IOPath" and entry["from_pin"] == "WCK" \
                    and entry["to_pin"] in RAM_OUTPUTS:
                for edge in ("rising", "falling"):
                    lows.append(entry[edge][0] / 1000)
                    highs.append(entry[edge][2] / 1000)
            elif entry["type"] == "SetupHold" and entry["clock"] == ["posedge", "WCK"]:
                holds[entry["pin"]] = (entry["hold"][0] / 1000, entry["hold"][2] / 1000)
    except (KeyError, IndexError, TypeError) as error:
        raise CheckError(f"{path}: {RAM_CELL} entry not understood ({error})")
    if len(lows) != 2 * len(RAM_OUTPUTS):
        raise CheckError(f"{path}: {RAM_CELL} has {len(lows) // 2} arcs from WCK to "
                         f"{' and '.join(RAM_OUTPUTS)}")
    return (min(lows), max(highs)), holds, path


def compare_ram_holds(graph, holds):
    # The RAM hold checks of the SDF must carry the database figures, which
    # ties the file read here to the speed grade that nextpnr timed.
    compared = 0
    wrong = []
    for cell, checks in graph.delays.checks.items():
        if not graph.is_ram(cell, graph.delays.celltype.get(cell), "F"):
            continue
        for _, data, reference, _, hold in checks:
            if reference != "WCK" or hold is None:
                continue
            compared += 1
            figure = holds.get(RAM_CHECK_PINS.get(data, data))
            if figure is None or abs(figure[0] - hold[0]) > 0.0005 \
                    or abs(figure[1] - hold[1]) > 0.0005:
                wrong.append(f"{cell}/{data}")
    return compared, wrong


# ============================================================================
# Check
# ============================================================================

def capture_of(graph, cell, reference, hold):
    # (capture clock node, root, required arrival), or None when untraced
    capture = graph.clock_arrival(cell, reference)
    if capture is None:
        return None
    node, root, _, high = capture
    return node, root, high + hold[1]


def check(arguments):
    started = time.time()
    ram_read, ram_holds, ram_file = ram_timing(arguments.database, arguments.speed)
    delays = sdf.read(arguments.sdf)
    parsed = time.time() - started
    passed = failed = 0

    if delays.unknown:
        listed = ", ".join(sorted(delays.unknown)[:5])
        print(f"FAIL SDF constructs not understood: {listed}")
        failed += 1

    graph = Graph(delays, ram_read=ram_read)
    for cell, kind in delays.celltype.items():
        if kind not in REGISTERS | COMBINATIONAL | QUIET:
            print(f"FAIL cell type {kind} ({cell}) is not understood")
            failed += 1
            break

    worst = {}
    counts = {}
    untraced = []
    endpoints_by_pin = {}
    skipped_other = skipped_external = 0
    endpoints = 0

    # Clock edges are not matched. A path between opposite edges has half a
    # period more hold margin than is computed here.
    for cell, checks in delays.checks.items():
        kind = graph.celltype(cell)
        for check_kind, data, reference, setup, hold in checks:
            if check_kind in ("WIDTH", "PERIOD", "SETUP"):
                continue
            if kind not in REGISTERS and kind != "TRELLIS_COMB":
                raise CheckError(f"timing check on {kind} {cell} is not understood")
            endpoints += 1
            endpoints_by_pin.setdefault((cell, data), []).append((reference, hold))
            upstream = graph.driver.get((cell, data))
            if upstream is None:
                skipped_external += 1
                continue
            arrivals = graph.arrival(upstream[0], upstream[1])
            if not arrivals:
                skipped_external += 1
                continue
            capture = capture_of(graph, cell, reference, hold)
            if capture is None:
                untraced.append(f"{cell}/{reference}")
                continue
            capture_node, root, required = capture
            domain = [(node, value) for node, value in arrivals.items()
                      if graph.nodes[node][0] == root]
            if not domain:
                skipped_other += 1
                continue
            counts[root] = counts.get(root, 0) + 1
            for node, (value, _, launch) in domain:
                credit = graph.credit(node, capture_node) if arguments.credit else 0.0
                slack = value + upstream[2] - required + credit
                if root not in worst or slack < worst[root][0]:
                    worst[root] = (slack, f"{cell}/{data}", launch)

    for root in sorted(worst):
        slack, endpoint, launch = worst[root]
        verdict = "ok  " if slack >= 0 else "FAIL"
        if slack >= 0:
            passed += 1
        else:
            failed += 1
        print(f"{verdict} {root:44s} {counts[root]:6d} endpoints  worst hold slack "
              f"{slack:7.3f} ns  at {endpoint}  from {launch}")

    if untraced:
        print(f"FAIL {len(untraced)} endpoints with a clock that cannot be traced, "
              f"first {untraced[0]}")
        failed += 1
    if graph.untraced:
        print(f"FAIL {len(graph.untraced)} launching registers with a clock that cannot be "
              f"traced, first {sorted(graph.untraced)[0]}")
        failed += 1
    if not worst:
        print("FAIL no same-domain register to register path found")
        failed += 1

    # ------------------------------------------------------------ outputs without an arc
    # Every logic output met without an arc is listed by cell type, pin and
    # reason. Each bounded or unchecked output is also listed by name with
    # the hold endpoints it reaches.
    groups = {}
    for (cell, pin), (kind, outcome, reason, bound) in graph.arcless.items():
        groups.setdefault((outcome, kind, pin, reason), []).append(cell)
    tally = {"constant": 0, "bounded": 0, "unchecked": 0, "unknown": 0}
    print("# outputs without an SDF arc")
    for (outcome, kind, pin, reason), cells in sorted(groups.items()):
        tally[outcome] += len(cells)
        print(f"arcless {outcome:9s} {kind:12s} {pin:5s} {len(cells):6d}  {reason}")
    for (cell, pin), (kind, outcome, reason, bound) in sorted(graph.arcless.items()):
        if outcome == "constant":
            continue
        if outcome == "unknown":
            print(f"FAIL unknown   {cell}/{pin}  {reason}")
            failed += 1
            continue
        reached = graph.downstream(cell, pin)
        inputs = " ".join(graph.reaching(cell, kind, pin)) or "none"
        if outcome == "unchecked":
            print(f"open unchecked {cell}/{pin}  inputs {inputs}  {len(reached)} endpoints")
            continue
        arrivals = graph.arrival(cell, pin)
        lowest = None
        for (sink_cell, data), delay in reached.items():
            for reference, hold in endpoints_by_pin.get((sink_cell, data), []):
                capture = capture_of(graph, sink_cell, reference, hold)
                if capture is None:
                    continue
                capture_node, root, required = capture
                for node, (value, _, _) in arrivals.items():
                    if graph.nodes[node][0] != root:
                        continue
                    credit = graph.credit(node, capture_node) if arguments.credit else 0.0
                    slack = value + delay - required + credit
                    if lowest is None or slack < lowest[0]:
                        lowest = (slack, f"{sink_cell}/{data}")
        if lowest is None:
            print(f"ok   bounded   {cell}/{pin}  inputs {inputs}  bound {bound:.3f} ns  "
                  f"{len(reached)} endpoints, none in its clock root")
            passed += 1
            continue
        verdict = "ok  " if lowest[0] >= 0 else "FAIL"
        if lowest[0] >= 0:
            passed += 1
        else:
            failed += 1
        print(f"{verdict} bounded   {cell}/{pin}  inputs {inputs}  bound {bound:.3f} ns  "
              f"{len(reached)} endpoints  worst hold slack {lowest[0]:7.3f} ns  at {lowest[1]}")
    print(f"# end of outputs without an SDF arc: {tally['constant']} constant, "
          f"{tally['bounded']} bounded, {tally['unchecked']} unchecked, {tally['unknown']} unknown")

    # ------------------------------------------------------------ distributed RAM read outputs
    # The write clock paths already count in the clock root lines above. This
    # section names the RAM outputs behind them.
    rams = sorted(cell for cell, kind in delays.celltype.items()
                  if graph.is_ram(cell, kind, "F"))
    print("# distributed RAM read outputs")
    print(f"# write clock to read output {ram_read[0]:.3f} ns, least of {RAM_CELL} WCK to "
          f"{' and '.join(RAM_OUTPUTS)} (min column) in {ram_file}")
    compared, wrong = compare_ram_holds(graph, ram_holds)
    if wrong:
        print(f"FAIL {len(wrong)} of {compared} RAM hold checks of the SDF differ from "
              f"{RAM_CELL} in {ram_file}, first {wrong[0]}")
        failed += 1
    elif rams and not compared:
        print(f"FAIL no RAM hold check in the SDF to compare with {ram_file}")
        failed += 1
    ram_worst = {}
    ram_counts = {}
    ram_other = ram_unused = ram_open = 0
    for cell in rams:
        clock = graph.clock_arrival(cell, "WCK")
        if clock is None:
            print(f"FAIL ram {cell}/WCK  write clock cannot be traced")
            failed += 1
            continue
        launch_node, launch_root, clock_low, _ = clock
        if not graph.fanout.get((cell, "F")):
            ram_unused += 1
            continue
        reached = graph.downstream(cell, "F")
        lowest = None
        capture_roots = set()
        for (sink_cell, data), delay in reached.items():
            for reference, hold in endpoints_by_pin.get((sink_cell, data), []):
                capture = capture_of(graph, sink_cell, reference, hold)
                if capture is not None:
                    capture_roots.add(capture[1])
                if capture is None or capture[1] != launch_root:
                    continue
                capture_node, _, required = capture
                credit = graph.credit(launch_node, capture_node) if arguments.credit else 0.0
                slack = clock_low + ram_read[0] + delay - required + credit
                if lowest is None or slack < lowest[0]:
                    lowest = (slack, f"{sink_cell}/{data}")
        if lowest is None and capture_roots:
            # A read in another clock root is a crossing, with no hold relation.
            print(f"cross ram {cell}/F  written on {launch_root}, read on "
                  f"{' '.join(sorted(capture_roots))}")
            ram_other += 1
            continue
        if lowest is None:
            print(f"open ram {cell}/F  {len(reached)} endpoints, none with a traced hold check")
            ram_open += 1
            continue
        ram_counts[launch_root] = ram_counts.get(launch_root, 0) + 1
        if launch_root not in ram_worst or lowest[0] < ram_worst[launch_root][0]:
            ram_worst[launch_root] = (lowest[0], lowest[1], cell)
        if lowest[0] < 0:
            print(f"FAIL ram {cell}/F  worst hold slack {lowest[0]:7.3f} ns  at {lowest[1]}")
            failed += 1
    for root in sorted(ram_worst):
        slack, endpoint, cell = ram_worst[root]
        verdict = "ok  " if slack >= 0 else "FAIL"
        if slack >= 0:
            passed += 1
        print(f"{verdict} ram {root:40s} {ram_counts[root]:6d} outputs    worst hold slack "
              f"{slack:7.3f} ns  at {endpoint}  from {cell}")
    timed = sum(ram_counts.values())
    print(f"# end of distributed RAM read outputs: {len(rams)} outputs, {timed} timed, "
          f"{ram_other} read on other clock roots only, {ram_unused} unconnected, "
          f"{ram_open} reaching no hold check")

    elapsed = time.time() - started
    print(f"# {endpoints} hold checks in the SDF, {sum(counts.values())} timed, "
          f"{skipped_other} fed from other clock roots only, "
          f"{skipped_external} fed from pads, PLLs or constants only")
    print(f"# SDF read in {parsed:.1f} s, analysis done in {elapsed:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed else 1


def main():
    parser = argparse.ArgumentParser(
        description="Check hold (min delay) between registers of one clock root in a routed SDF.")
    parser.add_argument("sdf", help="SDF written by nextpnr-ecp5 --sdf")
    parser.add_argument("--database", default=default_database(),
                        help="Trellis database folder (default: beside ecppack)")
    parser.add_argument("--speed", default="8", help="speed grade of the cell timing")
    parser.add_argument("--no-common-path", dest="credit", action="store_false",
                        help="time the shared clock path at min for launch and max for "
                        "capture as well")
    arguments = parser.parse_args()

    # Carry chains and deep logic recurse far, so the walk runs on a thread
    # with a large stack.
    outcome = []

    def run():
        try:
            outcome.append(check(arguments))
        except Exception as error:
            print(f"FAIL check_hold: {type(error).__name__}: {error}")
            print("0 passed, 1 failed")
            outcome.append(1)

    sys.setrecursionlimit(1_000_000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    return outcome[0] if outcome else 1


if __name__ == "__main__":
    sys.exit(main())
