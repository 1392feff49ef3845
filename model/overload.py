# ============================================================================
# overload.py : invariant checks of a run with overload drops
# ============================================================================

import os
from collections import Counter
from dataclasses import dataclass

from model.case import CaseError
from model.reference import (COUNTER_WORDS, GLOBAL_COUNTER, GROUPS, HEAP_SIZE, HOPS, MALFORMED_LENGTH, PORT_COUNTER,
                             REG_FLOW_LIMIT, REG_GLOBAL_COUNTERS, REG_GROUP_ENABLE, REG_MDIO, REG_PORT_COUNTERS,
                             REG_STATUS, TELEMETRY_OK, ReadData, WriteAck, bin_index, frame_status, hop_delays,
                             is_min_heap, match_group, max_code, parse_frame, queue_bank, split_entry)
from model.timeline import ADMIT_NS, run_reference

CLASS_NAMES = ("not_ipv4", "no_stack", "bad_hop_count", "bad_stack_length", "bad_record_length",
               "truncated", "telemetry_ok")
STATUS_NAMES = ("fcs_bad", "rx_er", "runt", "oversize")


# ----------------------------------------------------------------------------
# PHY records
# ----------------------------------------------------------------------------

def read_sent(folder):
    """{port: {line: (start_ns, how)}} from port<p>_sent.txt, where present."""
    sent = {}
    for port in range(8):
        path = os.path.join(folder, f"port{port}_sent.txt")
        if not os.path.exists(path):
            continue
        lines = {}
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                fields = text.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 3 or fields[2] not in ("full", "cut"):
                    raise CaseError(f"{path}:{number}: expected '<start_ns> <line> full|cut'")
                try:
                    lines[int(fields[1])] = (float(fields[0]), fields[2])
                except ValueError:
                    raise CaseError(f"{path}:{number}: bad number") from None
        sent[port] = lines
    return sent


# ----------------------------------------------------------------------------
# Offered packets
# ----------------------------------------------------------------------------

@dataclass
class Packet:
    """Drop-independent facts of one offered telemetry packet."""
    port: int
    line: int
    end: float
    key: bytes
    hops: int
    queue: tuple
    link: tuple
    latency: int
    stamp: int
    group: object
    negatives: int
    switches: tuple = ()

    def canonical(self):
        return self.latency, 0, self.key, self.stamp


def offered_packets(case, sent, analyzed, prefixes, masks, enable):
    """Packets of the analyzed ports that a device without drops would bin,
    and the expected status and class counts of every port."""
    packets = []
    expected = [Counter() for _ in range(8)]
    for frame in case.frames:
        counts = expected[frame.port]
        status = frame_status(frame.data, frame.rxer_pos)
        counts["rx_frames"] += 1
        counts["rx_bytes"] += status.length
        for name in STATUS_NAMES:
            counts[name] += getattr(status, name)
        if not status.good or frame.port not in analyzed:
            continue
        parsed = parse_frame(frame.data[:-4])
        if parsed.kind == MALFORMED_LENGTH:
            counts["malformed_length"] += 1
            continue
        counts[parsed.kind] += 1
        if parsed.kind != TELEMETRY_OK:
            continue
        if parsed.hop_count == 0:
            counts["zero_hop"] += 1
            continue
        delays = hop_delays(parsed.records)
        last = parsed.records[-1]
        start = sent.get(frame.port, {}).get(frame.line, (frame.start,))[0]
        packets.append(Packet(frame.port, frame.line, start + frame.wire_ns, parsed.key, len(parsed.records),
                              tuple(max(value, 0) for value in delays.queue),
                              tuple(None if value is None else max(value, 0) for value in delays.link),
                              delays.latency, last.egress & (0x7FFFFFF if last.wide else 0xFFFF),
                              match_group(parsed.dst_ip, prefixes, masks, enable), delays.negatives,
                              tuple(record.switch for record in parsed.records)))
    return packets, expected


# ----------------------------------------------------------------------------
# Histograms of one flow
# ----------------------------------------------------------------------------

def hop_counts(view):
    """Packets binned at each hop of one flow, from its queue bins."""
    return [sum(view[hop].queue_bins) if hop in view else 0 for hop in range(HOPS)]


