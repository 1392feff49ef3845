# ============================================================================
# check.py : compare a testbench run with the reference
# ============================================================================

import argparse
import sys
from collections import Counter

from model.case import CaseError, read_case, read_mdio_resets, read_mdio_starts, read_run
from model.reference import (COUNTER_WORDS, GLOBAL_COUNTER, INCOMPLETE, REG_GLOBAL_COUNTERS,
                             REG_MDIO, REG_STATUS, CountersRecord, EpochBegin, EpochEnd, ReadData, StreamError,
                             WriteAck, assemble, decode_stream, forward_frame, hop_stats, is_min_heap, predict_mdio,
                             split_entry, GROUPS)
from model.idcheck import accept_free_ids, check_in_flight, check_saturation, read_rmw_ids
from model.overload import check_overload, read_sent
from model.timeline import ADMIT_NS, core_resets, disturbed_forwarding, dropped_frames, run_reference

# Forwarding depends on engine timing, so these are read but not compared
UNCHECKED_GLOBALS = {GLOBAL_COUNTER[name] for name in ("forwarded_0", "forwarded_1")}
# A packet near a swap may land in either epoch and get another flow index,
# whose parity picks the bank, so conservation cases check only the sum.
BANK_SPLIT = (GLOBAL_COUNTER["rmw_0"], GLOBAL_COUNTER["rmw_1"])
INCOMPLETE_INDEX = GLOBAL_COUNTER["epoch_incomplete"]
WORDS_INDEX = GLOBAL_COUNTER["readout_words"]
RECORD_WORDS = 32
MAX_LATENCY_NS = 1500
MAX_VARIATION_NS = 64
SHOWN_FAILURES = 20
# Lookups that wait together, at most one per lane, are admitted in a free
# round-robin order, so a new flow's index may move by up to seven places
# (Interface document, section 7).
LOOKUP_REORDER = 7


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.shown = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.fail(text)
        return condition

    def fail(self, text):
        self.failed += 1
        if self.shown < SHOWN_FAILURES:
            print(f"FAIL {text}")
        self.shown += 1


# ----------------------------------------------------------------------------
# Epoch comparison
# ----------------------------------------------------------------------------

def model_epoch(readout):
    _, epochs = assemble([(readout.swap_time, record) for record in readout.records])
    return epochs[0]


def compare_hops(report, label, device_view, model_view):
    report.check(set(device_view) == set(model_view),
                 f"{label}: flows read out differ, device {len(device_view)}, model {len(model_view)}")
    for name in model_view:
        for hop, stats in model_view[name].items():
            seen = device_view.get(name, {}).get(hop)
            report.check(seen == stats, f"{label} flow {describe(name)} hop {hop}: device {seen}, model {stats}")


def describe(name):
    if isinstance(name, tuple):
        return f"index {name[1]} (no KEY)"
    return name.hex()


def keyless(entry):
    latency, unplaced, _, stamp = split_entry(entry)
    return latency, unplaced, stamp


def compare_trackers(report, label, device, model, groups=range(GROUPS)):
    # Entries are named by the KEY records, which a cut epoch may lack.
    named = len(device.keys) == len(model.keys)
    for group in groups:
        entries = device.trackers.get(group)
        if not report.check(entries is not None, f"{label} group {group}: no TRACKER record"):
            continue
        report.check(is_min_heap(entries), f"{label} group {group}: entries not in min-heap order")
        name = (lambda epoch, entry: epoch.canonical_entry(entry)) if named else (lambda epoch, entry: keyless(entry))
        seen = sorted((name(device, entry) for entry in entries), key=repr)
        wanted = sorted((name(model, entry) for entry in model.trackers.get(group, ())), key=repr)
        report.check(seen == wanted, f"{label} group {group}: {len(seen)} entries, model {len(wanted)}, "
                                     f"{len(set(seen) ^ set(wanted))} differ")


