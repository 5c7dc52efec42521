Design review
=============

Each row is a case from the plan's design review in which the plan failed,
with the fix that the plan now has and the test or run that covers it. Rows
R1 to R12 come from the review of the first plan, rows R13 to R16 from a
later review of the engine and the egress, and rows R17 to R20 from cases
found in the testbench, the constraints and a rebuild of the layout. Bench
runs are named by their plusargs (for example ``test=purge``). The state of
each check is in the README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - R1
     - The three context SRAMs have no reset. After a reset in mid-traffic the
       first enqueue reads an unknown context and link, free_addr goes
       unknown, two cells can share a line and stale linked bits strand cells.
     - high
     - After every core reset the engine sweeps the three memories in 1,024
       cycles. free_valid, enq_ready and ctl_ready stay low until it ends.
     - ``test=reset_chip`` and ``test=reset_soft`` reset in mid-traffic after
       the memories have been filled; the four-state Icarus run checks that
       no control output is unknown after reset (run of the sign-off stage).
   * - R2
     - The only CBR circuit is purged and stays linked with no cells. A new
       CBR cell on another path then finds n at 0, and a class head record
       would name a cell that is not at the head of the list, so a cell is
       sent twice or a circuit is stranded.
     - high
     - Class emptiness follows the path list. The record is made only when
       the first path links into an empty class list, has a valid bit, and
       is cleared by a purge of its circuit. Clean-up dequeues unlink empty
       circuits with no buffer read.
     - ``test=purge`` and the reference model's test of the same case.
   * - R3
     - An enqueue reads the circuit before the path and a dequeue the path
       before the circuit. With one read cycle per memory, a dequeue and the
       enqueue in the next slot read the circuit memory in the same cycle.
     - medium
     - The circuit and path memories each have two read cycles, one for each
       order, plus a write and a masked-write cycle, fixed in the engine's
       cycle table.
     - ``test=commands`` with alternating enqueues and dequeues on one
       circuit, path and line, and an assertion in goral_qe that no memory
       port is used twice in a cycle.
   * - R4
     - With every egress entry holding a UBR cell, a new CBR cell waits
       behind all of them, so extra entries weaken strict priority.
     - medium
     - Egress entries carry the class, and class 0 entries are sent first.
     - ``test=priority``: UBR at full rate and a CBR cell injected, which
       must follow only the cell on the bus.
   * - R5
     - A ring write of a circuit's depth limit replaces the whole word and
       restores head, tail and depth from an old read, so lines are lost and
       the class counter no longer matches.
     - high
     - Context writes are field writes with a bit mask, executed as engine
       commands. List fields and whole words are refused for a linked circuit
       or path.
     - ``test=commands``: a live depth-limit write is accepted and a list
       field write refused, and the free list is whole after draining.
   * - R6
     - The ingress domain is reset alone with the FIFO part full. Its write
       pointer returns to 0, the read side replays old words, and the framer
       builds a cell from old and new words. A core reset alone lets the write
       side keep taking words behind logic in reset.
     - medium
     - FIFO pointers, capture registers and framer are reset when either
       domain is reset, each side releases through its own synchronizer, and
       words are dropped until both sides are out of reset and an in_soc is
       seen.
     - ``test=reset_chip`` applies rst_n at its minimum length at six points
       across a FIFO transfer, and ``test=reset_soft`` resets the ingress and
       the core domain alone in mid-cell, each with an access in the first
       cycle after the reset.
   * - R7
     - G of a class is lowered under traffic while the class holds cells from
       the common pool. An incremental common count then wraps below zero and
       no class can use the common pool again.
     - medium
     - The common use is derived every cycle as the sum over the classes of
       max(0, n - G) and is never kept as a count.
     - ``test=pools`` lowers and raises G with cells queued and checks
       admission against the rule.
   * - R8
     - Counted register by register at the worst clock phase, the latency was
       23 cycles, and a ring command in the next slot, a fixed buffer write
       cycle or a purged circuit ahead pushed it past 24.
     - high
     - The FIFO is written from the pads, words 12 and 13 go straight to the
       DIN of CB6, and the ingress announces a cell one slot ahead so that no
       ring command starts then. The recounted budget is 22.
     - ``test=latency`` measures the latency at every phase between in_clk
       and clk_core with ring commands running (figure
       bench_cbr_latency_cycles against 24); the latency script of the
       sign-off stage checks both corners.
   * - R9
     - The sign-off figure utilisation_pct counts the goral_qe outline
       instead of its contents, so the chip reads about 57% where the plan
       states 52%.
     - medium
     - Utilization is defined as the standard-cell area of both levels plus
       all SRAMs over the chip's core, computed by the project's floorplan
       check from both levels.
     - The floorplan check in CI, seen to fail on a wrong outline.
   * - R10
     - The east egress band overlapped goral_qe, and the strip north of it
       did not reach out_data[15:10] on north pads 5 to 10.
     - medium
     - The band is x 1868-2390 below goral_qe and x 2184-2390 beside it, and
       the north strip starts at x 400.
     - The floorplan check holds regions, keep-outs and pin sides; the layout
       picture is in the run record of the placed trial.
   * - R11
     - Channel 1 holds four slices. At six entries a slice is about
       61,200 um2 and the channel reaches 88 to 91% after clock tree and
       repair growth.
     - medium
     - Channels are 230 um high at four entries, and about 280 and 210 um at
       six, with the rows above moved up.
     - Placement density of channels 1 and 2 in the run record of the first
       placed trial of goral_chip.
   * - R12
     - out_clk and the data pads rise on the same core edge. The pads' falling
       delay into 10 pF is 0.2 ns shorter than their rising delay, so egress
       hold against the 0.0 ns minimum output delay misses by about 0.3 ns
       slow and 0.4 ns fast.
     - medium
     - The egress data paths get about 0.5 ns of minimum delay, within the
       hold-buffer budget.
     - Hold at the output ports in sign-off timing at both corners, and the
       hold-buffer area script (sign-off stage).
   * - R13
     - A path's class is changed while the path and its circuit are idle. A
       class copy kept in the circuit context still names the old class, so
       an enqueue counts the cell in one class while the path is linked into
       another, and the dequeue takes the other class's counter below zero.
     - high
     - The circuit context holds no class. The enqueue admits with the class
       read from the path word, and writes of a linked path's class or a
       linked circuit's path are refused.
     - Reference model test of the case; ``test=commands`` writes a path's
       class while idle, sends a cell, and checks the per-class counters,
       and checks that the writes to linked contexts are refused.
   * - R14
     - Egress entries sent strictly by class starve the weighted round robin:
       with class 1 backlogged, a single class 3 cell in an entry is
       overtaken at every cell end by refilled class 1 entries and never
       sent.
     - medium
     - Only class 0 entries overtake. Entries of classes 1 to 3 are sent in
       the order in which they were dequeued.
     - ``test=priority`` sends one class 3 cell into a class 1 backlog and
       checks that it leaves within a bounded time; the reference model
       tests the egress order.
   * - R15
     - goral_qe cannot tell a chip reset from a core soft reset, yet the
       sweep must clear whole words after one and only list fields after the
       other. A flop without reset cannot record the cause reliably.
     - high
     - goral_qe has an input cold_start, 1 after rst_n and 0 after a core
       soft reset, stable from before rst_core_n is released until the sweep
       ends. It selects the sweep's bit mask.
     - ``test=reset_chip`` checks that every cell is discarded after rst_n
       until circuits are configured; ``test=reset_soft`` checks that the
       configuration survives a core soft reset.
   * - R16
     - With every egress entry full of lower-class cells, a new CBR cell
       cannot be dequeued until the cell on the bus ends, and then waits for
       the next lower-class cell too, up to about 56 cycles.
     - medium
     - The last free egress entry is kept for a class 0 cell
       (deq_cbr_only), and LINE_ENTRIES is at least 3 so that the other
       classes keep two entries and full rate.
     - ``test=priority`` injects a CBR cell with the entries full of UBR
       cells; ``test=workload`` keeps full rate with the reservation in
       place.
   * - R17
     - A circuit's cells leave out of order when the circuit or its path
       moves into class 0. Once its last class 1 to 3 cell waits in an egress
       entry, a relink, a write of its path or a write of the path's class
       makes its next cell a class 0 entry, which overtakes the old one for
       as long as class 0 cells keep arriving.
     - high
     - Each egress entry takes its circuit from word 0 in slice 0. A class 1
       to 3 entry that is older than a waiting class 0 entry of its own
       circuit joins the class 0 pool and is sent first.
     - ``test=order`` runs the relink case and the path class case, and
       both fail on the egress without the fix; the egress order unit test
       and the reference model's tests check the same rule.
   * - R18
     - in_clk is timed at 51.84 MHz, but the interface allows 66 MHz. The
       paths from the ingress pads into the FIFO storage and its write
       enable, which no register breaks, have 6.45 ns at 66 MHz in place of
       10.59 ns.
     - medium
     - The functional constraints time in_clk at 15.150 ns with the same
       8.7 ns of input delay.
     - Sign-off's setup and hold at the slow and fast corners on the twelfth
       clean build.
   * - R19
     - The CBR latency is measured only with an idle egress bus. A class 0
       cell that finds class 0 empty while the egress sends other classes
       also waits for the rest of the cell on the bus, up to 28 cycles, and
       misses the 24-cycle target.
     - high
     - None within the bus format, which sends a cell as 14 consecutive
       words. The miss is listed, and the latency figure is the worst of
       the idle and the loaded cases.
     - ``test=latency`` measures both cases at every phase between in_clk
       and clk_core; the latency goal and the project's latency script read
       its worst figure.
   * - R20
     - A chip wire that lands on a goral_qe input pin charges the gate behind
       it, which the chip's antenna repair cannot see through an abstract
       without antenna values. goral_qe's own input diode protects it only
       where the router joins the diode below the chip wire's layer, which
       it does for 64 of goral_qe's 109 inputs in the twelfth clean build.
     - medium
     - goral_qe's abstract gives each input pin the area of the gates behind
       it, less the share of the limit that goral_qe's own wire takes, so
       the chip's antenna repair protects every input layer by layer. The
       chip flow puts a diode within 30 um of each goral_qe input pin, of
       each chip gate on the same nets and of each chip gate that goral_qe
       drives, lifting the blockage of the gap west of goral_qe for those
       diodes alone, and adds the diodes that are missing after the global
       route's repair and after each repair of the routed chip, since
       buffering moves a pin to a new net.
     - Sign-off's antenna check and the project's per-layer antenna check
       on the chip. On the fourteenth clean build (runs/clean_build_14.rst),
       the first clean build with the guard, both pass: no net over a rule,
       and no gate shape over a rule on the GDS, where the twelfth clean
       build, without the guard, had 20 nets and 4 gate shapes.
