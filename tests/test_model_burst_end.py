# ---------------------------------------------------------------------------
# test_model_burst_end.py  Burst end on one lane in the reference model
# ---------------------------------------------------------------------------

import pytest

from model.lane import LaneReceiver, RxWord
from model.lane_order import ReceivePath, cross, send
from model.link import RELEASE_1_1, RELEASE_1_2, RELEASE_3_0, RELEASE_3_1, RELEASE_3_2, Deskew

# The smallest marker interval of the interface specification, section 3.3
INTERVAL = 120

# The skew window of section 3.6, and the age past which a held marker's
# wait ends while the other lane is quiet (section 3.6.1)
SKEW_WINDOW = 56
AGE_LIMIT = 60

# The word-level model's hold time of a first word held alone (124 core
# cycles in the design)
HOLD_TIME = 64

WORDS = 700

RELEASES = [RELEASE_1_1, RELEASE_1_2]


def traffic(count=WORDS, first=0):
    """Link words of two data symbols, every symbol different."""
    return [[2 * n, 2 * n + 1] for n in range(first, first + count)]


def marker_cycles(words):
    """PHY word index at which each marker word of a lane comes out."""
    receiver = LaneReceiver()
    cycles = []
    for cycle, word in enumerate(words):
        cycles.extend(cycle for out in receiver.receive(word) if out.marker)
    return cycles


def run(lanes, delays=(0, 0), cuts=(), release=RELEASE_1_2, order=0, tail=4, commands=None):
    """Receive skewed PHY lanes. A cut (PHY lane, first, end) takes the
    lane's burst away from cycle first up to cycle end, and commands maps a
    cycle to the link commands given in it."""
    streams = [[None] * delay + list(words) for words, delay in zip(lanes, delays)]
    length = max(len(s) for s in streams) + tail
    streams = [s + [None] * (length - len(s)) for s in streams]
    for lane, first, end in cuts:
        for cycle in range(first, end):
            streams[lane][cycle] = None

    path = ReceivePath(release)
    for cycle in range(length):
        path.step([s[cycle] for s in streams], order, commands=(commands or {}).get(cycle, ()))
    return path


def never_sent(delivered):
    """Delivered link words that the far end never sent."""
    return [w for w in delivered if len(w) != 2 or w[0] % 2 or w[1] != w[0] + 1]


