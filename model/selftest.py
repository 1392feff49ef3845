# ============================================================================
# selftest.py : checker run on ideal and corrupted run folders
# ============================================================================

import argparse
import contextlib
import io
import os
import shutil
import sys
import tempfile

from model.case import read_case
from model.check import check
from model.fake_run import fake_run
from model.reference import LINK_COUNT_MAX, MAXIMA_WORD, BanksRecord, EpochBegin, decode_stream, queue_bank


def _edit_line(path, pick, change):
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = pick(lines)
    lines[index] = change(lines[index])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def _flip_banks_byte(folder):
    def pick(lines):
        starts = [i for i, line in enumerate(lines) if line.endswith(" b2")]
        return starts[0] + 40
    _edit_line(os.path.join(folder, "usb_rx.txt"), pick,
               lambda line: line[:-2] + f"{int(line[-2:], 16) ^ 0x01:02x}")


def _cut_stream(folder):
    path = os.path.join(folder, "usb_rx.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    with open(path, "w") as handle:
        handle.write("\n".join(lines[:-3]) + "\n")


def _drop_epoch_begin(folder):
    path = os.path.join(folder, "usb_rx.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    data_lines = [index for index, line in enumerate(lines) if not line.startswith("#")]
    data = bytes(int(lines[index].split()[1], 16) for index in data_lines)
    offset = next(offset for offset, record in decode_stream(data) if isinstance(record, EpochBegin))
    dropped = set(data_lines[offset:offset + 8])
    with open(path, "w") as handle:
        handle.write("\n".join(line for index, line in enumerate(lines) if index not in dropped) + "\n")


def _flip_switch_id(hop_zero):
    """Flip bit 35 of the first link bin with a count (ID bit 15), or bit 0
    of the first hop-0 maxima word with a queue maximum (ID bit 0)."""
    def change(folder):
        path = os.path.join(folder, "usb_rx.txt")
        with open(path) as handle:
            lines = handle.read().splitlines()
        data_lines = [index for index, line in enumerate(lines) if not line.startswith("#")]
        data = bytes(int(lines[index].split()[1], 16) for index in data_lines)
        for offset, record in decode_stream(data):
            if not isinstance(record, BanksRecord) or (record.hop == 0) != hop_zero:
                continue
            side = 16 * (1 - queue_bank(record.flow, record.hop))
            words = [MAXIMA_WORD] if hop_zero else range(14)
            for word in words:
                value = record.words[side + word]
                if (value >> 18 if hop_zero else value & LINK_COUNT_MAX):
                    byte, mask = (4, 0x01) if hop_zero else (0, 0x08)
                    index = data_lines[offset + 4 + 5 * (side + word) + byte]
                    lines[index] = lines[index][:-2] + f"{int(lines[index][-2:], 16) ^ mask:02x}"
                    with open(path, "w") as handle:
                        handle.write("\n".join(lines) + "\n")
                    return
        raise ValueError("no BANKS word with a switch ID in the stream")
    return change


def _remove(name):
    return lambda folder: os.remove(os.path.join(folder, name))


def _append(name, text):
    def change(folder):
        with open(os.path.join(folder, name), "a") as handle:
            handle.write(text + "\n")
    return change


def _move_swap_into_traffic(case):
    frame = sorted(case.port_frames(0), key=lambda f: f.start)[4]

    def change(folder):
        _edit_line(os.path.join(folder, "events_out.txt"),
                   lambda lines: next(i for i, line in enumerate(lines) if line.endswith("swap 1")),
                   lambda line: f"{frame.end + 7000:.1f} swap 1")
    return change


def _drop_swap(folder):
    _edit_line(os.path.join(folder, "events_out.txt"),
               lambda lines: next(i for i, line in enumerate(lines) if line.endswith("swap 1")),
               lambda line: "# " + line)


def _wrong_counter(folder):
    # the last response of the ideal run is the read of global counter 15
    def pick(lines):
        starts = [i for i, line in enumerate(lines) if line.endswith(" a1")]
        return starts[-2] + 6
    _edit_line(os.path.join(folder, "usb_rx.txt"), pick,
               lambda line: line[:-2] + f"{int(line[-2:], 16) ^ 0x04:02x}")


def _wrong_readout_words(folder):
    def pick(lines):
        # READ_DATA of global counter 12: a1 01 8c, then four data bytes
        for index in range(len(lines) - 6):
            if [line[-2:] for line in lines[index:index + 3]] == ["a1", "01", "8c"]:
                return index + 6
        raise ValueError("no read of readout_words in the stream")
    _edit_line(os.path.join(folder, "usb_rx.txt"), pick,
               lambda line: line[:-2] + f"{int(line[-2:], 16) ^ 0x20:02x}")


def _flip_forwarded_byte(folder):
    def change(line):
        time, txer, data = line.split()
        data = data[:80] + ("1" if data[80] == "0" else "0") + data[81:]
        return f"{time} {txer} {data}"
    _edit_line(os.path.join(folder, "tx4.txt"), lambda lines: 3, change)


def run(case_dir):
    """Return (name, expected_to_pass, passed) for every trial."""
    case = read_case(case_dir)
    trials = [
        ("ideal run, variant A", "A", None, True),
        ("ideal run, variant B", "B", None, True),
        ("one BANKS bit flipped", "A", _flip_banks_byte, False),
        ("link-bin switch ID bit flipped", "A", _flip_switch_id(False), False),
        ("hop-0 switch ID bit flipped", "A", _flip_switch_id(True), False),
        ("last three bytes missing", "A", _cut_stream, False),
        ("first EPOCH_BEGIN missing", "A", _drop_epoch_begin, False),
        ("usb_rx.txt missing", "A", _remove("usb_rx.txt"), False),
        ("events_out.txt missing", "A", _remove("events_out.txt"), False),
        ("unparsed events_out.txt line", "A", _append("events_out.txt", "12 swop 1"), False),
        ("non-hex USB byte", "A", _append("usb_rx.txt", "2000000 zz"), False),
        ("testbench ERROR line", "A", _append("events_out.txt", "500000 ERROR sram bus contention"), False),
        ("swap moved into traffic", "A", _move_swap_into_traffic(case), False),
        ("swap line lost", "A", _drop_swap, False),
        ("counter read off by 4", "A", _wrong_counter, False),
        ("readout_words read off by 32", "A", _wrong_readout_words, False),
        ("forwarded frame bit flipped", "B", _flip_forwarded_byte, False),
        ("tx5.txt missing", "B", _remove("tx5.txt"), False),
    ]
    results = []
    with tempfile.TemporaryDirectory() as scratch:
        for variant in ("A", "B"):
            with contextlib.redirect_stdout(io.StringIO()):
                fake_run(case, variant, os.path.join(scratch, f"ideal{variant}"))
        for index, (name, variant, corrupt, should_pass) in enumerate(trials):
            folder = os.path.join(scratch, f"trial{index}")
            shutil.copytree(os.path.join(scratch, f"ideal{variant}"), folder)
            if corrupt:
                corrupt(folder)
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                report = check(case_dir, folder, variant)
            first = next((line for line in output.getvalue().splitlines() if line.startswith("FAIL")), "")
            results.append((name, should_pass, report.failed == 0, report.passed, report.failed, first))
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.selftest",
                                     description="Show the checker passing an ideal run and failing corrupted ones.")
    parser.add_argument("case_dir", nargs="?", default=os.path.join("tests", "cases", "smoke_short"))
    args = parser.parse_args(argv)
    wrong = 0
    for name, should_pass, passed, count_passed, count_failed, first in run(args.case_dir):
        verdict = "ok" if passed == should_pass else "WRONG"
        wrong += passed != should_pass
        print(f"{verdict:5s} {name:32s} {count_passed} passed, {count_failed} failed  {first[:90]}")
    print(f"{wrong} trials gave the wrong verdict")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
