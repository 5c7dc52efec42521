# Queue engine command outcomes

import random

import pytest

from model import (
    ACCEPT_COUNT, ALARM, ALARM_DEPTH, ALARM_ENABLE, ALARM_POOL, ALARM_REFUSED, CAP,
    CIRCUIT_BASE, COMMON_SIZE, COMMON_USE, COUNTER_MASK, DISCARD_COUNT, GUARANTEE,
    LINK_BASE, LINES, MASK, OCCUPANCY, PATH_BASE, STATUS, WEIGHT, WORD_MASK,
    WRITE_DONE, WRITE_REFUSED, Circuit, EgressOrder, Path,
)
from qm_bench import check_invariants


def open_pools(engine):
    engine.set_pools([256] * 4, [0] * 4, 0)


def add_circuit(engine, circuit, path, c, limit=100):
    assert engine.set_path_class(path, c) == WRITE_DONE
    assert engine.configure_circuit(circuit, path, limit) == WRITE_DONE


def fill(engine, circuit, count):
    return [engine.enqueue(circuit).line for _ in range(count)]


def drain(engine, cbr_only=False):
    order = []
    while (result := engine.dequeue(cbr_only)) is not None:
        order.append(result)
    return order


def circuit_field(engine, circuit, field):
    return field.get(engine.read(CIRCUIT_BASE + circuit))


def path_field(engine, path, field):
    return field.get(engine.read(PATH_BASE + path))


# registers

def test_register_reset_values(engine):
    assert engine.read(STATUS) == LINES << 16
    assert engine.read(MASK) == WORD_MASK
    assert engine.read(WEIGHT) == 0x010101
    for address in (COMMON_SIZE, COMMON_USE, ALARM, ALARM_ENABLE):
        assert engine.read(address) == 0
    for c in range(4):
        for base in (GUARANTEE, CAP, OCCUPANCY, ACCEPT_COUNT, DISCARD_COUNT):
            assert engine.read(base + c) == 0


def test_register_widths(engine):
    engine.write(GUARANTEE + 1, WORD_MASK)
    engine.write(CAP + 2, WORD_MASK)
    engine.write(COMMON_SIZE, WORD_MASK)
    engine.write(WEIGHT, WORD_MASK)
    engine.write(ALARM_ENABLE, WORD_MASK)
    assert engine.read(GUARANTEE + 1) == 0x7FF
    assert engine.read(CAP + 2) == 0x7FF
    assert engine.read(COMMON_SIZE) == 0x7FF
    assert engine.read(WEIGHT) == 0xFFFFFF
    assert engine.read(ALARM_ENABLE) == 0x7


def test_read_only_and_unlisted_writes_ignored(engine):
    for address in (STATUS, OCCUPANCY, COMMON_USE, ACCEPT_COUNT, 0x013, 0x3FF):
        assert engine.write(address, WORD_MASK) == WRITE_DONE
    assert engine.read(STATUS) == LINES << 16
    assert engine.read(OCCUPANCY) == 0
    assert engine.read(0x013) == 0
    assert engine.alarm == 0


def test_alarm_write_one_to_clear(engine):
    engine.write(LINK_BASE, 0)
    engine.enqueue(0)
    assert engine.read(ALARM) == ALARM_DEPTH | ALARM_REFUSED
    assert not engine.alarm_out

    engine.write(ALARM_ENABLE, ALARM_REFUSED)
    assert engine.alarm_out
    engine.write(ALARM, ALARM_REFUSED)
    assert engine.read(ALARM) == ALARM_DEPTH
    assert not engine.alarm_out


def test_counters_wrap(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 2)
    engine.accept_count[2] = COUNTER_MASK
    engine.discard_count[2] = COUNTER_MASK
    engine.enqueue(1)
    engine.set_depth_limit(1, 0)
    engine.enqueue(1)
    assert engine.read(ACCEPT_COUNT + 2) == 0
    assert engine.read(DISCARD_COUNT + 2) == 0


# enqueue

def test_enqueue_links_circuit_path_and_class(engine):
    open_pools(engine)
    add_circuit(engine, 7, 3, 1)
    result = engine.enqueue(7)
    assert result.admitted and result.service_class == 1 and result.line == 0

    assert circuit_field(engine, 7, Circuit.HEAD) == 0
    assert circuit_field(engine, 7, Circuit.TAIL) == 0
    assert circuit_field(engine, 7, Circuit.DEPTH) == 1
    assert circuit_field(engine, 7, Circuit.LINKED) == 1
    assert path_field(engine, 3, Path.HEAD) == 7
    assert path_field(engine, 3, Path.TAIL) == 7
    assert path_field(engine, 3, Path.LINKED) == 1
    assert engine.class_paths(1) == [3]
    assert engine.read(OCCUPANCY + 1) == 1
    assert engine.read(ACCEPT_COUNT + 1) == 1
    assert engine.read(STATUS) >> 16 == LINES - 1
    check_invariants(engine)


