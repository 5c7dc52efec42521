# Review and corner cases

import pytest

from model import (
    ACCEPT_COUNT, ALARM, CAP, CIRCUIT_BASE, CIRCUITS, COMMON_SIZE, COMMON_USE,
    DISCARD_COUNT, GUARANTEE, LINES, MASK, OCCUPANCY, PATH_BASE, PATHS, STATUS,
    WEIGHT, WEIGHT_RESET, WORD_MASK, WRITE_DONE, WRITE_REFUSED, Circuit, Path,
)
from qm_bench import Bench, check_invariants


def add_circuit(engine, circuit, path, c, limit=100):
    assert engine.set_path_class(path, c) == WRITE_DONE
    assert engine.configure_circuit(circuit, path, limit) == WRITE_DONE


# purge of the only CBR circuit (R2)

def test_r2_purge_only_cbr_circuit(engine):
    engine.set_pools([256] * 4, [0] * 4, 0)
    add_circuit(engine, 10, 0, 0)
    add_circuit(engine, 20, 1, 0)
    purged = [engine.enqueue(10).line for _ in range(3)]
    engine.purge(10)
    assert engine.read(OCCUPANCY) == 0
    assert engine.relink(10, 5) == WRITE_REFUSED

    # queue on another CBR path and drain
    bench = Bench(engine)
    tags = [bench.arrive(20) for _ in range(2)]
    for _ in range(6):
        bench.cell_time()
    assert not engine.class_busy[0]
    assert sorted(bench.sent) == tags
    assert engine.free_lines()[-5:-2] == purged
    check_invariants(engine)

    # relink both circuits
    assert engine.relink(10, 5) == WRITE_DONE
    assert engine.relink(20, 6) == WRITE_DONE
    assert engine.read(STATUS) >> 16 == LINES


def test_r2_cleanup_before_new_cells(engine):
    engine.set_pools([256] * 4, [0] * 4, 0)
    add_circuit(engine, 10, 0, 0)
    add_circuit(engine, 20, 1, 0)
    for _ in range(3):
        engine.enqueue(10)
    engine.purge(10)
    lines = [engine.enqueue(20).line for _ in range(2)]

    results = [engine.dequeue() for _ in range(3)]
    assert results[0].cleanup and results[0].circuit == 10
    assert [result.line for result in results[1:]] == lines
    assert engine.dequeue() is None
    check_invariants(engine)


# context writes under traffic (R5)

def test_r5_live_context_writes(engine):
    engine.set_pools([256] * 4, [0] * 4, 0)
    add_circuit(engine, 3, 2, 1, limit=8)
    bench = Bench(engine)
    for step in range(40):
        bench.cell_time(arrivals=[3, 3] if step % 2 else [3])
        if step == 10:
            assert engine.set_depth_limit(3, 4) == WRITE_DONE
            assert Circuit.DEPTH_LIMIT.get(engine.read(CIRCUIT_BASE + 3)) == 4
        if step == 20:
            before = engine.read(CIRCUIT_BASE + 3)
            engine.write(MASK, WORD_MASK)
            assert engine.write(CIRCUIT_BASE + 3, 4 << 31) == WRITE_REFUSED
            engine.write(MASK, Circuit.DEPTH.mask)
            assert engine.write(CIRCUIT_BASE + 3, 0) == WRITE_REFUSED
            assert engine.read(CIRCUIT_BASE + 3) == before
        check_invariants(engine)
        assert Circuit.DEPTH.get(engine.read(CIRCUIT_BASE + 3)) <= 8
    assert engine.read(DISCARD_COUNT + 1) > 0


# guarantee moved with cells queued (R7)

def expected_admit(engine, c):
    held = engine.read(OCCUPANCY + c)
    guaranteed = engine.read(GUARANTEE + c)
    if held < guaranteed:
        return True
    return held - guaranteed < engine.read(CAP + c) and engine.read(COMMON_USE) < engine.read(COMMON_SIZE)


def test_r7_guarantee_moves_under_traffic(engine):
    engine.set_pools([0, 6, 0, 0], [0, 4, 4, 0], 6)
    add_circuit(engine, 1, 1, 1)
    add_circuit(engine, 2, 2, 2)

    for step, guarantee in enumerate([6, 0, 0, 12, 2, 8, 0, 10]):
        engine.write(GUARANTEE + 1, guarantee)
        for circuit, c in ((1, 1), (2, 2), (1, 1)):
            expected = expected_admit(engine, c)
            assert engine.enqueue(circuit).admitted == expected
            assert engine.read(COMMON_USE) >= 0
            check_invariants(engine)
        if step % 2:
            engine.dequeue()
            check_invariants(engine)

    # drop G to 0, then raise it above n
    held = engine.read(OCCUPANCY + 1)
    assert held > 0
    engine.write(GUARANTEE + 1, 0)
    assert engine.read(COMMON_USE) == held + engine.read(OCCUPANCY + 2)
    engine.write(GUARANTEE + 1, held + 5)
    assert engine.read(COMMON_USE) == engine.read(OCCUPANCY + 2)
    assert engine.enqueue(1).admitted


