import functools
import os
import random

import pytest

import cse_model as m
import gen_cases

HERE = os.path.dirname(os.path.abspath(__file__))
CASE_FILE = os.path.join(HERE, "..", "tests", "cases", "scan_cases.mem")


# Independent reference, written from the Results and totals rule

def python_op(op, a, b):
    op &= 7
    if op == m.OP_SUM:
        return (a + b) % (1 << 64)
    if op in (m.OP_MIN, m.OP_MAX):
        sa = a - (1 << 64) if a >= 1 << 63 else a
        sb = b - (1 << 64) if b >= 1 << 63 else b
        pick = min(sa, sb) if op == m.OP_MIN else max(sa, sb)
        return pick % (1 << 64)
    return {m.OP_AND: a & b, m.OP_OR: a | b, m.OP_XOR: a ^ b}[op]


def reference_result(ops, values, offset, child):
    base = ops[0] & 7
    count = child if ops[child] & 8 else child + 1
    return functools.reduce(lambda acc, x: python_op(base, acc, x), values[:count], offset)


def test_interface_example():
    ops = [0, 8, 0, 0, 0, 8, 0, 0]
    results, total = m.scan_element(ops, [1, 2, 3, 4, 5, 6, 7, 8], 100)
    assert total == 36
    assert results == [101, 101, 106, 110, 115, 115, 128, 136]
    assert m.total_op(ops) == 8


def test_identities():
    assert m.identity(m.OP_SUM) == 0
    assert m.identity(m.OP_MIN) == 0x7FFFFFFFFFFFFFFF
    assert m.identity(m.OP_MAX) == 0x8000000000000000
    assert m.identity(m.OP_AND) == m.MASK
    assert m.identity(m.OP_OR) == 0
    assert m.identity(m.OP_XOR) == 0
    for op in m.OPS:
        for value in (0, 1, m.SIGN, m.SIGN - 1, m.MASK):
            assert m.combine(op, m.identity(op), value) == value


def test_boundaries():
    assert m.combine(m.OP_SUM, m.MASK, 1) == 0
    assert m.combine(m.OP_SUM, m.SIGN - 1, 1) == m.SIGN
    assert m.combine(m.OP_MIN, m.SIGN, m.SIGN - 1) == m.SIGN
    assert m.combine(m.OP_MIN, m.MASK, 0) == m.MASK
    assert m.combine(m.OP_MAX, m.SIGN, m.SIGN - 1) == m.SIGN - 1
    assert m.combine(m.OP_MAX, m.MASK, 0) == 0
    assert m.combine(m.OP_AND, m.MASK, m.SIGN) == m.SIGN
    assert m.combine(m.OP_XOR, m.MASK, m.MASK) == 0
    with pytest.raises(ValueError):
        m.combine(6, 1, 2)


def test_exclusive_child_zero_gets_offset():
    for op in m.OPS:
        ops = [op | 8] * 8
        results, _ = m.scan_element(ops, list(range(3, 11)), 0x1234)
        assert results[0] == 0x1234


def test_review_mixed_group():
    # Host child 0 and a switch with eight ranks of 1 below child 1
    ops = [0, 8, 0, 0, 0, 0, 0, 0]
    results, total = m.scan_element(ops, [1, 8, 1, 1, 1, 1, 1, 1], 0)
    assert results[1] == 1
    assert total == 15


def test_random_against_reference():
    rng = random.Random(7)
    for _ in range(3000):
        op = rng.choice(m.OPS)
        ops = [op | (8 if rng.random() < 0.5 else 0) for _ in range(8)]
        values = [rng.choice([rng.getrandbits(64), m.SIGN, m.SIGN - 1, m.MASK, 0]) for _ in range(8)]
        offset = rng.getrandbits(64)
        results, total = m.scan_element(ops, values, offset)
        for child in range(8):
            assert results[child] == reference_result(ops, values, offset, child)
        assert total == reference_result([op] * 8, values, m.identity(op), 7)


def test_root_takes_identity():
    ops = [m.OP_MIN] * 8
    contributions = [[[5 + child, m.SIGN]] for child in range(8)]
    totals, results = m.scan(ops, contributions, [[0, 0]], root=True)
    assert totals == [[5, m.SIGN]]
    assert [results[child][0][0] for child in range(8)] == [5] * 8