def test_enqueue_appends_to_linked_circuit(engine):
    open_pools(engine)
    add_circuit(engine, 7, 3, 1)
    add_circuit(engine, 8, 3, 1)
    first, second = fill(engine, 7, 2)
    engine.enqueue(8)

    assert engine.read(LINK_BASE + first) == second
    assert circuit_field(engine, 7, Circuit.TAIL) == second
    assert circuit_field(engine, 7, Circuit.DEPTH) == 2
    assert circuit_field(engine, 7, Circuit.NEXT) == 8
    assert path_field(engine, 3, Path.TAIL) == 8
    check_invariants(engine)


def test_admit_from_guarantee(engine):
    add_circuit(engine, 1, 1, 1)
    engine.write(GUARANTEE + 1, 2)
    results = [engine.enqueue(1) for _ in range(3)]
    assert [result.admitted for result in results] == [True, True, False]
    assert results[2].pool_refused and not results[2].depth_refused
    assert engine.read(ALARM) == ALARM_POOL
    assert engine.read(DISCARD_COUNT + 1) == 1
    assert engine.read(COMMON_USE) == 0


def test_admit_from_common_pool_up_to_cap(engine):
    add_circuit(engine, 1, 1, 1)
    engine.set_pools([0, 1, 0, 0], [0, 2, 0, 0], 10)
    admitted = [engine.enqueue(1).admitted for _ in range(4)]
    assert admitted == [True, True, True, False]
    assert engine.read(COMMON_USE) == 2


def test_common_pool_full(engine):
    add_circuit(engine, 1, 1, 1)
    add_circuit(engine, 2, 2, 2)
    engine.set_pools([0] * 4, [0, 3, 3, 0], 4)
    assert all(engine.enqueue(1).admitted for _ in range(3))
    assert engine.enqueue(2).admitted
    result = engine.enqueue(2)
    assert not result.admitted and result.pool_refused
    assert engine.read(COMMON_USE) == 4


def test_depth_limit_discard(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 3, limit=2)
    results = [engine.enqueue(1) for _ in range(3)]
    assert [result.admitted for result in results] == [True, True, False]
    assert results[2].depth_refused and not results[2].pool_refused
    assert engine.read(ALARM) == ALARM_DEPTH
    assert engine.read(DISCARD_COUNT + 3) == 1
    assert results[2].line == engine.free_head


def test_unconfigured_circuit_discards(engine):
    open_pools(engine)
    result = engine.enqueue(500)
    assert not result.admitted and result.depth_refused
    assert engine.read(DISCARD_COUNT + 0) == 1


def test_no_free_line_discard(engine):
    # Oversize the pools so that only the free line can refuse. With G and S
    # summing to 1,024 at most, a full buffer also fails the pool rule.
    engine.set_pools([LINES, 0, 0, 0], [1, 0, 0, 0], 1)
    add_circuit(engine, 1, 1, 0, limit=0x7FF)
    assert all(engine.enqueue(1).admitted for _ in range(LINES))
    assert engine.read(STATUS) == 0

    result = engine.enqueue(1)
    assert not result.admitted and result.depth_refused and result.line is None
    assert engine.read(ALARM) == ALARM_DEPTH
    check_invariants(engine)


def test_both_rules_refuse(engine):
    add_circuit(engine, 1, 1, 1, limit=0)
    result = engine.enqueue(1)
    assert result.pool_refused and result.depth_refused
    assert engine.read(ALARM) == ALARM_DEPTH
    assert engine.read(DISCARD_COUNT + 1) == 1


def test_class_read_at_enqueue(engine):
    open_pools(engine)
    add_circuit(engine, 1, 9, 2)
    engine.enqueue(1)
    drain(engine)
    engine.set_path_class(9, 3)
    assert engine.enqueue(1).service_class == 3
    assert engine.read(OCCUPANCY + 3) == 1
    assert engine.read(OCCUPANCY + 2) == 0


# dequeue

def test_dequeue_with_nothing_linked(engine):
    assert engine.dequeue() is None
    assert engine.dequeue(cbr_only=True) is None


