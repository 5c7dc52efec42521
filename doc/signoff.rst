Sign-off
========

Goral-QM is signed off in two parts. The installed ``signoff`` command judges
each level, goral_qe first and then goral_chip, from the configurations in
``signoff/``. The project's own checks then measure what the command does
not: flat timing across both levels, the clock tree per sink group, the
hold-buffer area, the latency at each corner, the chip's utilization, a
four-state reset run, gate-level runs of the chip testbench, the scan shift,
the power and static drop under the workload, and antenna ratios with
diodes counted per layer. A report of the cell area
at every flow stage runs with them. The design is signed off when one run of
``make signoff`` gives ``SIGNOFF PASS`` at both levels and every own check
passes.

Running it
----------

``make signoff`` rebuilds both levels from nothing to GDS and judges them. It
takes hours and does not run in CI::

   make signoff

It deletes the base variant of both levels and goral_qe's views, runs
``qe-finish``, ``qe-views`` and ``chip-finish``, then ``signoff run
--record`` on ``signoff/goral_qe.toml`` and ``signoff/goral_chip.toml``, which
also adds each run's figures to ``runs/signoff.csv``. Every own check follows,
and the power report and the area report come last. Each step writes its log
to ``build/own_checks/STEP.log`` and its result to
``build/own_checks/summary.txt``, and a failed step does not stop the ones
after it. The run ends with a table of the steps, the row of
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
read, or a time-out fails its item and never passes. The area report is the
exception, since it judges no limit (see Area by stage).

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Inputs
   * - flat timing
     - ``python3 scripts/signoff/flat_timing.py``
     - both final databases, both levels' SPEF from sign-off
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
   * - gate-level runs
     - ``python3 scripts/signoff/gate_sim.py``
     - both synthesized and final netlists
   * - scan shift
     - ``scripts/scan_shift/run.sh``, described in the DFT plan
     - both final databases
   * - power and static drop
     - ``make power-report``
     - both final databases, netlists and SDC, both levels' slow SPEF,
       goral_qe's slow view
   * - area by stage
     - ``make area-report``
     - every stage database of both levels
   * - antenna ratios per layer
     - ``python3 scripts/signoff/antenna_strict.py``
     - the chip's GDS with seal ring and fill, which holds goral_qe's

The final databases are ``6_final.odb`` in the flow's results of each level,
for the variant in QE_VARIANT and CHIP_VARIANT (base by default). The SPEF
files are the ones that sign-off extracts into
``build/signoff/NAME/parasitics/CORNER.spef``. You can name other inputs with
``--chip-odb``, ``--qe-odb``, ``--chip-spef-dir`` and ``--qe-spef-dir``, and
restrict a run with ``--corner`` and, for flat timing, ``--mode``. Outputs go
to ``build/own_checks/CHECK/``.

Flat timing, the clock report and latency name the run that they read. For
each level the item ``run LEVEL`` passes only when the level's last sign-off
run (``build/signoff/LEVEL/report.json``) lists the database being read among
its inputs, because the SPEF comes from that run. The line gives the variant,
the sign-off run and its time. The item ``commit`` gives the checkout's commit
and says when tracked files differ from it. A database named on the command
line that sign-off did not read therefore fails ``run LEVEL``, while the other
items are still judged.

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
     - at most 3.5 ns from the clk_core port to every sink of every group
     - func, at both corners
   * - clock skew
     - at most 0.6 ns of spread within each group, and a window of at most
       0.6 ns over every group but goral_qe's clock pin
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
   * - static drop
     - at most 1.0% of 1.08 V on VDD and on VSS inside goral_qe, and 2.0% in
       goral_chip, which share the 3% per rail because their drops add
     - workload activity, slow_1p08V_125C
   * - antenna ratios per layer
     - no gate over the kit's antenna rules (metal to gate area at most 200,
       cumulative from Metal1), with a diode counted on a layer only when
       the layers up to it join the diode to the gate
     - the chip's GDS

Flat timing
-----------

