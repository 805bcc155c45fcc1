# ---------------------------------------------------------------------------
# test_model_link.py  Striping, alignment and PACP of the reference model
# ---------------------------------------------------------------------------

import random

import pytest

from model.channel import receive, send, symbols_of
from model.code8b10b import MRK, encode
from model.link import MARKER_WAIT, PWR_REQ, control_symbol, frame_symbols, stripe


def random_items(rng, count):
    items = []
    sent = []
    for _ in range(count):
        draw = rng.random()
        if draw < 0.1:
            items.append(None)
            continue
        if draw < 0.15:
            items.append(("frame", 9, [rng.randrange(1 << 16) for _ in range(rng.randrange(5))]))
            continue
        symbols = [rng.randrange(1 << 16)]
        if draw < 0.9:
            symbols.append(control_symbol(rng.choice((0x5C, 0xDC, 0xF7, 0xFD)), rng.randrange(256)))
        items.append(symbols)
        sent.extend(symbols)
    return items, sent


# ---------------------------------------------------------------------------
# Striping
# ---------------------------------------------------------------------------

def test_single_symbol_goes_to_even_lane():
    even, odd = stripe([[0x1234], None])
    assert even[0] == ((0, 0x12), (0, 0x34))
    assert odd[0] == ((1, 0x9C), (0, 0x00))
    assert even[1] == odd[1] == odd[0]


def test_reserved_control_symbol_dropped():
    even, odd = stripe([[control_symbol(0x7C), 0x0102], [control_symbol(0xBC)]])
    assert len(even) == 1
    assert even[0] == ((0, 0x01), (0, 0x02))
    assert odd[0] == ((1, 0x9C), (0, 0x00))


# ---------------------------------------------------------------------------
# Round trips through both lanes
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("delays,offsets", [
    ((0, 0), (0, 0)),
    ((0, 3), (5, 10)),
    ((17, 0), (19, 2)),
    ((0, 40), (10, 10)),
    ((MARKER_WAIT - 1, 0), (1, 8)),
])
def test_round_trip_with_skew(delays, offsets):
    rng = random.Random(sum(delays) * 31 + sum(offsets))
    items, sent = random_items(rng, 300)
    lanes = send(items, skip_interval=13, marker_interval=29)
    words, link, _ = receive(lanes, delays, offsets)
    assert symbols_of(words) == sent
    assert all(1 <= len(w) <= 2 for w in words)
    assert "realign" not in link.events
    assert link.events.count("pacp_rx") == sum(1 for i in items if isinstance(i, tuple))


def test_skew_past_marker_wait():
    rng = random.Random(1)
    items, _ = random_items(rng, 200)
    lanes = send(items)
    words, link, _ = receive(lanes, (0, MARKER_WAIT + 2))
    assert "marker_error" in link.events
    assert words == []


def test_marker_code_error_realigns():
    rng = random.Random(2)
    items, sent = random_items(rng, 100)
    lanes = send(items, marker_interval=20)

    # break the first code group of the second marker on the odd lane
    marker = 8 + 1 + 20 + 2
    lanes[1][marker] &= ~0x3FF
    assert lanes[0][marker] & 0x3FF in (encode(MRK, 0)[0], encode(MRK, 1)[0])
    words, link, _ = receive(lanes)
    assert link.events.count("marker_error") == 1
    assert set(symbols_of(words)) <= set(sent)
    assert symbols_of(words)[-20:] == sent[-20:]


def marker_disparity(word, group):
    """Put a disparity error alone into one code group of a MRK MRK word.

    The second K28.3 sent from the first one's column is valid but has the
    wrong disparity. Swapping the two halves puts the error in the first
    code group, and the second then matches the disparity it leaves.
    """
    first = word & 0x3FF
    second = word >> 10
    if group == 0:
        return second | first << 10
    return first | first << 10


@pytest.mark.parametrize("lane,group", [(0, 0), (0, 1), (1, 0), (1, 1)])
def test_marker_disparity_error_realigns(lane, group):
    rng = random.Random(3 + 2 * lane + group)
    items, sent = random_items(rng, 100)
    lanes = send(items, marker_interval=20)

    marker = 8 + 1 + 20 + 2
    assert {lanes[lane][marker] & 0x3FF, lanes[lane][marker] >> 10} == {encode(MRK, 0)[0], encode(MRK, 1)[0]}
    lanes[lane][marker] = marker_disparity(lanes[lane][marker], group)
    words, link, receivers = receive(lanes)
    assert link.events.count("marker_error") == 1
    assert "code_error" not in link.events
    assert set(symbols_of(words)) <= set(sent)
    assert symbols_of(words)[-20:] == sent[-20:]
    assert len(symbols_of(words)) < len(sent)


