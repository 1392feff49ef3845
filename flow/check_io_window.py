#!/usr/bin/env python3
# ============================================================================
# check_io_window.py : board interface windows from the routed SDF
# ============================================================================

import argparse
import json
import re
import sys
import threading

import sdf
from check_hold import CheckError, Graph

# ============================================================================
# Figures
# ============================================================================

# name, value in ns, basis, meaning. Every assumed figure is that of the I/O
# Timing Budget unless the meaning says otherwise.
FIGURES = [
    ("rgmii_tsetup",      1.20,   "assumed", "PHY data valid before RXC at its pins (TsetupT)"),
    ("rgmii_thold",       1.20,   "assumed", "PHY data valid after RXC at its pins (TholdT)"),
    ("rgmii_skew",        0.20,   "assumed", "RXC to RXD and RX_CTL trace skew"),
    ("rgmii_edge",        4.00,   "RGMII",   "time per edge at 125 MHz"),
    ("delay_tap",         0.025,  "assumed", "DELAYG step per tap, nominal, no data sheet figure at hand"),
    ("buffer_mismatch",   0.15,   "assumed", "input buffer mismatch between two pads, 10% of t_in max"),
    ("io_in_setup",       0.20,   "assumed", "I/O input register setup"),
    ("io_in_hold",        0.30,   "assumed", "I/O input register hold"),
    ("t_in_min",          0.80,   "assumed", "pad to I/O input register, min"),
    ("t_in_max",          1.50,   "assumed", "pad to I/O input register, max"),
    ("t_out_min",         2.50,   "assumed", "I/O output register clock to pad, min"),
    ("t_out_max",         4.00,   "assumed", "I/O output register clock to pad, max"),
    ("t_out_spread",      0.30,   "assumed", "t_out spread between pins of one SRAM"),
    ("oe_min",            2.50,   "assumed", "output buffer enable or disable, min"),
    ("oe_max",            4.00,   "assumed", "output buffer enable or disable, max"),
    ("sram_period",       11.111, "design",  "core and SRAM period T"),
    ("sram_trace_min",    0.40,   "assumed", "SRAM trace delay, min"),
    ("sram_trace_max",    0.80,   "assumed", "SRAM trace delay, max"),
    ("sram_mismatch",     0.10,   "assumed", "SRAM clock to address, control and data mismatch"),
    ("sram_tco",          3.40,   "assumed", "SRAM clock to data out (tCO)"),
    ("sram_toh",          1.00,   "assumed", "SRAM output hold (tOH)"),
    ("sram_tsu",          1.40,   "assumed", "SRAM setup (tSU)"),
    ("sram_th",           0.40,   "assumed", "SRAM hold (tH)"),
    ("sram_tclz",         1.00,   "assumed", "SRAM clock to low impedance (tCLZ)"),
    ("sram_tchz",         3.00,   "assumed", "SRAM clock to high impedance (tCHZ)"),
    ("usb_period",        16.667, "design",  "usb_clk period"),
    ("usb_tco_min",       1.00,   "assumed", "bridge CLKOUT to data, RXF# and TXE#, min"),
    ("usb_tco_max",       7.15,   "assumed", "bridge CLKOUT to data, RXF# and TXE#, max"),
    ("usb_setup",         8.00,   "assumed", "bridge setup before CLKOUT"),
    ("usb_hold",          0.00,   "assumed", "bridge hold after CLKOUT"),
    ("usb_trace_min",     0.20,   "assumed", "USB trace delay, min"),
    ("usb_trace_max",     0.50,   "assumed", "USB trace delay, max"),
]

PORTS = 8
SRAM_DW = 36

# nextpnr writes this fixed INDD to DI hop for a DELAYG packed into the IOLOGIC
DELAY_HOP = 0.100


# ============================================================================
# Routed paths
# ============================================================================

