# ============================================================================
# sdf.py : reader for the SDF that nextpnr-ecp5 writes
# ============================================================================

import re

TOKEN = re.compile(r'\s*(?:(\()|(\))|("(?:[^"\\]|\\.)*")|((?:[^\s()"\\]|\\.)+))')

# Keywords whose meaning the readers below know. Anything else is listed in
# Delays.unknown, so a strict caller can refuse the file.
KNOWN = {
    "DELAYFILE", "SDFVERSION", "DESIGN", "DATE", "VENDOR", "PROGRAM", "VERSION",
    "DIVIDER", "VOLTAGE", "PROCESS", "TEMPERATURE", "TIMESCALE",
    "CELL", "CELLTYPE", "INSTANCE", "DELAY", "ABSOLUTE", "INTERCONNECT", "IOPATH",
    "TIMINGCHECK", "SETUPHOLD", "SETUP", "HOLD", "WIDTH", "PERIOD",
}
TIMING_CHECKS = ("SETUPHOLD", "SETUP", "HOLD", "WIDTH", "PERIOD")


class SdfError(Exception):
    pass


class Delays:
    def __init__(self):
        # sink cell -> [(source cell, source pin, sink pin, min, max)]
        self.interconnect = {}
        # cell -> {(input pin, output pin): (min, max)}
        self.iopath = {}
        # cell -> [(kind, data pin, reference pin, setup (min, max), hold (min, max))]
        self.checks = {}
        self.celltype = {}
        self.unknown = set()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def delay_range(values):
    # Rise and fall triples (min:typ:max) give one range over all figures
    low = high = None
    for value in values:
        if not isinstance(value, list):
            raise SdfError(f"delay value {value!r} is not a list")
        for text in value:
            for part in text.split(":"):
                if part:
                    number = float(part)
                    low = number if low is None else min(low, number)
                    high = number if high is None else max(high, number)
    if low is None:
        raise SdfError("delay with no value")
    return low, high


def pin_name(item):
    # (posedge CLK) and CLK name the same pin
    if isinstance(item, list):
        return unescape(item[-1])
    return unescape(item)


def read(path):
    with open(path) as handle:
        text = handle.read()

    delays = Delays()
    scale = 1.0
    stack = [[]]
    cell = None
    celltype = None
    position = 0

    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SdfError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        opening, closing, string, atom = match.groups()

        if opening:
            stack.append([])
            continue
        if string is not None:
            stack[-1].append(string)
            continue
        if atom is not None:
            stack[-1].append(atom)
            continue

        if len(stack) < 2:
            raise SdfError(f"{path}: unbalanced ')' at offset {match.start()}")
        item = stack.pop()
        head = item[0] if item and isinstance(item[0], str) else None

        if head == "TIMESCALE":
            unit = "".join(item[1:])
            found = re.fullmatch(r"(\d+(?:\.\d+)?)(ps|ns)", unit)
            if not found:
                raise SdfError(f"{path}: timescale {unit!r} not understood")
            scale = float(found.group(1)) * (0.001 if found.group(2) == "ps" else 1.0)
        elif head == "CELLTYPE":
            celltype = item[1].strip('"') if len(item) > 1 and isinstance(item[1], str) else ""
        elif head == "INSTANCE":
            cell = unescape(item[1]) if len(item) > 1 else ""
            delays.celltype[cell] = celltype
        elif head == "INTERCONNECT":
            if len(item) < 4:
                raise SdfError(f"{path}: short INTERCONNECT entry")
            source, sink = unescape(item[1]), unescape(item[2])
            if "/" not in source or "/" not in sink:
                raise SdfError(f"{path}: INTERCONNECT {source} {sink} lacks a pin")
            source_cell, source_pin = source.rsplit("/", 1)
            sink_cell, sink_pin = sink.rsplit("/", 1)
            low, high = delay_range(item[3:])
            delays.interconnect.setdefault(sink_cell, []).append(
                (source_cell, source_pin, sink_pin, low * scale, high * scale))
        elif head == "IOPATH":
            if cell is None or len(item) < 4:
                raise SdfError(f"{path}: IOPATH outside a cell")
            if isinstance(item[1], list) and len(item[1]) != 2:
                delays.unknown.add(f"IOPATH edge {item[1]!r}")
            key = (pin_name(item[1]), pin_name(item[2]))
            low, high = delay_range(item[3:])
            paths = delays.iopath.setdefault(cell, {})
            old = paths.get(key, (low * scale, high * scale))
            paths[key] = (min(old[0], low * scale), max(old[1], high * scale))
        elif head in TIMING_CHECKS:
            try:
                if cell is None:
                    raise SdfError(f"{path}: {head} outside a cell")
                delays.checks.setdefault(cell, []).append(timing_check(path, head, item, scale))
            except (SdfError, ValueError) as error:
                delays.unknown.add(str(error))
        elif head == "CELL":
            cell = None
            celltype = None
        elif head is not None and re.fullmatch(r"[A-Z]+", head) and head not in KNOWN:
            delays.unknown.add(head)
        elif head is not None and not re.fullmatch(r"[A-Z]+", head) \
                and head not in ("posedge", "negedge") \
                and not re.fullmatch(r"[-+0-9.:eE]*", head):
            delays.unknown.add(f"entry {head!r}")

        # Keyword lists are used up once read, which keeps the memory small.
        # Delay triples and edge specifications stay with their parent.
        if head == "DELAYFILE" or head is None or not re.fullmatch(r"[A-Z]+", head):
            stack[-1].append(item)

    if text[position:].strip():
        raise SdfError(f"{path}: unreadable text at offset {position}")
    if len(stack) != 1 or not stack[0] or stack[0][0][:1] != ["DELAYFILE"]:
        raise SdfError(f"{path}: not a complete DELAYFILE")
    if not delays.interconnect:
        raise SdfError(f"{path}: no INTERCONNECT entries")
    return delays


def timing_check(path, head, item, scale):
    # (SETUPHOLD data reference setup hold), (SETUP|HOLD data reference limit)
    if head in ("WIDTH", "PERIOD"):
        if len(item) < 3:
            raise SdfError(f"{path}: short {head} entry")
        return (head, None, pin_name(item[1]), None, None)
    if head == "SETUPHOLD":
        if len(item) != 5:
            raise SdfError(f"{path}: SETUPHOLD with {len(item) - 1} fields")
        setup, hold = delay_range([item[3]]), delay_range([item[4]])
    else:
        if len(item) != 4:
            raise SdfError(f"{path}: {head} with {len(item) - 1} fields")
        limit = delay_range([item[3]])
        setup, hold = (limit, None) if head == "SETUP" else (None, limit)
    for edge in (item[1], item[2]):
        if isinstance(edge, list) and (len(edge) != 2 or edge[0] not in ("posedge", "negedge")):
            raise SdfError(f"{path}: {head} port {edge!r} not understood")
    scaled = [None if pair is None else (pair[0] * scale, pair[1] * scale)
              for pair in (setup, hold)]
    return (head, pin_name(item[1]), pin_name(item[2]), scaled[0], scaled[1])