def check_flow(report, label, view, packets, before, totals):
    """Whole packets only and spare words zero. `before` are the packets of
    the flow that ended before the swap closing the epoch. The bins summed
    over the epochs so far (kept in `totals`) stay within them, and each
    maximum is produced by one of them."""
    counts = hop_counts(view)
    lengths = {packet.hops for packet in packets}
    for hop in range(HOPS):
        stats = view.get(hop)
        if not report.check(stats is not None, f"{label} hop {hop}: no BANKS record"):
            continue
        report.check(not any(stats.spare), f"{label} hop {hop}: spare words {stats.spare}")
        links = sum(stats.link_bins)
        if hop == 0:
            report.check(links == 0 and stats.link_max == 0 and not any(stats.link_ids),
                         f"{label} hop 0: link words hold {links} counts, maximum {stats.link_max}, "
                         f"IDs {set(stats.link_ids)}")
        else:
            report.check(links == counts[hop], f"{label} hop {hop}: {counts[hop]} queue counts, {links} link counts")
        reaching = [packet for packet in before if packet.hops > hop]
        offered_ids = {packet.switches[hop] for packet in packets if packet.hops > hop}
        report.check(not any(switch for switch, count in zip(stats.link_ids, stats.link_bins) if not count),
                     f"{label} hop {hop}: an empty link bin holds an ID")
        report.check(stats.switch_ids() <= offered_ids,
                     f"{label} hop {hop}: IDs {sorted(stats.switch_ids())} not all among the packets' "
                     f"{sorted(offered_ids)}")
        if len(lengths) == 1:
            wanted = counts[0] if hop < min(lengths) else 0
            report.check(counts[hop] == wanted, f"{label} hop {hop}: {counts[hop]} packets binned, "
                                                f"hop 0 has {counts[0]} (partial packet)")
        elif hop:
            report.check(counts[hop] <= counts[hop - 1], f"{label} hop {hop}: more packets than hop {hop - 1}")

        for side, bins, maximum in (("queue", stats.queue_bins, stats.queue_max),
                                    ("link", stats.link_bins, stats.link_max)):
            if side == "link" and hop == 0:
                continue
            values = [packet.queue[hop] if side == "queue" else packet.link[hop] for packet in reaching]
            offered = Counter(bin_index(value) for value in values)
            for index in range(14):
                totals[hop, side, index] += bins[index]
            over = [index for index in range(14) if totals[hop, side, index] > offered[index]]
            report.check(not over, f"{label} hop {hop} {side}: bins {over} exceed the offered packets")
            if not sum(bins):
                report.check(maximum == 0, f"{label} hop {hop} {side}: maximum {maximum} with empty bins")
                continue
            top = max(index for index in range(14) if bins[index])
            report.check(any(max_code(value) == maximum and bin_index(value) == top for value in values),
                         f"{label} hop {hop} {side}: maximum code {maximum} with top bin {top} "
                         f"comes from no offered packet")
    return counts


def packet_cells(packet):
    """(hop, side, bin, maxima code) of every delay of a packet."""
    cells = []
    for hop in range(packet.hops):
        cells.append((hop, "queue", bin_index(packet.queue[hop]), max_code(packet.queue[hop])))
        if hop:
            cells.append((hop, "link", bin_index(packet.link[hop]), max_code(packet.link[hop])))
    return cells


# ----------------------------------------------------------------------------
# Trackers of one epoch
# ----------------------------------------------------------------------------

