# ============================================================================
# test_report_switches.py : report by switch and by link
# ============================================================================

import csv

import pytest

from fake_device import ROOT, FakeDevice, run_program
from record_encoder import (BINS, Hop, documented_order, empty_hops, epoch_end, flow_key, max_code, readout)

ORDER = "trackers-counters-first"
FULL = 0xFFFFF
KEY_COLUMNS = ["src_ip", "dst_ip", "src_port", "dst_port", "protocol"]


def bins(**counts):
    values = [0] * BINS
    for name, count in counts.items():
        values[int(name[1:])] = count
    return values


def hop(switch, queue, link, queue_max, link_max):
    return Hop(queue=queue, link=link, link_ids=[switch] * BINS, queue_max=queue_max, link_max=link_max)


def first_hop(switch, queue, queue_max):
    return Hop(queue=queue, queue_max=queue_max, switch_id=switch)


def keys(count, base):
    return [flow_key(f"10.{base}.0.{index + 1}", "10.200.0.1", 5000 + index, 4791, 17) for index in range(count)]


def table(folder, name):
    with open(folder / name, newline="") as handle:
        return list(csv.DictReader(handle))


def header(folder, name):
    with open(folder / name, newline="") as handle:
        return next(csv.reader(handle))


def by_hop(rows, hop_column="hop"):
    return {(int(row["flow"]), int(row[hop_column])): row for row in rows}


def capture(out, epoch, records, expected_status):
    device = FakeDevice()
    device.base_epoch = epoch
    device.schedule(0.05, records)
    result = run_program(["capture", "--out", out, "--epochs", 1], device)
    assert result.returncode == expected_status, result.stderr
    return result, sorted(out.iterdir()) if out.is_dir() else []


# ============================================================================
# Epoch of switch IDs
# ============================================================================

# Switches 0x0000 and 0xFFFF are ordinary IDs, 4660 is 0x1234
EPOCH_IDS = 52
KEYS_IDS = keys(7, 1)
HOPS_IDS = [empty_hops() for _ in KEYS_IDS]

HOPS_IDS[0][0] = first_hop(0, bins(b2=10), 900)
HOPS_IDS[0][1] = hop(65535, bins(b4=10), bins(b3=10), 4000, 1500)
HOPS_IDS[0][2] = hop(4660, bins(b1=5, b6=5), bins(b5=10), 9000, 5000)

# hop 0 holds an ID but no queue count, so its ID is not known
HOPS_IDS[1][0] = first_hop(65535, bins(), 0)
HOPS_IDS[1][1] = Hop(queue=bins(b2=4), link=bins(b2=4), link_ids=[999] + [4660] * 13, queue_max=700,
                     link_max=600)

# two IDs at hop 1, and an ID beside a zero count
HOPS_IDS[2][0] = first_hop(0, bins(b3=6), 1100)
HOPS_IDS[2][1] = Hop(queue=bins(b2=3, b4=2, b6=1), link=bins(b2=3, b4=2, b6=1),
                     link_ids=[12345, 0, 65535, 0, 4660, 0, 65535] + [0] * 7, queue_max=8500, link_max=8300)
HOPS_IDS[2][2] = hop(4660, bins(b3=6), bins(b3=6), 1500, 1200)

# link from a switch to itself at hop 2
HOPS_IDS[3][0] = first_hop(65535, bins(b0=1), 100)
HOPS_IDS[3][1] = hop(0, bins(b5=1), bins(b0=1), 5000, 200)
HOPS_IDS[3][2] = hop(0, bins(b9=1), bins(b1=1), max_code(70_000), 300)