def compare_counters(report, label, values, low, high, cut, bank_sum=False):
    """`cut` is (epochs flagged, BANKS words not read) before this record.
    The epochs flagged may be a (fewest, most) pair."""
    if not report.check(values is not None and len(values) == COUNTER_WORDS,
                        f"{label}: COUNTERS record missing or not {COUNTER_WORDS} words"):
        return
    wrong = []
    if bank_sum:
        words = [COUNTER_WORDS - 16 + index for index in BANK_SPLIT]
        total = sum(values[word] for word in words)
        if not sum(low[word] for word in words) <= total <= sum(high[word] for word in words):
            wrong.append(f"rmw total {total}")
    for index, value in enumerate(values):
        global_index = index - (COUNTER_WORDS - 16)
        if global_index in UNCHECKED_GLOBALS or (bank_sum and global_index in BANK_SPLIT):
            continue
        low_value, high_value = low[index], high[index]
        if global_index == INCOMPLETE_INDEX:
            low_value, high_value = cut[0] if isinstance(cut[0], tuple) else (cut[0], cut[0])
        elif global_index == WORDS_INDEX:
            low_value, high_value = low_value - cut[1], high_value - cut[1]
        if not low_value <= value <= high_value:
            wrong.append(f"word {index} = {value}, expected {low_value}..{high_value}")
    report.check(not wrong, f"{label}: counters {'; '.join(wrong[:4])}")


def misplaced_keys(device_keys, model_keys, complete=True):
    """Indices whose KEY record the reference cannot place within the free
    admission order; every device key must be a model key."""
    model_index = {key: flow for flow, key in model_keys.items()}
    bad = []
    for flow, key in device_keys.items():
        if key == model_keys.get(flow):
            continue
        if key not in model_index or abs(model_index[key] - flow) > LOOKUP_REORDER:
            bad.append(flow)
    if complete:
        bad += [flow for flow in model_keys if flow not in device_keys]
    return sorted(set(bad))


def check_epoch(report, device, model, allowed_incomplete, conservation=False, lists_kept=(), counters_kept=()):
    label = f"epoch {model.epoch}"
    report.check(not device.errors, f"{label}: {'; '.join(device.errors)}")
    report.check((device.epoch, device.tag, device.flow_limit) == (model.epoch, model.tag, model.flow_limit),
                 f"{label}: EPOCH_BEGIN {device.epoch}/{device.tag}/{device.flow_limit}, "
                 f"model {model.epoch}/{model.tag}/{model.flow_limit}")
    flagged = device.flags is not None and device.flags & INCOMPLETE
    if flagged:
        report.check(model.epoch in allowed_incomplete, f"{label}: flagged incomplete")
        sent = device.banks_order
        report.check(sent == model.banks_order[:len(sent)], f"{label}: BANKS records out of order")
        report.check(not misplaced_keys(device.keys, model.keys, complete=False),
                     f"{label}: KEY records sent before the deadline differ")
        # COUNTERS is sent whole once started, so it is missing only when
        # the deadline came before it
        if model.epoch in counters_kept:
            report.check(device.counters is not None, f"{label}: clear-only readout without its COUNTERS record")
        groups = list(device.trackers)
        report.check(groups == list(range(len(groups))), f"{label}: TRACKER groups sent out of order {groups}")
        if device.keys or device.banks_order or model.epoch in lists_kept:
            groups = range(GROUPS)
        compare_trackers(report, label, device, model, groups)
        device_view = device.flow_view()
        model_view = model.flow_view()
        for name, hops in device_view.items():
            for hop, stats in hops.items():
                report.check(model_view.get(name, {}).get(hop) == stats,
                             f"{label} flow {describe(name)} hop {hop}: sent before the deadline but differs")
        return False
    report.check(device.flags == 0, f"{label}: EPOCH_END flags {device.flags}")
    report.check(model.epoch not in lists_kept, f"{label}: not cut, so the lists kept in a cut epoch are untested")
    if conservation:
        return True
    differ = misplaced_keys(device.keys, model.keys)
    report.check(not differ and len(device.keys) == len(model.keys),
                 f"{label}: KEY records differ at indices {differ[:8]} "
                 f"({len(device.keys)} sent, model {len(model.keys)})")
    return True


