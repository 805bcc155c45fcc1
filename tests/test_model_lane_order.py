# ---------------------------------------------------------------------------
# test_model_lane_order.py  Lane order and order in use of the model
# ---------------------------------------------------------------------------

import random

import pytest

from model import channel
from model.channel import symbols_of
from model.lane_order import (ENABLE, GEAR, LANE_SWAP, PRIMARY, RELEASE_1_0, RELEASE_1_1,
                              LinkControl, ReceivePath, cross, phy_lane, receive, send,
                              send_by_word, to_logical, to_phy)
from model.link import stripe
from model.power import STATUS_STATE, PowerLink

from test_model_link import random_items

# The skew window of the interface specification, section 3.6: a lane waits
# at its marker for at most 56 words of the other lane
SKEW_WINDOW = 56

SKEW_CASES = [
    ((0, 0), (0, 0)),
    ((0, 3), (5, 10)),
    ((17, 0), (19, 2)),
    ((0, 40), (10, 10)),
    ((SKEW_WINDOW - 1, 0), (1, 8)),
]


def traffic(seed, count=300):
    return random_items(random.Random(seed), count)


def run_path(lanes, orders, delays=(0, 0), lane_resets=None, tail=4):
    """Run PHY lanes through a ReceivePath, with an order in use per cycle.

    Returns the path and the number of link words delivered before each cycle.
    """
    streams = [[None] * delay + list(words) for words, delay in zip(lanes, delays)]
    length = max(len(s) for s in streams) + tail
    path = ReceivePath()
    counts = []
    for cycle in range(length):
        words = [s[cycle] if cycle < len(s) else None for s in streams]
        order, changed = orders(cycle)
        resets = lane_resets(cycle) if lane_resets else (False, False)
        counts.append(len(path.delivered))
        path.step(words, order, changed, resets)
    return path, counts


def first_symbol_at(items, word):
    """Index of the first sent symbol carried in or after a given lane word."""
    words = 0
    symbols = 0
    for item in items:
        if words >= word:
            break
        words += len(stripe([item])[0])
        if isinstance(item, list):
            symbols += len(item)
    return symbols


def resumed(received, sent, restart):
    """Received symbols are a prefix of sent cut short, then sent from restart on."""
    cut = len(received) - (len(sent) - restart)
    if not 0 <= cut < restart:
        return False
    return received[:cut] == sent[:cut] and received[cut:] == sent[restart:]


# ---------------------------------------------------------------------------
# Lane mapping
# ---------------------------------------------------------------------------

def test_mapping_in_both_directions():
    assert [phy_lane(0, 0), phy_lane(1, 0)] == [0, 1]
    assert [phy_lane(0, 1), phy_lane(1, 1)] == [1, 0]
    assert to_phy(["lane 0", "lane 1"], 0) == ["lane 0", "lane 1"]
    assert to_phy(["lane 0", "lane 1"], 1) == ["lane 1", "lane 0"]
    for order in (0, 1):
        assert to_logical(to_phy(["a", "b"], order), order) == ["a", "b"]


def test_swapped_transmit_moves_logical_lane_0_to_odd_lane():
    straight = send([[0x1234], None], 0)
    swapped = send([[0x1234], None], 1)
    assert swapped == [straight[1], straight[0]]
    assert straight[0] != straight[1]


# ---------------------------------------------------------------------------
# Straight order against release 1.0
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("delays,offsets", SKEW_CASES)
def test_straight_order_is_release_1_0(delays, offsets):
    items, sent = traffic(sum(delays) * 31 + sum(offsets))
    lanes = send(items, 0, skip_interval=13, marker_interval=29)
    assert lanes == channel.send(items, skip_interval=13, marker_interval=29)

    words, link, _ = receive(lanes, 0, delays, offsets)
    old_words, old_link, _ = channel.receive(lanes, delays, offsets)
    assert words == old_words
    assert link.events == old_link.events
    assert symbols_of(words) == sent


def test_straight_order_is_release_1_0_on_errors():
    items, _ = traffic(4, 120)
    lanes = send(items, 0, marker_interval=30)
    lanes[1] = lanes[1][:20] + lanes[1][19:20] + lanes[1][20:]
    words, link, _ = receive(lanes, 0, commands={70: {"realign"}})
    old_words, old_link, _ = channel.receive(lanes, commands={70: {"realign"}})
    assert "marker_error" in link.events
    assert words == old_words
    assert link.events == old_link.events