The sign-off command times goral_chip with goral_qe as a block described by
its Liberty views, so paths inside goral_qe and the way its clock tree meets
the chip's are not seen together there. ``flat_timing.py`` times the chip
flat in OpenSTA, one mode and corner to a session.

The script first writes each level's netlist from its final database in an
openroad session. The flow's ``6_final.v`` leaves out the antenna diodes,
whose pins are nodes inside the SPEF's resistor networks, so every load past
a diode would lose its parasitics. The written netlist keeps the diodes and
leaves out only cover cells such as the bond pads, fill, taps, endcaps, pad
spacers and cells without a signal pin. The
same session lists the level's nets that carry no wire (see below). The item
``netlist LEVEL`` fails when the session does not write both files.

Each timing session reads the cell Liberty of the corner from the platform
folder that the flow and sign-off read (revision 0.1.3), and the kit's pad
and SRAM Liberty,
links goral_chip's written netlist with goral_qe's, reads the chip's SPEF and
goral_qe's with ``-path u_qe``, and reads the chip's SDC of the mode. Clocks
are propagated, with on-chip variation, and recovery and removal checks are
on. It judges four items in each session:

- ``link``: every leaf instance has a Liberty cell, and no module became a
  black box.
- ``parasitics``: every net that has a load carries parasitics, or is joined
  by abutment alone as described below.
- ``setup`` and ``hold``: the worst slack is at least 0. The line gives WNS,
  TNS and the number of failing endpoints, and the 20 worst paths of each
  check are written beside the log.

A port net of the chip carries no wire when its bond pad sits on the pad pin
of its I/O cell, so sign-off's SPEF has nothing to give it. Such a net is
accepted by its structure in the database, not by its name. It must have no
routed and no special wire, its instance pins must be joined to each other by
pin shapes that abut or overlap on a shared layer, and each of its ports must
touch one of those pins. A port's own shape never joins two instance pins,
since it is not drawn metal. Drivers with nothing to drive (dummy clock loads,
unused SRAM outputs) need no parasitics either. Every other loaded net that
the SPEF leaves out, or annotates in part, fails the item. The log lists each
accepted net with its terminals (``ABUTTED_NET``) and each failing net with
its evidence (``UNANNOTATED_NET``), and the item line gives both counts. The
item also fails when the listed nets do not match the counts, and on any line
of the annotation report that it cannot read. Flat timing reads the structure
from the lists that it wrote from each database. The clock report and the
latency sessions read it from the database itself.

Sign-off writes the SPEF of a flat layout with ``|`` as its divider, since
its instance names hold slashes. The Verilog reader keeps those slashes
escaped, so the script writes a copy of each SPEF with every bare slash
escaped and ``/`` as divider, and reads the copy.

The script does not time the typical corner, reads no crosstalk, and does
not look for unconstrained endpoints, which sign-off checks at each level.

Until commit aac8680 the script read the kit's own copy of the cell Liberty
(libs.ref, revision 0.1.4), which gives each input pin a capacitance range.
With it, on-chip variation slowed every stage of the chip's worst path, and
flat timing read -0.126 ns where sign-off read +0.042 ns on the same routed
chip; with the platform's revision the two agree (runs/flat_timing_liberty.rst).
The chip's margin on that path is therefore smaller than the difference
between the two revisions: a move to revision 0.1.4 needs the flow's repair
run against it. The eighth clean build's routed chip, timed flat with
``--cell-liberty kit``, misses setup by 0.061 ns on the same path with 0.1.4
(+0.103 ns with 0.1.3) and keeps +0.043 ns of hold at the fast corner; the
seventh build's read -0.096 ns (+0.064 ns) (runs/liberty_0_1_4_probe.rst). The clock report, the latency check and the
hand-off views' comparison read the same files as flat timing.

Clock report
------------

