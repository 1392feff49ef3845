# ============================================================================
# report.py : file set of one epoch readout
# ============================================================================

import csv
import ipaddress
from bisect import bisect_left
from itertools import accumulate
from pathlib import Path

from . import registers as reg
from .records import BANKS_BODY, BINS, WORDS, bank_words, split_entry

KEY_COLUMNS = ["src_ip", "dst_ip", "src_port", "dst_port", "protocol"]
EPOCH_COLUMNS = ["epoch", "tag", "flow_limit", "flags", "incomplete", "begin_byte", "end_byte",
                 "begin_ns", "end_ns", "flows", "errors"]
HOP_COLUMNS = (["epoch", "flow"] + KEY_COLUMNS + ["hop"]
               + [f"queue_bin_{index}" for index in range(BINS)]
               + [f"link_bin_{index}" for index in range(BINS)]
               + ["queue_max_code", "queue_max_ns", "link_max_code", "link_max_ns"])
TRACKER_COLUMNS = ["epoch", "group", "rank", "latency_ns", "unplaced", "flow"] + KEY_COLUMNS + ["stamp"]
COUNTER_COLUMNS = ["epoch", "address", "port", "name", "value"]
LATENCY_COLUMNS = (["epoch", "flow"] + KEY_COLUMNS
                   + ["hop", "packets", "queue_median_from_ns", "queue_median_below_ns",
                      "queue_p99_from_ns", "queue_p99_below_ns", "queue_max_ns", "link_packets",
                      "link_median_from_ns", "link_median_below_ns", "link_p99_from_ns",
                      "link_p99_below_ns", "link_max_ns"])
QUEUE_RANK_COLUMNS = (["rank", "epoch", "flow"] + KEY_COLUMNS
                      + ["hop", "packets", "queue_p99_from_ns", "queue_p99_below_ns", "queue_max_ns"])
LINK_RANK_COLUMNS = (["rank", "epoch", "flow"] + KEY_COLUMNS
                     + ["from_hop", "to_hop", "link_packets", "link_p99_from_ns", "link_p99_below_ns",
                        "link_max_ns"])
LOST_COLUMNS = ["epoch", "counter", "port", "value"]

BLANK_KEY = ",,,,"
BIN_FROM = ["0"] + [str(128 << index) for index in range(1, BINS)]
BIN_BELOW = [str(256 << index) for index in range(BINS - 1)] + [""]
EDGES = [f"{low},{high}" for low, high in zip(BIN_FROM, BIN_BELOW)]


# ============================================================================
# Definitions
# ============================================================================

def key_text(key):
    value = int.from_bytes(key, "big")
    return (f"{ipaddress.IPv4Address(value >> 72)},{ipaddress.IPv4Address((value >> 40) & 0xFFFFFFFF)},"
            f"{(value >> 24) & 0xFFFF},{(value >> 8) & 0xFFFF},{value & 0xFF}")


# ============================================================================
# Tables
# ============================================================================