# path class and circuit path writes

def test_class_written_while_idle(engine):
    engine.set_pools([256] * 4, [0] * 4, 0)
    add_circuit(engine, 40, 7, 1)
    assert engine.set_path_class(7, 3) == WRITE_DONE

    result = engine.enqueue(40)
    assert result.admitted and result.service_class == 3
    assert engine.read(OCCUPANCY + 3) == 1 and engine.read(OCCUPANCY + 1) == 0
    assert engine.read(ACCEPT_COUNT + 3) == 1
    assert engine.dequeue().service_class == 3

    engine.enqueue(40)
    assert engine.set_path_class(7, 2) == WRITE_REFUSED
    assert Path.CLASS.get(engine.read(PATH_BASE + 7)) == 3
    assert engine.relink(40, 8) == WRITE_REFUSED
    engine.write(MASK, Circuit.PATH.mask)
    assert engine.write(CIRCUIT_BASE + 40, 8 << 42) == WRITE_REFUSED
    assert Circuit.PATH.get(engine.read(CIRCUIT_BASE + 40)) == 7
    assert engine.read(ALARM) == 0b100
    check_invariants(engine)


# class 3 behind a class 1 backlog

CLASS_1_WEIGHT = 4
ENTRIES = 4


def class_3_wait(engine, order_by_class=False, limit=200):
    engine.set_pools([256] * 4, [0] * 4, 0)
    add_circuit(engine, 1, 1, 1, limit=1000)
    add_circuit(engine, 3, 3, 3)
    engine.write(WEIGHT, (1 << 16) | (1 << 8) | CLASS_1_WEIGHT)
    bench = Bench(engine, entries=ENTRIES)
    if order_by_class:
        rank_by_class(bench.egress)
    for _ in range(100):
        bench.arrive(1)
    for _ in range(10):
        bench.cell_time(arrivals=[1])

    tag = bench.arrive(3)
    for wait in range(1, limit + 1):
        bench.cell_time(arrivals=[1])
        if tag in bench.sent:
            return wait
    return None


# Replace the egress choice by one that sends the lowest class number first.
# With it the class 3 cell never leaves, which shows what dequeue order buys.
def rank_by_class(egress):
    def start():
        if egress.on_bus is not None or not egress.waiting:
            return None
        chosen = min(egress.waiting, key=lambda cell: cell.service_class)
        egress.waiting.remove(chosen)
        egress.on_bus = chosen
        return chosen
    egress.start = start


def test_class_3_leaves_behind_class_1_backlog(engine):
    wait = class_3_wait(engine)
    print(f"class 3 cell left after {wait} cell times")

    # bound by class 1 turns, cells ahead and the arrival cell time
    assert wait is not None and wait <= CLASS_1_WEIGHT + ENTRIES + 1


def test_class_ranked_egress_would_starve_class_3(engine):
    assert class_3_wait(engine, order_by_class=True) is None


# sweep after each reset

def load_traffic(engine):
    engine.set_pools([256] * 4, [0] * 4, 0)
    for circuit in range(0, CIRCUITS, 37):
        add_circuit(engine, circuit, circuit % PATHS, circuit % 4, limit=20 + circuit % 50)
        for _ in range(5):
            engine.enqueue(circuit)
    engine.purge(37)
    engine.write(WEIGHT, 0x030201)
    assert engine.read(STATUS) >> 16 < LINES


def test_chip_reset_sweep(engine):
    load_traffic(engine)
    engine.reset(cold_start=True)

    assert engine.circuits == [0] * CIRCUITS
    assert engine.paths == [0] * PATHS
    assert engine.read(STATUS) >> 16 == LINES
    assert engine.read(WEIGHT) == WEIGHT_RESET
    check_invariants(engine)

    engine.set_pools([256] * 4, [0] * 4, 0)
    for circuit in range(0, CIRCUITS, 37):
        result = engine.enqueue(circuit)
        assert not result.admitted and result.depth_refused
    assert engine.read(STATUS) >> 16 == LINES


