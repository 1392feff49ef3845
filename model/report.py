# ============================================================================
# report.py : expected capture file set of each epoch readout
# ============================================================================

import csv
import math
from fractions import Fraction
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.reference import BINS  # noqa: E402
from tools.tsa_readout import (  # noqa: E402
    COUNTER_COLUMNS, EPOCH_COLUMNS, HOP_COLUMNS, KEY_COLUMNS, TRACKER_COLUMNS, csv_rows)

# ============================================================================
# Definitions
# ============================================================================

LATENCY_COLUMNS = (["epoch", "flow"] + KEY_COLUMNS
                   + ["hop", "packets", "queue_median_from_ns", "queue_median_below_ns",
                      "queue_p99_from_ns", "queue_p99_below_ns", "queue_max_ns",
                      "link_packets", "link_median_from_ns", "link_median_below_ns",
                      "link_p99_from_ns", "link_p99_below_ns", "link_max_ns"])
QUEUE_RANK_COLUMNS = (["rank", "epoch", "flow"] + KEY_COLUMNS
                      + ["hop", "packets", "queue_p99_from_ns", "queue_p99_below_ns", "queue_max_ns"])
LINK_RANK_COLUMNS = (["rank", "epoch", "flow"] + KEY_COLUMNS
                     + ["from_hop", "to_hop", "link_packets", "link_p99_from_ns",
                        "link_p99_below_ns", "link_max_ns"])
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
# Tables of one epoch
# ============================================================================

def latency_rows(epoch):
    rows = []
    for flow in epoch["flows"]:
        for hop in flow["hops"]:
            queue = hop["queue_bins"]
            link = hop["link_bins"]
            packets = sum(queue)
            row = {"epoch": epoch["epoch"], "flow": flow["flow"], **flow["key"], "hop": hop["hop"],
                   "packets": packets}
            row["queue_median_from_ns"], row["queue_median_below_ns"] = edges(queue, 0.5)
            row["queue_p99_from_ns"], row["queue_p99_below_ns"] = edges(queue, 0.99)
            row["queue_max_ns"] = hop["queue_max_ns"]
            if hop["hop"] > 0:
                row["link_packets"] = sum(link)
                row["link_median_from_ns"], row["link_median_below_ns"] = edges(link, 0.5)
                row["link_p99_from_ns"], row["link_p99_below_ns"] = edges(link, 0.99)
                row["link_max_ns"] = hop["link_max_ns"]
            rows.append((row, percentile_bin(queue, 0.99), hop["queue_max_code"],
                         percentile_bin(link, 0.99), hop["link_max_code"]))
    return rows


def rankings(epoch):
    rows = latency_rows(epoch)
    queue = [entry for entry in rows if entry[0]["packets"] > 0]
    queue.sort(key=lambda entry: (-entry[1], -entry[2], entry[0]["flow"], entry[0]["hop"]))
    link = [entry for entry in rows if entry[0]["hop"] > 0 and entry[0]["link_packets"] > 0]
    link.sort(key=lambda entry: (-entry[3], -entry[4], entry[0]["flow"], entry[0]["hop"]))

    queue_rank = []
    for rank, (row, *_) in enumerate(queue, 1):
        queue_rank.append({"rank": rank, **{name: row[name] for name in QUEUE_RANK_COLUMNS[1:]}})
    link_rank = []
    for rank, (row, *_) in enumerate(link, 1):
        entry = {"rank": rank, "epoch": row["epoch"], "flow": row["flow"],
                 **{name: row[name] for name in KEY_COLUMNS},
                 "from_hop": row["hop"] - 1, "to_hop": row["hop"]}
        entry.update({name: row[name] for name in LINK_RANK_COLUMNS[-4:]})
        link_rank.append(entry)
    return [row for row, *_ in rows], queue_rank, link_rank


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
