# ---------------------------------------------------------------------------
# test_model_lane.py  Lane transmit and receive of the reference model
# ---------------------------------------------------------------------------

import random

import pytest

from model.code8b10b import COM, ERR, MRK, encode
from model.lane import LaneReceiver, LaneTransmitter, RxWord, shift_stream
from model.scrambler import Scrambler


def random_words(rng, count):
    return [((0, rng.randrange(256)), (0, rng.randrange(256))) for _ in range(count)]


def run(words, burst_tail=True):
    receiver = LaneReceiver()
    out = []
    for word in words:
        out += receiver.receive(word)
    if burst_tail:
        out += receiver.receive(0, burst=False)
    return out, receiver


def encode_groups(values):
    """Encode raw code groups two to a PHY word, scrambling as a lane does."""
    scrambler = Scrambler()
    disparity = 0
    codes = []
    for value in values:
        code, disparity = encode(scrambler.apply(value), disparity)
        codes.append(code)
    return [codes[n] | codes[n + 1] << 10 for n in range(0, len(codes), 2)]


# ---------------------------------------------------------------------------
# Round trips
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("offset", [0, 1, 7, 10, 13, 19])
def test_round_trip_any_bit_offset(offset):
    rng = random.Random(offset)
    words = random_words(rng, 120)
    phy = LaneTransmitter(skip_interval=9, marker_interval=25).burst(words)

    out, receiver = run(shift_stream(phy, offset, fill=rng.randrange(1 << 20)))
    assert receiver.events == ["lock"]
    assert [(w.first, w.second) for w in out if not w.marker] == words
    assert sum(w.marker for w in out) == 1 + 120 // 25
    assert sum(w.skip for w in out) == 120 // 9
    assert not any(w.code_error or w.disparity_error for w in out)


def test_one_code_group_word_phase():
    rng = random.Random(11)
    words = random_words(rng, 40)
    phy = LaneTransmitter().burst(words)

    # commas now arrive in the second half of each PHY word
    shifted = shift_stream(phy, 10)
    assert shifted[0] >> 10 == encode(COM, 0)[0]
    out, _ = run(shifted)
    assert out[0].marker
    assert [(w.first, w.second) for w in out[1:]] == words


def test_idle_burst_sends_filler():
    phy = LaneTransmitter().burst([None, None])
    out, _ = run(phy)
    assert [w.first for w in out] == [MRK, (1, 0x9C), (1, 0x9C)]
    assert [w.second for w in out[1:]] == [(0, 0x00), (0, 0x00)]


def test_rx_word_bits():
    word = RxWord(MRK, MRK, marker=True, skip=True)
    assert word.bits() == 0x17C | 0x17C << 9 | 1 << 18 | 1 << 21 | 1 << 22


# ---------------------------------------------------------------------------
# Lock and packing
# ---------------------------------------------------------------------------

def test_lock_needs_four_commas():
    three = encode_groups([COM] * 3 + [(0, 1)] * 5)
    out, receiver = run(three + encode_groups([COM, COM, (0, 1), (0, 2)]))
    assert receiver.events == []
    assert out == []

    out, receiver = run(encode_groups([COM] * 4 + [(0, 1), (0, 2)]))
    assert receiver.events == ["lock"]
    assert [(w.first, w.second) for w in out] == [((0, 1), (0, 2))]


def test_marker_in_second_place_sets_word_phase():
    values = [COM] * 4 + [(0, 0x11), MRK, MRK, (0, 0x22), (0, 0x33), (0, 0x44)]
    out, _ = run(encode_groups(values))
    assert [(w.first, w.second, w.marker, w.code_error) for w in out] == [
        (MRK, MRK, True, False),
        ((0, 0x22), (0, 0x33), False, False)]