``clock_report.py`` gives the clk_core insertion and skew per sink group at
each corner, which is also the clock report of the hand-over. Three sessions
run at each corner. One (openroad) reads goral_chip's final database with its
SPEF and goral_qe's view of the corner; one (openroad) reads goral_qe's final
database with its own SPEF and func SDC, without the driving cell on its
ports, as its views are written; and one (sta) reads both levels' netlists,
exported from the final databases with their antenna diodes as for flat
timing, with both extractions and the chip's func SDC. Each session
propagates the clocks and removes the SDC's derates, since OCV belongs to
the timing checks and not to the tree. A sink's arrival is that of the rising
clk_core edge at its clock pin. Insertion is counted from the clk_core port,
so the delay of the board driver that the SDC sets is taken off.

Chip registers are grouped by the module that holds them, in the order of the
table, and a register that matches no module falls into ``other registers``.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Effective arrival used for the window
   * - ingress
     - registers of u_ingress_assembly and u_ingress_fifo
     - its arrival
   * - line slice 0 to line slice 6
     - registers of each g_slice[N].u_slice
     - its arrival
   * - egress, control ring, buffer control, clock and reset
     - registers of u_egress, u_control_ring, u_buffer_control and
       u_clock_reset, a group each
     - its arrival
   * - scan lockup latches
     - the scan_lockup latches of the scan chains
     - its arrival
   * - other registers
     - every other chip register on clk_core
     - its arrival
   * - SRAM NAME, one group for each of the ten SRAMs
     - the A_CLK pin of the seven line-slice SRAMs and of goral_qe's
       u_circuit_ram, u_link_ram and u_path_ram
     - its arrival plus the SRAM's internal clock delay
   * - goral_qe registers
     - every register inside goral_qe
     - its arrival in the flat session
   * - goral_qe clock pin
     - u_qe/clk_core
     - not in the window
   * - out_clk divider
     - the register that drives the out_clk pad through buffers
     - not in the window: it is tapped early by its clock-to-output and pad
       wire, as the specification's clocking section plans, and the out_clk
       pad input stands in the window for it
   * - out_clk pad
     - the c2p pin of the pad on port out_clk
     - its rising arrival, which comes through the divider register

goral_qe's SRAMs take their arrival in the flat session plus their internal
delay. goral_qe's own session gives each sink's place and its delay from an
ideal edge at the clock pin, and the table compares the spread of those
delays with the clock tree paths of goral_qe's view, which is written in the
same frame. The view's min clock tree path is an SRAM's clock pin, so it
cannot place the registers: until commit b85fe74 the report did so and read
goral_qe's registers 2.062 to 2.819 ns after the pad on the third clean
build, where the flat session reads 2.836 to 2.925 ns
(runs/goral_chip_clock_regions.rst). With ``--parasitics placement`` there
is no flat session, and goral_qe's sinks are placed at the chip's arrival
at u_qe/clk_core plus their delay in goral_qe's own session, which leaves
out the chip tree's slew at the pin.

An SRAM's internal clock delay is read from its Liberty at each corner, as the
larger of the rise and fall hold constraints of A_ADDR on A_CLK at the
smallest slews. The kit gives 0.849 ns at the slow corner and 0.341 ns at the
fast one for all three macros.

Insertion is judged without the internal delays. A group passes when its
latest sink is reached within 3.5 ns and, for every group but goral_qe's
clock pin, the spread of its effective arrivals is at most 0.6 ns. The item
``window CORNER`` then takes the effective arrivals of every group but
goral_qe's clock pin and the out_clk divider and names the earliest and the
latest sink; the table also states the window that the divider's own pin
would give. The remaining items fail when an SRAM's internal delay or
goral_qe's clock tree paths cannot be read, when the chip has other than one
goral_qe clock pin, one out_clk pad input or one divider, when a level's
netlist cannot be exported, when the flat session misses one of goral_qe's
sinks, and when goral_qe's session finds no register.

.. list-table::
   :header-rows: 1

   * - Item
     - Judges
   * - ``internal delay SRAM CORNER``
     - the address hold table of each SRAM type was read
   * - ``goral_qe tree CORNER``
     - the view gives a min and a max clock tree path on clk_core
   * - ``parasitics LEVEL CORNER``, ``parasitics flat CORNER``
     - every loaded net carries parasitics, as for flat timing
   * - ``netlist LEVEL``
     - the level's netlist and unwired nets were exported
   * - ``out_clk divider CORNER``, ``out_clk divider group CORNER``
     - one register drives the out_clk pad, and it is a chip sink
   * - ``goral_qe sinks in the flat session CORNER``
     - every sink of goral_qe's session has a flat arrival
   * - ``group NAME CORNER``
     - insertion and spread of one group
   * - ``window CORNER``
     - the spread over every group in the window

