#!/usr/bin/env python3
# ============================================================================
# pnr_table.py : per-seed table of the routed builds and their checks
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CLOCKS = [
    ("clk_core", "core"),
    ("clk_tx", "tx"),
    ("usb_clk$TRELLIS_IO_IN", "usb"),
]
RX_CLOCKS = [f"rgmii_rxc[{port}]$TRELLIS_IO_IN" for port in range(8)]


class TableError(Exception):
    pass


def read(run, name):
    path = run / name
    if not path.exists():
        raise TableError(f"{path} is missing")
    return path.read_text()


def verdict(text, path):
    found = re.findall(r"^(\d+) passed, (\d+) failed$", text, flags=re.MULTILINE)
    if not found:
        raise TableError(f"{path} has no final 'N passed, M failed' line")
    passed, failed = map(int, found[-1])
    return passed, failed


def timing(run):
    text = read(run, "check_timing.txt")
    achieved = {}
    for line in text.splitlines():
        found = re.match(r"(\S+)\s+target\s+[\d.]+\s+constrained\s+[\d.]+\s+achieved\s+([\d.]+)", line)
        if found:
            achieved[found.group(1)] = float(found.group(2))
    _, failed = verdict(text, run / "check_timing.txt")
    cells = []
    for clock, _ in CLOCKS:
        if clock not in achieved:
            raise TableError(f"{run}: {clock} missing from check_timing.txt")
        cells.append(f"{achieved[clock]:.1f}")
    missing = [clock for clock in RX_CLOCKS if clock not in achieved]
    if missing:
        raise TableError(f"{run}: {missing[0]} missing from check_timing.txt")
    cells.append(f"{min(achieved[clock] for clock in RX_CLOCKS):.1f}")
    return cells, failed


def hold(run):
    text = read(run, "check_hold.txt")
    slacks = [float(value) for value in re.findall(r"worst hold slack\s+(-?[\d.]+) ns", text)]
    _, failed = verdict(text, run / "check_hold.txt")
    if not slacks:
        raise TableError(f"{run}: check_hold.txt has no slack")
    unchecked = arcless(run, text)
    unchecked += ram_outputs(run, text)
    hold_cell = f"{min(slacks):.3f}"
    if unchecked:
        hold_cell += f", {unchecked} outputs unchecked"
    return hold_cell, failed


def ram_outputs(run, text):
    # The section of distributed RAM read outputs must be there, and its
    # named lines must agree with its totals. Returns the number left open.
    found = re.search(r"^# distributed RAM read outputs\n(.*?)^# end of distributed RAM read outputs: "
                      r"(\d+) outputs, (\d+) timed, (\d+) read on other clock roots only, "
                      r"(\d+) unconnected, (\d+) reaching no hold check$",
                      text, flags=re.MULTILINE | re.DOTALL)
    if not found:
        raise TableError(f"{run}: check_hold.txt has no section of distributed RAM read outputs")
    total, timed, cross, unused, open_count = map(int, found.groups()[1:])
    lines = found.group(1).splitlines()
    named_cross = sum(1 for line in lines if line.startswith("cross ram "))
    named_open = sum(1 for line in lines if line.startswith("open ram "))
    per_root = sum(int(count.group(1)) for line in lines
                   for count in [re.match(r"(?:ok  |FAIL) ram \S+\s+(\d+) outputs ", line)] if count)
    if timed + cross + unused + open_count != total or per_root != timed:
        raise TableError(f"{run}: check_hold.txt counts {timed} timed ({per_root} by clock root), "
                         f"{cross} crossing, {unused} unconnected and {open_count} open "
                         f"RAM outputs of {total}")
    if named_cross != cross or named_open != open_count:
        raise TableError(f"{run}: check_hold.txt names {named_cross} crossing and {named_open} "
                         f"open RAM outputs of {cross} and {open_count}")
    return open_count


def arcless(run, text):
    # The section of logic outputs without an SDF arc must be there and
    # agree with its own totals. Returns the number left unchecked.
    found = re.search(r"^# outputs without an SDF arc\n(.*?)^# end of outputs without an SDF arc: "
                      r"(\d+) constant, (\d+) bounded, (\d+) unchecked, (\d+) unknown$",
                      text, flags=re.MULTILINE | re.DOTALL)
    if not found:
        raise TableError(f"{run}: check_hold.txt has no section of outputs without an SDF arc")
    outcomes = ("constant", "bounded", "unchecked", "unknown")
    listed = dict.fromkeys(outcomes, 0)
    named = dict.fromkeys(outcomes, 0)
    for line in found.group(1).splitlines():
        group = re.match(r"arcless (\w+)\s+\S+\s+\S+\s+(\d+)  \S", line)
        if group and group.group(1) in listed:
            listed[group.group(1)] += int(group.group(2))
            continue
        name = re.match(r"(?:ok   bounded|FAIL bounded|open unchecked|FAIL unknown)\s+\S+/\S+  ", line)
        if name:
            named[line.split()[1]] += 1
            continue
        raise TableError(f"{run}: check_hold.txt line not understood: {line}")
    totals = dict(zip(outcomes, map(int, found.groups()[1:])))
    if listed != totals:
        raise TableError(f"{run}: check_hold.txt lists {listed} outputs without an arc, "
                         f"its total says {totals}")
    for outcome in ("bounded", "unchecked", "unknown"):
        if named[outcome] != totals[outcome]:
            raise TableError(f"{run}: check_hold.txt names {named[outcome]} {outcome} outputs "
                             f"of {totals[outcome]}")
    return totals["unchecked"]