@pytest.mark.parametrize("lane,group", [(0, 0), (0, 1), (1, 0), (1, 1)])
def test_burst_marker_disparity_error_waits_for_next(lane, group):
    rng = random.Random(9 + 2 * lane + group)
    items, sent = random_items(rng, 300)
    lanes = send(items, marker_interval=120)

    # the burst's own marker word; the link aligns on the first alignment
    # sequence and delivers every symbol from there
    lanes[lane][8] = marker_disparity(lanes[lane][8], group)
    words, link, _ = receive(lanes)
    assert "marker_error" in link.events
    assert "pacp_crc_error" not in link.events
    received = symbols_of(words)
    assert len(sent) // 2 < len(received) < len(sent)
    assert received == sent[len(sent) - len(received):]


def test_marker_on_one_lane_only():
    rng = random.Random(4)
    items, sent = random_items(rng, 120)
    lanes = send(items, marker_interval=30)

    # the odd lane gains one word ahead of its second alignment sequence
    lanes[1] = lanes[1][:20] + lanes[1][19:20] + lanes[1][20:]
    words, link, _ = receive(lanes)
    assert "marker_error" in link.events
    received = symbols_of(words)
    assert received[-40:] == sent[-40:]


def test_realign_command_drops_until_next_marker():
    rng = random.Random(6)
    items, sent = random_items(rng, 120)
    lanes = send(items, marker_interval=50)
    words, link, _ = receive(lanes, commands={40: {"realign"}})
    received = symbols_of(words)
    assert link.events.count("realign") == 1
    assert len(received) < len(sent)

    # delivery restarts exactly at the word after the next marker
    restart = sum(len(i) for i in items[:50] if isinstance(i, list))
    assert received[-(len(sent) - restart):] == sent[restart:]
    assert not link.deskew.aligned


# ---------------------------------------------------------------------------
# PACP frames
# ---------------------------------------------------------------------------

def test_frame_layout_and_crc():
    symbols = frame_symbols(PWR_REQ, [3])
    assert symbols[0] == control_symbol(0xFB, 0x21)
    assert symbols[1] == 3
    assert len(symbols) == 3


@pytest.mark.parametrize("length", range(5))
def test_frame_received(length):
    data = list(range(0x1000, 0x1000 + length))
    lanes = send([[1, 2], ("frame", 7, data), [3]])
    words, link, _ = receive(lanes)
    assert symbols_of(words) == [1, 2, 3]
    assert link.frames == [(7, data)]
    assert link.events == ["pacp_rx"]


def test_frame_crc_error():
    even, odd = stripe([("frame", 7, [0x55, 0x66])])
    good = send([("frame", 7, [0x55, 0x66])])
    words, link, _ = receive(good)
    assert link.frames

    # corrupt the first data symbol, which travels on the odd lane
    from model.lane import LaneTransmitter
    bad_odd = list(odd)
    bad_odd[0] = ((0, 0x00), (0, 0x56))
    lanes = [LaneTransmitter().burst(even), LaneTransmitter().burst(bad_odd)]
    words, link, _ = receive(lanes)
    assert link.frames == []
    assert link.events == ["pacp_crc_error"]
    assert words == []


def test_filler_inside_frame_is_skipped():
    even, odd = stripe([("frame", 7, [1, 2, 3])])
    filler = ((1, 0x9C), (0, 0x00))
    from model.lane import LaneTransmitter
    lanes = [LaneTransmitter().burst(even[:1] + [filler] + even[1:]),
             LaneTransmitter().burst(odd[:1] + [filler] + odd[1:])]
    _, link, _ = receive(lanes)
    assert link.frames == [(7, [1, 2, 3])]


def test_filler_with_k_second_group_is_removed():
    words = [[0x1111, 0x2222], [0x3333, 0x4444]]
    even, odd = stripe(words)
    filler = ((1, 0x9C), (1, 0x3C))
    from model.lane import LaneTransmitter
    lanes = [LaneTransmitter().burst(even[:1] + [filler] + even[1:]),
             LaneTransmitter().burst(odd[:1] + [filler] + odd[1:])]
    received, link, _ = receive(lanes)
    assert symbols_of(received) == [0x1111, 0x2222, 0x3333, 0x4444]


def test_code_error_in_data_is_delivered():
    lanes = send([[0x1111, 0x2222], [0x3333, 0x4444]])
    lanes[0][10] &= ~0x3FF
    words, link, _ = receive(lanes)
    assert "code_error" in link.events
    assert "realign" not in link.events
    assert symbols_of(words) == [0x1111, 0x2222, 0x1FE33, 0x4444]