The table of each corner is written to
``build/own_checks/clock_report/CORNER.txt`` and each sink, in chip
coordinates, to ``CORNER_sinks.txt``. ``clock_picture.py`` draws that list
(run it with ``$PYTHON_EXE``, which has the klayout module). The script also
writes ``clock_report.rst``, one table per corner for the Integration notes,
headed by the run that it read.

The clock tree names its buffers and nets after a gated clock net, with the
slash escaped (``u_slice\/g_egress``), and the SPEF reader drops that escape
under sign-off's ``|`` divider. The sessions therefore rename those objects
in memory before they read the SPEF, and the database on disk is not changed.

``--parasitics placement`` estimates parasitics from placement instead of
reading SPEF, so that you can look at a database before routing. Its figures
are estimates, which the tables' titles state. ``make signoff`` never uses
it.

The report counts only rising edges, and only clk_core, so the in_clk and
ring_clk trees are not reported. Clock gates are not sinks. goral_qe's
registers are seen through its view's two clock tree paths, not one by one.
The picture places goral_qe's sinks for goral_qe at R0.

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

The session judges ``parasitics CORNER`` on the chip's database, with port
nets joined by abutment alone accepted as described under Flat timing, and
the script names the chip's run with ``run goral_chip`` and ``commit``. The
bench figure is read from the chip's sign-off report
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
--level goral_chip``) on the globally placed databases of both levels
(``3_3_place_gp``). That check counts the standard cells of goral_chip and of
goral_qe and all ten SRAMs over the chip's core area, in place of goral_qe's
outline, and holds the figure to 49 to 55%. The specification sets the core
outline by this figure, so it is judged on the placed design. The script
judges the ``SRAM count`` and ``utilization`` items and prints the others
(routing layers, scan flops) without judging them.

The script then runs the same check on both final databases and prints the
routed figure, which the clock tree, the repairs and the hold buffers raise by
about three points (52.6% placed and 55.7% routed on the release 1.0 build
and its variant r1eco). The routed figure is reported and not held to the
band. A check that ends without its last line fails, at either stage.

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

Power and static drop
---------------------

``scripts/power/run.py`` gives the power of both levels under the workload
test's activity and the static drop on each core rail at the slow corner
(slow_1p08V_125C, 1.08 V). ``make power-report`` writes it to
``build/power``, and ``make own-checks`` and ``make signoff`` write it to
``build/own_checks/power``::

   make power-report
   python3 scripts/power/run.py --jobs 2 --threads 2 --out build/power/trial

The script first runs the workload test (``+test=workload``) on both final
netlists through ``gate_sim.py``, with the cell models and the 50 ps delay of
the gate-level runs, and reads the measured ingress span from the bench's
log. It then builds the same bench again with Verilator's SAIF trace and
``scripts/power/window.sv``. That module counts the words that the ingress
samples, opens the trace at the first word of cell 7 and ends the run one
in_clk period after the last word of cell 366, so the trace covers the 360
cells of the bench's measured window.

OpenSTA's SAIF reader does not take Verilator's trace as written, because its
lexer stops at names that hold the divider. ``scripts/power/saif.py``
therefore rewrites the trace for each level. It keeps the level's scope
(``goral_chip_tb/dut`` or ``goral_chip_tb/dut/u_qe``), writes every cell as a
quoted INSTANCE under the name that the database holds (bus brackets escaped,
divider bare), and leaves out wires and the SRAM models' inner instances.
Verilator counts time from 0, so the window's start is taken off T0 and off
the duration, which must then equal the window's span. The conversion fails
on an unknown block, state or header, a missing scope and a truncated file.