def test_straight_path_by_cycle_is_release_1_0():
    items, sent = traffic(8)
    lanes = send(items, 0, skip_interval=13, marker_interval=29)
    path, _ = run_path(lanes, lambda cycle: (0, False), delays=(0, 12))
    old_words, old_link, _ = channel.receive(lanes, (0, 12))
    assert path.delivered == old_words
    assert path.link.events == old_link.events


@pytest.mark.parametrize("seed", range(4))
def test_release_1_0_ignores_lane_swap(seed):
    rng = random.Random(seed)
    old = LinkControl(RELEASE_1_0)
    new = LinkControl(RELEASE_1_1)
    for _ in range(300):
        if rng.random() < 0.2:
            value = rng.randrange(1 << 11)
            old.write(value)
            new.write(value & ~LANE_SWAP)
        assert old.read() & LANE_SWAP == 0
        resets = {"core_reset": rng.random() < 0.05, "reg_reset": rng.random() < 0.05}
        state = rng.randrange(1, 8)
        old.step(state, **resets)
        new.step(state, **resets)
        assert (old.read(), old.state, old.order) == (new.read(), new.state, 0)
    assert old.events == new.events == []


# ---------------------------------------------------------------------------
# Swapped link through a crossed board
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("delays,offsets", SKEW_CASES)
def test_swapped_host_transmits_through_crossed_board(delays, offsets):
    items, sent = traffic(sum(delays) * 31 + sum(offsets))
    straight = channel.receive(channel.send(items, 13, 29), delays, offsets)

    lanes = cross(send(items, 1, skip_interval=13, marker_interval=29))
    words, link, _ = receive(lanes, 0, delays, offsets)
    assert symbols_of(words) == sent
    assert words == straight[0]
    assert link.events == straight[1].events


@pytest.mark.parametrize("delays,offsets", SKEW_CASES)
def test_swapped_host_receives_through_crossed_board(delays, offsets):
    items, sent = traffic(sum(delays) * 31 + sum(offsets))
    straight = channel.receive(channel.send(items, 13, 29), delays, offsets)

    # the skew of far lane n arrives on host PHY lane 1 - n
    lanes = cross(send(items, 0, skip_interval=13, marker_interval=29))
    words, link, _ = receive(lanes, 1, cross(delays), cross(offsets))
    assert symbols_of(words) == sent
    assert words == straight[0]
    assert link.events == straight[1].events


def test_swapped_ends_on_straight_board():
    items, sent = traffic(11)
    words, link, _ = receive(send(items, 1, 13, 29), 1, (0, 7))
    assert symbols_of(words) == sent
    assert "realign" not in link.events


def test_swap_without_crossed_board_breaks_stream():
    items, sent = traffic(12)
    words, link, _ = receive(send(items, 1, 13, 29), 0)
    assert symbols_of(words) != sent
    assert "pacp_crc_error" in link.events


@pytest.mark.parametrize("late", [0, 1])
def test_swapped_link_realigns_after_gear_change(late):
    first, first_sent = traffic(13, 150)
    second, second_sent = traffic(14, 150)
    gap = [None] * 70
    far = [one + gap + two for one, two in zip(send(first, 0, 13, 29), send(second, 0, 13, 29))]
    delays = [0, 0]
    delays[late] = 30

    path, _ = run_path(cross(far), lambda cycle: (1, False), delays=cross(delays))
    straight, _ = run_path(far, lambda cycle: (0, False), delays=delays)
    assert symbols_of(path.delivered) == first_sent + second_sent
    assert path.delivered == straight.delivered
    assert path.link.events == straight.link.events
    assert "realign" not in path.link.events


# ---------------------------------------------------------------------------
# Marker alignment with swapped lanes
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("order", [0, 1])
@pytest.mark.parametrize("late", [0, 1])
def test_skew_window_in_either_order(order, late):
    items, sent = traffic(20 + 2 * order + late, 200)
    far = send(items, 0, marker_interval=120)
    lanes = cross(far) if order else far

    # skips are left out, so a PHY word of delay is a lane word of skew
    for skew, aligned in ((SKEW_WINDOW, True), (SKEW_WINDOW + 1, False)):
        delays = [0, 0]
        delays[late] = skew
        words, link, _ = receive(lanes, order, to_phy(delays, order))
        if aligned:
            assert symbols_of(words) == sent
            assert "marker_error" not in link.events
        else:
            assert "marker_error" in link.events
            assert words == []


