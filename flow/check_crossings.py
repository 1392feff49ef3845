#!/usr/bin/env python3
# ============================================================================
# check_crossings.py : routed delay of every Gray pointer bus
# ============================================================================

import argparse
import json
import re
import sys

import sdf

# A Gray pointer must reach its first synchronizer flop within this share of
# the period of the clock that launches it.
LIMIT = 0.80

# source clock periods in ns, by net name
CLOCKS = [
    (r"clk_core", 11.111),
    (r"clk_tx", 8.0),
    (r"rgmii_rxc", 8.0),
    (r"usb_clk", 16.667),
    (r"clk_ref", 40.0),
]

# Paths through more logic than this between a pointer flop and its
# synchronizer are not followed, and the bit then counts as unconnected.
MAX_DEPTH = 4

CONTROL_PINS = ("CLK", "LSR", "CE")


CheckError = sdf.SdfError


# ============================================================================
# SDF
# ============================================================================

def read_sdf(path):
    # The slowest figure of every delay is kept
    delays = sdf.read(path)
    interconnect = {sink: [(source_cell, source_pin, sink_pin, high)
                           for source_cell, source_pin, sink_pin, _, high in entries]
                    for sink, entries in delays.interconnect.items()}
    iopath = {cell: {key: high for key, (_, high) in paths.items()}
              for cell, paths in delays.iopath.items()}
    return interconnect, iopath


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    tops = [module for module in modules.values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        tops = [module for module in modules.values() if module.get("cells")]
    if len(tops) != 1:
        raise CheckError(f"{path}: cannot tell the top module")
    return tops[0]


def bit_names(module):
    # Every named bit, as (vector name, index), keyed by netlist bit number
    names = {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if found and len(bits) == 1:
            base, indices = found.group(1), [int(found.group(2))]
        else:
            offset = int(net.get("offset", 0))
            upto = str(net.get("upto", "0")).strip("0") != ""
            indices = [offset + (len(bits) - 1 - i if upto else i) for i in range(len(bits))]
            base = name
        for bit, index in zip(bits, indices):
            names.setdefault(bit, []).append((base, index))
    return names


def vectors(module):
    # vector name -> {index: netlist bit}, where a constant bit is a string
    table = {}
    for bit, entries in bit_names(module).items():
        for base, index in entries:
            table.setdefault(base, {})[index] = bit
    return table


def drivers(module):
    table = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        table[bit] = (name, cell, port)
    return table


def readers(module):
    table = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input" and port not in CONTROL_PINS:
                for bit in bits:
                    if isinstance(bit, int):
                        table.setdefault(bit, []).append(name)
    return table


def is_flop(entry):
    return entry is not None and "FF" in entry[1]["type"]


def flop_behind(module, driver, cell, prefix, depth=0):
    # The pointer flop that feeds a synchronizer flop, found by connectivity
    # where nextpnr has kept another name for the pointer net.
    for port, bits in module["cells"][cell]["connections"].items():
        if port in CONTROL_PINS or module["cells"][cell]["port_directions"].get(port) != "input":
            continue
        for bit in bits:
            entry = driver.get(bit)
            if entry is None:
                continue
            if is_flop(entry) and entry[0].startswith(prefix):
                return entry
            if not is_flop(entry) and depth < MAX_DEPTH:
                found = flop_behind(module, driver, entry[0], prefix, depth + 1)
                if found:
                    return found
    return None


def flop_ahead(module, reader, cell, prefix, depth=0):
    # The synchronizer flop that a pointer flop feeds, by connectivity
    for port, bits in module["cells"][cell]["connections"].items():
        if module["cells"][cell]["port_directions"].get(port) != "output":
            continue
        for bit in bits:
            for name in reader.get(bit, []):
                entry = (name, module["cells"][name], "Q")
                if is_flop(entry):
                    if name.startswith(prefix):
                        return entry
                elif depth < MAX_DEPTH:
                    found = flop_ahead(module, reader, name, prefix, depth + 1)
                    if found:
                        return found
    return None


def vector_width(table, name):
    return max(table.get(name, {}), default=-1) + 1


# ============================================================================
# Paths
# ============================================================================

def clock_period(module, names, driver, clock_bit, clocks):
    seen = set()
    pending = [clock_bit]
    aliases = []
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        aliases += [base for base, _ in names.get(bit, [])]
        # look through clock buffers to the net that feeds them
        source = driver.get(bit)
        if source and source[1]["type"] in ("DCCA", "DCSC", "TRELLIS_IO"):
            for port, bits in source[1]["connections"].items():
                if source[1]["port_directions"].get(port) == "input":
                    pending += [b for b in bits if isinstance(b, int)]
    for pattern, period in clocks:
        if any(re.search(pattern, alias) for alias in aliases):
            return period, pattern
    raise CheckError(f"clock of bit {clock_bit} ({', '.join(sorted(set(aliases))) or 'unnamed'}) "
                     "has no known period")


def worst_path(interconnect, iopath, source, sink, depth=0, source_pin="Q"):
    # Largest delay from the output pin of `source` to any input pin of `sink`
    worst = None
    for driver_cell, driver_pin, sink_pin, delay in interconnect.get(sink, []):
        if driver_cell == source and driver_pin == source_pin:
            total = delay
        elif depth < MAX_DEPTH and driver_cell in iopath and driver_cell != source:
            arcs = [d for (a, b), d in iopath[driver_cell].items()
                    if b == driver_pin and a not in CONTROL_PINS]
            if not arcs:
                continue
            upstream = worst_path(interconnect, iopath, source, driver_cell, depth + 1, source_pin)
            if upstream is None:
                continue
            total = upstream + max(arcs) + delay
        else:
            continue
        worst = total if worst is None else max(worst, total)
    return worst


# ============================================================================
# Check
# ============================================================================

def check(arguments):
    interconnect, iopath = read_sdf(arguments.sdf)
    module = read_netlist(arguments.netlist)
    names = bit_names(module)
    table = vectors(module)
    driver = drivers(module)
    reader = readers(module)
    clocks = [(pattern, float(period)) for pattern, period in
              (entry.split("=", 1) for entry in arguments.clock)] + CLOCKS

    prefixes = sorted({found.group(1) for name in table
                       for found in [re.fullmatch(r"(.*?)(u_sync_)?[wr]gray(\.meta)?", name)]
                       if found and bool(found.group(2)) == bool(found.group(3))
                       and not found.group(1).endswith("u_sync_")})
    buses = []
    failures = []

    for prefix in prefixes:
        width = max(vector_width(table, prefix + key) for key in
                    ("wgray", "rgray", "u_sync_wgray.meta", "u_sync_rgray.meta",
                     "wbin", "rbin", "wlevel"))
        for side, label in (("w", "write"), ("r", "read")):
            gray = prefix + side + "gray"
            meta = prefix + f"u_sync_{side}gray.meta"
            instance = prefix.rstrip(".") or "(top)"
            worst = None
            period = None
            problems = []
            for index in range(width):
                source_bit = table.get(gray, {}).get(index)
                sink_bit = table.get(meta, {}).get(index)
                source = driver.get(source_bit) if source_bit is not None else None
                sink = driver.get(sink_bit) if sink_bit is not None else None
                if is_flop(sink) and not is_flop(source):
                    source = flop_behind(module, driver, sink[0], gray + "_")
                if is_flop(source) and not is_flop(sink):
                    sink = flop_ahead(module, reader, source[0], meta + "_")
                if not is_flop(source):
                    problems.append(f"bit {index} has no pointer flop")
                    continue
                if not is_flop(sink):
                    problems.append(f"bit {index} has no synchronizer flop")
                    continue
                source_name, source_cell, _ = source
                sink_name = sink[0]
                clock_bits = source_cell["connections"].get("CLK", [])
                if len(clock_bits) != 1 or not isinstance(clock_bits[0], int):
                    problems.append(f"bit {index} pointer flop has no clock")
                    continue
                bit_period, _ = clock_period(module, names, driver, clock_bits[0], clocks)
                if period is not None and bit_period != period:
                    problems.append(f"bit {index} launched by another clock")
                period = bit_period
                clock_to_out = iopath.get(source_name, {}).get(("CLK", "Q"))
                if clock_to_out is None:
                    problems.append(f"bit {index} flop {source_name} missing from the SDF")
                    continue
                route = worst_path(interconnect, iopath, source_name, sink_name)
                if route is None:
                    problems.append(f"bit {index} has no routed path to {sink_name}")
                    continue
                total = clock_to_out + route
                worst = total if worst is None else max(worst, total)

            bus = f"{instance} {label} pointer"
            buses.append(bus)
            if problems or worst is None:
                reason = "; ".join(problems[:3]) or "no bits"
                if len(problems) > 3:
                    reason += f"; {len(problems) - 3} more"
                failures.append(bus)
                print(f"FAIL {bus:52s} {width:2d} bits  {reason}")
                continue
            bound = LIMIT * period
            margin = bound - worst
            verdict = "ok  " if worst < bound else "FAIL"
            if worst >= bound:
                failures.append(bus)
            print(f"{verdict} {bus:52s} {width:2d} bits  worst {worst:6.3f} ns  "
                  f"bound {bound:6.3f} ns  margin {margin:6.3f} ns")

    if not buses:
        raise CheckError("no Gray pointer bus found in the netlist")
    short = len(buses) < arguments.min_buses
    if short:
        print(f"FAIL found {len(buses)} Gray buses, expected at least {arguments.min_buses}")

    singles, single_failures = check_single_bits(module, names, driver, interconnect, iopath,
                                                 clocks, arguments.min_singles)
    total = len(buses) + singles
    failed = len(failures) + single_failures
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed or short else 0


# ============================================================================
# Single-bit synchronizers and reset releases
# ============================================================================

SINGLE_META = re.compile(r"(.*\.u_sync_(?![wr]gray\.)\w+)\.meta_TRELLIS_FF_Q(_\d+)?$")
RESET_CHAIN = re.compile(r"(.*\.u_\w*reset)\.chain_TRELLIS_FF_Q(_\d+)?$")


def sources_of(module, driver, cell, ports, depth=0, found=None):
    # Launching cells of a synchronizer input: flops, pads and PLL outputs.
    # A tristate buffer stands for the pad it drives.
    found = [] if found is None else found
    for port, bits in module["cells"][cell]["connections"].items():
        if port not in ports:
            continue
        for bit in bits:
            entry = driver.get(bit)
            if entry is None:
                continue
            kind = entry[1]["type"]
            if is_flop(entry) or kind in ("TRELLIS_IO", "EHXPLLL", "$_TBUF_"):
                if entry[0] not in [name for name, *_ in found]:
                    found.append(entry)
            elif depth < MAX_DEPTH:
                inputs = {name for name, direction in entry[1].get("port_directions", {}).items()
                          if direction == "input"}
                sources_of(module, driver, entry[0], inputs, depth + 1, found)
    return found


def check_single_bits(module, names, driver, interconnect, iopath, clocks, minimum):
    # Each single-bit crossing must reach its first flop within one period of
    # the faster of its two clocks. A reset request is asserted asynchronously
    # and its release is retimed by the chain, so it must only reach the LSR
    # pins of the chain within one period of its own clock, the least time
    # between two changes of the request.
    count, failed = 0, 0
    for name, cell in sorted(module["cells"].items()):
        single = SINGLE_META.match(name)
        chain = RESET_CHAIN.match(name)
        if not (single or chain) or not is_flop((name, cell, "Q")):
            continue
        pins = {"DI", "M"} if single else {"LSR"}
        label = ("sync " if single else "reset ") + name
        sources = sources_of(module, driver, name, pins)
        if not sources:
            if chain:
                continue
            count += 1
            failed += 1
            print(f"FAIL {label:70s} no launching flop, pad or PLL found")
            continue
        count += 1
        try:
            destination, _ = clock_period(module, names, driver, cell["connections"]["CLK"][0], clocks)
        except CheckError as error:
            failed += 1
            print(f"FAIL {label:70s} {error}")
            continue
        # the source with the least margin against its own bound
        worst, bound, problem = None, None, None
        for source in sources:
            kind = source[1]["type"]
            if kind in ("TRELLIS_IO", "$_TBUF_"):
                continue
            pin = "Q" if is_flop(source) else source[2]
            limit = destination
            if is_flop(source):
                origin, _ = clock_period(module, names, driver, source[1]["connections"]["CLK"][0],
                                         clocks)
                limit = min(origin, destination) if single else origin
            delay = worst_path(interconnect, iopath, source[0], name, source_pin=pin)
            if delay is None:
                problem = f"no routed path from {source[0]}/{pin}"
                break
            if worst is None or limit - delay < bound - worst:
                worst, bound = delay, limit
        if problem:
            failed += 1
            print(f"FAIL {label:70s} {problem}")
            continue
        if worst is None:
            print(f"pad  {label:70s} from a pin, bounded by the I/O budget")
            continue
        verdict = "ok  " if worst < bound else "FAIL"
        failed += worst >= bound
        print(f"{verdict} {label:70s} worst {worst:6.3f} ns  bound {bound:6.3f} ns")
    if count < minimum:
        failed += 1
        print(f"FAIL found {count} single-bit crossings, expected at least {minimum}")
    return count, failed


def main():
    parser = argparse.ArgumentParser(
        description="Check the routed delay of every clock crossing.")
    parser.add_argument("sdf", help="SDF written by nextpnr-ecp5 --sdf")
    parser.add_argument("netlist", help="JSON written by nextpnr-ecp5 --write, or the "
                        "synthesized JSON given to nextpnr")
    parser.add_argument("--clock", action="append", default=[], metavar="REGEX=NS",
                        help="period of clocks whose net name matches REGEX, before the "
                        "built-in table")
    parser.add_argument("--min-buses", type=int, default=1,
                        help="fail when fewer Gray buses are found")
    parser.add_argument("--min-singles", type=int, default=1,
                        help="fail when fewer single-bit crossings are found")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL check_crossings: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
