# ---------------------------------------------------------------------------
# channel.py  One link end to end through two lanes
# ---------------------------------------------------------------------------

from model.lane import LaneReceiver, LaneTransmitter, shift_stream
from model.link import LinkReceiver, stripe


def send(items, skip_interval=0, marker_interval=0):
    """Return the PHY words of both lanes for one burst of link items."""
    even, odd = stripe(items)
    lanes = []
    for slots in (even, odd):
        transmitter = LaneTransmitter(skip_interval, marker_interval)
        lanes.append(transmitter.burst(slots))
    return lanes


def receive(lanes, delays=(0, 0), offsets=(0, 0), tail=4, commands=None):
    """Run both lanes' PHY words through the receive path.

    delays gives each lane's skew in PHY words and offsets its bit offset.
    commands maps a cycle to link events given in that cycle (realign). A
    burst end is passed on once both lanes have ended. Returns the delivered
    link words, the link receiver and the lane receivers.
    """
    streams = []
    for words, delay, offset in zip(lanes, delays, offsets):
        shifted = shift_stream(words, offset)
        streams.append([None] * delay + shifted + [None] * tail)
    length = max(len(s) for s in streams)
    streams = [s + [None] * (length - len(s)) for s in streams]

    receivers = [LaneReceiver(), LaneReceiver()]
    link = LinkReceiver()
    delivered = []
    running = [False, False]
    for cycle in range(length):
        words = []
        events = set((commands or {}).get(cycle, ()))
        for lane, receiver in enumerate(receivers):
            phy = streams[lane][cycle]
            seen = len(receiver.events)
            out = receiver.receive(phy or 0, burst=phy is not None)
            events.update(e for e in receiver.events[seen:] if e != "lock")
            words.append(out[0] if out else None)
            assert len(out) <= 1
            if phy is not None:
                running[lane] = True
        if not any(s[cycle] is not None for s in streams) and any(running):
            events.add("burst_end")
            running = [False, False]
        delivered.extend(link.step(words, events))
    return delivered, link, receivers


def symbols_of(words):
    return [symbol for word in words for symbol in word]