class Design:
    def __init__(self, delays):
        self.delays = delays
        self.graph = Graph(delays, pads=True)
        self.loads = {}
        for (sink_cell, sink_pin), (cell, pin, low, high) in self.graph.driver.items():
            self.loads.setdefault((cell, pin), []).append((sink_cell, sink_pin, low, high))
        self.pad_endpoints = None
        self.pad_cells = {}

    def name_pads(self, module):
        ports = {}
        for port, entry in module["ports"].items():
            bits = entry["bits"]
            for index, bit in enumerate(bits):
                ports[bit] = port if len(bits) == 1 else f"{port}[{index}]"
        for name, cell in module["cells"].items():
            if cell["type"] in ("BB", "TRELLIS_IO"):
                bit = cell["connections"].get("B", [None])[0]
                if bit in ports:
                    self.pad_cells[ports[bit]] = name

    def pad(self, name):
        # nextpnr names an inserted pad after its port and an instantiated
        # BB after its instance
        cell = self.pad_cells.get(name, f"{name}$tr_io")
        if self.delays.celltype.get(cell) != "TRELLIS_IO":
            raise CheckError(f"pad {name} is not in the SDF")
        return cell

    def clock(self, cell, pin):
        found = self.graph.clock_arrival(cell, pin)
        if found is None:
            raise CheckError(f"clock of {cell}/{pin} cannot be traced")
        _, root, low, high = found
        return root, low, high

    def setup_hold(self, cell, data, default_setup, default_hold):
        # figures of the SDF where it has them, else the assumed ones
        for kind, pin, reference, setup, hold in self.delays.checks.get(cell, []):
            if pin == data and setup and hold:
                return setup[1], hold[1], "SDF"
        return default_setup, default_hold, "assumed"

    def input_register(self, name, delay_taps, tap):
        # Pad to the IOLOGIC input register. nextpnr packs a DELAYG into the
        # IOLOGIC and writes only a fixed INDD to DI hop for it, so its taps
        # come from the netlist and an assumed step.
        pad = self.pad(name)
        loads = self.loads.get((pad, "O"), [])
        if len(loads) != 1:
            raise CheckError(f"pad {name} has {len(loads)} loads, not one I/O register")
        cell, pin, low, high = loads[0]
        if self.delays.celltype.get(cell) not in ("IOLOGIC", "SIOLOGIC") or pin != "PADDI":
            raise CheckError(f"pad {name} reaches {cell}/{pin}, not an I/O register")
        basis = "SDF"
        hop = self.graph.driver.get((cell, "DI"))
        if hop is not None:
            if hop[:2] != (cell, "INDD"):
                raise CheckError(f"{cell}/DI is driven from {hop[0]}/{hop[1]}")
            if not delay_taps:
                raise CheckError(f"{cell} has a delay path but the netlist no DELAYG")
            low += hop[2] + delay_taps * tap
            high += hop[3] + delay_taps * tap
            basis = f"SDF + {delay_taps} taps assumed"
        elif delay_taps:
            raise CheckError(f"the netlist has a DELAYG on {name} but the SDF no delay path")
        return cell, (low, high), basis

    def endpoints_of(self, name):
        # fabric timing endpoints whose data starts at a pad
        if self.pad_endpoints is None:
            self.pad_endpoints = {}
            for cell, checks in self.delays.checks.items():
                for kind, data, reference, setup, hold in checks:
                    if kind not in ("SETUPHOLD", "HOLD", "SETUP"):
                        continue
                    upstream = self.graph.driver.get((cell, data))
                    if upstream is None:
                        continue
                    for node, (early, late, _) in self.graph.arrival(*upstream[:2]).items():
                        if isinstance(node, str) and node.startswith("pad:"):
                            self.pad_endpoints.setdefault(node[4:], []).append(
                                (cell, data, reference, early + upstream[2], late + upstream[3],
                                 setup, hold))
        return self.pad_endpoints.get(self.pad(name), [])

    def pad_output(self, name, pin, root):
        # launch time at a pad pin from the clock root, without the buffer:
        # (min, max, source) where source tells an I/O register from fabric
        pad = self.pad(name)
        register_pin = {"I": "IOLDO", "T": "IOLTO"}[pin]
        upstream = self.graph.driver.get((pad, register_pin))
        if upstream is not None:
            cell = upstream[0]
            clock_root, low, high = self.clock(cell, "CLK")
            if clock_root != root:
                raise CheckError(f"{cell} is clocked from {clock_root}, not {root}")
            return low, high, "I/O register"
        upstream = self.graph.driver.get((pad, pin))
        if upstream is None:
            raise CheckError(f"pad {name} pin {pin} is not driven")
        arrivals = self.graph.arrival(*upstream[:2])
        found = [(early, late) for node, (early, late, _) in arrivals.items()
                 if node in self.graph.nodes and self.graph.nodes[node][0] == root]
        others = [node for node in arrivals if node not in self.graph.nodes
                  or self.graph.nodes[node][0] != root]
        if not found or others:
            raise CheckError(f"pad {name} pin {pin} is not launched from {root} alone")
        low = min(early for early, _ in found) + upstream[2]
        high = max(late for _, late in found) + upstream[3]
        return low, high, "fabric"


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design.get("modules", {}).values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise CheckError(f"{path}: cannot tell the top module")
    return tops[0]


