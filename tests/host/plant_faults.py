#!/usr/bin/python3
# ============================================================================
# plant_faults.py : host tests run on patched copies of the program
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PYTHON = "/usr/bin/python3"

COMMANDS = "test_commands.py"
CAPTURE = "test_capture.py"
REPORT = ("test_report_files.py", "test_model_compare.py")
SWITCHES = "test_report_switches.py"
FTDI = "test_ftdi.py"
REPLAY = "test_replay_transport.py"

# name, [(file, text, replacement)], test files
FAULTS = [
    # realignment and answers
    ("realign_short", [("device.py", "end = index + 7", "end = index + 3")], [COMMANDS, CAPTURE]),
    ("losses_four", [("device.py", "LOSSES = 3", "LOSSES = 4")], [COMMANDS]),
    ("losses_one", [("device.py", "LOSSES = 3", "LOSSES = 1")], [COMMANDS]),
    ("realign_recursive", [("device.py", "LOSSES = 3", "LOSSES = 10 ** 6"),
                           ("device.py", '            reason = f"stream out of step, {lost}"',
                            '            return self.realign(f"stream out of step, {lost}")')], [COMMANDS]),
    ("realign_timeout", [("device.py", "REALIGN_TIMEOUT = 0.5", "REALIGN_TIMEOUT = 0.6")], [COMMANDS]),
    ("sync_short", [("device.py", "SYNC = bytes((0x55,)) * 7", "SYNC = bytes((0x55,)) * 6")], [COMMANDS]),
    ("variant_a_only", [("device.py", "for variant in (0, 1)]", "for variant in (0,)]")], [COMMANDS]),
    ("wall_time", [("device.py", "        return self.transport.device_time()\n",
                    "        return __import__('time').monotonic()\n")], [COMMANDS]),
    ("timeout_option", [("cli.py", "timeout=args.timeout)", "timeout=0.25)")], [COMMANDS]),
    ("address_unchecked", [("device.py", "if isinstance(answer, kind) and answer.addr == addr:",
                            "if isinstance(answer, kind):")], [COMMANDS]),
    ("stray_answer_fatal", [("device.py", "if mismatches >= MISMATCHES:", "if mismatches >= 1:")], [COMMANDS]),
    ("answer_labels", [("device.py", '"READ_DATA" if kind is ReadData else "WRITE_ACK"',
                        '"WRITE_ACK" if kind is ReadData else "READ_DATA"')], [COMMANDS]),
    ("id_message", [("device.py", '"device ID 0x{value:08X} is not', '"device ID 0x{value:08X} differs from')],
     [COMMANDS, FTDI]),
    ("variant_unchecked", [("device.py", "if self.variant is not None and variant != self.variant:",
                            "if False:")], [CAPTURE]),
    ("link_closed_status", [("cli.py", "        return LINK_CLOSED\n", "        return 1\n")], [COMMANDS, CAPTURE]),
    # register writes and configuration
    ("readback_ignored", [("device.py", "        if readback != value:\n", "        if False:\n")],
     [COMMANDS]),
    ("readback_skipped", [("device.py", "readback = self.read(addr)", "readback = value")], [COMMANDS]),
    ("enable_first", [("capture.py", "        for addr in (reg.EPOCH_PERIOD, reg.FLOW_LIMIT, reg.CLEAR_MARGIN, "
                       "reg.GROUP_ENABLE):\n            if addr in self.values:\n",
                       "        for addr in (reg.GROUP_ENABLE, reg.EPOCH_PERIOD, reg.FLOW_LIMIT, "
                       "reg.CLEAR_MARGIN):\n            if addr in self.values:\n")], [COMMANDS]),
    ("rule_left_enabled", [("capture.py", "            device.write_checked(reg.GROUP_ENABLE, "
                            "device.read(reg.GROUP_ENABLE) & ~mask)\n", "")], [COMMANDS]),
    ("defaults_written", [("capture.py", "            if addr in self.values:\n"
                           "                device.write_checked(addr, self.values[addr])",
                           "            device.write_checked(addr, self.values.get(addr, reg.RESET[addr]))")],
     [COMMANDS]),
    ("config_line_unnamed", [("capture.py", 'raise HostError(f"{path}: {error}", USAGE)',
                              'raise HostError(f"{error}", USAGE)')], [COMMANDS]),
    ("config_file_unnamed", [("capture.py", 'raise HostError(f"{path}: {error.strerror}", USAGE)',
                              'raise HostError(error.strerror, USAGE)')], [COMMANDS]),
    ("phy_value_status", [("cli.py", 'raise HostError("phy write needs a value", USAGE)',
                           'raise HostError("phy write needs a value", 1)')], [COMMANDS]),
    ("info_port_order", [("cli.py", "values[reg.PORT_COUNTERS + 16 * port + index]",
                          "values[reg.PORT_COUNTERS + 16 * (7 - port) + index]")], [COMMANDS]),
    # MDIO
    ("mdio_no_idle_wait", [("device.py", "        self._mdio_idle()\n        self.write(reg.MDIO, command)",
                            "        self.write(reg.MDIO, command)")], [COMMANDS]),
    ("mdio_timeout", [("device.py", "MDIO_TIMEOUT = 2e-3", "MDIO_TIMEOUT = 5e-3")], [COMMANDS]),
    ("mdio_one_poll", [("device.py", "if polls >= 3 and", "if polls >= 1 and")], [COMMANDS]),
    ("mdio_fields", [("device.py", "MDIO_READ = 1 << 26", "MDIO_READ = 1 << 25"),
                     ("device.py", "self._mdio((phy & 0x1F) << 21 |", "self._mdio((phy & 0x1F) << 20 |")],
     [COMMANDS]),
    ("mdio_data_mask", [("device.py", "(register & 0x1F) << 16) & 0xFFFF", "(register & 0x1F) << 16) & 0xFFF")],
     [COMMANDS]),
    # capture
    ("poll_half_period", [("capture.py", "interval = period / 4", "interval = period / 2")], [CAPTURE]),
    ("poll_last_register", [("capture.py", "        for addr in (reg.EPOCH_PERIOD, reg.FLOW_LIMIT, reg.CLEAR_MARGIN, "
                             "reg.GROUP_ENABLE):\n            if addr in self.values and",
                             "        for addr in (reg.GROUP_ENABLE, reg.CLEAR_MARGIN, reg.FLOW_LIMIT, "
                             "reg.EPOCH_PERIOD):\n            if addr in self.values and")], [CAPTURE]),
    ("no_poll_ignored", [("capture.py", "if self.poll and device.now() >= next_poll:",
                          "if device.now() >= next_poll:")], [CAPTURE]),
    ("gap_off_by_one", [("capture.py", 'f"epochs {last + 1} to {epoch.epoch - 1} missing"',
                         'f"epochs {last + 1} to {epoch.epoch} missing"')], [CAPTURE]),
    ("incomplete_whole", [("capture.py", "                self.close(INCOMPLETE, None)",
                           "                self.close(0, None)")], [CAPTURE]),
    ("clear_only_incomplete", [("capture.py", 'self.close(BEHIND, "clear-only deadline")',
                                "self.close(INCOMPLETE, None)")], [CAPTURE]),
    ("dropped_end_cut", [("capture.py", 'self.close(BEHIND, "EPOCH_END dropped")',
                          'self.close(CUT, "EPOCH_END dropped")')], [CAPTURE]),
    ("missing_ignored", [("capture.py", "            epoch.missing = True", "            pass")], [CAPTURE]),
    ("faults_ignored", [("capture.py", "        if epoch.faults:", "        if False:")], [CAPTURE]),
    ("wide_words_pass", [("records.py", "return max(body[3::5]) < 16", "return True")], [CAPTURE]),
    ("watched_unread", [("capture.py", "if watched is not None and value == reg.RESET[watched]:", "if False:")],
     [CAPTURE]),
    ("number_fall_unseen", [("capture.py", "reset = self.last_number is not None and number < self.last_number",
                             "reset = False")], [CAPTURE]),
    ("begin_restart_unseen", [("capture.py", "            self.restart = True", "            pass")], [CAPTURE]),
    ("recover_unaligned", [("capture.py", '            self.device.realign("core reset seen")\n',
                            "")], [CAPTURE]),
    ("second_lost_answer_kept", [("capture.py", "if error.status != LOST_ANSWER or attempt:",
                                  "if error.status != LOST_ANSWER:")], [CAPTURE]),
    # equivalent under the simulated transport, which rounds a time-out up to whole ps
    ("zero_wait", [("capture.py", "MIN_WAIT = 1e-6", "MIN_WAIT = 0.0")], [CAPTURE]),
    ("truncated_timeout", [("capture.py", "MIN_WAIT = 1e-6", "MIN_WAIT = 0.0"),
                           ("sim.py", "max(math.ceil(timeout / PS), 0)", "max(int(timeout / PS), 0)")], [CAPTURE]),
    ("realign_closes_epoch", [("capture.py", "        if self.current is not None and self.current.realigned is None:\n"
                               "            self.current.realigned = reason",
                               "        if self.current is not None:\n            self.close(CUT, reason)")],
     [CAPTURE]),
    ("begin_after_realign_behind", [("capture.py",
                                     'self.close(CUT, f"no EPOCH_END after a realignment, {epoch.realigned}")',
                                     'self.close(BEHIND, "EPOCH_END dropped")')], [CAPTURE]),
    ("framing_keeps_record", [("capture.py", "        if kind == BANKS:\n            epoch.banks.pop()",
                               "        if kind == BANKS:\n            pass")], [CAPTURE]),
    ("no_readout_limit", [("capture.py", "limit = 3 * period", "limit = 4 * period")], [CAPTURE]),
    ("cut_file_set", [("capture.py", "if status == CUT or (status == BEHIND and epoch.flags is None):",
                       "if False:")], [CAPTURE]),
    ("count_whole_only", [("capture.py", "        self.ended += 1\n",
                           "        self.ended += status in (0, INCOMPLETE, BEHIND)\n")], [CAPTURE]),
    ("last_event_status", [("capture.py", "        if not self.status:\n            self.status = status",
                            "        self.status = status")], [CAPTURE]),
    ("offset_shift", [("device.py", "sink.record(position, kind, body, time)",
                       "sink.record(position + 7, kind, body, time)")], [CAPTURE]),
    ("time_in_us", [("capture.py", "self.begin_ns = round(time * 1e9)", "self.begin_ns = round(time * 1e6)")],
     [CAPTURE]),
    ("reset_message", [("capture.py", '"core reset seen, configuration written again")',
                        '"core reset seen, configuration rewritten")'),
                       ("capture.py", '"core reset seen, configuration written again")',
                        '"core reset seen, configuration rewritten")')], [CAPTURE]),
    ("cut_reason_dropped", [("capture.py", 'f"epoch {epoch.epoch} cut ({reason})"', 'f"epoch {epoch.epoch} cut"')],
     [CAPTURE]),
    ("folder_digits", [("capture.py", 'f"{self.sequence:04d}_epoch{epoch.epoch}"',
                        'f"{self.sequence:03d}_epoch{epoch.epoch}"')], [CAPTURE]),
    ("summary_missing", [("report.py", '    (folder / "summary.txt").write_text(',
                          '    (folder / "summary.text").write_text(')], [CAPTURE]),
    ("report_status", [("cli.py", 'raise HostError(f"{folder}: no epoch file sets", USAGE)',
                        'raise HostError(f"{folder}: no epoch file sets", 1)')], [CAPTURE]),
    ("report_no_summary", [("cli.py", '        print((path / "summary.txt").read_text())', "        pass")],
     [CAPTURE]),
    ("parser_errors_ignored", [("device.py", "        records, error = self.parser.records()",
                                "        records, error = self.parser.records()[0], None")], [CAPTURE]),
    ("refused_kept", [("capture.py", "        if problem is not None:\n            self.refused(problem)\n"
                       "            return problem\n", "        if problem is not None:\n"
                       "            epoch.faults.append(problem)\n")], [CAPTURE]),
    ("refused_after_begin_kept", [("capture.py", "        if epoch.taken[0] == EPOCH_BEGIN:\n"
                                   '            self.close(CUT, f"framing lost right after EPOCH_BEGIN, {problem}")',
                                   "        if False:\n"
                                   '            self.close(CUT, f"framing lost right after EPOCH_BEGIN, {problem}")')],
     [CAPTURE]),
    ("refused_skip_uncounted", [("device.py", "skipped = sum(1 + len(later[2]) for later in records[number + 1:])",
                                 "skipped = 0")], [CAPTURE]),
    # report
    ("p99_floor", [("report.py", "bisect_left(running, -(-99 * total // 100))",
                    "bisect_left(running, 99 * total // 100)")], REPORT),
    ("median_late", [("report.py", "EDGES[bisect_left(running, (total + 1) // 2)]",
                      "EDGES[bisect_left(running, total // 2 + 1)]")], REPORT),
    ("bin_from_edges", [("report.py", 'BIN_FROM = ["0"] + [str(128 << index)', 'BIN_FROM = ["0"] + [str(256 << index)')],
     REPORT),
    ("bin13_below", [("report.py", "for index in range(BINS - 1)] + [\"\"]",
                      "for index in range(BINS - 1)] + [\"0\"]")], REPORT),
    ("empty_packets", [("report.py", 'row = f"{head}{switch_text},{len(ids)},0,,,,,{queue_ns}"',
                        'row = f"{head}{switch_text},{len(ids)},,,,,,{queue_ns}"'),
                       ("report.py", 'latency_row(f"{row},0,,,,,{link_ns},{len(full)}\\n")',
                        'latency_row(f"{row},,,,,,{link_ns},{len(full)}\\n")')], REPORT),
    ("queue_code_ascending", [("report.py", "queue_order.append((-p99, -queue_code, flow, hop,",
                               "queue_order.append((-p99, queue_code, flow, hop,")], REPORT),
    ("link_hop_descending", [("report.py", "link_order.append((-p99, -link_code, flow, hop,",
                              "link_order.append((-p99, -link_code, flow, -hop,")], REPORT),
    ("tracker_latency_only", [("report.py", "sorted(epoch.trackers[group], reverse=True)",
                               "sorted(epoch.trackers[group], key=lambda entry: entry >> 40, reverse=True)")],
     REPORT),
    ("lost_list_short", [("registers.py", '"bin_saturated", "swap_delayed"', '"swap_delayed"')], REPORT),
    ("summary_unflagged", [("report.py", "            lines.append(f\"  {row['counter']}{port}: {row['value']}\")",
                            "            pass")], REPORT),
    ("max_exponent", [("report.py", "(queue_code & 0x3FFF) << (queue_code >> 14)",
                       "(queue_code & 0x3FFF) << (queue_code >> 15)")], REPORT),
    ("hop0_maxima", [("report.py", "maxima = words[link_start + 14]", "maxima = words[queue_start + 14]")],
     REPORT),
    ("key_ports_swapped", [("report.py", 'f"{(value >> 24) & 0xFFFF},{(value >> 8) & 0xFFFF},{value & 0xFF}"',
                            'f"{(value >> 8) & 0xFFFF},{(value >> 24) & 0xFFFF},{value & 0xFF}"')], REPORT),
    ("counter_port_column", [("report.py", 'port_text = "" if port is None else str(port)',
                              'port_text = "" if port is None else str(port + 1)')], REPORT),
    ("address_decimal", [("report.py", 'rows.append(f"{number},0x{address:04X},', 'rows.append(f"{number},{address},')],
     REPORT),
    ("crlf_header", [("report.py", 'handle.write(",".join(columns) + "\\n")',
                      'handle.write(",".join(columns) + "\\r\\n")')], REPORT),
    ("flow_count", [("report.py", "flow_count = len(set(flows) | set(epoch.keys))", "flow_count = len(flows)")],
     REPORT),
    # report by switch and by link
    ("hop0_id_by_value", [("report.py", "ids = (maxima & 0xFFFF,) if packets else ()",
                           "ids = (maxima & 0xFFFF,) if maxima & 0xFFFF else ()")], [SWITCHES]),
    ("link_id_by_value", [("report.py", "ids = {word >> 20 for word in link if word & LINK_FULL}",
                           "ids = {word >> 20 for word in link if word >> 20}")], [SWITCHES]),
    ("multiple_ids_summed", [("report.py", "switch = next(iter(ids)) if len(ids) == 1 else None",
                              "switch = max(ids) if ids else None")], [SWITCHES]),
    ("recovery_unclamped", [("report.py", "counts[full[0]] = max(LINK_FULL, packets - (sum(counts) - LINK_FULL))",
                             "counts[full[0]] = packets - (sum(counts) - LINK_FULL)")], [SWITCHES]),
    ("recovery_skipped", [("report.py", "    if full:\n        counts = list(counts)",
                           "    if False:\n        counts = list(counts)")], [SWITCHES]),
    ("saturated_from_three", [("report.py", "if len(full) >= 2:", "if len(full) >= 3:")], [SWITCHES]),
    ("switch_max_last", [("report.py", "total[index] += queue[index]\n        entry[1] = max(entry[1], code)",
                          "total[index] += queue[index]\n        entry[1] = code")], [SWITCHES]),
    ("link_max_last", [("report.py", "total[index] += counts[index]\n        entry[1] = max(entry[1], code)",
                        "total[index] += counts[index]\n        entry[1] = code")], [SWITCHES]),
    ("switch_hops_as_flows", [("report.py", "entry[2].add(flow)\n        entry[3] += 1",
                               "entry[2].add(flow)\n        entry[3] = len(entry[2])")], [SWITCHES]),
    ("switch_ties_descending", [("report.py", "order.append((-p99, -code, *member,",
                                 "order.append((-p99, -code, *(-part for part in member),")], [SWITCHES]),
    ("switch_code_ignored", [("report.py", "order.append((-p99, -code, *member,", "order.append((-p99, *member,")],
     [SWITCHES]),
    ("origin_any_hop", [("report.py", "origin = previous_switch if previous_flow == flow and previous_hop == hop - 1",
                         "origin = previous_switch if previous_flow == flow")], [SWITCHES]),
    ("multiple_zero_bins", [("report.py", "                    if word & LINK_FULL:\n                        tables.multiple",
                             "                    if word >> 20:\n                        tables.multiple")], [SWITCHES]),
    ("recovered_as_stored", [("report.py", 'tail = f"{full[0]},{histogram[full[0]]}"',
                              'tail = f"{full[0]},{counts[full[0]]}"')], [SWITCHES]),
    ("maxima_id_known_only", [("report.py", 'maxima_id = maxima & 0xFFFF if hop == 0 else ""',
                               'maxima_id = maxima & 0xFFFF if hop == 0 and packets else ""')], [SWITCHES]),
    ("link_id_hex", [("report.py", 'link_ids = ",".join(str(word >> 20) for word in link)',
                      'link_ids = ",".join(f"0x{word >> 20:04X}" for word in link)')], [SWITCHES]),
    ("hop0_saturated_zero", [("report.py", 'latency_row(f"{row},,,,,,,\\n")', 'latency_row(f"{row},,,,,,,0\\n")')],
     [SWITCHES]),
    ("counters_last", [("capture.py", "STAGES = (TRACKER, COUNTERS, KEY, BANKS, EPOCH_END)",
                        "STAGES = (TRACKER, KEY, BANKS, COUNTERS, EPOCH_END)"),
                       ("capture.py", "return (GROUPS, 1, self.flow_limit, HOPS * self.flow_limit, 1)",
                        "return (GROUPS, self.flow_limit, HOPS * self.flow_limit, 1, 1)")], [SWITCHES]),
    ("last_record_banks_only", [("capture.py", "if epoch.before_end is None or epoch.successor(epoch.before_end) != "
                                 "(STAGE[EPOCH_END], 0):",
                                 "if epoch.before_end != (STAGE[BANKS], HOPS * epoch.flow_limit - 1):")],
     [SWITCHES]),
    ("missing_counters_zero", [("report.py", "zip(reg.COUNTERS, epoch.counters or ())",
                                "zip(reg.COUNTERS, epoch.counters or (0,) * len(reg.COUNTERS))")], [SWITCHES]),
    # FT232H transport
    ("latency_16", [("ftdi.py", "LATENCY_MS = 2", "LATENCY_MS = 16")], [FTDI]),
    ("chunk_4k", [("ftdi.py", "CHUNK = 65536", "CHUNK = 4096")], [FTDI]),
    ("flow_dtr_dsr", [("ftdi.py", "SIO_RTS_CTS_HS = 0x1 << 8", "SIO_RTS_CTS_HS = 0x2 << 8")], [FTDI]),
    ("modes_swapped", [("ftdi.py", "BITMODE_RESET = 0x00\nBITMODE_SYNCFF = 0x40",
                        "BITMODE_RESET = 0x40\nBITMODE_SYNCFF = 0x00")], [FTDI]),
    ("no_purge", [("ftdi.py", '        self._check(self.ftdi.tcioflush(self.context), "purge the buffers")\n', "")],
     [FTDI]),
    ("whole_buffer", [("ftdi.py", "return bytes(data[:status])", "return bytes(data)")], [FTDI]),
    ("read_double_chunk", [("ftdi.py", "self.ftdi.read_data(self.context, min(limit, CHUNK))",
                            "self.ftdi.read_data(self.context, 2 * CHUNK)")], [FTDI]),
    ("serial_dropped", [("ftdi.py", "usb_open_desc(self.context, VENDOR, PRODUCT, None, serial)",
                         "usb_open_desc(self.context, VENDOR, PRODUCT, None, None)")], [FTDI]),
    ("serial_message", [("ftdi.py", 'f"no FT232H 0403:6014 with serial {serial} found"',
                         'f"no FT232H 0403:6014 found"')], [FTDI]),
    ("open_messages", [("ftdi.py", 'message = OPEN_ERRORS.get(status, f"FT232H 0403:6014 not opened '
                        '(libftdi1 status {status})")',
                        'message = f"FT232H 0403:6014 not opened (libftdi1 status {status})"')], [FTDI]),
    ("open_status_text", [("ftdi.py", '(libftdi1 status {status})")', '(status {status})")')], [FTDI]),
    ("setup_no_device", [("ftdi.py", 'raise LinkClosed(f"libftdi1 could not {action}',
                          'raise DeviceNotFound(f"libftdi1 could not {action}')], [FTDI]),
    ("close_raises", [("ftdi.py", "                if status < 0:\n                    print(",
                       "                if status < 0:\n                    raise LinkClosed(action)\n"
                       "                    print(")], [FTDI]),
    ("no_mode_reset_at_close", [("ftdi.py", 'for action, status in (("reset the bit mode", '
                                 'self.ftdi.set_bitmode(self.context, MASK, BITMODE_RESET)),\n',
                                 "for action, status in (\n")], [FTDI]),
    ("binding_name", [("ftdi.py", "self.ftdi.tcioflush(self.context)", "self.ftdi.purge_buffers(self.context)"),
                      ("ftdi_standin.py", "    def tcioflush(self, context):",
                       "    def purge_buffers(self, context):\n        return self.tcioflush(context)\n\n"
                       "    def tcioflush(self, context):")], [FTDI]),
    ("binding_arity", [("ftdi.py", "self.ftdi.tcioflush(self.context)", "self.ftdi.tcioflush(self.context, 3)"),
                       ("ftdi_standin.py", "    def tcioflush(self, context):",
                        "    def tcioflush(self, context, which=3):")], [FTDI]),
    ("raw_from_open", [("device.py", "            self._keep(raw[end:])", "            self._keep(raw)")], [CAPTURE]),
    ("writer_label", [("capture.py", "self.pool.submit(write_epoch, folder, epoch, LABELS[status])",
                       'self.pool.submit(write_epoch, folder, epoch, "written")')], [CAPTURE]),
    ("verbose_silent", [("capture.py", "        if self.verbose:\n            lapse", "        if False:\n            lapse")],
     [CAPTURE]),
    ("sim_absent_status", [("sim.py", 'raise DeviceNotFound(f"no testbench at', 'raise LinkClosed(f"no testbench at')],
     [CAPTURE]),
    # replay transport
    ("replay_variant", [("replay.py", "self.registers[reg.ID] = reg.ID_VALUE | variant",
                         "self.registers[reg.ID] = reg.ID_VALUE")], [REPLAY]),
    ("replay_cut_accepted", [("cli.py", 'raise HostError(f"{args.replay}: {error}", USAGE)',
                              'raise HostError(f"{args.replay}: {error}", 1)')], [REPLAY]),
    ("replay_silent", [("replay.py", 'print(f"replay: {self.served} of',
                        '(lambda *_, **__: None)(f"replay: {self.served} of')], [REPLAY]),
    ("replay_offset_shift", [("device.py", "sink.record(position, kind, body, time)",
                              "sink.record(position + 7, kind, body, time)")], [REPLAY]),
    ("module_message", [("ftdi.py", '"no FT232H support, the Python module ftdi1 is missing "',
                         '"the Python module ftdi1 is missing "')], [FTDI]),
]


