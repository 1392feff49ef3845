#!/usr/bin/env python3
# ============================================================================
# forward_cases.py : frame sets and output check for the forward unit
# ============================================================================

import argparse
import random
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.frames import (Hop, stack_bytes, frame_bytes, raw_frame, ETH_IPV4, ETH_VLAN,  # noqa: E402
                          ETH_QINQ, ETH_IPV6, ETH_ARP)
from model.reference import forward_frame, FORWARD_LAG  # noqa: E402

MAX_LATENCY_NS = 1500.0
MAX_VARIATION_NS = 64.0
MIN_GAP_BYTES = 8
BYTE_NS = 8.0

CASES = {
    "mix_0ppm":   dict(seed=11, frames=220, ppm=0.0),
    "mix_p100":   dict(seed=12, frames=220, ppm=100.0),
    "mix_m100":   dict(seed=13, frames=220, ppm=-100.0),
    "mix_p200":   dict(seed=15, frames=120, ppm=200.0),
    "mix_m200":   dict(seed=16, frames=120, ppm=-200.0),
    "short_gap":  dict(seed=17, frames=100, ppm=-200.0),
    "disturb":    dict(seed=14, frames=90, ppm=37.0),
    "tags":       dict(seed=18, frames=160, ppm=-100.0),
}

ETH_STAG = 0x9100
TAG_SETS = [(), (ETH_QINQ,), (ETH_VLAN,), (ETH_STAG,), (ETH_QINQ, ETH_VLAN), (ETH_VLAN, ETH_VLAN),
            (ETH_STAG, ETH_VLAN)]
UNTAGGED_SETS = [(ETH_QINQ, ETH_VLAN, ETH_VLAN), (ETH_VLAN, ETH_VLAN, ETH_STAG),
                 (ETH_QINQ, ETH_QINQ), (ETH_VLAN, ETH_STAG), (ETH_STAG, ETH_QINQ, ETH_VLAN)]

NO_EVENT = (0, 0, 0)
CLOCK_STOP = 1
RX_RESET = 2


# ----------------------------------------------------------------------------
# Frame kinds
# ----------------------------------------------------------------------------

def random_hops(rng, count, lengths=range(2, 9)):
    return [Hop(switch=rng.randrange(1 << 16), ingress=rng.randrange(1 << 32),
                egress=rng.randrange(1 << 32), queue_depth=rng.randrange(4096),
                length=rng.choice(list(lengths))) for _ in range(count)]


def addresses(rng):
    return dict(src_ip=rng.randrange(1 << 32), dst_ip=rng.randrange(1 << 32),
                src_port=rng.randrange(1 << 16), dst_port=rng.randrange(1 << 16))


def with_marker(data, l3, position, k_bytes):
    """Frame data cut `k_bytes` after `position`, with a shim starting there
    and the IPv4 total length pointing at it."""
    data = bytearray(data[:position] + (struct.pack(">I", 0xB1D5_1000) + b"\x5a")[:k_bytes])
    struct.pack_into(">H", data, l3 + 2, position - l3)
    return bytes(data)


