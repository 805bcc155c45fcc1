# ---------------------------------------------------------------------------
# test_model_power.py  Power-mode exchange and its model-checker traces
# ---------------------------------------------------------------------------

import random

import pytest

from model.power import DATA, GATED, IDLE, PowerLink, Unexpected


def run_until_quiet(link, rng, steps=400):
    """Fire enabled actions in random order, as the model checker does."""
    for _ in range(steps):
        actions = []
        for e in (0, 1):
            if link.txq[e] and link.ends[e].burst:
                actions.append((link.send, e))
            actions.append((link.end_burst, e))
            if link.line[e]:
                actions.append((link.lane, e))
            if link.pipe[1 - e] and link.ends[e].gates_open:
                actions.append((link.receive, e))
            actions.append((link.close_gates, e))
            actions.append((link.timer, e))
            actions.append((link.burst_seen, e))
        action, e = rng.choice(actions)
        action(e)
        for end in (0, 1):
            assert not link.stranded_words(end)
        if link.settled_pair() and not any(link.txq + link.line + link.pipe):
            return
    raise AssertionError("exchange did not settle")


# ---------------------------------------------------------------------------
# Normal exchange and collisions
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(40))
def test_exchange_settles_on_one_gear(seed):
    rng = random.Random(seed)
    link = PowerLink()
    requesters = rng.choice([[0], [1], [0, 1]])
    gears = {0: rng.randrange(8), 1: rng.randrange(8)}
    for e in requesters:
        link.pm_request(e, gears[e])
        link.user_word(e)
    run_until_quiet(link, rng)

    # in a collision the primary's gear wins
    expected = gears[0] if 0 in requesters else gears[1]
    assert link.ends[0].gear == link.ends[1].gear == expected
    assert link.ends[0].events == link.ends[1].events == ["pm_done"]


def test_request_ignored_during_change():
    link = PowerLink()
    link.pm_request(0, 3)
    link.send(0)
    link.lane(0)
    link.receive(1)
    assert link.pm_request(1, 5) is False


# ---------------------------------------------------------------------------
# Traces from pacp_power.m with the first rules
# ---------------------------------------------------------------------------

def gates_closed_with_word_in_flight(settled):
    link = PowerLink(settled)
    link.pm_request(0, 1)
    link.user_word(0)
    link.send(0)
    link.send(0)
    link.lane(0)
    link.lane(0)
    link.receive(1)
    link.send(1)
    link.end_burst(1)
    link.lane(1)
    link.receive(0)
    link.end_burst(0)
    link.lane(0)
    link.close_gates(1)
    return link


def test_trace_gates_close_on_lane_status():
    link = gates_closed_with_word_in_flight(settled=False)
    assert link.ends[1].state == GATED
    assert link.pipe[0][0][0] == DATA
    assert link.stranded_words(1)

    link = gates_closed_with_word_in_flight(settled=True)
    assert link.ends[1].gates_open
    assert not link.stranded_words(1)


def request_right_after_change(settled):
    link = PowerLink(settled)
    link.pm_request(0, 0)
    link.send(0)
    link.lane(0)
    link.receive(1)
    link.send(1)
    link.end_burst(1)
    link.lane(1)
    link.lane(1)
    link.receive(0)
    link.receive(0)
    link.end_burst(0)
    link.close_gates(0)
    link.timer(0)
    return link


def test_trace_request_reaches_end_still_in_change():
    link = request_right_after_change(settled=False)
    assert link.ends[0].state == IDLE
    assert link.pm_request(0, 0)
    link.send(0)
    for _ in range(3):
        link.lane(0)
    link.receive(1)
    link.receive(1)
    assert link.ends[1].state == "wait"
    with pytest.raises(Unexpected):
        link.receive(1)
    assert link.ends[1].events == ["pm_unexpected"]

    # with the settled rule the end is busy until it has the far end's burst
    link = request_right_after_change(settled=True)
    assert link.ends[0].state != IDLE
    assert link.pm_request(0, 0) is False
