# ---------------------------------------------------------------------------
# code8b10b.py  8b10b code groups with running disparity
# ---------------------------------------------------------------------------

# Code groups are integers with bit 0 = a and bit 9 = j (abcdei fghj), the
# order in which they are sent. A code group value is {K, byte} as a pair.

# ---------------------------------------------------------------------------
# Sub-block tables, RD- column then RD+ column
# ---------------------------------------------------------------------------

FIVE_SIX = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
K28_SIX = ("001111", "110000")

THREE_FOUR_DATA = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
ALTERNATE_SEVEN = ("0111", "1000")

THREE_FOUR_CONTROL = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

CONTROL_BYTES = {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE}

# ---------------------------------------------------------------------------
# Named code groups
# ---------------------------------------------------------------------------

COM    = (1, 0xBC)
SKP    = (1, 0x1C)
MRK    = (1, 0x7C)
FLR    = (1, 0x9C)
ESC_PA = (1, 0xFB)
ERR    = (1, 0xFE)
USER_CONTROL = {0x5C, 0xDC, 0xF7, 0xFD}


def _sub_block_disparity(bits, rd):
    ones = bits.count("1")
    if ones * 2 > len(bits) or bits in ("000111", "0011"):
        return 1
    if ones * 2 < len(bits) or bits in ("111000", "1100"):
        return 0
    return rd


def _bits_to_int(text):
    return sum(1 << i for i, bit in enumerate(text) if bit == "1")


def _encode_text(k, byte, rd):
    """Return the abcdeifghj string and the new running disparity (0 = RD-)."""
    low = byte & 0x1F
    high = byte >> 5
    if k:
        if byte not in CONTROL_BYTES:
            raise ValueError("no K code for 0x%02X" % byte)
        six = K28_SIX[rd] if low == 28 else FIVE_SIX[low][rd]
    else:
        six = FIVE_SIX[low][rd]
    rd = _sub_block_disparity(six, rd)

    if k:
        four = THREE_FOUR_CONTROL[high][rd]
    elif high == 7 and ((rd == 0 and low in (17, 18, 20)) or (rd == 1 and low in (11, 13, 14))):
        four = ALTERNATE_SEVEN[rd]
    else:
        four = THREE_FOUR_DATA[high][rd]
    rd = _sub_block_disparity(four, rd)
    return six + four, rd


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

ENCODE = {}
DECODE = {}
for _k in (0, 1):
    for _byte in range(256):
        if _k and _byte not in CONTROL_BYTES:
            continue
        for _rd in (0, 1):
            _text, _new_rd = _encode_text(_k, _byte, _rd)
            ENCODE[(_k, _byte, _rd)] = (_bits_to_int(_text), _new_rd)
            DECODE[(_bits_to_int(_text), _rd)] = ((_k, _byte), _new_rd)


def encode(value, rd):
    """Encode a {K, byte} pair. Returns (code group, new running disparity)."""
    k, byte = value
    return ENCODE[(k, byte, rd)]


def code_text(code):
    """Return a code group as its abcdei fghj string."""
    text = "".join(str((code >> i) & 1) for i in range(10))
    return text[:6] + " " + text[6:]


def decode(code, rd):
    """Decode one code group.

    Returns (value, code_error, disparity_error, new running disparity). An
    invalid code group decodes as ERR. A code group that is valid only in the
    other running disparity is decoded, flagged, and the disparity follows it.
    """
    entry = DECODE.get((code, rd))
    if entry is not None:
        value, new_rd = entry
        return value, False, False, new_rd

    entry = DECODE.get((code, 1 - rd))
    if entry is not None:
        value, new_rd = entry
        return value, False, True, new_rd

    ones = bin(code).count("1")
    if ones > 5:
        new_rd = 1
    elif ones < 5:
        new_rd = 0
    else:
        new_rd = rd
    return ERR, True, False, new_rd


def is_comma(seven_bits):
    """True for the first seven bits (a to f) of a comma code group."""
    return seven_bits in (0b1111100, 0b0000011)
