# ============================================================================
# idcheck.py : case checks of switch IDs and saturated link bins
# ============================================================================

import os

from model.case import CaseError
from model.reference import (COUNTER_WORDS, GLOBAL_COUNTER, LINK_COUNT_MAX, MAXIMA_WORD, REG_GLOBAL_COUNTERS,
                             queue_bank, word_address)

LINK_ID_SHIFT = 20
ID_MASK = 0xFFFF
GLOBAL_BASE = COUNTER_WORDS - 16


# ----------------------------------------------------------------------------
# Word positions
# ----------------------------------------------------------------------------

def word_index(flow, hop, side, word):
    """Position of a queue-side or link-side word in the 32 words of a
    BANKS record."""
    bank = queue_bank(flow, hop)
    if side == "link":
        bank = 1 - bank
    elif side != "queue":
        raise ValueError(f"unknown side {side!r}")
    return 16 * bank + word


def id_field(hop, side, word):
    """(shift, mask) of the switch ID in a word, or None where the word
    holds no ID."""
    if side != "link":
        return None
    if hop == 0 and word == MAXIMA_WORD:
        return 0, ID_MASK
    if hop > 0 and word < MAXIMA_WORD:
        return LINK_ID_SHIFT, ID_MASK
    return None


def flow_of(epoch, key):
    """Index of the flow with this key in a readout, or None."""
    for flow, value in epoch.keys.items():
        if value == key:
            return flow
    return None


def epoch_by_number(epochs, number):
    return next((epoch for epoch in epochs if epoch.epoch == number), None)


def named_word(item):
    return f"epoch {item['epoch']} flow {item['key']} hop {item['hop']} {item['side']} word {item['word']}"


# ----------------------------------------------------------------------------
# Words whose ID is free
# ----------------------------------------------------------------------------

def read_rmw_ids(run_dir):
    """{(bank, address): [(time_ns, id)]} of rmw_ids.txt, in order."""
    path = os.path.join(run_dir, "rmw_ids.txt")
    accepted = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or line.startswith("#"):
                    continue
                try:
                    time, bank, address, switch = int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3], 16)
                except (ValueError, IndexError):
                    raise CaseError(f"{path}:{number}: cannot parse {line.strip()!r}")
                accepted.setdefault((bank, address), []).append((time, switch))
    except OSError as error:
        raise CaseError(f"missing file {path} ({error.strerror})")
    return accepted


def accept_free_ids(report, case, pairs, accepted=None):
    """Requests of two ports that meet on one word are applied in a free
    order, so the ID left in the word may be either of theirs. For each word
    that the case names under `free_ids`, the device word must equal the
    model's but for its ID, and both IDs must be among the named ones. The
    device word then takes the model's ID, so that the comparison of the
    whole epoch checks the rest. No other word is eased. With `accepted`,
    the requests that the engine took (rmw_ids.txt), the ID must also be
    that of the last request taken, which is the ordering rule itself."""
    begins = sorted(device.begin_time for device, *_ in pairs)
    for item in case.params.get("free_ids", []):
        label = named_word(item)
        found = next(((device, model) for device, model, *_ in pairs if model.epoch == item["epoch"]), None)
        if not report.check(found is not None, f"{label}: epoch not read out whole"):
            continue
        device, model = found
        key = bytes.fromhex(item["key"])
        device_flow, model_flow = flow_of(device, key), flow_of(model, key)
        if not report.check(device_flow is not None and model_flow is not None, f"{label}: no KEY record"):
            continue
        field = id_field(item["hop"], item["side"], item["word"])
        if field is None:
            raise ValueError(f"{label} holds no switch ID")
        shift, mask = field
        words = list(device.banks.get((device_flow, item["hop"]), ()))
        wanted = model.banks.get((model_flow, item["hop"]), ())
        if not report.check(words and wanted, f"{label}: no BANKS record"):
            continue
        position = word_index(device_flow, item["hop"], item["side"], item["word"])
        model_position = word_index(model_flow, item["hop"], item["side"], item["word"])
        seen, expected = words[position], wanted[model_position]
        seen_id, expected_id = seen >> shift & mask, expected >> shift & mask
        rest_equal = seen & ~(mask << shift) == expected & ~(mask << shift)
        allowed = item["ids"]
        print(f"free ID: {label}: device 0x{seen:09X} (ID 0x{seen_id:04X}), model 0x{expected:09X} "
              f"(ID 0x{expected_id:04X}), either of {' '.join(f'0x{value:04X}' for value in allowed)}")
        report.check(expected_id in allowed, f"{label}: model ID 0x{expected_id:04X} not among the named IDs")
        if accepted is not None:
            bank = queue_bank(device_flow, item["hop"]) ^ (item["side"] == "link")
            address = word_address(device.tag, device_flow, item["hop"], item["word"])
            before = [time for time in begins if time < device.begin_time]
            taken = [(time, switch) for time, switch in accepted.get((bank, address), [])
                     if (before[-1] if before else float("-inf")) < time < device.begin_time]
            print(f"free ID: {label}: taken by engine {bank} as "
                  f"{', '.join(f'0x{switch:04X} at {time} ns' for time, switch in taken) or 'nothing'}")
            report.check(taken and taken[-1][1] == seen_id,
                         f"{label}: ID 0x{seen_id:04X} is not that of the last request taken")
        if report.check(seen_id in allowed, f"{label}: ID 0x{seen_id:04X} is none of the IDs that reached it") \
                and rest_equal:
            words[position] = seen & ~(mask << shift) | expected_id << shift
            device.banks[(device_flow, item["hop"])] = tuple(words)


