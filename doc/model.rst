Queue engine reference model
============================

The reference model gives the expected outcome of every queue engine command.
It is a Python 3.11 package in ``model/`` and holds the same state as
goral_qe: the circuit, path and link memories, the free list, the class lists,
the pool counters and the engine registers. Each call executes one command
completely, in call order, so every command sees the whole result of the ones
before it, as the engine guarantees. The model has no cycles. You use it as
the source of expected values in a testbench and to settle a question of
behaviour before the RTL exists.

The model follows the Goral-QM interface, sections Queueing and scheduling,
Commands, Registers, Contexts and Resets. Where that description leaves an
outcome open, the decision taken is listed under Open points below.

State
-----

.. list-table::
   :header-rows: 1

   * - State
     - Attribute of ``QueueEngine``
     - Contents
   * - Circuit contexts
     - ``circuits``
     - 1,024 words of 64 bits, with the fields of the circuit context table
   * - Path contexts
     - ``paths``
     - 256 words of 64 bits, with the fields of the path context table
   * - Link memory
     - ``links``
     - 1,024 next-cell values of 10 bits
   * - Free list
     - ``free_head``, ``free_tail``, ``free_count``
     - A FIFO threaded through the links. Lines leave at the head and return
       at the tail.
   * - Class lists
     - ``class_head``, ``class_tail``, ``class_busy``
     - The linked paths of each class
   * - Occupancy
     - ``occupancy``
     - n[c] for each class
   * - Round robin
     - ``round_robin_class``, ``round_robin_run``
     - The class of classes 1 to 3 being served and its turns in a row
   * - Registers
     - ``mask``, ``common_size``, ``weight``, ``guarantee``, ``cap``,
       ``alarm``, ``alarm_enable``, ``accept_count``, ``discard_count``
     - The engine registers, each as wide as its field

The common use U is not stored. The property ``common_use`` computes it on
every access as the sum over the classes of max(0, n[c] - G[c]), so it can
never go negative when you lower G. ``alarm_out`` gives the engine alarm
(qe_alarm). The field layouts are in the classes ``Circuit`` and ``Path``,
for example ``Circuit.DEPTH_LIMIT.get(word)``.

Driving the model
-----------------

.. list-table::
   :header-rows: 1

   * - Call
     - Event in goral_qe
     - Result
   * - ``QueueEngine()``
     - rst_n and the sweep that follows
     -
   * - ``reset(cold_start)``
     - The sweep after rst_n (``True``) or after a core soft reset
       (``False``)
     -
   * - ``enqueue(circuit)``
     - enq_written for a cell of the circuit
     - ``Enqueue`` with ``admitted``, ``service_class``, ``line``,
       ``pool_refused`` and ``depth_refused``
   * - ``dequeue(cbr_only)``
     - A dequeue started while the egress has a free entry, with
       ``cbr_only`` set when it has exactly one
     - ``Dequeue`` with ``service_class``, ``path``, ``circuit`` and
       ``line``, or ``None`` when no class may be served
   * - ``read(address)``
     - A ring read of a space 0 address (12 bits)
     - The 64-bit value
   * - ``write(address, data)``
     - A ring write of a space 0 address
     - 0 when done, 1 when refused

``line`` in an enqueue result is the free-list head, which goral_qe shows on
free_addr. A discarded cell leaves that line at the head for the next cell.
A dequeue result with ``line`` set to ``None`` is a clean-up dequeue, and its
``cleanup`` property is true.

The shorthands ``purge``, ``relink``, ``configure_circuit``,
``set_depth_limit``, ``set_path_class`` and ``set_pools`` issue the ring
writes that the interface describes and return the result of the last one.
Note that ``configure_circuit``, ``set_depth_limit`` and ``set_path_class``
write MASK first and leave it changed, as the same ring sequence does.

A short session looks like this::

    from model import QueueEngine, OCCUPANCY

    engine = QueueEngine()
    engine.set_pools([256, 256, 256, 256], [0, 0, 0, 0], 0)
    engine.set_path_class(7, 1)
    engine.configure_circuit(40, 7, 16)
    cell = engine.enqueue(40)
    assert cell.admitted and engine.read(OCCUPANCY + 1) == 1
    sent = engine.dequeue()
    assert sent.line == cell.line