def check_framing(report, timed, model_epochs):
    """Every epoch of the model must reach the host as an EPOCH_BEGIN and,
    after it, an EPOCH_END of the same number, with no other epoch between."""
    open_epoch = None
    framed = set()
    for _, record in timed:
        if isinstance(record, EpochBegin):
            report.check(open_epoch is None, f"epoch {open_epoch}: EPOCH_BEGIN of epoch {record.epoch} "
                                             f"before its EPOCH_END")
            open_epoch = record.epoch
        elif isinstance(record, EpochEnd):
            if report.check(open_epoch == record.epoch,
                            f"epoch {record.epoch}: EPOCH_END without its EPOCH_BEGIN (open epoch {open_epoch})"):
                framed.add(record.epoch)
            open_epoch = None
    for model in model_epochs:
        report.check(model.epoch in framed, f"epoch {model.epoch}: no EPOCH_BEGIN ahead of its EPOCH_END")


def usb_cuts(case, device):
    """Start times of the usb resets that fall inside a readout, from its
    EPOCH_BEGIN to its EPOCH_END as the host received them."""
    end = device.end_time if device.end_time is not None else float("inf")
    return [event.time for event in case.events if event.kind == "reset" and event.target == "usb"
            and device.begin_time < event.time + event.value and event.time < end]


def check_cut_epoch(report, device, model, cuts):
    """A readout cut by a usb reset. The host keeps the records up to the
    reset and those after its realignment, so records are missing in the
    middle, and EPOCH_END must report the epoch incomplete. Every record that
    arrived must equal the model's."""
    label = f"epoch {model.epoch}"
    report.check(not device.errors, f"{label}: {'; '.join(device.errors)}")
    report.check((device.epoch, device.tag, device.flow_limit) == (model.epoch, model.tag, model.flow_limit),
                 f"{label}: EPOCH_BEGIN {device.epoch}/{device.tag}/{device.flow_limit}, "
                 f"model {model.epoch}/{model.tag}/{model.flow_limit}")
    report.check(device.flags is not None and device.flags & INCOMPLETE,
                 f"{label}: cut by the usb reset at {cuts[0]:.0f} ns, EPOCH_END flags {device.flags}")
    sent = set(device.banks_order)
    report.check(device.banks_order == [pair for pair in model.banks_order if pair in sent],
                 f"{label}: BANKS records out of order")
    report.check(not misplaced_keys(device.keys, model.keys, complete=False), f"{label}: KEY records differ")
    # The KEY records of a flow can be lost in the reset, so a flow that the
    # device did not name is compared with the model's flow of its index.
    model_view = model.flow_view()
    for (flow, hop), words in device.banks.items():
        name = device.flow_name(flow)
        wanted = model_view.get(model.flow_name(flow) if isinstance(name, tuple) else name, {}).get(hop)
        report.check(wanted == hop_stats(flow, hop, words),
                     f"{label} flow {describe(name)} hop {hop}: sent around the usb reset but differs")
    named = len(device.keys) == len(model.keys)
    for group, entries in device.trackers.items():
        name = (lambda epoch, entry: epoch.canonical_entry(entry)) if named else (lambda epoch, entry: keyless(entry))
        seen = sorted((name(device, entry) for entry in entries), key=repr)
        wanted = sorted((name(model, entry) for entry in model.trackers.get(group, ())), key=repr)
        report.check(seen == wanted, f"{label} group {group}: {len(seen)} entries, model {len(wanted)}")


def masked_hex(value, mask):
    return "0x" + "".join(f"{value >> shift & 0xF:X}" if mask >> shift & 0xF else "x" for shift in range(28, -4, -4))


def unread_words(device, model):
    """BANKS words that a flagged epoch did not read."""
    return (len(model.banks_order) - len(device.banks_order)) * RECORD_WORDS


# ----------------------------------------------------------------------------
# Conservation across epochs
# ----------------------------------------------------------------------------