def patched_copy(folder, replacements):
    host = Path(folder) / "host"
    shutil.copytree(ROOT / "host", host, ignore=shutil.ignore_patterns("__pycache__"))
    for file, text, replacement in replacements:
        path = host / "tsa_host" / file
        source = path.read_text()
        if text not in source:
            raise SystemExit(f"plant_faults: '{text[:60]}' not found in {file}")
        path.write_text(source.replace(text, replacement, 1))
    return host


def outcomes(report):
    """Test id and outcome of each case of a JUnit report."""
    results, messages = {}, {}
    for case in ElementTree.parse(report).iter("testcase"):
        name = f"{case.get('classname').split('.')[-1]}.py::{case.get('name')}"
        problem = case.find("failure") if case.find("failure") is not None else case.find("error")
        if problem is not None:
            results[name] = "failed"
            messages[name] = (problem.get("message") or "").splitlines()[0][:160] if problem.get("message") else ""
        elif case.find("skipped") is not None:
            results[name] = "xfail"
        else:
            results[name] = "passed"
    return results, messages


def run(fault, files, replacements, scratch):
    folder = Path(tempfile.mkdtemp(prefix=f"fault_{fault}_", dir=scratch))
    host = patched_copy(folder, replacements)
    report = folder / "junit.xml"
    environment = dict(os.environ, TSA_HOST_DIR=str(host), PATH="/usr/local/bin:/usr/bin:/bin")
    subprocess.run([PYTHON, "-m", "pytest", "-q", "-p", "no:cacheprovider", f"--junitxml={report}"] + [str(ROOT / "tests" / "host" / file) for file in files],
                   cwd=ROOT, env=environment, capture_output=True, text=True, timeout=1800)
    results, messages = outcomes(report) if report.is_file() else ({}, {})
    shutil.rmtree(folder, ignore_errors=True)
    return fault, results, messages


