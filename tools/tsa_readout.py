#!/usr/bin/env python3
# ============================================================================
# tsa_readout.py : epoch readout of a USB capture as CSV or JSON
# ============================================================================

import argparse
import csv
import ipaddress
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.reference import (  # noqa: E402
    BINS, GLOBAL_COUNTER_NAMES, ID_VALUE, MAXIMA_WORD, PORT_COUNTER_NAMES, INCOMPLETE, REG_GLOBAL_COUNTERS,
    REG_ID, REG_PORT_COUNTERS, READOUT_ORDER, StreamError, assemble, decode_stream, hop_stats, max_decode,
    queue_bank, split_entry)

LINK_COUNT = 0xFFFFF


class CaptureError(Exception):
    """A capture file that cannot be read as a readout stream."""


# ============================================================================
# Capture input
# ============================================================================

def read_text(path, lines):
    """Bytes and times of a `<time_ns> <hex>` capture such as usb_rx.txt."""
    data, times = bytearray(), []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        try:
            if len(fields) != 2 or len(fields[1]) > 2:
                raise ValueError
            time, value = float(fields[0]), int(fields[1], 16)
        except ValueError:
            raise CaptureError(f"{path}:{number}: expected '<time_ns> <hex byte>', found '{text}'") from None
        data.append(value)
        times.append(time)
    return bytes(data), times


def read_capture(path, kind):
    """(data, times) of a capture, times being None for a raw capture."""
    content = Path(path).read_bytes()
    if kind == "auto":
        try:
            lines = content.decode("ascii").splitlines()
        except UnicodeDecodeError:
            lines = None
        first = next((line.split() for line in lines or () if line.strip() and not line.startswith("#")), None)
        kind = "text" if lines is not None and first and len(first) == 2 else "raw"
    if kind == "raw":
        return content, None
    try:
        lines = content.decode("ascii").splitlines()
    except UnicodeDecodeError as error:
        raise CaptureError(f"{path}: not a text capture ({error})") from None
    return read_text(path, lines)


def align(data):
    """Offset after the first READ_DATA of the ID register.

    A capture that starts at an arbitrary byte is realigned the way the host
    does it after opening the device.
    """
    found = []
    for variant in (0, 1):
        marker = bytes((0xA1,)) + REG_ID.to_bytes(2, "big") + (ID_VALUE | variant).to_bytes(4, "big")
        index = data.find(marker)
        if index >= 0:
            found.append(index + len(marker))
    if not found:
        raise CaptureError("no READ_DATA record of the ID register to align to")
    return min(found)


# ============================================================================
# Host view
# ============================================================================

def key_fields(key):
    if key is None:
        return {"src_ip": None, "dst_ip": None, "src_port": None, "dst_port": None, "protocol": None}
    value = int.from_bytes(key, "big")
    return {"src_ip": str(ipaddress.IPv4Address(value >> 72)),
            "dst_ip": str(ipaddress.IPv4Address((value >> 40) & 0xFFFFFFFF)),
            "src_port": (value >> 24) & 0xFFFF,
            "dst_port": (value >> 8) & 0xFFFF,
            "protocol": value & 0xFF}


def counter_names():
    names = []
    for port in range(8):
        names += [(REG_PORT_COUNTERS + 16 * port + index, port, name)
                  for index, name in enumerate(PORT_COUNTER_NAMES)]
    names += [(REG_GLOBAL_COUNTERS + index, None, name) for index, name in enumerate(GLOBAL_COUNTER_NAMES)]
    return names


