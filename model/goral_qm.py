# Goral-QM queue engine model

from dataclasses import dataclass

CIRCUITS = 1024
PATHS = 256
CLASSES = 4
LINES = 1024

WORD_MASK = (1 << 64) - 1
COUNTER_MASK = (1 << 32) - 1
POOL_MASK = 0x7FF

# engine register addresses
STATUS = 0x000
MASK = 0x001
COMMON_SIZE = 0x002
WEIGHT = 0x003
GUARANTEE = 0x004
CAP = 0x008
OCCUPANCY = 0x00C
COMMON_USE = 0x010
ALARM = 0x011
ALARM_ENABLE = 0x012
ACCEPT_COUNT = 0x014
DISCARD_COUNT = 0x018
PURGE = 0x01C
RELINK = 0x01D
CIRCUIT_BASE = 0x400
PATH_BASE = 0x800
LINK_BASE = 0xC00

# engine alarm bits
ALARM_POOL = 1 << 0
ALARM_DEPTH = 1 << 1
ALARM_REFUSED = 1 << 2

# write results
WRITE_DONE = 0
WRITE_REFUSED = 1

WEIGHT_RESET = 0x010101


class Field:
    def __init__(self, low, width):
        self.low = low
        self.ones = (1 << width) - 1
        self.mask = self.ones << low

    def get(self, word):
        return (word >> self.low) & self.ones

    def put(self, word, value):
        return (word & ~self.mask) | ((value & self.ones) << self.low)


class Circuit:
    HEAD = Field(0, 10)
    TAIL = Field(10, 10)
    DEPTH = Field(20, 11)
    DEPTH_LIMIT = Field(31, 11)
    PATH = Field(42, 8)
    NEXT = Field(50, 10)
    LINKED = Field(60, 1)

    LIST_FIELDS = HEAD.mask | TAIL.mask | DEPTH.mask | NEXT.mask | LINKED.mask
    REFUSED_WHEN_LINKED = LIST_FIELDS | PATH.mask


class Path:
    HEAD = Field(0, 10)
    TAIL = Field(10, 10)
    NEXT = Field(20, 8)
    CLASS = Field(28, 2)
    LINKED = Field(30, 1)

    LIST_FIELDS = HEAD.mask | TAIL.mask | NEXT.mask | LINKED.mask
    REFUSED_WHEN_LINKED = LIST_FIELDS | CLASS.mask


@dataclass
class Enqueue:
    admitted: bool
    service_class: int
    line: int | None
    pool_refused: bool = False
    depth_refused: bool = False


@dataclass
class Dequeue:
    service_class: int
    path: int
    circuit: int
    line: int | None

    @property
    def cleanup(self):
        return self.line is None


