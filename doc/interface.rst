Goral-QM interface
==================

Goral-QM takes ATM cells from a 32-bit ingress bus, stores them in a shared
buffer of 1,024 cell lines, queues them per circuit, path and service class,
and sends them on a 32-bit egress bus toward the fabric. This document gives
everything that you can see at the pads and through the register ring. It is
written so that you can verify the chip from it alone.

Units are core cycles of clk_core (9.645 ns) unless stated otherwise. Bit 0 is
the least significant bit of a field.

Pads
----

The chip has 80 signal pads and 16 supply pads, 24 on each side, in a
100-lead QFP. Inputs are ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut30mA``.

.. list-table:: Signal pads
   :header-rows: 1

   * - Pad
     - Direction
     - Clock
     - Function
   * - clk_core
     - in
     -
     - Core clock, 103.68 MHz. Scan shift clock at 25 MHz in scan mode.
   * - rst_n
     - in
     - asynchronous
     - Chip reset, active low. Resets every domain.
   * - test_mode
     - in
     - static
     - 1 selects scan mode. Held at 0 in functional mode.
   * - scan_en
     - in
     - static
     - 1 shifts the scan chains. Held at 0 in functional mode.
   * - in_clk
     - in
     -
     - Ingress bus clock, 51.84 MHz and at most 66 MHz, asynchronous to
       clk_core.
   * - in_data[31:0]
     - in
     - in_clk
     - Ingress word. Bits 7:0 are also the scan chain inputs.
   * - in_soc
     - in
     - in_clk
     - Start of cell, with word 0.
   * - in_valid
     - in
     - in_clk
     - The word on in_data is valid.
   * - in_parity
     - in
     - in_clk
     - Odd parity over in_data.
   * - out_clk
     - out
     -
     - Egress bus clock, clk_core divided by 2, forwarded with the data.
   * - out_data[31:0]
     - out
     - out_clk
     - Egress word. Bits 7:0 are also the scan chain outputs.
   * - out_soc
     - out
     - out_clk
     - Start of cell, with word 0.
   * - out_valid
     - out
     - out_clk
     - The word on out_data is valid.
   * - out_parity
     - out
     - out_clk
     - Odd parity over out_data.
   * - ring_clk
     - in
     -
     - Register ring clock, 12.5 MHz, asynchronous to clk_core.
   * - ring_in
     - in
     - ring_clk
     - Serial ring input.
   * - ring_out
     - out
     - ring_clk
     - Serial ring output.
   * - alarm
     - out
     - ring_clk
     - Alarm, active high. See the ALARM register.

The pad order in the package is given in the plan. Each side carries one
IOVDD, VDD, VSS and IOVSS pad at positions 11 to 14.

Board timing
~~~~~~~~~~~~

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Reference
     - Input delay (min, max)
     - Output delay (min, max)
   * - in_data, in_soc, in_valid, in_parity
     - in_clk rising, at the pin
     - 0.0 ns, 8.7 ns
     -
   * - out_data, out_soc, out_valid, out_parity
     - out_clk rising, at the pin
     -
     - 0.0 ns, 9.6 ns
   * - ring_in
     - ring_clk rising
     - 0.0 ns, 32.0 ns
     -
   * - ring_out, alarm
     - ring_clk rising
     -
     - 0.0 ns, 32.0 ns

Every output drives 10 pF. The board drives every input as an
``sg13g2_buf_4``. In scan mode every port is timed against clk_core at
25 MHz with 8.0 ns of input and output delay.

Cell format
-----------

A cell is 14 words of 32 bits. The HEC octet of the 53-octet ATM cell is not
carried.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Connection tag. Bits 9:0 give the circuit (0 to 1023). Bits 31:10 are
       carried to the egress unchanged.
   * - 1
     - The 4-octet ATM header, first octet in bits 31:24.
   * - 2 to 13
     - The 48-octet payload, four octets a word, first octet in bits 31:24.

The chip stores word w of a cell as bits 32w+31 to 32w of a 448-bit line.
Every word, the tag included, leaves on the egress bus exactly as it was
received.

Ingress bus
-----------

The ingress bus is sampled on the rising edge of in_clk. A word is taken when
in_valid is 1. in_soc marks word 0 and is ignored when in_valid is 0. A cell
is 14 taken words that start with an in_soc. Words may have gaps of any
length between them, inside a cell or between cells. in_clk may stop at any
time, and every word taken before it stops is delivered. At full rate a cell
takes 14 in_clk cycles, which is 3.70 million cells per second.