def hop_tables(epoch, number, keys):
    """Rows of hops.csv and latency.csv, and the unsorted rank entries.

    The percentile p of a histogram of N packets lies in the bin that holds
    sample ceil(p N), counted from 1, found by bisection of the running sums."""
    block = epoch.banks
    count = len(block) // BANKS_BODY
    words = bank_words(block, count)
    text = list(map(str, words))
    flows = [high << 8 | low for high, low in zip(block[0::BANKS_BODY], block[1::BANKS_BODY])]
    hops = block[2::BANKS_BODY]
    edges = EDGES

    hop_rows, latency_rows, queue_order, link_order = [], [], [], []
    hop_row, latency_row = hop_rows.append, latency_rows.append
    prefix_flow, prefix = None, None
    for index in range(count):
        flow = flows[index]
        hop = hops[index]
        if flow != prefix_flow:
            prefix_flow = flow
            prefix = f"{number},{flow},{keys.get(flow, BLANK_KEY)},"
        base = WORDS * index
        if (hop ^ flow) & 1:
            queue_start, link_start = base + 16, base
        else:
            queue_start, link_start = base, base + 16
        maxima = words[link_start + 14] if hop == 0 else words[queue_start + 14]
        queue_code = maxima >> 18
        link_code = maxima & 0x3FFFF
        queue_ns = queue_code if queue_code < 16384 else (queue_code & 0x3FFF) << (queue_code >> 14)
        link_ns = link_code if link_code < 16384 else (link_code & 0x3FFF) << (link_code >> 14)
        head = f"{prefix}{hop},"
        hop_row(f"{head}{','.join(text[queue_start:queue_start + BINS])},"
                f"{','.join(text[link_start:link_start + BINS])},"
                f"{queue_code},{queue_ns},{link_code},{link_ns}\n")

        running = list(accumulate(words[queue_start:queue_start + BINS]))
        packets = running[-1]
        if packets:
            p99 = bisect_left(running, -(-99 * packets // 100))
            row = f"{head}{packets},{edges[bisect_left(running, (packets + 1) // 2)]},{edges[p99]},{queue_ns}"
            queue_order.append((-p99, -queue_code, flow, hop, f"{head}{packets},{edges[p99]},{queue_ns}\n"))
        else:
            row = f"{head}0,,,,,{queue_ns}"
        if hop:
            running = list(accumulate(words[link_start:link_start + BINS]))
            packets = running[-1]
            if packets:
                p99 = bisect_left(running, -(-99 * packets // 100))
                latency_row(f"{row},{packets},{edges[bisect_left(running, (packets + 1) // 2)]},{edges[p99]},"
                            f"{link_ns}\n")
                link_order.append((-p99, -link_code, flow, hop,
                                   f"{prefix}{hop - 1},{hop},{packets},{edges[p99]},{link_ns}\n"))
            else:
                latency_row(f"{row},0,,,,,{link_ns}\n")
        else:
            latency_row(f"{row},,,,,,\n")
    return flows, hop_rows, latency_rows, queue_order, link_order


def ranked(order):
    order.sort()
    return [f"{rank},{entry[4]}" for rank, entry in enumerate(order, 1)]


def tracker_rows(epoch, number, keys):
    rows = []
    for group in sorted(epoch.trackers):
        for rank, entry in enumerate(sorted(epoch.trackers[group], reverse=True), 1):
            latency, unplaced, flow, stamp = split_entry(entry)
            if unplaced:
                rows.append(f"{number},{group},{rank},{latency},1,,{BLANK_KEY},{stamp}\n")
            else:
                rows.append(f"{number},{group},{rank},{latency},0,{flow},{keys.get(flow, BLANK_KEY)},{stamp}\n")
    return rows


def counter_rows(epoch, number):
    rows, lost = [], []
    for (address, port, name), value in zip(reg.COUNTERS, epoch.counters or ()):
        port_text = "" if port is None else str(port)
        rows.append(f"{number},0x{address:04X},{port_text},{name},{value}\n")
        if value and name in reg.LOST_COUNTERS:
            lost.append(f"{number},{name},{port_text},{value}\n")
    if epoch.incomplete:
        lost.append(f"{number},incomplete,,1\n")
    return rows, lost


# ============================================================================
# Files
# ============================================================================

def write_table(path, columns, rows):
    with open(path, "w", newline="") as handle:
        handle.write(",".join(columns) + "\n")
        handle.write("".join(rows))


def epoch_row(epoch, flows):
    def cell(value):
        return "" if value is None else value
    return [epoch.epoch, epoch.tag, epoch.flow_limit, cell(epoch.flags), int(epoch.incomplete),
            cell(epoch.begin_byte), cell(epoch.end_byte), cell(epoch.begin_ns), cell(epoch.end_ns),
            flows, "; ".join(epoch.errors)]


def write_epoch(folder, epoch, status="whole"):
    """Write the file set of one epoch readout into `folder`."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    number = epoch.epoch
    keys = {flow: key_text(key) for flow, key in epoch.keys.items()}

    flows, hop_rows, latency_rows, queue_order, link_order = hop_tables(epoch, number, keys)
    queue_rows = ranked(queue_order)
    link_rows = ranked(link_order)
    trackers = tracker_rows(epoch, number, keys)
    counters, lost = counter_rows(epoch, number)
    flow_count = len(set(flows) | set(epoch.keys))

    with open(folder / "epochs.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(EPOCH_COLUMNS)
        writer.writerow(epoch_row(epoch, flow_count))
    write_table(folder / "hops.csv", HOP_COLUMNS, hop_rows)
    write_table(folder / "trackers.csv", TRACKER_COLUMNS, trackers)
    write_table(folder / "counters.csv", COUNTER_COLUMNS, counters)
    write_table(folder / "latency.csv", LATENCY_COLUMNS, latency_rows)
    write_table(folder / "queue_rank.csv", QUEUE_RANK_COLUMNS, queue_rows)
    write_table(folder / "link_rank.csv", LINK_RANK_COLUMNS, link_rows)
    write_table(folder / "lost.csv", LOST_COLUMNS, lost)
    (folder / "summary.txt").write_text(summary(epoch, status, flow_count, count_hops(epoch),
                                                queue_rows, link_rows, trackers, lost))
    return folder


def count_hops(epoch):
    return len(epoch.banks) // BANKS_BODY


# ============================================================================
# Summary
# ============================================================================

def fields(row, columns):
    return dict(zip(columns, row.rstrip("\n").split(",")))


def flow_name(row):
    if not row["src_ip"]:
        return f"flow {row['flow']}"
    return (f"flow {row['flow']} {row['src_ip']}:{row['src_port']} > {row['dst_ip']}:{row['dst_port']} "
            f"proto {row['protocol']}")


def summary(epoch, status, flow_count, hop_count, queue_rows, link_rows, trackers, lost):
    lines = [f"epoch {epoch.epoch} tag {epoch.tag}: {status}, {flow_count} flows, {hop_count} hops, "
             f"{len(epoch.trackers)} tracker lists",
             "",
             "Hops are named by flow key and hop index, because the device keeps no switch IDs.",
             "Delays are bin ranges in ns. The bins bound a percentile and do not give it.",
             "",
             "Largest queue delay (p99 range, max):"]
    for text in queue_rows[:10]:
        row = fields(text, QUEUE_RANK_COLUMNS)
        lines.append(f"  {row['rank']:>3s}  {flow_name(row)} hop {row['hop']}: "
                     f"{row['queue_p99_from_ns']}..{row['queue_p99_below_ns']} ns, max {row['queue_max_ns']} ns, "
                     f"{row['packets']} packets")
    lines += ["", "Largest link delay (p99 range, max):"]
    for text in link_rows[:10]:
        row = fields(text, LINK_RANK_COLUMNS)
        lines.append(f"  {row['rank']:>3s}  {flow_name(row)} hop {row['from_hop']} to {row['to_hop']}: "
                     f"{row['link_p99_from_ns']}..{row['link_p99_below_ns']} ns, max {row['link_max_ns']} ns, "
                     f"{row['link_packets']} packets")
    lines += ["", "Largest end-to-end latency of each tracker group:"]
    for text in trackers:
        row = fields(text, TRACKER_COLUMNS)
        if row["rank"] == "1":
            who = "unplaced flow" if row["unplaced"] == "1" else flow_name(row)
            lines.append(f"  group {int(row['group']):2d}: {row['latency_ns']} ns, {who}")
    lines.append("")
    if lost:
        lines.append("LOST DATA:")
        for text in lost:
            row = fields(text, LOST_COLUMNS)
            port = f" port {row['port']}" if row["port"] else ""
            lines.append(f"  {row['counter']}{port}: {row['value']}")
    else:
        lines.append("No counter shows lost data.")
    return "\n".join(lines) + "\n"
