# ============================================================================
# test_forwarding.py : variant B strip-and-forward output frames
# ============================================================================

import pytest

from model import reference

import epoch_view as view
import frame_builder as build


def output(data, kept, input_length, bad=False):
    length = max(kept, 60, input_length - 146)
    body = data[:kept] + bytes(length - kept)
    return build.with_fcs(body, bad)


def stripped(data, telemetry_length, bad=False):
    return output(data, len(data) - telemetry_length, len(data) + 4, bad)


NARROW = build.stack([(100, 300, 2)])
TWO_HOPS = build.stack([(100, 300, 2), (500, 900, 3)])
LARGEST = build.stack([(10 * index, 10 * index + 5, 8) for index in range(8)])


# ============================================================================
# Stack stripped
# ============================================================================

@pytest.mark.parametrize("telemetry, size", [
    (TWO_HOPS, 128),
    (NARROW, 64),
    (TWO_HOPS, 1518),
    (LARGEST, 600),
    (LARGEST, 320),
    (LARGEST, 2048),
])
def test_stack_stripped(telemetry, size):
    data = build.ipv4_data(telemetry=telemetry, size=size)
    assert len(data) + 4 == size
    assert reference.forward_frame(build.with_fcs(data)) == stripped(data, len(telemetry))


def test_padding_worked_example():
    data = build.ipv4_data(telemetry=LARGEST, size=600)
    result = reference.forward_frame(build.with_fcs(data))
    assert len(LARGEST) == 260
    assert len(result) == 454 + 4
    assert result[:336] == data[:336]
    assert result[336:454] == bytes(118)


def test_short_output_padded_to_60():
    data = build.ipv4_data(telemetry=NARROW, size=64)
    result = reference.forward_frame(build.with_fcs(data))
    assert len(result) == 64
    assert result[:48] == data[:48]
    assert result[48:60] == bytes(12)


@pytest.mark.parametrize("ethertypes", [(0x8100, 0x0800), (0x88A8, 0x8100, 0x0800)])
def test_vlan_frame_stripped(ethertypes):
    data = build.ipv4_data(ethertypes=ethertypes, telemetry=TWO_HOPS, size=200)
    assert reference.forward_frame(build.with_fcs(data)) == stripped(data, len(TWO_HOPS))


@pytest.mark.parametrize("telemetry", [
    build.shim(9, 2) + bytes.fromhex("0000200000000000"),
    build.shim(1, 7) + bytes.fromhex("0000200000000000"),
    build.shim(2, 2) + bytes.fromhex("0000200000000000"),
    build.shim(1, 2) + bytes.fromhex("0000F00000000000"),
    build.shim(0, 0),
])
def test_any_shim_stripped(telemetry):
    data = build.ipv4_data(telemetry=telemetry, size=100)
    assert reference.forward_frame(build.with_fcs(data)) == stripped(data, len(telemetry))


# ============================================================================
# Frames sent unchanged
# ============================================================================

@pytest.mark.parametrize("data", [
    build.ipv4_data(size=64),
    build.ipv4_data(size=1518),
    build.ipv4_data(tail=bytes(10), size=80),
    build.ipv4_data(tail=bytes.fromhex("B1D510"), size=80),
    build.ipv4_data(telemetry=build.stack([(1, 2, 2)], signature=0xB1D4), size=80),
    build.ipv4_data(ethertypes=(0x86DD,), telemetry=TWO_HOPS, size=120),
    build.ipv4_data(ethertypes=(0x8100, 0x8100, 0x8100, 0x0800), telemetry=TWO_HOPS, size=120),
    build.ipv4_data(ethertypes=(0x88A8, 0x9100, 0x0800), telemetry=TWO_HOPS, size=120),
    build.ipv4_data(total_length=19, telemetry=TWO_HOPS, size=120),
    build.ipv4_data(total_length=400, telemetry=TWO_HOPS, size=120),
    build.ipv4_data(size=2100),
])
def test_unchanged(data):
    frame = build.with_fcs(data)
    assert reference.forward_frame(frame) == frame


# ============================================================================
# Errors and runts
# ============================================================================

def test_bad_fcs_inverted():
    data = build.ipv4_data(telemetry=TWO_HOPS, size=128)
    result = reference.forward_frame(build.with_fcs(data, bad=True))
    assert result == stripped(data, len(TWO_HOPS), bad=True)


@pytest.mark.parametrize("position", [0, 20, 60, 120])
def test_rx_er_inverted(position):
    data = build.ipv4_data(size=128)
    result = reference.forward_frame(build.with_fcs(data), rxer_pos=position)
    assert result[:-4] == data
    assert result[-4:] == bytes(byte ^ 0xFF for byte in build.fcs(data))


def test_good_fcs_not_inverted():
    data = build.ipv4_data(size=128)
    result = reference.forward_frame(build.with_fcs(data))
    assert result[-4:] == build.fcs(data)


@pytest.mark.parametrize("size", [20, 60, 63])
def test_runt_not_forwarded(size):
    data = build.ipv4_data(size=100)[:size - 4]
    assert reference.forward_frame(build.with_fcs(data)) is None


def test_64_bytes_forwarded():
    data = build.ipv4_data(size=64)
    assert reference.forward_frame(build.with_fcs(data)) == build.with_fcs(data)


# ============================================================================
# Variant B analysis ports
# ============================================================================

def test_variant_b_forward_ports_not_analyzed():
    analyzer = reference.Analyzer("B")
    frame = build.telemetry_frame([(100, 300, 2)])
    for port in range(8):
        analyzer.receive(port, frame)
    for port in range(8):
        counters = view.port_counters(analyzer, port)
        assert counters[view.PORT["rx_frames"]] == 1
        assert counters[view.PORT["rx_bytes"]] == len(frame)
        assert counters[view.PORT["telemetry_ok"]] == (1 if port < 4 else 0)
        if port >= 4:
            assert counters[8:] == [0] * 8
    assert view.global_counter(analyzer, "rmw_0") + view.global_counter(analyzer, "rmw_1") == 8