in_parity makes the number of ones in in_data and in_parity odd. It is
checked on every taken word of a cell. Dropped words are not checked, so they
add nothing to PARITY_ERRORS or to ALARM bit 0.

Every cell that starts with in_soc is counted once, by the first of these
checks that it fails: a free line entry at word 0 (NO_ENTRY_DROPS), 14 words
before the next in_soc (LENGTH_ERRORS), good parity on every word
(PARITY_ERRORS), and a free buffer line with the engine ready at word 13
(NO_BUFFER_DROPS).

.. list-table:: Ingress outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - 14 words with good parity, a free line entry at word 0, and a free
       buffer line when word 13 arrives
     - The cell is written to the buffer and offered to the engine, which
       admits or discards it. CELLS_IN counts it.
   * - A word with bad parity
     - The cell is discarded when its word 13 arrives. PARITY_ERRORS counts
       one per cell.
   * - in_soc before word 13 (a short cell)
     - The partial cell is discarded and LENGTH_ERRORS counts one. The word
       with in_soc starts a new cell.
   * - Taken words after word 13 and before the next in_soc
     - The words are dropped. LENGTH_ERRORS counts one for each such run.
       The cell before them is kept.
   * - Taken words before the first in_soc after a reset
     - Dropped and not counted.
   * - A cell cut short by an ingress or core soft reset
     - Lost. It counts at most once in LENGTH_ERRORS.
   * - No free line entry at word 0
     - The cell is discarded. NO_ENTRY_DROPS counts one.
   * - No free buffer line when word 13 arrives, or the engine in reset or
       in its sweep
     - The cell is discarded. NO_BUFFER_DROPS counts one.

The ingress takes a word in every in_clk cycle for in_clk up to 66 MHz. At
51.84 MHz the ingress and the egress carry the same cell rate, so queues grow
only while in_clk runs faster, as it may in a test.

Egress bus
----------

out_clk is clk_core divided by 2. Every egress output changes only at the
rising edge of out_clk, so you sample out_data, out_soc, out_valid and
out_parity on the next rising edge of out_clk. out_valid is 1 for each word of
a cell. out_soc is 1 with word 0. A cell is sent as 14 consecutive words with
no gap, and at full rate cells follow each other with no gap. The one
exception is a class 0 cell that is dequeued just as the previous cell ends
while an older class 1 to 3 cell waits: it may follow after one idle out_clk
cycle. out_parity makes
the number of ones in out_data and out_parity odd, on every word. When
out_valid is 0, out_data and out_soc are 0 and out_parity is 1.

While the core domain is in reset, out_clk is held low and out_valid is 0.

Order of cells
~~~~~~~~~~~~~~

The cells of one circuit leave in the order in which they were admitted.
This also holds when a relink, a write of the circuit's path or a write of
its path's class moves the circuit into class 0 while some of its cells
still wait in egress entries.

The egress holds LINE_ENTRIES dequeued cells. It sends a waiting class 0 (CBR)
cell first, oldest first. It sends cells of classes 1 to 3 in the order in
which they were dequeued, so that extra entries never starve a class of the
weighted round robin. A class 1 to 3 cell that was dequeued before a waiting
class 0 cell of its own circuit is sent as a class 0 cell, in its place. The
last free entry is kept for a class 0 cell, so LINE_ENTRIES is at least 3.

Latency
~~~~~~~

For a class 0 cell that finds class 0 empty and no cell on the egress bus,
the first egress word is launched at most 24 core cycles after the in_clk edge
that samples word 13, at any phase between in_clk and clk_core and with ring
commands running. The cycle is counted to the clk_core edge at which out_clk
rises with word 0 and out_soc on the bus.

A cell on the egress bus is never cut. When another cell is already on the
bus, the class 0 cell also waits for the rest of that cell, up to 28 cycles
more, so its first word is launched at most 52 cycles after word 13. The
24-cycle target for an empty class 0 is therefore missed while the egress
sends other classes. The chip testbench's latency run measures both cases
(see the README for its figures).

A class 0 cell of a circuit that was moved into class 0 also waits for the
circuit's earlier cells that are still in egress entries, 28 cycles each, and
a class 0 cell of another circuit that was dequeued after such a cell waits
for it too.

Queueing and scheduling
-----------------------

The chip has 1,024 circuits, 256 paths and four service classes. Each circuit
belongs to one path, set by its context, and each path to one class, set by
its context. Class 0 is CBR and has strict priority. Classes 1 to 3 share the
rest of the egress by weighted round robin.

