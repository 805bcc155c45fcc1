# ---------------------------------------------------------------------------
# link.py  Link striping, deskew, destriping and PACP frames
# ---------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass

from model.code8b10b import ESC_PA, FLR, USER_CONTROL
from model.lane import RxWord
from model.scrambler import crc16

FRAME_MAX    = 4

RELEASE_1_0  = "1.0"
RELEASE_1_1  = "1.1"
RELEASE_1_2  = "1.2"
RELEASE_3_0  = "3.0"
RELEASE_3_1  = "3.1"
RELEASE_3_2  = "3.2"
RELEASE_3_3  = "3.3"

# A lane waits at its marker for at most this many words of the other lane,
# the skew window of the interface specification, section 3.6.
MARKER_WAIT  = 56

# While the other lane is quiet, a lane of release 1.2 keeps at most this
# many words behind its read word and reads past older ones: the skew window
# and four words of crossing latency
AGE_WAIT     = MARKER_WAIT + 4

# deskew SRAM and elastic buffer of a lane held at its marker
HOLD_WORDS   = 62 + 64

# A lane word after at least this many word periods without one is the first
# word of a burst in release 3.0. Inside a burst a lane leaves out at most
# the two COM words of an alignment sequence, and a burst starts with eight
# sync words.
FIRST_GAP    = 6

# A lane that locks again with no first word, after a cut of a few words,
# leaves its ended burst this many words after it locked
RELOCK_WORDS = 16

# A first word held across its own lane's loss of lock is read past after
# this many words. Its partner comes within the skew window, and the next
# alignment sequence's marker at least M + 1 words later.
FIRST_HOLD   = 64

# In release 3.1 alone a first word held across its own lane's loss of lock
# gives way to a newer first word of its lane when the other lane's first
# word comes as far after the newer one as the skew of the last alignment
# on first words, within this many words. A burst and the gap and sync
# pattern after it take at least 11 words.
SKEW_SPREAD  = 2

# The other lane's first word counts for this only while it is this many
# words old or younger
FIRST_RECENT = 64

# Release 3.3: a lane's first word after its lock fell is of a later burst
# when it comes this many words and the skew of the last alignment after
# the other lane's lock fell, or this many less the skew on the early lane.
# The design counts 16 core cycles from a lock status that falls about 3
# words ahead of the lane's last word. Here the lock falls one word after
# it, so the limit is 8 - 4 words. It lies 5 words past the aligned burst's
# last word on the late lane and 4 short of the next burst's first word.
BURST_REACH  = 4

# An early lane's first word that comes while the other lane has lock is
# pending until this many words before its copy on the other lane is due
# (10 core cycles)
PENDING_LEAD = 5

FILLER_SYMBOL = (1 << 16) | (0x9C << 8)

PWR_REQ = 1
PWR_CNF = 2


# ---------------------------------------------------------------------------
# Symbols
# ---------------------------------------------------------------------------

def control_symbol(code, byte=0):
    return (1 << 16) | (code << 8) | byte


def data_symbol(value):
    return value & 0xFFFF


def symbol_word(symbol):
    """Lane word carrying one 17-bit symbol, first byte first."""
    return (((symbol >> 16) & 1, (symbol >> 8) & 0xFF), (0, symbol & 0xFF))


def word_symbol(word):
    # A K code in the second place, which only a line error makes, is
    # delivered as ERR with a zero second byte
    if word.second[0]:
        return (1 << 16) | (0xFE << 8)
    k, high = word.first
    return (k << 16) | (high << 8) | word.second[1]


def is_control(symbol):
    return bool(symbol >> 16)


def frame_symbols(frame_type, data):
    """Symbols of one PACP frame: header, data symbols and CRC."""
    header = ((len(data) & 7) << 5) | (frame_type & 0x1F)
    symbols = [control_symbol(ESC_PA[1], header)] + [data_symbol(d) for d in data]
    crc = crc16(b for s in symbols for b in ((s >> 8) & 0xFF, s & 0xFF))
    return symbols + [data_symbol(crc)]


