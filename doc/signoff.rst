Sign-off
========

Goral-QM is signed off in two parts. The installed ``signoff`` command judges
each level, goral_qe first and then goral_chip, from the configurations in
``signoff/``. Seven checks of the project's own then measure what the command
does not: flat timing across both levels, the clock tree per sink group, the
hold-buffer area, the latency at each corner, the chip's utilization, a
four-state reset run and the scan shift. The design is signed off when one run
of ``make signoff`` gives ``SIGNOFF PASS`` at both levels and every own check
passes.

Running it
----------

``make signoff`` rebuilds both levels from nothing to GDS and judges them. It
takes hours and does not run in CI::

   make signoff

It deletes the base variant of both levels and goral_qe's views, runs
``qe-finish``, ``qe-views`` and ``chip-finish``, then ``signoff run`` on
``signoff/goral_qe.toml`` and ``signoff/goral_chip.toml``, then every own
check. Each step writes its log to ``build/own_checks/STEP.log`` and its
result to ``build/own_checks/summary.txt``, and a failed step does not stop
the ones after it. The run ends with a table of the steps, the row of
``signoff/pending`` for each step that has one, and ``Goral-QM: SIGNED OFF``
or ``Goral-QM: NOT SIGNED OFF``. Only the first exits with 0.

Once the levels are built and signed off, you can run the own checks alone::

   make own-checks
   make own-checks QE_VARIANT=trial CHIP_VARIANT=trial

Note that ``make -n signoff`` still starts the flow steps, because their
recipes call make. The flow steps then only print their commands, but each
records a pass in the summary.

Each check is also a script of its own, which you start from the project's
root. Every script prints its progress, one ``CHECK item: pass`` or ``CHECK
item: FAIL`` line for each item that it judges, and a last line such as
``latency: PASS, 11 checks passed``. It exits with 1 when an item fails.
An input that is missing, a tool that stops, a report line that cannot be
read, or a time-out fails its item and never passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Inputs
   * - flat timing
     - ``python3 scripts/signoff/flat_timing.py``
     - both final netlists, both levels' SPEF from sign-off
   * - clock report
     - ``python3 scripts/signoff/clock_report.py``
     - both final databases and SPEF, goral_qe's views, the SRAM Liberty
   * - hold buffers
     - ``openroad -python scripts/signoff/hold_buffers.py``
     - both final databases
   * - latency
     - ``python3 scripts/signoff/latency.py``
     - the chip's final database and SPEF, the chip's sign-off report
   * - utilization
     - ``python3 scripts/signoff/utilization.py``
     - both final databases
   * - four-state run
     - ``python3 scripts/signoff/four_state.py``
     - the RTL, or both synthesized netlists
   * - scan shift
     - ``scripts/scan_shift/run.sh``, described in the DFT plan
     - both final databases

The final databases and netlists are ``6_final.odb`` and ``6_final.v`` in the
flow's results of each level, for the variant in QE_VARIANT and CHIP_VARIANT
(base by default). The SPEF files are the ones that sign-off extracts into
``build/signoff/NAME/parasitics/CORNER.spef``. You can name other inputs with
``--chip-odb``, ``--qe-odb``, ``--chip-netlist``, ``--qe-netlist``,
``--chip-spef-dir`` and ``--qe-spef-dir``, and restrict a run with
``--corner`` and, for flat timing, ``--mode``. Outputs go to
``build/own_checks/CHECK/``.

Limits
------

These are the requirements' targets that the own checks hold the design to.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Corners and modes
   * - flat timing
     - setup and hold slack at least 0
     - func and scan, at slow_1p08V_125C and fast_1p32V_m40C
   * - clock insertion
     - at most 3.5 ns from the clk_core pad to every flop and SRAM clock pin
     - func, at both corners
   * - clock skew
     - at most 0.6 ns across flops, SRAM clock pins with their internal
       delay, goral_qe's sinks and the out_clk pad input
     - func, at both corners
   * - hold buffers
     - under 10% of the standard-cell area, at each level
     -
   * - latency
     - at most 24 core cycles, 22 in the budget
     - func, at both corners
   * - utilization
     - about 52%, held to 49 to 55% as the floorplan check does
     -
   * - four-state run
     - no unknown control output after reset
     - RTL or synthesized netlists

Flat timing
-----------

The sign-off command times goral_chip with goral_qe as a block described by
its Liberty views, so paths inside goral_qe and the way its clock tree meets
the chip's are not seen together there. ``flat_timing.py`` times the chip
flat in OpenSTA, one mode and corner to a session. Each session reads the
kit's cell, pad and SRAM Liberty of the corner, links goral_chip's final
netlist with goral_qe's, reads the chip's SPEF and goral_qe's with ``-path
u_qe``, and reads the chip's SDC of the mode. Clocks are propagated, with
on-chip variation, and recovery and removal checks are on.

