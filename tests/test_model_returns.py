# ---------------------------------------------------------------------------
# test_model_returns.py  Lane returns near a burst end in the reference model
# ---------------------------------------------------------------------------

import pytest

from model.lane_order import ReceivePath, send
from model.link import RELEASE_3_2, RELEASE_3_3, is_control
from test_model_burst_end import INTERVAL, marker_cycles, never_sent, run, skew_change, traffic

SKEWS = [12, 34, 56]
DISTANCES = [1, 3, 7, 12, 30]

# words of the burst after the faulty one
NEXT = 300

# idle words between the two bursts
GAP = 4

# PHY words that are no code group, two more than the loss of lock needs
ERROR_WORDS = 6


def two_bursts(skew, late, distance, gap=GAP):
    """PHY lanes of two bursts with lane `late` `skew` words late and
    M = 120. The first burst ends `distance` words after its third
    alignment sequence, marker j. Returns the lanes and the cycle at which
    the early lane's marker j arrives."""
    first = send(traffic(2 * INTERVAL + distance), 0, marker_interval=INTERVAL)
    second = send(traffic(NEXT, 2 * INTERVAL + distance), 0, marker_interval=INTERVAL)
    lanes = []
    for lane in (0, 1):
        delay = skew if lane == late else 0
        lanes.append([None] * delay + first[lane] + [None] * gap + second[lane])
    return lanes, marker_cycles(first[0])[2]


def receive(lanes, release, errors=(), reset=None, cuts=()):
    """Receive PHY lanes. An error run or a cut (PHY lane, first, end)
    replaces the lane's words by invalid code groups or takes its burst
    away, and reset (PHY lane, cycle) resets that lane's receive side."""
    length = max(len(words) for words in lanes) + 4
    streams = [list(words) + [None] * (length - len(words)) for words in lanes]
    for lane, first, end in cuts:
        streams[lane][first:end] = [None] * (end - first)
    for lane, first, end in errors:
        streams[lane][first:end] = [0] * (end - first)

    path = ReceivePath(release)
    for cycle in range(length):
        resets = [reset == (lane, cycle) for lane in (0, 1)]
        path.step([words[cycle] for words in streams], 0, lane_resets=resets)
    return path


def lane_fault(lanes, lane, cycle, fault, release):
    """Loss of lock or receive reset of one lane at a cycle"""
    if fault == "lock":
        return receive(lanes, release, errors=[(lane, cycle, cycle + ERROR_WORDS)])
    return receive(lanes, release, reset=(lane, cycle))


