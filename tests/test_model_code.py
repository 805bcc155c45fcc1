# ---------------------------------------------------------------------------
# test_model_code.py  8b10b, scrambler and CRC of the reference model
# ---------------------------------------------------------------------------

import random

from model.code8b10b import COM, CONTROL_BYTES, ERR, code_text, decode, encode
from model.scrambler import Scrambler, crc16


# ---------------------------------------------------------------------------
# Known code groups
# ---------------------------------------------------------------------------

KNOWN = [
    # value        RD  abcdei fghj
    ((1, 0xBC),    0,  "001111 1010"),
    ((1, 0xBC),    1,  "110000 0101"),
    ((1, 0x1C),    0,  "001111 0100"),
    ((1, 0x7C),    0,  "001111 0011"),
    ((1, 0xFB),    0,  "110110 1000"),
    ((1, 0xFE),    1,  "100001 0111"),
    ((0, 0x00),    0,  "100111 0100"),
    ((0, 0xB5),    0,  "101010 1010"),
    ((0, 0xF1),    0,  "100011 0111"),
    ((0, 0xF1),    1,  "100011 0001"),
    ((0, 0xEB),    1,  "110100 1000"),
]


def test_known_code_groups():
    for value, disparity, text in KNOWN:
        code, _ = encode(value, disparity)
        assert code_text(code) == text, (value, disparity)


def test_k28_5_bit_order():
    code, disparity = encode(COM, 0)
    assert code == 0b0101111100
    assert disparity == 1


def test_every_code_group_decodes():
    for k in (0, 1):
        for byte in range(256):
            if k and byte not in CONTROL_BYTES:
                continue
            for disparity in (0, 1):
                code, after = encode((k, byte), disparity)
                assert 4 <= bin(code).count("1") <= 6
                assert decode(code, disparity) == ((k, byte), False, False, after)


def test_run_length_and_disparity_bound():
    rng = random.Random(5)
    disparity = 0
    bits = []
    for _ in range(4000):
        code, disparity = encode((0, rng.randrange(256)), disparity)
        bits.extend((code >> i) & 1 for i in range(10))
    run = longest = 1
    for previous, bit in zip(bits, bits[1:]):
        run = run + 1 if bit == previous else 1
        longest = max(longest, run)
    assert longest <= 5
    assert abs(2 * sum(bits) - len(bits)) <= 2


def test_invalid_and_wrong_disparity():
    value, code_error, disparity_error, _ = decode(0, 0)
    assert (value, code_error, disparity_error) == (ERR, True, False)

    code, _ = encode(COM, 0)
    value, code_error, disparity_error, _ = decode(code, 1)
    assert (value, code_error, disparity_error) == (COM, False, True)


# ---------------------------------------------------------------------------
# Scrambler and CRC
# ---------------------------------------------------------------------------

def test_first_mask_after_com():
    scrambler = Scrambler()
    scrambler.apply(COM)
    assert scrambler.apply((0, 0x00)) == (0, 0xFF)
    assert scrambler.state == 0xE817


def test_scrambler_round_trip_skips_k_bytes():
    rng = random.Random(7)
    stream = [COM] + [(0, rng.randrange(256)) if rng.random() < 0.8 else (1, 0x9C)
                      for _ in range(500)]
    sender = Scrambler()
    receiver = Scrambler()
    scrambled = [sender.apply(v) for v in stream]
    assert [v for v in scrambled if v[0]] == [v for v in stream if v[0]]
    assert [receiver.apply(v) for v in scrambled] == stream


def test_crc_check_value():
    assert crc16(b"123456789") == 0x29B1