``scripts/power/power.tcl`` then loads each level's final database with the
kit's slow Liberty, the flow's final SDC with propagated clocks and sign-off's
slow SPEF, reads the level's SAIF and reports power by group (sequential,
combinational, clock, macro and pad). goral_qe runs first. Its Liberty view
carries no power, so goral_qe's total is set on the u_qe instance before the
chip's rails are analysed. analyze_power_grid runs on VDD at 1.08 V and on
VSS, fed at each level's supply pins. In goral_chip these are the bond pads
of the core supply pads, and in goral_qe its TopMetal1 supply pins. The log
lists every supply pin with the pad under it (``POWER SOURCE``), and a rail
without one stops the session.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``workload``
     - the gate-level workload run passes and its log gives the span
   * - ``trace/build``, ``trace/run``
     - Verilator builds the traced bench, and its run prints the window,
       writes the SAIF and prints no ERROR line
   * - ``trace/window``
     - the traced span is within 0.05 ns of the bench's and holds 360 cells
   * - ``LEVEL/saif``
     - the conversion writes at least one cell
   * - ``LEVEL/activity``
     - at least 95% of the pins that need activity are annotated from the
       SAIF
   * - ``LEVEL/drop/VDD``, ``LEVEL/drop/VSS``
     - the worst drop is within the level's limit

A missing input (``LEVEL/inputs``), a failed session (``LEVEL/run``), a
group or IR report that cannot be read (``LEVEL/parse``) and a chip run
without goral_qe's figure (``goral_chip/macro``) fail as well. The annotated
count is taken from report_activity_annotation's summary only when its
listing of unannotated pins gives the same number.

Each level's folder holds ``power.log``, the power of every instance
(``instances.txt``), the unannotated pins, the voltage map and error report
of each rail (``VDD.voltage.csv``, ``VDD.errors.rpt``) and ``figures.json``.
``summary.json`` holds both levels. To repeat the analysis on a trace that
you already have, name it with ``--saif``. Its ``run.log`` must be in the same
folder, because it gives the window. ``--levels`` restricts the run, and
``--chip-odb``, ``--chip-netlist``, ``--chip-spef`` and ``--chip-sdc``, with
the same options for ``--qe-``, name other inputs.

The record Full-load power and static drop gives the figures of the repair
pass's databases, and explains why the flow's own power report, which uses
default activity and 1.2 V, is no bound on the chip's draw.

The analysis covers the slow corner only. The activity comes from a run with
no gate delays, so glitches are not counted. The chip's analysis sees
goral_qe's power as one figure on its instance. Pad power comes from the pad
Liberty with the SDC's 10 pF loads, and the pads' own supply (IOVDD) is not
part of the core rails. Decoupling is not modelled, and the metal fill is not
in the SPEF.

Area by stage
-------------

``scripts/area/stage_area.py`` counts the standard cells of every stage
database of a level, from ``1_synth`` to ``6_final``, and sorts each cell
into a class by its instance name and master. ``make area-report`` runs it
for both levels at one thread and writes ``build/area/goral_qe_VARIANT.txt``
and ``build/area/goral_chip_VARIANT.txt``. ``make own-checks`` runs it into
``build/own_checks/area``::

   make area-report CHIP_VARIANT=eco2 QE_VARIANT=base

Cells that the synthesized database holds are logic or scan flops, and tie
cells named after a synthesized cell are tie cells. The cells that the flow
adds are scan stitch, clock tree, port buffers, repair buffers by the
resizer's name (fanout, wire, load slew, max cap, max length, split,
rebuffer, placement and macro inputs), hold buffers, delay cells, antenna
diodes, taps and fill. Hold buffers, delay cells, diodes and fill are also
held to their masters, so that a name clash shows up.

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
   * - Cells by class, Area by class
     - count and area of each class at each stage, and the total without fill
   * - Change at each stage
     - cells added, removed and resized, and the classes that grew
   * - Repair buffers added at STAGE
     - the nets buffered at a stage, by driver, load count and span, and the
       nets with the most buffers
   * - Clock tree by part
     - cells, area and masters of each part of the tree at ``6_final``
   * - Utilization
     - each level's density over its core less the macro outlines and hard
       blockages, and the figure of the utilization check over both levels

