Chip testbench
==============

The testbench ``goral_chip_tb`` (``tb/goral_chip_tb.sv`` and the files it
includes) verifies goral_chip from its pads alone. It was written from the
Goral-QM interface and the chip's port list, and it does not look inside the
design. The design stands once, as instance ``dut``, with its parameters at
their defaults. The testbench reads LINE_ENTRIES from the ID register.

Each run is selected by a plusarg (for example ``+test=purge``), applies rst_n
at its start, prints its progress, and ends with ``BENCH PASS`` or
``BENCH FAIL``. Every failed check prints a line that starts with ``ERROR``.
A watchdog ends a run after 3 ms of simulated time.

Running it
----------

``tests/tb/run.sh`` builds the testbench with Verilator (``--binary
--timing``, ``+define+FUNCTIONAL``) against the RTL and the kit's pad, cell and
SRAM models, then makes every run and prints its wall time and figures. You
can pass one or more runs as arguments::

  tests/tb/run.sh "+test=latency" "+test=random +seed=3"

Logs are written to ``build/tb/sim/logs``, or under the folder that
``TB_BUILD`` names. ``+ring_trace`` prints every ring
frame. Sign-off makes the same runs from the list in ``design.json`` and adds
``+period_ns=9.645``, which sets the clk_core period.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - clk_core
     - ``+period_ns`` (9.645 ns)
     - Starts 4.82 ns after time 0.
   * - in_clk
     - 19.290 ns
     - Random start phase. Runs that build queues use 15.0 ns (66 MHz). The
       latency, purge and soft reset runs stop in_clk between cells to place
       its next edge at a chosen time.
   * - ring_clk
     - 80 ns
     - Random start phase. The busy check of ``test=ring`` uses 40 ns, and
       its bulk configuration of all 256 paths 20 ns.

The workload run applies every clock at its period, so the faster ring of
``test=ring`` only shortens configuration. rst_n is held low for at
least 200 ns at the start of every run. Inputs change 1 ns after the rising
edge of their clock. The egress pins and out_clk are sampled at the falling
edge of clk_core, and a word is taken as launched at the clk_core edge where
out_clk rose with it. ring_out is sampled at the falling edge of ring_clk.

How cells are checked
---------------------

Every cell sent carries its circuit in bits 9:0 of word 0 and a serial number
in bits 31:10. Words 1 to 13 are random. The scoreboard looks up each cell
that leaves by its serial number and checks that it was sent, that all 14
words are intact, that it leaves once, that it follows the earlier cells of
its circuit, and that it did not leave after a core reset that must have lost
it. On every word the testbench checks odd parity, a single out_soc at word 0,
14 words with no gap, a clean idle bus (data and out_soc at 0, parity at 1),
out_clk toggling on every clk_core edge, and out_clk and out_valid low while
the core domain is in reset. The number of clk_core cycles for which out_clk
stays low is measured at each stop, and a core soft reset must hold it low for
at least 32 cycles, its minimum length.

Egress launch check
~~~~~~~~~~~~~~~~~~~

The constraints time the egress outputs from clk_core to out_clk with a
multicycle path of 2 for setup and 1 for hold. That exception rests on one
claim: out_data, out_soc, out_valid and out_parity change only at the clk_core
edge at which out_clk rises. The block ``egress_launch_check`` in
``goral_chip_tb.sv`` checks this at the pads in every run. At the falling edge
of clk_core it compares the pads with their values one cycle before. At an
edge where out_clk fell, or stayed low, all four outputs must keep their
values, and any change must come with out_clk rising.

A reset clears the outputs without a clock edge. A change to the idle bus with
out_clk low is therefore accepted only when out_clk is still stopped at the
next edge, which happens only while the core domain is in reset. Each run
prints how many edges were checked, which is every clk_core cycle of the run.

After a run drains (ingress idle and no egress word for LINE_ENTRIES + 4 cell
times), every admitted cell has left. The testbench then knows which cells
were admitted and checks:

- the cells marked as must leave, and those marked as must not leave,
- the admission rule for every cell whose outcome the timing decides (below),
- the chip counters (CELLS_IN, CELLS_OUT, PARITY_ERRORS, LENGTH_ERRORS,
  NO_BUFFER_DROPS, NO_ENTRY_DROPS), exactly where no reset intervened and
  within a range otherwise,
- ACCEPT_COUNT and DISCARD_COUNT of each class, exactly,
- at idle, OCCUPANCY and COMMON_USE at 0 and 1,024 free lines in the engine
  STATUS.

Admission
~~~~~~~~~

The bench cannot see when the engine decides or dequeues, so it bounds both.
A decision falls within 30 cycles after the in_clk edge that samples word 13,
which the latency limit of 24 cycles implies. A dequeued cell of classes 1 to
3 leaves within (LINE_ENTRIES + 1) x 28 + 16 cycles, plus 28 cycles for each
class 0 cell sent in that time. From these, the bench derives the lowest and
highest possible n[c], U and circuit depth at each decision, and the range of
G, C, S and depth limit when a write to them was in flight. A cell that the
rule admits for every value in range must have been admitted, and one that the
rule refuses for every value must have been discarded. Other cells are counted
as open. Each run prints how many cells were decided and how many were open.

