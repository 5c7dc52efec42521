Second clean build
==================

``make signoff`` ran on a clean checkout of commit 8a65eab, with an empty
build folder, from 07:38 to 12:03 (4 h 24 min, 15,876 s). The flows were those of release
1.0 with the routed repair run twice (extraction, functional and scan repair,
final report, then the same again). Both levels were then signed off in
turn, and the project's own checks ran on the final databases.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 996
   * - goral_qe_views
     - PASS
     - 18
   * - goral_chip_flow
     - PASS
     - 5,248
   * - goral_qe_signoff
     - OPEN
     - 826
   * - goral_chip_signoff
     - OPEN
     - 4,941
   * - flat_timing
     - FAIL
     - 65
   * - clock_report
     - FAIL
     - 42
   * - hold_buffers
     - PASS
     - 2
   * - latency
     - PASS
     - 25
   * - utilization
     - PASS
     - 3
   * - four_state
     - PASS
     - 2
   * - gate_sim
     - PASS
     - 2,095
   * - scan_netlists
     - PASS
     - 2
   * - scan_shift
     - PASS
     - 90
   * - power
     - PASS
     - 1,505
   * - area
     - PASS
     - 16

The chip came out exactly as variant r1eco of release 1.0, in which the
second round had been run by hand: 622,386 um2 of cells, setup +0.066 ns at
the slow corner and hold +0.081 ns at the fast corner, with the same worst
paths. The first round's repair of the egress select to slice 2 again left
a weak driver that its wire-load estimate misjudged::

  ECO before, slow: setup WNS -0.415 ns, TNS -1.849 ns, hold WNS 0.230 ns (second round)

and the second round, which reads the first round's extraction, repaired it
with 13 new or resized cells.

Sign-off in the build
---------------------

goral_qe read SIGNOFF OPEN, 27 passed, open only at its mutant check, which
the testbench of commit 8a65eab did not yet pass (25 of 30 caught over all
modules, against 85%). goral_chip read SIGNOFF OPEN, 25 passed::

  SIGNOFF OPEN goral_chip (not signed off): 25 passed; open: gatesim, power, ir, clocks, levels

DRC (0 markers), LVS, antennas, the power grid, setup, hold and the
electrical limits passed. Open were the tool faults under gatesim, power
and ir, the 10 clock pins over the slew limit at the typical corner (506
ps), and levels, which reads goral_qe's open report.

The same databases at the current flows
---------------------------------------

Two later commits change nothing that the build's databases were made from
up to routing. Commit c0a6bdf extends the testbench, and commit 1fc3fb4 adds
the clock leaf repeaters ahead of the routed repair (runs/goral_chip_clock_leaf.rst).

- goral_qe, signed off again at commit 1fc3fb4 on the build's own databases
  (``signoff run signoff/goral_qe.toml --record``): SIGNOFF PASS, 28 checks
  passed, the mutant check at 26 of 30 over all modules and 16 of 20 in
  control logic. With ``--release``: SIGNOFF PASS, 29 passed.
- goral_chip, variant s5leaf: the build's routed database (stages 1 to 5,
  copied), finished with the flow of commit 1fc3fb4 (``do-finish``, then
  ``make chip-eco`` and ``make chip-gds``, eight threads). The clock leaf
  stage placed six repeaters for the ten slow clock pins, and the two repair
  rounds followed. Signed off whole: SIGNOFF OPEN, 27 passed, open only at gatesim, power and ir, the
  faults of the command.

.. list-table:: goral_chip at sign-off
   :header-rows: 1

   * - Figure
     - base (make signoff, 8a65eab)
     - s5leaf (1fc3fb4)
   * - Verdict
     - SIGNOFF OPEN, 25 passed; open gatesim, power, ir, clocks, levels
     - SIGNOFF OPEN, 27 passed; open gatesim, power, ir
   * - Setup WNS, slow corner, func
     - +0.066 ns
     - +0.042 ns
   * - Hold WNS, fast corner, func and scan
     - +0.081 ns
     - +0.081 ns
   * - Worst clock-pin slew, typical corner
     - 506 ps, 10 pins over 150 ps
     - 142 ps, none over
   * - Cell area
     - 622,386 um2
     - 622,468 um2
   * - DRC and LVS
     - 0 markers, pass
     - 0 markers, pass

Own checks
----------

The own checks in the build ran on the base databases. On s5leaf, flat
timing, the clock report, latency, utilization and the hold-buffer area
were run again after its sign-off; the gate-level runs, the four-state run,
the scan shift and the power script were not, so their figures are from
base, whose netlist differs from s5leaf's by six clock repeaters and the
repair of the second round.

.. list-table::
   :header-rows: 1

   * - Check
     - base
     - s5leaf
   * - Flat timing, func setup slow
     - -0.098 ns at 1 endpoint (fail)
     - -0.126 ns at 1 endpoint (fail)
   * - Flat timing, hold fast
     - +0.048 ns
     - +0.045 ns
   * - Clock insertion, slow and fast
     - 3.890 and 1.879 ns (fail)
     - 3.877 and 1.874 ns (fail)
   * - Clock window, slow and fast
     - 1.816 and 0.958 ns (fail)
     - 1.801 and 0.952 ns (fail)
   * - Latency
     - 21 cycles (pass)
     - 21 cycles (pass)
   * - Utilization, placed and routed
     - 52.6% and 55.7% (pass)
     - 52.6% and 55.7% (pass)
   * - Hold buffers, goral_chip and goral_qe
     - 2.59% and 0.61% (pass)
     - 2.55% and 0.61% (pass)
   * - Gate-level runs
     - 24 of 24 (pass)
     - not run
   * - Four-state reset run
     - 19 of 19 (pass)
     - not run
   * - Scan shift
     - 8 chains, 7,243 flops (pass)
     - not run
   * - Power and static drop, slow corner
     - 99.58 mW, VDD 1.056%, VSS 0.690% (chip); 15.25 mW, 0.511%, 0.084%
       (goral_qe) (pass)
     - not run
   * - Area report
     - 52.26% at the floorplan, 55.67% routed (pass)
     - not run

Flat timing misses setup on one path that sign-off passes, the egress fill
entry to slice 2's word select. On base, sign-off reads the capture clock
at 12.562 ns and the data at 11.909 ns, flat timing 12.533 and 12.074 ns.
The difference lies in the delay of each stage, along a 20-level path with
two long wires across the chip, and not in a missing parasitic. Not
checked: which setting of the two timers makes it.

Layout
------

.. image:: clean_build_2.png

goral_chip variant s5leaf as routed.
