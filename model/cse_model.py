"""Transaction-level reference model of the Mahogany-CSE scan engine."""

MASK = (1 << 64) - 1
SIGN = 1 << 63

CHILDREN = 8
CONTEXTS = 16
BEATS = 16
ELEMENTS = 2

# Op codes, bits 2:0
OP_SUM = 0
OP_MIN = 1
OP_MAX = 2
OP_AND = 3
OP_OR = 4
OP_XOR = 5
OPS = (OP_SUM, OP_MIN, OP_MAX, OP_AND, OP_OR, OP_XOR)
EXCLUSIVE = 8
ILLEGAL_OPS = (6, 7, 14, 15)

# Error kinds, as the bit positions of ERR_STATUS
ERR_ILLEGAL_OP = 0
ERR_OP_MISMATCH = 1
ERR_LENGTH = 2
ERR_ORDER = 3
ERR_NO_LAST = 4
ERR_NOT_GATHERING = 5
ERR_EARLY_OFFSET = 6
ERR_OVERFLOW = 7
ERR_CREDIT = 8

ERROR_NAMES = {
    ERR_ILLEGAL_OP: "ILLEGAL_OP",
    ERR_OP_MISMATCH: "OP_MISMATCH",
    ERR_LENGTH: "LENGTH",
    ERR_ORDER: "ORDER",
    ERR_NO_LAST: "NO_LAST",
    ERR_NOT_GATHERING: "NOT_GATHERING",
    ERR_EARLY_OFFSET: "EARLY_OFFSET",
    ERR_OVERFLOW: "OVERFLOW",
    ERR_CREDIT: "CREDIT",
}

CREDIT_MAX = 15


def signed(value):
    value &= MASK
    return value - (1 << 64) if value & SIGN else value


def identity(op):
    op &= 7
    if op == OP_MIN:
        return SIGN - 1
    if op == OP_MAX:
        return SIGN
    if op == OP_AND:
        return MASK
    return 0


def combine(op, a, b):
    op &= 7
    a &= MASK
    b &= MASK
    if op == OP_SUM:
        return (a + b) & MASK
    if op == OP_MIN:
        return a if signed(a) <= signed(b) else b
    if op == OP_MAX:
        return a if signed(a) >= signed(b) else b
    if op == OP_AND:
        return a & b
    if op == OP_OR:
        return a | b
    if op == OP_XOR:
        return a ^ b
    raise ValueError("illegal op %d" % op)


def scan_element(ops, values, offset):
    """Scan one element position over the children.

    ops holds each child's 4-bit code, values each child's contribution.
    Returns the eight results and the total.
    """
    base = ops[0] & 7
    results = []
    prefix = identity(base)
    for child, value in enumerate(values):
        before = prefix
        prefix = combine(base, prefix, value)
        own = before if ops[child] & EXCLUSIVE else prefix
        results.append(combine(base, offset, own))
    return results, prefix


def scan(ops, contributions, offsets=None, root=False):
    """Scan a whole context.

    contributions[child][beat][element] and offsets[beat][element] are
    64-bit words. A root context ignores offsets and takes the identity.
    Returns totals[beat][element] and results[child][beat][element].
    """
    length = len(contributions[0])
    base = ops[0] & 7
    totals = []
    results = [[] for _ in range(CHILDREN)]
    for beat in range(length):
        beat_totals = []
        beat_results = [[] for _ in range(CHILDREN)]
        for element in range(ELEMENTS):
            if root or offsets is None:
                offset = identity(base)
            else:
                offset = offsets[beat][element]
            values = [contributions[child][beat][element] for child in range(CHILDREN)]
            element_results, total = scan_element(ops, values, offset)
            beat_totals.append(total)
            for child in range(CHILDREN):
                beat_results[child].append(element_results[child])
        totals.append(beat_totals)
        for child in range(CHILDREN):
            results[child].append(beat_results[child])
    return totals, results


def total_op(ops):
    return EXCLUSIVE | (ops[0] & 7)


# Context states as software sees them
FREE = "free"
GATHERING = "gathering"
BUSY = "busy"
STOPPED = "stopped"


