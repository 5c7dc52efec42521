# Random command mix with invariants

import random
from collections import defaultdict, deque

import pytest

from model import (
    CAP, CIRCUIT_BASE, CLASSES, COMMON_SIZE, COMMON_USE, GUARANTEE, MASK, OCCUPANCY,
    WEIGHT, WRITE_DONE, WRITE_REFUSED, Circuit, Path,
)
from qm_bench import Bench, check_invariants

STEPS = 3000
CIRCUITS_USED = 48
PATHS_USED = 12


class Profile:
    def __init__(self, deep):
        self.deep = deep
        self.depth_limit = 600 if deep else 40
        self.cap_limit = 1025 if deep else 600
        self.purge_share = 3 if deep else 50
        self.enqueue_share = 600 if deep else 450


def configure(engine, rng, profile):
    for path in range(PATHS_USED):
        engine.set_path_class(path, rng.randrange(CLASSES))
    for circuit in range(CIRCUITS_USED):
        path = rng.randrange(PATHS_USED)
        engine.configure_circuit(circuit, path, rng.randrange(profile.depth_limit))
    write_pools(engine, rng, profile)


def write_pools(engine, rng, profile):
    guarantee = [rng.randrange(0, 60) for _ in range(CLASSES)]
    cap = [rng.randrange(profile.cap_limit) for _ in range(CLASSES)]
    spare = 1024 - sum(guarantee)
    common_size = spare if profile.deep else rng.randrange(spare + 1)
    engine.set_pools(guarantee, cap, common_size)


def expected_admit(engine, circuit):
    word = engine.read(CIRCUIT_BASE + circuit)
    c = engine.class_of_circuit(circuit)
    held = engine.read(OCCUPANCY + c)
    guaranteed = engine.read(GUARANTEE + c)
    pool = held < guaranteed or (
        held - guaranteed < engine.read(CAP + c)
        and engine.read(COMMON_USE) < engine.read(COMMON_SIZE)
    )
    depth = Circuit.DEPTH.get(word) < Circuit.DEPTH_LIMIT.get(word) and engine.free_count > 0
    return pool and depth


@pytest.mark.parametrize("seed, deep", [(1, False), (2, False), (3, True)])
def test_random_commands(engine, seed, deep):
    rng = random.Random(seed)
    profile = Profile(deep)
    configure(engine, rng, profile)
    bench = Bench(engine, entries=rng.choice([3, 4, 6]))
    queued = defaultdict(deque)
    shares = {"enqueue": profile.enqueue_share, "cell time": 350, "purge": profile.purge_share, "relink": 50,
              "move": 40, "write": 100, "reset": 1}
    counts = dict.fromkeys(shares, 0)
    moves = {"relink": 0, "path class": 0}
    fewest_free = engine.free_count

    for step in range(STEPS):
        pick = rng.choices(list(shares), weights=list(shares.values()))[0]
        counts[pick] += 1

        # enqueue a burst
        if pick == "enqueue":
            for _ in range(rng.randrange(1, 4)):
                arrive(engine, bench, queued, rng.randrange(CIRCUITS_USED))

        # run a cell time
        elif pick == "cell time":
            waiting = len(bench.sent)
            bench.cell_time()
            for circuit, arrival, c in bench.sent[waiting:]:
                assert queued[circuit].popleft() == (circuit, arrival, c)

        # purge
        elif pick == "purge":
            circuit = rng.randrange(CIRCUITS_USED)
            assert engine.purge(circuit) == WRITE_DONE
            held = bench_held(bench)
            queued[circuit] = deque(tag for tag in queued[circuit] if tag in held)

        # relink
        elif pick == "relink":
            circuit = rng.randrange(CIRCUITS_USED)
            linked = Circuit.LINKED.get(engine.circuits[circuit])
            result = engine.relink(circuit, rng.randrange(PATHS_USED))
            assert result == (WRITE_REFUSED if linked else WRITE_DONE)

        # move a circuit with a cell in the egress to class 0 and enqueue
        elif pick == "move":
            circuit, how = move_to_class_0(engine, rng, bench)
            if circuit is not None:
                moves[how] += 1
                for _ in range(rng.randrange(1, 4)):
                    arrive(engine, bench, queued, circuit)

        # write a context field or a threshold
        elif pick == "write":
            write_something(engine, rng, profile)

        # soft reset
        else:
            engine.reset(cold_start=False)
            bench.egress.clear()
            bench.owner.clear()
            queued.clear()
            write_pools(engine, rng, profile)

        check_invariants(engine)
        fewest_free = min(fewest_free, engine.free_count)
        if step % 1000 == 999:
            print(f"seed {seed} step {step + 1}: {counts}, moves to class 0 {moves}, "
                  f"fewest free lines {fewest_free}")


def arrive(engine, bench, queued, circuit):
    expected = expected_admit(engine, circuit)
    tag = bench.arrive(circuit)
    assert (tag is not None) == expected
    if tag is not None:
        queued[circuit].append(tag)


def bench_held(bench):
    held = {cell.contents for cell in bench.egress.waiting}
    if bench.egress.on_bus is not None:
        held.add(bench.egress.on_bus.contents)
    return held


def move_to_class_0(engine, rng, bench):
    circuits = sorted({
        circuit for circuit, _, c in bench_held(bench)
        if c and not Circuit.LINKED.get(engine.circuits[circuit])
    })

    # write the class of an idle path
    idle = [circuit for circuit in circuits
            if not Path.LINKED.get(engine.paths[Circuit.PATH.get(engine.circuits[circuit])])]
    if idle:
        circuit = rng.choice(idle)
        assert engine.set_path_class(Circuit.PATH.get(engine.circuits[circuit]), 0) == WRITE_DONE
        return circuit, "path class"

    # relink to a class 0 path
    paths = [path for path in range(PATHS_USED) if Path.CLASS.get(engine.paths[path]) == 0]
    if not circuits or not paths:
        return None, None
    circuit = rng.choice(circuits)
    assert engine.relink(circuit, rng.choice(paths)) == WRITE_DONE
    return circuit, "relink"


def write_something(engine, rng, profile):
    choice = rng.randrange(6)
    if choice == 0:
        circuit = rng.randrange(CIRCUITS_USED)
        assert engine.set_depth_limit(circuit, rng.randrange(profile.depth_limit)) == WRITE_DONE
    elif choice == 1:
        path = rng.randrange(PATHS_USED)
        linked = engine.paths[path] >> 30 & 1
        expected = WRITE_REFUSED if linked else WRITE_DONE
        assert engine.set_path_class(path, rng.randrange(CLASSES)) == expected
    elif choice == 2:
        circuit = rng.randrange(CIRCUITS_USED)
        linked = Circuit.LINKED.get(engine.circuits[circuit])
        engine.write(MASK, Circuit.PATH.mask)
        result = engine.write(CIRCUIT_BASE + circuit, rng.randrange(PATHS_USED) << 42)
        assert result == (WRITE_REFUSED if linked else WRITE_DONE)
    elif choice == 3:
        engine.write(GUARANTEE + rng.randrange(CLASSES), rng.randrange(0, 60))
    elif choice == 4:
        engine.write(CAP + rng.randrange(CLASSES), rng.randrange(profile.cap_limit))
        engine.write(COMMON_SIZE, 784 if profile.deep else rng.randrange(0, 785))
    else:
        engine.write(WEIGHT, rng.getrandbits(24) & 0x070707)