def test_dequeue_frees_line_to_tail(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 1)
    lines = fill(engine, 1, 2)
    result = engine.dequeue()
    assert result.line == lines[0] and not result.cleanup
    assert engine.free_tail == lines[0]
    assert engine.read(LINK_BASE + LINES - 1) == lines[0]
    assert circuit_field(engine, 1, Circuit.HEAD) == lines[1]
    assert engine.read(OCCUPANCY + 1) == 1
    check_invariants(engine)


def test_circuit_round_robin(engine):
    open_pools(engine)
    add_circuit(engine, 1, 5, 1)
    add_circuit(engine, 2, 5, 1)
    add_circuit(engine, 3, 5, 1)
    fill(engine, 1, 3)
    fill(engine, 2, 1)
    fill(engine, 3, 2)
    order = [result.circuit for result in drain(engine)]
    assert order == [1, 2, 3, 1, 3, 1]


def test_path_round_robin(engine):
    open_pools(engine)
    add_circuit(engine, 1, 5, 2)
    add_circuit(engine, 2, 5, 2)
    add_circuit(engine, 3, 6, 2)
    fill(engine, 1, 2)
    fill(engine, 2, 2)
    fill(engine, 3, 2)
    order = [(result.path, result.circuit) for result in drain(engine)]
    assert order == [(5, 1), (6, 3), (5, 2), (6, 3), (5, 1), (5, 2)]


def test_lists_unlink_when_empty(engine):
    open_pools(engine)
    add_circuit(engine, 1, 5, 2)
    add_circuit(engine, 2, 6, 2)
    fill(engine, 1, 1)
    fill(engine, 2, 2)
    engine.dequeue()
    assert circuit_field(engine, 1, Circuit.LINKED) == 0
    assert path_field(engine, 5, Path.LINKED) == 0
    assert engine.class_paths(2) == [6]
    drain(engine)
    assert not engine.class_busy[2]
    check_invariants(engine)


def test_class_0_strict_priority(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 1)
    add_circuit(engine, 2, 2, 0)
    fill(engine, 1, 2)
    engine.dequeue()
    fill(engine, 2, 2)
    assert [result.service_class for result in drain(engine)] == [0, 0, 1]


def test_weighted_round_robin(engine):
    open_pools(engine)
    for c in (1, 2, 3):
        add_circuit(engine, c, c, c)
        fill(engine, c, 8)
    engine.write(WEIGHT, (2 << 16) | (1 << 8) | 3)
    order = [engine.dequeue().service_class for _ in range(12)]
    assert order == [1, 1, 1, 2, 3, 3, 1, 1, 1, 2, 3, 3]


def test_weight_zero_counts_as_one(engine):
    open_pools(engine)
    for c in (1, 2):
        add_circuit(engine, c, c, c)
        fill(engine, c, 4)
    engine.write(WEIGHT, 0)
    order = [engine.dequeue().service_class for _ in range(4)]
    assert order == [1, 2, 1, 2]


def test_round_robin_skips_idle_class(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 1)
    add_circuit(engine, 3, 3, 3)
    fill(engine, 1, 4)
    fill(engine, 3, 4)
    engine.write(WEIGHT, (1 << 16) | (5 << 8) | 2)
    order = [engine.dequeue().service_class for _ in range(6)]
    assert order == [1, 1, 3, 1, 1, 3]


def test_class_0_does_not_break_a_run(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 1)
    add_circuit(engine, 2, 2, 2)
    add_circuit(engine, 9, 9, 0)
    fill(engine, 1, 4)
    fill(engine, 2, 4)
    engine.write(WEIGHT, (1 << 8) | 2)
    assert engine.dequeue().service_class == 1
    fill(engine, 9, 1)
    order = [engine.dequeue().service_class for _ in range(4)]
    assert order == [0, 1, 2, 1]


def test_cbr_only_serves_class_0(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 1)
    add_circuit(engine, 2, 2, 0)
    fill(engine, 1, 2)
    assert engine.dequeue(cbr_only=True) is None
    assert engine.read(OCCUPANCY + 1) == 2
    fill(engine, 2, 1)
    assert engine.dequeue(cbr_only=True).service_class == 0
    assert engine.dequeue(cbr_only=True) is None