It judges four items in each session:

- ``link``: every leaf instance has a Liberty cell, and no module became a
  black box.
- ``parasitics``: every net that has a load carries parasitics.
- ``setup`` and ``hold``: the worst slack is at least 0. The line gives WNS,
  TNS and the number of failing endpoints, and the 20 worst paths of each
  check are written beside the log.

Sign-off writes the SPEF of a flat layout with ``|`` as its divider, since
its instance names hold slashes. The Verilog reader keeps those slashes
escaped, so the script writes a copy of each SPEF with every bare slash
escaped and ``/`` as divider, and reads the copy.

The script does not time the typical corner, reads no crosstalk, and does
not look for unconstrained endpoints, which sign-off checks at each level. It
reads the kit's cell Liberty, whereas sign-off reads the flow's copy of it,
which differs in some pins' capacitance ranges.

Clock report
------------

``clock_report.py`` gives the clk_core insertion and skew per sink group at
each corner, which is also the clock report of the hand-over. Two openroad
sessions run at each corner. One reads goral_chip's final database with its
SPEF and goral_qe's view of the corner, and the other reads goral_qe's final
database with its own SPEF and func SDC. Each session reads the func SDC,
propagates the clocks and removes the SDC's derates, since OCV belongs to
the timing checks and not to the tree. A sink's arrival is that of the rising
clk_core edge at its clock pin, counted from the clk_core port with the
board driver that the SDC sets.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Effective arrival used for skew
   * - flops
     - every chip register clocked by clk_core
     - its arrival
   * - each line-slice SRAM
     - its A_CLK pin
     - its arrival plus the SRAM's internal clock delay
   * - goral_qe flops
     - every register inside goral_qe
     - the arrival at u_qe/clk_core plus the sink's arrival inside goral_qe,
       less that of goral_qe's clock port
   * - each goral_qe SRAM
     - its A_CLK pin
     - as the goral_qe flops, plus the SRAM's internal clock delay
   * - out_clk pad input
     - the c2p pin of the pad on port out_clk
     - its rising arrival, which comes through the divider register

An SRAM's internal clock delay is read from its Liberty at each corner, as the
larger of the rise and fall hold constraints of A_ADDR on A_CLK at the
smallest slews. The kit gives 0.849 ns at the slow corner and 0.341 ns at the
fast one for all three macros.

Each session also judges ``parasitics LEVEL CORNER``: every net with a load
must carry parasitics from the SPEF. The clock tree names its buffers and nets
after a gated clock net, with the slash escaped (``u_slice\/g_egress``), and
the SPEF reader drops that escape under sign-off's ``|`` divider. The session
therefore renames those objects in memory before it reads the SPEF, and the
database on disk is not changed.

Insertion is judged on every flop and SRAM clock pin of both levels, without
the internal delays. Skew is the spread of the effective arrivals over every
group. The table of each corner is written to
``build/own_checks/clock_report/CORNER.txt`` and each sink, in chip
coordinates, to ``CORNER_sinks.txt``. ``clock_picture.py`` draws that list
(run it with ``$PYTHON_EXE``, which has the klayout module).

``--parasitics placement`` estimates parasitics from placement instead of
reading SPEF, so that you can look at a database before routing. Its figures
are estimates, which the table's title states. ``make signoff`` never uses it.

The report counts only rising edges, and only clk_core, so the in_clk and
ring_clk trees are not reported. Clock gates are not sinks. Inside goral_qe
the clock arrives with the slew of the SDC's board driver rather than that of
the chip's tree. The picture places goral_qe's sinks for goral_qe at R0.

Hold buffers
------------

``hold_buffers.py`` reads each level's final database and sums the area of
the cells whose name ends in ``hold`` and a number, which is how the resizer
names the cells of hold repair. Registers of the RTL can carry hold in their
names, so a name must end in the number to count. The standard-cell area is
that of every cell of LEF class CORE, which leaves out fill, antenna diodes,
pads and macros. The item fails at 10% or more.

Cells that another step inserts under other names are not counted. The
script prints how many delay cells a level holds that hold repair did not
name.

Latency at a corner
-------------------

The latency runs from the in_clk edge at the pad that samples word 13 to the
clk_core edge at the pad that launches word 0. The testbench measures it on
the RTL at many phases between the clocks (20 cycles, the figure
``bench_cbr_latency_cycles``). A corner can change that count only where
delays are not held to whole cycles.