The chip's utilization over both levels reads goral_qe's database of the same
stage, so goral_chip needs goral_qe's results as well. The report judges no
limit. It prints ``FAIL:`` and exits with 1 when a stage database is missing,
when a cell fits no class or sits on a master that its class does not allow,
when a placed stage has no core area, and when the chip is run without
goral_qe's results. Run it after ``chip-finish`` and ``qe-finish``, since
every stage must exist.

The record Area by flow stage gives the repair pass's figures and where its
growth went. ``scripts/area/repair_whatif.tcl`` repeats the placement repair
on a stored global placement with another wire model or fanout limit, writes
nothing back, and is not part of the report.

Wire model and metal fill
-------------------------

The flow estimates parasitics from placement and from the global route with
the wire model in each level's ``parasitics.tcl`` (``flow/goral_chip`` and
``flow/goral_qe``). The model is fitted to sign-off's extraction, so that
clock tree synthesis and repair see the delays that sign-off will see.
Resistance follows the kit's rule, 0.44 ohm/um on Metal2 to Metal5 and 20 ohm
a cut. Capacitance per layer is fitted over the lengths that the global-route
estimate itself uses. That estimate adds a Metal2 stub and a second Via1 at
each pin, so Via1 is set lower (12 ohm in goral_chip, 13 ohm in goral_qe) to
bring the estimate's total resistance to sign-off's. The placement figures
for clock nets were picked from trial placement estimates and are not
fitted.

``scripts/wire_model/wire_lengths.py`` lists each routed net's length per
layer and its cuts, ``estimate_lengths.py`` gives the lengths that the
estimate uses, and ``fit.py`` fits each layer against a SPEF.
``compare.py`` measures one or more models against sign-off's SPEF at both
corners, from placement, on the detailed routes and on a fresh global route.
It follows the 20 worst setup and hold endpoints and 20 clock sinks, and
fails on a missing file, a failed or timed-out session, an unannotated net
or a line that it cannot read::

   python3 scripts/wire_model/compare.py --work build/wire_model/chip \
     --model final=flow/goral_chip/parasitics.tcl
   python3 scripts/wire_model/compare.py --design goral_qe --work build/wire_model/qe \
     --model final=flow/goral_qe/parasitics.tcl

On the repair pass's goral_chip (eco2) and goral_qe's routed run 5, the
fitted model reads the clock sinks on a fresh global route +6.5% late on
average for goral_chip and +4.2% for goral_qe at the slow corner, against
sign-off. The record Wire model fitted to sign-off's extraction gives the
fit and both corners.

The Metal2 to Metal5 fill that ``flow/goral_chip/fill.py`` draws into the GDS
is not in the database, so sign-off's SPEF and every own check are without
it. Its effect was measured on the repair pass. ``fill_shapes.py`` lists the
fill pieces of the top cell of ``goral_chip.gds`` (391,522 boxes), and
``fill_extract.tcl`` draws them into sign-off's database in memory as a
grounded special net and extracts as sign-off does. Without fill the same
script gives sign-off's SPEF again. Grounded fill bounds the effect from
above, because real fill floats. Sign-off's items were then timed with both
extractions. The window in the table is the comparison's own, the spread of
clk_core arrivals over the chip's registers with the database's SDC. It adds
no SRAM internal delay and does not look inside goral_qe, so it is not the
clock report's window.

.. list-table:: goral_chip, repair pass (eco2), with and without grounded fill
   :header-rows: 1

   * - Figure
     - Without fill
     - Grounded fill
   * - Signal net capacitance
     -
     - +5.9%
   * - Clock net capacitance
     -
     - +7.3%
   * - Setup WNS, slow (ns)
     - 0.212
     - 0.184
   * - Hold WNS, slow (ns)
     - 0.195
     - 0.215
   * - Hold WNS, fast (ns)
     - 0.081
     - 0.081
   * - Latest clock sink, slow (ns)
     - 3.904
     - 4.035
   * - Clock window, slow (ns)
     - 2.296
     - 2.360
   * - Clock window, fast (ns)
     - 1.256
     - 1.294