Register ring
~~~~~~~~~~~~~

The ring driver sends 89-bit frames first bit first with two idle bits between
frames, and matches each frame that returns on ring_out with the one sent. A
frame must come back with hop decreased by one, op and address unchanged, and
every other bit unchanged when hop was not 0 or op was 0. Register checks are
batched: each read or write goes out with a fetch right behind it, and the
fetch result is compared with the expected value, range or write result.
Configuration writes are sent without a fetch, and their frames must come
back with status 1.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 30 34 14

   * - Run
     - Stimulus
     - Checks
     - Covers
   * - ``test=workload``
     - Eight circuits on four paths of classes 0 to 3. Six cells at 66 MHz to
       fill the queues, then 360 back-to-back cells at 51.84 MHz on random
       circuits.
     - Every cell leaves once, intact and in order. All admitted. CELLS_IN,
       CELLS_OUT, ACCEPT_COUNT[0] and [3]. Ingress and egress rates of at
       least 3.70 cells per microsecond.
     - Requirements, Function and Targets (full rate). Activity for power.
       R16.
   * - ``test=latency``
     - One CBR circuit, idle egress, empty class 0. Back-to-back ring frames
       of context reads, register reads and context writes. 48 single cells:
       16 with word 13 placed 8 cycles before to 20 cycles after a ring
       frame's end, in 16 phase steps across one clk_core period, and 32 more
       between frames at 24 other phases.
       Then a busy bus at 66 MHz: 400 cells on two class 1 circuits and two
       class 0 circuits of their own paths, every seventh one class 0. Before
       each class 0 cell in_clk is held so that its word 13 lands at the
       next point of a golden-ratio sweep across the cell on the bus, which
       covers every in_clk phase and every position in that cell.
     - Latency from the in_clk edge that samples word 13 to the clk_core edge
       at which out_clk rises with word 0, at most 24 cycles for each cell on
       the idle bus and at most 52 on the busy bus, where every class 0 cell
       must find class 0 empty and all eight phase and seven position bins
       must be reached. On the busy bus no gap while class 1 cells wait,
       except one idle out_clk cycle before a class 0 cell. Every cell
       leaves, and CELLS_IN, CELLS_OUT, NO_BUFFER_DROPS and ACCEPT_COUNT[0]
       and [1] agree.
     - R8, R19. Requirements, Targets (latency).
   * - ``test=reset_chip``
     - Nine chip resets of 200 ns during traffic at 66 MHz, asserted 0 to 4.2
       cycles after a word 13 is sampled. After the first six releases, a
       cell whose word 0 is sampled at in_clk edge 2 to 6. In the last three,
       in_clk stops across the release and restarts 6 to 8 cycles later, with
       word 0 of the first cell at edge 3, 4 or 5. A ring frame is sampled
       from the third ring_clk edge on.
     - No cell queued before the reset leaves after it. A first cell at
       edge 5 or later reaches the engine during its sweep and counts in
       NO_BUFFER_DROPS; one at edge 4 or earlier is dropped by the ingress
       and counts nowhere, and CELLS_IN reads 0. The first ring frame, a circuit
       write, is accepted and waits for the sweep. Contexts and G read 0
       after rst_n, and an unconfigured circuit discards. Traffic works after
       each reset.
     - R1, R6, R15. Requirements, resets at minimum length and first access.
   * - ``test=reset_soft``
     - Three core soft resets at random points and six ingress soft resets
       through CONTROL, all during traffic at 66 MHz. The ingress resets
       place a word 13 from 1 cycle before to 2.75 cycles after the end of
       the CONTROL frame. Then one ingress and one core soft reset, each with
       in_clk stopped after word 6 of a cell, so that its last seven words
       arrive after the reset, followed by one more cell. Last, with in_clk
       stopped across each reset, a cell at in_clk edge 3 and one at edge 5
       after two ingress soft resets, and one at edge 4 after a core soft
       reset.
     - Core reset: cells queued before it never leave, out_clk stops low for
       at least 32 cycles, WEIGHT returns to its reset value, STATUS bit 1 is
       0, the circuit keeps its path and depth limit, and cells are admitted
       once G is written again. Ingress reset: out_clk keeps running and
       every cell through the FIFO before it leaves. No cell is corrupted or
       sent twice. The cut cell never leaves and adds 0 or 1 to
       LENGTH_ERRORS, and the cell after it leaves. A cell at edge 3 or 4
       after a soft reset never leaves, and the one at edge 5 leaves. CONTROL reads 0,
       CELLS_IN, CELLS_OUT and NO_BUFFER_DROPS within range, LENGTH_ERRORS at
       most one per reset.
     - R1, R6, R15. Interface, Ingress outcomes (cut cell).
   * - ``test=commands``
     - One circuit under traffic at 66 MHz, with depth limit 8. Ring commands
       back to back on the same circuit and its path. Last, 24 cells at
       66 MHz taken in turn by the relinked circuit in class 2 and a new
       circuit in class 1, with class 3 empty.
     - Depth limit write on the linked circuit accepted. Writes that select
       the head, the path of the linked circuit, or the class of its linked
       path refused, and the context unchanged. Relink refused while linked.
       Purge done. After draining: the path moves to class 3 and the cells
       count there, link word and path 0x900 writes refused, each setting
       engine ALARM bit 2 after a clear, relink accepted and cells counted
       in class 2, free lines 1,024 and OCCUPANCY 0. After the last part,
       every cell leaves, ACCEPT_COUNT[2], and OCCUPANCY of classes 1 to 3
       and COMMON_USE at 0.
     - R3, R5, R13.
   * - ``test=pools``
     - Classes 1 to 3 with G 6, 4, 2, C 10, 6, 20 and S 12, traffic at
       66 MHz, two circuits with limits 40 and 5. G[1] lowered to 0 with
       cells held, then raised to 8, S lowered to 5, then C[2] raised to 12
       and S to 16. A second burst after draining. Then G 4, C 60 and S 20
       for classes 1 to 3, and 180 cells at 66 MHz to each class alone, so
       that its excess climbs past 16 and is held at S. Last, G[1] 512 and
       1,300 cells at 66 MHz on eight circuits of one class 1 path in turn,
       so that every buffer line is used again.
     - Admission against the rule, every decided cell. OCCUPANCY and
       COMMON_USE 0 at idle. ACCEPT_COUNT and DISCARD_COUNT of classes 1
       and 2. Every one of the 1,300 cells leaves once, intact and in order.
     - R7. Requirements, buffer accounting.
   * - ``test=purge``
     - Five times: 30 cells on CBR circuit 500 at 66 MHz, a purge of it, and
       six cells on CBR circuit 501 on another path whose first word 13 falls
       from 24 cycles before to 16 cycles after the purge frame ends. Then a
       class 3 circuit purged while class 1 is backlogged with weight 100,
       and relinked at once and after the clean-up. Last, under the same
       backlog, a cell on class 3 circuit 505 just after a class 3 turn,
       and a purge of 505 while that cell waits for the next turn.
     - Every cell of 501 leaves once. Both CBR circuits can be relinked and
       carry cells afterwards. The relink of the purged class 3 circuit is
       refused while it is still linked and accepted after its class had a
       turn. The waiting cell of 505 never leaves, and the purge is
       checked to act before class 3 can be served again. Free lines and
       OCCUPANCY at idle.
     - R2.
   * - ``test=errors``
     - 20 words before the first in_soc and three cells during the rst_n sweep
       (one with bad parity). Parity errors in words 0, 7 and 13 and in two
       words of one cell. Short cells of 1, 5, 9 (with bad parity) and 13
       words. Long cells with 1 and 3 extra words and a later stray word.
       Gaps inside cells and in_soc and bad parity on idle words. Cells on a
       circuit with limit 0 and on a class with no pool.
     - Malformed cells never leave, good and long cells leave. CELLS_IN,
       CELLS_OUT, PARITY_ERRORS 5, LENGTH_ERRORS 6, NO_BUFFER_DROPS 2,
       NO_ENTRY_DROPS 0, the counting order, DISCARD_COUNT per class. Chip
       ALARM bits 0 to 2 and engine ALARM bits 0 and 1, bit 4 following the
       engine alarm, the alarm pad, and write 1 to clear.
     - Interface, Ingress bus outcomes.
   * - ``test=priority``
     - Classes 1 to 3 backlogged with weights 3, 2, 1. Class 1 has two
       paths, one of them with two circuits. Then UBR at 66 MHz with ten CBR
       cells injected. Then weights 8, 0, 0 with one class 3 cell among 80
       class 1 cells. Last, 60 CBR cells at 66 MHz on two class 0 paths,
       then single cells on both class 1 paths and on classes 2 and 3, five
       CBR cells after each, and ten more CBR cells.
     - Runs of each class exactly its weight, in the order 1, 2, 3, while
       all three classes surely hold cells. The two class 1 paths take turns,
       and so do the circuits of one path, while both surely hold cells.
       No cell launched between a CBR cell's bound (24 cycles) and the CBR
       cell. The class 3 cell leaves behind at most 8 + LINE_ENTRIES class 1
       cells, so a weight of 0 serves it. In the last part, each of the four
       single cells must arrive while class 0 surely holds cells, every cell
       leaves once and in order, no cell of classes 1 to 3 is launched
       between a CBR cell's bound and that cell, and the engine is idle
       afterwards (free lines, OCCUPANCY of every class).
     - R4, R14, R16. Class lists.
   * - ``test=ring``
     - Fetch as the first frame. Frames with odd hops from 1 to 15 and every op,
       including writes to CONTROL. Reads of spaces 2 and 15. Reset values
       and writes of all ones. A write to G[0], whose address 0x004 matches
       ALARM_ENABLE in its low bits. Whole context words. Five cells. At
       25 MHz, an engine read during the sweep of a core soft reset, followed
       by a fetch and by a read. At 50 MHz, writes of all ones to 17
       unlisted addresses in spaces 0 and 1, then a class for every one of
       the 256 paths and a circuit on each, and one cell through each path.
       A path with an even number of ones in its number gets class 2, and
       one with an odd number gets class 1 or 3 by a hash of its bits, so
       two paths whose numbers differ in one bit never share a class. Then
       a core soft reset, G written again, the class of path 1 written once
       more, and one more cell through each path.
     - Status 3 for the first fetch and outside the map. Frames for other
       nodes unchanged and without effect. Reset values of CONTROL, ALARM,
       ALARM_ENABLE, MASK, WEIGHT, engine ALARM_ENABLE. Only listed bits
       writable. Chip ALARM_ENABLE unchanged by the G[0] write. Unused
       context bits read back as written, link word upper bits 0. CELLS_IN,
       CELLS_OUT, ACCEPT_COUNT. Status 2 for a fetch and a read while an
       engine command waits, and the waiting read's result afterwards.
       out_clk low for at least 32 cycles in each core soft reset. Unlisted
       addresses read 0, and every writable register keeps the value that
       was written to it before them. Every cell leaves, ACCEPT_COUNT is 0
       for class 0, 64 for classes 1 and 3 and 128 for class 2, and no class
       counts a discard. After the core soft reset STATUS shows a warm
       start, and the same counts hold again, so the sweep has reloaded
       every class copy from its own path.
     - Interface, Register ring and Registers (unlisted addresses).
       Queueing, the class of each path.
   * - ``test=order``
     - Three parts at 66 MHz, each after rst_n, with G 700, 100, 100, 0, S
       124, path 10 in class 1, path 20 in class 2 and paths 30 and 31 in
       class 0. 60 cells of circuit 200 (path 20), one cell X of circuit 100
       (path 10) and 500 cells of circuit 300 (path 30). Once circuit 100
       reads as unlinked and 112 cycles more have passed, it moves into
       class 0: by RELINK to path 31, by a masked write of its path field to
       path 31, or by a write of class 0 to the unlinked path 10. Then its
       next cell Y and 100 more cells of circuit 300.
     - X leaves before Y in each part. Every cell leaves once and in order,
       the counters agree, and the engine is idle afterwards.
     - R17. Interface, Order of cells.
   * - ``test=random +seed=1 +rounds=2``
     - Two rounds with rst_n between them, each with six circuits on four
       paths of random class, random limits 2 to 24,
       random G, C, S and weights, six blocks of 50 cells at a random in_clk
       period of 15 to 18 ns with random gaps and noise on idle words. A G
       and a depth limit change under traffic.
     - Scoreboard, admission against the rule, ACCEPT_COUNT and
       DISCARD_COUNT of every class, CELLS_IN, CELLS_OUT and NO_BUFFER_DROPS.
     - Mixed traffic.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Line
     - Run
     - Goal
   * - ``FIGURE ingress_cells_per_us``
     - ``test=workload``
     - at least 3.70
   * - ``FIGURE egress_cells_per_us``
     - ``test=workload``
     - at least 3.70
   * - ``FIGURE cbr_latency_cycles``
     - ``test=latency``, the worst of the idle and the busy bus
     - at most 24
   * - ``FIGURE cycles``
     - every run
     - clk_core cycles of the run

