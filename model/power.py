# ---------------------------------------------------------------------------
# power.py  PACP power-mode exchange at message level
# ---------------------------------------------------------------------------

from collections import deque

IDLE    = "idle"
REQUEST = "request"
DRAIN   = "drain"
WAIT    = "wait"
GATED   = "gated"
RESUME  = "resume"

DATA        = "data"
PWR_REQ     = "pwr_req"
PWR_CNF     = "pwr_cnf"
BURST_END   = "burst_end"
BURST_START = "burst_start"

# LINK_STATUS power-mode state of each end state
STATUS_STATE = {IDLE: 1, REQUEST: 2, DRAIN: 3, WAIT: 4, GATED: 5, RESUME: 7}


class Unexpected(Exception):
    """A PWR_REQ or PWR_CNF that the receiving end does not expect."""


class End:

    def __init__(self, primary):
        self.state = IDLE
        self.primary = primary
        self.gear = 0
        self.target = None
        self.burst = True
        self.gates_open = True
        self.aligned = True
        self.end_status = False
        self.end_taken = False
        self.start_seen = False
        self.events = []


class PowerLink:
    """Two ends of one link with their transmit, line and receive queues.

    settled=False gives the exchange as first written: the gates close on the
    burst end seen by the lane status, and an end is idle again as soon as
    its new burst starts.
    """

    def __init__(self, settled=True):
        self.settled = settled
        self.ends = [End(primary=True), End(primary=False)]
        self.txq = [deque(), deque()]
        self.line = [deque(), deque()]
        self.pipe = [deque(), deque()]

    # user side

    def pm_request(self, e, gear):
        end = self.ends[e]
        if end.state != IDLE or not end.burst:
            return False
        self.txq[e].append((PWR_REQ, gear))
        end.state = REQUEST
        end.target = gear
        return True

    def user_word(self, e):
        end = self.ends[e]
        if end.state in (IDLE, REQUEST, RESUME) and end.burst:
            self.txq[e].append((DATA, None))
            return True
        return False

    # transmit and line

    def send(self, e):
        if self.ends[e].burst and self.txq[e]:
            self.line[e].append(self.txq[e].popleft())

    def end_burst(self, e):
        end = self.ends[e]
        if end.state == DRAIN and end.burst and not self.txq[e]:
            end.burst = False
            self.line[e].append((BURST_END, None))
            end.state = WAIT

    def lane(self, e):
        far = self.ends[1 - e]
        token = self.line[e].popleft()
        if token[0] == BURST_END:
            far.end_status = True
        elif token[0] == BURST_START:
            far.start_seen = True
        self.pipe[e].append(token)

    # receive side

    def receive(self, f):
        end = self.ends[f]
        if not end.gates_open or not self.pipe[1 - f]:
            return None
        kind, gear = token = self.pipe[1 - f].popleft()

        if kind == BURST_START:
            end.aligned = True
            if end.state == RESUME and end.end_taken:
                end.end_taken = False
                end.state = IDLE
                end.events.append("pm_done")
        elif kind == BURST_END:
            end.aligned = False
            end.end_taken = True
        elif kind == PWR_REQ:
            if end.state == IDLE or (end.state == REQUEST and not end.primary):
                self.txq[f].append((PWR_CNF, gear))
                end.state = DRAIN
                end.target = gear
            elif end.state != REQUEST:
                end.events.append("pm_unexpected")
                raise Unexpected("PWR_REQ in %s" % end.state)
        elif kind == PWR_CNF:
            if end.state != REQUEST:
                end.events.append("pm_unexpected")
                raise Unexpected("PWR_CNF in %s" % end.state)
            end.state = DRAIN
        return token

    # gates

    def close_gates(self, e):
        end = self.ends[e]
        if end.state != WAIT:
            return False
        if self.settled:
            if not end.end_taken:
                return False
            if end.start_seen:
                self._reopen(e)
                return False
        elif not end.end_status:
            return False
        end.gates_open = False
        end.state = GATED
        return True

    def timer(self, e):
        if self.ends[e].state == GATED:
            self._reopen(e)

    def burst_seen(self, e):
        if self.ends[e].state == GATED and self.ends[e].start_seen:
            self._reopen(e)

    def _reopen(self, e):
        end = self.ends[e]
        end.gates_open = True
        end.gear = end.target
        end.target = None
        end.burst = True
        self.line[e].append((BURST_START, None))
        end.end_status = False
        end.start_seen = False
        if not self.settled or (end.end_taken and end.aligned):
            end.end_taken = False
            end.state = IDLE
            end.events.append("pm_done")
        else:
            end.state = RESUME

    # checks

    def stranded_words(self, e):
        """Words of the old burst still on their way while e's gates are shut."""
        if self.ends[e].gates_open:
            return False
        for kind, _ in self.pipe[1 - e]:
            if kind == BURST_START:
                break
            if kind != BURST_END:
                return True
        return bool(self.txq[e]) or self.ends[e].burst

    def settled_pair(self):
        return all(end.state == IDLE and end.burst and end.aligned for end in self.ends)