Admission
~~~~~~~~~

A cell for circuit i, whose path p is in class c, is admitted when all of the
following hold, and is otherwise discarded:

- the depth of circuit i is below its depth limit,
- a buffer line is free,
- n[c] < G[c], or both n[c] - G[c] < C[c] and U < S.

n[c] is the number of cells that class c holds, G[c] its guaranteed pool and
C[c] its cap on the common pool. S is the common pool size. U is the common
use, the sum over the four classes of max(0, n[c] - G[c]), computed afresh
every cycle. You keep the sum of the four G[c] and S at most 1,024. A change
of G, C or S under traffic takes effect for the next decision and never
corrupts n or U.

An admitted cell adds one to n[c] and to ACCEPT_COUNT[c]. A discarded cell
adds one to DISCARD_COUNT[c], and its buffer line is reused by the next cell.
The class used for a cell is always read from its path's context at the time
of its enqueue.

Scheduling
~~~~~~~~~~

Whenever the egress has a free entry, the engine dequeues a cell:

1. If class 0 holds a linked path, class 0 is served.
2. Otherwise the classes 1 to 3 that hold a linked path are served in turn.
   Class k is served up to WEIGHT[k] times in a row while it holds a linked
   path, then the next such class in the order 1, 2, 3, 1 is served. A weight
   of 0 counts as 1.
3. Within a class, the path at the head of the class's path list is served.
   After the dequeue the path goes to the tail of the list, or leaves it when
   it holds no more linked circuits.
4. Within a path, the circuit at the head of the path's circuit list is
   served. Its oldest cell is dequeued, and the circuit goes to the tail of the
   list, or leaves it when it holds no more cells.

When only one egress entry is free, only class 0 is served.

A circuit that is linked with no cells (after a purge) is unlinked when the
scheduler reaches it. Such a clean-up dequeue uses an engine slot and no
egress entry, and counts as a turn of its class.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Source
     - Outcome
   * - enqueue
     - ingress
     - Admits or discards a cell as above. An admitted cell is appended to its
       circuit. The circuit is linked into its path, and the path into its
       class, when they were not linked.
   * - dequeue
     - egress
     - As in the scheduling rules.
   * - purge
     - PURGE register
     - Returns every cell of the circuit to the free list, subtracts its depth
       from n[c] and sets its depth to 0. The circuit stays linked with no
       cells until the scheduler reaches it. Purging an unlinked circuit does
       nothing. Always done.
   * - relink
     - RELINK register
     - Sets the path of an unlinked circuit. Refused when the circuit is
       linked, which includes a purged circuit that the scheduler has not
       reached yet.
   * - context read
     - circuit, path or link address
     - Returns the whole word.
   * - context write
     - circuit or path address
     - Writes the bits that MASK selects. See the context tables for the
       fields that may be written while the circuit or path is linked.

The engine starts at most one command every four cycles and executes commands
in the order in which it starts them. Each command sees the complete result of
every command started before it, whatever the mix and on one circuit, path or
buffer line. When an enqueue and a ring command reach the engine in the same
cycle, their order is free. A ring command never delays an enqueue. A cell whose words stop after its
word 10 holds back engine commands from the ring for at most 16 cycles.

Register ring
-------------

The ring is a daisy chain of serial shift registers clocked by ring_clk. Each
node shifts ring_in to ring_out through an 89-bit frame register, so a frame
leaves a node 89 ring_clk cycles after it entered. Both pins change on the
rising edge of ring_clk and are sampled on the next rising edge. ring_clk may
stop between any two edges, except across the release of rst_n. Between
frames the line is 0, and a frame starts with a 1.

.. list-table:: Frame, sent first bit first
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 88
     - start
     - Always 1.
   * - 87:84
     - hop
     - The node acts on the frame when hop is 0. Every node passes the frame on
       with hop decreased by 1, modulo 16.
   * - 83:82
     - op
     - 0 pass, 1 read, 2 write, 3 fetch.
   * - 81:80
     - status
     - Sent as 0. Set by the acting node: 1 accepted or done, 2 busy, 3 error.
   * - 79:64
     - address
     - Register address.
   * - 63:0
     - data
     - Write data, or the fetched result.

The node acts on a frame with hop 0 as follows. A frame with op 0, or with
any other hop, passes with only hop changed.

