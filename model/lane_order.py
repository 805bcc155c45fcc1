# ---------------------------------------------------------------------------
# lane_order.py  Lane order of a link and its order in use
# ---------------------------------------------------------------------------

from model.channel import receive as receive_logical
from model.lane import LaneReceiver, LaneTransmitter
from model.link import RELEASE_1_0, RELEASE_1_1, RELEASE_1_2, LinkReceiver, stripe

# LINK_CTRL fields
ENABLE     = 1 << 0
PRIMARY    = 1 << 1
LANE_SWAP  = 1 << 2
GEAR       = 7 << 8

DISABLED   = 0
RUNNING    = 1


# ---------------------------------------------------------------------------
# Lane mapping
# ---------------------------------------------------------------------------

def phy_lane(logical, order):
    """PHY lane of the link (0 for 2K, 1 for 2K+1) carrying a logical lane."""
    return logical ^ order


def to_phy(logical, order):
    """Place the values of logical lanes 0 and 1 on PHY lanes 2K and 2K+1."""
    phy = [None, None]
    for lane, value in enumerate(logical):
        phy[phy_lane(lane, order)] = value
    return phy


def to_logical(phy, order):
    """Take the values of PHY lanes 2K and 2K+1 back to logical lanes."""
    logical = [None, None]
    for lane, value in enumerate(phy):
        logical[phy_lane(lane, order)] = value
    return logical


def cross(lanes):
    """A board that crosses the link: PHY lane 2K reaches the far lane 2K+1."""
    return [lanes[1], lanes[0]]


# ---------------------------------------------------------------------------
# Transmit
# ---------------------------------------------------------------------------

def send(items, order=0, skip_interval=0, marker_interval=0):
    """Return the PHY words of lanes 2K and 2K+1 for one burst."""
    return send_by_word(items, [order], skip_interval, marker_interval)


def send_by_word(items, orders, skip_interval=0, marker_interval=0):
    """Send one burst with the order in use given for each lane word.

    The last order in the list holds for the rest of the burst. The lane
    partitions encode what reaches them, so the PHY lanes are built after
    the words are routed.
    """
    logical = stripe(items)
    phy = [[], []]
    for n, pair in enumerate(zip(*logical)):
        order = orders[min(n, len(orders) - 1)]
        for lane, word in enumerate(to_phy(pair, order)):
            phy[lane].append(word)

    lanes = []
    for slots in phy:
        transmitter = LaneTransmitter(skip_interval, marker_interval)
        lanes.append(transmitter.burst(slots))
    return lanes


# ---------------------------------------------------------------------------
# Receive
# ---------------------------------------------------------------------------

def receive(lanes, order=0, delays=(0, 0), offsets=(0, 0), tail=4, commands=None):
    """Receive one burst whose lanes, delays and offsets are given by PHY lane."""
    return receive_logical(to_logical(lanes, order), to_logical(delays, order),
                           to_logical(offsets, order), tail, commands)


class ReceivePath:
    """Both PHY receive lanes of a link and its receiver, one cycle a step.

    A PHY word of None is a cycle without a burst on that lane, so a cut
    wire is a run of None on one lane.
    """

    def __init__(self, release=RELEASE_1_2):
        self.lanes = [LaneReceiver(), LaneReceiver()]
        self.link = LinkReceiver(release)
        self.running = [False, False]
        self.delivered = []

    def rx_lock(self):
        """LINK_STATUS rx_lock, bit 0 for PHY lane 2K."""
        return [receiver.locked for receiver in self.lanes]

    def step(self, phy_words, order, order_changed=False, lane_resets=(False, False), commands=()):
        """Take one PHY word (or None) per PHY lane. Returns delivered link words."""
        events = set(commands)
        if order_changed:
            events.add("realign")

        words = [None, None]
        for lane in (0, 1):
            if lane_resets[lane]:
                self.lanes[lane] = LaneReceiver()
                self.running[lane] = False
                events.add("lane_reset")
                continue
            receiver = self.lanes[lane]
            phy = phy_words[lane]
            seen = len(receiver.events)
            out = receiver.receive(phy or 0, burst=phy is not None)
            events.update(e for e in receiver.events[seen:] if e != "lock")
            if out:
                words[lane] = out[0]
            if phy is not None:
                self.running[lane] = True

        # the burst end passes once both lanes have ended
        if all(phy is None for phy in phy_words) and any(self.running):
            events.add("burst_end")
            self.running = [False, False]

        delivered = self.link.step(to_logical(words, order), events,
                                   to_logical(self.rx_lock(), order))
        self.delivered.extend(delivered)
        return delivered


# ---------------------------------------------------------------------------
# Order in use
# ---------------------------------------------------------------------------

class LinkControl:
    """LINK_CTRL of one link, its power-mode state and its order in use."""

    def __init__(self, release=RELEASE_1_1):
        self.release = release
        self.control = 0
        self.state = DISABLED
        self.order = 0
        self.events = []

    def write(self, value):
        fields = ENABLE | PRIMARY | GEAR
        if self.release != RELEASE_1_0:
            fields |= LANE_SWAP
        self.control = value & fields

    def read(self):
        return self.control

    @property
    def lane_swap(self):
        return int(bool(self.control & LANE_SWAP))

    def step(self, state=None, core_reset=False, reg_reset=False):
        """Advance one core cycle. Returns True when the order in use changed.

        state is the power-mode state (1 to 7) that the controller moves a
        running link to. Without it the link stays in its state.
        """
        if reg_reset:
            self.control = 0

        # No event is kept for the drop to order 0 here, since the link
        # engine is itself in reset.
        if core_reset:
            self.state = DISABLED
            self.order = 0
            return False

        changed = False
        if self.state == DISABLED:
            changed = self.lane_swap != self.order
            self.order = self.lane_swap
        if changed:
            self.events.append("realign")

        if not self.control & ENABLE:
            self.state = DISABLED
        elif self.state == DISABLED:
            self.state = RUNNING
        elif state is not None:
            self.state = state
        return changed