The ingress rate counts the cells of the 360-cell window over the time from
the edge that samples the first word 0 to one in_clk period after the last
word 13. The egress rate counts the cells launched from 2 us into that window
to its end.

Limits
------

These points rest on a reading of the interface, or are not covered:

- The interface gives the first in_clk edge at which the ingress takes
  words after a reset (the fifth), but not the first ring_clk edge. The bench
  sends the first ring frame so that it is sampled at the third ring_clk
  edge. Edge counts are exact in the zero-delay simulation. The one edge
  more that the interface allows when rst_n rises close to an in_clk edge
  is not modelled.
- For a soft reset the end of the reset is not visible at the pads, except
  out_clk for the core domain, so the first access after it is placed by
  timing rather than at a known cycle. The sweep across a FIFO transfer is
  made with rst_n and with the ingress soft resets.
- A cell cut by a soft reset may count once in LENGTH_ERRORS. The bench
  checks this exactly only for the two resets that cut a cell stopped after
  word 6. For the nine resets in traffic it checks at most one per reset
  over the run, because the cells near those resets cannot be told apart.
- The busy status cannot be reached at 12.5 MHz, since an engine command
  waits for at most one sweep of 1,024 cycles, which ends before the next
  frame. The ring runs at 25 MHz for that check.
- NO_ENTRY_DROPS is only checked to stay 0. The bench cannot run the line
  entries out at 66 MHz. A full buffer is not reached either.
