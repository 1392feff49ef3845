# ============================================================================
# report.py : expected capture file set of each epoch readout
# ============================================================================

import csv
import math
from fractions import Fraction
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.reference import BINS, max_decode  # noqa: E402
from tools.tsa_readout import (  # noqa: E402
    COUNTER_COLUMNS, EPOCH_COLUMNS, HOP_COLUMNS, KEY_COLUMNS, TRACKER_COLUMNS, csv_rows)

# ============================================================================
# Definitions
# ============================================================================

LATENCY_COLUMNS = (["epoch", "flow"] + KEY_COLUMNS
                   + ["hop", "switch_id", "id_count", "packets", "queue_median_from_ns",
                      "queue_median_below_ns", "queue_p99_from_ns", "queue_p99_below_ns", "queue_max_ns",
                      "link_packets", "link_median_from_ns", "link_median_below_ns",
                      "link_p99_from_ns", "link_p99_below_ns", "link_max_ns", "link_saturated_bins"])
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

# Counters whose nonzero value means data of the epoch was lost. The list
# must agree with the Host Program document.
LOST_COUNTERS = ("overload_drop", "flow_unplaced", "tracker_unmatched", "negative_delay",
                 "bin_saturated", "swap_delayed", "epoch_incomplete")


def bin_from(index):
    return 0 if index == 0 else 128 << index


def bin_below(index):
    return None if index == BINS - 1 else 256 << index


def percentile_bin(bins, fraction):
    """Bin holding sample ceil(fraction N), or None for an empty histogram."""
    total = sum(bins)
    if total == 0:
        return None
    # Exact arithmetic, because bins reach 2^36 and 0.99 N in floats can round up past an integer.
    sample = max(1, math.ceil(Fraction(str(fraction)) * total))
    seen = 0
    for index, count in enumerate(bins):
        seen += count
        if seen >= sample:
            return index
    raise AssertionError("unreachable")


def edges(bins, fraction):
    index = percentile_bin(bins, fraction)
    if index is None:
        return None, None
    return bin_from(index), bin_below(index)


# ============================================================================
# Switch IDs and link saturation of one hop
# ============================================================================

LINK_FULL = 0xFFFFF


def hop_ids(hop):
    """Distinct switch IDs of a hop, known from its nonzero counts alone."""
    if hop["hop"] == 0:
        return {hop["maxima_id"]} if sum(hop["queue_bins"]) else set()
    return {switch for switch, count in zip(hop["link_ids"], hop["link_bins"]) if count}


def single_id(hop):
    ids = hop_ids(hop)
    return next(iter(ids)) if len(ids) == 1 else None


def saturated_bins(hop):
    return [index for index, count in enumerate(hop["link_bins"]) if count == LINK_FULL]


def link_histogram(hop):
    """Link bins with one saturated bin recovered from the queue total, or
    None when two or more are saturated."""
    counts = list(hop["link_bins"])
    full = saturated_bins(hop)
    if len(full) >= 2:
        return None
    if full:
        index = full[0]
        others = sum(counts) - counts[index]
        counts[index] = max(LINK_FULL, sum(hop["queue_bins"]) - others)
    return counts


# ============================================================================
# Tables of one epoch
# ============================================================================

def latency_rows(epoch):
    rows = []
    for flow in epoch["flows"]:
        for hop in flow["hops"]:
            queue = hop["queue_bins"]
            packets = sum(queue)
            ids = hop_ids(hop)
            row = {"epoch": epoch["epoch"], "flow": flow["flow"], **flow["key"], "hop": hop["hop"],
                   "switch_id": single_id(hop), "id_count": len(ids), "packets": packets}
            row["queue_median_from_ns"], row["queue_median_below_ns"] = edges(queue, 0.5)
            row["queue_p99_from_ns"], row["queue_p99_below_ns"] = edges(queue, 0.99)
            row["queue_max_ns"] = hop["queue_max_ns"]
            link = None
            if hop["hop"] > 0:
                link = link_histogram(hop)
                if link is not None:
                    row["link_packets"] = sum(link)
                    row["link_median_from_ns"], row["link_median_below_ns"] = edges(link, 0.5)
                    row["link_p99_from_ns"], row["link_p99_below_ns"] = edges(link, 0.99)
                row["link_max_ns"] = hop["link_max_ns"]
                row["link_saturated_bins"] = len(saturated_bins(hop))
            rows.append((row, percentile_bin(queue, 0.99), hop["queue_max_code"],
                         None if link is None else percentile_bin(link, 0.99), hop["link_max_code"]))
    return rows


