# ---------------------------------------------------------------------------
# lane.py  Lane transmit and receive paths
# ---------------------------------------------------------------------------

from dataclasses import dataclass

from model.code8b10b import COM, ERR, FLR, MRK, SKP, decode, encode, is_comma
from model.scrambler import Scrambler

SYNC_WORDS   = 8
LOCK_COMMAS  = 4
LOSS_WORDS   = 4

SYNC_WORD    = (COM, COM)
MARKER_WORD  = (MRK, MRK)
SKIP_WORD    = (SKP, SKP)
FILLER_WORD  = (FLR, (0, 0x00))
ALIGN_WORDS  = (SYNC_WORD, SYNC_WORD, MARKER_WORD)


# ---------------------------------------------------------------------------
# Word formats
# ---------------------------------------------------------------------------

def group_bits(value):
    k, byte = value
    return (k << 8) | byte


def bits_group(bits):
    return ((bits >> 8) & 1, bits & 0xFF)


def pack_tx_word(word):
    """Return the 18-bit lane_tx_data value of a lane word."""
    return group_bits(word[0]) | (group_bits(word[1]) << 9)


@dataclass(frozen=True)
class RxWord:
    first: tuple
    second: tuple
    marker: bool = False
    code_error: bool = False
    disparity_error: bool = False
    skip: bool = False

    def bits(self):
        """Return the 23-bit lane_rx_data value."""
        return (group_bits(self.first)
                | group_bits(self.second) << 9
                | int(self.marker) << 18
                | int(self.code_error) << 19
                | int(self.disparity_error) << 20
                | int(self.skip) << 21
                | 1 << 22)


# ---------------------------------------------------------------------------
# Transmit lane
# ---------------------------------------------------------------------------

class LaneTransmitter:

    def __init__(self, skip_interval=0, marker_interval=0):
        self.skip_interval = skip_interval
        self.marker_interval = marker_interval

    def _encode_word(self, word):
        codes = []
        for value in word:
            value = self.scrambler.apply(value)
            code, self.disparity = encode(value, self.disparity)
            codes.append(code)
        return codes[0] | (codes[1] << 10)

    def burst(self, slots):
        """Send one burst. A slot is a lane word, or None for an empty buffer.

        Returns the 20-bit PHY words of the burst in order.
        """
        self.scrambler = Scrambler()
        self.disparity = 0
        out = []

        # sync pattern and first marker
        for _ in range(SYNC_WORDS):
            out.append(self._encode_word(SYNC_WORD))
        out.append(self._encode_word(MARKER_WORD))

        # lane words with skips and alignment sequences
        skip_count = 0
        marker_count = 0
        for slot in slots:
            out.append(self._encode_word(FILLER_WORD if slot is None else slot))

            # the alignment sequence goes first when both fall due
            if self.marker_interval:
                marker_count += 1
                if marker_count == self.marker_interval:
                    for word in ALIGN_WORDS:
                        out.append(self._encode_word(word))
                    marker_count = 0

            if self.skip_interval:
                skip_count += 1
                if skip_count == self.skip_interval:
                    out.append(self._encode_word(SKIP_WORD))
                    skip_count = 0
        return out


# ---------------------------------------------------------------------------
# Receive lane
# ---------------------------------------------------------------------------