Every clk_core path between registers is signed off for setup and hold at
both corners, so the number of edges between two registers is that of the
RTL. At the egress, the out registers load on the clk_core edge at which
out_clk rises, and the board samples the word one out_clk period later.
Sign-off times the egress pads against out_clk, so the pad delays there move
no edge. That leaves the ingress crossing. The Gray write pointer and the FIFO
word are written from the pads on the in_clk edge, and the pointer is sampled
by the first synchronizer stage on clk_core. The SDC bounds that crossing
with ``set_max_delay -ignore_clock_latency``, which leaves out both clock
trees and both pads. ``latency.py`` counts the crossing with them.

For each endpoint of the crossing, in an openroad session a corner on the
chip's final database and SPEF, the script takes the lag::

   lag = in_clk arrival at the launching register + data delay + setup
         - clk_core arrival at the capturing register

with both arrivals counted from their pads and without derates. The RTL takes
the pointer at the first clk_core edge after the in_clk edge. A positive lag
can miss that edge, and a lag above one period can miss two, so the pointer
arrives ceil(lag / 9.645 ns) edges later than on the RTL, or none when the lag
is negative. The first stage can also resolve late once. The bound at the
corner is therefore::

   bench figure + max(0, ceil(lag / 9.645 ns)) + 1

It must be at most 24. The script prints it as
``FIGURE cbr_latency_cycles_CORNER``. It also holds the budget's own
assumptions, which count up to three cycles for the pointer and so allow one
missed edge:

.. list-table::
   :header-rows: 1

   * - Item
     - Endpoints
     - Limit
   * - ``write pointer``
     - the four first stages of the write pointer synchronizer
     - lag at most 9.645 ns
   * - ``words``
     - the 34 bits of the FIFO read register (word, soc, parity)
     - lag at most 19.29 ns plus the earliest pointer capture, if that is
       negative
   * - ``latency``
     - the worst write pointer
     - the bound above at most 24

The FIFO read register loads the word two clk_core edges after the first
stage has taken the pointer. That edge can come no earlier than the
pointer's earliest arrival at the first stage less the stage's hold time,
counted against the clk_core arrival there.

The session judges ``parasitics CORNER`` as the clock report does. The bench
figure is read from the chip's sign-off report
(``build/signoff/goral_chip/report.json``, the figure
``bench_max_cbr_latency_cycles``), and is missing until sign-off has run its
bench. ``--parasitics placement`` works as for the clock report. The endpoints
are found by their names in ``ingress_fifo``, so the script fails when it does
not find four pointer bits and 34 word bits. A gate-level run of the latency
test with delays was not chosen, because it would see only the phases that it
happens to try, where the bound above covers every phase.

The script does not count the ring crossing, which a cell never waits for,
since the ingress announces a cell one slot ahead. It does not look at the
read pointer crossing back, which matters only to a full FIFO.

Utilization
-----------

``utilization.py`` runs the floorplan check (``scripts/check_floorplan.py
--level goral_chip``) on both final databases. That check counts the
standard cells of goral_chip and of goral_qe and all ten SRAMs over the chip's
core area, in place of goral_qe's outline, and holds the figure to 49 to 55%.
The script judges its ``SRAM count`` and ``utilization`` items and prints the
others (routing layers, scan flops) without judging them. A check that ends
without its last line fails.

Four-state reset run
--------------------