- Admission is checked only for the cells that the timing bounds decide. In
  ``test=pools`` about a quarter of the cells are decided, since the queues
  stay at their limits.
- The latency is measured only for cells that find class 0 empty, and with
  no purged circuit ahead. A class 0 cell held behind an earlier cell of its
  own circuit is checked for order in ``test=order``, not for latency.
- The idle out_clk cycle allowed before a class 0 cell on the busy bus is
  checked only for its length and the class of the next cell. The bench
  cannot see whether that cell was loaded as the previous cell ended. The
  busy-bus run reaches it once.
- A class list is changed under a backlogged class 0 only when a path joins
  a list of classes 1 to 3. A dequeue of classes 1 to 3 that moves its
  list's head while class 0 holds cells needs a class 0 cell to be enqueued
  in the few cycles between the dequeue choice and the list update, and the
  testbench does not place cells that closely.
- Scan mode is not exercised.

Results
-------

The last runs of ``tests/tb/run.sh`` on the RTL with LINE_ENTRIES 4, at
commit efe8937:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - clk_core cycles
     - Figures
   * - ``test=workload``
     - pass
     - 33,145
     - ingress 3.7029, egress 3.7029 cells per us
   * - ``test=latency``
     - pass
     - 52,026
     - 46 cycles (20 on the idle bus)
   * - ``test=reset_chip``
     - pass
     - 73,628
     -
   * - ``test=reset_soft``
     - pass
     - 87,048
     -
   * - ``test=commands``
     - pass
     - 69,831
     -
   * - ``test=pools``
     - pass
     - 125,470
     -
   * - ``test=purge``
     - pass
     - 53,291
     -
   * - ``test=errors``
     - pass
     - 40,255
     -
   * - ``test=priority``
     - pass
     - 46,225
     -
   * - ``test=order``
     - pass
     - 146,886
     -
   * - ``test=ring``
     - pass
     - 204,787
     -
   * - ``test=random +seed=1 +rounds=2``
     - pass
     - 96,650
     -

