# Cell-time bench and invariants

from model import (
    CIRCUITS, CLASSES, COMMON_USE, GUARANTEE, LINES, OCCUPANCY, PATH_BASE, PATHS,
    STATUS, Circuit, EgressOrder, Path,
)


class Bench:
    def __init__(self, engine, entries=4, slots=7):
        self.engine = engine
        self.egress = EgressOrder(entries)
        self.slots = slots
        self.owner = {}
        self.sent = []
        self.arrived = 0

    def arrive(self, circuit):
        result = self.engine.enqueue(circuit)
        tag = (circuit, self.arrived, result.service_class)
        self.arrived += 1
        if result.admitted:
            self.owner[result.line] = tag
            return tag
        return None

    def fill_egress(self, budget):
        for _ in range(budget):
            if not self.egress.ready:
                return
            result = self.engine.dequeue(self.egress.cbr_only)
            if result is None:
                return
            if not result.cleanup:
                tag = self.owner.pop(result.line)
                assert tag[0] == result.circuit, f"line {result.line} dequeued for another circuit"
                self.egress.accept(result.line, result.service_class, tag[0], tag)

    def cell_time(self, arrivals=()):
        self.egress.finish()
        started = self.egress.start()
        if started is not None:
            self.sent.append(started.contents)
        for circuit in arrivals:
            self.arrive(circuit)
        self.fill_egress(self.slots - len(arrivals))
        return started


def walk(next_of, head, tail, limit):
    items = [head]
    while items[-1] != tail:
        items.append(next_of(items[-1]))
        assert len(items) <= limit, "list does not reach its tail"
    return items


def check_invariants(engine):
    links = engine.links
    owner = {}

    # walk free list
    free_count = engine.read(STATUS) >> 16 & 0x7FF
    free = walk(links.__getitem__, engine.free_head, engine.free_tail, LINES) if free_count else []
    assert len(free) == free_count
    for line in free:
        assert line not in owner, f"line {line} twice on the free list"
        owner[line] = "free"

    # walk class, path and circuit lists
    held = [0] * CLASSES
    linked_circuits = set()
    linked_paths = set()
    for c in range(CLASSES):
        if not engine.class_busy[c]:
            continue
        paths = walk(lambda path: Path.NEXT.get(engine.paths[path]),
                     engine.class_head[c], engine.class_tail[c], PATHS)
        for path in paths:
            path_word = engine.read(PATH_BASE + path)
            assert Path.LINKED.get(path_word) and Path.CLASS.get(path_word) == c
            assert path not in linked_paths
            linked_paths.add(path)
            circuits = walk(lambda circuit: Circuit.NEXT.get(engine.circuits[circuit]),
                            Path.HEAD.get(path_word), Path.TAIL.get(path_word), CIRCUITS)
            for circuit in circuits:
                word = engine.circuits[circuit]
                assert Circuit.LINKED.get(word) and Circuit.PATH.get(word) == path
                assert circuit not in linked_circuits
                linked_circuits.add(circuit)
                depth = Circuit.DEPTH.get(word)
                if not depth:
                    continue
                cells = walk(links.__getitem__, Circuit.HEAD.get(word), Circuit.TAIL.get(word), LINES)
                assert len(cells) == depth, f"circuit {circuit} depth {depth} holds {len(cells)}"
                for line in cells:
                    assert line not in owner, f"line {line} held twice"
                    owner[line] = circuit
                held[c] += depth
    assert len(owner) == LINES, f"{LINES - len(owner)} lines lost"

    # check idle contexts
    for circuit in range(CIRCUITS):
        if circuit not in linked_circuits:
            word = engine.circuits[circuit]
            assert not Circuit.LINKED.get(word) and not Circuit.DEPTH.get(word)
    for path in range(PATHS):
        if path not in linked_paths:
            assert not Path.LINKED.get(engine.paths[path])

    # check accounting
    guarantee = [engine.read(GUARANTEE + c) for c in range(CLASSES)]
    for c in range(CLASSES):
        assert engine.read(OCCUPANCY + c) == held[c], f"n[{c}] does not match class {c} cells"
    assert engine.read(COMMON_USE) == sum(max(0, held[c] - guarantee[c]) for c in range(CLASSES))