def word_pairs(path):
    """Link word index of each lane's symbol in every delivered word, less
    the words that carry ERR from the faulty lane's last words"""
    return [(w[0] // 2, w[1] // 2) for w in path.delivered if not any(is_control(s) for s in w)]


def resumes_at(pairs, restart, end):
    """Every sent word up to the fault, then every word from restart to end"""
    index = [pair[0] for pair in pairs]
    head = next((n for n, i in enumerate(index) if i != n), len(index))
    whole = all(pair[0] == pair[1] for pair in pairs)
    return whole and 0 < head <= restart and index[head:] == list(range(restart, end))


def pairs_across(pairs, late, distance):
    """The late lane's word after marker j delivered with the early lane's
    first word of the next burst"""
    expected = [2 * INTERVAL + distance] * 2
    expected[late] = 2 * INTERVAL
    return tuple(expected) in pairs


def total(distance):
    return 2 * INTERVAL + distance + NEXT


# ---------------------------------------------------------------------------
# Early lane loses lock or is reset
# ---------------------------------------------------------------------------

# The early lane loses its lock or has its receive side reset 20 words ahead
# of marker j, and locks again on j's alignment sequence. Its first word j
# is pending for s - 5 words, and the late lane's j, which comes s words
# after it, pairs with it. The model's late lane reads its j before its lock
# falls at every distance, so the model aligns on j also 1 and 3 words
# before the burst end, where the design's lock status falls first and the
# rest of the burst is dropped. The model has no read-past count after the
# flush, so release 3.2 gives the same words here.
@pytest.mark.parametrize("fault", ["lock", "reset"])
@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("skew", SKEWS)
@pytest.mark.parametrize("distance", DISTANCES)
def test_early_lane_fault_aligns_on_marker_j(fault, lane, skew, distance):
    lanes, marker = two_bursts(skew, 1 - lane, distance)
    path = lane_fault(lanes, lane, marker - 20, fault, RELEASE_3_3)
    pairs = word_pairs(path)
    assert never_sent(path.delivered) == []
    assert resumes_at(pairs, 2 * INTERVAL, total(distance))
    assert path.link.events == ["realign"]


# ---------------------------------------------------------------------------
# Late lane loses lock or is reset
# ---------------------------------------------------------------------------

# The late lane's fault comes 20 words ahead of the early lane's marker j.
# The early lane holds j with its lock up until its burst ends, so the link
# aligns on j when the late lane's j comes by then, that is when the
# distance is at least the skew. Otherwise the early lane has read past its
# j at its lock fall, and the late lane's j, of the aligned burst, gives way
# to the early lane's first word of the next burst, which is of a later
# burst.
@pytest.mark.parametrize("fault", ["lock", "reset"])
@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("skew", SKEWS)
@pytest.mark.parametrize("distance", DISTANCES)
def test_late_lane_fault_aligns_on_j_or_drops_rest(fault, lane, skew, distance):
    lanes, marker = two_bursts(skew, lane, distance)
    path = lane_fault(lanes, lane, marker - 20, fault, RELEASE_3_3)
    pairs = word_pairs(path)
    restart = 2 * INTERVAL if distance >= skew else 2 * INTERVAL + distance
    assert resumes_at(pairs, restart, total(distance))
    assert set(path.link.events) <= {"realign", "code_error"}


# Release 3.2 pairs the late lane's j with the early lane's first word of the
# next burst
@pytest.mark.parametrize("fault", ["lock", "reset"])
@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("skew,distance", [(s, d) for s in SKEWS for d in DISTANCES if d < s])
def test_release_3_2_pairs_late_lane_j_with_next_burst(fault, lane, skew, distance):
    lanes, marker = two_bursts(skew, lane, distance)
    path = lane_fault(lanes, lane, marker - 20, fault, RELEASE_3_2)
    assert pairs_across(word_pairs(path), lane, distance)


# ---------------------------------------------------------------------------
# Long cut of the late lane up to the last alignment sequence
# ---------------------------------------------------------------------------

# The late lane is cut for 98 words and locks again on the burst's last
# alignment sequence, so its first word is marker j. The burst ends a few
# words after j and the next burst follows 2 or 40 idle words later. The
# early lane's burst has ended before the late lane's j arrives.
def long_cut(lane, skew, distance, gap, release):
    lanes, marker = two_bursts(skew, lane, distance, gap)
    back = marker + skew - 2
    return receive(lanes, release, cuts=[(lane, back - 98, back)])


# Release 3.3 drops the rest of the burst and delivers the next one whole
@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("skew", SKEWS)
@pytest.mark.parametrize("distance", [1, 3, 7])
@pytest.mark.parametrize("gap", [2, 40])
def test_long_cut_of_late_lane_never_pairs_two_bursts(lane, skew, distance, gap):
    path = long_cut(lane, skew, distance, gap, RELEASE_3_3)
    assert never_sent(path.delivered) == []
    assert resumes_at(word_pairs(path), 2 * INTERVAL + distance, total(distance))
    assert set(path.link.events) <= {"realign"}


# Release 3.2 pairs j with the early lane's first word of the next burst
@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("skew", SKEWS)
@pytest.mark.parametrize("distance", [1, 3, 7])
@pytest.mark.parametrize("gap", [2, 40])
def test_release_3_2_pairs_cut_lane_j_with_next_burst(lane, skew, distance, gap):
    path = long_cut(lane, skew, distance, gap, RELEASE_3_2)
    assert pairs_across(word_pairs(path), lane, distance)


# ---------------------------------------------------------------------------
# Cut of the early lane through the burst end
# ---------------------------------------------------------------------------

# The early lane is cut from 60 words ahead of the burst's last marker i to
# its burst end, so the alignment ends and the late lane holds its i. The
# early lane locks again on the next burst, whose marker m is its first
# word. The late lane's lock falls while m is pending or before m comes, so
# m is of a later burst, and the late lane reads past i while m is pending
# or at its own lock fall.
def cut_through_end(lane, skew, distance, gap, release):
    lanes, marker = two_bursts(skew, 1 - lane, distance, gap)
    end = len(send(traffic(2 * INTERVAL + distance), 0, marker_interval=INTERVAL)[lane])
    return receive(lanes, release, cuts=[(lane, marker - 60, end)])


# Release 3.3 drops the rest of the ended burst and aligns the next burst on m
@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("skew", SKEWS)
@pytest.mark.parametrize("distance", [1, 3, 7])
@pytest.mark.parametrize("gap", [2, 12])
def test_cut_of_early_lane_through_burst_end(lane, skew, distance, gap):
    path = cut_through_end(lane, skew, distance, gap, RELEASE_3_3)
    assert never_sent(path.delivered) == []
    assert resumes_at(word_pairs(path), 2 * INTERVAL + distance, total(distance))
    assert set(path.link.events) <= {"realign"}


# Release 3.2 pairs i with m when m comes before the late lane's burst ends
@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("skew", [34, 56])
@pytest.mark.parametrize("distance", [1, 3, 7])
@pytest.mark.parametrize("gap", [2, 12])
def test_release_3_2_pairs_held_marker_with_next_burst(lane, skew, distance, gap):
    path = cut_through_end(lane, skew, distance, gap, RELEASE_3_2)
    assert pairs_across(word_pairs(path), 1 - lane, distance)


# ---------------------------------------------------------------------------
# Bursts without fault
# ---------------------------------------------------------------------------

# A burst of `length` words with lane 1 early by 47 words and M = 280, then
# a burst of 300 words `gap` idle words after the later end, at a new skew
# with lane `late` late
@pytest.mark.parametrize("length", [133, 582])
@pytest.mark.parametrize("skew", [0, 12, 34, 56])
@pytest.mark.parametrize("late", [0, 1])
@pytest.mark.parametrize("gap", [2, 8])
def test_burst_end_at_skew_47_then_new_skew(length, skew, late, gap):
    first = send(traffic(length), 0, marker_interval=280)
    second = send(traffic(NEXT, length), 0, marker_interval=280)
    ends = [len(first[0]) + 47, len(first[1])]
    start = max(ends) + gap
    lanes = []
    for lane in (0, 1):
        delay = 47 if lane == 0 else 0
        idle = start + (skew if lane == late else 0) - ends[lane]
        lanes.append([None] * delay + first[lane] + [None] * idle + second[lane])
    path = run(lanes, release=RELEASE_3_3)
    assert path.delivered == traffic(length + NEXT)
    assert path.link.events == []


# The short burst at a new skew of the release 3.2 cases aligns on its own
# markers
@pytest.mark.parametrize("late", [0, 1])
@pytest.mark.parametrize("old", [3, 9])
@pytest.mark.parametrize("length", [1, 5, 12, 20])
@pytest.mark.parametrize("gap", [4, 7])
def test_short_burst_at_new_skew_unchanged(late, old, length, gap):
    _, path = skew_change(old, length, gap, late, RELEASE_3_3)
    assert path.delivered == traffic(600 + length)
    assert path.link.events == []
