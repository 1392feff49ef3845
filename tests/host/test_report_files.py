# ============================================================================
# test_report_files.py : report files of hand-built epochs
# ============================================================================

import csv
import re

import pytest

from fake_device import ROOT, FakeDevice, run_program
from record_encoder import (Hop, documented_order, empty_hops, flow_key, max_code, readout,
                            tracker_entry)

ORDER = documented_order(ROOT)
EPOCH = 41
SATURATED = (1 << 36) - 1


def bins(**counts):
    values = [0] * 14
    for name, count in counts.items():
        values[int(name[1:])] = count
    return values


# ============================================================================
# Epoch under test
# ============================================================================

KEYS = [flow_key("10.0.0.1", "10.1.0.2", 1000, 2000, 17),
        flow_key("10.0.0.3", "192.168.7.9", 4791, 4791, 17),
        flow_key("172.16.0.1", "10.1.0.2", 80, 51000, 6)]

HOPS = [empty_hops() for _ in KEYS]
# all packets in one bin
HOPS[0][0] = Hop(queue=bins(b3=10), queue_max=1500)
# median on the top edge of bin 0, p99 on the top edge of link bin 2
HOPS[0][1] = Hop(queue=bins(b0=50, b1=50), queue_max=300,
                 link=bins(b2=99, b13=1), link_max=max_code(2_000_000))
# zero packets: HOPS[0][2]
# ties with hop 0 on p99 bin and code
HOPS[0][3] = Hop(queue=bins(b3=4), queue_max=1500, link=bins(b13=1), link_max=max_code(1_048_576))
# saturated bin
HOPS[1][0] = Hop(queue=bins(b0=1, b13=SATURATED), queue_max=0x3FFFF)
HOPS[1][1] = Hop(queue=bins(b4=198, b5=1, b6=1), queue_max=9000, link=bins(b4=2), link_max=3000)
# link packets without queue packets
HOPS[1][2] = Hop(link=bins(b5=3), link_max=5000)
HOPS[1][7] = Hop(queue=bins(b3=1), queue_max=1800, link=bins(b4=1), link_max=3000)
HOPS[2][5] = Hop(queue=bins(b3=2), queue_max=1500, link=bins(b2=1), link_max=600)
# odd total, empty bins between
HOPS[2][6] = Hop(queue=bins(b1=1, b9=1, b12=1), queue_max=max_code(600_000), link=bins(b0=3), link_max=17)

TRACKERS = {
    0: [tracker_entry(5000, 1, 7), tracker_entry(9000, 0, 3), tracker_entry(5000, 2, 1),
        tracker_entry(5000, 0, 0, unplaced=1), tracker_entry(5000, 1, 9)],
    3: [tracker_entry(100 + index, index % 3, index) for index in range(64)],
    15: [tracker_entry((1 << 32) - 1, 2, (1 << 27) - 1)],
}

COUNTERS = {("overload_drop", 2): 5, "flow_unplaced": 3, "bin_saturated": 1, ("rx_frames", 0): 100,
            "epochs": 41, "zero_hop": 2}


@pytest.fixture(scope="module")
def report(tmp_path_factory):
    out = tmp_path_factory.mktemp("report") / "out"
    device = FakeDevice()
    device.base_epoch = EPOCH
    flows = list(zip(KEYS, HOPS))
    device.schedule(0.05, readout(EPOCH, flows, TRACKERS, COUNTERS, order=ORDER))
    result = run_program(["capture", "--out", out, "--epochs", 1], device)
    assert result.returncode == 0, result.stderr
    folder, = out.iterdir()
    assert folder.name == f"0000_epoch{EPOCH}"
    return folder


def table(folder, name):
    with open(folder / name, newline="") as handle:
        return list(csv.DictReader(handle))


def row_of(rows, flow, hop):
    found = [row for row in rows if row["flow"] == str(flow) and row["hop"] == str(hop)]
    assert len(found) == 1, (flow, hop)
    return found[0]


# ============================================================================
# latency.csv
# ============================================================================

def text(value):
    return "" if value is None else str(value)