def rankings(epoch):
    rows = latency_rows(epoch)
    queue = [entry for entry in rows if entry[0]["packets"] > 0]
    queue.sort(key=lambda entry: (-entry[1], -entry[2], entry[0]["flow"], entry[0]["hop"]))
    link = [entry for entry in rows if entry[0]["hop"] > 0 and entry[0].get("link_packets")]
    link.sort(key=lambda entry: (-entry[3], -entry[4], entry[0]["flow"], entry[0]["hop"]))
    switches = {(row["flow"], row["hop"]): row["switch_id"] for row, *_ in rows}

    queue_rank = []
    for rank, (row, *_) in enumerate(queue, 1):
        queue_rank.append({"rank": rank, **{name: row[name] for name in QUEUE_RANK_COLUMNS[1:]}})
    link_rank = []
    for rank, (row, *_) in enumerate(link, 1):
        entry = {"rank": rank, "epoch": row["epoch"], "flow": row["flow"],
                 **{name: row[name] for name in KEY_COLUMNS},
                 "from_hop": row["hop"] - 1, "to_hop": row["hop"],
                 "from_switch": switches.get((row["flow"], row["hop"] - 1)), "to_switch": row["switch_id"]}
        entry.update({name: row[name] for name in LINK_RANK_COLUMNS[-4:]})
        link_rank.append(entry)
    return [row for row, *_ in rows], queue_rank, link_rank


def summed(members, histogram, code):
    """Bin-by-bin sum of the members' histograms and their largest maximum code."""
    total = [0] * BINS
    for member in members:
        for index, count in enumerate(histogram(member)):
            total[index] += count
    return total, max(code(member) for member in members)


def switch_rankings(epoch):
    """Rows of switch_rank.csv and switch_link_rank.csv."""
    hops = {}
    for flow in epoch["flows"]:
        for hop in flow["hops"]:
            hops[flow["flow"], hop["hop"]] = hop

    by_switch = {}
    by_link = {}
    for (flow, index), hop in hops.items():
        switch = single_id(hop)
        if switch is None:
            continue
        if sum(hop["queue_bins"]):
            by_switch.setdefault(switch, []).append((flow, hop))
        before = hops.get((flow, index - 1))
        if index > 0 and before is not None and link_histogram(hop) is not None:
            origin = single_id(before)
            if origin is not None:
                by_link.setdefault((origin, switch), []).append((flow, hop))

    switch_rows = []
    for switch, members in by_switch.items():
        total, code = summed(members, lambda member: member[1]["queue_bins"],
                             lambda member: member[1]["queue_max_code"])
        row = {"epoch": epoch["epoch"], "switch_id": switch, "flows": len({flow for flow, _ in members}),
               "hops": len(members), "packets": sum(total)}
        row["queue_median_from_ns"], row["queue_median_below_ns"] = edges(total, 0.5)
        row["queue_p99_from_ns"], row["queue_p99_below_ns"] = edges(total, 0.99)
        row["queue_max_ns"] = max_decode(code)
        switch_rows.append(((-percentile_bin(total, 0.99), -code, switch), row))

    link_rows = []
    for (origin, switch), members in by_link.items():
        total, code = summed(members, lambda member: link_histogram(member[1]),
                             lambda member: member[1]["link_max_code"])
        row = {"epoch": epoch["epoch"], "from_switch": origin, "to_switch": switch,
               "flows": len({flow for flow, _ in members}), "links": len(members), "link_packets": sum(total)}
        row["link_median_from_ns"], row["link_median_below_ns"] = edges(total, 0.5)
        row["link_p99_from_ns"], row["link_p99_below_ns"] = edges(total, 0.99)
        row["link_max_ns"] = max_decode(code)
        link_rows.append(((-percentile_bin(total, 0.99), -code, origin, switch), row))

    switch_rows.sort(key=lambda entry: entry[0])
    link_rows.sort(key=lambda entry: entry[0])
    return ([{"rank": rank, **row} for rank, (_, row) in enumerate(switch_rows, 1)],
            [{"rank": rank, **row} for rank, (_, row) in enumerate(link_rows, 1)])