def sum_views(epochs):
    total = {}
    for epoch in epochs:
        for name, hops in epoch.flow_view().items():
            if isinstance(name, tuple):
                name = ("index",)
            for hop, stats in hops.items():
                entry = total.setdefault((name, hop), [[0] * 14, [0] * 14, 0, 0, Counter(), set()])
                for index in range(14):
                    entry[0][index] += stats.queue_bins[index]
                    entry[1][index] += stats.link_bins[index]
                entry[2] = max(entry[2], stats.queue_max)
                entry[3] = max(entry[3], stats.link_max)
                entry[4].update(stats.spare)
                entry[5] |= stats.switch_ids()
    return total


def check_conservation(report, device_epochs, model_epochs):
    device_total = sum_views(device_epochs)
    model_total = sum_views(model_epochs)
    for slot in sorted(set(device_total) | set(model_total), key=repr):
        report.check(device_total.get(slot) == model_total.get(slot),
                     f"conservation flow {describe(slot[0]) if slot[0] != ('index',) else 'unallocated'} "
                     f"hop {slot[1]}: device {device_total.get(slot)}, model {model_total.get(slot)}")
    for group in range(GROUPS):
        seen = Counter(device.canonical_entry(entry) for device in device_epochs
                       for entry in device.trackers.get(group, ()))
        wanted = Counter(model.canonical_entry(entry) for model in model_epochs
                         for entry in model.trackers.get(group, ()))
        report.check(seen == wanted, f"conservation group {group}: {sum(seen.values())} entries, "
                                     f"model {sum(wanted.values())}")


# ----------------------------------------------------------------------------
# Variant B forwarding
# ----------------------------------------------------------------------------

def check_forwarding(report, case, run, disturbed, sent=None, silent=()):
    """Outputs keep the input order, so they are matched in sequence. A
    disturbed input may leave zero or one output of any content; an output
    is given to it only when it cannot be the next undisturbed frame's. An
    input in `silent` must leave none. Input times are taken from the PHY
    records in `sent` where given, because a PHY off its nominal rate
    drifts from the case times."""
    for port in range(4):
        inputs = sorted(case.port_frames(port), key=lambda frame: frame.start)
        played = (sent or {}).get(port, {})
        for frame in inputs:
            if frame.line in played:
                frame.start = played[frame.line][0]
        cut = [frame.line for frame in inputs if played.get(frame.line, (0, "full"))[1] != "full"
               and (frame.port, frame.line) not in disturbed]
        report.check(not cut, f"port {port}: lines {cut[:4]} were cut by the PHY")
        outputs = run.transmitted.get(port + 4, [])
        wanted = [None if (frame.port, frame.line) in silent else forward_frame(frame.data, frame.rxer_pos)
                  for frame in inputs]
        position = 0
        latencies = []
        for index, frame in enumerate(inputs):
            if (frame.port, frame.line) in disturbed:
                if position >= len(outputs):
                    continue
                start, _, data = outputs[position]
                following = [(other, wanted[later]) for later, other in enumerate(inputs)
                             if later > index and wanted[later] is not None
                             and (other.port, other.line) not in disturbed]
                if frame.start <= start <= frame.start + MAX_LATENCY_NS:
                    if not following or start < following[0][0].start or data != following[0][1]:
                        position += 1
                continue
            if wanted[index] is None:
                continue
            if not report.check(position < len(outputs), f"port {port} line {frame.line}: not forwarded"):
                continue
            start, txer, data = outputs[position]
            position += 1
            latency = start - frame.start
            latencies.append(latency)
            report.check(data == wanted[index] and txer == 0 and 0 <= latency <= MAX_LATENCY_NS,
                         f"port {port} line {frame.line}: forwarded frame differs or late "
                         f"(latency {latency:.0f} ns, txer {txer}, {len(data)} bytes, model {len(wanted[index])})")
        report.check(position == len(outputs), f"tx{port + 4}: {len(outputs) - position} frames more than expected")
        if latencies:
            spread = max(latencies) - min(latencies)
            report.check(spread < MAX_VARIATION_NS, f"port {port}: latency varies by {spread:.0f} ns")
            print(f"port {port}: {len(latencies)} frames forwarded, latency {min(latencies):.0f} to "
                  f"{max(latencies):.0f} ns, variation {spread:.0f} ns")