@pytest.mark.parametrize("order", [0, 1])
def test_marker_on_one_lane_in_either_order(order):
    items, sent = traffic(4, 120)
    far = send(items, 0, marker_interval=30)
    far[1] = far[1][:20] + far[1][19:20] + far[1][20:]
    straight, straight_link, _ = channel.receive(far)

    lanes = cross(far) if order else far
    words, link, _ = receive(lanes, order)
    assert words == straight
    assert link.events == straight_link.events
    assert symbols_of(words)[-40:] == sent[-40:]


# ---------------------------------------------------------------------------
# Order in use
# ---------------------------------------------------------------------------

def enabled(order):
    control = LinkControl()
    control.write(ENABLE | (LANE_SWAP if order else 0))
    control.step()
    control.events.clear()
    return control


def test_enable_with_lane_swap_in_one_write():
    control = LinkControl()
    control.write(ENABLE | PRIMARY | LANE_SWAP | (3 << 8))
    assert (control.state, control.order) == (0, 0)

    # the first cycle after enable is still state 0 and takes the order
    assert control.step() is True
    assert (control.state, control.order) == (1, 1)
    assert control.events == ["realign"]
    for _ in range(20):
        assert control.step() is False
    assert control.order == 1
    assert control.read() == ENABLE | PRIMARY | LANE_SWAP | (3 << 8)


def test_enable_without_lane_swap_keeps_order():
    control = LinkControl()
    control.write(ENABLE)
    assert control.step() is False
    assert (control.state, control.order, control.events) == (1, 0, [])


@pytest.mark.parametrize("state", range(1, 8))
def test_write_while_enabled_holds_order(state):
    control = enabled(0)
    control.step(state)
    assert control.state == state

    # the field reads back at once, the order in use stays
    for n in range(12):
        control.write(control.read() ^ LANE_SWAP)
        assert control.read() & LANE_SWAP == (0 if n % 2 else LANE_SWAP)
        assert control.step(state) is False
        assert control.order == 0
    control.write(ENABLE | LANE_SWAP)
    control.step(state)
    assert control.order == 0
    assert control.events == []

    # the next disable takes it
    control.write(LANE_SWAP)
    assert control.step() is False
    assert control.state == 0
    assert control.step() is True
    assert control.order == 1
    assert control.events == ["realign"]


def test_enable_after_disable_takes_new_order():
    control = enabled(1)
    control.write(ENABLE)
    control.step()
    assert control.order == 1

    control.write(0)
    control.step()
    control.write(ENABLE)
    assert control.step() is True
    assert (control.state, control.order) == (1, 0)

    # written while disabled, taken at once
    control.write(0)
    control.step()
    control.write(LANE_SWAP)
    assert control.step() is True
    assert (control.state, control.order) == (0, 1)
    assert control.events == ["realign", "realign"]


def test_transmit_unchanged_by_write_while_enabled():
    items, _ = traffic(30, 100)
    control = enabled(1)
    orders = []
    for n in range(len(items) * 2):
        if n % 17 == 5:
            control.write(control.read() ^ LANE_SWAP)
        control.step()
        orders.append(control.order)
    assert send_by_word(items, orders, 13, 29) == send(items, 1, 13, 29)


def test_gear_change_keeps_order():
    rng = random.Random(5)
    link = PowerLink()
    controls = [enabled(1), enabled(0)]
    link.pm_request(0, 3)
    seen = set()
    actions = [link.send, link.end_burst, link.lane, link.receive,
               link.close_gates, link.timer, link.burst_seen]
    for _ in range(2000):
        action = rng.choice(actions)
        e = rng.randrange(2)
        if action != link.lane or link.line[e]:
            action(e)
        for end, control in enumerate(controls):
            if rng.random() < 0.1:
                control.write(control.read() ^ LANE_SWAP)
            state = STATUS_STATE[link.ends[end].state]
            seen.add(state)
            control.step(state)
            assert control.state == state
        assert [c.order for c in controls] == [1, 0]
        if link.settled_pair() and not any(link.txq + link.line + link.pipe):
            break
    assert link.ends[0].gear == link.ends[1].gear == 3
    assert {2, 3, 4, 7} <= seen
    assert controls[0].events == controls[1].events == []