HOPS_IDS[4][0] = first_hop(7, bins(b6=2), 9000)
HOPS_IDS[4][1] = hop(300, bins(b4=1), bins(b0=1), 3500, 100)
HOPS_IDS[5][0] = first_hop(7, bins(b0=1), 50)
HOPS_IDS[5][1] = hop(300, bins(b0=1), bins(b0=1), 60, 200)
HOPS_IDS[6][0] = first_hop(7, bins(b0=1), 40)
HOPS_IDS[6][1] = hop(0, bins(b0=1), bins(b0=1), 30, 200)
# link counts without queue counts, a link member but no switch member
HOPS_IDS[6][2] = hop(4660, bins(), bins(b2=2), 0, 700)

FLOWS_IDS = list(zip(KEYS_IDS, HOPS_IDS))


@pytest.fixture(scope="module")
def ids_report(tmp_path_factory):
    out = tmp_path_factory.mktemp("ids") / "out"
    _, folders = capture(out, EPOCH_IDS, readout(EPOCH_IDS, FLOWS_IDS, order=ORDER), 0)
    folder, = folders
    assert folder.name == f"0000_epoch{EPOCH_IDS}"
    return folder


# (flow, hop): switch_id, id_count
HOP_IDS = {
    (0, 0): ("0", "1"), (0, 1): ("65535", "1"), (0, 2): ("4660", "1"), (0, 3): ("", "0"), (0, 7): ("", "0"),
    (1, 0): ("", "0"), (1, 1): ("4660", "1"),
    (2, 0): ("0", "1"), (2, 1): ("", "2"), (2, 2): ("4660", "1"),
    (3, 0): ("65535", "1"), (3, 1): ("0", "1"), (3, 2): ("0", "1"),
    (4, 0): ("7", "1"), (4, 1): ("300", "1"), (5, 0): ("7", "1"), (5, 1): ("300", "1"),
    (6, 0): ("7", "1"), (6, 1): ("0", "1"), (6, 2): ("4660", "1"), (6, 3): ("", "0"),
}


def test_latency_columns(ids_report):
    assert header(ids_report, "latency.csv") == [
        "epoch", "flow", *KEY_COLUMNS, "hop", "switch_id", "id_count", "packets", "queue_median_from_ns",
        "queue_median_below_ns", "queue_p99_from_ns", "queue_p99_below_ns", "queue_max_ns", "link_packets",
        "link_median_from_ns", "link_median_below_ns", "link_p99_from_ns", "link_p99_below_ns", "link_max_ns",
        "link_saturated_bins"]


@pytest.mark.parametrize("flow, hop_index", sorted(HOP_IDS))
def test_hop_switch_id(ids_report, flow, hop_index):
    row = by_hop(table(ids_report, "latency.csv"))[(flow, hop_index)]
    assert (row["switch_id"], row["id_count"]) == HOP_IDS[(flow, hop_index)]
    assert row["link_saturated_bins"] == ("0" if hop_index else "")


def test_queue_rank_switch_id(ids_report):
    rows = table(ids_report, "queue_rank.csv")
    assert header(ids_report, "queue_rank.csv") == [
        "rank", "epoch", "flow", *KEY_COLUMNS, "hop", "switch_id", "packets", "queue_p99_from_ns",
        "queue_p99_below_ns", "queue_max_ns"]
    found = {key: row["switch_id"] for key, row in by_hop(rows).items()}
    idle = {(0, 3), (0, 7), (1, 0), (6, 2), (6, 3)}
    assert found == {key: switch for key, (switch, _) in HOP_IDS.items() if key not in idle}


def test_link_rank_switches(ids_report):
    rows = table(ids_report, "link_rank.csv")
    assert header(ids_report, "link_rank.csv") == [
        "rank", "epoch", "flow", *KEY_COLUMNS, "from_hop", "to_hop", "from_switch", "to_switch", "link_packets",
        "link_p99_from_ns", "link_p99_below_ns", "link_max_ns"]
    found = {key: (row["from_switch"], row["to_switch"]) for key, row in by_hop(rows, "to_hop").items()}
    assert found == {
        (0, 1): ("0", "65535"), (0, 2): ("65535", "4660"), (1, 1): ("", "4660"), (2, 1): ("0", ""),
        (2, 2): ("", "4660"), (3, 1): ("65535", "0"), (3, 2): ("0", "0"), (4, 1): ("7", "300"),
        (5, 1): ("7", "300"), (6, 1): ("7", "0"), (6, 2): ("0", "4660")}