# ----------------------------------------------------------------------------
# First cycle after a reset
# ----------------------------------------------------------------------------

def first_cycle_offers(report, case, run, variant):
    """Transfers that the testbench offered in the first cycle after each
    reset of the domains named by `first_cycle` in case.json. Returns the
    offered frames, which are handled like any other, and the frames whose
    start met a closed forwarding FIFO, which must not be forwarded. An
    offered frame of a receive port can be in both."""
    offered, closed = set(), set()
    domains = case.params.get("first_cycle", [])
    if not domains:
        return offered, closed
    if not report.check(run.resets is not None, "resets.txt missing, first-cycle offers not checked"):
        return offered, closed
    for domain in domains:
        # Variant A forwards nothing, so a tx release has no offer
        if domain == "tx" and variant == "A":
            continue
        resets = [event for event in case.events if event.kind == "reset" and event.target == domain]
        offers = [(time, words) for time, name, words in run.resets if name == domain and words[0] == "offer"]
        report.check(len(offers) == len(resets),
                     f"{domain}: {len(offers)} transfers offered in the first cycle after {len(resets)} resets")
        for time, words in offers:
            print(f"first cycle: {time:.3f} ns {domain} {' '.join(words)}")
            if domain.startswith("rx") and words[1:2] == ["frame"]:
                offered.add((int(domain[2:]), int(words[2])))
            elif domain == "tx" and words[1:3] == ["forward0", "frame"]:
                frame = (0, int(words[3]))
                (closed if words[4:6] == ["fifo_ready", "0"] else offered).add(frame)

        # frames offered at a receive release of a forwarding port
        port = int(domain[2:]) if domain.startswith("rx") else None
        if variant == "B" and port is not None and port < 4:
            starts = [words for _, name, words in run.resets if name == domain and words[0] == "forward"]
            lines = [line for (offer_port, line) in offered if offer_port == port]
            report.check(len(starts) == len(lines),
                         f"{domain}: {len(starts)} start events at the forwarding unit for {len(lines)} offers")
            for words in starts:
                print(f"first cycle: {domain} {' '.join(words)}")
                # The write side was reset with the port, so it is still
                # closed by its handshake one cycle after the release.
                shut = words[3:5] == ["fifo_ready", "0"]
                report.check(shut, f"{domain}: forwarding FIFO open at the start event of the offered frame "
                                   f"({' '.join(words)})")
                if shut:
                    closed.add((port, int(words[2])))
    return offered, closed


# ----------------------------------------------------------------------------
# Main check
# ----------------------------------------------------------------------------

