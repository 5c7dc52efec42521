goral_chip clock tree by region
===============================

This record covers the fourth attempt at the clock targets of the
specification (insertion at most 3.5 ns from the clk_core pad, a window of
0.6 ns over flops, SRAM clock pins with their internal delay and the out_clk
pad input, at both corners), and a correction of the project's clock report
that came before it.

The runs re-built goral_chip from the third clean build's placement
(runs/clean_build_3.rst, commit aac8680): synthesis, floorplan and placement
were copied from that build, whose inputs to those stages are unchanged
since, and the tree, global route, detailed route, routed repair and GDS
were run again in a clone of this repository, at 8 threads. goral_qe, its
views and its sign-off are the third clean build's. Each trial was judged on
the flow's own clock report after the tree (placement estimates) and after
the balance on the global route (``goral_clock_cts.rpt``,
``goral_clock_grt.rpt`` and ``goral_clock_rebalance.rpt``).

The clock report read goral_qe's registers wrongly
--------------------------------------------------

``scripts/signoff/clock_report.py`` placed goral_qe's registers at the chip's
arrival at its clock pin plus the min and max clock tree paths of its
Liberty view. The view's min clock tree path (0.116 ns at the slow corner)
is the clock pin of the SRAM ``u_link_ram``, not a register, and the view is
written from an ideal edge at the pin. A flat session of both levels'
netlists and extractions on the third clean build puts goral_qe's 2,067
registers 2.836 to 2.925 ns after the pad at the slow corner, where the
report had read 2.062 to 2.819 ns; its three SRAM clock pins 2.152 to
2.301 ns, where it had read 2.394 to 2.546 ns, since goral_qe's own session
had a board driver on its clock port that the chip does not have.

The report also counted the out_clk divider (``u_egress/out_clk``) as an
egress flop. The specification's clocking section taps the divider early by
its clock-to-output and pad wire, and counts the out_clk pad input in the
window in its place, as the flow's balance does. The divider's own pin now
counts for insertion, and the report states the window it would give if it
counted as a flop.

