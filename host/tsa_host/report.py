# ============================================================================
# report.py : file set of one epoch readout
# ============================================================================

import csv
import ipaddress
from pathlib import Path

from . import registers as reg
from .records import BINS, hop_view, max_ns, split_entry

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


# ============================================================================
# Definitions
# ============================================================================

def key_fields(key):
    if key is None:
        return dict.fromkeys(KEY_COLUMNS)
    value = int.from_bytes(key, "big")
    return {"src_ip": str(ipaddress.IPv4Address(value >> 72)),
            "dst_ip": str(ipaddress.IPv4Address((value >> 40) & 0xFFFFFFFF)),
            "src_port": (value >> 24) & 0xFFFF,
            "dst_port": (value >> 8) & 0xFFFF,
            "protocol": value & 0xFF}


def bin_edges(index):
    low = 0 if index == 0 else 128 << index
    high = None if index == BINS - 1 else 256 << index
    return low, high


def percentile_bin(bins, numerator, denominator):
    """Bin holding sample ceil(p x N) counted from 1, p = numerator / denominator."""
    total = sum(bins)
    if total == 0:
        return None
    sample = -(-total * numerator // denominator)
    running = 0
    for index, count in enumerate(bins):
        running += count
        if running >= sample:
            return index
    return BINS - 1


def side(bins):
    median = percentile_bin(bins, 1, 2)
    p99 = percentile_bin(bins, 99, 100)
    empty = (None, None)
    return (sum(bins), bin_edges(median) if median is not None else empty,
            bin_edges(p99) if p99 is not None else empty, p99)


# ============================================================================
# Tables
# ============================================================================

def tables(epoch):
    number = epoch.epoch
    keys = {flow: key_fields(key) for flow, key in epoch.keys.items()}
    blank = key_fields(None)
    flows = sorted(set(epoch.keys) | {flow for flow, _ in epoch.banks})
    out = {name: [] for name in ("epochs", "hops", "trackers", "counters", "latency",
                                 "queue_rank", "link_rank", "lost")}

    incomplete = epoch.flags is None or bool(epoch.flags & 1)
    out["epochs"].append({"epoch": number, "tag": epoch.tag, "flow_limit": epoch.flow_limit,
                          "flags": epoch.flags, "incomplete": int(incomplete),
                          "begin_byte": epoch.begin_byte, "end_byte": epoch.end_byte,
                          "begin_ns": None, "end_ns": None, "flows": len(flows),
                          "errors": "; ".join(epoch.errors)})

    queue_order, link_order = [], []
    for flow, hop in sorted(epoch.banks):
        key = keys.get(flow, blank)
        queue, link, queue_code, link_code = hop_view(flow, hop, epoch.banks[flow, hop])
        row = {"epoch": number, "flow": flow, **key, "hop": hop}
        row.update({f"queue_bin_{index}": value for index, value in enumerate(queue)})
        row.update({f"link_bin_{index}": value for index, value in enumerate(link)})
        row.update({"queue_max_code": queue_code, "queue_max_ns": max_ns(queue_code),
                    "link_max_code": link_code, "link_max_ns": max_ns(link_code)})
        out["hops"].append(row)

        packets, median, p99, p99_bin = side(queue)
        latency = {"epoch": number, "flow": flow, **key, "hop": hop, "packets": packets,
                   "queue_median_from_ns": median[0], "queue_median_below_ns": median[1],
                   "queue_p99_from_ns": p99[0], "queue_p99_below_ns": p99[1],
                   "queue_max_ns": max_ns(queue_code)}
        if packets:
            queue_order.append(((-p99_bin, -queue_code, flow, hop),
                                {"epoch": number, "flow": flow, **key, "hop": hop, "packets": packets,
                                 "queue_p99_from_ns": p99[0], "queue_p99_below_ns": p99[1],
                                 "queue_max_ns": max_ns(queue_code)}))
        if hop:
            link_packets, median, p99, p99_bin = side(link)
            latency.update({"link_packets": link_packets, "link_median_from_ns": median[0],
                            "link_median_below_ns": median[1], "link_p99_from_ns": p99[0],
                            "link_p99_below_ns": p99[1], "link_max_ns": max_ns(link_code)})
            if link_packets:
                link_order.append(((-p99_bin, -link_code, flow, hop),
                                   {"epoch": number, "flow": flow, **key, "from_hop": hop - 1, "to_hop": hop,
                                    "link_packets": link_packets, "link_p99_from_ns": p99[0],
                                    "link_p99_below_ns": p99[1], "link_max_ns": max_ns(link_code)}))
        out["latency"].append(latency)

    for name, order in (("queue_rank", queue_order), ("link_rank", link_order)):
        for rank, (_, row) in enumerate(sorted(order, key=lambda item: item[0]), 1):
            out[name].append({"rank": rank, **row})

    for group in sorted(epoch.trackers):
        for rank, entry in enumerate(sorted(epoch.trackers[group], reverse=True), 1):
            latency, unplaced, flow, stamp = split_entry(entry)
            flow = None if unplaced else flow
            out["trackers"].append({"epoch": number, "group": group, "rank": rank, "latency_ns": latency,
                                    "unplaced": unplaced, "flow": flow, **keys.get(flow, blank),
                                    "stamp": stamp})

    for (address, port, name), value in zip(reg.COUNTERS, epoch.counters or ()):
        out["counters"].append({"epoch": number, "address": f"0x{address:04X}", "port": port,
                                "name": name, "value": value})
        if name in reg.LOST_COUNTERS and value:
            out["lost"].append({"epoch": number, "counter": name, "port": port, "value": value})
    if incomplete:
        out["lost"].append({"epoch": number, "counter": "incomplete", "port": None, "value": 1})
    return out


# ============================================================================
# Files
# ============================================================================

COLUMNS = {"epochs": EPOCH_COLUMNS, "hops": HOP_COLUMNS, "trackers": TRACKER_COLUMNS,
           "counters": COUNTER_COLUMNS, "latency": LATENCY_COLUMNS, "queue_rank": QUEUE_RANK_COLUMNS,
           "link_rank": LINK_RANK_COLUMNS, "lost": LOST_COLUMNS}


def summary(epoch, out, status):
    rows = out["epochs"][0]
    lines = [f"epoch {epoch.epoch} tag {epoch.tag}: {status}, {rows['flows']} flows, "
             f"{len(epoch.banks)} hops, {len(epoch.trackers)} tracker lists"]
    if epoch.errors:
        lines.append("errors: " + "; ".join(epoch.errors))
    lines.append("")
    lines.append("Hops are named by flow key and hop index, because the device keeps no switch IDs.")
    lines.append("Delays are bin ranges in ns: the bins bound a percentile and do not give it.")

    def flow_name(row):
        if row["src_ip"] is None:
            return f"flow {row['flow']}"
        return (f"flow {row['flow']} {row['src_ip']}:{row['src_port']} > {row['dst_ip']}:{row['dst_port']} "
                f"proto {row['protocol']}")

    def span(low, high):
        return f"{low}.." + ("" if high is None else f"{high}")

    lines.append("")
    lines.append("Largest queue delay (p99 range, max):")
    for row in out["queue_rank"][:10]:
        lines.append(f"  {row['rank']:3d}  {flow_name(row)} hop {row['hop']}: "
                     f"{span(row['queue_p99_from_ns'], row['queue_p99_below_ns'])} ns, max {row['queue_max_ns']} ns, "
                     f"{row['packets']} packets")
    lines.append("")
    lines.append("Largest link delay (p99 range, max):")
    for row in out["link_rank"][:10]:
        lines.append(f"  {row['rank']:3d}  {flow_name(row)} hop {row['from_hop']} to {row['to_hop']}: "
                     f"{span(row['link_p99_from_ns'], row['link_p99_below_ns'])} ns, max {row['link_max_ns']} ns, "
                     f"{row['link_packets']} packets")
    lines.append("")
    lines.append("Largest end-to-end latency of each tracker group:")
    for row in out["trackers"]:
        if row["rank"] == 1:
            who = "unplaced flow" if row["unplaced"] else flow_name(row)
            lines.append(f"  group {row['group']:2d}: {row['latency_ns']} ns, {who}")
    lines.append("")
    if out["lost"]:
        lines.append("LOST DATA:")
        for row in out["lost"]:
            port = "" if row["port"] is None else f" port {row['port']}"
            lines.append(f"  {row['counter']}{port}: {row['value']}")
    else:
        lines.append("No counter shows lost data.")
    return "\n".join(lines) + "\n"


def write_epoch(folder, epoch, status="whole"):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    out = tables(epoch)
    for name, rows in out.items():
        with open(folder / f"{name}.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=COLUMNS[name], lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
    (folder / "summary.txt").write_text(summary(epoch, out, status))
    return folder
