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
               + ["queue_max_code", "queue_max_ns", "link_max_code", "link_max_ns"]
               + [f"link_id_{index}" for index in range(BINS)] + ["maxima_id"])
TRACKER_COLUMNS = ["epoch", "group", "rank", "latency_ns", "unplaced", "flow"] + KEY_COLUMNS + ["stamp"]
COUNTER_COLUMNS = ["epoch", "address", "port", "name", "value"]
LATENCY_COLUMNS = (["epoch", "flow"] + KEY_COLUMNS
                   + ["hop", "switch_id", "id_count", "packets", "queue_median_from_ns",
                      "queue_median_below_ns", "queue_p99_from_ns", "queue_p99_below_ns", "queue_max_ns",
                      "link_packets", "link_median_from_ns", "link_median_below_ns", "link_p99_from_ns",
                      "link_p99_below_ns", "link_max_ns", "link_saturated_bins"])
QUEUE_RANK_COLUMNS = (["rank", "epoch", "flow"] + KEY_COLUMNS
                      + ["hop", "switch_id", "packets", "queue_p99_from_ns", "queue_p99_below_ns",
                         "queue_max_ns"])
LINK_RANK_COLUMNS = (["rank", "epoch", "flow"] + KEY_COLUMNS
                     + ["from_hop", "to_hop", "from_switch", "to_switch", "link_packets", "link_p99_from_ns",
                        "link_p99_below_ns", "link_max_ns"])
SWITCH_RANK_COLUMNS = ["rank", "epoch", "switch_id", "flows", "hops", "packets", "queue_median_from_ns",
                       "queue_median_below_ns", "queue_p99_from_ns", "queue_p99_below_ns", "queue_max_ns"]
SWITCH_LINK_RANK_COLUMNS = ["rank", "epoch", "from_switch", "to_switch", "flows", "links", "link_packets",
                            "link_median_from_ns", "link_median_below_ns", "link_p99_from_ns",
                            "link_p99_below_ns", "link_max_ns"]
MULTIPLE_ID_COLUMNS = ["epoch", "flow"] + KEY_COLUMNS + ["hop", "bin", "switch_id", "count"]
SATURATED_COLUMNS = (["epoch", "flow"] + KEY_COLUMNS
                     + ["hop", "switch_id", "packets", "saturated_bins", "recovered_bin", "recovered_count"])
LOST_COLUMNS = ["epoch", "counter", "port", "value"]

BLANK_KEY = ",,,,"
BIN_FROM = ["0"] + [str(128 << index) for index in range(1, BINS)]
BIN_BELOW = [str(256 << index) for index in range(BINS - 1)] + [""]
EDGES = [f"{low},{high}" for low, high in zip(BIN_FROM, BIN_BELOW)]
LINK_FULL = 0xFFFFF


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