def test_hops_ids_as_stored(ids_report):
    rows = by_hop(table(ids_report, "hops.csv"))
    first = rows[(1, 0)]
    assert (first["maxima_id"], first["link_max_code"], first["link_max_ns"]) == ("65535", "0", "0")
    assert rows[(0, 0)]["maxima_id"] == "0"
    assert rows[(4, 0)]["maxima_id"] == "7"
    later = rows[(1, 1)]
    assert later["maxima_id"] == ""
    assert (later["link_id_0"], later["link_bin_0"]) == ("999", "0")
    assert (later["link_id_2"], later["link_bin_2"]) == ("4660", "4")
    mixed = rows[(2, 1)]
    assert [mixed[f"link_id_{index}"] for index in range(7)] == ["12345", "0", "65535", "0", "4660", "0",
                                                                  "65535"]
    assert [mixed[f"link_bin_{index}"] for index in range(7)] == ["0", "0", "3", "0", "2", "0", "1"]


def test_multiple_ids(ids_report):
    assert header(ids_report, "multiple_ids.csv") == ["epoch", "flow", *KEY_COLUMNS, "hop", "bin", "switch_id",
                                                      "count"]
    rows = table(ids_report, "multiple_ids.csv")
    assert [(row["epoch"], row["flow"], row["hop"], row["bin"], row["switch_id"], row["count"]) for row in rows] == [
        ("52", "2", "1", "2", "65535", "3"), ("52", "2", "1", "4", "4660", "2"), ("52", "2", "1", "6", "65535", "1")]
    assert (rows[0]["src_ip"], rows[0]["src_port"]) == ("10.1.0.3", "5002")


def test_switch_rank(ids_report):
    assert header(ids_report, "switch_rank.csv") == [
        "rank", "epoch", "switch_id", "flows", "hops", "packets", "queue_median_from_ns", "queue_median_below_ns",
        "queue_p99_from_ns", "queue_p99_below_ns", "queue_max_ns"]
    rows = table(ids_report, "switch_rank.csv")
    # 7 and 4660 tie on bin and maximum, 65535 beats 300 on its maximum alone
    assert [list(row.values()) for row in rows] == [
        ["1", "52", "0", "4", "5", "19", "512", "1024", "65536", "131072", "70000"],
        ["2", "52", "7", "3", "3", "4", "0", "256", "8192", "16384", "9000"],
        ["3", "52", "4660", "3", "3", "20", "1024", "2048", "8192", "16384", "9000"],
        ["4", "52", "65535", "2", "2", "11", "2048", "4096", "2048", "4096", "4000"],
        ["5", "52", "300", "2", "2", "2", "0", "256", "2048", "4096", "3500"]]


def test_switch_link_rank(ids_report):
    assert header(ids_report, "switch_link_rank.csv") == [
        "rank", "epoch", "from_switch", "to_switch", "flows", "links", "link_packets", "link_median_from_ns",
        "link_median_below_ns", "link_p99_from_ns", "link_p99_below_ns", "link_max_ns"]
    rows = table(ids_report, "switch_link_rank.csv")
    # hops next to the hop with two IDs and the hop after an unknown hop 0 are left out
    assert [list(row.values()) for row in rows] == [
        ["1", "52", "65535", "4660", "1", "1", "10", "4096", "8192", "4096", "8192", "5000"],
        ["2", "52", "0", "65535", "1", "1", "10", "1024", "2048", "1024", "2048", "1500"],
        ["3", "52", "0", "4660", "1", "1", "2", "512", "1024", "512", "1024", "700"],
        ["4", "52", "0", "0", "1", "1", "1", "256", "512", "256", "512", "300"],
        ["5", "52", "7", "0", "1", "1", "1", "0", "256", "0", "256", "200"],
        ["6", "52", "7", "300", "2", "2", "2", "0", "256", "0", "256", "200"],
        ["7", "52", "65535", "0", "1", "1", "1", "0", "256", "0", "256", "200"]]