# (flow, hop): packets, median from/below, p99 from/below, max, link packets, link median, link p99, link max
LATENCY = {
    # N = 10, samples 5 and 10 in bin 3
    (0, 0): (10, 1024, 2048, 1024, 2048, 1500, None, None, None, None, None, None),
    # N = 100, sample 50 is the last of bin 0, sample 99 in bin 1; link sample 99 is the last of bin 2
    (0, 1): (100, 0, 256, 256, 512, 300, 100, 512, 1024, 512, 1024, 2_000_000),
    (0, 2): (0, None, None, None, None, 0, 0, None, None, None, None, 0),
    (0, 3): (4, 1024, 2048, 1024, 2048, 1500, 1, 1048576, None, 1048576, None, 1048576),
    # N = 2^36, sample 2^35 in bin 13, no upper edge; code 0x3FFFF is 16,383 << 15
    (1, 0): (1 << 36, 1048576, None, 1048576, None, 536_838_144, None, None, None, None, None, None),
    # N = 200, sample 100 and 198 in bin 4
    (1, 1): (200, 2048, 4096, 2048, 4096, 9000, 2, 2048, 4096, 2048, 4096, 3000),
    (1, 2): (0, None, None, None, None, 0, 3, 4096, 8192, 4096, 8192, 5000),
    (1, 7): (1, 1024, 2048, 1024, 2048, 1800, 1, 2048, 4096, 2048, 4096, 3000),
    (2, 5): (2, 1024, 2048, 1024, 2048, 1500, 1, 512, 1024, 512, 1024, 600),
    # N = 3, sample 2 in bin 9 and sample 3 in bin 12; 600,000 keeps its code exactly (600,000 >> 6 << 6)
    (2, 6): (3, 65536, 131072, 524288, 1048576, 600_000, 3, 0, 256, 0, 256, 17),
}

LATENCY_FIELDS = ("packets", "queue_median_from_ns", "queue_median_below_ns", "queue_p99_from_ns",
                  "queue_p99_below_ns", "queue_max_ns", "link_packets", "link_median_from_ns",
                  "link_median_below_ns", "link_p99_from_ns", "link_p99_below_ns", "link_max_ns")


@pytest.mark.parametrize("flow, hop", sorted(LATENCY))
def test_latency_row(report, flow, hop):
    row = row_of(table(report, "latency.csv"), flow, hop)
    expected = dict(zip(LATENCY_FIELDS, (text(value) for value in LATENCY[(flow, hop)])))
    if hop == 0:
        for name in LATENCY_FIELDS[6:]:
            expected[name] = ""
    # the maximum of an empty side may be given as 0 or left empty
    if expected["packets"] == "0" and row["queue_max_ns"] == "":
        expected["queue_max_ns"] = ""
    if expected["link_packets"] == "0" and row["link_max_ns"] == "":
        expected["link_max_ns"] = ""
    assert {name: row[name] for name in LATENCY_FIELDS} == expected


def test_latency_every_hop_with_key(report):
    rows = table(report, "latency.csv")
    assert len(rows) == 3 * 8
    assert [(int(row["flow"]), int(row["hop"])) for row in rows] == [(f, h) for f in range(3) for h in range(8)]
    keys = {(row["flow"], row["src_ip"], row["dst_ip"], row["src_port"], row["dst_port"], row["protocol"])
            for row in rows}
    assert keys == {("0", "10.0.0.1", "10.1.0.2", "1000", "2000", "17"),
                    ("1", "10.0.0.3", "192.168.7.9", "4791", "4791", "17"),
                    ("2", "172.16.0.1", "10.1.0.2", "80", "51000", "6")}
    assert {row["epoch"] for row in rows} == {str(EPOCH)}


# ============================================================================
# Rankings
# ============================================================================

def test_queue_rank(report):
    rows = table(report, "queue_rank.csv")
    # p99 bin descending, then maximum code, then flow and hop ascending
    expected = [(1, 0), (2, 6), (1, 1), (1, 7), (0, 0), (0, 3), (2, 5), (0, 1)]
    assert [(int(row["flow"]), int(row["hop"])) for row in rows] == expected
    assert [row["rank"] for row in rows] == [str(rank) for rank in range(1, 9)]
    assert (rows[0]["queue_p99_from_ns"], rows[0]["queue_p99_below_ns"], rows[0]["queue_max_ns"]) == \
        ("1048576", "", "536838144")
    assert rows[4]["packets"] == "10"


def test_link_rank(report):
    rows = table(report, "link_rank.csv")
    expected = [(0, 3), (1, 2), (1, 1), (1, 7), (0, 1), (2, 5), (2, 6)]
    assert [(int(row["flow"]), int(row["to_hop"])) for row in rows] == expected
    assert all(int(row["from_hop"]) == int(row["to_hop"]) - 1 for row in rows)
    assert [row["rank"] for row in rows] == [str(rank) for rank in range(1, 8)]
    first = rows[0]
    assert (first["link_packets"], first["link_p99_from_ns"], first["link_p99_below_ns"], first["link_max_ns"]) \
        == ("1", "1048576", "", "1048576")