.. list-table::
   :header-rows: 1

   * - op
     - Node idle
     - Command in progress
   * - read, write
     - Starts the command, with status 1. An address outside the map gets
       status 3 and starts no command.
     - Status 2. The frame is ignored.
   * - fetch
     - Status 1 and the result of the last command in data, or status 3 when
       no command has run since reset.
     - Status 2.

The result of a read is the register value. The result of a write is 0 when
done and 1 when the engine refused it. A command to the engine waits while
the engine is in reset or sweeping, and fetch answers busy until then. A core
soft reset is itself a ring command that completes at once, so no ring command
is in progress when the core domain enters reset. A chip register command takes less than one frame time, and an engine
command less than one frame time once the engine is ready.

Registers
---------

Address bits 15:12 select the space. Space 0 is the queue engine, whose
12-bit address is bits 11:0. Space 1 holds the chip registers. Any other
space is outside the map. An address inside space 0 or 1 that no table lists
reads 0 and ignores writes. Registers are 64 bits wide. Bits that a table does
not list read 0 and are ignored on write. Counters are 32 bits, wrap at 2^32
and are cleared only by rst_n or, for engine counters, by a core reset.

Chip registers (space 1)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x1000
     - ID
     - R
     - Bits 63:32 0x474F524C, bits 7:0 LINE_ENTRIES.
   * - 0x1001
     - CONTROL
     - W
     - Bit 0 starts a core soft reset, bit 1 an ingress soft reset. Reads 1
       in a bit while that reset runs.
   * - 0x1002
     - STATUS
     - R
     - Bit 0: the engine is ready (out of reset and sweep). Bit 1: the sweep
       clears whole words, as after rst_n. It is 1 from rst_n until a core
       soft reset starts, the sweep after rst_n included.
   * - 0x1003
     - ALARM
     - R, write 1 to clear
     - Bit 0 parity error, 1 length error, 2 no-buffer drop, 3 no-entry drop,
       set by the event. Bit 4 is the engine alarm and follows it.
   * - 0x1004
     - ALARM_ENABLE
     - RW
     - Bits 4:0, one for each ALARM bit. The alarm pad is 1 when a bit is set
       in both ALARM and ALARM_ENABLE, and follows them within 4 ring_clk
       cycles. Reset 0.
   * - 0x1010
     - CELLS_IN
     - R
     - Cells written to the buffer and offered to the engine.
   * - 0x1011
     - CELLS_OUT
     - R
     - Cells sent on the egress bus. A cell cut by a core reset after its
       word 13 was launched may or may not be counted.
   * - 0x1012
     - PARITY_ERRORS
     - R
     - See the ingress outcomes.
   * - 0x1013
     - LENGTH_ERRORS
     - R
     -
   * - 0x1014
     - NO_BUFFER_DROPS
     - R
     -
   * - 0x1015
     - NO_ENTRY_DROPS
     - R
     -