def number(value):
    text = str(value)
    return int(text, 2) if re.fullmatch(r"[01]+", text) and len(text) > 8 else int(text)


def pad_behind(module, bit):
    # Top-level bit of a bidirectional pad whose input output feeds a DELAYG
    for cell in module["cells"].values():
        if cell["type"] in ("BB", "TRELLIS_IO") and cell["connections"].get("O", [None])[0] == bit:
            return cell["connections"]["B"][0]
    return bit


def delay_taps(module):
    # pin name -> DEL_VALUE of a DELAYG on that input
    names = {}
    for port, entry in module["ports"].items():
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            names[bit] = port if len(bits) == 1 else f"{port}[{index}]"
    taps = {}
    for cell in module["cells"].values():
        if cell["type"] not in ("DELAYG", "DELAYF"):
            continue
        if cell["type"] == "DELAYF":
            raise CheckError("DELAYF has a run-time delay, which this check cannot time")
        mode = cell["parameters"].get("DEL_MODE", "USER_DEFINED")
        if mode != "USER_DEFINED":
            raise CheckError(f"DELAYG with DEL_MODE {mode} is not understood")
        source = cell["connections"]["A"][0]
        if source not in names:
            source = pad_behind(module, source)
        if source not in names:
            raise CheckError("DELAYG whose input is not a top-level pin")
        taps[names[source]] = number(cell["parameters"].get("DEL_VALUE", "0"))
    return taps


def pll_phase(module, pll, period):
    cell = module["cells"].get(pll)
    if cell is None or cell["type"] != "EHXPLLL":
        raise CheckError(f"PLL {pll} is not in the netlist")
    parameters = {key: number(value) for key, value in cell["parameters"].items()
                  if re.fullmatch(r"CLKO[PS]_(DIV|CPHASE|FPHASE)", key)}
    if parameters.get("CLKOP_DIV") != parameters.get("CLKOS_DIV"):
        raise CheckError(f"{pll}: CLKOP and CLKOS have different dividers")
    steps = 8 * (parameters["CLKOS_CPHASE"] - parameters["CLKOP_CPHASE"]) \
        + parameters.get("CLKOS_FPHASE", 0) - parameters.get("CLKOP_FPHASE", 0)
    return steps, steps * period / (8 * parameters["CLKOP_DIV"])


# ============================================================================
# Report
# ============================================================================

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, label, margins, detail=""):
        ok = all(value >= 0 for value in margins.values())
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        shown = "  ".join(f"{key} {value:7.3f}" for key, value in margins.items())
        print(f"{'ok  ' if ok else 'FAIL'} {label:34s} {shown}  {detail}".rstrip())

    def fail(self, label, reason):
        self.failed += 1
        print(f"FAIL {label:34s} {reason}")


# ============================================================================
# RGMII receive
# ============================================================================