def test_no_saturated_rows(ids_report):
    assert header(ids_report, "saturated.csv") == [
        "epoch", "flow", *KEY_COLUMNS, "hop", "switch_id", "packets", "saturated_bins", "recovered_bin",
        "recovered_count"]
    assert table(ids_report, "saturated.csv") == []


# ============================================================================
# Epoch of saturated link bins
# ============================================================================

EPOCH_FULL = 77
KEYS_FULL = keys(2, 2)
HOPS_FULL = [empty_hops() for _ in KEYS_FULL]

HOPS_FULL[0][0] = first_hop(65535, bins(b0=5), 100)
# one bin at the top, recovered to 1,100,000 - 20,000
HOPS_FULL[0][1] = hop(4660, bins(b5=1_000_000, b6=100_000), bins(b4=FULL, b7=20_000), 9000, max_code(20_000))
# one bin at the top, and the difference 1,048,570 is below it
HOPS_FULL[0][2] = hop(7, bins(b2=1_048_580), bins(b1=FULL, b2=10), 1000, 400)
# two bins at the top
HOPS_FULL[0][3] = hop(300, bins(b3=3_000_000), bins(b3=FULL, b9=FULL), 1500, max_code(100_000))
HOPS_FULL[0][4] = hop(4660, bins(b0=3), bins(b0=3), 90, 100)
HOPS_FULL[1][0] = first_hop(65535, bins(b0=1), 10)
HOPS_FULL[1][1] = hop(4660, bins(b4=6), bins(b4=6), 3000, 3000)
# two IDs and one bin at the top
HOPS_FULL[1][2] = Hop(queue=bins(b3=1_048_600, b5=100), link=bins(b3=FULL, b5=100),
                      link_ids=[0, 0, 0, 4660, 0, 7] + [0] * 8, queue_max=1800, link_max=5000)

FLOWS_FULL = list(zip(KEYS_FULL, HOPS_FULL))

LINK_FIELDS = ("link_packets", "link_median_from_ns", "link_median_below_ns", "link_p99_from_ns",
               "link_p99_below_ns", "link_max_ns", "link_saturated_bins")


@pytest.fixture(scope="module")
def full_report(tmp_path_factory):
    out = tmp_path_factory.mktemp("full") / "out"
    _, folders = capture(out, EPOCH_FULL, readout(EPOCH_FULL, FLOWS_FULL, order=ORDER), 0)
    folder, = folders
    return folder


@pytest.mark.parametrize("flow, hop_index, expected", [
    (0, 1, ("1100000", "2048", "4096", "16384", "32768", "20000", "1")),
    (0, 2, ("1048585", "256", "512", "256", "512", "400", "1")),
    (0, 3, ("", "", "", "", "", "100000", "2")),
    (0, 4, ("3", "0", "256", "0", "256", "100", "0")),
    (1, 2, ("1048700", "1024", "2048", "1024", "2048", "5000", "1")),
])
def test_link_recovery(full_report, flow, hop_index, expected):
    row = by_hop(table(full_report, "latency.csv"))[(flow, hop_index)]
    assert tuple(row[name] for name in LINK_FIELDS) == expected


def test_saturated_hop_keeps_queue_and_id(full_report):
    row = by_hop(table(full_report, "latency.csv"))[(0, 3)]
    assert (row["switch_id"], row["id_count"], row["packets"], row["queue_p99_from_ns"], row["queue_max_ns"]) == \
        ("300", "1", "3000000", "1024", "1500")


