# ============================================================================
# test_id_checks.py : case checks of switch IDs and saturated link bins
# ============================================================================

import io
from contextlib import redirect_stdout
from types import SimpleNamespace

import pytest

from model.case import Command, Event
from model.check import Report
from model.idcheck import accept_free_ids, check_in_flight, check_saturation, word_index
from model.reference import COUNTER_WORDS, GLOBAL_COUNTER, REG_GLOBAL_COUNTERS, EpochReadout, ReadData
from model.timeline import preload_word

KEY = bytes(range(13))
FLOW = 0
HOP = 1


def epoch_with(words, counters=None):
    epoch = EpochReadout(0, 0, 1, keys={FLOW: KEY}, banks={(FLOW, HOP): tuple(words)}, counters=counters)
    return epoch


def quiet(function, *args):
    with redirect_stdout(io.StringIO()):
        return function(*args)


# ----------------------------------------------------------------------------
# Free IDs
# ----------------------------------------------------------------------------

def race_case(ids=(0x1001, 0x1002)):
    return SimpleNamespace(params={"free_ids": [dict(epoch=0, key=KEY.hex(), hop=HOP, side="link", word=3,
                                                     ids=list(ids))]})


def race_pair(device_word, model_word):
    position = word_index(FLOW, HOP, "link", 3)
    device, model = [0] * 32, [0] * 32
    device[position], model[position] = device_word, model_word
    return epoch_with(device), epoch_with(model), position


def test_either_id_accepted_and_taken_from_the_model():
    device, model, position = race_pair(0x1001 << 20 | 2, 0x1002 << 20 | 2)
    report = Report()
    quiet(accept_free_ids, report, race_case(), [(device, model)])
    assert report.failed == 0
    assert device.banks[(FLOW, HOP)][position] == 0x1002 << 20 | 2


def test_third_id_fails():
    device, model, position = race_pair(0x1003 << 20 | 2, 0x1002 << 20 | 2)
    report = Report()
    quiet(accept_free_ids, report, race_case(), [(device, model)])
    assert report.failed == 1
    assert device.banks[(FLOW, HOP)][position] == 0x1003 << 20 | 2


def test_count_is_not_eased():
    device, model, position = race_pair(0x1001 << 20 | 1, 0x1002 << 20 | 2)
    report = Report()
    quiet(accept_free_ids, report, race_case(), [(device, model)])
    assert device.banks[(FLOW, HOP)][position] != model.banks[(FLOW, HOP)][position]


def test_word_without_id_is_refused():
    case = SimpleNamespace(params={"free_ids": [dict(epoch=0, key=KEY.hex(), hop=HOP, side="queue", word=3,
                                                     ids=[1, 2])]})
    device, model, _ = race_pair(0, 0)
    with pytest.raises(ValueError):
        quiet(accept_free_ids, Report(), case, [(device, model)])


# ----------------------------------------------------------------------------
# In flight
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("before, after, expect, failed", [
    (3, 4, "rise", 0), (3, 3, "rise", 1), (3, 3, "same", 0), (3, 5, "same", 1)])
def test_forwarded_counter(before, after, expect, failed):
    addr = REG_GLOBAL_COUNTERS + GLOBAL_COUNTER["forwarded_0"]
    case = SimpleNamespace(commands=[Command(1000, "R", addr), Command(9000, "R", addr)],
                           params={"in_flight": [dict(label="pair", bank=0, before_ns=1000, after_ns=9000,
                                                      expect=expect)]})
    responses = [(1300, ReadData(addr, before)), (9300, ReadData(addr, after))]
    report = Report()
    quiet(check_in_flight, report, case, [0, 1], responses)
    assert report.failed == failed


def test_unanswered_forwarded_read_fails():
    case = SimpleNamespace(commands=[], params={"in_flight": [dict(label="pair", bank=1, before_ns=1000,
                                                                   after_ns=9000, expect="rise")]})
    report = Report()
    quiet(check_in_flight, report, case, [], [])
    assert report.failed == 1


# ----------------------------------------------------------------------------
# Saturated link bin
# ----------------------------------------------------------------------------

def saturated_epoch(link_bin_word, other=6, lost=18):
    words = [0] * 32
    words[word_index(FLOW, HOP, "queue", 3)] = 0xFFFFF - 24 + 48
    words[word_index(FLOW, HOP, "link", 2)] = 0x3202 << 20 | other
    words[word_index(FLOW, HOP, "link", 4)] = link_bin_word
    counters = [0] * COUNTER_WORDS
    counters[COUNTER_WORDS - 16 + GLOBAL_COUNTER["bin_saturated"]] = lost
    return epoch_with(words, tuple(counters))


SATURATED_CASE = SimpleNamespace(params={"saturated": [dict(epoch=0, key=KEY.hex(), hop=HOP, bin=4,
                                                            word=0x3202 << 20 | 0xFFFFF, recovered=0xFFFFF + 18,
                                                            bin_saturated=18)]})


@pytest.mark.parametrize("epoch, failed", [
    (saturated_epoch(0x3202 << 20 | 0xFFFFF), 0),
    (saturated_epoch(0x3201 << 20 | 0xFFFFF), 1),
    (saturated_epoch(0x3202 << 20 | 0xFFFFF, other=0xFFFFF), 2),
    (saturated_epoch(0x3202 << 20 | 0xFFFFF, lost=17), 1),
    (saturated_epoch(0x3203 << 20 | 0x00011), 2)])
def test_saturated_bin(epoch, failed):
    report = Report()
    quiet(check_saturation, report, SATURATED_CASE, [epoch])
    assert report.failed == failed


# ----------------------------------------------------------------------------
# Preload events
# ----------------------------------------------------------------------------

def test_preload_word():
    assert preload_word(Event(10000, "preload", "b:00013", 0xFFFE7)) == (1, 0x13, 0xFFFE7)


@pytest.mark.parametrize("target, value", [("c:00013", 1), ("a:", 1), ("a:1000000", 1), ("a:0001g", 1),
                                           ("a:00013", 1 << 36), ("a:00013", 1.5)])
def test_preload_word_refused(target, value):
    with pytest.raises(ValueError):
        preload_word(Event(10000, "preload", target, value))
