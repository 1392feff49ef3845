# ============================================================================
# test_report.py : percentile bins, rankings and lost counters
# ============================================================================

import csv

from model import report
from model.reference import EpochReadout, hop_stats, queue_bank
from tools.tsa_readout import counter_names, epoch_view, key_fields


def bins(**counts):
    values = [0] * 14
    for name, count in counts.items():
        values[int(name[1:])] = count
    return values


def hop(index, queue, link, queue_code=0, link_code=0, switch=0):
    return {"hop": index, "queue_bins": queue, "link_bins": link, "link_ids": [switch] * 14,
            "maxima_id": None if index else switch, "queue_max_code": queue_code, "queue_max_ns": queue_code,
            "link_max_code": link_code, "link_max_ns": link_code}


def epoch(flows, counters=None, incomplete=False):
    key = key_fields(bytes(range(13)))
    return {"epoch": 3, "tag": 1, "flow_limit": 4096, "flags": int(incomplete), "incomplete": incomplete,
            "begin_byte": 0, "end_byte": 10, "begin_ns": None, "end_ns": None, "errors": [],
            "flows": [{"flow": flow, "key": key, "hops": hops} for flow, hops in flows],
            "trackers": [], "counters": counters}


# ============================================================================
# Percentile rule
# ============================================================================

def test_bin_edges_follow_the_bin_table():
    assert [report.bin_from(index) for index in (0, 1, 2, 7, 12, 13)] == [0, 256, 512, 16384, 524288, 1048576]
    assert [report.bin_below(index) for index in (0, 1, 6, 12)] == [256, 512, 16384, 1048576]
    assert report.bin_below(13) is None


def test_percentile_takes_sample_ceil_p_n():
    # N = 2: the median is sample 1, so bin 0 and not bin 5
    assert report.percentile_bin(bins(b0=1, b5=1), 0.5) == 0
    # N = 100: p99 is sample 99, the last bin-3 sample
    assert report.percentile_bin(bins(b3=99, b9=1), 0.99) == 3
    # N = 101: p99 is sample ceil(99.99) = 100, past bin 3
    assert report.percentile_bin(bins(b3=99, b9=2), 0.99) == 9
    # N = 1: every percentile is the one sample
    assert report.percentile_bin(bins(b13=1), 0.5) == 13


def test_empty_histogram_has_no_percentile():
    assert report.percentile_bin([0] * 14, 0.5) is None
    assert report.edges([0] * 14, 0.99) == (None, None)


def test_bin_13_has_no_below_edge():
    assert report.edges(bins(b13=5), 0.99) == (1048576, None)


# ============================================================================
# Rows and rankings
# ============================================================================

def test_hop_0_has_no_link_side():
    latency, _, link_rank = report.rankings(epoch([(4, [hop(0, bins(b2=3), bins(b9=7), 600, 9000)])]))
    row = latency[0]
    assert row["packets"] == 3 and row["queue_max_ns"] == 600
    assert "link_packets" not in row and link_rank == []


def test_rankings_break_ties_by_max_then_flow_then_hop():
    flows = [(9, [hop(0, bins(b4=1), [0] * 14, 100), hop(1, bins(b4=1), bins(b4=1), 100, 50)]),
             (2, [hop(3, bins(b4=1), bins(b4=1), 100, 50)]),
             (5, [hop(2, bins(b4=1), bins(b4=1), 200, 10)]),
             (7, [hop(1, bins(b8=1), bins(b1=1), 10, 10)]),
             (8, [hop(1, [0] * 14, [0] * 14)])]
    _, queue_rank, link_rank = report.rankings(epoch(flows))
    assert [(row["flow"], row["hop"]) for row in queue_rank] == [(7, 1), (5, 2), (2, 3), (9, 0), (9, 1)]
    assert [row["rank"] for row in queue_rank] == [1, 2, 3, 4, 5]
    assert [(row["flow"], row["from_hop"], row["to_hop"]) for row in link_rank] == [(2, 2, 3), (9, 0, 1), (5, 1, 2),
                                                                                      (7, 0, 1)]


def test_lost_lists_nonzero_loss_counters_and_incomplete():
    names = counter_names()
    counters = [{"address": f"0x{address:04X}", "port": port, "name": name, "value": 0}
                for address, port, name in names]
    for counter in counters:
        if (counter["name"], counter["port"]) in (("overload_drop", 6), ("bin_saturated", None),
                                                  ("rx_frames", 0)):
            counter["value"] = 12
    rows = report.lost_rows(epoch([], counters, incomplete=True))
    assert [(row["counter"], row["port"]) for row in rows] == [("overload_drop", 6), ("bin_saturated", None),
                                                               ("incomplete", None)]


def test_saturated_bin_counts_keep_their_value(tmp_path):
    full = (1 << 36) - 1
    folder, = report.write_report(tmp_path, [epoch([(1, [hop(2, bins(b0=full, b1=full), bins(b0=0xFFFFF))])])])
    assert folder.name == "0000_epoch3"
    with open(folder / "latency.csv", newline="") as handle:
        row = next(csv.DictReader(handle))
    assert row["packets"] == str(2 * full)
    assert row["queue_median_from_ns"] == "0" and row["queue_p99_from_ns"] == "256"
    assert (folder / "lost.csv").read_bytes() == b"epoch,counter,port,value\n"
    assert sorted(path.name for path in folder.iterdir()) == sorted(
        ["epochs.csv", "hops.csv", "trackers.csv", "counters.csv", "latency.csv", "queue_rank.csv",
         "link_rank.csv", "switch_rank.csv", "switch_link_rank.csv", "multiple_ids.csv", "saturated.csv",
         "lost.csv"])


def test_hop_0_maxima_come_from_the_link_bank(tmp_path):
    words = [0] * 32
    flow = 6
    q_base = 16 * queue_bank(flow, 0)
    l_base = 16 - q_base
    words[q_base + 1] = 4
    words[l_base + 14] = (700 << 18) | 0
    words[q_base + 14] = (5 << 18)
    assert hop_stats(flow, 0, words).queue_max == 700

    readout = EpochReadout(epoch=2, tag=0, flow_limit=4096, flags=0)
    readout.keys[flow] = bytes(13)
    readout.banks[flow, 0] = words
    folder, = report.write_report(tmp_path, [epoch_view(readout, None)])
    with open(folder / "latency.csv", newline="") as handle:
        row = next(csv.DictReader(handle))
    assert (row["packets"], row["queue_max_ns"], row["link_packets"]) == ("4", "700", "")