def test_cleanup_dequeue(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 1)
    add_circuit(engine, 2, 1, 1)
    fill(engine, 1, 2)
    fill(engine, 2, 1)
    engine.purge(1)

    result = engine.dequeue()
    assert result.cleanup and result.circuit == 1 and result.service_class == 1
    assert circuit_field(engine, 1, Circuit.LINKED) == 0
    assert engine.read(STATUS) >> 16 == LINES - 1
    assert engine.dequeue().circuit == 2
    assert engine.dequeue() is None
    check_invariants(engine)


def test_cleanup_counts_as_turn(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 1)
    add_circuit(engine, 2, 1, 1)
    add_circuit(engine, 3, 2, 2)
    fill(engine, 1, 1)
    fill(engine, 2, 3)
    fill(engine, 3, 3)
    engine.purge(1)
    engine.write(WEIGHT, (1 << 8) | 2)
    order = [(result.service_class, result.cleanup) for result in drain(engine)]
    assert order == [(1, True), (1, False), (2, False), (1, False), (1, False),
                     (2, False), (2, False)]


# purge

def test_purge_splices_to_free_tail(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 2)
    lines = fill(engine, 1, 3)
    old_tail = engine.free_tail
    assert engine.purge(1) == WRITE_DONE

    assert engine.read(LINK_BASE + old_tail) == lines[0]
    assert engine.free_tail == lines[-1]
    assert engine.read(STATUS) >> 16 == LINES
    assert engine.read(OCCUPANCY + 2) == 0
    assert circuit_field(engine, 1, Circuit.DEPTH) == 0
    assert circuit_field(engine, 1, Circuit.LINKED) == 1
    assert engine.free_lines()[-3:] == lines
    check_invariants(engine)


def test_purge_of_unlinked_circuit_does_nothing(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 2)
    before = (list(engine.circuits), list(engine.links), engine.free_head, engine.free_tail)
    assert engine.purge(1) == WRITE_DONE
    assert (engine.circuits, engine.links, engine.free_head, engine.free_tail) == before


def test_purge_twice(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 2)
    fill(engine, 1, 2)
    engine.purge(1)
    assert engine.purge(1) == WRITE_DONE
    assert engine.read(STATUS) >> 16 == LINES
    check_invariants(engine)


def test_purge_with_empty_free_list(engine):
    open_pools(engine)
    engine.write(GUARANTEE, LINES)
    add_circuit(engine, 1, 1, 0, limit=0x7FF)
    lines = fill(engine, 1, LINES)
    engine.purge(1)
    assert engine.free_head == lines[0] and engine.free_tail == lines[-1]
    check_invariants(engine)


# relink

def test_relink_unlinked(engine):
    add_circuit(engine, 1, 1, 2)
    assert engine.relink(1, 200) == WRITE_DONE
    assert circuit_field(engine, 1, Circuit.PATH) == 200
    assert engine.alarm == 0


def test_relink_refused_while_linked(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 2)
    fill(engine, 1, 1)
    assert engine.relink(1, 200) == WRITE_REFUSED
    assert circuit_field(engine, 1, Circuit.PATH) == 1
    assert engine.read(ALARM) == ALARM_REFUSED


def test_relink_refused_until_cleanup(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 2)
    fill(engine, 1, 1)
    engine.purge(1)
    assert engine.relink(1, 200) == WRITE_REFUSED
    assert engine.dequeue().cleanup
    assert engine.relink(1, 200) == WRITE_DONE


# context reads and writes

def test_masked_write_keeps_other_bits(engine):
    engine.write(MASK, WORD_MASK)
    engine.write(CIRCUIT_BASE + 4, (0x5 << 61) | (12 << 42) | (40 << 31))
    engine.set_depth_limit(4, 9)
    word = engine.read(CIRCUIT_BASE + 4)
    assert Circuit.DEPTH_LIMIT.get(word) == 9
    assert Circuit.PATH.get(word) == 12
    assert word >> 61 == 0x5


def test_unused_bits_read_back(engine):
    engine.write(CIRCUIT_BASE + 4, WORD_MASK & ~Circuit.LIST_FIELDS)
    engine.write(PATH_BASE + 4, WORD_MASK & ~Path.LIST_FIELDS)
    assert engine.read(CIRCUIT_BASE + 4) >> 61 == 0x7
    assert engine.read(PATH_BASE + 4) >> 31 == (1 << 33) - 1


def test_live_depth_limit_write_accepted(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 2, limit=5)
    fill(engine, 1, 2)
    assert engine.set_depth_limit(1, 1) == WRITE_DONE
    assert circuit_field(engine, 1, Circuit.DEPTH) == 2
    assert not engine.enqueue(1).admitted
    check_invariants(engine)