# ---------------------------------------------------------------------------
# Transmit striping
# ---------------------------------------------------------------------------

def user_symbols(symbols):
    """Drop control symbols that the user may not send; the rest close up."""
    kept = []
    for symbol in symbols:
        if is_control(symbol) and (symbol >> 8) & 0xFF not in USER_CONTROL:
            continue
        kept.append(symbol)
    return kept


def stripe(items):
    """Deal link words over the even and odd lane.

    An item is a list of one or two user symbols, ("frame", type, data) for a
    PACP frame, or None for a cycle without a word. Returns the lane words of
    the even and odd lane.
    """
    even = []
    odd = []
    for item in items:
        if item is None:
            words = [[FILLER_SYMBOL, FILLER_SYMBOL]]
        elif isinstance(item, tuple) and item[0] == "frame":
            symbols = frame_symbols(item[1], item[2])
            if len(symbols) % 2:
                symbols.append(FILLER_SYMBOL)
            words = [symbols[n:n + 2] for n in range(0, len(symbols), 2)]
        else:
            symbols = user_symbols(item)
            if not symbols:
                continue
            words = [symbols + [FILLER_SYMBOL] * (2 - len(symbols))]

        for pair in words:
            even.append(symbol_word(pair[0]))
            odd.append(symbol_word(pair[1]))
    return even, odd


# ---------------------------------------------------------------------------
# Receive alignment
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class LinkWord(RxWord):
    """A lane word in the deskew buffers, with its first-word mark."""
    burst_start: bool = False