def make_frame(rng, kind):
    size = rng.choice([64, 65, 67, 100, 128, 256, 448, 512, 1000, 1500, 1518, rng.randrange(64, 1519)])
    bad = rng.random() < 0.1
    fields = addresses(rng)
    if kind == "telemetry":
        hops = random_hops(rng, rng.randrange(0, 9))
        stack = stack_bytes(hops)
        return frame_bytes(stack=stack, size=max(size, 60 + len(stack)), bad_fcs=bad,
                           vlan=rng.choice([None, None, 5]), **fields)
    if kind == "long_stack":
        # eight records of eight words put the stack beyond the lag
        stack = stack_bytes(random_hops(rng, 8, lengths=[8]))
        payload = bytes(rng.randrange(256) for _ in range(rng.choice([0, 1, 3, 20, 100, 400])))
        return frame_bytes(stack=stack, payload=payload, bad_fcs=bad, **fields)
    if kind == "short_kept":
        # kept part below 60 bytes, padded by the transmit MAC
        stack = stack_bytes(random_hops(rng, rng.randrange(1, 9)))
        return frame_bytes(stack=stack, payload=b"", bad_fcs=bad, protocol=rng.choice([6, 17, 1]),
                           ip_options=rng.choice([b"", b"\x01" * 4, b"\x01" * 8]), **fields)
    if kind == "malformed_stack":
        hops = random_hops(rng, rng.randrange(1, 9))
        variant = rng.randrange(4)
        if variant == 0:
            stack = stack_bytes(hops, hop_count=rng.randrange(9, 16))
        elif variant == 1:
            stack = stack_bytes(hops, stack_words=rng.randrange(256))
        elif variant == 2:
            stack = stack_bytes(hops)[:-4 * rng.randrange(1, 3)]
        else:
            stack = stack_bytes(hops, reserved=rng.randrange(16)) + bytes(4)
        return frame_bytes(stack=stack, size=max(size, 60 + len(stack)), bad_fcs=bad, **fields)
    if kind == "plain":
        return frame_bytes(size=size, bad_fcs=bad, vlan=rng.choice([None, 7]), **fields)
    if kind == "bad_signature":
        stack = stack_bytes(random_hops(rng, 3), signature=rng.choice([0xB1D4, 0xB0D5, 0x31D5, 0xD5B1]))
        return frame_bytes(stack=stack, size=max(size, 60 + len(stack)), bad_fcs=bad, **fields)
    if kind == "not_ipv4":
        stack = stack_bytes(random_hops(rng, 2))
        variant = rng.randrange(6)
        if variant == 0:
            options = dict(ethertypes=[ETH_QINQ, ETH_QINQ, ETH_IPV4])
        elif variant == 1:
            options = dict(ethertypes=[ETH_VLAN, ETH_VLAN, ETH_VLAN, ETH_IPV4])
        elif variant == 2:
            options = dict(ethertypes=[rng.choice([ETH_IPV6, ETH_ARP])])
        elif variant == 3:
            options = dict(version=6)
        elif variant == 4:
            options = dict(ihl=rng.randrange(0, 5))
        else:
            options = dict(total_length=rng.randrange(0, 20))
        return frame_bytes(stack=stack, size=max(size, 80 + len(stack)), bad_fcs=bad, **options, **fields)
    if kind == "shim_at_end":
        # signature in the last data bytes, so the shim may not fit
        vlan = rng.choice([None, 9])
        data = frame_bytes(size=size, vlan=vlan, **fields)[:-4]
        l3 = 14 if vlan is None else 18
        k_bytes = rng.choice([0, 1, 2, 3, 4, 5])
        position = len(data) - 8 - k_bytes
        return raw_frame(with_marker(data, l3, position, k_bytes), bad_fcs=bad)
    if kind == "jumbo":
        stack = stack_bytes(random_hops(rng, rng.randrange(0, 9))) if rng.random() < 0.5 else b""
        return frame_bytes(stack=stack, size=rng.randrange(2049, 3200), bad_fcs=bad, **fields)
    if kind == "runt":
        length = rng.choice([1, 4, 5, 8, 13, 20, 33, 45, 59, 60, 63])
        stack = stack_bytes(random_hops(rng, 1, lengths=[2]))
        data = frame_bytes(stack=stack, payload=b"", **fields)
        return raw_frame(data[:max(0, length - 4)], bad_fcs=bad)[:length]
    raise ValueError(kind)


# ----------------------------------------------------------------------------
# Tagged frames
# ----------------------------------------------------------------------------

def with_tags(data, tpids, rng):
    tags = b"".join(struct.pack(">HH", tpid, rng.randrange(1 << 16)) for tpid in tpids)
    return data[:12] + tags + data[12:]


def tagged_frame(rng, index):
    """A frame with its tags and the number of data bytes that its output
    keeps. The count is None for a frame that is sent whole or, as a runt cut
    inside its tags, not at all."""
    bad = rng.random() < 0.1
    fields = addresses(rng)
    if index % 9 == 8:
        tpids = rng.choice(UNTAGGED_SETS)
        stack = stack_bytes(random_hops(rng, rng.randrange(1, 9)))
        data = frame_bytes(stack=stack, size=rng.choice([64, 200, 700]), **fields)[:-4]
        if rng.random() < 0.5:
            # the offending TPID takes the place of the EtherType, right before an IPv4 header
            data = data[:12] + struct.pack(">H", tpids[-1]) + data[14:]
            tpids = tpids[:-1]
        return raw_frame(with_tags(data, tpids, rng), bad_fcs=bad), None
    if index % 13 == 12:
        tpids = rng.choice(TAG_SETS[1:] + UNTAGGED_SETS)
        data = with_tags(frame_bytes(size=64, **fields)[:-4], tpids, rng)
        return raw_frame(data[:rng.randrange(13, 13 + 4 * len(tpids))], bad_fcs=bad), None

    tpids = TAG_SETS[index % len(TAG_SETS)]
    shape = rng.choice(["short", "short", "medium", "long_stack", "no_shim", "large"])
    if shape == "short":
        # kept part below 60 bytes with any tags, so the output is padded
        stack = stack_bytes(random_hops(rng, rng.randrange(2, 9)))
        payload = bytes(rng.randrange(256) for _ in range(rng.randrange(0, 4)))
        data = frame_bytes(stack=stack, payload=payload, **fields)[:-4]
    elif shape == "long_stack":
        # eight records of eight words, so the output length is set by N - 146
        stack = stack_bytes(random_hops(rng, 8, lengths=[8]))
        payload = bytes(rng.randrange(256) for _ in range(rng.choice([0, 1, 2, 3, 37, 400])))
        data = frame_bytes(stack=stack, payload=payload, **fields)[:-4]
    elif shape == "no_shim":
        stack = b""
        data = frame_bytes(size=rng.choice([64, 128, 1000]), **fields)[:-4]
    else:
        stack = stack_bytes(random_hops(rng, rng.randrange(0, 9)))
        size = rng.randrange(100, 400) if shape == "medium" else rng.choice([1518, 2040])
        data = frame_bytes(stack=stack, size=size, **fields)[:-4]
    kept = len(data) - len(stack) + 4 * len(tpids) if stack else None
    return raw_frame(with_tags(data, tpids, rng), bad_fcs=bad), kept