class QueueEngine:
    def __init__(self):
        self.circuits = [0] * CIRCUITS
        self.paths = [0] * PATHS
        self.links = [0] * LINES
        self.reset(cold_start=True)

    # resets and sweep

    def reset(self, cold_start):
        self.links = [(line + 1) % LINES for line in range(LINES)]
        self.free_head = 0
        self.free_tail = LINES - 1
        self.free_count = LINES

        if cold_start:
            self.circuits = [0] * CIRCUITS
            self.paths = [0] * PATHS
        else:
            self.circuits = [word & ~Circuit.LIST_FIELDS for word in self.circuits]
            self.paths = [word & ~Path.LIST_FIELDS for word in self.paths]

        self.class_head = [0] * CLASSES
        self.class_tail = [0] * CLASSES
        self.class_busy = [False] * CLASSES
        self.occupancy = [0] * CLASSES
        self.round_robin_class = 1
        self.round_robin_run = 0

        self.mask = WORD_MASK
        self.common_size = 0
        self.weight = WEIGHT_RESET
        self.guarantee = [0] * CLASSES
        self.cap = [0] * CLASSES
        self.alarm = 0
        self.alarm_enable = 0
        self.accept_count = [0] * CLASSES
        self.discard_count = [0] * CLASSES

    # derived values

    @property
    def common_use(self):
        return sum(max(0, self.occupancy[c] - self.guarantee[c]) for c in range(CLASSES))

    @property
    def alarm_out(self):
        return bool(self.alarm & self.alarm_enable)

    def class_weight(self, c):
        return (self.weight >> (8 * (c - 1)) & 0xFF) or 1

    def class_of_circuit(self, circuit):
        path = Circuit.PATH.get(self.circuits[circuit])
        return Path.CLASS.get(self.paths[path])

    # enqueue

    def enqueue(self, circuit):
        word = self.circuits[circuit]
        path = Circuit.PATH.get(word)
        c = Path.CLASS.get(self.paths[path])
        depth = Circuit.DEPTH.get(word)
        line = self.free_head if self.free_count else None

        # apply admission rule
        depth_ok = depth < Circuit.DEPTH_LIMIT.get(word) and self.free_count > 0
        held = self.occupancy[c]
        guaranteed = self.guarantee[c]
        pool_ok = held < guaranteed or (
            held - guaranteed < self.cap[c] and self.common_use < self.common_size
        )
        if not (depth_ok and pool_ok):
            self.discard_count[c] = (self.discard_count[c] + 1) & COUNTER_MASK
            # the depth limit takes precedence when both rules refuse
            if not depth_ok:
                self.alarm |= ALARM_DEPTH
            else:
                self.alarm |= ALARM_POOL
            return Enqueue(False, c, line, not pool_ok, not depth_ok)

        # pop free line
        self.free_head = self.links[line]
        self.free_count -= 1

        # append cell
        if depth:
            self.links[Circuit.TAIL.get(word)] = line
        else:
            word = Circuit.HEAD.put(word, line)
        word = Circuit.TAIL.put(word, line)
        word = Circuit.DEPTH.put(word, depth + 1)
        linked = Circuit.LINKED.get(word)
        self.circuits[circuit] = Circuit.LINKED.put(word, 1)
        if not linked:
            self._append_circuit(path, circuit, c)

        self.occupancy[c] += 1
        self.accept_count[c] = (self.accept_count[c] + 1) & COUNTER_MASK
        return Enqueue(True, c, line)

    def _append_circuit(self, path, circuit, c):
        word = self.paths[path]
        if Path.LINKED.get(word):
            tail = Path.TAIL.get(word)
            self.circuits[tail] = Circuit.NEXT.put(self.circuits[tail], circuit)
            self.paths[path] = Path.TAIL.put(word, circuit)
            return

        word = Path.HEAD.put(word, circuit)
        word = Path.TAIL.put(word, circuit)
        self.paths[path] = Path.LINKED.put(word, 1)
        self._append_path(c, path)

    def _append_path(self, c, path):
        if self.class_busy[c]:
            tail = self.class_tail[c]
            self.paths[tail] = Path.NEXT.put(self.paths[tail], path)
        else:
            self.class_head[c] = path
            self.class_busy[c] = True
        self.class_tail[c] = path

    # dequeue

    def choose_class(self, cbr_only=False):
        # A class 0 dequeue leaves the round robin run as it is, so a run of
        # classes 1 to 3 goes on after the class 0 cell.
        if self.class_busy[0]:
            return 0
        if cbr_only or not any(self.class_busy[1:]):
            return None

        c = self.round_robin_class
        if self.class_busy[c] and self.round_robin_run < self.class_weight(c):
            self.round_robin_run += 1
            return c

        # move to next busy class
        for _ in range(3):
            c = c % 3 + 1
            if self.class_busy[c]:
                break
        self.round_robin_class = c
        self.round_robin_run = 1
        return c

    def dequeue(self, cbr_only=False):
        c = self.choose_class(cbr_only)
        if c is None:
            return None

        path = self.class_head[c]
        path_word = self.paths[path]
        circuit = Path.HEAD.get(path_word)
        word = self.circuits[circuit]
        depth = Circuit.DEPTH.get(word)

        # take head cell
        line = None
        if depth:
            line = Circuit.HEAD.get(word)
            word = Circuit.HEAD.put(word, self.links[line])
            word = Circuit.DEPTH.put(word, depth - 1)
            self.occupancy[c] -= 1
            self._push_free(line)

        # rotate or unlink circuit
        last_circuit = Path.TAIL.get(path_word) == circuit
        if depth > 1:
            if not last_circuit:
                tail = Path.TAIL.get(path_word)
                self.circuits[tail] = Circuit.NEXT.put(self.circuits[tail], circuit)
                path_word = Path.HEAD.put(path_word, Circuit.NEXT.get(word))
                path_word = Path.TAIL.put(path_word, circuit)
        else:
            word = Circuit.LINKED.put(word, 0)
            if last_circuit:
                path_word = Path.LINKED.put(path_word, 0)
            else:
                path_word = Path.HEAD.put(path_word, Circuit.NEXT.get(word))
        self.circuits[circuit] = word
        self.paths[path] = path_word

        # rotate or unlink path
        last_path = self.class_tail[c] == path
        if Path.LINKED.get(path_word):
            if not last_path:
                tail = self.class_tail[c]
                self.paths[tail] = Path.NEXT.put(self.paths[tail], path)
                self.class_head[c] = Path.NEXT.get(path_word)
                self.class_tail[c] = path
        elif last_path:
            self.class_busy[c] = False
        else:
            self.class_head[c] = Path.NEXT.get(path_word)

        return Dequeue(c, path, circuit, line)

    def _push_free(self, line):
        if self.free_count:
            self.links[self.free_tail] = line
        else:
            self.free_head = line
        self.free_tail = line
        self.free_count += 1

    # purge and relink

    def _purge(self, circuit):
        word = self.circuits[circuit]
        depth = Circuit.DEPTH.get(word)
        if not Circuit.LINKED.get(word) or not depth:
            return WRITE_DONE

        # splice cells onto free list
        head = Circuit.HEAD.get(word)
        if self.free_count:
            self.links[self.free_tail] = head
        else:
            self.free_head = head
        self.free_tail = Circuit.TAIL.get(word)
        self.free_count += depth

        self.occupancy[self.class_of_circuit(circuit)] -= depth
        self.circuits[circuit] = Circuit.DEPTH.put(word, 0)
        return WRITE_DONE

    def _relink(self, circuit, path):
        word = self.circuits[circuit]
        if Circuit.LINKED.get(word):
            return self._refuse()
        self.circuits[circuit] = Circuit.PATH.put(word, path)
        return WRITE_DONE

    def _refuse(self):
        self.alarm |= ALARM_REFUSED
        return WRITE_REFUSED

    # register and context reads

    def read(self, address):
        if not 0 <= address < 0x1000:
            raise ValueError(f"engine address {address:#x} out of range")

        if address >= LINK_BASE:
            return self.links[address - LINK_BASE]
        if address >= PATH_BASE:
            index = address - PATH_BASE
            return self.paths[index] if index < PATHS else 0
        if address >= CIRCUIT_BASE:
            return self.circuits[address - CIRCUIT_BASE]

        if address == STATUS:
            return self.free_count << 16
        if address == MASK:
            return self.mask
        if address == COMMON_SIZE:
            return self.common_size
        if address == WEIGHT:
            return self.weight
        if GUARANTEE <= address < GUARANTEE + CLASSES:
            return self.guarantee[address - GUARANTEE]
        if CAP <= address < CAP + CLASSES:
            return self.cap[address - CAP]
        if OCCUPANCY <= address < OCCUPANCY + CLASSES:
            return self.occupancy[address - OCCUPANCY]
        if address == COMMON_USE:
            return self.common_use
        if address == ALARM:
            return self.alarm
        if address == ALARM_ENABLE:
            return self.alarm_enable
        if ACCEPT_COUNT <= address < ACCEPT_COUNT + CLASSES:
            return self.accept_count[address - ACCEPT_COUNT]
        if DISCARD_COUNT <= address < DISCARD_COUNT + CLASSES:
            return self.discard_count[address - DISCARD_COUNT]
        return 0

    # register and context writes

    def write(self, address, data):
        if not 0 <= address < 0x1000:
            raise ValueError(f"engine address {address:#x} out of range")
        data &= WORD_MASK

        if address >= CIRCUIT_BASE:
            return self._write_context(address, data)

        if address == MASK:
            self.mask = data
        elif address == COMMON_SIZE:
            self.common_size = data & POOL_MASK
        elif address == WEIGHT:
            self.weight = data & 0xFFFFFF
        elif GUARANTEE <= address < GUARANTEE + CLASSES:
            self.guarantee[address - GUARANTEE] = data & POOL_MASK
        elif CAP <= address < CAP + CLASSES:
            self.cap[address - CAP] = data & POOL_MASK
        elif address == ALARM:
            self.alarm &= ~data
        elif address == ALARM_ENABLE:
            self.alarm_enable = data & 0x7
        elif address == PURGE:
            return self._purge(data & 0x3FF)
        elif address == RELINK:
            return self._relink(data & 0x3FF, (data >> 16) & 0xFF)
        return WRITE_DONE

    def _write_context(self, address, data):
        index = address & 0x3FF
        space = address >> 10
        if space == 1:
            words = self.circuits
            linked = Circuit.LINKED.get(words[index])
            refused = Circuit.REFUSED_WHEN_LINKED
        elif space == 2 and index < PATHS:
            words = self.paths
            linked = Path.LINKED.get(words[index])
            refused = Path.REFUSED_WHEN_LINKED
        else:
            return self._refuse()

        if linked and self.mask & refused:
            return self._refuse()
        words[index] = (words[index] & ~self.mask) | (data & self.mask)
        return WRITE_DONE

    # ring command shorthands

    def purge(self, circuit):
        return self.write(PURGE, circuit)

    def relink(self, circuit, path):
        return self.write(RELINK, (path << 16) | circuit)

    def configure_circuit(self, circuit, path, depth_limit):
        self.write(MASK, Circuit.DEPTH_LIMIT.mask | Circuit.PATH.mask)
        return self.write(CIRCUIT_BASE + circuit, (path << 42) | (depth_limit << 31))

    def set_depth_limit(self, circuit, depth_limit):
        self.write(MASK, Circuit.DEPTH_LIMIT.mask)
        return self.write(CIRCUIT_BASE + circuit, depth_limit << 31)

    def set_path_class(self, path, c):
        self.write(MASK, Path.CLASS.mask)
        return self.write(PATH_BASE + path, c << 28)

    def set_pools(self, guarantee, cap, common_size):
        for c in range(CLASSES):
            self.write(GUARANTEE + c, guarantee[c])
            self.write(CAP + c, cap[c])
        self.write(COMMON_SIZE, common_size)

    # list walks for checking

    def circuit_cells(self, circuit):
        word = self.circuits[circuit]
        cells = []
        line = Circuit.HEAD.get(word)
        for _ in range(Circuit.DEPTH.get(word)):
            cells.append(line)
            line = self.links[line]
        return cells

    def free_lines(self):
        lines = []
        line = self.free_head
        for _ in range(self.free_count):
            lines.append(line)
            line = self.links[line]
        return lines

    def class_paths(self, c):
        if not self.class_busy[c]:
            return []
        paths = [self.class_head[c]]
        while paths[-1] != self.class_tail[c] and len(paths) <= PATHS:
            paths.append(Path.NEXT.get(self.paths[paths[-1]]))
        return paths

    def path_circuits(self, path):
        word = self.paths[path]
        if not Path.LINKED.get(word):
            return []
        circuits = [Path.HEAD.get(word)]
        while circuits[-1] != Path.TAIL.get(word) and len(circuits) <= CIRCUITS:
            circuits.append(Circuit.NEXT.get(self.circuits[circuits[-1]]))
        return circuits