def test_elements_independent():
    ops = [m.OP_SUM] * 8
    contributions = [[[1, m.MASK]] for _ in range(8)]
    totals, results = m.scan(ops, contributions, [[10, 0]])
    assert totals == [[8, m.MASK - 7]]
    assert results[7][0] == [18, m.MASK - 7]


# Sideband checks

def beats(length, op=0):
    return [(beat, beat == length - 1, op) for beat in range(length)]


def test_clean_contribution():
    assert m.first_error(beats(16)) is None
    assert m.first_error(beats(1, 13)) is None


@pytest.mark.parametrize("op", m.ILLEGAL_OPS)
def test_illegal_op(op):
    assert m.first_error([(0, True, op)]) == (0, m.ERR_ILLEGAL_OP)


def test_op_mismatch():
    assert m.first_error([(0, False, 1), (1, True, 2)]) == (1, m.ERR_OP_MISMATCH)
    assert m.first_error([(0, False, 1), (1, True, 9)]) == (1, m.ERR_OP_MISMATCH)
    context = m.Context()
    assert context.child_beat(0, 0, True, 3) is None
    assert context.child_beat(1, 0, True, 4) == m.ERR_OP_MISMATCH
    context = m.Context()
    assert context.child_beat(0, 0, True, 3) is None
    assert context.child_beat(1, 0, True, 11) is None


def test_order():
    assert m.first_error([(1, True, 0)]) == (0, m.ERR_ORDER)
    assert m.first_error([(0, False, 0), (2, True, 0)]) == (1, m.ERR_ORDER)
    assert m.first_error([(0, False, 0), (0, True, 0)]) == (1, m.ERR_ORDER)


def test_length():
    context = m.Context()
    for beat, last, op in beats(4):
        assert context.child_beat(0, beat, last, op) is None
    assert m.first_error(beats(5), context, child=1) == (4, m.ERR_LENGTH)
    context = m.Context()
    for beat, last, op in beats(4):
        assert context.child_beat(0, beat, last, op) is None
    assert m.first_error(beats(3), context, child=1) == (2, m.ERR_LENGTH)


def test_no_last():
    sequence = [(beat, False, 0) for beat in range(16)]
    assert m.first_error(sequence) == (15, m.ERR_NO_LAST)


def test_precedence():
    context = full_context(2)
    assert context.child_beat(0, 0, True, 6) == m.ERR_ILLEGAL_OP
    context = m.Context()
    for beat in range(15):
        assert context.child_beat(0, beat, False, 0) is None
    for beat, last, op in beats(4):
        assert context.child_beat(1, beat, last, op) is None
    assert context.child_beat(0, 15, False, 0) == m.ERR_NO_LAST


def test_not_gathering():
    context = m.Context()
    assert m.first_error(beats(2), context) is None
    assert m.first_error([(0, True, 0)], context) == (0, m.ERR_NOT_GATHERING)
    assert context.state == m.STOPPED
    assert m.first_error([(0, True, 0)], context, child=3) == (0, m.ERR_NOT_GATHERING)


def full_context(length, root=False):
    context = m.Context(root)
    for child in range(8):
        for beat, last, op in beats(length):
            assert context.child_beat(child, beat, last, op) is None
    assert context.state == m.BUSY
    return context


def test_busy_context_refuses_beats():
    context = full_context(2)
    assert context.child_beat(0, 0, True, 0) == m.ERR_NOT_GATHERING


def test_offsets_follow_totals():
    context = full_context(3)
    context.enter_network()
    assert context.offset_error(0) == m.ERR_EARLY_OFFSET
    context.total_leaves()
    assert context.parent_offset(0) is None
    context.total_leaves()
    context.total_leaves()
    assert context.parent_offset(1) is None
    assert context.parent_offset(2) is None
    assert context.state == m.FREE


def test_offset_out_of_order():
    context = full_context(3)
    context.enter_network()
    context.total_leaves()
    context.total_leaves()
    assert context.parent_offset(1) == m.ERR_EARLY_OFFSET
    assert context.state == m.STOPPED


def test_offset_to_root_or_free():
    assert m.Context().parent_offset(0) == m.ERR_EARLY_OFFSET
    context = full_context(1, root=True)
    context.enter_network()
    assert context.parent_offset(0) == m.ERR_EARLY_OFFSET


def test_root_latched_at_first_beat():
    context = m.Context(root=False)
    assert context.child_beat(0, 0, True, 0) is None
    context.root_register = True
    assert not context.root