Even as an upper bound, the fill takes 0.028 ns of setup slack, leaves fast
hold unchanged and widens the slow window by 0.064 ns. Setup stays positive,
and the window's growth is inside the 0.15 ns that the clock budget
(Goral-QM specification, Floorplan) keeps for routed parasitics and fill.
Fill therefore keeps the same 0.6 um clearance from clock nets as from every
other wire.

Floating fill was not modelled, and no analytic bound was derived. Only
goral_chip's top cell was extracted with fill, at the slow and fast corners
in func mode.

Antenna ratios per layer
------------------------

Sign-off's antenna check and the kit's antenna deck credit a net with a
diode, or a driver's drain, on every layer once any layer joins it. A chip
wire that lands on an input pin of goral_qe or of an SRAM ahead of its
driver then passes, although it charges the gate alone while its layer is
etched; the first probe found eleven such gates on the eighth clean build
(runs/antenna_strict.rst). ``antenna_strict.py`` runs the kit's
``antenna.drc`` with three expressions edited at run time, in its output
folder (``build/own_checks/antenna_strict/LEVEL/``), so that a diode counts
on a layer only when the layers up to it join it to the gate, and no net is
credited with a diode as a whole. The kit's file is not copied into the
repository. The script fails when the kit's deck no longer holds each of
the three expressions exactly once, when KLayout stops or passes its
time-out (90 min by default), when the report lacks any of the rules
Ant.b_Metal1 to Ant.b_TopMetal2, and when any gate is over a rule. It lists
the 30 worst gates with their cumulative ratio. ``--level goral_qe`` runs
goral_qe's own GDS, which has no chip wire on its pins and so shows only
what lies inside it. The chip's run takes about 25 minutes with four
threads.

TopMetal2 space beside wide lines
---------------------------------

The kit's recommended rule TM2.bR (the design rule manual, section 5.25)
asks 5.0 um between a TopMetal2 line and any line wider than 5.0 um where
the two run side by side for more than 50 um. Sign-off's DRC runs the kit's
deck, and in KLayout 0.30.8 that deck's TM2.bR flags no pair of wide lines:
it separates all TopMetal2 from the wide part of TopMetal2, and the wide
shape's own copy in the first input shields the pair. Run alone with
``--table topmetal2``, the kit's deck passes two 10 um lines 2 um apart over
100 um.

The project's runset ``scripts/signoff/tm2_wide_space.drc`` states the rule
with a transparent separation, so that no shape shields a pair; it is
therefore stricter than the rule where a third shape lies between two
lines. goral_chip's sign-off configuration names it under ``[decks] own``,
so sign-off's DRC runs it on the chip's GDS (with seal ring and fill, and
goral_qe's and the pads' layouts inside) and lists each broken rule as the
item ``own/tm2_wide_space/TM2.bR``. ``scripts/signoff/tm2_wide_space.py``
runs the same runset on any GDS (``--gds``, ``--top``); it fails when
KLayout stops or passes its time-out, when the report lacks the rule or
holds a marker that it cannot read, and when any pair is found, and lists
each pair by the centre of its two edges, in microns of the top cell.
``tests/signoff/test_tm2_wide_space.py``, run in CI, draws small layouts and
sees the script fail on wide lines 2.0 and 4.99 um apart, on a 2 um line
2 um beside a wide one and on a missing GDS, and pass at 5.0 um, on a
40 um run and on two 4 um lines 2 um apart.

Test cases
----------