def check_rgmii(design, figure, taps, tally):
    print("# ---- RGMII receive, margins per edge (the SDF gives rise and fall alike)")
    window_setup = figure["rgmii_tsetup"] - figure["rgmii_skew"] - figure["buffer_mismatch"]
    window_hold = figure["rgmii_thold"] - figure["rgmii_skew"] - figure["buffer_mismatch"]
    if figure["rgmii_tsetup"] + figure["rgmii_thold"] > figure["rgmii_edge"]:
        tally.fail("rgmii figures", "TsetupT + TholdT exceed the time per edge")
    for port in range(PORTS):
        label = f"rgmii port {port}"
        try:
            pins = [f"rgmii_rxd[{4 * port + bit}]" for bit in range(4)] + [f"rgmii_rx_ctl[{port}]"]
            clock_pad = design.pad(f"rgmii_rxc[{port}]")
            rows = []
            for name in pins:
                count = taps.get(name, 0)
                cell, (low, high), basis = design.input_register(name, count, figure["delay_tap"])
                root, clock_low, clock_high = design.clock(cell, "CLK")
                if root != f"{clock_pad}/O":
                    raise CheckError(f"{name} is captured on {root}")
                setup, hold, check_basis = design.setup_hold(
                    cell, "PADDI", figure["io_in_setup"], figure["io_in_hold"])
                setup_margin = window_setup + clock_low - high - setup
                hold_margin = window_hold + low - clock_high - hold
                rows.append((name, low, high, clock_low, clock_high, setup_margin,
                             hold_margin, basis, check_basis, count))
        except CheckError as error:
            tally.fail(label, str(error))
            continue
        setup_worst = min(rows, key=lambda row: row[5])
        hold_worst = min(rows, key=lambda row: row[6])
        shift = (setup_worst[5] - hold_worst[6]) / 2
        current = max(row[9] for row in rows)
        if current == 0:
            shift -= DELAY_HOP
        centered = current + round(shift / figure["delay_tap"])
        advice = (f"centered at DEL_VALUE {centered}" if centered >= 0
                  else f"centering needs the clock {-shift:.3f} ns later")
        tally.item(label,
                   {"setup": setup_worst[5], "hold": hold_worst[6]},
                   f"clock {min(row[3] for row in rows):.3f}..{max(row[4] for row in rows):.3f}  "
                   f"data {min(row[1] for row in rows):.3f}..{max(row[2] for row in rows):.3f} "
                   f"({rows[0][7]})  IDDRX1F setup/hold {rows[0][8]}  "
                   f"worst {setup_worst[0]} / {hold_worst[0]}  {advice}")


# ============================================================================
# ZBT SRAM
# ============================================================================

def slot_gaps(pattern):
    # fewest idle slots between a read and a following write, and the reverse
    pattern = pattern.upper()
    if not re.fullmatch(r"[RW-]+", pattern) or not re.search(r"[RW]", pattern):
        raise CheckError(f"slot pattern {pattern!r} is not made of R, W and -")
    slots = [(index, slot) for index, slot in enumerate(pattern) if slot != "-"]
    gaps = {}
    for position, (index, slot) in enumerate(slots):
        next_index, next_slot = slots[(position + 1) % len(slots)]
        idle = (next_index - index - 1) % len(pattern)
        if slot != next_slot:
            key = slot + next_slot
            gaps[key] = min(idle, gaps.get(key, idle))
    return gaps