def crossings(run):
    text = read(run, "check_crossings.txt")
    gray = [float(value) for value in re.findall(r"pointer\s+\d+ bits\s+worst\s+([\d.]+) ns", text)]
    single = [float(value) for value in re.findall(r"^ok   (?:sync|reset) .* worst\s+([\d.]+) ns", text,
                                                     flags=re.MULTILINE)]
    _, failed = verdict(text, run / "check_crossings.txt")
    gray_text = f"{len(gray)} / {max(gray):.2f}" if gray else "none"
    return gray_text, f"{len(single)}", failed


def io_window(run):
    text = read(run, "check_io_window.txt")
    rgmii = [min(float(setup), float(hold)) for setup, hold in
             re.findall(r"rgmii port \d\s+setup\s+(-?[\d.]+)\s+hold\s+(-?[\d.]+)", text)]
    sram = [float(value) for value in re.findall(r"sram [ab] .*margin\s+(-?[\d.]+)", text)]
    turn = [float(value) for value in re.findall(r"sram [ab] (?:read then write|write then read).*margin\s+(-?[\d.]+)", text)]
    usb = [min(float(setup), float(hold)) for setup, hold in
           re.findall(r"usb (?:receive|transmit) \S+\s+setup\s+(-?[\d.]+)\s+hold\s+(-?[\d.]+)", text)]
    _, failed = verdict(text, run / "check_io_window.txt")

    def low(values):
        return f"{min(values):.2f}" if values else "missing"

    return [low(rgmii), low(sram), low(turn), low(usb)], failed


def fill(run):
    text = read(run, "check_fill.txt")
    values = [float(value) for value in re.findall(r"of\s+\d+\s+([\d.]+)%", text)]
    _, failed = verdict(text, run / "check_fill.txt")
    return f"{max(values):.1f}%" if values else "missing", failed


def row(run):
    seconds = read(run, "seconds.txt").strip()
    cells, failures = [], 0
    try:
        clock_cells, failed = timing(run)
    except TableError:
        log = read(run, "nextpnr.log")
        found = re.findall(r"ERROR: Max frequency for clock\s+'([^']+)': ([\d.]+) MHz", log)
        if not found:
            raise
        name, value = found[-1]
        return [f"{name.replace('$glbnet$', '')} {value} MHz, not routed to the end"], 1, seconds
    cells += clock_cells
    failures += failed
    hold_cell, failed = hold(run)
    cells.append(hold_cell)
    failures += failed
    gray, single, failed = crossings(run)
    cells += [gray, single]
    failures += failed
    windows, failed = io_window(run)
    cells += windows
    failures += failed
    fill_cell, failed = fill(run)
    cells.append(fill_cell)
    failures += failed
    return cells, failures, seconds


def main():
    parser = argparse.ArgumentParser(description="Tabulate the routed builds of both variants.")
    parser.add_argument("--suffix", default="", help="run folder suffix, for example _r3")
    parser.add_argument("--root", default="build/pnr")
    arguments = parser.parse_args()

    header = ["Build", "core MHz", "tx MHz", "usb MHz", "rx MHz, worst", "hold, ns",
              "Gray buses / worst ns", "single-bit", "RGMII, ns", "SRAM, ns", "turnaround, ns",
              "USB, ns", "fill", "seconds", "result"]
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    status = 0
    for variant in ("a", "b"):
        for seed in (1, 2, 3, 4):
            run = Path(arguments.root) / f"{variant}_s{seed}{arguments.suffix}"
            name = f"{variant.upper()} seed {seed}"
            try:
                cells, failures, seconds = row(run)
            except TableError as error:
                status = 1
                print(f"| {name} | {error} |" + " |" * (len(header) - 2))
                continue
            result = "pass" if failures == 0 else f"{failures} failed"
            status |= failures != 0
            cells = cells + [""] * (len(header) - 3 - len(cells))
            print(f"| {name} | " + " | ".join(cells) + f" | {seconds} | {result} |")
    return status


if __name__ == "__main__":
    sys.exit(main())