def test_core_soft_reset_sweep(engine):
    load_traffic(engine)
    kept = [word & ~Circuit.LIST_FIELDS for word in engine.circuits]
    classes = [word & ~Path.LIST_FIELDS for word in engine.paths]
    engine.reset(cold_start=False)

    assert engine.circuits == kept
    assert engine.paths == classes
    assert Circuit.DEPTH_LIMIT.get(engine.read(CIRCUIT_BASE + 74)) == 20 + 74 % 50
    assert Circuit.PATH.get(engine.read(CIRCUIT_BASE + 74)) == 74
    assert engine.read(STATUS) >> 16 == LINES
    assert engine.read(WEIGHT) == WEIGHT_RESET
    assert engine.read(ACCEPT_COUNT + 1) == 0
    assert engine.read(GUARANTEE + 1) == 0
    check_invariants(engine)

    engine.set_pools([256] * 4, [0] * 4, 0)
    result = engine.enqueue(74)
    assert result.admitted and result.service_class == 74 % 4
    check_invariants(engine)


# last egress entry kept for class 0

def test_class_0_takes_last_entry(engine):
    engine.set_pools([256] * 4, [0] * 4, 0)
    add_circuit(engine, 1, 1, 1)
    add_circuit(engine, 9, 9, 0)
    bench = Bench(engine, entries=4)
    for _ in range(20):
        bench.arrive(1)
    bench.cell_time()
    bench.cell_time()
    assert bench.egress.on_bus.service_class == 1
    assert len(bench.egress.waiting) == 2 and bench.egress.cbr_only

    held = engine.read(OCCUPANCY + 1)
    tag = bench.arrive(9)
    bench.fill_egress(6)
    assert engine.read(OCCUPANCY + 1) == held
    assert not bench.egress.ready

    started = bench.cell_time()
    assert started.contents == tag


# circuit moved to class 0 with a cell in the egress

def move_with_cell_waiting(engine, move, class_0_first=False):
    engine.set_pools([256] * 4, [0] * 4, 0)
    add_circuit(engine, 2, 1, 1)
    add_circuit(engine, 3, 2, 1)
    add_circuit(engine, 1, 4, 1)
    add_circuit(engine, 9, 9, 0)
    assert engine.set_path_class(5, 0) == WRITE_DONE
    bench = Bench(engine, entries=6)
    if class_0_first:
        send_class_0_first(bench.egress)

    # load four class 1 cells, the only one of circuit 1 third
    tags = [bench.arrive(circuit) for circuit in (2, 2, 3, 1)]
    bench.fill_egress(4)
    ahead, last = [tags[0], tags[2]], tags[3]

    # hold them behind a class 0 stream
    bench.arrive(9)
    bench.arrive(9)
    bench.fill_egress(2)
    for _ in range(4):
        bench.cell_time(arrivals=[9, 9])
    waiting = [cell.contents for cell in bench.egress.waiting]
    assert waiting[:3] == ahead + [last]
    assert waiting[-1][2] == 0
    assert not Circuit.LINKED.get(engine.circuits[1])

    # move circuit 1 to class 0 and queue two cells
    if move == "relink":
        assert engine.relink(1, 5) == WRITE_DONE
    else:
        assert engine.set_path_class(4, 0) == WRITE_DONE
    moved = [bench.arrive(1), bench.arrive(1)]
    assert [tag[2] for tag in moved] == [0, 0]
    for _ in range(4):
        bench.cell_time(arrivals=[9, 9])

    # drain
    for _ in range(40):
        bench.cell_time()
    assert bench.egress.on_bus is None and not bench.egress.waiting
    check_invariants(engine)
    return bench.sent, ahead, last


# Replace the egress choice by the class 0 first rule, which ignores circuits.
# With it the moved circuit's class 0 cells overtake its class 1 cell.
def send_class_0_first(egress):
    def start():
        if egress.on_bus is not None or not egress.waiting:
            return None
        chosen = next((cell for cell in egress.waiting if cell.service_class == 0), egress.waiting[0])
        egress.waiting.remove(chosen)
        egress.on_bus = chosen
        return chosen
    egress.start = start


def circuit_sent(sent, circuit):
    return [tag for tag in sent if tag[0] == circuit]


@pytest.mark.parametrize("move", ["relink", "path class"])
def test_moved_circuit_keeps_order(engine, move):
    sent, ahead, last = move_with_cell_waiting(engine, move)
    moved = circuit_sent(sent, 1)
    print(f"{move}: circuit 1 left as {moved}")
    assert moved == sorted(moved)
    assert len(moved) == 3

    # the held cell goes ahead of older class 1 cells
    assert all(sent.index(last) < sent.index(tag) for tag in ahead)


@pytest.mark.parametrize("move", ["relink", "path class"])
def test_class_0_first_egress_would_reorder_circuit(engine, move):
    sent, _, last = move_with_cell_waiting(engine, move, class_0_first=True)
    assert circuit_sent(sent, 1)[-1] == last