The report now reads goral_qe's sinks from a flat session (both levels'
netlists with their antenna diodes, both extractions, the chip's functional
constraints, no derates), and goral_qe alone from an ideal edge at its pin,
in the frame of its views. On the third clean build (commit b85fe74 of the
script, the build's databases):

.. list-table::
   :header-rows: 1

   * - Figure, third clean build
     - Before, slow
     - After, slow
     - Before, fast
     - After, fast
   * - goral_qe registers (ns)
     - 2.062 to 2.819
     - 2.836 to 2.925
     - 0.913 to 1.314
     - 1.266 to 1.326
   * - Insertion, latest sink (ns)
     - 3.848
     - 3.848
     - 1.851
     - 1.851
   * - Window (ns)
     - 1.786
     - 1.012
     - 0.938
     - 0.645
   * - Window with the divider's own pin (ns)
     - 1.786
     - 1.573
     - 0.938
     - 0.837

The latest sinks were unchanged: the control ring registers north of SRAM
slice 6 and west of goral_qe, a few slice registers and the buffer control.

Why the latest flops were late
------------------------------

The slow-corner trace of ``u_control_ring/u_registers/result_data[6]``
(3.848 ns) on the third clean build shows pad 0.41 ns, trunk to the root
buffer 1.28 ns, then twelve levels of the tree builder's register tree. Its
level-5 driver stood at (2201, 1830) um in channel 2 and its level-6 driver
at (1416, 2268) um in the pocket, so that hop alone went from 2.762 ns to
3.182 ns, and a repair buffer and a 400 um leaf hop added 0.3 ns more. The
tree builder places its upper levels over the core without regard to the
macros: 30 leaves of the pocket hung on level-5 and level-6 nodes south of
SRAM slice 6, and a level-5 node in channel 2 fed a level-6 node 1 mm south
in channel 1, across two SRAM rows.

A second fault was in the flow's own step that moves tree drivers to their
loads after the tree: it left the tree builder's dummy loads (``clkload*``)
where they stood. On the third clean build's tree, 24 of 240 dummy loads
stood more than 100 um from their drivers, one 977 um away, and their wires
made those leaves late.

Trials
------

Each trial ran the tree and the global route with its balance on the same
placement. Figures are the slow corner's flop arrivals (min to max, mean),
from the pad, with the flow's estimates; the window after the rebalance
also counts the SRAMs with their internal delay and the out_clk pad input.

.. list-table::
   :header-rows: 1

   * - Trial
     - After the tree
     - Global route, before the rebalance
     - Global route, after the rebalance
     - Window after the rebalance
   * - third clean build
     - 2.855 to 3.721 (2.969)
     - 2.891 to 3.798 (3.113)
     - 2.896 to 3.798 (3.202)
     - 0.902
   * - a: the pocket's leaves on a tree of their own, fed from the trunk's corner
     - 2.810 to 3.198 (2.938)
     - 2.865 to 3.623 (3.065)
     - 3.048 to 3.879 (3.212)
     - 0.878
   * - b: a, with dummy loads kept beside their drivers and the drivers left by the pocket moved to their loads
     - 2.833 to 3.250 (2.945)
     - 2.888 to 3.624 (3.097)
     - 3.050 to 3.781 (3.224)
     - 0.779
   * - c: b, with the move repeated until no driver moves
     - 2.864 to 3.249 (3.028)
     - 2.901 to 4.190 (3.344)
     - stopped
     -
   * - d: a tree for each of six bands, register and gate leaves together
     - mean 3.564 after the branch balance
     - stopped
     -
     -
   * - e: d, register and gate leaves on separate trees
     - 2.747 to 3.214 (2.880)
     - 2.835 to 3.687 (2.979)
     - 2.915 to 3.703 (3.090)
     - 0.788
   * - f: e, with the level-6 drivers that e left with flops alone taken too
     - 2.749 to 3.038 (2.885)
     - 2.841 to 3.363 (2.984)
     - 2.968 to 3.404 (3.088)
     - 0.476

In trial a the pocket was on time, but the slice and control-ring flops that
hung on level-6 nodes beside the pocket's leaves stayed late. In c, each
pass moved drivers after the loads that the previous pass had moved, until
the upper levels stretched over the macros (4.190 ns): the move is made
once. In d, a clock gate hung below a band's register root, so the balance
delayed its branch twice, once at the gate and once at the root. In e, the
latest flops hung on level-6 nets that had driven leaves and a few flops
directly; once their leaves had moved, such a net drove flops alone, and f
takes those too.

Trial f is the flow of commit 727d0be. After the tree, 280 leaves went to 9
trees (west band 48 register leaves; channel 1, 13 register and 11 gate
leaves; channel 2, 70 and 9; the east band 20; the pocket 109), and 85
buffers of the tree builder's upper levels were dropped::

   Clock regions: 251 leaves taken (clknet_leaf_*_clock_root*), 43 buffers of the tree builder's upper levels dropped
   Clock regions: 29 leaves taken (clknet_*_clock_root*), 42 buffers of the tree builder's upper levels dropped
   Clock region pocket_regs: 109 leaves on 18 drivers in 2 levels under clock_region_pocket_regs_root at (558, 2072) um, line of 4 buffers from clock_trunk_2

The repair after the tree added 210 hold buffers, against 318 on the third
clean build. At the global route after the rebalance, the flow's report
read 1.261 to 1.546 ns of flop arrivals and a 0.327 ns window at the fast
corner, setup +0.097 ns and hold +0.187 ns slow and +0.051 ns fast.

Routed run and sign-off
-----------------------

Trial f was routed, repaired (clock leaf stage and two rounds of the routed
repair) and streamed with seal ring and fill, in the clone at commit
7f477e5, which holds the flow of 727d0be and the repair's second route below.
The first repair round stopped once::

   Error: clock_trunk_net_4 3 pin not visited #guides = 39
   [ERROR DRT-0206] checkConnectivity error.

The router had left the kept trunk net open at the pins of two tap lines and
the root buffer, where it had rerouted the changed nets round them. The
repair now drops the wire of a clock net that the router names as open and
routes again (commit 7f477e5); with that, both rounds completed. The pass
took 8 threads; tree to global route 27 min, detailed route 14 min, repair
and GDS 46 min.

.. image:: goral_chip_clock_regions.png
   :alt: Routed goral_chip of the clock-region run, with the seven line-slice
         SRAMs in three rows, goral_qe in the north-east and the 96 pads

``signoff run signoff/goral_chip.toml --record`` on the result (goral_qe's
sign-off and views from the third clean build), 62 min::

   SIGNOFF OPEN goral_chip (not signed off): 27 passed; open: gatesim, power, ir

Every check but the three rows on faults of the command passed, DRC (0
markers) and LVS among them. The project's own checks on the same
databases, with the clock report of commit b85fe74::

   CHECK window slow_1p08V_125C: pass, 0.581 ns from u_control_ring/u_registers/counter[124]$_DFFE_PN0P_/CLK (2.757) to g_slice[2].u_slice/slice_word[23]$_DFF_P_/CLK (3.338), limit 0.6 ns
   clock_report: PASS, 54 checks passed
   flat_timing: PASS, 21 checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Third clean build
     - Clock-region run
   * - Insertion, latest sink, slow (ns)
     - 3.848
     - 3.338
   * - Window, slow (ns)
     - 1.012
     - 0.581
   * - Insertion, latest sink, fast (ns)
     - 1.851
     - 1.504
   * - Window, fast (ns)
     - 0.645
     - 0.331
   * - Window with the out_clk divider's own pin, slow and fast (ns)
     - 1.573 and 0.837
     - 1.132 and 0.518
   * - goral_qe registers, slow (ns)
     - 2.836 to 2.925
     - 3.007 to 3.097
   * - Setup WNS, slow, func (ns), sign-off
     - +0.042
     - +0.013
   * - Hold WNS, fast, func and scan (ns), sign-off
     - +0.081 and +0.081
     - +0.081 and +0.030
   * - Clock-pin slew, typical (ps), sign-off
     - 142
     - 108
   * - Cell area (um2), sign-off
     - 622,468
     - 616,337
   * - Hold buffers, goral_chip
     - 2.55%
     - 1.52%
   * - Routed utilization
     - 55.7%
     - 55.6%

The window at the slow corner has 19 ps to spare, and the worst setup path
(``u_egress/fill_entry[3]`` to slice 2's word select, as before) 13 ps. The
latest sink is slice 2's ``slice_word[23]`` (3.338 ns), then entries of
slices 3 and 0 behind their clock gates (3.197 and 3.183 ns); the earliest
is a control ring register of the pocket (2.757 ns).

Not done: this is not a clean build of 7f477e5. synthesis, floorplan and
placement were copied from the third clean build, and goral_qe was not built
again; ``make views`` did not run on these databases.

The faults of the sign-off command
----------------------------------

The three rows on faults of the command were run again with sign-off 1.6d on
the third clean build's databases (``signoff run signoff/goral_chip.toml
--only gatesim,power,ir``) before this run, and on this run's. Both failed
as before: every gate-level run leaves a cell with an unknown tag, and the
power and IR checks, which take their activity from the workload's run on
the final netlist, fail with it::

   error run: the workload test=workload fails on the final netlist: BENCH FAIL,
   after: [   153.365 us] ERROR cell 0 left corrupted: word 0 is 00000000, sent 00000309
