# ============================================================================
# epoch_view.py : readout records sorted by kind for the tests
# ============================================================================

from model import reference

PORT_COUNTERS = 0x0100
GLOBAL_COUNTERS = 0x0180

PORT = {name: index for index, name in enumerate((
    "rx_frames", "rx_bytes", "fcs_bad", "rx_er", "runt", "oversize", "aborted", "clock_lost",
    "overload_drop", "not_ipv4", "no_stack", "bad_hop_count", "bad_stack_length",
    "bad_record_length", "truncated", "telemetry_ok"))}

GLOBAL = {name: index for index, name in enumerate((
    "flow_unplaced", "tracker_unmatched", "negative_delay", "bin_saturated", "zero_hop",
    "swap_delayed", "epoch_incomplete", "usb_bad_command", "forwarded_0", "forwarded_1",
    "rmw_0", "rmw_1", "readout_words", "epochs", "malformed_length", "reserved"))}


def port_counter(analyzer, port, name):
    return analyzer.read(PORT_COUNTERS + 16 * port + PORT[name])


def global_counter(analyzer, name):
    return analyzer.read(GLOBAL_COUNTERS + GLOBAL[name])


def port_counters(analyzer, port):
    return [analyzer.read(PORT_COUNTERS + 16 * port + index) for index in range(16)]


def global_counters(analyzer):
    return [analyzer.read(GLOBAL_COUNTERS + index) for index in range(16)]


class Epoch:
    """One readout split by record kind."""

    def __init__(self, records):
        self.records = list(records)
        self.kinds = [type(record).__name__ for record in self.records]
        self.begin = next((r for r in self.records if isinstance(r, reference.EpochBegin)), None)
        self.end = next((r for r in self.records if isinstance(r, reference.EpochEnd)), None)
        self.keys = {}
        self.key_order = []
        self.banks = {}
        self.bank_order = []
        self.trackers = {}
        self.tracker_order = []
        self.counters = None
        for item in self.records:
            if isinstance(item, reference.KeyRecord):
                self.keys[item.flow] = item.key
                self.key_order.append(item.flow)
            elif isinstance(item, reference.BanksRecord):
                self.banks[item.flow, item.hop] = tuple(item.words)
                self.bank_order.append((item.flow, item.hop))
            elif isinstance(item, reference.TrackerRecord):
                self.trackers[item.group] = tuple(item.entries)
                self.tracker_order.append(item.group)
            elif isinstance(item, reference.CountersRecord):
                self.counters = tuple(item.values)

    def flow_of(self, key):
        matches = [flow for flow, stored in self.keys.items() if stored == key]
        assert len(matches) == 1, f"key {key.hex()} in {len(matches)} KEY records"
        return matches[0]

    def word(self, flow, hop, bank, word):
        return self.banks[flow, hop][16 * bank + word]

    def all_entries(self):
        return [value for entries in self.trackers.values() for value in entries]


def finish(analyzer):
    return Epoch(analyzer.swap())