def check(case_dir, run_dir, variant):
    report = Report()
    try:
        case = read_case(case_dir)
        run = read_run(run_dir, variant)
        sent = read_sent(run_dir)
        timed = []
        for offset, record in decode_stream(run.usb_bytes):
            # A COUNTERS record is read while it is sent, so it is timed by
            # its last byte.
            if isinstance(record, CountersRecord):
                offset = min(offset + 2 + 4 * len(record.values), len(run.usb_times) - 1)
            timed.append((run.usb_times[offset], record))
    except (CaseError, StreamError) as error:
        report.fail(str(error))
        return report

    for time, text in run.errors:
        report.fail(f"testbench error at {time} ns: {text}")
    end = case.end_time()
    offered, closed = first_cycle_offers(report, case, run, variant)
    silent = closed | dropped_frames(case)
    if case.params.get("first_txe_low"):
        firsts = [words for _, name, words in run.resets or [] if name == "usb" and words[0] == "first"]
        report.check(bool(firsts) and all(words[words.index("txe_n") + 1] == "0" for words in firsts
                                          if "txe_n" in words),
                     f"usb: TXE# not low in the first cycle after every release ({len(firsts)} releases)")

    aims = case.params.get("usb_tail_aims")
    if aims is not None:
        places = [words[4] for _, name, words in run.resets or []
                  if name == "usb" and words[:2] == ["accept", "read"] and len(words) == 5]
        report.check(places == [str(place) for place in aims],
                     f"usb: first bytes read after the releases sit at places {places} of their commands, "
                     f"aimed at {aims}")

    # swap instants
    resets = core_resets(case)
    report.check(len(run.init_done) == 1 + len(resets),
                 f"{len(run.init_done)} init_done events for {len(resets)} core resets")
    swaps = [time for time, _ in run.swaps]
    for segment in range(len(resets) + 1):
        begin = resets[segment - 1] if segment else float("-inf")
        stop = resets[segment] if segment < len(resets) else float("inf")
        tags = [tag for time, tag in run.swaps if begin <= time < stop]
        report.check(tags == [(index + 1) & 1 for index in range(len(tags))],
                     f"segment {segment}: swap tags {tags} do not alternate from 1")

    # device stream
    responses, device_epochs = assemble(timed)
    while responses and isinstance(responses[0][1], ReadData) and responses[0][1].addr == REG_STATUS:
        _, first = responses.pop(0)
        if first.data & 1:
            break

    conservation = case.params.get("epoch_check", "exact") == "conservation"
    # A counter can count up to ADMIT_NS before the reference admits the frame.
    checkpoints = [epoch.counters_time + ADMIT_NS for epoch in device_epochs if epoch.counters_time is not None]
    commands = [index for index, command in enumerate(case.commands) if command.kind in ("W", "R")]
    response_times = {index: time for index, (time, _) in zip(commands, responses)}
    if case.params.get("epoch_check") == "overload":
        check_overload(report, case, sent, variant, swaps, run.init_done, device_epochs, responses,
                       response_times)
        if variant == "B":
            check_forwarding(report, case, run, disturbed_forwarding(case, run.init_done, offered, silent), sent,
                             silent)
        late = [time for time in swaps if time > end]
        report.check(not late, f"swaps after END at {late}")
        print(f"{case.name}: variant {variant}, {len(case.frames)} frames, {len(swaps)} swaps, "
              f"{len(device_epochs)} epochs read, checked by overload invariants")
        return report
    expected = run_reference(case, swaps, run.init_done, variant, checkpoints, guard_check=not conservation,
                             response_times=response_times, offered=offered)
    for frame, swap in expected.ambiguous:
        report.fail(f"port {frame.port} line {frame.line}: admitted at {frame.end + ADMIT_NS:.0f} ns, "
                    f"within the guard of the swap at {swap:.0f} ns")
    if not expected.ambiguous:
        report.passed += 1

    # epochs
    model_epochs = [model_epoch(readout) for readout in expected.readouts]
    check_framing(report, timed, model_epochs)
    report.check(len(device_epochs) == len(model_epochs),
                 f"{len(device_epochs)} epoch readouts received, {len(model_epochs)} expected")
    allowed = set(case.params.get("incomplete_allowed", []))
    lists_kept = set(case.params.get("lists_kept", []))
    counters_kept = set(case.params.get("counters_kept", []))
    flagged = 0
    cut_short = []
    complete_pairs = []
    for device, model, readout in zip(device_epochs, model_epochs, expected.readouts):
        report.check(device.begin_time >= readout.swap_time,
                     f"epoch {model.epoch}: EPOCH_BEGIN at {device.begin_time} ns before its swap")
        cut = (flagged, sum(words for _, words, segment in cut_short if segment == readout.segment))
        cuts = usb_cuts(case, device)
        if cuts:
            # Every word was loaded into a record, so readout_words counts
            # them all. The loss is counted when the usb reset is seen, so a
            # COUNTERS record that arrived after the reset includes it.
            check_cut_epoch(report, device, model, cuts)
            flagged += 1
            cut_short.append((device.end_time, 0, readout.segment))
            if device.counters_time is not None:
                counted = cut[0] + (device.counters_time > cuts[0])
                compare_counters(report, f"epoch {model.epoch}", device.counters, readout.counters_low,
                                 expected.snapshots[device.counters_time + ADMIT_NS][1], (counted, cut[1]),
                                 bank_sum=conservation)
            continue
        if check_epoch(report, device, model, allowed, conservation, lists_kept, counters_kept):
            complete_pairs.append((device, model, readout, cut))
        else:
            # A deadline that trips while COUNTERS is being sent may be
            # counted in it or not, since the record is finished either way.
            flagged += 1
            cut_short.append((device.end_time, unread_words(device, model), readout.segment))
            if device.counters_time is not None:
                compare_counters(report, f"epoch {model.epoch}", device.counters, readout.counters_low,
                                 expected.snapshots[device.counters_time + ADMIT_NS][1],
                                 ((cut[0], cut[0] + 1), cut[1]), bank_sum=conservation)
    # Lookups that wait together take their indices in a free order, and the
    # parity of an index picks the bank, so from the first epoch whose keys
    # were taken in another order only the sum of the bank counters is fixed.
    reordered = [device.begin_time for device, model, _, _ in complete_pairs if device.keys != model.keys]
    reordered_from = min(reordered, default=float("inf"))
    try:
        accepted = read_rmw_ids(run_dir) if case.params.get("rmw_ids") else None
    except CaseError as error:
        report.fail(str(error))
        accepted = None
    accept_free_ids(report, case, complete_pairs, accepted)
    check_saturation(report, case, device_epochs)
    for device, model, readout, cut in complete_pairs:
        label = f"epoch {model.epoch}"
        if not conservation:
            compare_hops(report, label, device.flow_view(), model.flow_view())
            compare_trackers(report, label, device, model)
        if device.counters_time is not None:
            compare_counters(report, label, device.counters, readout.counters_low,
                             expected.snapshots[device.counters_time + ADMIT_NS][1], cut,
                             bank_sum=conservation or device.begin_time >= reordered_from)
        else:
            report.fail(f"{label}: no COUNTERS record")
    if conservation:
        check_conservation(report, device_epochs, model_epochs)

    # register responses
    check_in_flight(report, case, commands, responses)
    report.check(len(responses) == len(expected.responses),
                 f"{len(responses)} register responses, {len(expected.responses)} commands")
    # MDIO register, with the start pulses of the run where the case needs them
    mdio_values = {index: record.data for index, (_, record) in zip(commands, responses)
                   if isinstance(record, ReadData) and record.addr == REG_MDIO}
    try:
        starts = read_mdio_starts(run_dir) if case.params.get("mdio_starts") else None
    except CaseError as error:
        report.fail(str(error))
        starts = []
    mdio = predict_mdio(case.commands, response_times,
                        [(event.time, event.time + event.value) for event in case.events
                         if event.kind == "reset" and event.target == "core"],
                        values=mdio_values, starts=starts)
    for problem in mdio.problems:
        report.fail(problem)
    for note in mdio.notes:
        print(note)
    if case.params.get("mdio_reset_aims") is not None:
        check_mdio_aims(report, case.params["mdio_reset_aims"], run_dir)
    if case.params.get("mdio_first_cycle"):
        first = [case.commands[index].time for index, cycles in mdio.landed.items() if cycles == 1]
        report.check(bool(first), "no MDIO write landed in the first cycle after busy fell")
        print(f"MDIO writes taken in the first cycle after busy fell: {len(first)}, host times "
              f"{', '.join(f'{time:.0f}' for time in first)} ns")
    bank_reads = []
    for index, (time, record), wanted in zip(commands, responses, expected.responses):
        command = wanted.command
        if command.kind == "W":
            report.check(record == WriteAck(command.addr), f"write 0x{command.addr:04X} at {command.time}: got {record}")
            continue
        if not report.check(isinstance(record, ReadData) and record.addr == command.addr,
                            f"read 0x{command.addr:04X} at {command.time}: got {record}"):
            continue
        value = record.data
        global_index = command.addr - REG_GLOBAL_COUNTERS
        segment = sum(reset < command.time for reset in resets)
        before = [words for end_time, words, cut_segment in cut_short
                  if cut_segment == segment and end_time is not None and end_time < time]
        if command.addr == REG_MDIO:
            allowed = mdio.reads[index]
            report.check(any((value ^ expected) & mask == 0 for expected, mask in allowed),
                         f"MDIO read at {command.time}: 0x{value:08X}, expected "
                         f"{' or '.join(masked_hex(*item) for item in allowed)}")
        elif global_index in UNCHECKED_GLOBALS:
            report.passed += 1
        elif (conservation or time >= reordered_from) and global_index in BANK_SPLIT:
            bank_reads.append((value, wanted.low, wanted.high))
        elif global_index == INCOMPLETE_INDEX:
            report.check(value == len(before), f"epoch_incomplete read {value}, {len(before)} epochs flagged before it")
        elif global_index == WORDS_INDEX:
            low, high = wanted.low - sum(before), wanted.high - sum(before)
            report.check(low <= value <= high, f"readout_words read {value}, expected {low}..{high}")
        elif command.addr == REG_STATUS:
            report.check(value & 3 in (wanted.low & 3, wanted.high & 3), f"STATUS read 0x{value:08X}")
        elif wanted.is_counter:
            report.check(wanted.low <= value <= wanted.high,
                         f"read 0x{command.addr:04X} at {command.time}: {value}, expected {wanted.low}..{wanted.high}")
        else:
            report.check(value in (wanted.low, wanted.high),
                         f"read 0x{command.addr:04X} at {command.time}: 0x{value:08X}, expected 0x{wanted.low:08X}")

    if bank_reads:
        total, low, high = (sum(column) for column in zip(*bank_reads))
        report.check(len(bank_reads) % 2 == 0 and low <= total <= high,
                     f"rmw bank reads sum to {total}, expected {low}..{high}")

    if variant == "B":
        check_forwarding(report, case, run, disturbed_forwarding(case, run.init_done, offered, silent), sent, silent)

    late = [time for time in swaps if time > end]
    report.check(not late, f"swaps after END at {late}")
    print(f"{case.name}: variant {variant}, {len(case.frames)} frames, {len(swaps)} swaps, "
          f"{len(device_epochs)} epochs read, {flagged} incomplete, {len(responses)} responses")
    return report