def epoch_view(readout, times):
    def at(offset):
        if offset is None or times is None:
            return None
        return times[offset]

    flows = {}
    for flow, hop in sorted(readout.banks):
        words = readout.banks[flow, hop]
        stats = hop_stats(flow, hop, words)
        link_bank = 1 - queue_bank(flow, hop)
        link_words = words[16 * link_bank:16 * link_bank + BINS]
        link_max = stats.link_max if hop else 0
        row = {"hop": hop,
               "queue_bins": list(stats.queue_bins),
               "link_bins": [word & LINK_COUNT for word in link_words],
               "link_ids": [word >> 20 for word in link_words],
               "maxima_id": None if hop else words[16 * link_bank + MAXIMA_WORD] & 0xFFFF,
               "queue_max_code": stats.queue_max,
               "queue_max_ns": max_decode(stats.queue_max),
               "link_max_code": link_max,
               "link_max_ns": max_decode(link_max)}
        flows.setdefault(flow, []).append(row)
    for flow in readout.keys:
        flows.setdefault(flow, [])

    trackers = []
    for group in sorted(readout.trackers):
        entries = []
        for rank, entry in enumerate(readout.tracker_sorted(group), 1):
            latency, unplaced, flow, stamp = split_entry(entry)
            entries.append({"rank": rank, "latency_ns": latency, "unplaced": unplaced,
                            "flow": None if unplaced else flow, "stamp": stamp})
        trackers.append({"group": group, "entries": entries})

    counters = None
    if readout.counters is not None:
        names = counter_names()
        if len(readout.counters) != len(names):
            readout.errors.append(f"COUNTERS record holds {len(readout.counters)} counters, {len(names)} expected")
        counters = [{"address": f"0x{address:04X}", "port": port, "name": name, "value": value}
                    for (address, port, name), value in zip(names, readout.counters)]

    return {"epoch": readout.epoch,
            "tag": readout.tag,
            "flow_limit": readout.flow_limit,
            "flags": readout.flags,
            "incomplete": readout.flags is None or bool(readout.flags & INCOMPLETE),
            "begin_byte": readout.begin_time,
            "end_byte": readout.end_time,
            "begin_ns": at(readout.begin_time),
            "end_ns": at(readout.end_time),
            "errors": list(readout.errors),
            "flows": [{"flow": flow, "key": key_fields(readout.keys.get(flow)), "hops": hops}
                      for flow, hops in sorted(flows.items())],
            "trackers": trackers,
            "counters": counters}


def decode(data, times, start=0, readout_order=READOUT_ORDER):
    """(responses, epochs) of the stream from byte `start` on, each record
    placed by the capture offset of its type byte."""
    try:
        records = [(start + offset, record) for offset, record in decode_stream(data[start:])]
    except StreamError as error:
        raise CaptureError(f"stream cannot be parsed from byte {start} on: {error}") from None
    responses, epochs = assemble(records, readout_order)
    return responses, [epoch_view(readout, times) for readout in epochs]


# ============================================================================
# Output
# ============================================================================

EPOCH_COLUMNS = ["epoch", "tag", "flow_limit", "flags", "incomplete", "begin_byte", "end_byte",
                 "begin_ns", "end_ns", "flows", "errors"]
KEY_COLUMNS = ["src_ip", "dst_ip", "src_port", "dst_port", "protocol"]
HOP_COLUMNS = (["epoch", "flow"] + KEY_COLUMNS + ["hop"]
               + [f"queue_bin_{index}" for index in range(BINS)]
               + [f"link_bin_{index}" for index in range(BINS)]
               + ["queue_max_code", "queue_max_ns", "link_max_code", "link_max_ns"]
               + [f"link_id_{index}" for index in range(BINS)] + ["maxima_id"])
MAXIMA_COLUMNS = ["queue_max_code", "queue_max_ns", "link_max_code", "link_max_ns"]
TRACKER_COLUMNS = ["epoch", "group", "rank", "latency_ns", "unplaced", "flow"] + KEY_COLUMNS + ["stamp"]
COUNTER_COLUMNS = ["epoch", "address", "port", "name", "value"]