# ============================================================================
# Trackers, counters and lost data
# ============================================================================

def test_trackers_sorted_by_whole_entry(report):
    rows = table(report, "trackers.csv")
    group0 = [row for row in rows if row["group"] == "0"]
    # latency, then unplaced, then flow, then stamp, all descending
    # the flow of an unplaced entry may be left empty
    assert group0[1]["flow"] in ("", "0")
    group0[1]["flow"] = "0"
    assert [(row["latency_ns"], row["unplaced"], row["flow"], row["stamp"]) for row in group0] == [
        ("9000", "0", "0", "3"), ("5000", "1", "0", "0"), ("5000", "0", "2", "1"),
        ("5000", "0", "1", "9"), ("5000", "0", "1", "7")]
    assert [row["rank"] for row in group0] == ["1", "2", "3", "4", "5"]
    placed = group0[2]
    assert (placed["src_ip"], placed["dst_port"], placed["protocol"]) == ("172.16.0.1", "51000", "6")

    group3 = [row for row in rows if row["group"] == "3"]
    assert [int(row["latency_ns"]) for row in group3] == list(range(163, 99, -1))
    group15, = [row for row in rows if row["group"] == "15"]
    assert (group15["latency_ns"], group15["flow"], group15["stamp"]) == (str((1 << 32) - 1), "2",
                                                                          str((1 << 27) - 1))
    assert {row["group"] for row in rows} == {"0", "3", "15"}
    assert all(row["epoch"] == str(EPOCH) for row in rows)


def test_counters_by_address(report):
    rows = table(report, "counters.csv")
    assert len(rows) == 144
    assert [int(row["address"], 0) for row in rows] == list(range(0x0100, 0x0190))
    by_name = {(row["name"], row["port"]): row["value"] for row in rows}
    assert by_name[("overload_drop", "2")] == "5"
    assert by_name[("rx_frames", "0")] == "100"
    assert by_name[("flow_unplaced", "")] == "3"
    assert by_name[("epochs", "")] == "41"


def test_lost_counters_flagged(report):
    rows = table(report, "lost.csv")
    assert [(row["epoch"], row["counter"], row["port"], row["value"]) for row in rows] == [
        (str(EPOCH), "overload_drop", "2", "5"),
        (str(EPOCH), "flow_unplaced", "", "3"),
        (str(EPOCH), "bin_saturated", "", "1")]
    summary = (report / "summary.txt").read_text()
    for name in ("overload_drop", "flow_unplaced", "bin_saturated"):
        assert name in summary


def test_hops_table(report):
    rows = table(report, "hops.csv")
    assert len(rows) == 24
    row = row_of(rows, 1, 0)
    assert row["queue_bin_13"] == str(SATURATED) and row["queue_bin_0"] == "1"
    assert (row["queue_max_code"], row["queue_max_ns"]) == (str(0x3FFFF), "536838144")
    assert all(row[f"link_bin_{index}"] == "0" for index in range(14))
    row = row_of(rows, 0, 1)
    assert row["link_bin_2"] == "99" and row["link_bin_13"] == "1"
    assert (row["link_max_code"], row["link_max_ns"]) == (str(max_code(2_000_000)), "2000000")


def test_epochs_table(report):
    row, = table(report, "epochs.csv")
    assert (row["epoch"], row["tag"], row["flow_limit"], row["flags"], row["incomplete"], row["flows"],
            row["errors"]) == (str(EPOCH), "1", "3", "0", "0", "3", "")


def test_csv_integers_are_decimal(report):
    # the address column of counters.csv alone is hexadecimal
    for path in report.glob("*.csv"):
        for row in table(report, path.name):
            for name, value in row.items():
                if path.name == "counters.csv" and name == "address":
                    assert re.fullmatch(r"0x[0-9A-F]{4}", value), value
                else:
                    assert re.fullmatch(r"-?\d*|[\d.]+|[a-z_0-9]+", value), f"{path.name} {name} {value}"


def test_csv_format(report):
    for path in report.glob("*.csv"):
        data = path.read_bytes()
        assert b"\r" not in data, path.name
        assert data.endswith(b"\n"), path.name