The twelve runs took 16.9 s of wall time one after another, beside a layout
build, and 1,029,000 clk_core cycles. Most of it is ring traffic, at 7.3 us
a frame.
``test=ring`` alone takes 3.8 s, mostly for its 512 configuration frames.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bars are 26 and 14 caught. You repeat the check with::

  signoff run signoff/goral_chip.toml --only lock,design,bench,mutants -j 4

It takes about five minutes. The output folder keeps the command line of each
mutant's last run in ``mutants/runs/N.log.cmd``, which you can repeat on its
own. The testbench built there selects the mutant with ``+signoff_mutant=N``.

The draw depends on the text of each expression, so it moved when the
engine's per-class and per-path arrays were rewritten with constant indices.

.. list-table::
   :header-rows: 1

   * - Draw
     - Testbench
     - All modules
     - Control logic
   * - before the rewrite
     - first test plan
     - 22 of 30
     - 16 of 20
   * - before the rewrite
     - egress launch, soft reset length, unlisted addresses, path classes
     - 24 of 30
     - 18 of 20
   * - after the rewrite
     - the same
     - 23 of 30
     - 18 of 20
   * - after the rewrite
     - class 0 backlog, path classes by parity
     - 25 of 30
     - 18 of 20
   * - after the rewrite
     - first in_clk edges after a reset
     - 26 of 30
     - 18 of 20

The last row is the current testbench, and both bars are met. Its new checks
catch survivor 23:

- Mutant 23 selects the scan bypass of the in_clk reset synchronizer in
  functional mode, so the in_clk side leaves reset when its source rises
  instead of two in_clk edges later. The interface states under Resets that
  the ingress takes words from the fifth in_clk edge after a reset ends. In the
  last three iterations of ``test=reset_chip``, in_clk is stopped across the
  release of rst_n and started again 6 to 8 cycles later, with word 0 of the
  first cell at edge 3, 4 or 5. ``test=reset_soft`` does the same across two
  ingress soft resets (edges 3 and 5) and one core soft reset (edge 4). The
  cells at edges 3 and 4 must be dropped whole, and the mutant takes words
  from edge 3. NO_BUFFER_DROPS then reads 1 instead of 0 after rst_n, and
  after the soft resets those cells leave and CELLS_IN counts them. While
  in_clk runs, the mutant moves the first word by one edge at some phases
  only, so the iterations with the first cell at edges 2 to 6 catch it by
  chance (with ``+seed=3``, not with the default seed).

The row before it added two checks, which catch the survivors 9 and 15:

- Mutant 9 writes the head of class 0 on every head write of any class
  (``list_class == c`` stuck at 1 for c = 0 in qe_scheduler). It shows only
  while class 0 holds linked paths and another class's head moves. In the
  class 0 backlog of ``test=priority`` the head of class 0 is overwritten
  with the path that has just joined another class, 40 of the 94 cells
  never leave, and OCCUPANCY stays above 0 in every class.
- Mutant 15 inverts bit 3 of the constant 56 in the class table's write
  decode, so the class copy of path 56 takes the writes to path 48. The
  earlier assignment gave both paths class 0, which hid it. With classes by
  parity, the cell on path 56 counts in class 2 instead of class 3, and
  ACCEPT_COUNT[2] and [3] read 129 and 63. The same assignment should also
  catch an inverted constant bit for any other path, because two paths whose
  numbers differ in one bit never share a class, and a copy that is never
  written stays at class 0, which no path has. Only mutant 15 was simulated.