def stripped_output(frame, kept, rxer_pos):
    """Output frame for a known kept count, worked out from the frame rules alone."""
    if len(frame) < 64:
        return None
    data = frame[:-4]
    if kept is None:
        kept = len(data)
    length = max(kept, 60, len(frame) - 146)
    body = data[:kept] + bytes(length - kept)
    check = struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)
    if struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF) != frame[-4:] or 0 <= rxer_pos < len(frame):
        check = bytes(byte ^ 0xFF for byte in check)
    return body + check


KINDS = (["telemetry"] * 10 + ["long_stack"] * 3 + ["short_kept"] * 2 + ["malformed_stack"] * 2
         + ["plain"] * 3 + ["bad_signature"] + ["not_ipv4"] * 2 + ["shim_at_end"] * 2 + ["jumbo"]
         + ["runt"] * 2)


def build_case(name):
    """Frames of a case, and the kept count of each frame whose output is
    also worked out apart from the model."""
    setting = CASES[name]
    rng = random.Random(setting["seed"])
    frames = []
    kept_counts = {}
    for index in range(setting["frames"]):
        if name == "tags":
            frame, kept_counts[index] = tagged_frame(rng, index)
        else:
            kind = KINDS[index % len(KINDS)] if index < len(KINDS) else rng.choice(KINDS)
            frame = make_frame(rng, kind)
        rxer_pos = -1
        if rng.random() < 0.08 and len(frame) > 0:
            rxer_pos = rng.choice([0, 13, len(frame) // 2, len(frame) - 5, len(frame) - 1])
        gap = 12 if rng.random() < 0.8 else rng.randrange(12, 200)
        if name == "short_gap" and index % 5 == 4:
            # below the 12-byte minimum, so the output start waits for its gap
            gap = rng.randrange(5, 9)
        frames.append([gap, rxer_pos, NO_EVENT, frame])

    if name == "disturb":
        # clock stop and receive reset inside long frames, and a reset just
        # after the input of a frame while its output is still running
        for position, event in ((20, (CLOCK_STOP, 600, 45_000)), (50, (RX_RESET, 300, 2_000)),
                                (70, (RX_RESET, 700, 500))):
            size = 1500 if event[1] < 700 else 700
            frames[position][3] = frame_bytes(size=size, **addresses(rng))
            frames[position][1] = -1
            frames[position][2] = event
    return setting, frames, kept_counts


def write_case(name, folder):
    setting, frames, _ = build_case(name)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "frames.txt", "w") as descriptor, open(folder / "bytes.hex", "w") as stream:
        stream.write(f"// generated by tb/unit/forward/forward_cases.py gen {name}\n")
        for gap, rxer_pos, event, frame in frames:
            descriptor.write(f"{gap} {rxer_pos} {event[0]} {event[1]} {event[2]} {len(frame)}\n")
            for value in frame:
                stream.write(f"{value:02x}\n")
    (folder / "ppm").write_text(f"{setting['ppm']}\n")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_run(path):
    inputs, outputs, resets, events = [], [], [], []
    done = False
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "rx":
            inputs.append((float(fields[2]), float(fields[3])))
        elif fields[0] == "tx":
            data = bytes.fromhex(fields[5]) if len(fields) > 5 else b""
            outputs.append(dict(start=float(fields[1]), txer=int(fields[2]), preamble=int(fields[3]),
                                gap=int(fields[4]), data=data))
        elif fields[0] == "rxrst":
            resets.append((int(fields[1]), float(fields[2])))
        elif fields[0] == "event":
            events.append((float(fields[1]), float(fields[2])))
        elif fields[0] == "done":
            done = True
        else:
            raise ValueError(f"unparsed line: {line}")
    return inputs, outputs, resets, events, done


def disturbed_windows(resets, events):
    """Intervals from each disturbance to the release of the receive reset."""
    windows = []
    releases = [time for level, time in resets if level == 1]
    for start, end in events:
        later = [time for time in releases if time >= start]
        windows.append((start, max(end, later[0] if later else float("inf")) + 100.0))
    return windows


def check_case(name, run_file, report):
    _, frames, kept_counts = build_case(name)
    try:
        inputs, outputs, resets, events, done = read_run(run_file)
    except (OSError, ValueError) as error:
        report.check(f"{name} run", False, str(error))
        return
    report.check(f"{name} run", done and len(inputs) == len(frames),
                 f"{len(inputs)} of {len(frames)} frames sent, end marker {'seen' if done else 'missing'}")
    if not done or len(inputs) != len(frames):
        return

    windows = disturbed_windows(resets, events)
    lag_ns = (FORWARD_LAG + 40) * BYTE_NS
    wanted = [forward_frame(frame, rxer_pos) for _, rxer_pos, _, frame in frames]
    stripped = {index: stripped_output(frames[index][3], kept, frames[index][1])
                for index, kept in kept_counts.items()}
    position = 0
    content_errors, count_errors, latency_errors, error_flags, cut_errors = [], [], [], [], []
    strip_errors = []
    strip_checked = 0
    latencies = []
    for index, ((start, end), (_, _, event, _)) in enumerate(zip(inputs, frames)):
        disturbed = any(start < stop and end + lag_ns > begin for begin, stop in windows)
        if disturbed:
            taken = None
            if position < len(outputs) and start <= outputs[position]["start"] <= start + MAX_LATENCY_NS:
                taken = outputs[position]
                position += 1
            if event[0] and (taken is None or not taken["txer"]):
                cut_errors.append(index)
            continue
        if wanted[index] is None:
            if stripped.get(index) is not None:
                strip_errors.append(f"frame {index}: no output in the model")
            continue
        if position >= len(outputs):
            count_errors.append(f"frame {index} not forwarded")
            continue
        output = outputs[position]
        position += 1
        latency = output["start"] - start
        if output["data"] != wanted[index]:
            content_errors.append(f"frame {index}: {len(output['data'])} bytes, model {len(wanted[index])}")
        strip_checked += index in stripped
        if index in stripped and output["data"] != stripped[index]:
            want = stripped[index]
            strip_errors.append(f"frame {index}: {len(output['data'])} bytes, "
                                f"{'no output' if want is None else f'{len(want)} expected'}")
        if output["txer"]:
            error_flags.append(index)
        if not 0 <= latency <= MAX_LATENCY_NS:
            latency_errors.append(f"frame {index}: {latency:.1f} ns")
        latencies.append(latency)
    if position != len(outputs):
        count_errors.append(f"{len(outputs) - position} outputs more than expected")

    checked = len(latencies)
    report.check(f"{name} count", not count_errors, "; ".join(count_errors[:3]) or f"{checked} frames matched in order")
    report.check(f"{name} bytes", not content_errors,
                 "; ".join(content_errors[:3]) or f"{checked} frames equal to forward_frame")
    if kept_counts:
        report.check(f"{name} strip", not strip_errors,
                     f"{len(strip_errors)} of {strip_checked} outputs differ: " + "; ".join(strip_errors[:3])
                     if strip_errors else f"{strip_checked} outputs equal to the frame cut after its tags")
    report.check(f"{name} txer", not error_flags, f"TX_ER on frames {error_flags[:5]}" if error_flags
                 else "no TX_ER on undisturbed frames")
    if latencies:
        spread = max(latencies) - min(latencies)
        report.check(f"{name} latency", not latency_errors,
                     "; ".join(latency_errors[:3]) or f"{min(latencies):.1f} to {max(latencies):.1f} ns")
        report.check(f"{name} variation", spread < MAX_VARIATION_NS, f"{spread:.1f} ns")
    bad_frames = [output for output in outputs[1:] if output["gap"] < MIN_GAP_BYTES]
    bad_preambles = [output for output in outputs if not output["preamble"]]
    report.check(f"{name} framing", not bad_frames and not bad_preambles,
                 f"{len(bad_frames)} gaps below {MIN_GAP_BYTES} bytes (smallest "
                 f"{min((o['gap'] for o in outputs[1:]), default=0)}), {len(bad_preambles)} bad preambles")
    if any(event[0] for _, _, event, _ in frames):
        report.check(f"{name} cut", not cut_errors and bool(events),
                     f"cut frames without TX_ER {cut_errors}" if cut_errors else
                     f"{len(events)} disturbances, each cut frame ended with TX_ER")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["gen", "check", "list"])
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--folder", default="build/forward/cases")
    arguments = parser.parse_intermixed_args()
    names = arguments.cases or list(CASES)
    if arguments.command == "list":
        print(" ".join(CASES))
        return 0
    if arguments.command == "gen":
        for name in names:
            write_case(name, Path(arguments.folder) / name)
        return 0
    report = Report()
    for name in names:
        check_case(name, Path(arguments.folder) / name / "out.txt", report)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