def test_clear_waits_for_owed_offsets():
    context = full_context(4)
    context.enter_network()
    context.total_leaves()
    context.stop()
    context.ctx_clear()
    assert context.state == m.STOPPED

    # Totals still queued are owed too, so the context stays stopped.
    assert context.parent_offset(0) is None
    assert context.state == m.STOPPED
    for beat in range(1, 4):
        context.total_leaves()
        assert context.parent_offset(beat) is None
    assert context.state == m.FREE


def test_clear_before_network_frees_at_once():
    context = m.Context()
    assert context.child_beat(0, 0, False, 0) is None
    assert context.child_beat(0, 2, True, 0) == m.ERR_ORDER
    context.ctx_clear()
    assert context.state == m.FREE


def test_clear_of_healthy_context_does_nothing():
    context = full_context(2)
    context.ctx_clear()
    assert context.state == m.BUSY


def test_credit_counter():
    counter = m.CreditCounter()
    for _ in range(15):
        assert counter.credit_pulse() is None
    assert counter.credit_pulse() == m.ERR_CREDIT
    assert counter.credits == 15


def test_receive_buffer():
    buffer = m.ReceiveBuffer(6)
    for flit in range(6):
        assert buffer.arrive(flit) is None
    assert buffer.arrive(6) == m.ERR_OVERFLOW
    assert buffer.drain() == 0
    assert buffer.arrive(7) is None


# Case file

def read_words(path):
    data = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                data.append(int(line, 16))
    return data


def decode(data):
    count = data[0]
    index = 1
    cases = []
    for _ in range(count):
        head = data[index]
        index += 1
        assert head >> 56 == 0xCA
        assert (head >> 41) & 0x7FFF == 0
        ops = [(head >> (4 * child)) & 0xF for child in range(8)]
        length = (head >> 32) & 0xFF
        root = bool((head >> 40) & 1)
        assert 1 <= length <= 16

        def take(groups):
            nonlocal index
            out = []
            for _ in range(groups):
                beats_out = []
                for _ in range(length):
                    beats_out.append([data[index], data[index + 1]])
                    index += 2
                out.append(beats_out)
            return out

        contributions = take(8)
        offsets = take(1)[0]
        totals = take(1)[0]
        results = take(8)
        cases.append((ops, length, root, contributions, offsets, totals, results))
    assert index == len(data)
    return cases


def test_case_file_is_current():
    expected = gen_cases.words(gen_cases.all_cases())
    assert read_words(CASE_FILE) == expected


def test_case_file_first_line():
    with open(CASE_FILE) as handle:
        first = handle.readline()
    assert first.startswith("// Generated by python3 model/gen_cases.py")


def test_case_file_results():
    cases = decode(read_words(CASE_FILE))
    assert 24 <= len(cases) <= 64
    for ops, length, root, contributions, offsets, totals, results in cases:
        base = ops[0] & 7
        assert all((op & 7) == base for op in ops)
        if root:
            assert offsets == [[m.identity(base)] * 2] * length
        for beat in range(length):
            for element in range(2):
                values = [contributions[child][beat][element] for child in range(8)]
                offset = offsets[beat][element]
                assert totals[beat][element] == reference_result([base] * 8, values, m.identity(base), 7)
                for child in range(8):
                    assert results[child][beat][element] == reference_result(ops, values, offset, child)


def test_case_file_coverage():
    cases = decode(read_words(CASE_FILE))
    seen = set()
    for ops, length, root, contributions, offsets, totals, results in cases:
        base = ops[0] & 7
        bits = {op >> 3 for op in ops}
        for bit in bits:
            seen.add(("op", base, bit))
        if len(bits) == 2:
            seen.add(("mixed", base))
        seen.add(("root", root))
        seen.add(("length", length))
        words = {word for child in contributions for beat in child for word in beat}
        for edge in gen_cases.EDGES[base]:
            if edge in words:
                seen.add(("edge", base, edge))
        if base == m.OP_SUM:
            for beat in range(length):
                for element in range(2):
                    if sum(contributions[child][beat][element] for child in range(8)) >= 1 << 64:
                        seen.add(("wrap",))
    for op in m.OPS:
        assert ("op", op, 0) in seen
        assert ("op", op, 1) in seen
        assert ("mixed", op) in seen
        for edge in (m.SIGN, m.SIGN - 1, m.MASK):
            assert ("edge", op, edge) in seen
    assert ("root", True) in seen and ("root", False) in seen
    assert ("length", 1) in seen and ("length", 16) in seen
    assert ("wrap",) in seen