Every circuit discards every cell after ``QueueEngine()``, because the chip
reset sweep leaves each depth limit at 0 and every pool register at 0. You
must set the pools and configure circuits first.

Scheduling
----------

The model picks the class in ``choose_class``. Class 0 is served whenever it
holds a linked path. Otherwise the class in ``round_robin_class`` is served
again when it holds a linked path and ``round_robin_run`` is below its weight.
If not, the next class in the order 1, 2, 3, 1 that holds a linked path is
served and its run starts at 1. A weight of 0 counts as 1. A clean-up dequeue
takes a turn like any other dequeue.

Within the class, the path at the head of the class list and the circuit at
the head of that path's list are served. The circuit then moves to the tail of
its path's list or is unlinked when it has no cells left, and the path moves to
the tail of the class list or is unlinked when it has no linked circuit left.
A dequeued line goes to the tail of the free list.

Admission
---------

The model applies the admission rule of the interface to the state left by the
previous command. A cell refused by the pool rule sets ALARM bit 0, and one
refused by the depth limit or for want of a free line sets bit 1. While the
sum of G and S is at most 1,024 and no G is lowered under traffic, the buffer
cannot fill, so a cell refused for want of a line fails the pool rule too. You
need oversized pools to see the free-line reason alone.

Egress entry order
------------------

``EgressOrder(entries)`` holds the line entries of the egress. Each entry
keeps the class of its cell and the circuit from bits 9:0 of its connection
tag (word 0). When the bus is free, ``start()`` forms a pool of every waiting
class 0 cell and every waiting class 1 to 3 cell that is older than a waiting
class 0 cell of the same circuit. The oldest cell of the pool is sent. When
the pool is empty, the oldest waiting cell is sent, which is the one dequeued
first. An entry is free again once its cell has left the bus.

While no circuit changes class, no class 1 to 3 cell shares a circuit with a
class 0 cell. Class 0 cells then leave first, oldest first, and the others
follow in dequeue order. A circuit reaches class 0 with a cell still in the
egress when it is moved to a class 0 path, by RELINK or by a write of its path
field, or when the class of its idle path is written to 0. The circuit's
waiting class 1 to 3 cell then holds its class 0 cells back and is sent in
their place, ahead of older cells of classes 1 to 3 and of the class 0 cells
of other circuits that are younger than it. Because a circuit can be moved
only while it is idle, its cells are dequeued in the order in which they were
admitted, and the egress keeps that order.

.. list-table::
   :header-rows: 1

   * - Member
     - Meaning
   * - ``free``, ``ready``, ``cbr_only``
     - The number of free entries, deq_ready and deq_cbr_only
   * - ``accept(line, service_class, circuit, contents)``
     - A dequeued cell enters a free entry. Taking the last free entry for a
       class other than 0 raises an error.
   * - ``start()``
     - The next cell goes on the bus, at the end of the previous one
   * - ``finish()``
     - The cell on the bus has left, and its entry is free
   * - ``clear()``
     - A core reset, which loses every held cell

Entries must number at least 3 because the last free entry is kept for class
0. The tests drive the engine and the egress together in steps of one cell
time with up to seven engine slots in each, as goral_qe has at 28 cycles a
cell. The bench takes the circuit of each cell from the tag that it recorded
for the line at enqueue and checks it against the circuit of the dequeue.

What the model leaves out
-------------------------

The model has no cycles, so it says nothing about command slots, the
read-modify-write pipeline, forwarding or memory port use. It also leaves out
the following.

- The class head record. It lets the first dequeue of a newly busy class issue
  its buffer read earlier, so it changes only the latency. No register, context
  or order of cells shows it, and the model does not keep it.
- The length of the sweep and the cells dropped while it runs. Those drops are
  counted in the chip register NO_BUFFER_DROPS.
- The chip registers, the ring frames with their busy and error status, the
  ingress framing and its errors, and scan.