def check_sram(design, figure, module, pattern, tally):
    print(f"# ---- ZBT SRAM, slot pattern {pattern}")
    period = figure["sram_period"]
    gaps = slot_gaps(pattern)
    for bank in ("a", "b"):
        prefix = f"sram_{bank}"
        try:
            clock_cell = design.graph.driver.get((design.pad(f"{prefix}_clk"), "IOLDO"))
            if clock_cell is None:
                raise CheckError(f"{prefix}_clk is not driven by an I/O register (ODDRX1F)")
            clock_root, clock_low, clock_high = design.clock(clock_cell[0], "CLK")
            pll, output = clock_root.rsplit("/", 1)
            if output != "CLKOS":
                raise CheckError(f"{prefix}_clk ODDRX1F runs on {clock_root}, not a PLL CLKOS")
            core_root = f"{pll}/CLKOP"
            steps, phase = pll_phase(module, pll, period)

            # SRAM edge at the FPGA pin, from the core edge at the PLL
            edge = (phase + clock_low + figure["t_out_min"], phase + clock_high + figure["t_out_max"])
            at_sram = (edge[0] + figure["sram_trace_min"], edge[1] + figure["sram_trace_max"])
            relative = figure["t_out_spread"] + figure["sram_mismatch"]

            # address and control
            names = [f"{prefix}_addr[{index}]" for index in range(address_width(module, prefix))]
            names += [f"{prefix}_we_n", f"{prefix}_ce_n"]
            launch = {name: design.pad_output(name, "I", core_root) for name in names}
            sources = {entry[2] for entry in launch.values()}
            setup = [(phase + clock_low - high - relative - figure["sram_tsu"], name)
                     for name, (low, high, _) in launch.items()]
            hold = [(period - figure["sram_th"] - (phase + clock_high - low + relative), name)
                    for name, (low, high, _) in launch.items()]

            # data pins
            data = [f"{prefix}_dq[{index}]" for index in range(SRAM_DW)]
            write = {name: design.pad_output(name, "I", core_root) for name in data}
            enable = {name: design.pad_output(name, "T", core_root) for name in data}
            write_setup = [(phase + clock_low - high - relative - figure["sram_tsu"], name)
                           for name, (low, high, _) in write.items()]
            write_hold = [(period - figure["sram_th"] - (phase + clock_high - low + relative), name)
                          for name, (low, high, _) in write.items()]
            turn_on = {name: (low + figure["oe_min"], high + figure["oe_max"])
                       for name, (low, high, _) in enable.items()}
            enable_setup = [(at_sram[0] - high - figure["sram_trace_max"] - figure["sram_tsu"], name)
                            for name, (low, high) in turn_on.items()]

            read_setup, read_hold = [], []
            for name in data:
                cell, (low, high), basis = design.input_register(name, 0, 0.0)
                root, capture_low, capture_high = design.clock(cell, "CLK")
                if root != core_root:
                    raise CheckError(f"{name} input register runs on {root}")
                io_setup, io_hold, _ = design.setup_hold(
                    cell, "PADDI", figure["io_in_setup"], figure["io_in_hold"])
                arrive_late = (at_sram[1] + period + figure["sram_tco"] + figure["sram_trace_max"]
                               + figure["t_in_max"] + high)
                arrive_early = (at_sram[0] + 2 * period + figure["sram_toh"]
                                + figure["sram_trace_min"] + figure["t_in_min"] + low)
                read_setup.append((3 * period + capture_low - arrive_late - io_setup, name))
                read_hold.append((arrive_early - 3 * period - capture_high - io_hold, name))

            # bus turnarounds, a positive overlap is a failure
            rows = {
                "address setup": min(setup), "address hold": min(hold),
                "write data setup": min(write_setup), "write data hold": min(write_hold),
                "write setup via enable": min(enable_setup),
                "read setup": min(read_setup), "read hold": min(read_hold),
            }
            on_min = min(low for low, _ in turn_on.values())
            off_max = max(high for _, high in turn_on.values())
            # Both are taken at the SRAM pins (I/O Timing Budget, section
            # 5.4): the FPGA driver turns on at least sram_trace_min and off
            # at most sram_trace_max after it does so at the FPGA pin.
            if "RW" in gaps:
                overlap = (at_sram[1] + figure["sram_tchz"] - (1 + gaps["RW"]) * period
                           - on_min - figure["sram_trace_min"])
                rows[f"read then write, {gaps['RW']} idle"] = (-overlap, "every dq")
            if "WR" in gaps:
                overlap = ((1 - gaps["WR"]) * period + off_max + figure["sram_trace_max"]
                           - at_sram[0] - figure["sram_tclz"])
                rows[f"write then read, {gaps['WR']} idle"] = (-overlap, "every dq")
            if gaps.get("WR", 0) >= 1:
                # The last write of a group counts as valid only while its
                # driver is on, which ends one cycle after its data.
                rows["write data hold, last write"] = (
                    period + on_min + figure["sram_trace_min"] - at_sram[1] - figure["sram_th"],
                    "every dq")
        except CheckError as error:
            tally.fail(f"sram {bank}", str(error))
            continue

        print(f"# sram {bank}: phase {steps} steps = {phase:.3f} ns, clock insertion "
              f"{clock_low:.3f}..{clock_high:.3f}, SRAM edge at its pin {at_sram[0]:.3f}.."
              f"{at_sram[1]:.3f}, outputs from {', '.join(sorted(sources | {e[2] for e in enable.values()}))}"
              f" + assumed t_out and buffer enable")
        for label, (margin, pin) in rows.items():
            tally.item(f"sram {bank} {label}", {"margin": margin}, f"worst {pin}")


def address_width(module, prefix):
    entry = module["ports"].get(f"{prefix}_addr")
    if entry is None:
        raise CheckError(f"{prefix}_addr is not a port of the netlist")
    return len(entry["bits"])


# ============================================================================
# USB FIFO bridge
# ============================================================================