def test_saturated_rows(full_report):
    rows = table(full_report, "saturated.csv")
    assert [(row["epoch"], row["flow"], row["hop"], row["switch_id"], row["packets"], row["saturated_bins"],
             row["recovered_bin"], row["recovered_count"]) for row in rows] == [
        ("77", "0", "1", "4660", "1100000", "1", "4", "1080000"),
        ("77", "0", "2", "7", "1048580", "1", "1", "1048575"),
        ("77", "0", "3", "300", "3000000", "2", "", ""),
        ("77", "1", "2", "", "1048700", "1", "3", "1048600")]
    assert rows[0]["dst_ip"] == "10.200.0.1"


def test_saturated_hop_not_link_ranked(full_report):
    rows = table(full_report, "link_rank.csv")
    assert sorted(by_hop(rows, "to_hop")) == [(0, 1), (0, 2), (0, 4), (1, 1), (1, 2)]
    first = by_hop(rows, "to_hop")[(0, 1)]
    assert (first["link_packets"], first["link_p99_from_ns"], first["link_p99_below_ns"]) == \
        ("1100000", "16384", "32768")
    assert (by_hop(rows, "to_hop")[(0, 4)]["from_switch"], by_hop(rows, "to_hop")[(0, 4)]["to_switch"]) == \
        ("300", "4660")


def test_multiple_ids_count_as_stored(full_report):
    rows = table(full_report, "multiple_ids.csv")
    assert [(row["flow"], row["hop"], row["bin"], row["switch_id"], row["count"]) for row in rows] == [
        ("1", "2", "3", "4660", "1048575"), ("1", "2", "5", "7", "100")]
    row = by_hop(table(full_report, "latency.csv"))[(1, 2)]
    assert (row["switch_id"], row["id_count"], row["packets"]) == ("", "2", "1048700")


def test_switch_link_rank_with_recovery(full_report):
    rows = table(full_report, "switch_link_rank.csv")
    # no link 7 to 300, whose hop is marked saturated, and 300 to 4660 kept
    assert [list(row.values()) for row in rows] == [
        ["1", "77", "65535", "4660", "2", "2", "1100006", "2048", "4096", "16384", "32768", "20000"],
        ["2", "77", "4660", "7", "1", "1", "1048585", "256", "512", "256", "512", "400"],
        ["3", "77", "300", "4660", "1", "1", "3", "0", "256", "0", "256", "100"]]


def test_switch_rank_with_saturated_hop(full_report):
    rows = table(full_report, "switch_rank.csv")
    assert [list(row.values()) for row in rows] == [
        ["1", "77", "4660", "2", "3", "1100009", "4096", "8192", "8192", "16384", "9000"],
        ["2", "77", "300", "1", "1", "3000000", "1024", "2048", "1024", "2048", "1500"],
        ["3", "77", "7", "1", "1", "1048580", "512", "1024", "512", "1024", "1000"],
        ["4", "77", "65535", "2", "2", "6", "0", "256", "0", "256", "100"]]


# ============================================================================
# Record order and clear-only epochs
# ============================================================================

EPOCH_ORDER = 9
COUNTER_VALUES = {("rx_frames", 3): 1234, "rmw_0": 77, "epochs": 9}


def order_records(**options):
    return readout(EPOCH_ORDER, FLOWS_IDS, counters=COUNTER_VALUES, **options)


def is_banks(record, flow, hop_index):
    return record[0] == 0xB2 and int.from_bytes(record[1:3], "big") == flow and record[3] == hop_index


def test_counters_follow_trackers_in_document():
    assert documented_order(ROOT) == ORDER


def test_whole_epoch_counters_after_trackers(tmp_path):
    records = order_records(order=ORDER)
    assert [record[0] for record in records[:19]] == [0xB0] + [0xB3] * 16 + [0xB4, 0xB1]
    _, folders = capture(tmp_path / "out", EPOCH_ORDER, records, 0)
    folder, = folders
    counters = {(row["name"], row["port"]): row["value"] for row in table(folder, "counters.csv")}
    assert len(counters) == 144
    assert (counters[("rx_frames", "3")], counters[("rmw_0", "")], counters[("epochs", "")]) == ("1234", "77", "9")
    row, = table(folder, "epochs.csv")
    assert (row["incomplete"], row["errors"]) == ("0", "")