class Deskew:
    """Marker alignment of the two lanes of a link, at word level.

    Both lanes deliver their words at one rate, so a held lane's own words
    stand for the words that the other lane discards in the marker wait.
    A lane discards nothing while it is quiet, that is without lock or
    without a word since it locked, so the count stops then.
    """

    def __init__(self, release=RELEASE_3_3):
        self.release = release
        self.aged_flags = release in (RELEASE_1_2, RELEASE_3_0, RELEASE_3_1, RELEASE_3_2, RELEASE_3_3)
        self.lock_gate = release in (RELEASE_1_2, RELEASE_3_0, RELEASE_3_1, RELEASE_3_2, RELEASE_3_3)
        self.burst_marks = release in (RELEASE_3_0, RELEASE_3_1, RELEASE_3_2, RELEASE_3_3)
        # Release 3.1 on: the age limit waits for a lane's own ended burst,
        # and a lane's latest first word since its lock returned is a marker
        self.age_behind = release in (RELEASE_3_1, RELEASE_3_2, RELEASE_3_3)
        self.first_latest = release in (RELEASE_3_1, RELEASE_3_2, RELEASE_3_3)
        # Release 3.1 alone: a held first word gives way to a newer one at
        # the skew of the last alignment on first words
        self.first_skew = release == RELEASE_3_1
        # Release 3.2 on: a discard past the first word that came since the
        # lock returned ends the read-past
        self.discard_ends = release in (RELEASE_3_2, RELEASE_3_3)
        # Release 3.3: markers pair only within one burst, judged from the
        # lock falls since the last alignment and its skew
        self.burst_classes = release == RELEASE_3_3
        self.now = 0
        self.first_step = [None, None]
        self.first_word = [None, None]
        self.skew = None
        self.events = []
        self.aligned = False
        self.queues = (deque(), deque())
        self.held = [False, False]
        self.waits = [0, 0]
        self.locked = [True, True]
        self.quiet = [False, False]
        self.aged = False
        self.silent = [FIRST_GAP, FIRST_GAP]
        self.behind = [True, True]
        self.relocked = [0, 0]
        self.first_seen = [False, False]
        self.hold_age = [0, 0]
        self.align_skew = None
        self.early = None
        self.fell = [False, False]
        self.fall_step = [None, None]
        self.later = [False, False]
        self.later_before = [False, False]
        self.pending = [None, None]

    def _drop(self, *events):
        if self.discard_ends:
            self._discard_past_first()
        for queue in self.queues:
            queue.clear()
        self.held = [False, False]
        self.waits = [0, 0]
        self.aligned = False
        self.events.extend(("realign",) + events)

    def _discard_past_first(self):
        """Release 3.2: a discard that drops a lane's first word credited
        since its lock returned ends the lane's read-past, as reading that
        word does."""
        for lane in (0, 1):
            if not (self.locked[lane] and self.first_seen[lane]):
                continue
            if any(word is self.first_word[lane] for word in self.queues[lane]):
                self.behind[lane] = False

    def _search(self, lane, word):
        queue = self.queues[lane]
        if not self.held[lane]:
            if self.burst_marks and self.behind[lane] and not word.burst_start:
                return
            if self.burst_marks and word.burst_start and self.locked[lane]:
                self.behind[lane] = False
            if word.marker and (word.code_error or word.disparity_error):
                self._drop("marker_error")
            elif word.marker:
                queue.append(word)
                self.held[lane] = True
                self.waits[lane] = 0
            return

        # the held lane keeps its marker and every word after it
        queue.append(word)

        # only the release 1.1 wait can hold a lane past its buffers
        if len(queue) > HOLD_WORDS:
            self._drop("rx_overflow")
            return
        if self.locked[1 - lane] and not self.quiet[1 - lane]:
            self.waits[lane] += 1
        if self.waits[lane] > MARKER_WAIT:
            self._drop("marker_error")

    def _aged(self):
        """While the other lane is quiet, a lane reads past words too old to pair."""
        if not self.aged_flags:
            return
        aged = False
        for lane in (0, 1):
            queue = self.queues[lane]
            if not self.quiet[1 - lane] or len(queue) - 1 <= AGE_WAIT:
                continue
            if self.age_behind and self.behind[lane]:
                continue
            aged = True
            while len(queue) - 1 > AGE_WAIT:
                queue.popleft()
            while queue and not queue[0].marker:
                queue.popleft()
            self.held[lane] = bool(queue)
            self.waits[lane] = 0

        # realign once as the lanes start to read past
        if aged and not self.aged:
            self.events.append("realign")
        self.aged = aged

    def _lock_gate(self):
        """While searching, a lane without lock reads past all it holds.

        In release 3.0 this holds until the lane's next first word, and a
        lane keeps a held first word of a burst for FIRST_HOLD words, since
        its partner on the other lane can still come.
        """
        if not self.lock_gate or self.aligned:
            return
        for lane in (0, 1):
            queue = self.queues[lane]
            gate = not self.locked[lane]
            if self.burst_marks:
                gate = self.behind[lane]
                if gate and self._newer_pairs(lane):
                    continue
                if queue and queue[0].burst_start and self.hold_age[lane] <= FIRST_HOLD:
                    continue
            if gate and self.first_latest and self._to_newer(lane):
                continue
            if gate:
                self.queues[lane].clear()
                self.held[lane] = False
                self.waits[lane] = 0

    def _to_newer(self, lane):
        """Release 3.1 on: a lane that reads past its words stops at a first
        word credited since its lock returned, which it then holds."""
        queue = self.queues[lane]
        if not self.first_seen[lane]:
            return False
        newer = next((n for n in range(1, len(queue)) if queue[n].burst_start), None)
        if newer is None:
            return False
        for _ in range(newer):
            queue.popleft()
        self.held[lane] = queue[0].marker
        self.waits[lane] = 0
        self.hold_age[lane] = 0
        if self.locked[lane]:
            self.behind[lane] = False
        return True

    def _newer_pairs(self, lane):
        """Release 3.1 alone: a held first word of a burst that the other lane
        missed.

        The lane holds a first word from before its loss of lock and a newer
        first word behind it. When the other lane's latest first word came
        as far after the newer one as the skew of the last alignment on
        first words gives, the two belong to the same burst: the held first
        word and the words after it up to the newer one are read past.
        """
        queue = self.queues[lane]
        if not (self.first_skew and self.skew is not None and queue and queue[0].burst_start
                and self.first_seen[lane]):
            return False
        newer = next((n for n in range(1, len(queue)) if queue[n].burst_start), None)
        other = self.first_step[1 - lane]
        if newer is None or other is None or self.now - other > FIRST_RECENT:
            return False
        expected = self.skew if lane == 0 else -self.skew
        if abs(other - self.first_step[lane] - expected) > SKEW_SPREAD:
            return False
        for _ in range(newer):
            queue.popleft()
        self.waits[lane] = 0
        if self.locked[lane]:
            self.behind[lane] = False
        return True

    def _release(self):
        if self.burst_classes:
            self._give_way()
        if self.held[0] and self.held[1] and self.first_skew:
            # the skew of an alignment on each lane's latest first word
            latest = [self.queues[lane][0].burst_start and
                      not any(w.burst_start for w in list(self.queues[lane])[1:]) for lane in (0, 1)]
            if all(latest) and None not in self.first_step:
                self.skew = self.first_step[1] - self.first_step[0]
        if self.held[0] and self.held[1]:
            if self.burst_classes:
                self._clear_classes()
            self.queues[0].popleft()
            self.queues[1].popleft()
            self.held = [False, False]
            self.aligned = True

    def _clear_classes(self):
        """Skew of the new alignment. A lane without lock counts as fallen
        long ago."""
        behind = [len(queue) - 1 for queue in self.queues]
        self.align_skew = abs(behind[0] - behind[1])
        self.early = None if behind[0] == behind[1] else int(behind[1] > behind[0])
        self.fell = [not locked for locked in self.locked]
        self.fall_step = [None, None]
        self.later = [False, False]
        self.later_before = [False, False]
        self.pending = [None, None]

    def _lock_falls(self, previous):
        # first fall since the alignment
        for lane in (0, 1):
            if previous[lane] and not self.locked[lane] and not self.fell[lane]:
                self.fell[lane] = True
                self.fall_step[lane] = self.now

        # pending first words
        for lane in (0, 1):
            if self.pending[lane] is None:
                continue
            if self.fell[1 - lane]:
                self.later[lane] = True
                self.pending[lane] = None
            elif self.now >= self.pending[lane]:
                self.pending[lane] = None

    def _classify(self, words):
        """Burst of a first word on a lane whose lock fell since the alignment."""
        if self.align_skew is None:
            return
        for lane, word in enumerate(words):
            if word is None or not word.burst_start or not self.fell[lane]:
                continue
            other = 1 - lane
            early = lane == self.early
            self.later_before[lane] = self.later[lane]
            self.pending[lane] = None
            if not self.fell[other]:
                self.later[lane] = False
                if early and self.align_skew > PENDING_LEAD:
                    self.pending[lane] = self.now + self.align_skew - PENDING_LEAD
                continue
            reach = BURST_REACH + (-self.align_skew if early else self.align_skew)
            since = self.fall_step[other]
            self.later[lane] = since is None or self.now - since >= reach

    def _class(self, lane):
        """Later burst and pending flags of the word a lane holds. A lane
        still holding an older first word keeps that word's class."""
        latest = not self.behind[lane] or self.queues[lane][0] is self.first_word[lane]
        if not latest:
            return self.later_before[lane], False
        return self.later[lane], self.pending[lane] is not None

    def _give_way(self):
        """A held marker of the aligned burst is read past when the other lane
        holds one of a later burst, and any held marker when the other
        lane's first word is pending."""
        while self.held[0] and self.held[1]:
            later, pending = zip(*(self._class(lane) for lane in (0, 1)))
            losers = [lane for lane in (0, 1)
                      if pending[1 - lane] or (later[1 - lane] and not later[lane])]
            if not losers:
                return
            for lane in losers:
                rest = list(self.queues[lane])[1:]
                self.queues[lane].clear()
                self.held[lane] = False
                self.waits[lane] = 0
                for word in rest:
                    self._search(lane, word)

    def _turn(self):
        """A first word on one lane once the other lane's burst has ended.

        The old burst has no pair left, so alignment ends without an event
        and both lanes search their words: a lane whose burst ended reads
        past its old words up to its own first word.
        """
        for lane in (0, 1):
            queue = self.queues[lane]
            if queue and queue[0].burst_start and self.behind[1 - lane]:
                self._search_again()
                return True
        return False

    def _pairs(self):
        out = []
        even, odd = self.queues
        if self.aligned and self.burst_marks:
            self._turn()
        while self.aligned and even and odd:
            if self.burst_marks:
                if self._turn():
                    break
                # The link sees a lane's lock fall ahead of that lane's last
                # words, which here come in the step before the fall. A word
                # facing the other lane's first word waits for the next step.
                starts = [q[0].burst_start for q in self.queues]
                if starts[0] != starts[1] and len(self.queues[starts[0]]) < 2:
                    break
                for lane in (0, 1):
                    if self.queues[lane][0].burst_start and self.locked[lane]:
                        self.behind[lane] = False
            first = even.popleft()
            second = odd.popleft()
            if not first.marker and not second.marker:
                out.append((first, second))
                continue
            if first.marker and second.marker and not (first.code_error or second.code_error
                                                       or first.disparity_error or second.disparity_error):
                continue

            # A lone good marker is kept as that lane's next marker, so the
            # link realigns on it instead of waiting for the following one.
            lone = [w for w in (first, second)
                    if w.marker and not (w.code_error or w.disparity_error)]
            keep = [list(q) for q in self.queues]
            behind = list(self.behind)
            self._drop("marker_error")
            if len(lone) == 1 and not (first.marker and second.marker):
                # the kept words are searched again, not discarded
                self.behind = behind
                lane = 0 if first.marker else 1
                for word in [lone[0]] + keep[lane]:
                    self._search(lane, word)
                for word in keep[1 - lane]:
                    self._search(1 - lane, word)
                self._release()
        return out

    def _end_alone(self):
        """A lane without lock and with no word left to pair ends the alignment.

        The words that the other lane holds beyond the last pair are
        searched, as its elastic buffer is after a burst end.
        """
        if not self.aligned:
            return
        for lane in (0, 1):
            if not self.locked[lane] and not self.queues[lane]:
                rest = list(self.queues[1 - lane])
                self.end_burst()
                for word in rest:
                    self._search(1 - lane, word)
                return

    def _mark(self, words):
        """First-word marks and the lanes whose burst has ended."""
        marked = []
        for lane, word in enumerate(words):
            if not self.locked[lane]:
                self.behind[lane] = True
                self.relocked[lane] = 0
                self.first_seen[lane] = False
            else:
                self.relocked[lane] += 1
                if self.relocked[lane] >= RELOCK_WORDS and not self.first_seen[lane]:
                    self.behind[lane] = False
            if word is None:
                self.silent[lane] += 1
                marked.append(None)
                continue
            first = self.silent[lane] >= FIRST_GAP
            self.silent[lane] = 0
            self.first_seen[lane] |= first
            word = LinkWord(word.first, word.second, word.marker, word.code_error,
                            word.disparity_error, word.skip, first)
            if first:
                self.first_step[lane] = self.now
                self.first_word[lane] = word
            marked.append(word)
        return marked

    def step(self, words, events=(), locked=(True, True)):
        """Take at most one word per lane for one step. Returns aligned pairs.

        locked gives each lane's lock after the step. The quiet flags change
        only at the end of the step, as registers do.
        """
        previous = self.locked
        self.locked = list(locked)
        if self.burst_classes:
            self._lock_falls(previous)
        if self.burst_marks:
            words = self._mark(words)
        if self.burst_classes:
            self._classify(words)
        if "overflow" in events:
            self._drop("rx_overflow")
        if "lock_lost" in events or "lane_reset" in events or "realign" in events:
            self._drop()
        # Without the lock gate a marker held across a burst end while the
        # link searches stays held.
        if "burst_end" in events and self.burst_marks:
            self._search_again()
        elif "burst_end" in events and (self.aligned or self.lock_gate):
            self.end_burst()
        self._lock_gate()

        for lane, word in enumerate(words):
            if word is None:
                continue
            if self.aligned:
                self.queues[lane].append(word)
            else:
                self._search(lane, word)
        if not self.aligned:
            if self.first_skew:
                for lane in (0, 1):
                    if self.behind[lane]:
                        self._newer_pairs(lane)
            self._aged()
            self._release()
        pairs = self._pairs()
        self._end_alone()

        for lane, word in enumerate(words):
            if not self.locked[lane]:
                self.quiet[lane] = True
            elif word is not None:
                self.quiet[lane] = False
            waiting = self.held[lane] and not self.held[1 - lane]
            self.hold_age[lane] = self.hold_age[lane] + 1 if waiting else 0
        self.now += 1
        return pairs

    def end_burst(self):
        """Both lanes saw the burst end: what is left cannot pair up."""
        for queue in self.queues:
            queue.clear()
        self.held = [False, False]
        self.waits = [0, 0]
        self.aligned = False

    def _search_again(self):
        """End alignment without an event and search every word held.

        A lane whose burst has ended reads past its old words up to its own
        first word, and a held first word stays held.
        """
        rest = [list(q) for q in self.queues]
        self.end_burst()
        for lane in (0, 1):
            for word in rest[lane]:
                self._search(lane, word)
        self._release()