Engine registers (space 0, address bits 11:10 = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - STATUS
     - R
     - Bits 26:16 the number of free buffer lines.
   * - 0x001
     - MASK
     - RW
     - Bit mask for context writes. Reset all ones.
   * - 0x002
     - COMMON_SIZE
     - RW
     - Bits 10:0 S. Reset 0.
   * - 0x003
     - WEIGHT
     - RW
     - Bits 7:0 class 1, 15:8 class 2, 23:16 class 3. Reset 1 each.
   * - 0x004 + c
     - GUARANTEE[c]
     - RW
     - Bits 10:0 G[c]. Reset 0.
   * - 0x008 + c
     - CAP[c]
     - RW
     - Bits 10:0 C[c]. Reset 0.
   * - 0x00C + c
     - OCCUPANCY[c]
     - R
     - Bits 10:0 n[c].
   * - 0x010
     - COMMON_USE
     - R
     - Bits 10:0 U.
   * - 0x011
     - ALARM
     - R, write 1 to clear
     - Bit 0 a pool discard, bit 1 a depth-limit discard, bit 2 a refused
       command.
   * - 0x012
     - ALARM_ENABLE
     - RW
     - Bits 2:0, one for each ALARM bit. The engine alarm is 1 when a bit is
       set in both. Reset 0.
   * - 0x014 + c
     - ACCEPT_COUNT[c]
     - R
     - Cells of class c admitted.
   * - 0x018 + c
     - DISCARD_COUNT[c]
     - R
     - Cells of class c discarded by the engine.
   * - 0x01C
     - PURGE
     - W
     - Bits 9:0 circuit. Starts a purge.
   * - 0x01D
     - RELINK
     - W
     - Bits 9:0 circuit, bits 23:16 the new path. Starts a relink.

A pool discard is one refused by the pool rule. A depth-limit discard is one
refused by the circuit's depth limit, or for want of a free line. A cell that
both rules refuse sets only bit 1. Writes to
thresholds, weights and enables take effect in the next cycle, also under
traffic.

Contexts (space 0, address bits 11:10 = 1, 2, 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Address 0x400 + i is the context of circuit i, 0x800 + p that of path p, and
0xC00 + l the link word of buffer line l, which is read-only. A write to a
link word, or to a path address above 0x8FF, is refused.

.. list-table:: Circuit context
   :header-rows: 1

   * - Bits
     - Field
     - Write while linked
   * - 9:0
     - head cell
     - refused
   * - 19:10
     - tail cell
     - refused
   * - 30:20
     - depth
     - refused
   * - 41:31
     - depth limit
     - accepted
   * - 49:42
     - path
     - refused
   * - 59:50
     - next circuit
     - refused
   * - 60
     - linked
     - refused

.. list-table:: Path context
   :header-rows: 1

   * - Bits
     - Field
     - Write while linked
   * - 9:0
     - head circuit
     - refused
   * - 19:10
     - tail circuit
     - refused
   * - 27:20
     - next path
     - refused
   * - 29:28
     - class
     - refused
   * - 30
     - linked
     - refused

.. list-table:: Link word
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - the next cell on the circuit's list or on the free list

A context write is refused as a whole when MASK selects a refused field of a
linked circuit or path. Bits that no field uses read back as written. To
configure circuit i on path p with depth limit d, write MASK with bits 49:31
set, then write (p << 42) | (d << 31) to 0x400 + i. To put path p in class c,
write MASK with bits 29:28 set, then write c << 28 to 0x800 + p. Only the
depth limit can be changed while traffic runs.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - Minimum length
     - What it resets
   * - chip reset
     - rst_n low
     - 200 ns
     - Every domain, every register and counter. The engine then sweeps and
       clears whole context words, so every depth limit is 0 and every cell
       is discarded until you configure circuits.
   * - core soft reset
     - CONTROL bit 0
     - 32 cycles, made inside
     - The core domain: ingress framing and FIFO, line entries, buffer
       control, egress and the engine. The engine then sweeps and clears only
       the list fields, so each circuit keeps its depth limit and path, and
       each path its class. Engine registers return to their reset values.
       Chip registers, counters and the ring are kept.
   * - ingress soft reset
     - CONTROL bit 1
     - 32 cycles, made inside
     - The ingress capture, the FIFO and the framing. The cell being received
       is lost. The engine and egress are not affected.

Assertion of every reset is asynchronous, and each domain releases it in step
with its own clock. Both sides of the ingress FIFO stay reset until both
domains are out of reset, and words are dropped until the first in_soc after
that.

After any reset ends (for a chip reset, when rst_n rises), the ingress takes
words from the fifth rising edge of in_clk on. Words at the first four edges
are dropped, so a cell whose word 0 comes at one of them is lost whole and is
not counted. This holds for in_clk up to 66 MHz, and also when in_clk is
stopped across the reset. rst_n is asynchronous to in_clk, so when it rises
within the setup time of an in_clk edge, the count can start one edge later.
A source should therefore send its first cell from the sixth edge on.

After a chip reset or a core soft reset the engine sweeps its three memories
for 1,024 cycles, with every buffer line returned to the free list. During the
sweep arriving cells are discarded and counted in NO_BUFFER_DROPS, and engine
commands from the ring wait. Cells queued or held in egress entries at a core
reset are lost, and the egress finishes no cell that was on the bus. The first
ring command and the first ingress word after any reset are handled normally.

The table gives the end of the sweep as a cell sees it, counted to the in_clk
edge that samples word 13. A core soft reset ends at the clk_core edge at
which CONTROL bit 0 returns to 0. A word 13 sampled between the two bounds
may be discarded or offered.

.. list-table:: Word 13 after a reset, in cycles
   :header-rows: 1

   * - Counted from
     - Always discarded up to
     - Always offered from
   * - rst_n rising
     - 1,027
     - 1,030
   * - The end of a core soft reset
     - 1,028
     - 1,030

Scan mode
---------

With test_mode at 1 every flip-flop is clocked from clk_core, and scan_en at 1
shifts eight chains from in_data[7:0] to out_data[7:0]. Chains 6 and 7 pass
through the queue engine. Leaving scan mode needs a chip reset.