class LaneReceiver:

    def __init__(self):
        self.events = []
        self._reset()

    def _reset(self):
        self.locked = False
        self.bits = []
        self.search = 0
        self.candidate = None
        self.commas = 0
        self.pointer = 0
        self.disparity = 0
        self.error_words = 0
        self.scrambler = Scrambler()
        self.hold = None
        self.skip_seen = False
        self.open = False
        self.open_marker = False

    def _code(self, start):
        return sum(self.bits[start + i] << i for i in range(10))

    def _trim(self):
        keep = self.pointer if self.locked else self.search
        if keep > 64:
            del self.bits[:keep]
            self.pointer -= keep if self.locked else 0
            self.search -= keep
            if self.candidate is not None:
                self.candidate -= keep

    def _hunt(self):
        while True:
            if self.candidate is None:
                while self.search + 10 <= len(self.bits):
                    seven = sum(self.bits[self.search + i] << i for i in range(7))
                    if is_comma(seven):
                        break
                    self.search += 1
                else:
                    return
                self.candidate = self.search
                self.commas = 0

                # take the disparity from the polarity of the first comma
                self.disparity = 0 if self.bits[self.search] == 0 else 1

            while self.candidate + 10 <= len(self.bits):
                value, code_error, disparity_error, disparity = decode(
                    self._code(self.candidate), self.disparity)
                if value != COM or code_error or disparity_error:
                    self.candidate = None
                    self.search += 1
                    break
                self.disparity = disparity
                self.commas += 1
                self.candidate += 10
                if self.commas == LOCK_COMMAS:
                    self.locked = True
                    self.pointer = self.candidate
                    self.candidate = None
                    self.scrambler = Scrambler()
                    self.hold = None
                    self.skip_seen = False
                    self.open = False
                    self.open_marker = False
                    self.error_words = 0
                    self.events.append("lock")
                    return
            else:
                return

    def _take(self, value, code_error, disparity_error, out):
        value = self.scrambler.apply(value)

        if value == COM:
            self.hold = None
            return
        if value == SKP:
            self.skip_seen = True
            return

        if self.hold is None:
            self.hold = (value, code_error, disparity_error)
            return

        # A MRK in the second place drops the code group held before it, so
        # that a marker always starts its word. It keeps the dropped code
        # group's code error, since that code group may have been the
        # marker's own broken first half, and the link then realigns.
        first, first_code_error, first_disparity_error = self.hold
        if value == MRK and first != MRK:
            self.hold = (value, code_error or first_code_error, disparity_error)
            return

        out.append(RxWord(first, value,
                          marker=first == MRK,
                          code_error=first_code_error or code_error,
                          disparity_error=first_disparity_error or disparity_error,
                          skip=self.skip_seen))
        self.hold = None
        self.skip_seen = False

    def _pair(self, value):
        """Line pairing of code groups into words, SKP included.

        A COM ends a word, a MRK starts one unless it follows a MRK that
        started one, and every other code group starts or ends one in turn.
        """
        if value == COM:
            self.open = False
        elif not self.open or (value == MRK and not self.open_marker):
            self.open = True
            self.open_marker = value == MRK
        else:
            self.open = False

    def receive(self, word, burst=True):
        """Take one 20-bit PHY word. Returns the lane words it completes."""
        out = []
        if not burst:
            if self.locked or self.bits:
                self._reset()
            return out

        self.bits.extend((word >> i) & 1 for i in range(20))

        if not self.locked:
            self._hunt()
            if not self.locked:
                self._trim()
                return out

        # A code group that starts a line word is taken only with the
        # second, once the whole word has arrived with the burst flag high.
        # A burst ends after a whole lane word, so the code groups of a word
        # that reaches into a PHY word without the flag are never taken,
        # whatever the line holds there, and raise no event.
        word_error = False
        while self.pointer + (10 if self.open else 20) <= len(self.bits):
            value, code_error, disparity_error, self.disparity = decode(
                self._code(self.pointer), self.disparity)
            self.pointer += 10
            word_error |= code_error
            self._pair(value)
            self._take(value, code_error, disparity_error, out)

        # four words in a row with a code error drop the lock
        self.error_words = self.error_words + 1 if word_error else 0
        if self.error_words == LOSS_WORDS:
            self.events.append("lock_lost")
            self._reset()
            return out

        self._trim()
        return out


def shift_stream(words, offset, fill=0):
    """Delay a PHY word stream by offset bits, as a receiver sees it."""
    bits = [(fill >> (i % 20)) & 1 for i in range(offset)]
    for word in words:
        bits.extend((word >> i) & 1 for i in range(20))
    while len(bits) % 20:
        bits.append(0)
    return [sum(bits[n + i] << i for i in range(20)) for n in range(0, len(bits), 20)]
