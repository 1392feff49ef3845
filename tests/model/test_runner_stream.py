# ============================================================================
# test_runner_stream.py : the runner's view of a received stream
# ============================================================================

import importlib.util
import pathlib

from model.reference import (BanksRecord, CountersRecord, EpochBegin, EpochEnd, ReadData, TrackerRecord,
                             encode_record)

ROOT = pathlib.Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("tb_run", ROOT / "tb" / "run.py")
runner = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(runner)

ID_ANSWER = encode_record(ReadData(0, 0x7E1A0000))


def banks(hop):
    return encode_record(BanksRecord(0, hop, tuple(range(hop, hop + 32))))


COUNTERS = encode_record(CountersRecord(tuple(range(144))))


def tail_of_epoch(flags=1):
    return encode_record(EpochEnd(0, flags))


def test_wide_word_drops_the_record_and_skips_to_the_answer_of_id():
    # BANKS hop 1 is cut after 59 bytes, so the type byte of hop 2 becomes
    # the top byte of its word 11. The rest of hop 2 reads as eight READ_DATA
    # and a WRITE_ACK, so the framing holds and only the wide word shows the
    # cut.
    tail = bytes.fromhex("A1000300000000") * 8 + bytes.fromhex("A20003")
    stream = (ID_ANSWER + encode_record(EpochBegin(0, 0, 1)) + COUNTERS + banks(0) + banks(1)[:59] + banks(2)[:105]
              + tail + banks(3) + banks(4) + ID_ANSWER + banks(5) + banks(6) + banks(7) + tail_of_epoch())
    records = runner.readout_records(stream)
    assert [(offset, type(record).__name__, getattr(record, "hop", None)) for offset, record in records] == [
        (0, "EpochBegin", None), (8, "CountersRecord", None), (587, "BanksRecord", 0), (1302, "BanksRecord", 5),
        (1466, "BanksRecord", 6), (1630, "BanksRecord", 7), (1794, "EpochEnd", None)]
    views = runner.model_epochs(stream)
    assert len(views) == 1


def test_field_out_of_range_right_after_begin_drops_the_readout():
    stream = (ID_ANSWER + encode_record(EpochBegin(0, 0, 1)) + encode_record(TrackerRecord(16, ()))
              + ID_ANSWER + COUNTERS + banks(0) + tail_of_epoch())
    assert runner.readout_records(stream) == []
    assert runner.model_epochs(stream) == []