def test_marker_dropping_a_broken_group_keeps_its_code_error():
    values = [COM] * 4 + [(0, 0x99), MRK, (0, 0x22), (0, 0x33)]
    phy = encode_groups(values)
    phy[2] &= ~0x3FF
    out, _ = run(phy)
    assert [(w.first, w.second, w.marker, w.code_error) for w in out] == [
        (MRK, (0, 0x22), True, True)]


def test_com_empties_packing_register():
    values = [COM] * 4 + [(0, 0x11), COM, (0, 0x22), (0, 0x33)]
    out, _ = run(encode_groups(values))
    assert [(w.first, w.second) for w in out] == [((0, 0x22), (0, 0x33))]


# ---------------------------------------------------------------------------
# Errors
# ---------------------------------------------------------------------------

def test_code_error_delivers_err():
    rng = random.Random(3)
    words = random_words(rng, 20)
    phy = LaneTransmitter().burst(words)

    # flip one code group of lane word 4 into an invalid pattern
    index = 9 + 4
    phy[index] = (phy[index] & ~0x3FF) | 0b0000000000
    out, receiver = run(phy)
    data = [w for w in out if not w.marker]
    assert receiver.events == ["lock"]
    assert data[4].first == ERR and data[4].code_error
    assert [(w.first, w.second) for n, w in enumerate(data) if n != 4] == \
        [w for n, w in enumerate(words) if n != 4]


def test_disparity_error_flagged():
    words = [((0, 0x00), (0, 0x00))] * 10
    phy = LaneTransmitter().burst(words)

    # complement one code group so that it is valid only in the other disparity
    index = 9 + 3
    phy[index] ^= 0x3FF
    out, _ = run(phy)
    assert any(w.disparity_error for w in out)


def test_four_error_words_lose_lock():
    phy = LaneTransmitter().burst([None] * 20)
    for index in range(12, 16):
        phy[index] = 0
    out, receiver = run(phy)
    assert receiver.events == ["lock", "lock_lost"]
    assert sum(w.code_error for w in out) == 4

    phy = LaneTransmitter().burst([None] * 20)
    for index in (12, 13, 14, 16):
        phy[index] = 0
    _, receiver = run(phy)
    assert receiver.events == ["lock"]


def test_burst_end_drops_lock_quietly():
    phy = LaneTransmitter().burst([None] * 4)
    receiver = LaneReceiver()
    for word in phy:
        receiver.receive(word)
    assert receiver.locked
    receiver.receive(0, burst=False)
    assert not receiver.locked
    assert receiver.events == ["lock"]


# ---------------------------------------------------------------------------
# Burst end on a line that is not idle
# ---------------------------------------------------------------------------

def burst_with_noise(words, offset, rng, noise_words=3):
    """A burst at the given bit offset of the PHY words, random bits around it.

    Returns (PHY word, burst flag) pairs: the flag is high with every PHY
    word that holds any bit of the burst.
    """
    phy = LaneTransmitter(skip_interval=7).burst(words)
    bits = [rng.randrange(2) for _ in range(offset)]
    inside = [False] * offset
    for word in phy:
        bits.extend((word >> i) & 1 for i in range(20))
        inside.extend([True] * 20)
    tail = (-len(bits)) % 20 + 20 * noise_words
    bits.extend(rng.randrange(2) for _ in range(tail))
    inside.extend([False] * tail)
    return [(sum(bits[n + i] << i for i in range(20)), any(inside[n:n + 20]))
            for n in range(0, len(bits), 20)]


@pytest.mark.parametrize("offset", range(20))
def test_burst_end_with_random_line_takes_burst_words_only(offset):
    rng = random.Random(100 + offset)
    for trial in range(8):
        words = random_words(rng, rng.randrange(3, 30))
        receiver = LaneReceiver()
        out = []
        for word, flag in burst_with_noise(words, offset, rng):
            out += receiver.receive(word, burst=flag)
        assert receiver.events == ["lock"], (trial, receiver.events)
        assert [(w.first, w.second) for w in out if not w.marker] == words, trial
        assert not any(w.code_error or w.disparity_error for w in out), trial