@dataclass
class EgressCell:
    line: int
    service_class: int
    circuit: int
    contents: object = None


class EgressOrder:
    def __init__(self, entries=4):
        if entries < 3:
            raise ValueError("the egress needs at least 3 line entries")
        self.entries = entries
        self.waiting = []
        self.on_bus = None

    @property
    def free(self):
        return self.entries - len(self.waiting) - (self.on_bus is not None)

    @property
    def ready(self):
        return self.free >= 1

    @property
    def cbr_only(self):
        return self.free == 1

    def accept(self, line, service_class, circuit, contents=None):
        if self.free == 0:
            raise RuntimeError("egress entry taken with none free")
        if self.free == 1 and service_class != 0:
            raise RuntimeError("last egress entry taken by a class other than 0")
        self.waiting.append(EgressCell(line, service_class, circuit, contents))

    def start(self):
        if self.on_bus is not None or not self.waiting:
            return None

        # Pool every class 0 cell with the older cells of its circuit, so that
        # a circuit moved to class 0 keeps its order.
        pool = [
            cell for position, cell in enumerate(self.waiting)
            if any(later.service_class == 0 and later.circuit == cell.circuit
                   for later in self.waiting[position:])
        ]
        chosen = pool[0] if pool else self.waiting[0]
        self.waiting.remove(chosen)
        self.on_bus = chosen
        return chosen

    def finish(self):
        cell = self.on_bus
        self.on_bus = None
        return cell

    def clear(self):
        self.waiting = []
        self.on_bus = None
