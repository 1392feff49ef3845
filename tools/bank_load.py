#!/usr/bin/env python3
# ============================================================================
# bank_load.py : SRAM bank occupancy over a case's line-rate window
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.case import CaseError, read_case  # noqa: E402
from model.overload import read_sent  # noqa: E402
from model.reference import Analyzer, GLOBAL_COUNTER  # noqa: E402

CORE_HZ = 90e6
EFFICIENCY = 0.7


def read_bins(path):
    """[(start_ns, cycles, reads, writes)] and the bin width of one SRAM."""
    if not os.path.exists(path):
        raise CaseError(f"missing file {path}")
    rows = []
    width = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields:
                continue
            if fields[0] == "#":
                if "per" in fields:
                    width = float(fields[fields.index("per") + 1])
                continue
            try:
                start, cycles, reads, writes = (float(fields[0]), *map(int, fields[1:]))
            except ValueError:
                raise CaseError(f"{path}:{number}: expected '<start_ns> <cycles> <reads> <writes>'") from None
            rows.append((start, cycles, reads, writes))
    if width is None or not rows:
        raise CaseError(f"{path}: no bin width or no bins")
    return rows, width


def traffic_windows(case, sent, gap_ns=None):
    """First preamble to the end of the last frame, from the PHY records
    where present. With gap_ns, one window per burst: a frame that starts
    more than gap_ns after the end of every earlier frame opens a new one."""
    spans = []
    for frame in case.frames:
        start = sent.get(frame.port, {}).get(frame.line, (frame.start,))[0]
        spans.append((start, start + frame.wire_ns))
    if not spans:
        raise CaseError("the case has no frames")
    spans.sort()
    windows = [list(spans[0])]
    for start, end in spans[1:]:
        if gap_ns is not None and start > windows[-1][1] + gap_ns:
            windows.append([start, end])
        else:
            windows[-1][1] = max(windows[-1][1], end)
    return [tuple(window) for window in windows]


def offered_rmw(case, variant, begin, end):
    """RMWs per bank that the model applies for the frames that start and
    end inside the window. Earlier frames still allocate their flows."""
    analyzer = Analyzer(variant, case.params.get("clear_span_log2", 20))
    counters = analyzer.global_counters
    total = [0, 0]
    for frame in sorted(case.frames, key=lambda frame: frame.end):
        before = [counters[GLOBAL_COUNTER["rmw_0"] + bank] for bank in (0, 1)]
        analyzer.receive(frame.port, frame.data, frame.rxer_pos)
        if frame.start >= begin and frame.end <= end:
            for bank in (0, 1):
                total[bank] += counters[GLOBAL_COUNTER["rmw_0"] + bank] - before[bank]
    return total


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tools/bank_load.py",
                                     description="Occupancy of each SRAM bank over the line-rate window of a run.")
    parser.add_argument("case_dir")
    parser.add_argument("run_dir")
    parser.add_argument("--variant", choices=("A", "B"), default="A")
    parser.add_argument("--begin-ns", type=float, help="window start instead of the first preamble")
    parser.add_argument("--end-ns", type=float, help="window end instead of the end of the last frame")

    parser.add_argument("--bursts", action="store_true",
                        help="one window per burst of traffic (gaps over 100 us)")
    args = parser.parse_args(argv)

    try:
        case = read_case(args.case_dir)
        windows = traffic_windows(case, read_sent(args.run_dir), 100_000 if args.bursts else None)
        banks = [read_bins(os.path.join(args.run_dir, f"sram_{name}_bins.txt")) for name in ("a", "b")]
    except CaseError as error:
        print(f"error: {error}")
        return 1
    if args.begin_ns is not None or args.end_ns is not None:
        if len(windows) != 1:
            print("error: --begin-ns and --end-ns take one window, not --bursts")
            return 1
        begin, end = windows[0]
        windows = [(begin if args.begin_ns is None else args.begin_ns,
                    end if args.end_ns is None else args.end_ns)]
    status = 0
    for begin, end in windows:
        status |= report(case, args.variant, banks, begin, end)
    return status


def report(case, variant, banks, begin, end):
    """Print the occupancy of both banks between begin and end; 1 on error."""
    rmw = offered_rmw(case, variant, begin - 1000, end + 1000)

    print(f"{case.name}, variant {variant}: window from {begin:.0f} to {end:.0f} ns")
    print(f"{'Bank':6}{'Window (ns)':>24}{'Cycles':>10}{'Reads':>10}{'Writes':>10}"
          f"{'Occupancy':>11}{'Read share':>12}{'Per 63 M':>10}{'Model':>9}")
    for bank, (name, (rows, width)) in enumerate(zip(("a", "b"), banks)):
        inside = [row for row in rows if row[0] >= begin and row[0] + width <= end]
        if not inside:
            print(f"error: sram_{name}_bins.txt has no whole bin between {begin:.0f} and {end:.0f} ns")
            return 1
        cycles = sum(row[1] for row in inside)
        reads = sum(row[2] for row in inside)
        writes = sum(row[3] for row in inside)
        occupancy = (reads + writes) / cycles
        span = (inside[-1][0] + width - inside[0][0]) * 1e-9
        model = 2 * rmw[bank] / ((end - begin) * 1e-9 * CORE_HZ)
        window = f"{inside[0][0]:.0f}..{inside[-1][0] + width:.0f}"
        print(f"{name:6}{window:>24}{cycles:>10}{reads:>10}{writes:>10}{occupancy:>11.2%}"
              f"{reads / max(1, reads + writes):>12.2%}{occupancy / EFFICIENCY:>10.2%}{model:>9.2%}")
        if abs(cycles / span - CORE_HZ) > 0.01 * CORE_HZ:
            print(f"error: bank {name} counted {cycles / span / 1e6:.2f} M cycles/s, not 90 M")
            return 1
    return 0

if __name__ == "__main__":
    sys.exit(main())
