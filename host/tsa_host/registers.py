# ============================================================================
# registers.py : register map and counter names
# ============================================================================

ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
EPOCH_PERIOD = 0x0003
FLOW_LIMIT = 0x0004
CLEAR_MARGIN = 0x0005
EPOCH_NUMBER = 0x0006
GROUP_ENABLE = 0x0007
MDIO = 0x0008
PHY_CONTROL = 0x0009
GROUP_BASE = 0x0010
PORT_COUNTERS = 0x0100
GLOBAL_COUNTERS = 0x0180

ID_VALUE = 0x7E1A0000
CORE_HZ = 90_000_000
GROUPS = 16

RESET = {
    CONTROL: 0x00000003,
    EPOCH_PERIOD: 90_000_000,
    FLOW_LIMIT: 4096,
    CLEAR_MARGIN: 1_048_576,
    GROUP_ENABLE: 0x00000001,
    PHY_CONTROL: 0,
}

NAMES = {ID: "ID", CONTROL: "CONTROL", STATUS: "STATUS", EPOCH_PERIOD: "EPOCH_PERIOD",
         FLOW_LIMIT: "FLOW_LIMIT", CLEAR_MARGIN: "CLEAR_MARGIN", EPOCH_NUMBER: "EPOCH_NUMBER",
         GROUP_ENABLE: "GROUP_ENABLE", MDIO: "MDIO", PHY_CONTROL: "PHY_CONTROL"}
for group in range(GROUPS):
    NAMES[GROUP_BASE + 2 * group] = f"GROUP_PREFIX{group}"
    NAMES[GROUP_BASE + 2 * group + 1] = f"GROUP_MASK{group}"

PORT_COUNTER_NAMES = (
    "rx_frames", "rx_bytes", "fcs_bad", "rx_er", "runt", "oversize", "aborted", "clock_lost",
    "overload_drop", "not_ipv4", "no_stack", "bad_hop_count", "bad_stack_length",
    "bad_record_length", "truncated", "telemetry_ok")
GLOBAL_COUNTER_NAMES = (
    "flow_unplaced", "tracker_unmatched", "negative_delay", "bin_saturated", "zero_hop",
    "swap_delayed", "epoch_incomplete", "usb_bad_command", "forwarded_0", "forwarded_1",
    "rmw_0", "rmw_1", "readout_words", "epochs", "malformed_length", "reserved")

COUNTERS = ([(PORT_COUNTERS + 16 * port + index, port, name)
             for port in range(8) for index, name in enumerate(PORT_COUNTER_NAMES)]
            + [(GLOBAL_COUNTERS + index, None, name) for index, name in enumerate(GLOBAL_COUNTER_NAMES)])

LOST_COUNTERS = ("overload_drop", "flow_unplaced", "tracker_unmatched", "negative_delay",
                 "bin_saturated", "swap_delayed", "epoch_incomplete")


def name(addr):
    return NAMES.get(addr, f"0x{addr:04X}")