``tests/cases/signoff/run.sh`` shows each check failing on a bad input. For
each case it runs the check on the good input and then on the bad one. The
case passes when the bad input fails the item that the case file names under
``Expected failure`` and the good input passes it. When the good input fails
that item too, the case is reported as not conclusive and counts as a
failure. The good inputs are the final databases, netlists, SPEF and sign-off
report, and you can name others with CHIP_ODB, QE_ODB, CHIP_SPEF_DIR,
QE_SPEF_DIR, CHIP_REPORT and PARASITICS (``placement`` for databases before
routing). The bad inputs and the checks' own outputs are made under
CASES_OUT, ``build/tests/signoff/`` by default.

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
       clock pin of the first line-slice SRAM (g_slice[0]), whose clock net
       is released from dont_touch in the copy (parasitics estimated in both
       runs)
     - ``group SRAM g_slice[0].u_slice/u_sram/u_macro fast_1p32V_m40C``
   * - ``inverted_out_clk.tcl``
     - a copy of the chip's database whose out_clk pad input is driven
       through an inverter, so that no register drives the pad through
       buffers alone
     - ``out_clk divider fast_1p32V_m40C``
   * - ``extra_hold_cells.py``
     - a copy of goral_qe's database with unplaced delay cells named as hold
       repair names them, to 12% of its cell area
     - ``hold buffers goral_qe``
   * - ``late_in_clk.sdc``
     - 12 ns of source latency on in_clk, read after the func SDC
     - ``write pointer slow_1p08V_125C``
   * - ``large_core.py``
     - a copy of the chip's placed database with its core 150 um wider on every side
     - ``utilization``
   * - ``unreset_out_valid.sed``
     - a copy of the RTL in which the egress out_valid register has lost its
       reset
     - ``known out_valid``
   * - ``swapped_cell.sed``
     - a copy of the chip's synthesized netlist in which the first two-input
       NAND (an address bit of the line write in buffer_control) is a NOR
     - ``synth/test=latency``
   * - ``unguarded_inputs.py``
     - a copy of goral_qe's GDS with every placement of sg13g2_antennanp
       taken out (run on goral_qe's GDS, since the chip's takes half an hour)
     - ``goral_qe``

Flat timing writes each level's netlist from its database, so the case names
only the databases, and ``run.sh`` stops at once when CHIP_NETLIST or
QE_NETLIST is set. The clock report judges insertion per group, so the late
SRAM case expects the failure of that SRAM's own group. Its ``window`` item
cannot serve, because with placement estimates the good database need not
be within the window limit.
Items are matched as plain text, since their names contain brackets. Set
CASES_OUT to write the bad inputs and the checks' own outputs to another
folder. By default the checks' outputs go to ``checks/`` below the case
folder and not to ``build/own_checks/``.

A case stays not conclusive while its good input fails the item.
``large_core.py`` widens the core of the placed chip. On the release 1.0
build's placed databases the check then fails at 41.5% against 52.6% for the
good input.
The power script and the area report have no case here.
The records Full-load power and static drop and Area by flow stage show them
failing on bad inputs.

Results
-------

The checks last ran in the eleventh clean build (runs/clean_build_11.rst,
``make signoff`` on a clean checkout of commit a5d8f0c), and the table is
its. Every check passed inside the make; flat timing, the clock report and
the latency check ran after goral_chip's sign-off, whose report and
extraction they read.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing
     - pass
     - func setup +0.228 ns slow, +4.529 ns fast;
       hold +0.154 ns slow, +0.080 ns fast; scan setup
       +17.479 ns slow, scan hold +0.080 ns fast
   * - clock report
     - pass
     - insertion 3.158 ns slow, 1.454 ns fast; window
       0.468 ns slow, 0.267 ns fast
   * - latency
     - pass
     - 21 cycles at both corners (limit 24)
   * - utilization
     - pass
     - 52.6% placed, 55.6% routed (reported)
   * - hold buffers
     - pass
     - 1.44% goral_chip, 0.61% goral_qe
   * - four-state
     - pass
     - 19 of 19
   * - gate-level runs
     - pass
     - 24 of 24
   * - scan shift
     - pass
     - 8 chains, 7,243 flops
   * - power
     - pass
     - 97.69 mW, VDD 0.771%, VSS 0.600% (chip); 15.37 mW, VDD 0.415%,
       VSS 0.159% (goral_qe)
   * - area report
     - pass
     - cells and area by class at every stage; the routed chip at 55.58%
       against the floorplan's 52.26%
   * - antenna_strict
     - pass
     - 0 gate shapes over a rule on the chip's GDS

The misses stand in signoff/pending under the names of the checks.