def percentile_edges(running, total):
    """Edges of the median and 99th percentile bins of a running sum.

    The percentile p of N packets lies in the bin that holds sample
    ceil(p N), counted from 1, found by bisection of the running sums."""
    return EDGES[bisect_left(running, (total + 1) // 2)], bisect_left(running, -(-99 * total // 100))


def recovered(counts, packets):
    """Link bins with one saturated bin recovered from the queue total, the
    saturated bins, and None in place of the bins when two or more are."""
    full = [index for index, count in enumerate(counts) if count == LINK_FULL]
    if len(full) >= 2:
        return None, full
    if full:
        counts = list(counts)
        counts[full[0]] = max(LINK_FULL, packets - (sum(counts) - LINK_FULL))
    return counts, full


class HopTables:
    """Rows of the flow and hop files, and the members of each switch and link."""

    def __init__(self):
        self.hops = []
        self.latency = []
        self.queue_order = []
        self.link_order = []
        self.multiple = []
        self.saturated = []
        self.switches = {}
        self.links = {}

    def add_switch(self, switch, flow, queue, code):
        entry = self.switches.get(switch)
        if entry is None:
            entry = self.switches[switch] = [[0] * BINS, 0, set(), 0]
        total = entry[0]
        for index in range(BINS):
            total[index] += queue[index]
        entry[1] = max(entry[1], code)
        entry[2].add(flow)
        entry[3] += 1

    def add_link(self, link, flow, counts, code):
        entry = self.links.get(link)
        if entry is None:
            entry = self.links[link] = [[0] * BINS, 0, set(), 0]
        total = entry[0]
        for index in range(BINS):
            total[index] += counts[index]
        entry[1] = max(entry[1], code)
        entry[2].add(flow)
        entry[3] += 1


def hop_tables(epoch, number, keys):
    block = epoch.banks
    count = len(block) // BANKS_BODY
    words = bank_words(block, count)
    text = list(map(str, words))
    flows = [high << 8 | low for high, low in zip(block[0::BANKS_BODY], block[1::BANKS_BODY])]
    hops = block[2::BANKS_BODY]
    edges = EDGES
    tables = HopTables()
    hop_row, latency_row = tables.hops.append, tables.latency.append

    prefix_flow, prefix = None, None
    previous_flow, previous_hop, previous_switch = None, None, None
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
        queue = words[queue_start:queue_start + BINS]
        link = words[link_start:link_start + BINS]
        running = list(accumulate(queue))
        packets = running[-1]

        # Switch IDs
        if hop == 0:
            maxima = words[link_start + 14]
            link_code = 0
            ids = (maxima & 0xFFFF,) if packets else ()
        else:
            maxima = words[queue_start + 14]
            link_code = maxima & 0x3FFFF
            ids = {word >> 20 for word in link if word & LINK_FULL}
        queue_code = maxima >> 18
        switch = next(iter(ids)) if len(ids) == 1 else None
        switch_text = "" if switch is None else str(switch)
        if max(link) > LINK_FULL:
            counts = [word & LINK_FULL for word in link]
            count_text = ",".join(map(str, counts))
        else:
            counts = link
            count_text = ",".join(text[link_start:link_start + BINS])

        queue_ns = queue_code if queue_code < 16384 else (queue_code & 0x3FFF) << (queue_code >> 14)
        link_ns = link_code if link_code < 16384 else (link_code & 0x3FFF) << (link_code >> 14)
        head = f"{prefix}{hop},"
        link_ids = ",".join(str(word >> 20) for word in link)
        maxima_id = maxima & 0xFFFF if hop == 0 else ""
        hop_row(f"{head}{','.join(text[queue_start:queue_start + BINS])},{count_text},"
                f"{queue_code},{queue_ns},{link_code},{link_ns},{link_ids},{maxima_id}\n")

        # Queue side
        if packets:
            median, p99 = percentile_edges(running, packets)
            row = f"{head}{switch_text},{len(ids)},{packets},{median},{edges[p99]},{queue_ns}"
            tables.queue_order.append((-p99, -queue_code, flow, hop,
                                       f"{head}{switch_text},{packets},{edges[p99]},{queue_ns}\n"))
            if switch is not None:
                tables.add_switch((switch,), flow, queue, queue_code)
        else:
            row = f"{head}{switch_text},{len(ids)},0,,,,,{queue_ns}"

        # Link side
        if hop:
            histogram, full = recovered(counts, packets) if LINK_FULL in counts else (counts, ())
            if histogram is None:
                latency_row(f"{row},,,,,,{link_ns},{len(full)}\n")
            else:
                running = list(accumulate(histogram))
                total = running[-1]
                if total:
                    median, p99 = percentile_edges(running, total)
                    latency_row(f"{row},{total},{median},{edges[p99]},{link_ns},{len(full)}\n")
                    origin = previous_switch if previous_flow == flow and previous_hop == hop - 1 else None
                    origin_text = "" if origin is None else str(origin)
                    tables.link_order.append((-p99, -link_code, flow, hop,
                                              f"{prefix}{hop - 1},{hop},{origin_text},{switch_text},{total},"
                                              f"{edges[p99]},{link_ns}\n"))
                    if origin is not None and switch is not None:
                        tables.add_link((origin, switch), flow, histogram, link_code)
                else:
                    latency_row(f"{row},0,,,,,{link_ns},{len(full)}\n")
            if len(ids) >= 2:
                for bin_index, word in enumerate(link):
                    if word & LINK_FULL:
                        tables.multiple.append(f"{head}{bin_index},{word >> 20},{word & LINK_FULL}\n")
            if full:
                if histogram is None:
                    tail = ","
                else:
                    tail = f"{full[0]},{histogram[full[0]]}"
                tables.saturated.append(f"{head}{switch_text},{packets},{len(full)},{tail}\n")
        else:
            latency_row(f"{row},,,,,,,\n")

        previous_flow, previous_hop, previous_switch = flow, hop, switch
    return flows, tables


def ranked(order):
    order.sort()
    return [f"{rank},{entry[-1]}" for rank, entry in enumerate(order, 1)]


def summed_rows(number, members, names):
    """Ranked rows of the switch or switch link sums.

    `names` gives the leading columns of a member's key."""
    order = []
    for member, (total, code, flows, size) in members.items():
        running = list(accumulate(total))
        packets = running[-1]
        median, p99 = percentile_edges(running, packets)
        maximum = code if code < 16384 else (code & 0x3FFF) << (code >> 14)
        order.append((-p99, -code, *member,
                      f"{number},{names(member)},{len(flows)},{size},{packets},{median},{EDGES[p99]},"
                      f"{maximum}\n"))
    return ranked(order)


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

    flows, tables = hop_tables(epoch, number, keys)
    queue_rows = ranked(tables.queue_order)
    link_rows = ranked(tables.link_order)
    switch_rows = summed_rows(number, tables.switches, lambda switch: str(switch[0]))
    switch_link_rows = summed_rows(number, tables.links, lambda link: f"{link[0]},{link[1]}")
    trackers = tracker_rows(epoch, number, keys)
    counters, lost = counter_rows(epoch, number)
    flow_count = len(set(flows) | set(epoch.keys))

    with open(folder / "epochs.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(EPOCH_COLUMNS)
        writer.writerow(epoch_row(epoch, flow_count))
    write_table(folder / "hops.csv", HOP_COLUMNS, tables.hops)
    write_table(folder / "trackers.csv", TRACKER_COLUMNS, trackers)
    write_table(folder / "counters.csv", COUNTER_COLUMNS, counters)
    write_table(folder / "latency.csv", LATENCY_COLUMNS, tables.latency)
    write_table(folder / "queue_rank.csv", QUEUE_RANK_COLUMNS, queue_rows)
    write_table(folder / "link_rank.csv", LINK_RANK_COLUMNS, link_rows)
    write_table(folder / "switch_rank.csv", SWITCH_RANK_COLUMNS, switch_rows)
    write_table(folder / "switch_link_rank.csv", SWITCH_LINK_RANK_COLUMNS, switch_link_rows)
    write_table(folder / "multiple_ids.csv", MULTIPLE_ID_COLUMNS, tables.multiple)
    write_table(folder / "saturated.csv", SATURATED_COLUMNS, tables.saturated)
    write_table(folder / "lost.csv", LOST_COLUMNS, lost)
    rows = {"queue": queue_rows, "link": link_rows, "switch": switch_rows, "switch_link": switch_link_rows,
            "multiple": tables.multiple, "saturated": tables.saturated, "trackers": trackers, "lost": lost}
    (folder / "summary.txt").write_text(summary(epoch, status, flow_count, count_hops(epoch), rows))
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


def count(number, noun):
    return f"{number} {noun}" if number == "1" else f"{number} {noun}s"


def span(low, high):
    return f"{low}..{high} ns" if high else f"{low} ns and above"


def switch_name(switch):
    return f" (switch {switch})" if switch else ""


def summary(epoch, status, flow_count, hop_count, rows):
    lines = [f"epoch {epoch.epoch} tag {epoch.tag}: {status}, {flow_count} flows, {hop_count} hops, "
             f"{len(epoch.trackers)} tracker lists", ""]

    # Lost data first
    if rows["lost"]:
        lines.append("LOST DATA, the figures below are short of packets:")
        for text in rows["lost"]:
            row = fields(text, LOST_COLUMNS)
            port = f" port {row['port']}" if row["port"] else ""
            lines.append(f"  {row['counter']}{port}: {row['value']}")
    else:
        lines.append("No counter shows lost data.")
    lines += ["", "Delays are bin ranges in ns. The bins bound a percentile and do not give it.", ""]

    # Switches and links
    lines.append("Switches by queue delay (p99 range, max):")
    for text in rows["switch"][:10]:
        row = fields(text, SWITCH_RANK_COLUMNS)
        lines.append(f"  {row['rank']:>3s}  switch {row['switch_id']}: "
                     f"{span(row['queue_p99_from_ns'], row['queue_p99_below_ns'])}, max {row['queue_max_ns']} ns, "
                     f"{count(row['packets'], 'packet')}, {count(row['flows'], 'flow')}")
    lines += ["", "Links between switches by link delay (p99 range, max):"]
    for text in rows["switch_link"][:10]:
        row = fields(text, SWITCH_LINK_RANK_COLUMNS)
        lines.append(f"  {row['rank']:>3s}  switch {row['from_switch']} to {row['to_switch']}: "
                     f"{span(row['link_p99_from_ns'], row['link_p99_below_ns'])}, max {row['link_max_ns']} ns, "
                     f"{count(row['link_packets'], 'packet')}, {count(row['flows'], 'flow')}")

    # Hops left out of the sums
    multiple = {}
    for text in rows["multiple"]:
        row = fields(text, MULTIPLE_ID_COLUMNS)
        counts = multiple.setdefault((row["flow"], row["hop"]), (row, {}))[1]
        counts[row["switch_id"]] = counts.get(row["switch_id"], 0) + int(row["count"])
    lines += ["", f"Hops with more than one switch ID, left out of the sums: {len(multiple)}"]
    for row, counts in list(multiple.values())[:10]:
        ids = ", ".join(f"{switch} ({count(str(total), 'packet')})" for switch, total in counts.items())
        lines.append(f"  {flow_name(row)} hop {row['hop']}: switches {ids}")
    lines += ["", f"Hops with saturated link bins: {len(rows['saturated'])}"]
    for text in rows["saturated"][:10]:
        row = fields(text, SATURATED_COLUMNS)
        if row["recovered_bin"]:
            state = f"bin {row['recovered_bin']} recovered as {row['recovered_count']}"
        else:
            state = f"{row['saturated_bins']} bins, left out of the link figures"
        lines.append(f"  {flow_name(row)} hop {row['hop']}: {row['packets']} packets, {state}")

    # Flows and hops
    lines += ["", "Largest queue delay of a flow and hop (p99 range, max):"]
    for text in rows["queue"][:10]:
        row = fields(text, QUEUE_RANK_COLUMNS)
        lines.append(f"  {row['rank']:>3s}  {flow_name(row)} hop {row['hop']}{switch_name(row['switch_id'])}: "
                     f"{span(row['queue_p99_from_ns'], row['queue_p99_below_ns'])}, max {row['queue_max_ns']} ns, "
                     f"{count(row['packets'], 'packet')}")
    lines += ["", "Largest link delay of a flow and hop (p99 range, max):"]
    for text in rows["link"][:10]:
        row = fields(text, LINK_RANK_COLUMNS)
        lines.append(f"  {row['rank']:>3s}  {flow_name(row)} hop {row['from_hop']}{switch_name(row['from_switch'])}"
                     f" to {row['to_hop']}{switch_name(row['to_switch'])}: "
                     f"{span(row['link_p99_from_ns'], row['link_p99_below_ns'])}, max {row['link_max_ns']} ns, "
                     f"{count(row['link_packets'], 'packet')}")

    # Trackers
    lines += ["", "Largest end-to-end latency of each tracker group:"]
    for text in rows["trackers"]:
        row = fields(text, TRACKER_COLUMNS)
        if row["rank"] == "1":
            who = "unplaced flow" if row["unplaced"] == "1" else flow_name(row)
            lines.append(f"  group {int(row['group']):2d}: {row['latency_ns']} ns, {who}")
    return "\n".join(lines) + "\n"
