# ============================================================================
# test_reset_windows.py : frames around a receive reset and first-cycle offers
# ============================================================================

from model.case import Case, Event, Frame, Run, place_frames
from model.check import Report, first_cycle_offers
from model.timeline import disturbed_forwarding, disturbed_frames, dropped_frames

RESET_NS = 100000
LENGTH_NS = 2000


def receive_case():
    """Port 2 reset for 2 us: frames cut, inside, at the release and after."""
    starts = [RESET_NS - 1000, RESET_NS + 800, RESET_NS + LENGTH_NS, RESET_NS + LENGTH_NS + 1000]
    sizes = [200, 100, 100, 64]
    frames = [Frame(2, start, -1, bytes(size), line=2 + index)
              for index, (start, size) in enumerate(zip(starts, sizes))]
    place_frames(frames)
    events = [Event(RESET_NS, "reset", "rx2", LENGTH_NS)]
    return Case("reset_windows", {"first_cycle": ["rx2"]}, frames, [], events)


def run_with(resets):
    return Run([], b"", [], [0.0], [], {}, resets)


def test_frame_inside_the_reset_is_dropped():
    assert dropped_frames(receive_case()) == {(2, 3)}


def test_offered_frame_is_not_disturbed():
    case = receive_case()
    assert disturbed_frames(case, [0.0]) == {(2, 2), (2, 4)}
    assert disturbed_frames(case, [0.0], offered={(2, 4)}) == {(2, 2)}


def test_dropped_and_offered_frames_leave_the_forwarding_window():
    case = receive_case()
    assert disturbed_forwarding(case, [0.0], offered={(2, 4)}) == {(2, 2)}


def test_later_frame_is_exact():
    assert (2, 5) not in disturbed_frames(receive_case(), [0.0])


def test_offer_is_read_from_the_run():
    report = Report()
    offered, closed = first_cycle_offers(report, receive_case(), run_with([(102008.0, "rx2", ["offer", "frame", "4"])]),
                                         "A")
    assert (offered, closed, report.failed) == ({(2, 4)}, set(), 0)


def test_missing_offer_fails():
    report = Report()
    first_cycle_offers(report, receive_case(), run_with([(102000.0, "rx2", ["release"])]), "A")
    assert report.failed == 1


def test_missing_resets_file_fails():
    report = Report()
    first_cycle_offers(report, receive_case(), run_with(None), "A")
    assert report.failed == 1


def test_closed_forwarding_fifo_gives_a_silent_frame():
    case = Case("reset_tx", {"first_cycle": ["tx"]}, [], [], [Event(RESET_NS, "reset", "tx", 1000)])
    line = ["offer", "forward0", "frame", "9", "fifo_ready", "0"]
    report = Report()
    assert first_cycle_offers(report, case, run_with([(101000.0, "tx", line)]), "B") == (set(), {(0, 9)})
    line[-1] = "1"
    assert first_cycle_offers(report, case, run_with([(101000.0, "tx", line)]), "B") == ({(0, 9)}, set())
    assert first_cycle_offers(report, case, run_with([]), "A") == (set(), set())
    assert report.failed == 0


def test_receive_offer_in_variant_b_is_analyzed_and_silent():
    offer = (102008.0, "rx2", ["offer", "frame", "4"])
    start = (102016.0, "rx2", ["forward", "frame", "4", "fifo_ready", "0"])
    report = Report()
    assert first_cycle_offers(report, receive_case(), run_with([offer, start]), "B") == ({(2, 4)}, {(2, 4)})
    assert report.failed == 0
    forwarded = disturbed_forwarding(receive_case(), [0.0], offered={(2, 4)}, silent={(2, 4)})
    assert forwarded == {(2, 2)}


def test_receive_offer_in_variant_b_without_its_start_event_fails():
    report = Report()
    first_cycle_offers(report, receive_case(), run_with([(102008.0, "rx2", ["offer", "frame", "4"])]), "B")
    assert report.failed == 1


def test_open_forwarding_fifo_at_a_receive_release_fails():
    offer = (102008.0, "rx2", ["offer", "frame", "4"])
    start = (102016.0, "rx2", ["forward", "frame", "4", "fifo_ready", "1"])
    report = Report()
    offered, closed = first_cycle_offers(report, receive_case(), run_with([offer, start]), "B")
    assert (offered, closed, report.failed) == ({(2, 4)}, set(), 1)