- The pause of up to two cycles in the egress pick after a class 0 cell is
  loaded while an older class 1 to 3 cell waits, during which the egress
  compares their circuits. ``start()`` compares them at once.

Tests
-----

Run the tests from the top of the checkout::

    python3 -m pytest -q tests/model

They need pytest and nothing else, and take about 5 seconds.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``test_qm_commands.py``
     - One directed case for each outcome of enqueue, dequeue, purge, relink,
       context reads and writes, the engine registers and the egress order.
       The egress cases include a class 0 cell that waits for a holding cell
       of another circuit, and 200 random fills with no circuit moved.
   * - ``test_qm_review.py``
     - Purge of the only CBR circuit, context writes under traffic, G moved
       with cells queued, a path class written while idle, a class 3 cell
       behind a class 1 backlog, the sweep after each reset, a class 0 cell
       taking the last egress entry, and a circuit moved to class 0 by a
       relink or by a path class write while its class 1 cell waits in the
       egress
   * - ``test_qm_random.py``
     - 3,000 random commands for each of three seeds, with the invariants
       checked after every step
   * - ``qm_bench.py``
     - The cell-time bench and the invariant check

The invariant check walks every list from its head to its tail. It requires
that every line is on the free list or on exactly one circuit list, that each
depth equals the length of its list, that n[c] equals the cells held by the
circuits of the paths in class c, that U follows from n and G, and that the
free list is as long as the free count in STATUS. The random test also
predicts each admission from the registers and checks that the cells of every
circuit leave in admission order, whatever their classes. Among its commands,
it moves an idle circuit that still has a class 1 to 3 cell in the egress to
class 0, by a path class write when the path is idle and otherwise by a
relink, and then enqueues cells for that circuit.

The case of a class 3 cell behind a class 1 backlog is also run with an
egress that sends lower classes first. There the class 3 cell never leaves,
which shows why the egress keeps dequeue order for classes 1 to 3. The cases
of a circuit moved to class 0 are also run with an egress that sends class 0
first without comparing circuits. There the circuit's class 0 cells leave
before its class 1 cell.

Open points
-----------

The interface leaves the following outcomes open. The model decides them as
stated, and the RTL must match or the decision must be changed in both.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision in the model
   * - Does a class 0 dequeue end a run of weighted round robin turns?
     - No. The run count is kept, and the run goes on after class 0.
   * - Which class does the round robin serve first after a reset?
     - Class 1, or the next class in the order 1, 2, 3 that holds a linked
       path.
   * - A cell that fails both the pool rule and the depth limit
     - Only ALARM bit 1 is set, as the interface states, and DISCARD_COUNT
       counts it once.
   * - When may a clean-up dequeue run?
     - Only when a dequeue may start, that is with a free egress entry, and
       for classes 1 to 3 with two. A relink after a purge is therefore
       refused for as long as the egress stays full or other classes hold the
       scheduler, with no fixed bound.
   * - List fields that no list uses
     - Only the fields that a command changes are written. The head and tail
       of an empty circuit or an unlinked path, the next field at a list tail
       or of an unlinked context, and the link word of the last line of a list
       keep the last value written. A testbench must not compare them.
   * - A write of head, tail, depth, next or linked to an unlinked circuit or
       path
     - Accepted as the interface says and stored as written. It can break the
       lists and n[c], and nothing repairs them.
   * - Reads of path addresses 0x900 to 0xBFF and of unlisted engine addresses
     - Return 0. PURGE and RELINK also read 0.
   * - Writes to read-only or unlisted engine addresses
     - Done (result 0) with no effect and no alarm.
   * - The link word of line 1023 after the sweep
     - 0, because the sweep writes i + 1 in 10 bits.
   * - A depth limit written below the current depth
     - Accepted. No cell is dropped, and cells are discarded until the depth
       is below the limit.
   * - When does an egress entry become free?
     - When its cell has left the bus.
   * - Circuit context bits 63:61
     - The circuit context holds no copy of the class, because the circuit
       context table lists none. These bits read back as written.