def check_trackers(report, label, device, view, binned, by_entry, candidates, group_of):
    """Entries from offered packets of the right group, as many as the
    binned packets allow, and no binned packet above the heap minimum left
    out. Every tracked packet must also show in its flow's bins."""
    index_of = {key: flow for flow, key in device.keys.items()}
    for group in range(GROUPS):
        entries = device.trackers.get(group)
        if not report.check(entries is not None, f"{label} group {group}: no TRACKER record"):
            continue
        report.check(is_min_heap(entries), f"{label} group {group}: entries not in min-heap order")
        keys = {key for key, count in binned.items() if count and group_of[key] == group}
        total = sum(binned[key] for key in keys)
        report.check(len(entries) == min(HEAP_SIZE, total),
                     f"{label} group {group}: {len(entries)} entries for {total} binned packets")

        tracked = Counter()
        used = Counter()
        unknown = []
        for entry in entries:
            canonical = device.canonical_entry(entry)
            matches = by_entry.get(canonical, [])
            if canonical[1] or not matches or matches[0].group != group:
                unknown.append(split_entry(entry))
                continue
            packet = matches[min(used[canonical], len(matches) - 1)]
            used[canonical] += 1
            tracked[packet.key] += 1
            for hop, side, index, code in packet_cells(packet):
                stats = view.get(packet.key, {}).get(hop)
                if stats is None:
                    unknown.append(split_entry(entry))
                    break
                bins = stats.queue_bins if side == "queue" else stats.link_bins
                maximum = stats.queue_max if side == "queue" else stats.link_max
                if not bins[index] or maximum < code:
                    unknown.append(split_entry(entry))
                    break
        report.check(not unknown, f"{label} group {group}: {len(unknown)} entries match no binned packet, "
                                  f"first {unknown[:1]}")
        over = [key.hex() for key in tracked if tracked[key] > binned.get(key, 0)]
        report.check(not over, f"{label} group {group}: more entries than binned packets for {over[:2]}")

        if len(entries) == HEAP_SIZE and keys:
            floor = min(entries)
            for key in keys:
                flow = index_of[key]
                below = sum(1 for packet in candidates[key]
                            if (packet.latency << 40 | flow << 27 | packet.stamp) <= floor)
                missing = binned[key] - tracked[key]
                report.check(missing <= below, f"{label} group {group} flow {key.hex()}: {missing} binned packets "
                                               f"outside the heap but only {below} offered below its minimum")


# ----------------------------------------------------------------------------
# Counters
# ----------------------------------------------------------------------------

def rmw_split(flow, counts):
    """RMWs per bank of a flow, from the packets binned at each hop."""
    split = [0, 0]
    for hop, packets in enumerate(counts):
        q_bank = queue_bank(flow, hop)
        split[q_bank] += packets * (1 if hop == 0 else 2)
        split[1 - q_bank] += packets
    return split


def final_counters(report, responses, commands):
    """Last value read of each counter register, indexed as a COUNTERS record."""
    values = [None] * COUNTER_WORDS
    for (_, record), command in zip(responses, commands):
        if command.kind != "R" or not REG_PORT_COUNTERS <= command.addr < REG_GLOBAL_COUNTERS + 16:
            continue
        if report.check(isinstance(record, ReadData) and record.addr == command.addr,
                        f"read 0x{command.addr:04X} at {command.time}: got {record}"):
            values[command.addr - REG_PORT_COUNTERS] = record.data
    return values


def check_counters(report, values, wanted, label):
    wrong = [f"{name} = {values[index]}, expected {value}" for name, index, value in wanted
             if values[index] != value]
    report.check(not wrong, f"{label}: {'; '.join(wrong[:6])}")


# ----------------------------------------------------------------------------
# Main check
# ----------------------------------------------------------------------------