def check_usb(design, figure, taps, tally):
    print("# ---- USB FIFO bridge")
    period = figure["usb_period"]
    try:
        root = f"{design.pad('usb_clk')}/O"
    except CheckError as error:
        tally.fail("usb", str(error))
        return

    # bridge to FPGA
    for name in [f"usb_data[{bit}]" for bit in range(8)] + ["usb_rxf_n", "usb_txe_n"]:
        label = f"usb receive {name}"
        try:
            endpoints = design.endpoints_of(name)
            if not endpoints:
                raise CheckError("reaches no register")
            setups, holds = [], []
            line = taps.get(name, 0) * figure["delay_tap"]
            for cell, data, reference, low, high, setup, hold in endpoints:
                low, high = low + line, high + line
                capture_root, capture_low, capture_high = design.clock(cell, reference)
                if capture_root != root:
                    raise CheckError(f"{cell}/{data} is captured on {capture_root}")
                setups.append(period + figure["usb_trace_min"] + capture_low
                              - figure["usb_tco_max"] - figure["usb_trace_max"] - high
                              - figure["buffer_mismatch"] - (setup[1] if setup else 0.0))
                holds.append(figure["usb_tco_min"] + figure["usb_trace_min"] + low
                             - figure["buffer_mismatch"] - figure["usb_trace_max"]
                             - capture_high - (hold[1] if hold else 0.0))
        except CheckError as error:
            tally.fail(label, str(error))
            continue
        tally.item(label, {"setup": min(setups), "hold": min(holds)},
                   f"{len(endpoints)} registers, {taps.get(name, 0)} taps assumed")

    # FPGA to bridge
    for name in [f"usb_data[{bit}]" for bit in range(8)] + ["usb_rd_n", "usb_wr_n", "usb_oe_n"]:
        label = f"usb transmit {name}"
        try:
            low, high, source = design.pad_output(name, "I", root)
        except CheckError as error:
            tally.fail(label, str(error))
            continue
        early = figure["usb_trace_min"] + figure["t_in_min"] + low + figure["t_out_min"] \
            + figure["usb_trace_min"]
        late = figure["usb_trace_max"] + figure["t_in_max"] + high + figure["t_out_max"] \
            + figure["usb_trace_max"]
        tally.item(label, {"setup": period - figure["usb_setup"] - late,
                           "hold": early - figure["usb_hold"]},
                   f"launch {low:.3f}..{high:.3f} ({source}) + assumed buffers")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Check the RGMII, SRAM and USB windows of a routed build.")
    parser.add_argument("sdf", help="SDF written by nextpnr-ecp5 --sdf")
    parser.add_argument("netlist", help="synthesized JSON given to nextpnr")
    parser.add_argument("--slots", default="RRR-WWW-",
                        help="SRAM slot pattern, R read, W write, - idle (default RRR-WWW-)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=NS",
                        help="replace one figure of the table")
    parser.add_argument("--only", default="rgmii,sram,usb",
                        help="comma-separated interfaces to check")
    arguments = parser.parse_args()
    tally = Tally()

    try:
        figure = {name: value for name, value, _, _ in FIGURES}
        basis = {name: kind for name, _, kind, _ in FIGURES}
        for entry in arguments.set:
            name, _, value = entry.partition("=")
            if name not in figure:
                raise CheckError(f"--set {name}: no such figure")
            figure[name] = float(value)
            basis[name] = "set on the command line"
        print("# ---- figures (ns)")
        for name, _, _, meaning in FIGURES:
            print(f"# {name:18s} {figure[name]:8.3f}  {basis[name]:24s} {meaning}")

        sys.setrecursionlimit(1_000_000)
        delays = sdf.read(arguments.sdf)
        if delays.unknown:
            raise CheckError(f"SDF constructs not understood: {', '.join(sorted(delays.unknown)[:5])}")
        module = read_netlist(arguments.netlist)
        design = Design(delays)
        design.name_pads(module)
        taps = delay_taps(module)
        wanted = set(arguments.only.split(","))
        if wanted - {"rgmii", "sram", "usb"}:
            raise CheckError(f"--only {arguments.only}: unknown interface")
        if "rgmii" in wanted:
            check_rgmii(design, figure, taps, tally)
        if "sram" in wanted:
            check_sram(design, figure, module, arguments.slots, tally)
        if "usb" in wanted:
            check_usb(design, figure, taps, tally)
    except Exception as error:
        print(f"FAIL check_io_window: {type(error).__name__}: {error}")
        tally.failed += 1

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 and tally.passed else 1


if __name__ == "__main__":
    # deep logic cones recurse far, so the check runs on a thread with a large stack
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