def csv_rows(epochs):
    tables = {"epochs": [], "hops": [], "trackers": [], "counters": []}
    for epoch in epochs:
        number = epoch["epoch"]
        row = {name: epoch[name] for name in EPOCH_COLUMNS if name in epoch}
        row["incomplete"] = int(epoch["incomplete"])
        row["flows"] = len(epoch["flows"])
        row["errors"] = "; ".join(epoch["errors"])
        tables["epochs"].append(row)
        keys = {flow["flow"]: flow["key"] for flow in epoch["flows"]}
        for flow in epoch["flows"]:
            for hop in flow["hops"]:
                row = {"epoch": number, "flow": flow["flow"], **flow["key"], "hop": hop["hop"]}
                row.update({f"queue_bin_{index}": value for index, value in enumerate(hop["queue_bins"])})
                row.update({f"link_bin_{index}": value for index, value in enumerate(hop["link_bins"])})
                row.update({name: hop[name] for name in MAXIMA_COLUMNS})
                link_ids = hop.get("link_ids", [0] * BINS)
                row.update({f"link_id_{index}": value for index, value in enumerate(link_ids)})
                row["maxima_id"] = "" if hop.get("maxima_id") is None else hop["maxima_id"]
                tables["hops"].append(row)
        for tracker in epoch["trackers"]:
            for entry in tracker["entries"]:
                key = keys.get(entry["flow"], key_fields(None))
                tables["trackers"].append({"epoch": number, "group": tracker["group"], **entry, **key})
        for counter in epoch["counters"] or ():
            tables["counters"].append({"epoch": number, **counter})
    return tables


def write_csv(folder, epochs):
    columns = {"epochs": EPOCH_COLUMNS, "hops": HOP_COLUMNS, "trackers": TRACKER_COLUMNS,
               "counters": COUNTER_COLUMNS}
    for name, rows in csv_rows(epochs).items():
        with open(folder / f"{name}.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=columns[name])
            writer.writeheader()
            writer.writerows(rows)


def write_json(folder, capture, data, responses, epochs):
    document = {"capture": str(capture), "bytes": len(data), "responses": len(responses), "epochs": epochs}
    with open(folder / "readout.json", "w") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Decode a captured readout stream of the telemetry sink analyzer.")
    parser.add_argument("capture", help="usb_rx.txt of a testbench run, or the raw bytes read from the FIFO")
    parser.add_argument("--format", choices=["csv", "json"], default="csv")
    parser.add_argument("--out", required=True, help="folder for the output files")
    parser.add_argument("--input", choices=["auto", "text", "raw"], default="auto",
                        help="capture format (default: text when the file holds '<time_ns> <hex>' lines)")
    parser.add_argument("--align", action="store_true",
                        help="skip the bytes up to the first READ_DATA of the ID register")
    args = parser.parse_args(argv)

    try:
        data, times = read_capture(args.capture, args.input)
        start = align(data) if args.align else 0
        responses, epochs = decode(data, times, start)
        folder = Path(args.out)
        folder.mkdir(parents=True, exist_ok=True)
        if args.format == "csv":
            write_csv(folder, epochs)
        else:
            write_json(folder, args.capture, data, responses, epochs)
    except (OSError, CaptureError) as error:
        print(f"tsa_readout: {error}", file=sys.stderr)
        return 1

    broken = [epoch for epoch in epochs if epoch["errors"]]
    for epoch in broken:
        print(f"tsa_readout: epoch {epoch['epoch']}: {'; '.join(epoch['errors'])}", file=sys.stderr)
    if not epochs:
        print("tsa_readout: the capture holds no epoch readout", file=sys.stderr)
    incomplete = sum(epoch["incomplete"] for epoch in epochs)
    print(f"{len(data) - start} bytes, {len(responses)} register responses, {len(epochs)} epochs "
          f"({incomplete} incomplete, {len(broken)} with errors), written to {args.out}")
    return 1 if broken or not epochs else 0


if __name__ == "__main__":
    sys.exit(main())