class Context:
    """Sideband state of one context, as far as the error rules need it.

    The checks follow the Errors section of the interface. Where one flit
    breaks several rules, the model reports the first in this order:
    ILLEGAL_OP, NOT_GATHERING, OP_MISMATCH, ORDER, NO_LAST, LENGTH.
    """

    def __init__(self, root=False):
        self.root_register = root
        self.reset()

    def reset(self):
        self.state = FREE
        self.root = self.root_register
        self.op = None
        self.length = None
        self.child_op = [None] * CHILDREN
        self.next_beat = [0] * CHILDREN
        self.complete = [False] * CHILDREN
        self.entered = False
        self.totals_sent = 0
        self.offsets_received = 0
        self.clear_pending = False

    def busy(self):
        return self.state != FREE

    # Child beats

    def child_error(self, child, beat, last, op):
        if op in ILLEGAL_OPS:
            return ERR_ILLEGAL_OP
        if self.state not in (FREE, GATHERING) or self.complete[child]:
            return ERR_NOT_GATHERING
        if self.op is not None and (op & 7) != self.op:
            return ERR_OP_MISMATCH
        if self.child_op[child] is not None and op != self.child_op[child]:
            return ERR_OP_MISMATCH
        if beat != self.next_beat[child]:
            return ERR_ORDER
        if beat == BEATS - 1 and not last:
            return ERR_NO_LAST
        if self.length is not None:
            if beat >= self.length:
                return ERR_LENGTH
            if last and beat + 1 != self.length:
                return ERR_LENGTH
        return None

    def child_beat(self, child, beat, last, op):
        """Apply one child beat. Returns the error kind or None."""
        error = self.child_error(child, beat, last, op)
        if error is not None:
            self.stop()
            return error
        if self.state == FREE:
            self.state = GATHERING
            self.root = self.root_register
            self.op = op & 7
        if self.child_op[child] is None:
            self.child_op[child] = op
        self.next_beat[child] = beat + 1
        if last:
            self.complete[child] = True
            self.length = beat + 1
            if all(self.complete):
                self.state = BUSY
        return None

    # Network and parent

    def enter_network(self):
        assert self.state in (BUSY, STOPPED) and all(self.complete)
        self.entered = True

    def total_leaves(self):
        assert self.entered and not self.root
        assert self.totals_sent < self.length
        self.totals_sent += 1

    def offsets_owed(self):
        """Offsets still to come for the scan that entered the network."""
        if not self.entered or self.root:
            return 0
        return self.length - self.offsets_received

    def offset_error(self, beat):
        if self.state == FREE or self.root:
            return ERR_EARLY_OFFSET
        if beat != self.offsets_received or beat >= self.totals_sent:
            return ERR_EARLY_OFFSET
        return None

    def parent_offset(self, beat):
        """Apply one offset beat. Returns the error kind or None."""
        error = self.offset_error(beat)
        if error is not None:
            if self.state != FREE:
                self.stop()
            return error
        self.offsets_received += 1
        if self.state == STOPPED:
            self.try_free()
        elif self.offsets_received == self.length:
            self.reset()
        return None

    def root_done(self):
        """A root scan has issued its last result beat."""
        assert self.root and self.entered and self.state == BUSY
        self.reset()

    # Errors and software

    def stop(self):
        self.state = STOPPED

    def ctx_clear(self):
        if self.state != STOPPED:
            return
        self.clear_pending = True
        self.try_free()

    def try_free(self):
        # Offsets are owed for every total of a scan that entered the
        # network, also those still queued, because they will still leave.
        if self.clear_pending and self.offsets_owed() == 0:
            self.reset()


def first_error(beats, context=None, child=0):
    """Feed one child's beats (beat, last, op) to a context.

    Returns (index, kind) of the first beat that is an error, or None.
    """
    if context is None:
        context = Context()
    for index, (beat, last, op) in enumerate(beats):
        error = context.child_beat(child, beat, last, op)
        if error is not None:
            return index, error
    return None


class CreditCounter:
    """Engine transmit credit counter of one link."""

    def __init__(self):
        self.credits = 0

    def credit_pulse(self):
        if self.credits == CREDIT_MAX:
            return ERR_CREDIT
        self.credits += 1
        return None

    def send(self):
        assert self.credits > 0
        self.credits -= 1


class ReceiveBuffer:
    """Engine receive buffer of one link. Returns credits only for slots."""

    def __init__(self, slots):
        self.slots = slots
        self.flits = []

    def arrive(self, flit):
        if len(self.flits) == self.slots:
            return ERR_OVERFLOW
        self.flits.append(flit)
        return None

    def drain(self):
        """Frees one slot. The caller returns one credit for it."""
        return self.flits.pop(0)