# ----------------------------------------------------------------------------
# Requests met in flight
# ----------------------------------------------------------------------------

def check_in_flight(report, case, commands, responses):
    """Each `in_flight` item names a bank and two host times at which the
    case reads its forwarded counter. With `rise` the counter must have
    grown between the two reads, which shows that a read of the engine took
    an in-flight value there. With `same` it must not have."""
    reads = {}
    for index, (_, record) in zip(commands, responses):
        command = case.commands[index]
        if command.kind == "R":
            reads[(round(command.time), command.addr)] = getattr(record, "data", None)
    for item in case.params.get("in_flight", []):
        name = f"forwarded_{item['bank']}"
        addr = REG_GLOBAL_COUNTERS + GLOBAL_COUNTER[name]
        before = reads.get((round(item["before_ns"]), addr))
        after = reads.get((round(item["after_ns"]), addr))
        label = f"{item['label']}: {name} read at {item['before_ns']:.0f} and {item['after_ns']:.0f} ns"
        if not report.check(before is not None and after is not None, f"{label}: reads not answered"):
            continue
        print(f"in flight: {label}: {before} then {after}, expected {item['expect']}")
        if item["expect"] == "rise":
            report.check(after > before, f"{label}: no read took an in-flight value ({before} then {after})")
        else:
            report.check(after == before, f"{label}: a read took an in-flight value ({before} then {after})")


# ----------------------------------------------------------------------------
# Saturated link bins
# ----------------------------------------------------------------------------

def check_saturation(report, case, device_epochs):
    """Each `saturated` item gives a link bin that a case filled: the word
    that it must hold, the hop's count recovered as the queue-bin total less
    the other link bins, and bin_saturated in the COUNTERS record of the
    epoch. These do not rest on the reference model."""
    for item in case.params.get("saturated", []):
        label = f"epoch {item['epoch']} flow {item['key']} hop {item['hop']} link bin {item['bin']}"
        device = epoch_by_number(device_epochs, item["epoch"])
        if not report.check(device is not None, f"{label}: epoch not read out"):
            continue
        flow = flow_of(device, bytes.fromhex(item["key"]))
        words = device.banks.get((flow, item["hop"])) if flow is not None else None
        if not report.check(words is not None, f"{label}: no KEY or BANKS record"):
            continue
        queue = [words[word_index(flow, item["hop"], "queue", index)] for index in range(14)]
        link = [words[word_index(flow, item["hop"], "link", index)] & LINK_COUNT_MAX for index in range(14)]
        word = words[word_index(flow, item["hop"], "link", item["bin"])]
        recovered = sum(queue) - (sum(link) - link[item["bin"]])
        full = [index for index in range(14) if link[index] == LINK_COUNT_MAX]
        print(f"saturated: {label}: word 0x{word:09X}, queue total {sum(queue)}, recovered count {recovered}, "
              f"bins at 0xFFFFF {full}")
        report.check(word == item["word"], f"{label}: word 0x{word:09X}, expected 0x{item['word']:09X}")
        report.check(full == [item["bin"]], f"{label}: bins at 0xFFFFF {full}")
        report.check(recovered == item["recovered"], f"{label}: recovered count {recovered}, "
                                                     f"expected {item['recovered']}")
        values = device.counters
        if report.check(values is not None and len(values) == COUNTER_WORDS, f"{label}: no COUNTERS record"):
            saturated = values[GLOBAL_BASE + GLOBAL_COUNTER["bin_saturated"]]
            print(f"saturated: {label}: bin_saturated {saturated}")
            report.check(saturated == item["bin_saturated"],
                         f"{label}: bin_saturated {saturated}, expected {item['bin_saturated']}")