def check_mdio_aims(report, aims, run_dir):
    """Each core reset must meet the MDIO master in the frame bit and mdc
    phase that the case aimed it at, because the aim rests on a host-to-master
    lag measured on a quiet link."""
    try:
        resets = read_mdio_resets(run_dir)
    except CaseError as error:
        report.fail(str(error))
        return
    report.check(len(resets) == len(aims), f"{len(resets)} core resets met the MDIO master, {len(aims)} aimed")
    hits = 0
    for (time, bit, phase, into), (aimed_bit, aimed_phase) in zip(resets, aims):
        if report.check((bit, phase) == (aimed_bit, aimed_phase),
                        f"core reset at {time:.0f} ns met MDIO frame bit {bit} {phase}, {into:.0f} ns into "
                        f"the phase, aimed at bit {aimed_bit} {aimed_phase}"):
            hits += 1
    if resets:
        into = [item[3] for item in resets]
        print(f"MDIO core resets on their aimed bit and phase: {hits} of {len(aims)}, "
              f"{min(into):.0f} to {max(into):.0f} ns into the phase")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.check",
                                     description="Compare a testbench run folder with the reference model.")
    parser.add_argument("case_dir")
    parser.add_argument("run_dir")
    parser.add_argument("--variant", choices=("A", "B"), default="A")
    args = parser.parse_args(argv)
    try:
        report = check(args.case_dir, args.run_dir, args.variant)
    except Exception as error:
        print(f"FAIL checker error: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1
    if report.shown > SHOWN_FAILURES:
        print(f"... {report.shown - SHOWN_FAILURES} more failures not shown")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