def main():
    parser = argparse.ArgumentParser(description="Run the host tests on planted faults of the program.")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*", help="names of the faults to run")
    args = parser.parse_args()

    faults = [fault for fault in FAULTS if not args.only or fault[0] in args.only]
    scratch = tempfile.mkdtemp(prefix="tsa_faults_", dir="/tmp")
    killed = {}
    expected_failures = set()
    with ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run, name, files, replacements, scratch) for name, replacements, files in faults]
        for job in jobs:
            fault, results, messages = job.result()
            failed = sorted(name for name, outcome in results.items() if outcome == "failed")
            print(f"{fault:24s} {len(failed):3d} of {len(results):3d} failed: "
                  f"{', '.join(name.split('::')[1] for name in failed[:6])}{' ...' if len(failed) > 6 else ''}",
                  flush=True)
            if failed:
                print(f"{'':24s} {failed[0].split('::')[1]}: {messages[failed[0]]}", flush=True)
            if not results:
                print(f"plant_faults: {fault} gave no test results", file=sys.stderr)
                return 1
            for name in failed:
                killed.setdefault(name, fault)
            expected_failures |= {name for name, outcome in results.items() if outcome == "xfail"}
    shutil.rmtree(scratch, ignore_errors=True)

    collected = subprocess.run([PYTHON, "-m", "pytest", "-q", "-p", "no:cacheprovider", "--collect-only",
                                "tests/host"], cwd=ROOT, capture_output=True, text=True)
    every = [line.split("/")[-1] for line in collected.stdout.splitlines() if "::" in line]
    missed = [name for name in every if name not in killed and name not in expected_failures]
    print(f"\n{len(killed)} of {len(every)} tests failed on at least one planted fault, "
          f"{len(expected_failures - set(killed))} others fail on the program as it is (xfail)")
    for name in missed:
        print(f"  never failed: {name}")
    return 1 if missed and not args.only else 0


if __name__ == "__main__":
    sys.exit(main())