def restart_of(delivered):
    """First link word delivered after the gap, or None without a gap."""
    index = [w[0] // 2 for w in delivered]
    head = next((n for n, i in enumerate(index) if i != n), len(index))
    return index[head] if head < len(index) else None


def resumes_at(delivered, restart):
    """Every sent word up to the cut, then every word from restart on."""
    index = [w[0] // 2 for w in delivered]
    head = next((n for n, i in enumerate(index) if i != n), len(index))
    return 0 < head <= restart and index[head:] == list(range(restart, WORDS))


def first_whole_sequence(markers, end):
    """Marker of the first alignment sequence that a lane receives whole
    after its cut ends: its two COM COM words come first."""
    return next(n for n, cycle in enumerate(markers) if cycle - 2 >= end)


# ---------------------------------------------------------------------------
# Cut that meets a marker
# ---------------------------------------------------------------------------

# The deskew model's counterexample of the release 1.1 wait: the early lane
# is cut just before an alignment sequence and locks again on the next one,
# while the running lane waits at the marker that the cut lane missed.
def cut_before_second_marker(order):
    far = send(traffic(), 0, marker_interval=INTERVAL)
    marker = marker_cycles(far[0])[1]
    cut = (0, marker - 10, marker + 20)
    if order:
        far, cut = cross(far), (1, marker - 10, marker + 20)
    return far, cross((0, 2)) if order else (0, 2), [cut]


@pytest.mark.parametrize("order", [0, 1])
def test_release_1_1_pairs_markers_one_interval_apart(order):
    far, delays, cuts = cut_before_second_marker(order)
    path = run(far, delays, cuts, RELEASE_1_1, order)
    wrong = never_sent(path.delivered)
    assert len(wrong) > 400
    assert wrong[0][0] // 2 - wrong[0][1] // 2 == INTERVAL
    assert path.link.events == []


@pytest.mark.parametrize("order", [0, 1])
def test_release_1_2_reads_past_aged_marker(order):
    far, delays, cuts = cut_before_second_marker(order)
    path = run(far, delays, cuts, RELEASE_1_2, order)
    assert never_sent(path.delivered) == []
    assert resumes_at(path.delivered, 2 * INTERVAL)
    assert path.link.events == ["realign"]


# A lane reads past its held marker once more than 60 words stand behind
# it while the other lane has no lock, or has lock but has sent no word.
@pytest.mark.parametrize("other_locked", [False, True])
@pytest.mark.parametrize("behind,aligned", [(AGE_LIMIT, True), (AGE_LIMIT + 1, False)])
def test_age_limit_while_other_lane_quiet(other_locked, behind, aligned):
    data = RxWord((0, 1), (0, 2))
    marker = RxWord((1, 0x7C), (1, 0x7C), marker=True)
    deskew = Deskew(RELEASE_1_2)
    deskew.step([None, None], locked=(True, False))

    deskew.step([marker, None], locked=(True, other_locked))
    for _ in range(behind):
        deskew.step([data, None], locked=(True, other_locked))
    deskew.step([None, marker], locked=(True, True))
    assert deskew.aligned == aligned
    assert deskew.events == ([] if aligned else ["realign"])


def test_release_1_1_has_no_age_limit():
    data = RxWord((0, 1), (0, 2))
    marker = RxWord((1, 0x7C), (1, 0x7C), marker=True)
    deskew = Deskew(RELEASE_1_1)
    deskew.step([None, None], locked=(True, False))

    deskew.step([marker, None], locked=(True, False))
    for _ in range(2 * AGE_LIMIT):
        deskew.step([data, None], locked=(True, False))
    deskew.step([None, marker], locked=(True, True))
    assert deskew.aligned
    assert deskew.events == []


# ---------------------------------------------------------------------------
# Cut between markers
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("release", RELEASES)
def test_short_cut_drops_words_without_event(release):
    far = send(traffic(), 0, marker_interval=INTERVAL)
    marker = marker_cycles(far[0])[1]

    # 30 words after the first alignment sequence, back long before the next
    path = run(far, (0, 6), [(0, marker + 10, marker + 40)], release)
    assert never_sent(path.delivered) == []
    assert resumes_at(path.delivered, 2 * INTERVAL)
    assert path.link.events == []


# ---------------------------------------------------------------------------
# Long cut
# ---------------------------------------------------------------------------

# Release 1.2 reads past each of the running lane's markers 1 to 3 once it
# is more than 60 words old. Release 1.1 holds the running lane
# at its marker until its buffers overflow, twice, and the cut lane, back
# on marker 4, waits it out while the running lane discards up to marker 5.
@pytest.mark.parametrize("release,restart,events", [
    (RELEASE_1_2, 4, ["realign"] * 3),
    (RELEASE_1_1, 5, ["realign", "rx_overflow"] * 2 + ["realign", "marker_error"]),
])
def test_long_cut(release, restart, events):
    far = send(traffic(), 0, marker_interval=INTERVAL)
    markers = marker_cycles(far[0])

    path = run(far, (0, 6), [(1, markers[1] - 20, markers[4] - 30)], release)
    assert never_sent(path.delivered) == []
    assert resumes_at(path.delivered, restart * INTERVAL)
    assert path.link.events == events


# ---------------------------------------------------------------------------
# Wire back against the running lane's next marker
# ---------------------------------------------------------------------------

# The cut lane is late by 40 words. Its wire comes back before the running
# lane's marker 2, after it but before the cut lane's own alignment
# sequence 2, or after that sequence. Only in the last case is the running
# lane's marker more than 60 words old when the cut lane's first word comes.
@pytest.mark.parametrize("back,release,restart,events", [
    (-10, RELEASE_1_1, 2, []),
    (-10, RELEASE_1_2, 2, []),
    (20, RELEASE_1_1, 2, []),
    (20, RELEASE_1_2, 2, []),
    (45, RELEASE_1_1, 4, ["realign", "rx_overflow", "realign", "marker_error"]),
    (45, RELEASE_1_2, 3, ["realign"]),
])
def test_wire_back_against_running_marker(back, release, restart, events):
    far = send(traffic(), 0, marker_interval=INTERVAL)
    markers = marker_cycles(far[0])
    skew = 40

    path = run(far, (0, skew), [(1, markers[1] + skew + 30, markers[2] + back)], release)
    assert never_sent(path.delivered) == []
    assert resumes_at(path.delivered, restart * INTERVAL)
    assert path.link.events == events


# ---------------------------------------------------------------------------
# Both lanes cut
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("release", RELEASES)
def test_both_lanes_cut_together_as_burst_end(release):
    far = send(traffic(), 0, marker_interval=INTERVAL)
    markers = marker_cycles(far[0])
    cuts = [(lane, markers[1] + 20, markers[2] - 30) for lane in (0, 1)]

    path = run(far, (0, 4), cuts, release)
    assert never_sent(path.delivered) == []
    assert resumes_at(path.delivered, 2 * INTERVAL)
    assert path.link.events == []


# Lane 0 is back in time for the second alignment sequence, lane 1 only for
# the third. Lane 0's marker 2 is more than 60 words old when lane 1's
# marker 3 arrives.
@pytest.mark.parametrize("release", RELEASES)
def test_both_lanes_cut_lock_on_different_sequences(release):
    far = send(traffic(), 0, marker_interval=INTERVAL)
    markers = marker_cycles(far[0])
    cuts = [(0, markers[1] + 20, markers[2] - 10), (1, markers[1] + 40, markers[2] + 20)]

    path = run(far, (0, 4), cuts, release)
    if release == RELEASE_1_1:
        assert never_sent(path.delivered)
        return
    assert never_sent(path.delivered) == []
    assert resumes_at(path.delivered, 3 * INTERVAL)
    assert path.link.events == ["realign"]


# The deskew model's counterexample without the lock gate: lane 1 is cut
# before marker 1, lane 0 holds marker 1 when its own cut takes its lock 35
# words later, and both come back together before alignment sequence 2.
@pytest.mark.parametrize("release", RELEASES)
def test_marker_held_when_own_lock_fell(release):
    far = send(traffic(), 0, marker_interval=INTERVAL)
    markers = marker_cycles(far[0])
    back = markers[2] - 20
    cuts = [(1, markers[1] - 30, back), (0, markers[1] + 5, back)]

    path = run(far, (0, 0), cuts, release)
    if release == RELEASE_1_1:
        wrong = never_sent(path.delivered)
        assert wrong
        assert wrong[0][1] // 2 - wrong[0][0] // 2 == INTERVAL
        return
    assert never_sent(path.delivered) == []
    assert resumes_at(path.delivered, 2 * INTERVAL)
    assert path.link.events == []


# The deskew model's counterexample of a first word kept across its own
# lane's loss of lock without a bound: both lanes are cut while the early
# lane holds the burst's first marker and the late lane's has not come. Both
# lock again on the first alignment sequence, whose marker the held first
# word must not meet.
@pytest.mark.parametrize("release", [RELEASE_1_2, RELEASE_3_0])
@pytest.mark.parametrize("skew", [20, 40, SKEW_WINDOW])
@pytest.mark.parametrize("at,length", [(5, 5), (10, 30), (20, 30), (30, 60)])
def test_both_lanes_cut_while_first_marker_held(release, skew, at, length):
    far = send(traffic(), 0, marker_interval=INTERVAL)
    first = marker_cycles(far[1])[0] + at
    cuts = [(lane, first, first + length) for lane in (0, 1)]

    path = run(far, (skew, 0), cuts, release)
    index = [w[0] // 2 for w in path.delivered]
    head = index.index(INTERVAL)
    assert index == list(range(head)) + list(range(INTERVAL, WORDS))
    assert set(path.link.events) <= {"realign"}


# ---------------------------------------------------------------------------
# Skew window
# ---------------------------------------------------------------------------

# The running lane is 56 words late or early with M = 120 and no skip
# words, and the other lane is cut for 12 or 58 words (20 or 100 ns) at
# every third phase of one interval on the line. The link aligns on the cut
# lane's first marker j, or on j + 1 or j + 2 after a marker_error.
@pytest.mark.parametrize("late", [True, False])
@pytest.mark.parametrize("length", [12, 58])
def test_cut_with_running_lane_at_skew_limit(late, length):
    far = send(traffic(), 0, marker_interval=INTERVAL)
    markers = marker_cycles(far[0])
    delays = (SKEW_WINDOW, 0) if late else (0, SKEW_WINDOW)

    for phase in range(0, INTERVAL + 3, 3):
        first = markers[1] + delays[1] + 30 + phase
        path = run(far, delays, [(1, first, first + length)])
        back = first_whole_sequence([c + delays[1] for c in markers], first + length)
        later = restart_of(path.delivered) // INTERVAL - back
        assert never_sent(path.delivered) == [], phase
        assert later in (0, 1, 2), phase
        assert later == 0 or "marker_error" in path.link.events, phase
        assert set(path.link.events) <= {"realign", "marker_error"}, phase


# The same sweep finds the phases at which the release 1.1 wait pairs
# markers one interval apart.
def test_cut_with_running_lane_at_skew_limit_release_1_1():
    far = send(traffic(), 0, marker_interval=INTERVAL)
    markers = marker_cycles(far[0])
    delays = (SKEW_WINDOW, 0)

    failing = 0
    for phase in range(0, INTERVAL + 3, 3):
        first = markers[1] + 30 + phase
        path = run(far, delays, [(1, first, first + 12)], RELEASE_1_1)
        failing += bool(never_sent(path.delivered))
    assert failing > 0


# ---------------------------------------------------------------------------
# Normal burst end
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("order", [0, 1])
@pytest.mark.parametrize("skew", [0, 17, SKEW_WINDOW])
@pytest.mark.parametrize("late", [0, 1])
def test_burst_end_in_skew_window_unchanged(order, skew, late):
    first = send(traffic(300), order, skip_interval=13, marker_interval=INTERVAL)
    second = send(traffic(300), order, skip_interval=13, marker_interval=INTERVAL)
    lanes = [one + [None] * 70 + two for one, two in zip(first, second)]
    delays = [0, 0]
    delays[late] = skew

    paths = [run(lanes, delays, release=release, order=order) for release in RELEASES]
    assert paths[0].delivered == paths[1].delivered == traffic(300) + traffic(300)
    assert paths[0].link.events == paths[1].link.events == []


# A realign command 5 words before the last alignment sequence leaves the
# link searching when the early lane's burst ends, 20 words after that
# sequence and 20 words before the late lane's marker arrives. Release 1.2
# reads past the early lane's held marker once its lock falls and drops
# the burst up to its end. Release 1.1 keeps the marker and delivers the
# last 20 words. Both align on the next burst.
@pytest.mark.parametrize("release", RELEASES)
def test_burst_end_while_searching(release):
    first = send(traffic(260), 0, marker_interval=INTERVAL)
    second = send(traffic(100), 0, marker_interval=INTERVAL)
    lanes = [one + [None] * 100 + two for one, two in zip(first, second)]
    last = marker_cycles(first[0])[2]

    path = run(lanes, (0, 40), release=release, commands={last - 5: ("realign",)})
    index = [w[0] // 2 for w in path.delivered]
    tail = list(range(2 * INTERVAL, 260)) if release == RELEASE_1_1 else []
    cut = next(n for n, i in enumerate(index) if i != n)
    assert cut < 2 * INTERVAL
    assert index[cut:] == tail + list(range(100))
    assert path.link.events == ["realign"]


# ---------------------------------------------------------------------------
# Bursts closer together than the lane skew
# ---------------------------------------------------------------------------

# Two bursts of 300 words, the second after a few idle words, with the
# marker interval M = 150. The first burst ends with an alignment sequence,
# whose marker word lane `lose` misses.
def close_bursts(skew, gap, lose, release):
    first = send(traffic(300), 0, marker_interval=150)
    second = send(traffic(300, 300), 0, marker_interval=150)
    lanes = []
    for lane in (0, 1):
        words = list(first[lane])
        if lane == lose:
            words[-1] = None
        lanes.append(words + [None] * gap + second[lane])
    return run(lanes, (skew, 0), release=release)


# Release 3.0 delivers every pair of the first burst and aligns on the
# second burst's own marker, without an event
@pytest.mark.parametrize("skew", [0, 10, 25, 45, SKEW_WINDOW])
@pytest.mark.parametrize("gap", [2, 8, 20])
@pytest.mark.parametrize("lose", [0, 1])
def test_close_burst_aligns_on_its_own_marker(skew, gap, lose):
    path = close_bursts(skew, gap, lose, RELEASE_3_0)
    assert path.delivered == traffic(600)
    assert path.link.events == []


# Release 1.2 pairs the early lane's new marker with the late lane's last
# old marker and drops the second burst up to its next marker
def test_release_1_2_loses_close_burst_marker():
    path = close_bursts(25, 8, 1, RELEASE_1_2)
    assert path.delivered == traffic(300) + traffic(150, 450)
    assert path.link.events == ["realign", "marker_error"]


# A long burst, a burst of `length` words after 30 idle words, and another
# long burst `gap` idle words later, with S = 19 and M = 0
def short_burst(skew, length, gap, release):
    bursts = [send(traffic(300), 0, skip_interval=19),
              send(traffic(length, 300), 0, skip_interval=19),
              send(traffic(300, 300 + length), 0, skip_interval=19)]
    lanes = [a + [None] * 30 + b + [None] * gap + c for a, b, c in zip(*bursts)]
    return run(lanes, (skew, 0), release=release)


# Release 3.0 pairs no symbols of two link words and delivers the last
# burst whole. The short burst may be dropped.
@pytest.mark.parametrize("skew", [20, 46, SKEW_WINDOW])
@pytest.mark.parametrize("length", [1, 5, 20, 26])
@pytest.mark.parametrize("gap", [4, 7])
def test_short_burst_never_pairs_across_bursts(skew, length, gap):
    path = short_burst(skew, length, gap, RELEASE_3_0)
    last = traffic(300, 300 + length)
    assert never_sent(path.delivered) == []
    assert path.delivered[-300:] == last
    assert set(w[0] // 2 for w in path.delivered[:-300]) <= set(range(300 + length))
    assert path.link.events == []


# Release 1.2 pairs the short burst's marker on the late lane with the
# next burst's marker on the early lane
def test_release_1_2_pairs_short_burst_with_next():
    path = short_burst(46, 20, 4, RELEASE_1_2)
    assert len(never_sent(path.delivered)) == 20
    assert path.link.events == ["realign", "marker_error"]


# ---------------------------------------------------------------------------
# A short burst that one lane misses, and burst ends at a large skew
# ---------------------------------------------------------------------------

# A long burst, a short burst of `length` words after 30 idle words that
# lane `lose` misses entirely, its burst flag low from before its sync
# pattern to its end, and the next burst after `gap` idle words, with lane 1
# `skew` words late and M = 0
def missed_burst(skew, length, gap, release, lose=1):
    bursts = [send(traffic(300), 0),
              send(traffic(length, 300), 0),
              send(traffic(300, 300 + length), 0)]
    lanes = [a + [None] * 30 + b + [None] * gap + c for a, b, c in zip(*bursts)]
    delays = (0, skew)
    first = len(bursts[0][lose]) + 30 + delays[lose]
    cut = (lose, first, first + len(bursts[1][lose]))
    return run(lanes, delays, [cut], release=release)


def missed_distance(skew, length, gap, lose=1):
    """Steps from the other lane's first word of the missed burst to the
    missing lane's first word of the next burst."""
    words = len(send(traffic(length, 300), 0)[lose])
    return words + gap + (skew if lose else -skew)


def crosses_bursts(word, length):
    """A delivered link word with one symbol of the short burst and one of
    the next burst."""
    index = sorted((word[0] // 2, word[1] // 2))
    return 300 <= index[0] < 300 + length <= index[1]


# Release 3.1's skew rule drops the short burst and aligns the next burst on
# its own markers, without an event
@pytest.mark.parametrize("skew", [0, 9, 22, 40])
@pytest.mark.parametrize("length", [8, 11, 20, 40])
@pytest.mark.parametrize("gap", [2, 7, 12])
def test_release_3_1_drops_missed_short_burst(skew, length, gap):
    path = missed_burst(skew, length, gap, RELEASE_3_1)
    assert never_sent(path.delivered) == []
    assert path.delivered == traffic(300) + traffic(300, 300 + length)
    assert path.link.events == []


# Release 3.0 pairs the early lane's held first word of the short burst
# with the late lane's first word of the next burst
def test_release_3_0_pairs_missed_burst_with_next():
    path = missed_burst(22, 11, 7, RELEASE_3_0)
    assert len(never_sent(path.delivered)) > 0


# Release 3.2 takes the fault-free reading. The held first word of the short
# burst pairs with the missing lane's first word of the next burst when that
# comes within the hold time, whichever lane misses the burst, and the link
# then realigns. Otherwise the held first word is read past and the short
# burst is dropped without an event.
@pytest.mark.parametrize("lose,skew", [(1, 0), (1, 9), (1, 22), (1, 40), (0, 0), (0, 22), (0, 56)])
@pytest.mark.parametrize("length", [8, 20, 40, 60])
@pytest.mark.parametrize("gap", [2, 12])
def test_missed_short_burst_pairs_with_next_within_hold_time(lose, skew, length, gap):
    path = missed_burst(skew, length, gap, RELEASE_3_2, lose)
    delivered = path.delivered
    if missed_distance(skew, length, gap, lose) > HOLD_TIME:
        assert delivered == traffic(300) + traffic(300, 300 + length)
        assert path.link.events == []
        return
    wrong = never_sent(delivered)
    assert delivered[:300] == traffic(300)
    assert wrong == delivered[300:]
    assert all(crosses_bursts(word, length) for word in wrong)
    assert set(path.link.events) == {"realign", "marker_error"}


# Bursts of 20 to 800 words with lane 1 early by 47 words and M = 280, every
# other one followed by a gap of 2 to 8 idle words: each burst end within
# the skew window follows section 3.6, with every word delivered and no
# event
@pytest.mark.parametrize("release", [RELEASE_3_1, RELEASE_3_2])
@pytest.mark.parametrize("gap", [2, 4, 8])
@pytest.mark.parametrize("length", [20, 133, 582, 800])
def test_burst_end_at_large_skew_sets_no_event(release, gap, length):
    lengths = [length, 300, length, 450]
    lanes = [[], []]
    first = 0
    for n, count in enumerate(lengths):
        burst = send(traffic(count, first), 0, marker_interval=280)
        first += count
        for lane in (0, 1):
            lanes[lane] += burst[lane] + [None] * (gap if n % 2 == 0 else 40)
    path = run(lanes, (47, 0), release=release)
    assert path.delivered == traffic(first)
    assert path.link.events == []


# ---------------------------------------------------------------------------
# Skew of each burst, and a flush past a lane's new first word
# ---------------------------------------------------------------------------

# A burst at `old` words of skew, a burst of `length` words after 40 idle
# words and the next burst `gap` idle words later, with S = 19 and M = 0.
# The last two come at a new skew with lane `late` late, so that the late
# lane's first word of the short burst comes `old` words after the early
# lane's first word of the next burst. The line has no fault.
def skew_change(old, length, gap, late, release):
    bursts = [send(traffic(300), 0, skip_interval=19),
              send(traffic(length, 300), 0, skip_interval=19),
              send(traffic(300, 300 + length), 0, skip_interval=19)]
    new = len(bursts[1][0]) + gap + old
    lanes = []
    for lane in (0, 1):
        idle = 40 + (new - old if lane == late else 0)
        lanes.append(bursts[0][lane] + [None] * idle + bursts[1][lane] + [None] * gap + bursts[2][lane])
    delays = [0, 0]
    delays[late] = old
    return new, run(lanes, delays, release=release)


# Release 3.2 holds the early lane's first word of the short burst for its
# partner, which comes within the skew window and the hold time, so the
# short burst is aligned on its own markers
@pytest.mark.parametrize("late", [0, 1])
@pytest.mark.parametrize("old", [3, 9])
@pytest.mark.parametrize("length", [1, 5, 12, 20])
@pytest.mark.parametrize("gap", [4, 7])
def test_short_burst_at_new_skew_aligns_on_own_markers(late, old, length, gap):
    new, path = skew_change(old, length, gap, late, RELEASE_3_2)
    assert new <= SKEW_WINDOW
    assert path.delivered == traffic(600 + length)
    assert path.link.events == []


# Release 3.1 takes the short burst for one that the late lane missed: the
# early lane's held first word gives way to its first word of the next
# burst, which pairs with the late lane's first word of the short burst
@pytest.mark.parametrize("late", [0, 1])
@pytest.mark.parametrize("old", [3, 9])
@pytest.mark.parametrize("length", [1, 5, 12, 20])
@pytest.mark.parametrize("gap", [4, 7])
def test_release_3_1_pairs_short_burst_at_new_skew_with_next(late, old, length, gap):
    _, path = skew_change(old, length, gap, late, RELEASE_3_1)
    wrong = never_sent(path.delivered)
    assert len(wrong) == length
    assert all(crosses_bursts(word, length) for word in wrong)
    assert "marker_error" in path.link.events


# The design's late lane, cut for a few words at a large skew, read past its
# words until its read reached the first word that came after its lock
# returned. An overflow of the early lane as the alignment ended discarded
# that word, so the read-past lasted to the end of the burst. The model has
# no elastic buffers and ends an alignment at once, so there a searching
# lane reads its new first word as it arrives. Only a lane cut while the
# link is aligned, which locks again before its words run out, has its new
# first word waiting in its deskew buffer. The test takes that lane, the
# early one, cut for 2 or 12 words ahead of alignment sequence 2, and gives
# an overflow two cycles after its marker 2 arrives, with S = 140.
FLUSH_WORDS = 1200


@pytest.mark.parametrize("interval", [162, 293])
@pytest.mark.parametrize("skew", [50, 56])
@pytest.mark.parametrize("length", [2, 12])
def test_flush_past_new_first_word_ends_read_past(interval, skew, length):
    far = send(traffic(FLUSH_WORDS), 0, skip_interval=140, marker_interval=interval)
    markers = marker_cycles(far[0])
    first = markers[2] - 10 - length
    cuts = [(0, first, first + length)]
    flush = {markers[2] + 2: ("overflow",)}
    paths = [run(far, (0, skew), cuts, release, commands=flush) for release in (RELEASE_3_2, RELEASE_3_1)]

    # Release 3.2 ends the read-past with the flush. The late lane's marker 2
    # has lost its partner, so the link aligns on marker 3.
    index = [w[0] // 2 for w in paths[0].delivered]
    head = index.index(3 * interval)
    assert never_sent(paths[0].delivered) == []
    assert index[head:] == list(range(3 * interval, FLUSH_WORDS))
    assert paths[0].link.events == ["realign", "rx_overflow", "realign", "marker_error"]

    # Release 3.1 reads past every marker of the cut lane to the burst's
    # end, and the late lane's wait ends with marker_error each interval
    assert never_sent(paths[1].delivered) == []
    assert restart_of(paths[1].delivered) is None
    assert len(paths[1].delivered) < 2 * interval
    assert paths[1].link.events.count("marker_error") >= (FLUSH_WORDS - 3 * interval) // interval