@pytest.mark.parametrize("field", ["HEAD", "TAIL", "DEPTH", "PATH", "NEXT", "LINKED"])
def test_live_circuit_field_refused(engine, field):
    open_pools(engine)
    add_circuit(engine, 1, 1, 2, limit=5)
    fill(engine, 1, 2)
    before = engine.read(CIRCUIT_BASE + 1)
    engine.write(MASK, getattr(Circuit, field).mask | Circuit.DEPTH_LIMIT.mask)
    assert engine.write(CIRCUIT_BASE + 1, 0) == WRITE_REFUSED
    assert engine.read(CIRCUIT_BASE + 1) == before
    assert engine.read(ALARM) == ALARM_REFUSED


def test_live_circuit_unused_bits_accepted(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 2)
    fill(engine, 1, 1)
    engine.write(MASK, 0x7 << 61)
    assert engine.write(CIRCUIT_BASE + 1, WORD_MASK) == WRITE_DONE
    assert engine.read(CIRCUIT_BASE + 1) >> 61 == 0x7


@pytest.mark.parametrize("field", ["HEAD", "TAIL", "NEXT", "CLASS", "LINKED"])
def test_live_path_field_refused(engine, field):
    open_pools(engine)
    add_circuit(engine, 1, 1, 2)
    fill(engine, 1, 1)
    before = engine.read(PATH_BASE + 1)
    engine.write(MASK, getattr(Path, field).mask)
    assert engine.write(PATH_BASE + 1, WORD_MASK) == WRITE_REFUSED
    assert engine.read(PATH_BASE + 1) == before


def test_live_path_unused_bits_accepted(engine):
    open_pools(engine)
    add_circuit(engine, 1, 1, 2)
    fill(engine, 1, 1)
    engine.write(MASK, WORD_MASK << 31)
    assert engine.write(PATH_BASE + 1, WORD_MASK) == WRITE_DONE
    assert Path.CLASS.get(engine.read(PATH_BASE + 1)) == 2


def test_link_and_high_path_writes_refused(engine):
    assert engine.write(LINK_BASE + 3, 0) == WRITE_REFUSED
    assert engine.read(LINK_BASE + 3) == 4
    assert engine.write(PATH_BASE + 0x100, 0) == WRITE_REFUSED
    assert engine.write(PATH_BASE + 0x3FF, 0) == WRITE_REFUSED
    assert engine.read(PATH_BASE + 0x100) == 0
    assert engine.read(ALARM) == ALARM_REFUSED


def test_link_words_after_sweep(engine):
    assert [engine.read(LINK_BASE + line) for line in (0, 1, 1022, 1023)] == [1, 2, 1023, 0]


# egress order

def test_egress_needs_three_entries():
    with pytest.raises(ValueError):
        EgressOrder(2)


def test_egress_order():
    egress = EgressOrder(4)
    egress.accept(10, 2, 100)
    egress.accept(11, 1, 101)
    egress.accept(12, 3, 102)
    assert egress.cbr_only
    with pytest.raises(RuntimeError):
        egress.accept(14, 1, 104)
    egress.accept(13, 0, 103)
    assert not egress.ready

    assert egress.start().line == 13
    assert egress.start() is None
    order = []
    while egress.finish() is not None:
        order.append(egress.start().line if egress.waiting else None)
    assert order == [10, 11, 12, None]


def test_egress_holding_cell_goes_first():
    egress = EgressOrder(6)
    egress.accept(20, 1, 10)
    egress.accept(21, 0, 11)
    egress.accept(22, 2, 12)
    egress.accept(23, 0, 13)
    egress.accept(24, 0, 12)

    # line 22 holds back line 24 of its circuit, so line 23 waits for it
    order = []
    while (cell := egress.start()) is not None:
        order.append(cell.line)
        egress.finish()
    assert order == [21, 22, 23, 24, 20]


def test_egress_order_without_moved_circuits():
    rng = random.Random(5)
    for _ in range(200):
        egress = EgressOrder(rng.choice([3, 4, 6]))
        for line in range(30):
            if egress.ready and rng.random() < 0.6:
                circuit = rng.choice([0, 4]) if egress.cbr_only else rng.randrange(8)
                egress.accept(line, circuit % 4, circuit)
                continue

            # expect class 0 oldest first, then dequeue order
            egress.finish()
            waiting = list(egress.waiting)
            expected = next((cell for cell in waiting if cell.service_class == 0), waiting[0] if waiting else None)
            assert egress.start() is expected