def test_order_change_drops_data_as_realign_command():
    items, sent = traffic(31, 200)
    lanes = cross(send(items, 0, skip_interval=13, marker_interval=50))
    delays = (9, 0)

    # the link runs straight on a crossed board until it is disabled and
    # enabled again with lane_swap set
    control = enabled(0)
    writes = {40: ENABLE | LANE_SWAP, 90: LANE_SWAP, 93: ENABLE | LANE_SWAP}
    trace = {}

    def orders(cycle):
        if cycle in writes:
            control.write(writes[cycle])
        changed = control.step()
        trace[cycle] = (control.state, control.order, changed)
        return control.order, changed

    path, counts = run_path(lanes, orders, delays)
    change = [cycle for cycle, (_, _, changed) in trace.items() if changed]
    assert change == [91]
    assert trace[90] == (0, 0, False)
    assert trace[93] == (1, 1, False)

    # same words as a link that had the order and got the realign command
    reference, reference_counts = run_path(lanes, lambda cycle: (1, cycle == 91), delays)
    after = path.delivered[counts[91]:]
    assert after == reference.delivered[reference_counts[91]:]
    assert path.link.events.count("realign") == 1
    assert control.events == ["realign"]

    # delivery restarts at the word after the next marker
    assert symbols_of(after) == sent[first_symbol_at(items, 100):]


# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("lane_swap", [0, 1])
def test_core_reset_sets_order_0(lane_swap):
    control = enabled(lane_swap)
    for _ in range(3):
        assert control.step(core_reset=True) is False
        assert (control.state, control.order) == (0, 0)
        assert control.read() & LANE_SWAP == (LANE_SWAP if lane_swap else 0)

    # first cycle after the release takes lane_swap again
    assert control.step() is bool(lane_swap)
    assert (control.state, control.order) == (1, lane_swap)
    assert control.events == (["realign"] if lane_swap else [])


def test_write_in_first_cycle_after_core_reset():
    control = enabled(1)
    control.step(core_reset=True)
    control.write(ENABLE)
    assert control.step() is False
    assert control.order == 0

    control = enabled(1)
    control.step(core_reset=True)
    control.step()
    control.write(ENABLE)
    control.step()
    assert control.order == 1


def test_reg_reset_clears_link_ctrl():
    control = enabled(1)
    control.write(ENABLE | PRIMARY | LANE_SWAP | GEAR)
    control.step(5)
    control.step(reg_reset=True)
    assert control.read() == 0
    assert control.state == 0
    assert control.order == 1
    control.step(reg_reset=True)
    assert (control.state, control.order) == (0, 0)
    assert control.events == ["realign"]

    # a write in the first cycle after the release is taken
    control.write(ENABLE | LANE_SWAP)
    assert control.step() is True
    assert (control.state, control.order) == (1, 1)


def test_tx_reset_restarts_burst_in_order_in_use():
    first, first_sent = traffic(40, 120)
    second, second_sent = traffic(41, 120)
    control = enabled(1)
    cut = send(first, control.order, 13, 29)

    # the transmit reset ends the burst after 60 words and leaves the order
    for _ in range(20):
        control.step()
    assert control.order == 1
    restarted = send(second, control.order, 13, 29)
    host = [one[:60] + [None] * 20 + two for one, two in zip(cut, restarted)]

    far, _ = run_path(cross(host), lambda cycle: (0, False), delays=(0, 5))
    received = symbols_of(far.delivered)
    head = len(received) - len(second_sent)
    assert received[head:] == second_sent
    assert 0 < head < len(first_sent)
    assert received[:head] == first_sent[:head]


@pytest.mark.parametrize("reset_lane", [0, 1])
def test_rx_reset_realigns_in_order_in_use(reset_lane):
    items, sent = traffic(41 + reset_lane, 300)
    lanes = cross(send(items, 0, skip_interval=13, marker_interval=120))
    control = enabled(1)

    def orders(cycle):
        changed = control.step()
        return control.order, changed

    def resets(cycle):
        active = 150 <= cycle < 154
        return (active and reset_lane == 0, active and reset_lane == 1)

    path, _ = run_path(lanes, orders, (0, 6), resets)
    assert control.order == 1
    assert "realign" in path.link.events
    assert "marker_error" not in path.link.events

    # delivery resumes at the marker after the reset
    restart = first_symbol_at(items, 240)
    assert resumed(symbols_of(path.delivered), sent, restart)

    # rx_lock names the PHY lane that was reset
    locks = {}
    path = ReceivePath()
    for cycle in range(40):
        resets = [False, False]
        resets[reset_lane] = cycle == 39
        path.step([lanes[0][cycle], lanes[1][cycle]], 1, lane_resets=resets)
        locks[cycle] = path.rx_lock()
    assert locks[38] == [True, True]
    assert locks[39][reset_lane] is False
    assert locks[39][1 - reset_lane] is True