# ---------------------------------------------------------------------------
# Receive destriping and PACP parsing
# ---------------------------------------------------------------------------

class LinkReceiver:

    def __init__(self, release=RELEASE_3_3):
        self.deskew = Deskew(release)
        self.events = []
        self.frames = []
        self.frame = None

    def _end_frame(self):
        symbols = self.frame
        self.frame = None
        header = symbols[0] & 0xFF
        length = header >> 5
        if length > FRAME_MAX:
            self.events.append("pacp_crc_error")
            return
        data = symbols[:length + 1]
        crc = crc16(b for s in data for b in ((s >> 8) & 0xFF, s & 0xFF))
        if crc != symbols[length + 1]:
            self.events.append("pacp_crc_error")
            return
        self.frames.append((header & 0x1F, [s & 0xFFFF for s in symbols[1:length + 1]]))
        if header & 0x1F not in (PWR_REQ, PWR_CNF):
            self.events.append("pacp_rx")

    def _word(self, pair):
        out = []
        for position, word in enumerate(pair):
            if word.code_error:
                self.events.append("code_error")
            if word.disparity_error:
                self.events.append("disparity_error")

            # A filler goes whatever its second code group holds
            if word.first == (1, FLR[1]):
                continue

            symbol = word_symbol(word)
            code = (symbol >> 8) & 0xFF if is_control(symbol) else None

            if self.frame is not None:
                if not is_control(symbol):
                    self.frame.append(symbol)
                    if len(self.frame) == ((self.frame[0] & 0xFF) >> 5) + 2:
                        self._end_frame()
                    continue

                # a control symbol cuts the frame short
                self.frame = None
                self.events.append("pacp_crc_error")

            if code == ESC_PA[1]:
                if position == 0:
                    self.frame = [symbol]
                else:
                    self.events.append("pacp_crc_error")
                continue
            out.append(symbol)
        return out

    def step(self, words, events=(), locked=(True, True)):
        """Take at most one lane word per lane. Returns delivered link words."""
        delivered = []
        for pair in self.deskew.step(words, events, locked):
            symbols = self._word(pair)
            if symbols:
                delivered.append(symbols)
        self.events.extend(self.deskew.events)
        self.deskew.events.clear()
        return delivered