On the earlier draw the second row caught bit 4 of one class excess lost
from the common use (``test=pools``), one inverted entry of the class table
(``test=ring``), the ALARM_ENABLE write taken for any command to an address
ending in 0x004 (``test=ring``), and a core soft reset of 16 cycles
(``test=reset_soft``). Note that the names in the mutant list count array
words from the other end: ``excess[15]`` is bit 4 of class 2, not class 1,
and ``class_of[266]`` is the class of path 122. An inverted register output
also feeds the register's own hold path, so the stored value toggles every
cycle until it is written again.

Sign-off ran each survivor below against all twelve runs with a testbench
built on the mutated design, and every run passed. None of them can be seen
at the pads in the zero-delay simulation, with every clock running during its
resets.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no run sees it
   * - 5
     - ``frame_state`` bit 1 stuck at 1 in the cell-word compare of
       ingress_assembly
     - The framer would take a word without in_soc as a cell word while it
       hunts after a reset. The capture side of the FIFO is reset with it and
       drops every word before the first in_soc, and the framer never returns
       to the hunt state without a reset, so it never gets such a word.
       ``test=errors`` sends 20 words before the first in_soc.
   * - 12
     - The free-list prefetch no longer marks the second line valid
     - The free list then reads the link of its head in phase 0 of every
       slot instead of once after each pop. The read returns the same line,
       because pushes and splices write only the link of the tail and a
       prefetch runs only while the list holds two lines or more. Phase 0 of
       the link memory belongs to the prefetch alone, and the dequeue's link
       data is taken at the edge before the new read lands, so only the
       number of reads changes.
   * - 17
     - First stage of the system reset synchronizer stuck at 1
     - The chip registers leave reset one clk_core edge after rst_n rises
       instead of two. Every input of them comes from the ingress or core
       domain, which are still in reset at that edge, or from the ring,
       which has not received a whole frame by then.
   * - 28
     - ``b_cmd`` of qe_pipeline without reset
     - The slot phase is held at 0 in reset, so ``b_cmd`` takes the reset
       value of the stage before it at the first clk_core edge. Until then
       no memory access or output depends on it in phase 0.
   * - 100 (control)
     - ``line_write`` inverted in ``line_done``
     - The line counts as written one cycle late, or one cycle early when a
       dequeue read delays the write. The enqueue moves by that cycle, within
       the latency limit (20 cycles measured against 24), and the line entry
       is never reused before the write.
   * - 104 (control)
     - ``enq_addr`` loaded in every cycle except the one of the line request
     - The engine holds free_valid low from enq_written until its decision,
       so the head line cannot change between the line request and the
       enqueue, and ``enq_addr`` carries the same line either way.

The line slices are kept out of the draw, so line_slice is simulated as
written and no mutant is placed in its ingress and egress entry registers,
their load decode, the write-data bypass of slice 6 or its word select. Its
entry registers are clocked through kit clock gates. When Yosys has read the
gates with the module, the zero-delay run updates the gated clocks after the
word-bus registers, so the entry registers can load the next word.

Keeping only the clock_gate wrapper instead was tried with the current
testbench (``signoff run signoff/goral_chip.toml --only
lock,design,mutants -j 2``, default seed). Every run passes with no mutant
on, so the race lies in the gates as Yosys reads them and not in the
slice's datapath. The draw then takes one line-slice mutant, a constant bit
inverted in the ingress load decode of slice 3, entry 3 (``bus_index``
compared with 4 instead of 6). It survives, and the check reads 25 of 30
over all modules, one below the bar, and 18 of 20 in control logic.
line_slice therefore stays kept.