def test_counters_last_breaks_order(tmp_path):
    result, folders = capture(tmp_path / "out", EPOCH_ORDER, order_records(order="trackers-first"), 13)
    assert f"tsa: epoch {EPOCH_ORDER} cut" in result.stderr
    assert folders == []


def test_clear_only_epoch_with_counters(tmp_path):
    whole = order_records(order=ORDER, flags=1)
    # the deadline trips during the BANKS records of flow 2
    last = next(index for index, record in enumerate(whole) if is_banks(record, 2, 3))
    result, folders = capture(tmp_path / "out", EPOCH_ORDER, whole[:last] + [whole[-1]], 12)
    assert f"tsa: host behind in epoch {EPOCH_ORDER} (clear-only deadline)" in result.stderr
    folder, = folders
    counters = {(row["name"], row["port"]): row["value"] for row in table(folder, "counters.csv")}
    assert len(counters) == 144 and counters[("rx_frames", "3")] == "1234"
    assert {"epoch": "9", "counter": "incomplete", "port": "", "value": "1"} in table(folder, "lost.csv")
    assert sorted(by_hop(table(folder, "latency.csv"))) == [(flow, index) for flow in range(3) for index in range(8)
                                                             if (flow, index) < (2, 3)]


def test_clear_only_epoch_before_counters(tmp_path):
    whole = order_records(order=ORDER, flags=1)
    result, folders = capture(tmp_path / "out", EPOCH_ORDER, whole[:17] + [whole[-1]], 12)
    assert f"tsa: host behind in epoch {EPOCH_ORDER} (clear-only deadline)" in result.stderr
    folder, = folders
    assert table(folder, "counters.csv") == []
    assert table(folder, "latency.csv") == []


def test_flagged_epoch_without_flows_ends_with_counters(tmp_path):
    records = readout(EPOCH_ORDER, (), counters=COUNTER_VALUES, flags=1, order=ORDER)
    result, folders = capture(tmp_path / "out", EPOCH_ORDER, records, 9)
    assert f"tsa: epoch {EPOCH_ORDER} incomplete (flags bit 0)" in result.stderr
    folder, = folders
    assert len(table(folder, "counters.csv")) == 144


def test_clear_only_epoch_without_flows(tmp_path):
    whole = readout(EPOCH_ORDER, (), counters=COUNTER_VALUES, flags=1, order=ORDER)
    result, folders = capture(tmp_path / "out", EPOCH_ORDER, whole[:17] + [epoch_end(EPOCH_ORDER, 1)], 12)
    assert f"tsa: host behind in epoch {EPOCH_ORDER} (clear-only deadline)" in result.stderr
    folder, = folders
    assert table(folder, "counters.csv") == []


def test_missing_hops_leave_links_without_from_switch(tmp_path):
    whole = order_records(order=ORDER, flags=1)
    records = [record for record in whole if not is_banks(record, 0, 0) and not is_banks(record, 3, 1)]
    _, folders = capture(tmp_path / "out", EPOCH_ORDER, records, 9)
    folder, = folders
    links = by_hop(table(folder, "link_rank.csv"), "to_hop")
    assert (links[(0, 1)]["from_switch"], links[(0, 1)]["to_switch"]) == ("", "65535")
    assert (links[(3, 2)]["from_switch"], links[(3, 2)]["to_switch"]) == ("", "0")
    assert (3, 1) not in links
    pairs = [(row["from_switch"], row["to_switch"]) for row in table(folder, "switch_link_rank.csv")]
    assert pairs == [("65535", "4660"), ("0", "4660"), ("7", "0"), ("7", "300")]
    switches = {row["switch_id"]: (row["flows"], row["hops"], row["packets"])
                for row in table(folder, "switch_rank.csv")}
    assert switches["0"] == ("3", "3", "8")
