# ============================================================================
# gen.py : test case generator
# ============================================================================

import argparse
import copy
import dataclasses
import os
import random
import sys
import zlib

from model.case import (Case, Command, Event, Frame, CORE_NS, BYTE_NS, GENERATED_LINE, PREAMBLE_BYTES,
                        IFG_BYTES, place_frames, write_case)
from model.frames import (Hop, stack_bytes, frame_bytes, ip_address, payload_room, raw_frame,
                          ETH_ARP, ETH_IPV6, ETH_QINQ, ETH_QINQ_LEGACY, ETH_VLAN,
                          INNER_TPID, OUTER_TPIDS)
from model.reference import (REG_ID, REG_CONTROL, REG_STATUS, REG_EPOCH_PERIOD, REG_FLOW_LIMIT,
                             REG_CLEAR_MARGIN, REG_EPOCH_NUMBER, REG_GROUP_ENABLE, REG_GROUP_BASE, REG_MDIO,
                             REG_PHY_CONTROL,
                             REG_PORT_COUNTERS, REG_GLOBAL_COUNTERS, EpochBegin, FlowTable,
                             LINK_COUNT_MAX, bin_index, flow_hash, flow_limit_reset, parse_frame, queue_bank,
                             word_address)
from model.timeline import ADMIT_NS, predict_swaps, run_reference

# ----------------------------------------------------------------------------
# Case defaults
# ----------------------------------------------------------------------------

SHORT_PERIOD = 38000
SHORT_CLEAR_MARGIN = 2000
TB_CLEAR_SPAN_LOG2 = 12
BUILD_CLEAR_SPAN_LOG2 = 20
WORDS_PER_FLOW = 8 * 16
SLOT_CYCLES = 32
DEADLINE_SHARE = 0.9
GUARD_NS = 10000
GEN_MARGIN_NS = 5000
READOUT_ALLOWANCE_NS = 200000
TRAFFIC_START_NS = 20000
GROUP_COUNT = 4
TAG_COUNTS = (0, 1, 2)
# A frame placed this long after a reset ends is left for the testbench to
# start at the release, which the player does for a frame due within 1 us.
KICK_LEAD_NS = 100


def wire_ns(size):
    return (PREAMBLE_BYTES + size) * BYTE_NS


def line_rate_gap(size):
    return (PREAMBLE_BYTES + size + IFG_BYTES) * BYTE_NS


# ----------------------------------------------------------------------------
# Flows and stacks
# ----------------------------------------------------------------------------

def flow_spec(index, group=0, protocol=17, unmatched=False):
    """Addresses and ports of a test flow; `group` picks the destination rule."""
    second = 9 if unmatched else 1
    return dict(src_ip=ip_address(f"10.0.{(index >> 8) & 0xFF}.{index & 0xFF}"),
                dst_ip=ip_address(f"10.{second}.{group}.{(index % 200) + 1}"),
                protocol=protocol, src_port=1024 + index, dst_port=4791)


def spec_key(spec):
    """13-byte flow key of a flow_spec."""
    ports = (spec["src_port"] << 16 | spec["dst_port"]) if spec["protocol"] in (6, 17) else 0
    return (spec["src_ip"].to_bytes(4, "big") + spec["dst_ip"].to_bytes(4, "big")
            + ports.to_bytes(4, "big") + bytes([spec["protocol"]]))


# ----------------------------------------------------------------------------
# Switch fabric
# ----------------------------------------------------------------------------

LEAVES = 24
SPINES = 8
PATH_HOPS = 16


def fabric_ids():
    """Switch IDs of the leaves and spines. The first two leaves take the
    end values 0xFFFF and 0x0000, and the rest are spread over all 16 bits."""
    drawn = random.Random("leaf-spine fabric").sample(range(1, 0xFFFF), LEAVES + SPINES - 2)
    leaves = [0xFFFF, 0x0000] + drawn[:LEAVES - 2]
    return tuple(leaves), tuple(drawn[LEAVES - 2:])


LEAF_IDS, SPINE_IDS = fabric_ids()


def fabric_path(key):
    """Switch IDs met by the packets of one 13-byte key, hop 0 first.

    Even hops are leaves and odd hops spines. The path starts at the leaf of
    the source address and crosses to the leaf of the destination, each
    taken from the low byte of the address, and then turns back and forth
    between the two as a service chain would. Spines are picked by a hash of
    the key as ECMP would."""
    pick = random.Random(key)
    source = key[3] % LEAVES
    destination = key[7] % LEAVES
    if destination == source:
        destination = (destination + 1) % LEAVES
    path = []
    for hop in range(PATH_HOPS):
        if hop % 2:
            path.append(SPINE_IDS[pick.randrange(SPINES)])
        else:
            path.append(LEAF_IDS[source if hop % 4 == 0 else destination])
    return tuple(path)


def route(spec, hops, path=None):
    """`hops` with the switch IDs of `path`, by default the path of the flow
    of `spec`."""
    path = fabric_path(spec_key(spec)) if path is None else path
    return [dataclasses.replace(hop, switch=path[index]) if index < len(path) else hop
            for index, hop in enumerate(hops)]


def random_hops(rng, count, lengths=(2, 2, 3, 3, 4, 5, 6, 7, 8), max_exponent=19, path=None):
    """Hop records with delays spread over the bins. Narrow records keep
    their differences below 2^14 so that they never wrap. The switch IDs are
    taken from `path`, or are 0x100 + hop without one."""
    hops = []
    time = rng.randrange(1 << 32)
    for hop in range(count):
        length = rng.choice(lengths)
        narrow = length == 2 or (hop > 0 and hops[-1].length == 2)
        link = int(2 ** rng.uniform(4, 14 if narrow else max_exponent)) if hop else 0
        ingress = (time + link) & 0xFFFFFFFF
        queue = int(2 ** rng.uniform(0, 14 if length == 2 else max_exponent))
        egress = (ingress + queue) & 0xFFFFFFFF
        switch = path[hop] if path is not None else 0x100 + hop
        hops.append(Hop(switch=switch, ingress=ingress, egress=egress,
                        queue_depth=rng.randrange(4096), length=length))
        time = egress
    return hops


def telemetry_frame(spec, hops, size=128, **options):
    return frame_bytes(stack=stack_bytes(route(spec, hops)), size=size, **spec, **options)


def random_tags(rng, count):
    """`count` legal VLAN tags, at most two, with random TCIs (VLAN ID,
    priority and DEI)."""
    tpids = [rng.choice(OUTER_TPIDS), INNER_TPID][:count]
    return [(tpid, rng.randrange(1 << 16)) for tpid in tpids]