The mutant survives because no input can put a word into ingress entries 2
or 3. The lowest free entry is always taken, and a line is written no more
than two cycles after its word 13, so at most two ingress entries are busy
at any rate that the specification allows (chip plan, "Line entries and
word bus"). The mutant lies in logic that no input enables, and no new run
can catch it. The twelve runs on the RTL, with a monitor that counts the bus words
and fills of each entry, give:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line-slice logic
     - Runs that put data through it
   * - Ingress entry 0
     - all twelve
   * - Ingress entry 1
     - all except ``test=ring``
   * - Ingress entries 2 and 3
     - none
   * - Egress entry 0
     - all twelve
   * - Egress entries 1 and 2
     - all except ``test=latency``, ``test=errors`` and ``test=ring``
   * - Egress entry 3
     - ``test=reset_soft``, ``test=purge``, ``test=priority`` and both
       ``test=random`` runs
   * - Slice 6 word 13 from the bus
     - all twelve
   * - Slice 6 word 13 from the entry, after a write waited for a read
     - ``test=reset_soft``, ``test=commands``, ``test=pools``,
       ``test=purge``, ``test=priority`` and both ``test=random`` runs

These counts show where data flows, not that a wrong word in that place is
reported. Note that the load decode and the entry registers of ingress
entries 2 and 3 are neither drawn on nor exercised by any run.

Queue engine partition
~~~~~~~~~~~~~~~~~~~~~~

goral_qe has a draw of its own, which the same twelve runs answer through the
chip, so a mutant in the engine counts as caught only when it shows at the
pads. The SRAM wrappers are simulated as written. You repeat the check with::

  signoff run signoff/goral_qe.toml --only lock,design,bench,mutants -j 3

Its bars are 85% of the draw over all modules and 70% of the control draw.
With the default seed:

.. list-table::
   :header-rows: 1

   * - Testbench
     - All modules
     - Control logic
   * - before the second round of ``test=ring``
     - 25 of 30
     - 15 of 20
   * - with it
     - 26 of 30
     - 16 of 20
   * - with the parts added for the second draw (below)
     - 26 of 30
     - 16 of 20

The second round sends one cell through every path again after a core soft
reset, and it catches two survivors:

- Mutant 14 holds bit 5 of the path that the sweep reloads into the class
  table at 0. After the reset the copy of every path with bit 5 set stays at
  class 0, which has no pool, and its cell is discarded. The copy of each
  path 32 lower takes the class of the higher path, which differs from its
  own because the two numbers differ in one bit.
- Mutant 98 makes the class copy of path 170 take every class write. Path
  170 has class 2, and so does path 255, the last one written in the first
  round and the last one reloaded by the sweep, which hid the mutant. The
  class of path 1 is therefore written once more before the second round.
  The cell of path 170 then counts in class 1, and ACCEPT_COUNT[1] and [2]
  read 65 and 127.

Every other survivor was read against the chip around the engine, and none
of them can be seen at the pads:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no run sees it
   * - 2
     - ctl_ready stuck at 1
     - The chip sends an engine command only while engine_ready and the
       registered ctl_ready are both 1. engine_ready is the registered
       enq_ready, which is a copy of the same engine signal and is reset
       with the core domain, so the registered ctl_ready is 1 whenever
       engine_ready is. The condition does not change.
   * - 22
     - Case item ``2'd2`` stuck at 1 for ``a_cw``
     - The circuit word is loaded again at offset 3, or at offsets 0 and 1
       depending on how Yosys orders the case items. At offset 3 the pin
       register still holds the read of offset 0, because the circuit memory
       is read only in phases 0 and 3 and the macro keeps its output while it
       is written. The stage registers in the merge do not change between
       phases 2 and 3 either. A load at offset 0 or 1 is overwritten at
       offset 2, or at offset 5 for a dequeue, before anything reads it. The
       proof misses this because it cuts the memories out.
   * - 25
     - ``if (ctl_valid)`` inverted for ``ring_cmd``
     - The decode is loaded in every cycle without ctl_valid and held in the
       cycle with it. The chip sets ctl_write and ctl_addr at least two
       cycles before ctl_valid and holds them until the response, so
       ``ring_cmd`` already has the decode of the request when the command
       can first start, and it is read only then.
   * - 28
     - Purge clears the class head record at offset 1 instead of 3
     - The record is read only in phase 0, and nothing sets it in the slot of
       a purge, since only an enqueue sets it at its offset 3.
   * - 90 (control)
     - free_hold lost from free_valid
     - free_valid returns from cycle t + 3 after enq_written in cycle t
       instead of after the decision, at most nine cycles after enq_written.
       The chip ignores free_valid for four cycles after enq_written and
       uses it only at a word 13. enq_written comes at most six cycles
       after its own word 13, and the next word 13 comes 14 in_clk cycles
       later, more than 20 clk_core cycles at 66 MHz.
   * - 91 (control)
     - ``class_valid[a_class]`` stuck at 1 for ``a_class_empty``
     - An enqueue that links the first path p into an empty class also takes
       the append at offset 5. The class tail is already p from offset 3,
       so the append writes p as the tail again and p into the next field of
       p. The next field of the only path in a class is never read, because
       a dequeue reads it only when head and tail differ, and the next path
       to join overwrites it later.
   * - 103 (control)
     - ``phase == 2'd3`` inverted for ``ready``
     - enq_ready, ctl_ready and free_valid rise one cycle early, in the
       1,029th cycle after rst_core_n rises. A ring command that waits for
       the sweep then starts one slot early. At the pads this shows only for
       a cell whose word 13 reaches the FIFO read register in exactly that
       cycle, or a fetch inside those four cycles. The interface does not
       give the FIFO crossing or the ring response to the cycle, so a run
       that places a cell there would follow the RTL and not the interface.
   * - 107 (control)
     - Case item ``2'd2`` inverted for ``a_was_linked``
     - The flag is loaded at offset 3 instead of offset 2, from the same
       merged word (see mutant 22). Any load at offset 0 or 1 is
       overwritten by the one at offset 3, and the flag is first read at
       offset 4, when it moves to stage B.

Second draw
^^^^^^^^^^^

A second seed draws another 30 and 20 mutants in goral_qe, with the same
bars. You repeat it with::

  signoff run signoff/goral_qe.toml --only lock,design,bench,mutants -j 3 --seed 2

.. list-table::
   :header-rows: 1

   * - Testbench
     - All modules
     - Control logic
   * - with the second round of ``test=ring``
     - 24 of 30
     - 18 of 20
   * - refused writes one at a time, a purge of a waiting cell, classes 1
       and 2 in turn, every line used again
     - 26 of 30
     - 20 of 20

Both bars are met with the second row. Its four new parts catch one
survivor each:

- Mutant 1 never takes the arm of a command that is always refused (a
  write to a link word or to a path address above 0x8FF). The write still
  answers 1, but engine ALARM bit 2 is no longer set. ``test=commands``
  read bit 2 only after the refused relink and context writes had set it.
  It now clears ALARM before each of the two writes and reads bit 2 after
  each of them.
- Mutant 17 clears bit 0 of the circuit held in the class head record one
  cycle after the record is set. A purge of an odd circuit then leaves the
  record in place, and the next dequeue of the class sends the purged cell.
  The earlier purges of ``test=purge`` are of circuit 500, which is even,
  and of circuit 503 after its class had already served it. The new part
  sends one cell on circuit 505 into the empty class 3 just after a
  class 3 turn, under a class 1 backlog with weight 100, and purges 505
  while the cell waits. The bench checks that the purge acts before the
  100 class 1 turns can have ended. With the mutant the purged cell
  leaves.
- Mutant 93 (control) makes the scheduler pick class 3 instead of class 1
  after a class 2 turn when class 3 holds no path. The dequeue then reads
  the path that class 3 held last and that path's head circuit. In the
  earlier runs that circuit was idle, and the dequeue only cost an engine
  slot. In ``test=commands`` circuit 300 leaves class 3 by its relink to a
  class 2 path, so in the new last part the dequeue takes a queued cell of
  300 and counts it in class 3. Run on the testbench that the check
  builds, with ``+signoff_mutant=93``, cells of 300 leave twice or not at
  all, and at idle OCCUPANCY[2] reads 3, OCCUPANCY[3] 2,045 and
  COMMON_USE 2,013.
- Mutant 108 (control) drops the link write that appends a returned line
  to the free list. Lines are then popped along the links that circuits
  left in them. This goes wrong only after every line has been popped
  once since the last sweep, while cells of several circuits queue in
  turn. ``test=pools`` had popped about 1,100 lines with one or two
  circuits in each class, and the mutant survived. The new part sends
  1,300 cells on eight circuits of one path, and with the mutant a line
  that still holds a queued cell is taken again. Cells of circuits 213,
  215 and 216 leave out of order.

The other four survivors were read against the chip, and none of them can
be seen at the pads. Two facts about the SRAM wrappers decide most of
them. A wrapper enables the macro's read only when it does not write, so a
write never changes the pin register. The macro applies its bit mask only
to a write, and a write with mask 0 changes no bit.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no run sees it
   * - 12
     - ``phase == 2'd3`` stuck at 1 for ``link_append_write``
     - The append of an enqueue writes the new line into the link word of
       the circuit's old tail. With the mutant it writes in every cycle
       that stage B holds the enqueue (offsets 5 to 8) and the link port is
       free, not only at offset 7. The address (the tail in ``b_cw``) and
       the data (``b_cell``) are the same in all four cycles, because the
       reload of ``b_cw`` at offset 5 merges the write of the command
       ahead, whose tail and depth the merge at offset 2 already had. The
       old tail holds a queued cell, and no role reads its link word in
       that window: a dequeue or a link word read uses the port in stage
       B, which holds the enqueue, and the prefetch reads only free lines.
   * - 23
     - ``circuit_read_start`` true for every command, so the circuit
       memory is read in phase 0 of every slot
     - No other role uses the circuit port in phase 0. The extra read
       reaches the pins at offset 2, where only a command other than a
       dequeue loads them into ``a_cw``. The commands that did not read
       before (register commands, path and link commands, empty slots)
       never use ``a_cw``: they make no circuit write, and only a circuit
       read answers with it. A dequeue takes its own read, made at
       offset 3, from the pins at offset 5, a cycle before the extra read
       of the next slot lands.
   * - 26
     - Bit 17 of ``circuit_mask`` set in the read branch
     - The mask goes only to the macro's bit mask, which a read ignores.
   * - 29
     - The condition of the path unlink write stuck at 1 for
       ``b_path_valid`` only
     - The path memory gets a write in phase 2 of every slot, a phase that
       belongs to this role alone, with ``b_path_mask`` unchanged. For a
       command that writes no path word that mask is 0, so the write
       changes no bit and the pins keep the last read. The merge at
       offset 2 uses the same mask and leaves the word as it was.

Coverage
--------

Sign-off's coverage check runs the twelve runs on the RTL with line and
branch coverage, and CI runs it with the bench and mutant checks (``make
ci-function``). The bars are 90% of lines and of branches. With the
current testbench on the RTL of commit c02f03a it reads 98.9% of lines and
98.2% of branches of goral_chip, goral_qe included. The
project excludes no code from coverage. The check itself leaves out one
point in a constant function.