def check_overload(report, case, sent, variant, swaps, init_done, device_epochs, responses, response_times):
    """Invariants of a run whose drops the model cannot predict. `sent` holds
    the PHY records of read_sent. Returns the per-port figures (offered,
    binned, dropped)."""
    analyzed = range(8) if variant == "A" else range(4)
    expected = run_reference(case, swaps, init_done, variant, guard_check=False, response_times=response_times)
    analyzer = expected.analyzer
    packets, port_expected = offered_packets(case, sent, analyzed, analyzer.prefixes, analyzer.masks,
                                             analyzer.registers[REG_GROUP_ENABLE])
    by_key = {}
    for packet in packets:
        by_key.setdefault(packet.key, []).append(packet)
    ports_of = {key: {packet.port for packet in group} for key, group in by_key.items()}
    group_of = {key: group[0].group for key, group in by_key.items()}
    shared = [key.hex() for key, ports in ports_of.items() if len(ports) > 1]
    report.check(not shared, f"flows {shared[:2]} are offered on more than one port, so the per-port "
                             f"balance cannot be formed")

    # epochs
    report.check(len(device_epochs) == len(swaps),
                 f"{len(device_epochs)} epoch readouts for {len(swaps)} swaps")
    report.check(len(swaps) == len(case.params.get("expected_swaps_ns", swaps)),
                 f"{len(swaps)} swaps, case expects {len(case.params.get('expected_swaps_ns', []))}")
    binned_total = Counter()
    cumulative = Counter()
    bin_totals = {}
    rmw = [0, 0]
    readout_words = 0
    for number, device in enumerate(device_epochs):
        label = f"epoch {number}"
        report.check(not device.errors, f"{label}: {'; '.join(device.errors)}")
        report.check((device.epoch, device.tag, device.flags) == (number, number & 1, 0),
                     f"{label}: EPOCH_BEGIN {device.epoch}, tag {device.tag}, flags {device.flags}")
        report.check(sorted(device.keys) == list(range(device.flow_limit)),
                     f"{label}: KEY indices are not 0 to {device.flow_limit - 1}")
        unknown = [key.hex() for key in device.keys.values() if key not in by_key]
        report.check(not unknown and len(set(device.keys.values())) == len(device.keys),
                     f"{label}: KEY records repeat or name flows never offered {unknown[:2]}")
        report.check(set(device.banks) == {(flow, hop) for flow in device.keys for hop in range(HOPS)},
                     f"{label}: BANKS records do not cover the {len(device.keys)} flows")
        readout_words += len(device.keys) * HOPS * 32

        view = device.flow_view()
        swap = swaps[number] if number < len(swaps) else float("inf")
        candidates = {key: [packet for packet in group if packet.end < swap] for key, group in by_key.items()}
        binned = Counter()
        for flow, key in device.keys.items():
            if key not in by_key:
                continue
            counts = check_flow(report, f"{label} flow {key.hex()}", view.get(key, {}), by_key[key],
                                candidates[key], bin_totals.setdefault(key, Counter()))
            binned[key] = counts[0]
            report.check(counts[0] > 0, f"{label} flow {key.hex()}: allocated with no packet binned")
            for bank, value in enumerate(rmw_split(flow, counts)):
                rmw[bank] += value
            cumulative[key] += counts[0]
            report.check(cumulative[key] <= len(candidates[key]),
                         f"{label} flow {key.hex()}: {cumulative[key]} packets binned by the end of this "
                         f"epoch, {len(candidates[key])} offered before its swap")
        binned_total.update(binned)

        by_entry = {}
        for key, group in candidates.items():
            for packet in group:
                by_entry.setdefault(packet.canonical(), []).append(packet)
        check_trackers(report, label, device, view, binned, by_entry, candidates, group_of)

    # counters at the end
    commands = [command for command in case.commands if command.kind in ("W", "R")]
    report.check(len(responses) == len(commands), f"{len(responses)} register responses, {len(commands)} commands")
    values = final_counters(report, responses, commands)
    if not report.check(None not in values, "the case does not read every counter at the end"):
        return {}
    # Only well-formed, error-free telemetry with no negative delay is
    # bounded exactly here, so any other frame fails the case.
    unsupported = [name for name in STATUS_NAMES + CLASS_NAMES[:-1] + ("malformed_length", "zero_hop")
                   if sum(counts[name] for counts in port_expected)]
    if any(packet.negatives for packet in packets):
        unsupported.append("negative delays")
    if len(by_key) > analyzer.registers[REG_FLOW_LIMIT]:
        unsupported.append("more flows than FLOW_LIMIT")
    report.check(not unsupported, f"the case offers frames that the overload invariants do not bound: {unsupported}")

    figures = {}
    for port in range(8):
        counts = port_expected[port]
        base = 16 * port
        wanted = [(name, base + PORT_COUNTER[name], counts[name]) for name in ("rx_frames", "rx_bytes") + STATUS_NAMES]
        wanted += [(name, base + PORT_COUNTER[name], 0) for name in ("aborted", "clock_lost")]
        check_counters(report, values, wanted, f"port {port} counters")
        dropped = values[base + PORT_COUNTER["overload_drop"]]
        classified = {name: values[base + PORT_COUNTER[name]] for name in CLASS_NAMES}
        if port not in analyzed:
            report.check(dropped == 0 and not any(classified.values()),
                         f"port {port}: not analyzed but counts {dropped} drops, classes {classified}")
            continue
        over = [name for name in CLASS_NAMES if classified[name] > counts[name]]
        report.check(not over, f"port {port}: class counts {over} above the offered frames")
        binned = sum(binned_total[key] for key, ports in ports_of.items() if ports == {port})
        offered = sum(1 for packet in packets if packet.port == port)
        report.check(offered == binned + dropped and classified["telemetry_ok"] == binned,
                     f"port {port}: {offered} telemetry frames offered, {binned} binned, {dropped} overload_drop, "
                     f"telemetry_ok {classified['telemetry_ok']}")
        figures[port] = (offered, binned, dropped)

    unmatched = sum(count for key, count in binned_total.items() if group_of[key] is None)
    wanted = [("flow_unplaced", 0), ("tracker_unmatched", unmatched), ("negative_delay", 0), ("bin_saturated", 0),
              ("zero_hop", 0), ("swap_delayed", 0), ("epoch_incomplete", 0), ("usb_bad_command", 0),
              ("rmw_0", rmw[0]), ("rmw_1", rmw[1]), ("readout_words", readout_words), ("epochs", len(swaps)),
              ("malformed_length", 0)]
    check_counters(report, values, [(name, 16 * 8 + GLOBAL_COUNTER[name], value) for name, value in wanted],
                   "global counters")

    # snapshots in the readouts
    snapshots = [(device.counters_time, device.counters) for device in device_epochs]
    previous = [0] * COUNTER_WORDS
    for number, (time, snapshot) in enumerate(snapshots + [(None, tuple(values))]):
        label = f"epoch {number} COUNTERS" if time is not None else "counters at the end"
        if not report.check(snapshot is not None and len(snapshot) == COUNTER_WORDS,
                            f"{label}: missing or not {COUNTER_WORDS} words"):
            continue
        back = [index for index in range(COUNTER_WORDS) if snapshot[index] < previous[index]]
        report.check(not back, f"{label}: words {back[:6]} went back (wrapped or lost)")
        previous = snapshot
        if time is None or number >= len(swaps):
            continue

        # taken after the swap and before the last byte of the record
        for port in range(8):
            index = 16 * port + PORT_COUNTER["rx_frames"]
            frames = [frame for frame in case.frames if frame.port == port]
            starts = [sent.get(port, {}).get(frame.line, (frame.start,))[0] for frame in frames]
            low = sum(1 for frame, start in zip(frames, starts) if start + frame.wire_ns + ADMIT_NS < swaps[number])
            high = sum(1 for start in starts if start < time)
            report.check(low <= snapshot[index] <= high,
                         f"{label}: port {port} rx_frames {snapshot[index]}, expected {low}..{high}")

    # registers other than counters
    for (time, record), wanted in zip(responses, expected.responses):
        command = wanted.command
        if command.kind == "W":
            report.check(record == WriteAck(command.addr),
                         f"write 0x{command.addr:04X} at {command.time}: got {record}")
        elif REG_PORT_COUNTERS <= command.addr < REG_GLOBAL_COUNTERS + 16 or command.addr == REG_MDIO:
            continue
        elif not isinstance(record, ReadData) or record.addr != command.addr:
            report.fail(f"read 0x{command.addr:04X} at {command.time}: got {record}")
        elif command.addr == REG_STATUS:
            report.check(record.data & 3 in (wanted.low & 3, wanted.high & 3), f"STATUS read 0x{record.data:08X}")
        else:
            report.check(record.data in (wanted.low, wanted.high),
                         f"read 0x{command.addr:04X} at {command.time}: 0x{record.data:08X}, "
                         f"expected 0x{wanted.low:08X}")

    for port, (offered, binned, dropped) in sorted(figures.items()):
        print(f"port {port}: {offered} offered, {binned} binned, {dropped} overload_drop")
    print(f"rmw_0 {rmw[0]}, rmw_1 {rmw[1]}, {sum(binned_total.values())} packets binned")
    return figures