def left_out_rows(epoch):
    """Rows of multiple_ids.csv and saturated.csv."""
    multiple, saturated = [], []
    for flow in epoch["flows"]:
        for hop in flow["hops"]:
            if hop["hop"] == 0:
                continue
            head = {"epoch": epoch["epoch"], "flow": flow["flow"], **flow["key"], "hop": hop["hop"]}
            if len(hop_ids(hop)) >= 2:
                for index, (switch, count) in enumerate(zip(hop["link_ids"], hop["link_bins"])):
                    if count:
                        multiple.append({**head, "bin": index, "switch_id": switch, "count": count})
            full = saturated_bins(hop)
            if full:
                row = {**head, "switch_id": single_id(hop), "packets": sum(hop["queue_bins"]),
                       "saturated_bins": len(full)}
                if len(full) == 1:
                    row["recovered_bin"] = full[0]
                    row["recovered_count"] = link_histogram(hop)[full[0]]
                saturated.append(row)
    return multiple, saturated


def lost_rows(epoch):
    rows = []
    for counter in epoch["counters"] or ():
        if counter["name"] in LOST_COUNTERS and counter["value"]:
            rows.append({"epoch": epoch["epoch"], "counter": counter["name"],
                         "port": counter["port"], "value": counter["value"]})
    if epoch["incomplete"]:
        rows.append({"epoch": epoch["epoch"], "counter": "incomplete", "port": None, "value": 1})
    return rows


# ============================================================================
# Output
# ============================================================================

def write_table(path, columns, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def write_epoch(folder, epoch):
    """Write the compared files of one epoch view into `folder`."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    tables = csv_rows([epoch])
    latency, queue_rank, link_rank = rankings(epoch)
    write_table(folder / "epochs.csv", EPOCH_COLUMNS, tables["epochs"])
    write_table(folder / "hops.csv", HOP_COLUMNS, tables["hops"])
    write_table(folder / "trackers.csv", TRACKER_COLUMNS, tables["trackers"])
    write_table(folder / "counters.csv", COUNTER_COLUMNS, tables["counters"])
    write_table(folder / "latency.csv", LATENCY_COLUMNS, latency)
    write_table(folder / "queue_rank.csv", QUEUE_RANK_COLUMNS, queue_rank)
    write_table(folder / "link_rank.csv", LINK_RANK_COLUMNS, link_rank)
    switch_rank, switch_link_rank = switch_rankings(epoch)
    write_table(folder / "switch_rank.csv", SWITCH_RANK_COLUMNS, switch_rank)
    write_table(folder / "switch_link_rank.csv", SWITCH_LINK_RANK_COLUMNS, switch_link_rank)
    multiple, saturated = left_out_rows(epoch)
    write_table(folder / "multiple_ids.csv", MULTIPLE_ID_COLUMNS, multiple)
    write_table(folder / "saturated.csv", SATURATED_COLUMNS, saturated)
    write_table(folder / "lost.csv", LOST_COLUMNS, lost_rows(epoch))


def write_report(out, epochs, first_sequence=0):
    """Write OUT/<seq:04d>_epoch<epoch>/ for each epoch view, in order.

    `epochs` are the views of tools.tsa_readout (decode() or epoch_view()).
    Returns the folders written."""
    folders = []
    for sequence, epoch in enumerate(epochs, first_sequence):
        folder = Path(out) / f"{sequence:04d}_epoch{epoch['epoch']}"
        write_epoch(folder, epoch)
        folders.append(folder)
    return folders


def write_expected(out, stream, times=None):
    """Decode a readout stream (bytes, aligned at a record) and write its file set."""
    from tools.tsa_readout import decode
    _, epochs = decode(bytes(stream), times)
    return write_report(out, epochs)