def colliding_keys(base, count, same_tag=False):
    """Keys whose CRC gives the same two buckets as `base` (and the same
    short tag when `same_tag`). The CRC is affine over equal-length keys, so
    the differences are taken from the kernel of its low 22 (or 27) bits,
    varying only the low 16 bits of the source address and the source port."""
    mask = (1 << (27 if same_tag else 22)) - 1
    zero = zlib.crc32(bytes(13))
    positions = list(range(16, 32)) + list(range(64, 80))
    basis = {}
    kernel = []
    for index, position in enumerate(positions):
        delta = bytearray(13)
        delta[position // 8] |= 0x80 >> (position % 8)
        value = (zlib.crc32(bytes(delta)) ^ zero) & mask
        combination = 1 << index
        while value:
            top = value.bit_length() - 1
            if top not in basis:
                basis[top] = (value, combination)
                break
            value ^= basis[top][0]
            combination ^= basis[top][1]
        if not value:
            kernel.append(combination)

    keys = []
    for selection in range(1, 1 << len(kernel)):
        combination = 0
        for bit, vector in enumerate(kernel):
            if selection >> bit & 1:
                combination ^= vector
        key = bytearray(base)
        for index, position in enumerate(positions):
            if combination >> index & 1:
                key[position // 8] ^= 0x80 >> (position % 8)
        keys.append(bytes(key))
        if len(keys) == count:
            break
    return keys


def key_spec(key):
    """flow_spec fields of a 13-byte key."""
    return dict(src_ip=int.from_bytes(key[0:4], "big"), dst_ip=int.from_bytes(key[4:8], "big"),
                src_port=int.from_bytes(key[8:10], "big"), dst_port=int.from_bytes(key[10:12], "big"),
                protocol=key[12])


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Builder:
    """Collects frames, host commands and events of one case, and keeps
    every frame admission clear of the expected swaps. Frames made by
    tagged() and telemetry() carry a number of VLAN tags drawn from
    `tag_counts`, where their payload has room for them."""

    def __init__(self, name, seed, epoch_period=SHORT_PERIOD, clear_margin=SHORT_CLEAR_MARGIN,
                 clear_span_log2=TB_CLEAR_SPAN_LOG2, groups=GROUP_COUNT, tag_counts=TAG_COUNTS, **params):
        self.name = name
        self.rng = random.Random(seed)
        self.tag_rng = random.Random(f"tags {seed}")
        self.tag_counts = tag_counts
        self.frames = []
        self.commands = []
        self.events = []
        self.next_free = [0.0] * 8
        self.lines = [1] * 8
        self.params = dict(name=name, seed=seed, epoch_period=epoch_period,
                           flow_limit=flow_limit_reset(clear_span_log2), clear_span_log2=clear_span_log2,
                           clear_margin=clear_margin, guard_ns=GUARD_NS, admit_ns=ADMIT_NS,
                           epoch_check="exact", incomplete_allowed=[])
        self.params.update(params)

        # register setup at t0
        time = 1000.0
        for addr in (REG_ID, REG_EPOCH_PERIOD, REG_FLOW_LIMIT):
            self.read(time, addr)
            time += 200
        self.write(time + 200, REG_CLEAR_MARGIN, clear_margin)
        time += 400
        for group in range(groups):
            self.write(time, REG_GROUP_BASE + 2 * group, ip_address(f"10.1.{group}.0"))
            self.write(time + 200, REG_GROUP_BASE + 2 * group + 1, 0xFFFFFF00)
            time += 400
        self.write(time, REG_GROUP_ENABLE, (1 << groups) - 1)
        self.write(max(time + 200, 5000.0), REG_EPOCH_PERIOD, epoch_period)
        self.swaps = self.predict()

    # ---------------------------------------------------------------- host

    def write(self, time, addr, data):
        self.commands.append(Command(time, "W", addr, data))

    def read(self, time, addr):
        self.commands.append(Command(time, "R", addr))

    def stall(self, time, duration):
        self.commands.append(Command(time, "STALL", duration=duration))

    def event(self, time, kind, target, value):
        self.events.append(Event(time, kind, target, value))

    def predict(self, init_ns=0.0):
        horizon = max(1e7, 8 * self.params["epoch_period"] * CORE_NS)
        probe = Case(self.name, self.params, [], list(self.commands) + [Command(horizon, "END")], list(self.events))
        return predict_swaps(probe, init_ns)

    # ---------------------------------------------------------------- tags

    def draw_tags(self, room, counts=None):
        """Tags for a frame with `room` spare payload bytes. A frame without
        room can still go untagged. The tags come from their own random
        stream, so the rest of a case is drawn as it was without them."""
        counts = self.tag_counts if counts is None else counts
        fitting = [count for count in counts if count == 0 or 4 * count <= room]
        if not fitting:
            raise ValueError(f"{self.name}: no room for {counts} tags in {room} payload bytes")
        return random_tags(self.tag_rng, self.tag_rng.choice(fitting))

    def tagged(self, size, counts=None, **fields):
        """frame_bytes of `size` bytes with as many drawn tags as its payload
        has room for, so the tags never change the frame size."""
        tags = self.draw_tags(payload_room(size, **fields), counts)
        return frame_bytes(size=size, tags=tags, **fields)

    def telemetry(self, spec, hops, size=128, counts=None, path=None, **options):
        """A telemetry frame of the flow of `spec`, whose hops carry the
        switch IDs of that flow's path, or of `path` when given."""
        return self.tagged(size, counts, stack=stack_bytes(route(spec, hops, path)), **spec, **options)

    def telemetry_as_given(self, spec, hops, size=128, counts=None, **options):
        """A telemetry frame whose hops keep the switch IDs that they carry."""
        return self.tagged(size, counts, stack=stack_bytes(hops), **spec, **options)

    # ---------------------------------------------------------------- traffic

    def clear_of_swaps(self, start, size):
        """Earliest start at or after `start` whose admission keeps the guard."""
        keep = GUARD_NS + GEN_MARGIN_NS
        moved = True
        while moved:
            moved = False
            admit = start + wire_ns(size) + ADMIT_NS
            for swap in self.swaps:
                if abs(admit - swap) < keep:
                    start = swap + keep - wire_ns(size) - ADMIT_NS
                    moved = True
        return start

    def send(self, port, data, at=0.0, rxer_pos=-1, near_swap=False):
        start = max(at, self.next_free[port])
        if not near_swap:
            start = self.clear_of_swaps(start, len(data))
        start = float(round(start))
        frame = Frame(port, start, rxer_pos, data, line=self.lines[port])
        self.lines[port] += 1
        self.frames.append(frame)
        self.next_free[port] = start + wire_ns(len(data)) + IFG_BYTES * BYTE_NS
        return start

    def window(self, epoch):
        """Traffic window of an epoch: from the swap that starts it to the
        swap that ends it, less the guard and margin."""
        keep = GUARD_NS + GEN_MARGIN_NS + ADMIT_NS
        begin = TRAFFIC_START_NS if epoch == 0 else self.swaps[epoch - 1] + keep
        return begin, self.swaps[epoch] - keep

    def spread(self, epoch, port, frames):
        """Send `frames` on one port spaced evenly over an epoch window."""
        begin, end = self.window(epoch)
        step = (end - begin) / max(1, len(frames))
        for index, data in enumerate(frames):
            self.send(port, data, begin + index * step + self.rng.uniform(0, step / 4))

    # ---------------------------------------------------------------- finish

    def readout_flows(self):
        """Most flows allocated in one epoch, from a reference run."""
        case = Case(self.name, self.params, copy.deepcopy(self.frames), list(self.commands), list(self.events))
        place_frames(case.frames)
        expected = run_reference(case, self.swaps, [0.0], guard_check=False)
        counts = [record.flow_limit for readout in expected.readouts
                  for record in readout.records if isinstance(record, EpochBegin)]
        return max(counts, default=0)

    def readout_allowance(self, flows):
        """Time for one readout at 40 MB/s with 2 kB of trackers and
        counters, at least 200 us."""
        size = flows * (16 + 8 * 164) * 1.1 + 2048
        return max(READOUT_ALLOWANCE_NS, size * 25)

    def check_deadline(self, flows):
        """The reserve of the clear-only deadline at the start of a readout,
        (flows x 8 x 16 words per bank) x 32 + CLEAR_MARGIN, must stay well
        inside EPOCH_PERIOD, or a normal readout would be cut short."""
        reserve = flows * WORDS_PER_FLOW * SLOT_CYCLES + self.params["clear_margin"]
        if reserve > DEADLINE_SHARE * self.params["epoch_period"]:
            raise ValueError(f"{self.name}: deadline reserve of {reserve} cycles leaves no time "
                             f"in an epoch of {self.params['epoch_period']} cycles")

    def finish(self, readouts, time=None):
        """Final register reads after the last expected readout, then END."""
        flows = self.readout_flows()
        self.check_deadline(flows)
        if time is None:
            time = self.swaps[readouts - 1] + self.readout_allowance(flows)
        for addr in (REG_ID, REG_CONTROL, REG_STATUS, REG_EPOCH_NUMBER, REG_FLOW_LIMIT):
            self.read(time, addr)
            time += 150
        for addr in list(range(REG_PORT_COUNTERS, REG_PORT_COUNTERS + 128)) + list(range(REG_GLOBAL_COUNTERS, REG_GLOBAL_COUNTERS + 16)):
            self.read(time, addr)
            time += 150
        time += 20000
        if readouts < len(self.swaps) and time > self.swaps[readouts] - GUARD_NS:
            raise ValueError(f"{self.name}: END at {time} ns runs into the swap at {self.swaps[readouts]} ns")
        self.commands.append(Command(time, "END"))
        self.commands.sort(key=lambda command: command.time)
        self.params["expected_swaps_ns"] = [round(swap) for swap in self.swaps if swap < time]
        self.params["frames"] = len(self.frames)
        self.params["duration_ns"] = round(time)
        return Case(self.name, self.params, self.frames, self.commands, self.events)

    # ---------------------------------------------------------------- flows and traffic

    def flows(self, count, first=0, unmatched_every=0):
        result = []
        for index in range(first, first + count):
            unmatched = unmatched_every and index % unmatched_every == unmatched_every - 1
            result.append(flow_spec(index, group=index % GROUP_COUNT, unmatched=bool(unmatched)))
        return result

    def mixed_traffic(self, epoch, flows, per_port, ports=range(8), size_range=(64, 400), hop_range=(1, 8)):
        for port in ports:
            frames = []
            for _ in range(per_port):
                spec = self.rng.choice(flows)
                hops = random_hops(self.rng, self.rng.randint(*hop_range))
                frames.append(self.telemetry(spec, hops, self.rng.randint(*size_range)))
            self.spread(epoch, port, frames)


# ----------------------------------------------------------------------------
# CI cases
# ----------------------------------------------------------------------------

def case_smoke_short():
    """Mixed telemetry on all eight ports over two epochs.

    Four flows (three in groups, one matching no rule), one to eight hops,
    records of every length, frames of 64 to 400 bytes with up to two VLAN
    tags where they have room. Checks: every
    epoch's KEY set,
    histograms and maxima per key and hop, sorted tracker lists, EPOCH_END
    flags, register reads and the counters at the end, all exact. Variant B
    also checks every forwarded frame and its latency.
    """
    builder = Builder("smoke_short", 11)
    flows = builder.flows(4, unmatched_every=4)
    for epoch in (0, 1):
        builder.mixed_traffic(epoch, flows, per_port=9)
    return builder.finish(readouts=2)


def case_errors_fcs_rxer():
    """Receive errors at several positions, runts and oversize frames.

    Telemetry frames with stacks up to 260 bytes (eight hops of eight-word
    records) are sent good, with a bad FCS, and with RX_ER at byte 0, in the
    IPv4 header, in the payload, in the stack and in the FCS. Runts with good
    and bad FCS go to ports 0 and 5, frames of 2,048 bytes and oversize
    frames to ports 5 and 6. Frames with room for them carry up to two
    VLAN tags. Checks: all exact; errored frames are counted
    and never binned. Variant B checks that each errored frame leaves with
    an inverted FCS and that runts are dropped.
    """
    builder = Builder("errors_fcs_rxer", 12)
    flows = builder.flows(4)
    rng = builder.rng
    for epoch in (0, 1):
        for port in range(4):
            frames = []
            for kind in range(8):
                spec = flows[(port + kind) % 4]
                hops = random_hops(rng, 8, lengths=(8,)) if kind % 2 else random_hops(rng, rng.randint(1, 6))
                data = builder.telemetry(spec, hops, rng.randint(64, 200))
                frames.append((data, -1))
                stack_start = len(data) - 4 - len(stack_bytes(hops))
                l3 = parse_frame(data[:-4]).l3_offset
                positions = [0, l3 + 8, l3 + 36, stack_start + 5, len(data) - 2, -1]
                position = positions[kind % len(positions)]
                if position == -1:
                    frames.append((raw_frame(data[:-4], bad_fcs=True), -1))
                else:
                    frames.append((data, position))
            begin, end = builder.window(epoch)
            step = (end - begin) / len(frames)
            for index, (data, position) in enumerate(frames):
                builder.send(port, data, begin + index * step, rxer_pos=position)
        begin, _ = builder.window(epoch)
        plain = flow_spec(40, unmatched=True)
        for port in (0, 5):
            builder.send(port, builder.tagged(**plain, size=60), begin + 50000)
            builder.send(port, builder.tagged(**plain, size=48, bad_fcs=True), begin + 60000)
        for port in (5, 6):
            builder.send(port, builder.tagged(**plain, size=2100), begin + 80000)
            builder.send(port, builder.tagged(**plain, size=2048), begin + 100000)
            builder.send(port, builder.tagged(**plain, size=2049, bad_fcs=True), begin + 120000)
        builder.mixed_traffic(epoch, flows, per_port=4, ports=range(4, 8))
    return builder.finish(readouts=2)


def case_malformed_stacks():
    """One frame of every malformed class, and the legal corner cases.

    Malformed: bad signature, stack shorter than a shim, stack offset past
    the frame end, hop count 9 and 15, stack length too long and too short,
    record length 0, 1, 9 and 15, records that overrun or underfill the
    stack, ARP, IPv6, IPv4 version 6, IHL 4, three 0x8100 tags, inner tags
    of 0x88A8 and 0x9100, a 0x9100 tag after two tags, IPv6 after two tags,
    total length below IHL*4. Legal: zero hops, one VLAN tag, IPv4 options,
    a fragment (ports taken as zero) and TCP in epoch 0, ICMP and records of
    every length in epoch 1, and in both epochs two 0x8100 tags, 0x88A8 and
    0x9100 outer tags alone and over 0x8100, all of one flow. Every frame
    with the default type fields also draws up to two tags where its
    payload has room, afresh in each epoch. The frames move by four ports
    in epoch 1, so the parsers of variant B see each of them once.
    Checks: all exact (each class counter, zero_hop, malformed_length, and
    no histogram entry from a malformed frame).
    """
    builder = Builder("malformed_stacks", 13)
    rng = builder.rng
    tagged = builder.tagged
    spec = flow_spec(0, group=1)
    good_hops = route(spec, [Hop(0x200, 1000, 1500, length=3), Hop(0x201, 2500, 4000, length=2)])

    def hops(count, length=3):
        return route(spec, [Hop(0x300 + index, 1000 * index, 1000 * index + 700, length=length)
                            for index in range(count)])

    def legal(other, stack=good_hops):
        return dict(other, stack=stack_bytes(route(other, stack)))

    def malformed():
        return [
            tagged(**spec, stack=stack_bytes(good_hops, signature=0xB1D4), size=128),
            tagged(**spec, stack=b"\xB1\xD5\x10", size=128),
            tagged(**spec, total_length=400, stack=stack_bytes(good_hops), size=128),
            tagged(**spec, stack=stack_bytes(hops(9)), size=200),
            tagged(**spec, stack=stack_bytes(hops(2), hop_count=15), size=200),
            tagged(**spec, stack=stack_bytes(good_hops, stack_words=6), size=128),
            tagged(**spec, stack=stack_bytes(good_hops, stack_words=4), size=128),
            tagged(**spec, stack=stack_bytes([Hop(1, 0, 5, length=3, length_field=0)] + good_hops), size=128),
            tagged(**spec, stack=stack_bytes([good_hops[0], Hop(1, 0, 5, length=2, length_field=1)]), size=128),
            tagged(**spec, stack=stack_bytes([Hop(1, 0, 5, length=8, length_field=9)]), size=128),
            tagged(**spec, stack=stack_bytes([Hop(1, 0, 5, length=3, length_field=15)]), size=128),
            tagged(**spec, stack=stack_bytes(good_hops, hop_count=3), size=128),
            tagged(**spec, stack=stack_bytes(good_hops, hop_count=1), size=128),
            tagged(**spec, stack=stack_bytes([Hop(1, 0, 5, length=4, length_field=6)]), size=128),
            frame_bytes(**spec, stack=stack_bytes(good_hops), ethertypes=[ETH_ARP], size=128),
            frame_bytes(**spec, stack=stack_bytes(good_hops), ethertypes=[ETH_IPV6], size=128),
            tagged(**spec, stack=stack_bytes(good_hops), version=6, size=128),
            tagged(**spec, stack=stack_bytes(good_hops), ihl=4, size=128),
            frame_bytes(**spec, stack=stack_bytes(good_hops), size=128,
                        tags=[(ETH_VLAN, 0x0011), (ETH_VLAN, 0x0012), (ETH_VLAN, 0x0013)]),
            frame_bytes(**spec, stack=stack_bytes(good_hops), size=128, tags=[(ETH_QINQ, 0x0021), (ETH_QINQ, 0x0022)]),
            frame_bytes(**spec, stack=stack_bytes(good_hops), size=128,
                        tags=[(ETH_QINQ_LEGACY, 0x0031), (ETH_QINQ_LEGACY, 0x0032)]),
            frame_bytes(**spec, stack=stack_bytes(good_hops), size=128,
                        tags=[(ETH_QINQ, 0x0041), (ETH_VLAN, 0x0042), (ETH_QINQ_LEGACY, 0x0043)]),
            frame_bytes(**spec, stack=stack_bytes(good_hops), size=128, ethertype=ETH_IPV6,
                        tags=[(ETH_QINQ, 0x0051), (ETH_VLAN, 0x0052)]),
            tagged(**spec, stack=stack_bytes(good_hops), total_length=16, size=128),
            tagged(**spec, stack=stack_bytes(good_hops), ip_options=bytes(8), total_length=24, size=128),
            tagged(**spec, size=128),
        ]

    zero_hop = frame_bytes(**spec, stack=stack_bytes([]), size=100)
    vlan = frame_bytes(**legal(flow_spec(1, group=2)), vlan=42, size=128)
    options = frame_bytes(**legal(flow_spec(2, group=3)), ip_options=bytes([1] * 12), size=160)
    fragment = frame_bytes(**legal(flow_spec(3, group=0)), fragment_offset=100, size=128)
    tcp = frame_bytes(**legal(flow_spec(1, group=2, protocol=6)), size=128)
    icmp = frame_bytes(**legal(flow_spec(2, group=3, protocol=1)), size=128)
    every_length = frame_bytes(**legal(flow_spec(3, group=0), [Hop(0x400 + n, 500 * n, 500 * n + 300 + n, length=n)
                                                               for n in range(2, 9)]), size=256)

    # legal tag sequences, all of the key of the one-tag frame
    stacked = [frame_bytes(**legal(flow_spec(1, group=2)), size=128, tags=tags)
               for tags in ([(ETH_VLAN, 0x0064), (ETH_VLAN, 0x00C8)], [(ETH_QINQ, 0x012C), (ETH_VLAN, 0x0190)],
                            [(ETH_QINQ, 0x01F4)], [(ETH_QINQ_LEGACY, 0xE258), (ETH_VLAN, 0x02BC)],
                            [(ETH_QINQ_LEGACY, 0x1320)])]

    # four flows per epoch keep the readout short
    legal = {0: [zero_hop, vlan, options, fragment, tcp], 1: [zero_hop, icmp, every_length, vlan, options]}
    for epoch in (0, 1):
        for index, data in enumerate(malformed() + legal[epoch] + stacked):
            port = (index + 4 * epoch) % 8
            builder.send(port, data, builder.window(epoch)[0] + 8000 * index + rng.uniform(0, 1000))
    return builder.finish(readouts=2)


def case_forwarding_same_flow():
    """Back-to-back packets of one flow from all ports.

    Short frames of one flow with one to three hops and the same delays
    arrive on all eight ports within a few hundred nanoseconds, so the update
    engines see reads of words whose writes are still in flight. A second
    flow of the other index parity runs in between. Checks: all exact; the
    forwarded-value counters are not compared.
    """
    builder = Builder("forwarding_same_flow", 14)
    main, other = flow_spec(0, group=0), flow_spec(1, group=1)
    for epoch in (0, 1):
        begin, end = builder.window(epoch)
        bursts = 7
        step = (end - begin) / bursts
        for burst in range(bursts):
            hops = [Hop(0x10, 1000, 1300), Hop(0x11, 1800, 2400), Hop(0x12, 3000, 3100)][:1 + burst % 3]
            for port in range(8):
                start = begin + burst * step + port * 40
                builder.send(port, builder.telemetry(main, hops, 64 + 4 * (burst % 3)), start)
                builder.send(port, builder.telemetry(main, hops, 64 + 4 * (burst % 3)), start)
                if port % 4 == 0:
                    builder.send(port, builder.telemetry(other, random_hops(builder.rng, 2), 96), start)
    return builder.finish(readouts=2)


def case_switch_id_route_change():
    """Flows whose path changes within the epoch, so that requests of
    different switch IDs meet in one word.

    Flow 0 sends bursts of six frames back to back on one port, alternating
    between its own path and the path of flow 1. Its hop 0 and hop 2 then
    change between 0xFFFF and 0x0000, and every hop between two other IDs.
    All frames of a burst have the same delays, so each word is hit by
    requests of both IDs in turn, and the burst's last frame decides the
    IDs. The requests of one word reach the engine 667 ns or more apart and
    do not meet in flight, which same_word_race covers. Flow 2 sends one frame every 20 us
    from ports 1 to 7 in turn, each on one of two paths drawn at random, so
    its words are written by several lanes in an order that admission
    decides. Flow 3 keeps its path. Checks: all exact, with the ID of every
    word that of the request admitted last.
    """
    builder = Builder("switch_id_route_change", 29)
    rng = builder.rng
    flows = builder.flows(4)
    paths = [fabric_path(spec_key(flows[0])), fabric_path(spec_key(flows[1]))]
    crossing = [fabric_path(spec_key(flows[2])), fabric_path(spec_key(flow_spec(200)))]
    burst_hops = [Hop(0, 1000, 1300), Hop(0, 1800, 2400), Hop(0, 3000, 3100), Hop(0, 3500, 3900)]
    for epoch in (0, 1):
        begin, end = builder.window(epoch)
        start = begin
        for burst in range(3):
            start = max(start, begin + 90000 * burst)
            for index in range(6):
                data = builder.telemetry(flows[0], burst_hops, 96, path=paths[(index + burst + epoch) % 2])
                start = builder.send(epoch * 2, data, start) + line_rate_gap(len(data))
        at = begin + 5000
        for index in range(16):
            hops = random_hops(rng, rng.randint(1, 6))
            port = 1 + index % 7
            builder.send(port, builder.telemetry(flows[2], hops, 160, path=rng.choice(crossing)), at + 20000 * index)
            if index % 4 == 0:
                builder.send(port, builder.telemetry(flows[3], random_hops(rng, 3), 128), at + 20000 * index + 8000)
    return builder.finish(readouts=2)


def case_swap_traffic():
    """Traffic on both sides of three swaps, with the flow table refilled.

    The same four flows run in epochs 0 to 2 and arrive in a different order
    in each, so their indices change; frames come up to the guard time before
    and after every swap. Epoch 2 reuses tag 0, which shows that the table,
    the banks and the trackers of that tag were emptied. Checks: all exact.
    """
    builder = Builder("swap_traffic", 15)
    rng = builder.rng
    flows = builder.flows(4)
    for epoch in (0, 1, 2):
        order = flows[epoch:] + flows[:epoch]
        begin, end = builder.window(epoch)
        for index, spec in enumerate(order):
            builder.send(index, builder.telemetry(spec, random_hops(rng, 3), 128), begin + 2000 * index)
        for port in range(8):
            for index in range(7):
                start = begin + 10000 + (end - begin - 20000) * index / 6 + port * 300
                spec = rng.choice(flows)
                builder.send(port, builder.telemetry(spec, random_hops(rng, rng.randint(1, 8)), rng.randint(64, 300)), start)
        for index, spec in enumerate(order):
            builder.send(4 + index, builder.telemetry(spec, random_hops(rng, 2), 96), end - 1000)
    return builder.finish(readouts=3)


def case_e2e_wrap_16bit():
    """Timestamp wrap, negative differences and the latency range.

    Narrow records whose 16-bit stamps wrap inside a hop, mixed narrow and
    wide hops (link delay taken at 16 bits), negative queue and link delays,
    eight hops whose end-to-end latency exceeds 2^16 although no single
    difference does, delays that saturate the maxima code and the top bin,
    wide outer records around a narrow hop whose own queue delay wraps
    (one 32-bit difference gives 43,000 ns), a sum clamped at 2^32-1 between
    narrow outer records and a negative total clamped at zero.
    Checks: all exact, with negative_delay counted once per difference.
    """
    builder = Builder("e2e_wrap_16bit", 16)
    rng = builder.rng
    flows = builder.flows(4)
    stacks = [
        [Hop(1, 0xFFF0, 0x0010, length=2)],
        [Hop(1, 0x0100, 0x0080, length=2)],
        [Hop(1, 65000, 65500, length=2), Hop(2, 200, 900, length=2), Hop(3, 0x0001_F000, 0x0002_0400, length=3)],
        [Hop(n, 9000 * n, 9000 * n + 8000, length=2) for n in range(8)],
        [Hop(1, 0, 1 << 29, length=3), Hop(2, (1 << 29) + 100, (1 << 29) + 100 + (1 << 30), length=4)],
        [Hop(n, n << 30, (n << 30) + 0x7FFF_FF00, length=3) for n in range(8)],
        [Hop(1, 0, 5000, length=3), Hop(2, 4000, 4100, length=3)],
        [Hop(1, 5000, 100, length=3), Hop(2, 200, 300, length=2)],
        [Hop(1, 0x1234_FFF0, 0x1235_0100, length=3), Hop(2, 0x0000_0200, 0x0000_0300, length=2)],
        [Hop(1, 0xFFFF_FF00, 0x0000_0100, length=5), Hop(2, 0x0000_0400, 0x0010_0400, length=3)],
        [Hop(1, 0, 1000, length=3), Hop(2, 1500, 41500, length=2), Hop(3, 42000, 43000, length=3)],
        [Hop(1, 0x0100, 0x0200, length=2), Hop(2, 0x0300, 0x8000_02FF, length=3),
         Hop(3, 0x8000_03FF, 0x0000_03FE, length=3), Hop(4, 0x0500, 0x0600, length=2)],
    ]
    for epoch in (0, 1):
        begin, end = builder.window(epoch)
        index = 0
        for repeat in range(3):
            for stack in stacks:
                port = index % 8
                spec = flows[index % 4]
                builder.send(port, builder.telemetry(spec, stack, 160 + 4 * repeat), begin + 9000 * index)
                index += 1
    return builder.finish(readouts=2)


def standard_traffic(builder, epochs, flows, per_port=5, ports=range(8)):
    for epoch in epochs:
        builder.mixed_traffic(epoch, flows, per_port=per_port, ports=ports, size_range=(64, 300))


def case_reset_core():
    """Core reset after the first readout, with traffic before and after.

    Epoch 0 is read out normally. The core is reset 200 us after the first
    swap for 2 us; frames near the reset and the following clear are plain
    UDP frames whose counts are only bounded. The testbench queues a read of
    ID during the reset, so it waits at the usb pins in the first core cycle
    after the release. The host reads the registers after the reset (reset
    values, epoch number 0) and the counters at the end, which hold only
    frames after the reset. Checks: no command byte read during the reset,
    the read of ID answered once, epoch 0 exact, register reads exact,
    counters exact except the bounded ones.
    """
    builder = Builder("reset_core", 17, init_estimate_ns=100000, first_cycle=["core"])
    flows = builder.flows(4)
    standard_traffic(builder, [0], flows)
    reset_time = builder.swaps[0] + 200000
    builder.event(reset_time, "reset", "core", 2000)
    builder.swaps = builder.predict(init_ns=100000)
    rng = builder.rng
    plain = flow_spec(50, unmatched=True)
    for port in range(8):
        for index in range(4):
            builder.send(port, builder.telemetry(rng.choice(flows), random_hops(rng, 3), 128),
                         builder.swaps[0] + 40000 + 30000 * index + 500 * port)
        for index in range(3):
            builder.send(port, builder.tagged(**plain, size=100), reset_time - 3000 + 2500 * index + 100 * port)
        for index in range(5):
            builder.send(port, builder.telemetry(rng.choice(flows), random_hops(rng, 4), 160),
                         reset_time + 350000 + 40000 * index + 700 * port)
    time = reset_time + 320000
    for addr in (REG_ID, REG_CONTROL, REG_EPOCH_PERIOD, REG_FLOW_LIMIT, REG_EPOCH_NUMBER, REG_GROUP_ENABLE):
        builder.read(time, addr)
        time += 150
    for group in range(GROUP_COUNT):
        builder.write(time, REG_GROUP_BASE + 2 * group, ip_address(f"10.1.{group}.0"))
        builder.write(time + 150, REG_GROUP_BASE + 2 * group + 1, 0xFFFFFF00)
        time += 300
    builder.write(time, REG_GROUP_ENABLE, 0xF)
    return builder.finish(readouts=1, time=reset_time + 560000)


def case_reset_usb():
    """USB domain reset in mid-traffic, with a read right after it.

    The USB domain is reset for 1 us when neither a readout nor a response
    is in flight; traffic continues on all ports. The testbench queues a
    read of ID during the reset, so RXF# is low with its first byte at the
    first usb_clk edge after the release, and the case reads ID and
    EPOCH_NUMBER as the reset ends. Checks: no transfer during the reset,
    each read answered once, all exact.
    """
    builder = Builder("reset_usb", 18, first_cycle=["usb"])
    standard_traffic(builder, [0, 1], builder.flows(4))
    reset_time = builder.swaps[0] + 250000
    builder.event(reset_time, "reset", "usb", 1000)
    builder.read(reset_time + 1000, REG_ID)
    builder.read(reset_time + 1200, REG_EPOCH_NUMBER)
    return builder.finish(readouts=2)


USB_CYCLE_NS = 1000.0 / 60.0
BURST_OFFSETS = range(10)


def case_reset_core_burst():
    """A command burst cut by a core reset at ten offsets.

    Each burst is queued half a usb cycle after an edge, so its first byte
    is read at the fourth usb edge and byte k at edge 4 + k. The core reset
    asserts half a cycle after the edge of byte k, for k from 0 to 9. The
    burst is the write of GROUP_PREFIX 1 = 10.82.0.0 (57 00 12 0A 52 00 00),
    a write of 0x57525752 to the unmapped address 0x5752, whose bytes are
    all 0x52 and 0x57, and a read of GROUP_PREFIX 1. A tail parsed as
    commands shows as a wrong answer, or takes the realignment read as its
    data. Bursts are 200 us apart, which covers the init after each reset.
    Checks: every command answered once, in order and with its own address,
    the values read back after each reset, one realignment per reset, no
    read later than the third usb edge of a reset.
    """
    builder = Builder("reset_core_burst", 19, init_estimate_ns=100000)
    cycle = USB_CYCLE_NS
    for offset in BURST_OFFSETS:
        start = (round((60000 + 200000 * offset) / cycle) + 0.5) * cycle
        builder.write(start, REG_GROUP_BASE + 2, 0x0A520000)
        builder.write(start, 0x5752, 0x57525752)
        builder.read(start, REG_GROUP_BASE + 2)
        builder.event(round(start + (4 + offset) * cycle, 3), "reset", "core", 2000)
        for index, addr in enumerate((REG_GROUP_BASE + 2, 0x5752, REG_EPOCH_NUMBER)):
            builder.read(start + 20000 + 150 * index, addr)
    builder.swaps = builder.predict(init_ns=100000)
    return builder.finish(readouts=0, time=60000 + 200000 * len(BURST_OFFSETS))


TAIL_OFFSETS = range(1, 7)
TAIL_TARGETS = ((REG_EPOCH_PERIOD, 0x57000300), (REG_MDIO, 0x57000800))
TAIL_LEAD_CYCLES = 2


def case_reset_usb_tail():
    """A usb reset between two bytes of a write, at every offset.

    Each burst is the write of GROUP_PREFIX 3 = 10.1.3.82 (57 00 16 0A 01 03
    52), a write of GROUP_PREFIX 4 and a read of EPOCH_PERIOD. The usb reset
    of 1 us is aimed so that the first byte read after it is byte k of the
    first write, for k from 1 to 6. Parsed from byte k, the closing 0x52
    reads 0x5700 and swallows the next command's head, and the prefix
    87.0.3.0 (57 00 03 00) then writes EPOCH_PERIOD with the read behind it.
    The second set of bursts writes 87.0.8.0, whose tail writes MDIO
    0x00520003, a PHY write. Bursts are 50 us apart, each 10 us after a
    write of EPOCH_PERIOD to its own value. Checks: the byte read
    first after each release is the aimed one, the registers and
    usb_bad_command read back as the host left them, every command answered
    once after the realignment.
    """
    builder = Builder("reset_usb_tail", 22, epoch_period=90000, usb_tail_aims=[])
    cycle = USB_CYCLE_NS
    burst = 0
    for target, prefix in TAIL_TARGETS:
        for offset in TAIL_OFFSETS:
            start = (round((60000 + 50000 * burst) / cycle) + 0.5) * cycle
            builder.write(start - 10000, REG_EPOCH_PERIOD, 90000)
            builder.write(start, REG_GROUP_BASE + 6, 0x0A010352)
            builder.write(start, REG_GROUP_BASE + 8, prefix)
            builder.read(start, REG_EPOCH_PERIOD)
            builder.event(round(start + (TAIL_LEAD_CYCLES + offset) * cycle, 3), "reset", "usb", 1000)
            builder.params["usb_tail_aims"].append(offset)
            time = start + 20000
            for addr in (REG_EPOCH_PERIOD, REG_GROUP_BASE + 6, REG_GROUP_BASE + 8, REG_MDIO,
                         REG_GLOBAL_COUNTERS + 7):
                builder.read(time, addr)
                time += 150
            burst += 1
    builder.swaps = builder.predict()
    return builder.finish(readouts=0, time=60000 + 50000 * burst)


def case_reset_usb_banks():
    """USB domain reset in the middle of a BANKS record.

    Four flows fill epoch 0, so its readout sends 32 BANKS records over
    about 100 us. The usb domain is reset for 1 us 40 us after the first
    swap, inside a BANKS record. The bridge drops the records it cannot
    send, and the host discards the cut record and everything up to the
    answer of its realignment read. Checks: the epoch reported incomplete
    in EPOCH_END and counted once in epoch_incomplete, every record that
    arrived equal to the model, epoch 1 exact, every command answered once.
    """
    builder = Builder("reset_usb_banks", 20, first_cycle=["usb"])
    standard_traffic(builder, [0, 1], builder.flows(4))
    builder.event(builder.swaps[0] + 40000, "reset", "usb", 1000)
    return builder.finish(readouts=2)


def case_reset_usb_txe():
    """USB domain reset with a response pending, TXE# low at the release.

    A read of EPOCH_NUMBER is sent 300 ns before a usb reset of 200 ns,
    which falls 6 us after the first swap, early in the readout of epoch 0
    while the host buffer still has room. The answer waits behind a record
    when the reset asserts and is lost with it. At the first usb edge after
    the release TXE# is low and the realignment read waits with RXF# low.
    Checks: no transfer during the reset, TXE# low in the first cycle, the
    read answered once after the host sends it again, epoch 0 reported
    incomplete and counted once, epoch 1 exact.
    """
    builder = Builder("reset_usb_txe", 21, first_cycle=["usb"], first_txe_low=True)
    standard_traffic(builder, [0, 1], builder.flows(4))
    reset_time = builder.swaps[0] + 6000
    builder.read(reset_time - 300, REG_EPOCH_NUMBER)
    builder.event(reset_time, "reset", "usb", 200)
    return builder.finish(readouts=2)


def case_reset_tx():
    """Transmit domain reset in mid-traffic.

    The tx domain is reset for 1 us in epoch 1 while all ports receive. A
    400-byte frame on port 0 is being forwarded as the reset asserts. A
    128-byte telemetry frame on port 0 is due just after the reset ends, and
    in variant B the testbench times the release so that its start event meets
    the closed forwarding FIFO in the first tx cycle; the next frame follows
    at the minimum gap. Analysis is not affected, so every analysis check is
    exact. In variant B the frame of the first tx cycle must not be
    forwarded, the next one must be forwarded whole, TX_CTL must stay low
    during the reset, and the other frames forwarded around the reset are
    not compared.
    """
    builder = Builder("reset_tx", 19, first_cycle=["tx"])
    flows = builder.flows(4)
    standard_traffic(builder, [0], flows)
    standard_traffic(builder, [1], flows, ports=range(1, 8))
    reset_time = builder.swaps[0] + 250000
    builder.event(reset_time, "reset", "tx", 1000)
    rng = builder.rng
    plain = flow_spec(62, unmatched=True)
    builder.send(0, builder.telemetry(flows[0], random_hops(rng, 3), 200), builder.swaps[0] + 40000)
    builder.send(0, builder.tagged(**plain, size=400), reset_time - 2500)
    for index in range(2):
        builder.send(0, builder.telemetry(flows[index], random_hops(rng, 3), 128), reset_time + 1000 + KICK_LEAD_NS)
    for index in range(3):
        builder.send(0, builder.telemetry(flows[index], random_hops(rng, 3), 200), reset_time + 20000 + 20000 * index)
    return builder.finish(readouts=2)


def case_reset_rx():
    """Receive domain reset of port 2 in mid-traffic.

    Port 2 is reset for 2 us in epoch 1 while it and every other port
    receive. A 200-byte plain UDP frame is cut by the assertion, and a
    100-byte telemetry frame lies wholly inside the reset, so its
    acceptance would show in the histograms. A 200-byte telemetry frame is
    due just after the reset ends; the testbench releases the port after an
    RXC rise so that the first preamble byte of that frame reaches the MAC
    in its first cycle. A plain frame follows at the minimum gap.
    Checks: the frame inside the reset not received, the frame of the first
    cycle and all later ones exact, histograms, trackers and global counters
    exact; port 2 counters bounded between the counts without and with the
    cut frame (aborted at most once). In variant B the frame of the first
    cycle meets closed forwarding FIFOs, so it is analyzed but not forwarded.
    """
    builder = Builder("reset_rx", 20, first_cycle=["rx2"])
    flows = builder.flows(4)
    standard_traffic(builder, [0], flows)
    standard_traffic(builder, [1], flows, ports=[0, 1, 3, 4, 5, 6, 7])
    reset_time = builder.swaps[0] + 250000
    builder.event(reset_time, "reset", "rx2", 2000)
    plain = flow_spec(60, unmatched=True)
    rng = builder.rng
    builder.send(2, builder.telemetry(flows[0], random_hops(rng, 3), 200), builder.swaps[0] + 40000)
    builder.send(2, builder.tagged(**plain, size=200), reset_time - 1000)
    builder.send(2, builder.telemetry(flows[2], random_hops(rng, 2), 100), reset_time + 800)
    builder.send(2, builder.telemetry(flows[1], random_hops(rng, 3), 200), reset_time + 2000 + KICK_LEAD_NS)
    builder.send(2, builder.tagged(**plain, size=64), reset_time + 2000)
    for index in range(3):
        builder.send(2, builder.telemetry(flows[index], random_hops(rng, 3), 200), reset_time + 20000 + 20000 * index)
    return builder.finish(readouts=2)


def case_clock_loss_rejoin():
    """Receive clock of port 3 stopped for 50 us in mid-frame.

    Frames of port 3 from just before the stop until 40 us after the clock
    returns are plain UDP frames; telemetry resumes 100 us after the clock
    returns, which shows the port rejoined well within 1 ms. Checks:
    clock_lost exact (one), port 3 counters bounded as for a reset, all
    other checks exact.
    """
    builder = Builder("clock_loss_rejoin", 21)
    flows = builder.flows(4)
    standard_traffic(builder, [0], flows)
    standard_traffic(builder, [1], flows, ports=[0, 1, 2, 4, 5, 6, 7])
    stop = builder.swaps[0] + 150000
    builder.event(stop, "clockstop", "3", 50000)
    plain = flow_spec(61, unmatched=True)
    rng = builder.rng
    for index in range(6):
        builder.send(3, builder.tagged(**plain, size=1000), stop - 5000 + 20000 * index)
    for index in range(4):
        builder.send(3, builder.telemetry(flows[index], random_hops(rng, 5), 240), stop + 150000 + 15000 * index)
    return builder.finish(readouts=2)


def case_drift_ppm():
    """Receive clocks offset by up to 100 ppm, with long back-to-back bursts.

    Ports run at +100, -100, +50, -50, +20, -20, 0 and +100 ppm. Each port
    sends bursts of seven 1,000-byte frames at minimum IFG. Checks: all exact.
    """
    builder = Builder("drift_ppm", 22)
    offsets = [100, -100, 50, -50, 20, -20, 0, 100]
    for port, offset in enumerate(offsets):
        builder.event(0, "ppm", str(port), offset)
    flows = builder.flows(4)
    rng = builder.rng
    for epoch in (0, 1):
        begin, _ = builder.window(epoch)
        for port in range(8):
            start = begin + 20000 + port * 1000
            for index in range(7):
                spec = flows[(port + index) % 4]
                start = builder.send(port, builder.telemetry(spec, random_hops(rng, rng.randint(1, 8)), 1000), start)
    return builder.finish(readouts=2)


def case_lane_backpressure_swap():
    """Short eight-hop frames on all ports at line rate across a swap.

    Sixteen frames of about 120 bytes per port, each with eight narrow hops,
    arrive back to back and end just after the first swap, so lanes are
    backpressured by the engines while the swap happens. Which epoch each of
    these packets lands in is not predictable. Checks (conservation): per
    key and hop, the bins summed over epochs 0 and 1 and the larger of the
    two maxima equal the reference over all frames; the union of the two
    epochs' tracker lists equals every tracker entry; counters and registers
    exact.
    """
    builder = Builder("lane_backpressure_swap", 23, epoch_check="conservation")
    flows = builder.flows(4)
    rng = builder.rng
    standard_traffic(builder, [0], flows, per_port=3)
    swap = builder.swaps[0]
    for port in range(8):
        start = swap - 12000 + port * 37
        for index in range(16):
            hops = random_hops(rng, 8, lengths=(2,))
            spec = flows[(port + index) % 4]
            start = builder.send(port, builder.telemetry(spec, hops, 120), start, near_swap=True)
            start += line_rate_gap(120)
    standard_traffic(builder, [1], flows, per_port=3)
    return builder.finish(readouts=2)


def case_host_stall_swap():
    """The host stops reading the USB link across the first swap.

    The host stalls from 20 us before the first swap until 50 us before the
    second. The 32 BANKS records of epoch 0 (5.2 kB) do not fit in the
    response buffers, so its readout runs into the clear-only deadline
    while the host is stalled. The TRACKER records and the COUNTERS record
    go out ahead of the KEY and BANKS records and fit. Checks: epoch 0
    flagged incomplete with all 16 TRACKER records, its COUNTERS record
    whole and within the reference's bounds, and every KEY and BANKS record
    sent matching the reference; epoch_incomplete equal to the number of
    flagged epochs and readout_words short by the words not read; epochs 1
    and 2 exact, which shows the half of tag 0 was cleared.
    """
    builder = Builder("host_stall_swap", 24, incomplete_allowed=[0], lists_kept=[0], counters_kept=[0])
    flows = builder.flows(4)
    standard_traffic(builder, [0, 1, 2], flows, per_port=4)
    builder.stall(builder.swaps[0] - 20000, builder.swaps[1] - builder.swaps[0] - 30000)
    return builder.finish(readouts=3)


def case_host_stall_begin():
    """The host stalls across the second swap with the response FIFO full.

    Epoch 0 is read out whole. From 150 us before the second swap the host
    stops reading and sends 450 reads of ID. Their answers (3.15 kB) fill
    the host buffer and leave less than the room of the longest record in
    the response FIFO, which takes about 60 us at the pace of the command
    path. The stall lasts 300 us past the swap, so the clear-only deadline
    of the readout of epoch 1 is reached before its EPOCH_BEGIN can be
    granted.
    Checks: EPOCH_BEGIN ahead of EPOCH_END for every epoch, epoch 1 flagged
    incomplete with no TRACKER, KEY, BANKS or COUNTERS record; epochs 0 and
    2 exact, which shows the half of tag 1 was cleared; epoch_incomplete
    equal to the number of flagged epochs and readout_words short by the
    words not read.
    """
    builder = Builder("host_stall_begin", 26, incomplete_allowed=[1])
    flows = builder.flows(4)
    standard_traffic(builder, [0, 1, 2], flows, per_port=4)
    stall = builder.swaps[1] - 150000
    builder.stall(stall, 450000)
    for index in range(450):
        builder.read(stall + 1000 + 10 * index, REG_ID)
    return builder.finish(readouts=3)


def case_flows_overflow():
    """Placement failures of both kinds, and FLOW_LIMIT changed mid-epoch.

    Epoch 0: 13 keys with the same two buckets (some with the same short
    tag too) arrive one at a time. The first eight are placed, alternating
    between the buckets, the next four go to the stash, and the 13th is
    counted flow_unplaced but still tracked. The host then writes
    FLOW_LIMIT = 4, below the 12 indices in use, and writes 0, 4,097 and 17,
    which are ignored (17 is above the 16 flows that the testbench clear
    covers), as is an EPOCH_PERIOD of 0. The 12 flows are still found and a
    new flow is not placed. Epoch 1 starts with the limit of four and sees
    six new flows, so two are unplaced until the host raises the limit to
    five; the next of them then takes index 4. The epoch of 57,000 cycles
    keeps the readout reserve of 12 flows inside nine tenths of it.
    Checks: all exact.
    """
    builder = Builder("flows_overflow", 25, epoch_period=57000)
    rng = builder.rng
    base = spec_key(flow_spec(7, group=2))
    keys = [base]
    for key in colliding_keys(base, 4, same_tag=True) + colliding_keys(base, 16):
        if key not in keys and len(keys) < 13:
            keys.append(key)
    table = FlowTable(4096)
    outcome = [table.lookup(key) for key in keys]
    assert [placed for placed, _ in outcome] == [True] * 12 + [False], outcome
    assert len({flow_hash(key)[:2] for key in keys}) == 1

    # epoch 0, bucket overflow
    begin, end = builder.window(0)
    for index, key in enumerate(keys):
        builder.send(index % 8, builder.telemetry(key_spec(key), random_hops(rng, 2), 128), begin + 3000 * index)

    # limit below the indices in use, and ignored writes
    time = begin + 40000
    builder.write(time, REG_FLOW_LIMIT, 4)
    builder.write(time + 500, REG_FLOW_LIMIT, 0)
    builder.write(time + 1000, REG_FLOW_LIMIT, 4097)
    builder.write(time + 1500, REG_EPOCH_PERIOD, 0)
    builder.write(time + 2000, REG_FLOW_LIMIT, 17)
    builder.read(time + 10000, REG_FLOW_LIMIT)
    builder.read(time + 10200, REG_EPOCH_PERIOD)
    for repeat in range(3):
        for index, key in enumerate(keys):
            start = begin + 70000 + repeat * 80000 + 4000 * index
            builder.send((index + repeat) % 8, builder.telemetry(key_spec(key), random_hops(rng, 3), 160), start)
    late = flow_spec(20, group=1)
    builder.send(3, builder.telemetry(late, random_hops(rng, 2), 128), begin + 320000)

    # epoch 1, limit of four, then five
    flows = builder.flows(6, first=30)
    begin, end = builder.window(1)
    for index, spec in enumerate(flows):
        builder.send(index % 8, builder.telemetry(spec, random_hops(rng, 2), 128), begin + 3000 * index)
    for repeat in range(3):
        if repeat == 2:
            builder.write(begin + 200000, REG_FLOW_LIMIT, 5)
            builder.read(begin + 210000, REG_FLOW_LIMIT)
        for index, spec in enumerate(flows):
            builder.send((index + 3) % 8, builder.telemetry(spec, random_hops(rng, 4), 200),
                         begin + 60000 + repeat * 80000 + 4000 * index)
    return builder.finish(readouts=2)


def mdio_command(read, phy, register, data=0):
    return int(read) << 26 | phy << 21 | register << 16 | data


def case_mdio_access():
    """PHY register writes and reads through the MDIO register with traffic.

    Traffic runs on all ports over two epochs while the host starts clause
    22 transactions and reads MDIO 1 us after a start (busy) and again when
    the transaction has finished. Epoch 0 reads the identifiers of PHYs 1,
    2 and 8 and a register of PHY 2 after a write to it that it ignores,
    writes register 31 of PHY 3 and reads it back from PHYs 3 and 4, reads
    address 0, where no PHY answers, and starts a read while a write runs,
    which is ignored. Epoch 1 starts during the first readout, where an
    answer can wait more than 20 us, so its steps are longer. It writes
    registers 0 and 9 of PHY 6 with bits that the PHY does not keep, reads
    them back, and holds the PHYs in reset through PHY_CONTROL, which
    returns register 31 of PHY 3 to 0 and leaves a read in the reset
    without an answer.
    Checks: every MDIO read as predicted by the reference, where a read
    that may meet the end of its transaction accepts the running or the
    finished value and the data field of a running read is not compared,
    and the rest as in the smoke case.
    """
    builder = Builder("mdio_access", 26)
    standard_traffic(builder, [0, 1], builder.flows(4))

    def transaction(time, command, settle, busy_read=False):
        builder.write(time, REG_MDIO, command)
        if busy_read:
            builder.read(time + 1000, REG_MDIO)
        builder.read(time + settle, REG_MDIO)

    # epoch 0, 40 us steps
    builder.read(20000, REG_MDIO)
    transaction(30000, mdio_command(True, 1, 2), 38000, busy_read=True)
    transaction(70000, mdio_command(False, 3, 31, 0xBEEF), 38000, busy_read=True)
    builder.write(80000, REG_MDIO, mdio_command(True, 5, 0))
    steps = [(True, 3, 31), (True, 4, 31), (True, 2, 3), (True, 8, 3),
             (False, 2, 1, 0x0000), (True, 2, 1), (True, 0, 2)]
    for step, fields in enumerate(steps):
        transaction(110000 + 40000 * step, mdio_command(*fields), 38000)

    # epoch 1, 60 us steps from the first readout on
    time = builder.swaps[0] + 40000
    for fields in [(False, 6, 0, 0xB300), (False, 6, 9, 0x1234), (True, 6, 0), (True, 6, 9)]:
        transaction(time, mdio_command(*fields), 58000)
        time += 60000
    builder.write(time, REG_PHY_CONTROL, 1)
    transaction(time + 2000, mdio_command(True, 3, 31), 58000, busy_read=True)
    builder.write(time + 62000, REG_PHY_CONTROL, 0)
    builder.read(time + 63000, REG_PHY_CONTROL)
    transaction(time + 64000, mdio_command(True, 3, 31), 58000)
    if time + 64000 + 58000 > builder.swaps[1] - GUARD_NS:
        raise ValueError(f"mdio_access: last MDIO read runs into the swap at {builder.swaps[1]} ns")
    return builder.finish(readouts=2)


# A write of MDIO reaches the master 247 ns after its host time on a quiet
# link (mdio_starts.txt of mdio_access). The reset and sweep cases aim their
# times with it, and their checks take the start pulses of the run instead.
# A change of that lag moves the resets to other bits, so mdio_reset also
# checks the frame bit and mdc phase that each of its resets meets.
MDIO_LAG_NS = 250
MDIO_BIT_NS = 400
MDIO_FRAME_NS = 64 * MDIO_BIT_NS
MDIO_TRANSACTION_NS = 65 * MDIO_BIT_NS
MDIO_SETTLE_NS = 27000
MDIO_RESET_NS = 2000
MDIO_SLOT_NS = 160000
# no swap, so no readout shares the link with the MDIO writes
MDIO_QUIET_PERIOD = 90_000_000


def case_mdio_reset():
    """Core resets in every phase of an MDIO read and of an MDIO write.

    Each of twelve slots starts a transaction and resets the core for 2 us,
    100 ns into the low phase of mdc before the frame bit that follows the
    bits sent: 16 (preamble), 34 (opcode), 38 or 39 (PHY address), 43
    (register address), 47 (second turnaround bit), 55 or 54 (data). Two
    more slots reset it 100 ns into the high phase of the last bit sent,
    after 51 bits of a read and 56 of a write. The cut writes are chosen
    so that the released bits give a visible result: PHY 6 becomes PHY 7,
    register 28 becomes 31, the turnaround cut writes 0xFFFF and the data
    cuts turn 0x0F00 and 0x0F0F into 0x0FFF, while the preamble and opcode
    cuts write nothing. After the reset the host reads MDIO,
    writes it (ignored) and reads it again. It then writes a read of PHY 1
    from 500 ns before the end of the resync in the first slot to 60 ns
    before it in the last, in steps of 40 ns, so that the write reaches the
    master from 250 ns before the end to 190 ns after it, and reads MDIO
    once that read would have ended. A read slot then writes register 31
    of the PHY it read and reads it back, and a write slot reads the
    register that the cut write reached and then the one that it
    addressed. Slots are 160 us apart, clear of the clear that follows
    each reset.
    Checks: every reset meets the master in the frame bit and mdc phase
    that it was aimed at, MDIO reads 0x80000000 from the reset until 26.0 us
    after its end and 0 after that, every MDIO read as the reference
    predicts from the start pulses of the run, a start pulse while busy for
    every write that the resync must ignore, and no PHY model error
    (preamble, released bits, contention, an mdc high phase cut short by a
    reset).
    """
    builder = Builder("mdio_reset", 27, epoch_period=MDIO_QUIET_PERIOD, mdio_starts=True,
                      init_estimate_ns=120000)
    slots = [
        # read, phy, register, data, bits sent, register reached, reset in a high phase
        (True, 1, 2, 0, 16, None, False),
        (True, 2, 3, 0, 34, None, False),
        (True, 3, 2, 0, 38, None, False),
        (True, 4, 3, 0, 43, None, False),
        (True, 5, 2, 0, 47, None, False),
        (True, 6, 3, 0, 55, None, False),
        (False, 1, 31, 0x1111, 16, (1, 31), False),
        (False, 2, 31, 0x2222, 34, (2, 31), False),
        (False, 6, 31, 0x3333, 39, (7, 31), False),
        (False, 5, 28, 0x4444, 43, (5, 31), False),
        (False, 8, 4, 0x0101, 47, (8, 4), False),
        (False, 2, 31, 0x0F00, 54, (2, 31), False),
        (True, 7, 2, 0, 51, None, True),
        (False, 3, 31, 0x0F0F, 56, (3, 31), True),
    ]

    time = 20000
    aims = []
    for slot, (read, phy, register, data, sent, reached, high) in enumerate(slots):
        builder.write(time, REG_MDIO, mdio_command(read, phy, register, data))
        reset = time + MDIO_LAG_NS + MDIO_BIT_NS * sent + (-100 if high else 100)
        builder.event(reset, "reset", "core", MDIO_RESET_NS)
        aims.append([sent - 1, "high"] if high else [sent, "low"])

        # resync, and a write at its end
        stop = reset + MDIO_RESET_NS
        builder.read(stop + 500, REG_MDIO)
        builder.write(stop + 4000, REG_MDIO, mdio_command(False, 8, 31, 0xA000 + slot))
        builder.read(stop + 6000, REG_MDIO)
        builder.write(stop + MDIO_TRANSACTION_NS - 500 + 40 * slot, REG_MDIO, mdio_command(True, 1, 2))
        builder.read(stop + 2 * MDIO_TRANSACTION_NS + 1000, REG_MDIO)

        # transactions after it
        if read:
            steps = [mdio_command(False, phy, 31, 0x5000 + slot), mdio_command(True, phy, 31)]
        else:
            steps = [mdio_command(True, *reached), mdio_command(True, phy, register)]
        follow = stop + 2 * MDIO_TRANSACTION_NS + 2000
        for command in steps:
            builder.write(follow, REG_MDIO, command)
            builder.read(follow + MDIO_SETTLE_NS, REG_MDIO)
            follow += MDIO_SETTLE_NS + 1000
        time += MDIO_SLOT_NS

    builder.write(time, REG_MDIO, mdio_command(True, 8, 31))
    builder.read(time + MDIO_SETTLE_NS, REG_MDIO)
    builder.params["mdio_reset_aims"] = aims
    builder.swaps = builder.predict(init_ns=120000)
    return builder.finish(readouts=0, time=time + 40000)


def case_mdio_turnaround():
    """MDIO writes swept across the end of a read, down to the first core
    cycle after busy falls.

    Each of 48 steps starts a read of register 31 of the PHY that the step
    before wrote and writes register 31 of the next PHY at the end of the
    read. The first 24 writes
    come 25.6 us after the read, at the end of its 64 frame bits, where the
    master must still be busy, because the PHY may drive the last bit until
    300 ns after its rising edge. The next 24 come at the end of the idle
    period, 26.0 us after the read. Within each group the write moves from
    40 ns before that instant to 56 ns after it in steps of about 4 ns, and
    the start of the read moves by 11 ns modulo 34 ns, so that the USB
    clock and the core clock meet in every phase and some write lands in
    the first cycle after busy falls. The host reads MDIO 3 us after each
    write, which shows the write running or the read finished, and reads
    register 31 of every PHY at the end.
    Checks: every write in the first group ignored, at least one write of
    the second group taken in the first cycle after busy fell (start pulse
    with 1 cycle), every MDIO read as the reference predicts from the start
    pulses, and no contention seen by the PHY model.
    """
    builder = Builder("mdio_turnaround", 28, epoch_period=MDIO_QUIET_PERIOD, mdio_starts=True,
                      mdio_first_cycle=True)
    count = 24
    time = 20000
    step = 0
    for offset in (MDIO_FRAME_NS, MDIO_TRANSACTION_NS):
        for index in range(count):
            start = time + index * 11 % 34
            builder.write(start, REG_MDIO, mdio_command(True, (step + 7) % 8 + 1, 31))
            at = start + offset - 40 + index * 100 // count
            builder.write(at, REG_MDIO, mdio_command(False, step % 8 + 1, 31, 0x6000 + step))
            builder.read(at + 3000, REG_MDIO)
            time = -(-(at + MDIO_TRANSACTION_NS + 4000) // 100) * 100
            step += 1

    # register 31 of every PHY
    for phy in range(1, 9):
        builder.write(time, REG_MDIO, mdio_command(True, phy, 31))
        builder.read(time + MDIO_SETTLE_NS, REG_MDIO)
        time += MDIO_SETTLE_NS + 1000
    return builder.finish(readouts=0, time=time)


TAG_PATTERNS = [()] + [(tpid,) for tpid in OUTER_TPIDS] + [(tpid, INNER_TPID) for tpid in OUTER_TPIDS]


def case_vlan_mixed():
    """Tagged and untagged frames back to back at line rate on all ports
    across the first swap.

    Each port sends 112 frames back to back from 150 us before the first
    swap. The stream pauses for the guard of the swap, so both epochs stay
    exact, and resumes after the four flows of epoch 1 have been admitted.
    Each epoch admits its flows one at a time on port 0 before the streams
    start, because lookups of new flows that wait together are admitted in
    a free order and the parity of a flow index picks the bank split. Each
    block of 28 frames of a port takes every tag sequence (none, an outer
    0x88A8, 0x8100 or 0x9100 tag alone, and each of these over an inner
    0x8100 tag) at every byte alignment of the stack offset once, in random
    order and with random TCIs. One frame in eight is of 64 to 160 bytes
    with one or two hops, the others of 220 to 420 bytes with one to five,
    which keeps the packet and RMW rates below those of the 256-byte rate
    point. The four flows (one matching no rule) arrive under every tag
    sequence and keep one flow index each. Checks: all exact. Variant B
    also checks every forwarded frame, with its tags kept and its stack
    stripped, and its latency.
    """
    builder = Builder("vlan_mixed", 27)
    rng = builder.rng
    flows = builder.flows(4, unmatched_every=4)
    kinds = [(pattern, alignment) for pattern in TAG_PATTERNS for alignment in range(4)]
    swap = builder.swaps[0]
    stream = swap - 150000
    resume = builder.window(1)[0] + 4 * 3000

    def admit(begin):
        for index, spec in enumerate(flows):
            builder.send(0, builder.telemetry(spec, random_hops(rng, 2), 128), begin + 3000 * index)

    admit(stream - 20000)
    for port in range(8):
        start = stream + 97 * port
        for _ in range(4):
            for pattern, alignment in rng.sample(kinds, len(kinds)):
                short = rng.random() < 0.125
                if short:
                    hops = random_hops(rng, rng.randint(1, 2), lengths=(2, 2, 3))
                    size = rng.randint(64, 160)
                else:
                    hops = random_hops(rng, rng.randint(1, 5))
                    size = rng.randint(220, 420)
                spec = rng.choice(flows)
                fields = dict(spec, stack=stack_bytes(route(spec, hops)),
                              tags=[(tpid, builder.tag_rng.randrange(1 << 16)) for tpid in pattern])
                size = max(size, size - payload_room(size, **fields))
                size += (alignment - size) % 4
                data = frame_bytes(size=size, **fields)
                start = max(start, builder.next_free[port])
                if start < swap and builder.clear_of_swaps(start, len(data)) != start:
                    if port == 0:
                        admit(builder.window(1)[0])
                    start = resume + 97 * port
                start = builder.send(port, data, start) + line_rate_gap(len(data))
    return builder.finish(readouts=2)


def case_vlan_malformed():
    """Every malformed tag sequence, runts that end inside their tags and
    tagged frames of every stack class.

    Not IPv4, for every outer TPID: a third tag of each TPID at bytes 20
    and 21, an inner tag of 0x88A8 or 0x9100, an inner type field next to
    a TPID (0x8101, 0x88A9, 0x9101), IPv6 and ARP after one and after two
    tags, and IPv4 version 6 and IHL 4 after two tags. The same near values
    and 0x9200 are sent as the outer type field. Runts: frames of 13 to 21
    data bytes under two tags and of 13 to 17 under one, which end inside
    their type fields, each with a good and a bad FCS, and tagged runts of
    30 and 60 bytes.
    Tagged frames under one and under two tags, each of a random outer
    TPID: bad signature, stack shorter than a shim, stack offset past the
    frame end, hop count 9, stack length too long and too short, record
    length 0 and 9, records that overrun or underfill the stack, total
    length below IHL*4, zero hops and no stack. A tagged frame with RX_ER
    inside its tags and one with a bad FCS. Legal frames of three flows
    under every tag sequence. Each epoch sends the whole set with fresh
    TCIs, and every frame goes to one of ports 0 to 3 in one epoch and to
    one of ports 4 to 7 in the other. Checks: all exact (each class and status counter, zero_hop,
    malformed_length, and no histogram entry from a malformed frame).
    Variant B checks that no runt is forwarded and that every other frame
    leaves as the model gives it.
    """
    builder = Builder("vlan_malformed", 28)
    rng = builder.rng
    spec = flow_spec(5, group=1)
    good_hops = route(spec, [Hop(0x210, 1000, 1800, length=3), Hop(0x211, 2600, 2900, length=2)])

    def tag(tpid):
        return tpid, builder.tag_rng.randrange(1 << 16)

    def tags(*tpids):
        return [tag(tpid) for tpid in tpids]

    def outer():
        return builder.tag_rng.choice(OUTER_TPIDS)

    def plain(tag_list, size=128, **options):
        return frame_bytes(**spec, stack=stack_bytes(good_hops), size=size, tags=tag_list, **options)

    def frames():
        result = []

        # not IPv4
        for first in OUTER_TPIDS:
            for third in OUTER_TPIDS:
                result.append(plain(tags(first, INNER_TPID, third)))
            for inner in (ETH_QINQ, ETH_QINQ_LEGACY, 0x8101, 0x88A9, 0x9101):
                result.append(plain(tags(first, inner)))
            result.append(plain(tags(first), ethertype=ETH_IPV6))
            result.append(plain(tags(first, INNER_TPID), ethertype=ETH_ARP))
            result.append(plain(tags(first, INNER_TPID), version=6))
            result.append(plain(tags(first, INNER_TPID), ihl=4))
        for value in (0x8101, 0x88A9, 0x9101, 0x9200):
            result.append(plain([], ethertype=value))

        # runts that end inside their tags, and tagged runts
        for end in range(13, 22):
            data = plain(tags(outer(), INNER_TPID))[:end]
            result += [raw_frame(data), raw_frame(data, bad_fcs=True)]
        for end in range(13, 18):
            data = plain(tags(outer()))[:end]
            result += [raw_frame(data), raw_frame(data, bad_fcs=True)]
        for size in (30, 60):
            data = plain(tags(outer(), INNER_TPID))[:size - 4]
            result.append(raw_frame(data))

        # stack classes under one and two tags
        nine_hops = route(spec, [Hop(0x300 + n, 1000 * n, 1000 * n + 700) for n in range(9)])
        stacks = [
            (stack_bytes(good_hops, signature=0xB1D4), {}),
            (b"\xB1\xD5\x10", {}),
            (stack_bytes(good_hops), dict(total_length=400)),
            (stack_bytes(nine_hops), dict(size=200)),
            (stack_bytes(good_hops, stack_words=6), {}),
            (stack_bytes(good_hops, stack_words=4), {}),
            (stack_bytes([Hop(1, 0, 5, length=3, length_field=0)] + good_hops), {}),
            (stack_bytes([Hop(1, 0, 5, length=8, length_field=9)]), {}),
            (stack_bytes(good_hops, hop_count=3), {}),
            (stack_bytes(good_hops, hop_count=1), {}),
            (stack_bytes(good_hops), dict(total_length=16)),
            (stack_bytes([]), {}),
            (b"", {}),
        ]
        for count in (1, 2):
            for stack, options in stacks:
                options = {"size": 128, **options}
                result.append(frame_bytes(**spec, stack=stack, tags=tags(outer(), INNER_TPID)[:count], **options))
        return result

    for epoch in (0, 1):
        begin, end = builder.window(epoch)
        errored = plain(tags(outer(), INNER_TPID), size=160)
        schedule = [(data, -1) for data in frames()]
        schedule += [(errored, 15), (raw_frame(errored[:-4], bad_fcs=True), -1)]
        for index, pattern in enumerate(TAG_PATTERNS):
            tag_list = [tag(tpid) for tpid in pattern]
            spec_index = (index + epoch) % 3
            hops = random_hops(rng, rng.randint(1, 4))
            other = flow_spec(spec_index, group=spec_index)
            schedule.append((frame_bytes(**other, stack=stack_bytes(route(other, hops)),
                                         size=rng.randint(160, 300), tags=tag_list), -1))
        # each frame meets an analyzed port of variant B in one of the epochs
        step = (end - begin) / len(schedule)
        for index, (data, position) in enumerate(schedule):
            port = index % 4 + 4 * ((index // 4 + epoch) % 2)
            builder.send(port, data, begin + step * index + rng.uniform(0, step / 4), rxer_pos=position)
    return builder.finish(readouts=2)


# ----------------------------------------------------------------------------
# Switch ID cases
# ----------------------------------------------------------------------------

# IDs whose bytes or halves a wiring fault would move, and the two ends
SWITCH_IDS = (0x0000, 0xFFFF, 0x00FF, 0xFF00, 0x8001, 0x1234, 0xA5C3, 0x7FFE)
# Two packets of one flow that carry different IDs at a hop, on different
# ports, are sent at least this far apart, so that the model's order of
# their RMWs is the device's.
ID_SPACING_NS = 5000


def timed_hops(switches, queues, links, lengths, start=0x1000_0000):
    """Records with exact delays. `links[0]` is ignored, and a narrow record
    keeps only the low 16 bits of its stamps."""
    hops = []
    time = start
    for hop, switch in enumerate(switches):
        if hop:
            time += links[hop]
        ingress = time & 0xFFFFFFFF
        time += queues[hop]
        hops.append(Hop(switch=switch, ingress=ingress, egress=time & 0xFFFFFFFF,
                        queue_depth=(switch + hop) & 0xFFF, length=lengths[hop]))
    return hops


def link_delay(bin):
    """A link delay in the middle of a histogram bin."""
    return 128 if bin == 0 else 3 << (bin + 6)


def switch_path(rng, count, pinned=()):
    """`count` random IDs with the IDs of `pinned` at its given hops."""
    path = [rng.randrange(1 << 16) for _ in range(count)]
    for hop, switch in pinned:
        if hop < count:
            path[hop] = switch
    return path


def case_switch_ids():
    """Switch IDs of flows of one to eight hops in both record widths.

    Eight flows, flow n with n + 1 hops, on all eight ports over two
    epochs, with records of every length and frames of 64 to 300 bytes.
    Each flow keeps one path in an epoch. In epoch 0 the paths are drawn
    from 0x0000, 0xFFFF, 0x00FF, 0xFF00, 0x8001, 0x1234, 0xA5C3 and 0x7FFE,
    so that every one of them is the ID of hop 0 of some flow and of a later
    hop of others. In epoch 1 every flow takes a new random path, with
    0x0000 and 0xFFFF at hops 0, 1 and 7 of some flows, and in its middle
    every port sends twelve frames of flows 4 to 7 back to back, with narrow
    records, so that the lanes wait on the engines and take the IDs of one
    packet while the requests of the one before are still queued. The epoch
    of 48,000 cycles keeps the readout reserve of eight flows inside nine
    tenths of it. Checks: all exact, every link bin and hop 0 maxima word
    with its ID.
    """
    builder = Builder("switch_ids", 50, epoch_period=48000, path_changes=True)
    rng = builder.rng
    flows = builder.flows(8)
    paths = {0: [[SWITCH_IDS[(flow + 3 * hop) % 8] for hop in range(flow + 1)] for flow in range(8)],
             1: [switch_path(rng, flow + 1, [(0, (0x0000, 0xFFFF)[flow % 2]), (1, (0xFFFF, 0x0000)[flow % 2]),
                                             (7, 0x0000)]) for flow in range(8)]}
    for epoch in (0, 1):
        for port in range(8):
            frames = []
            for index in range(6):
                flow = (port + 3 * index + epoch) % 8
                hops = random_hops(rng, flow + 1, path=paths[epoch][flow])
                frames.append(builder.telemetry_as_given(flows[flow], hops, rng.randint(64 + 12 * flow, 300)))
            builder.spread(epoch, port, frames)

    # back-to-back burst, between the spread frames of epoch 1
    begin, end = builder.window(1)
    for port in range(8):
        start = (begin + end) / 2 + 97 * port
        for index in range(12):
            flow = 7 - (port + index) % 4
            hops = random_hops(rng, flow + 1, lengths=(2,), path=paths[1][flow])
            start = builder.send(port, builder.telemetry_as_given(flows[flow], hops, 120), start)
    builder.params["switch_paths"] = {str(epoch): [[f"0x{switch:04X}" for switch in path] for path in paths[epoch]]
                                      for epoch in paths}
    return builder.finish(readouts=2)


def case_path_change():
    """Hop 2 of a flow moves from switch 0x0C03 to switch 0x0D04 in epoch 0.

    Flow 0 has four hops (0x0A01, 0x0B02, 0x0C03, 0x0E05). Halfway through
    epoch 0 its hop 2 moves to 0x0D04, and the first packet on the new path
    comes at least 5 us after the last on the old one. Before the move the
    hop-2 link delays fall in bins 3 and 6, after it in bins 6 and 9, so bin
    6 must keep 0x0D04, the ID of the later packets, and bins 3 and 9 keep
    one ID each. Flows 1 and 2 cross 0x0C03 and 0x0D04 on fixed paths, flow
    3 passes neither. In epoch 1 flow 0 stays on 0x0D04. Every packet
    comes from ports 0 to 3, so both variants analyze all of them. The host
    program captures both epochs.
    Checks: exit status 0, both file sets equal to the model's, and the
    whole device stream exact against the reference. Without the model,
    the program's files must list hop 2 of flow 0 in epoch 0 with its three
    bins and both IDs, leave it out of the switch and switch link sums
    (0x0C03 and 0x0D04 with one member each, no link into or out of it) and
    give it the single ID 0x0D04 in epoch 1, where 0x0D04 has two members.
    """
    builder = Builder("path_change", 51, path_changes=True)
    rng = builder.rng
    flows = builder.flows(4)
    old, new = 0x0C03, 0x0D04
    paths = [[0x0A01, 0x0B02, old, 0x0E05], [0x0A11, old, 0x0F21], [0x0A21, 0x0B22, new, 0x0F31, 0x0F32],
             [0x0A31, 0x0B32]]
    moves = {0: [(old, (3, 6))] * 12 + [(new, (6, 9))] * 12, 1: [(new, (3, 6, 9))] * 12}
    used = {(epoch, switch): set() for epoch in moves for switch in (old, new)}

    def packet(flow, switches, link_bins, epoch):
        count = len(switches)
        bins = [rng.choice(link_bins) for _ in range(count)]
        if flow == 0:
            used[(epoch, switches[2])].add(bins[2])
        links = [0] + [link_delay(bins[hop]) if hop == 2 else rng.randrange(100, 3000) for hop in range(1, count)]
        queues = [rng.randrange(50, 20000) for _ in range(count)]
        # hops 1 and 2 are wide, so the hop-2 link delay is taken at 32 bits
        lengths = [3 if hop in (1, 2) else rng.choice((2, 3, 4)) for hop in range(count)]
        start = rng.randrange(1 << 32)
        return builder.telemetry_as_given(flows[flow], timed_hops(switches, queues, links, lengths, start), rng.randint(96, 200))

    for epoch in (0, 1):
        begin, end = builder.window(epoch)
        plan = moves[epoch]
        step = (end - begin - ID_SPACING_NS) / len(plan)
        for index, (switch, bins) in enumerate(plan):
            # the move happens at the middle, so the new path starts one
            # spacing later
            start = begin + index * step + (ID_SPACING_NS if epoch == 0 and switch == new else 0)
            path = list(paths[0])
            path[2] = switch
            builder.send(index % 4, packet(0, path, bins, epoch), start)
            for flow in (1, 2, 3):
                builder.send((index + flow) % 4, packet(flow, paths[flow], (2, 4, 7), epoch),
                             start + step * flow / 4)

    # report rows, from the bins that the packets used
    moved = flows[0]["src_port"]
    only_old = used[(0, old)] - used[(0, new)]
    first, second = "0000_epoch0", "0001_epoch1"
    rows = [
        (first, "multiple_ids.csv", dict(src_port=moved, hop=2), len(used[(0, old)] | used[(0, new)])),
        (first, "multiple_ids.csv", dict(src_port=moved, hop=2, switch_id=old), len(only_old)),
        (first, "multiple_ids.csv", dict(src_port=moved, hop=2, switch_id=new), len(used[(0, new)])),
        (first, "latency.csv", dict(src_port=moved, hop=2, id_count=2, switch_id=""), 1),
        (first, "switch_rank.csv", dict(switch_id=old, flows=1, hops=1), 1),
        (first, "switch_rank.csv", dict(switch_id=new, flows=1, hops=1), 1),
        (first, "switch_link_rank.csv", dict(from_switch=paths[0][1], to_switch=old), 0),
        (first, "switch_link_rank.csv", dict(from_switch=paths[0][1], to_switch=new), 0),
        (first, "switch_link_rank.csv", dict(from_switch=old, to_switch=paths[0][3]), 0),
        (first, "switch_link_rank.csv", dict(from_switch=new, to_switch=paths[0][3]), 0),
        (second, "multiple_ids.csv", dict(src_port=moved), 0),
        (second, "latency.csv", dict(src_port=moved, hop=2, id_count=1, switch_id=new), 1),
        (second, "switch_rank.csv", dict(switch_id=new, flows=2, hops=2), 1),
        (second, "switch_link_rank.csv", dict(from_switch=paths[0][1], to_switch=new, flows=1, links=1), 1),
    ]
    run = dict(capture_run(epochs=2), rows=[dict(file=f"{folder}/{name}", where=where, count=count)
                                            for folder, name, where, count in rows])
    program = dict(run, open_ns=PROGRAM_OPEN_NS, model_check=True)
    return program_case(builder, program, drain_ns=2 * builder.swaps[0] + 400000)


RACE_PORTS = ((0, 1), (2, 3), (1, 2), (3, 0), (0, 2), (1, 3))
RACE_OFFSETS_NS = (0, 8, 16, 24, 40, 64)
RACE_IDS = ((0x0000, 0xFFFF), (0x1001, 0x1002), (0x2001, 0x2002), (0x3001, 0x3002), (0x4001, 0x4002),
            (0x5001, 0x5002))
# flow, ports, offset and hop-0 IDs of the races on a hop-0 maxima word
SOURCE_RACES = ((1, (2, 1), 0, (0x0000, 0xFFFF)), (2, (0, 3), 8, (0x0A0A, 0xA0A0)),
                (3, (3, 1), 16, (0x1234, 0x4321)))
RACE_STEP_NS = 30000
COUNTER_SETTLE_NS = 10000


def case_same_word_race():
    """Packets of one flow with two IDs meet on one word in flight.

    Flow 0 has two hops, so its hop-1 link bins lie in bank 0 with its
    hop-0 queue bins. Six times, two ports send a packet of the flow with
    the same size, 0 to 64 ns apart, whose hop-1 link delays fall in one
    bin (1 to 6) and whose hop-0 queue delays fall in different bins, so
    that the link bin is the only word of bank 0 that both reach. Their
    hop-1 IDs differ (0x0000 and 0xFFFF in the first pair). Flows 1 to 3
    have one hop, and one pair of each, 0 to 16 ns apart, comes from two
    sources with different hop-0 IDs, so that its hop-0 maxima word is the
    only word of its bank that both reach. The four ports run at 0 ppm, so
    the offsets hold. The host reads forwarded_0 and forwarded_1 10 us
    before and after each pair. Then port 0 sends two packets of flow 0
    back to back with IDs 0x6001 and 0x6002 in bin 8, port 1 does the same
    with 0x7001 and 0x7002 in bin 9, and ports 2 and 3 send 0x8001 and
    0x8002 in bin 10 5 us apart.
    Checks: all exact, except the ID of the nine words of the pairs, which
    may be either of the pair's IDs because the engine takes two lanes in
    a free order; the ID of each of these words equal to that of the
    request that the engine took last, from the requests that the
    testbench saw it take; the forwarded counter of the word's bank rising
    across each pair, which shows that the second read took the in-flight
    word; forwarded_0 unchanged across the ordered pairs, whose later ID
    must stay.
    """
    builder = Builder("same_word_race", 52, path_changes=True)
    for port in range(4):
        builder.event(0, "ppm", str(port), 0)
    specs = [flow_spec(flow, group=flow) for flow in range(4)]
    first = 0x5A00
    begin, end = builder.window(0)

    def packet(switch, queue0, bin, size=128):
        hops = timed_hops([first, switch], [queue0, 700], [0, link_delay(bin)], [3, 3])
        return builder.telemetry_as_given(specs[0], hops, size, counts=(0,))

    def source_packet(flow, switch, queue0):
        return builder.telemetry_as_given(specs[flow], timed_hops([switch], [queue0], [0], [3]), 128, counts=(0,))

    def counter_reads(time):
        builder.read(time, REG_GLOBAL_COUNTERS + 8)
        builder.read(time + 150, REG_GLOBAL_COUNTERS + 9)

    def race(label, bank, time):
        in_flight.append(dict(label=label, bank=bank, before_ns=time - COUNTER_SETTLE_NS + 150 * bank,
                              after_ns=time + COUNTER_SETTLE_NS + 150 * bank, expect="rise"))
        counter_reads(time - COUNTER_SETTLE_NS)
        counter_reads(time + COUNTER_SETTLE_NS)

    # flow n takes index n
    builder.send(0, packet(0x0101, 100, 0), begin)
    for flow in (1, 2, 3):
        builder.send(flow, source_packet(flow, 0x0B00 + flow, 100), begin + 2000 * flow)

    free_ids, in_flight = [], []
    time = begin + 20000
    for pair, ((port_a, port_b), offset, ids) in enumerate(zip(RACE_PORTS, RACE_OFFSETS_NS, RACE_IDS)):
        bin = pair + 1
        builder.send(port_a, packet(ids[0], 100, bin), time)
        builder.send(port_b, packet(ids[1], 600, bin), time + offset)
        free_ids.append(dict(epoch=0, key=spec_key(specs[0]).hex(), hop=1, side="link", word=bin, ids=list(ids)))
        race(f"pair {pair} ports {port_a} and {port_b} {offset} ns apart", 1 - queue_bank(0, 1), time)
        time += RACE_STEP_NS
    for flow, (port_a, port_b), offset, ids in SOURCE_RACES:
        builder.send(port_a, source_packet(flow, ids[0], 100), time)
        builder.send(port_b, source_packet(flow, ids[1], 600), time + offset)
        free_ids.append(dict(epoch=0, key=spec_key(specs[flow]).hex(), hop=0, side="link", word=14, ids=list(ids)))
        race(f"flow {flow} hop 0 ports {port_a} and {port_b} {offset} ns apart", 1 - queue_bank(flow, 0), time)
        time += RACE_STEP_NS

    # one port back to back, and two ports spaced, each pair clear of the others
    counter_reads(time - COUNTER_SETTLE_NS)
    for port, ids, bin, offset in ((0, (0x6001, 0x6002), 8, 0), (1, (0x7001, 0x7002), 9, 3000)):
        start = builder.send(port, packet(ids[0], 100, bin, size=64), time + offset)
        builder.send(port, packet(ids[1], 600, bin, size=64), start)
    builder.send(2, packet(0x8001, 100, 10), time + 6000)
    builder.send(3, packet(0x8002, 600, 10), time + 6000 + ID_SPACING_NS)
    last = time + 6000 + ID_SPACING_NS + COUNTER_SETTLE_NS
    counter_reads(last)
    in_flight.append(dict(label="ordered pairs", bank=0, before_ns=time - COUNTER_SETTLE_NS, after_ns=last,
                          expect="same"))
    if last > end:
        raise ValueError("same_word_race: the pairs run past the epoch window")
    builder.params.update(free_ids=free_ids, in_flight=in_flight, rmw_ids=True, tb_plusargs=["+rmw_ids"])
    return builder.finish(readouts=1)


SATURATION_LEFT = 24


def case_link_saturation():
    """One flow of 64-byte frames fills a hop-1 link bin.

    The flow has two narrow hops and no UDP header, which a 64-byte frame
    has no room for. A million packets would take 0.7 s of device time, so
    the testbench preloads the SRAM words of the flow before the traffic,
    as if 1,048,551 earlier packets had passed switches 0x3100 and 0x3201
    with the delays of the case: the hop-0 and hop-1 queue bins hold that
    count and hop-1 link bin 4 holds it beside ID 0x3201. Port 0 then sends
    48 frames back to back. The first 34 pass 0x3201 with link delays in
    bin 4, so the bin reaches 0xFFFFF after 24 and the other 10 are lost.
    The last 14 pass 0x3202, 6 in bin 2 and 8 in bin 4, which are lost but
    still leave their ID.
    Checks: all exact; link bin 4 is 0x3202 beside 0xFFFFF and the only
    bin at 0xFFFFF, the hop-1 count recovered from the queue bins less the
    other link bins is 1,048,593, and bin_saturated is 18.
    """
    builder = Builder("link_saturation", 53, path_changes=True)
    spec = dict(flow_spec(0, group=0), protocol=1)
    old, new = 0x3201, 0x3202
    queues = [700, 1500]
    preload = LINK_COUNT_MAX - SATURATION_LEFT

    def packet(switch, bin):
        hops = timed_hops([0x3100, switch], queues, [0, link_delay(bin)], [2, 2], start=0x4000)
        return builder.telemetry_as_given(spec, hops, 64, l4_length=0)

    frames = [packet(old, 4) for _ in range(34)] + [packet(new, 2) for _ in range(6)] + \
             [packet(new, 4) for _ in range(8)]
    size = len(frames[0])
    if size != 64:
        raise ValueError(f"link_saturation: frames of {size} bytes")

    # flow 0 is the first and only flow of epoch 0, so its index is 0
    words = [(queue_bank(0, 0), word_address(0, 0, 0, bin_index(queues[0])), preload),
             (queue_bank(0, 1), word_address(0, 0, 1, bin_index(queues[1])), preload),
             (1 - queue_bank(0, 1), word_address(0, 0, 1, 4), old << 20 | preload)]
    for bank, address, value in words:
        builder.event(10000, "preload", f"{'ab'[bank]}:{address:05x}", value)

    begin, _ = builder.window(0)
    start = begin
    for data in frames:
        start = builder.send(0, data, start)
    lost = 34 + 8 - SATURATION_LEFT
    builder.params["saturated"] = [dict(epoch=0, key=spec_key(spec).hex(), hop=1, bin=4,
                                        word=new << 20 | LINK_COUNT_MAX,
                                        recovered=preload + len(frames) - 6, bin_saturated=lost)]
    builder.params["preloaded"] = [f"{'ab'[bank]}:{address:05x} 0x{value:09X}" for bank, address, value in words]
    return builder.finish(readouts=1)


# ----------------------------------------------------------------------------
# Host program cases
# ----------------------------------------------------------------------------

# The host program takes the link this long after t0, before the traffic
# starts. The reference takes a register read anywhere within 5 us of its
# command and answer, so the program's first reads keep clear of the last
# writes of the scripted set-up.
PROGRAM_OPEN_NS = 12000
# Answer time-out of the program in seconds of device time. Answers come
# within about 10 us, behind at most one record, and a lost one then ends
# the program well inside the run's time-out.
ANSWER_TIMEOUT = "0.0005"


def device_config(builder, groups=GROUP_COUNT):
    """TOML configuration of the host program with the set-up of a Builder."""
    lines = [GENERATED_LINE,
             f"epoch_period = {builder.params['epoch_period']}",
             f"clear_margin = {builder.params['clear_margin']}",
             f"group_enable = 0x{(1 << groups) - 1:04X}"]
    for group in range(groups):
        lines += ["", "[[group]]", f"index  = {group}", f'prefix = "10.1.{group}.0"', 'mask   = "255.255.255.0"']
    return "\n".join(lines) + "\n"


def program_case(builder, program, drain_ns, files=None):
    """Case whose host after the scripted set-up is the host program. The
    script ends when the program takes the link, and the run ends when the
    last program run quits."""
    end = max(program.get("open_ns", 0), max((command.time for command in builder.commands), default=0) + 1000)
    builder.commands.append(Command(end, "END"))
    builder.commands.sort(key=lambda command: command.time)
    builder.params.update(program=program, drain_ns=round(drain_ns), frames=len(builder.frames),
                          duration_ns=round(end))
    builder.params["expected_swaps_ns"] = [round(swap) for swap in builder.swaps if swap < end + drain_ns]
    return Case(builder.name, builder.params, builder.frames, builder.commands, builder.events, files or {})


def capture_run(epochs=None, exit_status=0, extra=()):
    args = ["--timeout", ANSWER_TIMEOUT, "capture", "--out", "{out}"] + (["--epochs", str(epochs)] if epochs else [])
    return {"args": args + list(extra), "exit": exit_status, "files": True}


def case_host_socket_smoke():
    """The smoke client of the testbench socket reads ID three times.

    Nothing is scripted and no frame is sent. The client of
    tests/sim/usb_socket_client.py takes the link 2 us after t0, makes an
    empty read, then reads ID three times, each within 50 us of device time,
    and quits. Checks: exit status 0, and device time never going back.
    """
    builder = Builder("host_socket_smoke", 40)
    builder.commands.clear()
    program = {"open_ns": 2000, "tool": "tests/sim/usb_socket_client.py", "args": ["--variant", "{variant}"],
               "exit": 0, "output": [r"3 reads of ID answered"]}
    return program_case(builder, program, drain_ns=200000)


def case_host_open_streaming():
    """The host program opens the device in the middle of a readout.

    The scripted host sets the short epoch and the group rules, and four
    flows run through epoch 0. The program takes the link 30 us after the
    first swap, while BANKS records stream, realigns on its read of ID and
    prints ID, STATUS, the configuration and every counter. Checks: exit
    status 0 and the ID of the variant in its output.
    """
    builder = Builder("host_open_streaming", 41)
    standard_traffic(builder, [0], builder.flows(4))
    program = {"open_ns": round(builder.swaps[0] + 30000), "model_check": True,
               "args": ["--timeout", ANSWER_TIMEOUT, "info"], "exit": 0,
               "output": [r"^ID +0x7E1A000{variant} +variant", r"^epochs +\d+"]}
    return program_case(builder, program, drain_ns=300000)


def case_host_registers():
    """The host program configures the device and reaches a PHY register.

    Nothing is scripted. The program writes the short EPOCH_PERIOD, four
    group rules and GROUP_ENABLE from a file, each checked by its WRITE_ACK
    and read back, reads EPOCH_PERIOD again, writes register 4 of PHY 3
    through MDIO and reads it and the PHY ID back. Checks: exit status 0 of
    each run and the values in the output.
    """
    builder = Builder("host_registers", 42)
    builder.commands.clear()
    period = builder.params["epoch_period"]
    program = {"open_ns": 2000, "model_check": True, "runs": [
        {"args": ["--timeout", ANSWER_TIMEOUT, "config", "{case}/device.toml"], "exit": 0,
         "output": [r"registers written and read back"]},
        {"args": ["--timeout", ANSWER_TIMEOUT, "reg", "0x0003"], "exit": 0,
         "output": [rf"EPOCH_PERIOD 0x{period:08X} {period}"]},
        {"args": ["--timeout", ANSWER_TIMEOUT, "phy", "write", "3", "4", "0x0DE1"], "exit": 0},
        {"args": ["--timeout", ANSWER_TIMEOUT, "phy", "read", "3", "4"], "exit": 0,
         "output": [r"PHY 3 register 4: 0x0DE1"]},
        {"args": ["--timeout", ANSWER_TIMEOUT, "phy", "read", "3", "2"], "exit": 0,
         "output": [r"PHY 3 register 2: 0x7E1A"]}]}
    return program_case(builder, program, drain_ns=1400000, files={"device.toml": device_config(builder)})


def case_host_capture_vlan():
    """The host program captures three epochs of tagged traffic.

    Four flows (one matching no rule) on all eight ports in epochs 0 to 2,
    frames of 64 to 300 bytes with none, one or two VLAN tags. The program
    takes the link after the scripted set-up and captures three readouts.
    Checks: exit status 0, and every file of the program's three file sets
    equal to the model's report of the bytes the program received.
    """
    builder = Builder("host_capture_vlan", 43)
    flows = builder.flows(4, unmatched_every=4)
    standard_traffic(builder, [0, 1, 2], flows, per_port=4)
    program = dict(capture_run(epochs=3), open_ns=PROGRAM_OPEN_NS, model_check=True)
    return program_case(builder, program, drain_ns=3 * builder.swaps[0] + 400000)


def case_host_core_reset():
    """A core reset in the middle of a capture.

    The program captures with the configuration of the case file. The core
    is reset for 2 us 250 us after the first swap, once readout 0 has ended.
    The reset returns EPOCH_PERIOD to 1 s and clears the group rules, and the
    program sees it by its poll of EPOCH_PERIOD, realigns, writes the
    configuration again and captures epochs 0 and 1 after the reset. Checks:
    exit status 11 (core reset seen), the three file sets equal to the
    model's, and the swaps after the reset one configured period apart.
    """
    builder = Builder("host_core_reset", 44)
    flows = builder.flows(4)
    standard_traffic(builder, [0], flows, per_port=4)
    reset_time = builder.swaps[0] + 250000
    builder.event(reset_time, "reset", "core", 2000)
    rng = builder.rng
    for port in range(8):
        for index in range(6):
            builder.send(port, builder.telemetry(rng.choice(flows), random_hops(rng, 3), 128),
                         reset_time + 500000 + 60000 * index + 500 * port, near_swap=True)
    program = dict(capture_run(epochs=3, exit_status=11, extra=["--config", "{case}/device.toml"]),
                   open_ns=PROGRAM_OPEN_NS, period_after_reset_ns=round(builder.params["epoch_period"] * CORE_NS),
                   model_check=True)
    return program_case(builder, program, drain_ns=reset_time + 1800000,
                        files={"device.toml": device_config(builder)})


def case_host_usb_reset():
    """A usb reset inside a BANKS record of a readout.

    Four flows run in epochs 0 and 1. The usb domain is reset for 1 us 20 us
    after the first swap, while BANKS records of readout 0 stream. Records
    are lost, so the device must flag the epoch (EPOCH_END flags bit 0) and
    the program must report it incomplete. Checks: exit status 9
    (incomplete epoch), readout 1 whole, and every file set equal to the
    model's. The device stream is not compared with the reference, because
    the answers that the host model skips while the program realigns are
    missing from it.
    """
    builder = Builder("host_usb_reset", 45, incomplete_allowed=[0])
    standard_traffic(builder, [0, 1], builder.flows(4), per_port=4)
    builder.event(builder.swaps[0] + 20000, "reset", "usb", 1000)
    program = dict(capture_run(epochs=2, exit_status=9), open_ns=PROGRAM_OPEN_NS)
    return program_case(builder, program, drain_ns=2 * builder.swaps[0] + 400000)


def case_host_read_only_close():
    """A write to a read-only register, then the link closing under a capture.

    The first program run writes STATUS, which is read-only, and must stop
    with "write ignored" (exit status 7). The second captures until the
    testbench closes the link 100 us after the second swap, and must stop
    with "link closed" (exit status 8) after writing readout 0. Checks: both
    exit statuses and the file set equal to the model's.
    """
    builder = Builder("host_read_only_close", 46)
    standard_traffic(builder, [0], builder.flows(4), per_port=3)
    close = builder.swaps[1] + 100000
    program = {"open_ns": PROGRAM_OPEN_NS, "close_ns": round(close), "model_check": True, "runs": [
        {"args": ["--timeout", ANSWER_TIMEOUT, "reg", "0x0002", "0x1"], "exit": 7,
         "output": [r"reads 0x[0-9A-F]{{8}} after a write of 0x00000001"]},
        capture_run(exit_status=8)]}
    return program_case(builder, program, drain_ns=close + 200000)


def case_host_serve():
    """Traffic for trying the host program by hand on the simulated device.

    Six flows (one matching no rule) on all eight ports in epochs 0 to 15 of
    the short EPOCH_PERIOD, about 7 ms of device time, and groups.toml, the
    configuration of the Operating the Appliance example sized for
    simulation. tb/run.py --serve keeps the link open for one program run
    after another. As a case, the program runs the commands of that guide
    in turn. Checks: exit status 0 of each run, the values in the output,
    and the file sets of the capture equal to the model's.
    """
    builder = Builder("host_serve", 47)
    standard_traffic(builder, range(16), builder.flows(6, unmatched_every=4), per_port=4)
    program = {"open_ns": PROGRAM_OPEN_NS, "runs": [
        {"args": ["info"], "exit": 0, "output": [r"^ID +0x7E1A000{variant} +variant"]},
        {"args": ["config", "{case}/groups.toml"], "exit": 0, "output": [r"registers written and read back"]},
        {"args": ["phy", "read", "1", "2"], "exit": 0, "output": [r"PHY 1 register 2: 0x7E1A"]},
        {"args": ["capture", "--epochs", "2", "--out", "{out}"], "exit": 0, "files": True}]}
    return program_case(builder, program, drain_ns=2 * builder.swaps[0],
                        files={"groups.toml": device_config(builder)})


CI_CASES = {
    "smoke_short": case_smoke_short,
    "errors_fcs_rxer": case_errors_fcs_rxer,
    "malformed_stacks": case_malformed_stacks,
    "forwarding_same_flow": case_forwarding_same_flow,
    "switch_id_route_change": case_switch_id_route_change,
    "swap_traffic": case_swap_traffic,
    "e2e_wrap_16bit": case_e2e_wrap_16bit,
    "reset_core": case_reset_core,
    "reset_usb": case_reset_usb,
    "reset_core_burst": case_reset_core_burst,
    "reset_usb_tail": case_reset_usb_tail,
    "reset_usb_banks": case_reset_usb_banks,
    "reset_usb_txe": case_reset_usb_txe,
    "reset_tx": case_reset_tx,
    "reset_rx": case_reset_rx,
    "clock_loss_rejoin": case_clock_loss_rejoin,
    "drift_ppm": case_drift_ppm,
    "lane_backpressure_swap": case_lane_backpressure_swap,
    "host_stall_swap": case_host_stall_swap,
    "host_stall_begin": case_host_stall_begin,
    "flows_overflow": case_flows_overflow,
    "mdio_access": case_mdio_access,
    "mdio_reset": case_mdio_reset,
    "mdio_turnaround": case_mdio_turnaround,
    "vlan_mixed": case_vlan_mixed,
    "vlan_malformed": case_vlan_malformed,
    "host_socket_smoke": case_host_socket_smoke,
    "host_open_streaming": case_host_open_streaming,
    "host_registers": case_host_registers,
    "host_capture_vlan": case_host_capture_vlan,
    "host_core_reset": case_host_core_reset,
    "host_usb_reset": case_host_usb_reset,
    "host_read_only_close": case_host_read_only_close,
    "host_serve": case_host_serve,
    "switch_ids": case_switch_ids,
    "path_change": case_path_change,
    "same_word_race": case_same_word_race,
    "link_saturation": case_link_saturation,
}


# ----------------------------------------------------------------------------
# Full-size cases
# ----------------------------------------------------------------------------

def readout_period(flows, clear_margin):
    """Shortest epoch whose readout starts clear of the clear-only deadline,
    counting the words of one bank at one slot in 32, plus a tenth."""
    words = flows * WORDS_PER_FLOW
    return int((words * SLOT_CYCLES + clear_margin) / DEADLINE_SHARE) + 1


def line_rate(builder, begin, end, flows, size, hops, ports=range(8)):
    """Back-to-back frames on every port from `begin` to `end`, cycling
    through `flows`, with the tag counts of the builder."""
    rng = builder.rng
    cursor = 0
    starts = {port: max(begin + 100 * port, builder.next_free[port]) for port in ports}
    while True:
        active = [port for port in ports if starts[port] + line_rate_gap(size) < end]
        if not active:
            break
        for port in active:
            spec = flows[cursor % len(flows)]
            cursor += 1
            data = builder.telemetry(spec, random_hops(rng, hops, lengths=(3,), max_exponent=16), size)
            starts[port] = builder.send(port, data, starts[port]) + line_rate_gap(size)


def full_case(name, seed, flows, clear_margin=1_048_576, **params):
    period = readout_period(flows, clear_margin)
    return Builder(name, seed, epoch_period=period, clear_margin=clear_margin,
                   clear_span_log2=BUILD_CLEAR_SPAN_LOG2, **params)


def case_flows_4096():
    """4,096 concurrent flows at the 256-byte, five-hop rate point.

    Every port runs at line rate for 2.3 ms, cycling through 4,096 flows,
    so each flow is seen about twice, under no, one or two VLAN tags.
    Checks: all exact, with flow_unplaced and overload_drop zero.
    """
    builder = full_case("flows_4096", 31, 4096)
    begin, _ = builder.window(0)
    line_rate(builder, begin, begin + 2_300_000, builder.flows(4096), 256, 5)
    return builder.finish(readouts=1)


def case_churn_3000():
    """3,000 new flows in every epoch over three epochs.

    Each epoch sees its own 3,000 flows at the 256-byte, five-hop point, so
    every epoch's table must be emptied for the next use of its tag. The
    frames carry no, one or two VLAN tags. Checks: all exact, with
    flow_unplaced zero.
    """
    builder = full_case("churn_3000", 32, 3072)
    for epoch in range(3):
        begin, _ = builder.window(epoch)
        line_rate(builder, begin, begin + 1_700_000, builder.flows(3000, first=3000 * epoch), 256, 5)
    return builder.finish(readouts=3)


def case_parity_256b_5hop():
    """256-byte, five-hop rate point with one flow parity.

    Sixteen flows are first admitted one at a time (indices 0 to 15), then
    only the eight of even index run at line rate on all ports for 3 ms,
    which puts the most load on one bank pairing. Every frame carries two
    VLAN tags. Checks: all exact, with overload_drop zero.
    """
    builder = full_case("parity_256b_5hop", 33, 64, clear_margin=100_000, tag_counts=(2,))
    flows = builder.flows(16)
    begin, _ = builder.window(0)
    for index, spec in enumerate(flows):
        builder.send(0, builder.telemetry(spec, random_hops(builder.rng, 5), 256), begin + 3000 * index)
    line_rate(builder, begin + 60000, begin + 3_060_000, flows[0::2], 256, 5)
    return builder.finish(readouts=1)


def case_parity_448b_8hop():
    """448-byte, eight-hop rate point with one flow parity.

    As parity_256b_5hop, but at eight hops the split of the even flows is 11
    to 12, so bank 1 carries the worst-bank load of the SRAM Load
    derivation. Every frame carries two VLAN tags. Checks: all exact, with
    overload_drop zero.
    """
    builder = full_case("parity_448b_8hop", 37, 64, clear_margin=100_000, tag_counts=(2,))
    flows = builder.flows(16)
    begin, _ = builder.window(0)
    for index, spec in enumerate(flows):
        builder.send(0, builder.telemetry(spec, random_hops(builder.rng, 8), 448), begin + 3000 * index)
    line_rate(builder, begin + 60000, begin + 3_060_000, flows[0::2], 448, 8)
    return builder.finish(readouts=1)


def case_rate_256b_5hop():
    """256-byte frames with five hops and two VLAN tags at line rate on all
    eight ports for 3 ms over 64 flows. Checks: all exact, with
    overload_drop zero."""
    builder = full_case("rate_256b_5hop", 34, 64, clear_margin=100_000, tag_counts=(2,))
    begin, _ = builder.window(0)
    line_rate(builder, begin, begin + 3_000_000, builder.flows(64), 256, 5)
    return builder.finish(readouts=1)


def case_rate_448b_8hop():
    """448-byte frames with eight hops and two VLAN tags at line rate on
    all eight ports for 3 ms over 64 flows. Checks: all exact, with
    overload_drop zero."""
    builder = full_case("rate_448b_8hop", 35, 64, clear_margin=100_000, tag_counts=(2,))
    begin, _ = builder.window(0)
    line_rate(builder, begin, begin + 3_000_000, builder.flows(64), 448, 8)
    return builder.finish(readouts=1)


def case_swap_full_table():
    """A full table of 4,096 flows on both sides of a swap.

    Line-rate traffic over 4,096 flows runs up to the guard before the first
    swap and resumes right after it, so the readout and clear of a full half
    run while the other half fills. The frames carry no, one or two VLAN
    tags. Checks: all exact for both epochs.
    """
    builder = full_case("swap_full_table", 36, 4096)
    flows = builder.flows(4096)
    begin, end = builder.window(0)
    line_rate(builder, begin, begin + 2_000_000, flows, 256, 5)
    line_rate(builder, end - 2_000_000, end, flows, 256, 5)
    begin, _ = builder.window(1)
    line_rate(builder, begin, begin + 4_000_000, flows, 256, 5)
    return builder.finish(readouts=2)


def case_overload_sustained():
    """Eight-hop frames of 114 bytes at line rate on all ports for 1.2 ms,
    across the first swap.

    The frames are the shortest that carry eight hops (narrow records), so
    each costs 23 RMWs, 11 or 12 in one bank. Eight ports offer 7.46 M
    packets/s, 1.9 times the command rate of a bank and 2.7 times the 63 M
    useful cycles of the SRAM Load derivation. The four analyzed ports of
    variant B offer 0.95 and 1.36 times. Each port has its own four flows.
    Half of the frames carry one VLAN tag and only the port fields of their
    UDP header, which keeps them at 114 bytes with the same flow keys.
    Which frames are dropped is not predictable, so the case is checked by
    the overload invariants of model/overload.py.
    """
    builder = full_case("overload_sustained", 41, 32, clear_margin=100_000, epoch_check="overload")
    swap = builder.swaps[0]
    size = 114
    rng = builder.rng
    for port in range(8):
        flows = builder.flows(4, first=4 * port)
        start = swap - 600_000 + 100 * port
        index = 0
        while start + line_rate_gap(size) < swap + 600_000:
            hops = random_hops(rng, 8, lengths=(2,))
            if builder.tag_rng.random() < 0.5:
                data = builder.telemetry(flows[index % 4], hops, size, counts=(1,), l4_length=4)
            else:
                data = builder.telemetry(flows[index % 4], hops, size, counts=(0,))
            start = builder.send(port, data, start, near_swap=True) + line_rate_gap(size)
            index += 1
    return builder.finish(readouts=2)


def case_fwd_line_rate_b():
    """Variant B forwarding at line rate with the worst clock pairings.

    Ports 0 to 3 send 64-byte frames with one hop and 2,048-byte frames
    with one to eight hops, in random order and back to back for 3 ms. The
    testbench derives the transmit and core clocks from a nominal reference,
    so the pairing of receive +100 ppm against transmit -100 ppm is set as
    +200 ppm on ports 0 and 1, and the reverse as -200 ppm on ports 2 and 3.
    Frames are due slightly early, so every PHY sends at its own line rate.
    The 2,048-byte frames carry no, one or two VLAN tags, and a 64-byte
    frame with a narrow record carries no tag or one.
    Checks: all exact, and every forwarded frame whole, with its latency
    taken from the PHY records.
    """
    builder = full_case("fwd_line_rate_b", 42, 64, clear_margin=100_000, variant="B")
    for port, offset in enumerate((200, 200, -200, -200)):
        builder.event(0, "ppm", str(port), offset)
    rng = builder.rng
    begin, _ = builder.window(0)
    end = begin + 3_000_000
    early = 1 - 500e-6
    for port in range(4):
        flows = builder.flows(4, first=4 * port)
        due = begin + 100 * port
        index = 0
        while True:
            if rng.random() < 0.35:
                data = builder.telemetry(flows[index % 4], random_hops(rng, rng.randint(1, 8)), 2048)
            else:
                data = builder.telemetry(flows[index % 4], random_hops(rng, 1, lengths=(2, 3)), 64)
            if due + line_rate_gap(len(data)) > end:
                break
            frame = Frame(port, float(round(due)), -1, data, line=builder.lines[port])
            builder.lines[port] += 1
            builder.frames.append(frame)
            due += line_rate_gap(len(data)) * early
            index += 1
    return builder.finish(readouts=1)


FULL_CASES = {
    "flows_4096": case_flows_4096,
    "churn_3000": case_churn_3000,
    "parity_256b_5hop": case_parity_256b_5hop,
    "parity_448b_8hop": case_parity_448b_8hop,
    "rate_256b_5hop": case_rate_256b_5hop,
    "rate_448b_8hop": case_rate_448b_8hop,
    "swap_full_table": case_swap_full_table,
    "overload_sustained": case_overload_sustained,
    "fwd_line_rate_b": case_fwd_line_rate_b,
}


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen", description="Write test case folders.")
    parser.add_argument("names", nargs="*", help="case names, or 'ci' for every CI case")
    parser.add_argument("--list", action="store_true", help="list the case names")
    parser.add_argument("--out", help="parent folder (default tests/cases for CI cases)")
    args = parser.parse_args(argv)

    if args.list or not args.names:
        for name in CI_CASES:
            print(f"{name:24s} ci")
        for name in FULL_CASES:
            print(f"{name:24s} full")
        return 0

    names = list(CI_CASES) if args.names == ["ci"] else args.names
    for name in names:
        if name in CI_CASES:
            parent = args.out or os.path.join("tests", "cases")
            case = CI_CASES[name]()
        elif name in FULL_CASES:
            if not args.out:
                print(f"error: full-size case {name} needs --out", file=sys.stderr)
                return 1
            parent = args.out
            case = FULL_CASES[name]()
        else:
            print(f"error: unknown case {name}", file=sys.stderr)
            return 1
        folder = os.path.join(parent, name)
        write_case(case, folder)
        print(f"{folder}: {case.params['frames']} frames, {case.params['duration_ns'] / 1e6:.3f} ms")
    return 0


if __name__ == "__main__":
    sys.exit(main())