``four_state.py`` builds goral_chip with Icarus Verilog (``iverilog -g2012``,
the kit's cell, pad and SRAM models with FUNCTIONAL) and the testbench
``scripts/signoff/four_state_tb.sv``, which is its own and not the sign-off
testbench. Every register and SRAM word starts unknown, as Icarus leaves them.
The clocks run at their periods from different phases, and every input but
rst_n is held at 0. rst_n starts unknown, is driven low at 100 ns for 200 ns
(the chip reset's minimum length in the interface) and is then released. For 2,500
clk_core cycles after the release, which covers the engine's sweep of 1,024
cycles, the testbench samples these signals at every falling edge of clk_core,
and ring_out also at every falling edge of ring_clk:

.. list-table::
   :header-rows: 1

   * - Where
     - Signals
   * - chip pads
     - out_valid, out_soc, out_clk, ring_out, alarm
   * - goral_qe ports
     - free_valid, free_addr, enq_valid, enq_written, enq_ready, deq_ready,
       deq_valid, ctl_valid, ctl_ready, ctl_rvalid, qe_alarm

goral_qe's ports are not visible at the pads, so the testbench reads them
through the hierarchy. Each signal is an item that fails on any unknown
sample. The run also fails when no signal was unknown before the reset, which
would mean that it did not start unknown, when free_valid never rises after
the sweep, and when an assertion of the RTL fails after the release. Before
the reset the RTL runs on unknown state, where an if on an unknown reset
takes its else branch, so assertions that fail then are counted but not
judged.

``--netlist CHIP QE`` runs the synthesized netlists of both levels in place
of the RTL. The RTL's handling of unknown values is optimistic, and the
netlist's is closer to the gates. The run sends no cells and no ring frames,
and tries neither the soft resets nor scan mode.

Gate-level runs
---------------

``gate_sim.py`` runs the twelve runs of the chip testbench on the netlists of
both levels, first the synthesized ones (``1_2_yosys.v``) and then the final
ones (``6_final.v``, with clock trees, scan and repair cells). Cell models are
built by Yosys from the kit's typical Liberty, the clock gates come from
``scripts/scan_shift/clock_gate.v``, and the SRAMs use the kit's behavioural
models. scan_en and test_mode stay at 0, as the testbench drives them.

Every sequential cell gets a clock-to-output delay of 50 ps, and every other
cell none. This is needed because the line slices' entry registers sit behind
clock gates. In a zero-delay simulation of a flat netlist, Verilator updates
the gated clock after the clk_core registers have taken their new values, so
the entry registers load the next word or the next SRAM read. Sign-off's own
gate-level check runs that way and fails every run (see the pending list).
With the 50 ps delay, every register samples before any output moves, as in
silicon, whose clock tree and gate delays are judged by static timing. The
delayed models make Verilator slow. The 24 runs took 85 minutes of
simulation and 40 minutes of wall time at four in parallel, with
``test=ring`` alone at 12 minutes on the synthesized netlist and 15 on the
final one, against 3 s on the RTL.

Each run is an item (``synth/test=latency`` and so on) that passes only on
its last line ``BENCH PASS``. A missing netlist, a build error or a time-out
of an hour fails the item.

Scan shift
----------

The scan shift simulation belongs to the DFT plan. ``make signoff`` writes
each level's netlist and chain list from its final database with
``scripts/scan_shift/netlist.sh`` and runs ``scripts/scan_shift/run.sh`` on
both. Either step fails plainly when its script is absent.

Test cases
----------

``tests/cases/signoff/run.sh`` shows each check failing on a bad input. For
each case it runs the check on the good input and then on the bad one. The
case passes when the bad input fails the item that the case file names under
``Expected failure`` and the good input passes it. When the good input fails
that item too, the case is reported as not conclusive and counts as a
failure. The good inputs are the final databases, netlists, SPEF and sign-off
report, and you can name others with CHIP_ODB, QE_ODB, CHIP_NETLIST,
QE_NETLIST, CHIP_SPEF_DIR, QE_SPEF_DIR, CHIP_REPORT and PARASITICS
(``placement`` for databases before routing). The bad inputs are made under
``build/tests/signoff/``.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Expected failure
   * - ``setup_uncertainty.sdc``
     - 45 ns of setup uncertainty on the scan clock, read after the scan SDC
     - ``setup scan/slow_1p08V_125C``
   * - ``late_sram_clock.tcl``
     - a copy of the chip's database with 12 delay cells in front of the
       first line-slice SRAM's clock pin (parasitics estimated in both runs)
     - ``insertion fast_1p32V_m40C``
   * - ``extra_hold_cells.py``
     - a copy of goral_qe's database with unplaced delay cells named as hold
       repair names them, to 12% of its cell area
     - ``hold buffers goral_qe``
   * - ``late_in_clk.sdc``
     - 12 ns of source latency on in_clk, read after the func SDC
     - ``write pointer slow_1p08V_125C``
   * - ``large_core.py``
     - a copy of the chip's database with its core 150 um wider on every side
     - ``utilization``
   * - ``unreset_out_valid.sed``
     - a copy of the RTL in which the egress out_valid register has lost its
       reset
     - ``known out_valid``
   * - ``swapped_cell.sed``
     - a copy of the chip's synthesized netlist in which the first two-input
       NAND (an address bit of the line write in buffer_control) is a NOR
     - ``synth/test=latency``

Results
-------

The checks last ran on the final databases of goral_qe's routed run 5 and
goral_chip's repair pass (variant eco2, runs/goral_chip_repair.rst), with
the SPEF of each level's whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing
     - fail
     - func setup and hold met at both corners, scan hold -0.120 ns at the
       fast corner (32 endpoints); 131 port and pad nets without
       parasitics
   * - clock report
     - fail
     - insertion 3.748 ns slow and 1.846 ns fast, skew 1.841 ns slow and
       1.018 ns fast
   * - hold buffers
     - pass
     - 0.62% of goral_qe, 2.14% of goral_chip
   * - latency
     - fail
     - at most 22 cycles slow and 21 fast (limit 24); the parasitics items
       fail on 80 port and pad nets
   * - utilization
     - fail
     - 55.4% (52.2% at the floorplan)
   * - four-state reset run
     - pass
     - 19 of 19 checks
   * - gate-level runs
     - pass
     - 24 of 24 runs
   * - scan shift
     - pass
     - 8 chains, 7,243 flops

The misses stand in signoff/pending under the names of the checks.
