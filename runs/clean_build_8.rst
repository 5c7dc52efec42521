Eighth clean build
==================

``make signoff`` ran on a clean checkout of commit bb80aa1, with an empty
build folder, from 14:07 to 17:24 (3 h 17 min, 11,797 s). Against the
seventh clean build (runs/clean_build_7.rst), flat timing, the clock
report and the latency check run after goral_chip's sign-off (commit
21e6666), and the area report counts the tester inputs' drive buffers with
their delay chains (commit 514d5d0). For part of the chip flow, a
``signoff run --release`` of this build's goral_qe and two runs of the
flat timing script on the seventh build's databases
(runs/liberty_0_1_4_probe.rst) ran beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,383
   * - goral_qe_views
     - PASS
     - 27
   * - goral_qe_signoff (beside the chip flow)
     - PASS, 28 passed
     - 751
   * - goral_chip_flow
     - PASS
     - 5,562
   * - hold_buffers
     - PASS
     - 3
   * - utilization
     - PASS
     - 4
   * - four_state
     - PASS
     - 2
   * - gate_sim
     - PASS
     - 2,425
   * - scan_netlists
     - PASS
     - 2
   * - scan_shift
     - PASS
     - 90
   * - power
     - PASS
     - 1,624
   * - area
     - PASS
     - 21
   * - goral_chip_signoff
     - OPEN, 27 passed
     - 4,619
   * - flat_timing (after the sign-off)
     - PASS
     - 72
   * - clock_report (after the sign-off)
     - PASS
     - 104
   * - latency (after the sign-off)
     - PASS
     - 30

Every step of the project's own passed inside the make. The make's summary
reads ``Goral-QM: NOT SIGNED OFF`` and the make exits with an error,
because goral_chip's sign-off is OPEN, not PASS: its open checks are the
three faults of the command in signoff/pending (gatesim, power and ir),
whose stand-ins are the gate_sim and power steps above. The own checks
name the checkout as "bb80aa1 with uncommitted changes": the only change
is runs/signoff.csv, which the sign-off's ``--record`` rewrites during the
make.

Routed repair
-------------

.. list-table::
   :header-rows: 1

   * - Extraction before the pass
     - Setup WNS slow
     - Hold WNS fast
     - Repair
   * - Round 1, functional
     - -0.912 ns (slice 2's word_select[2])
     - -0.008 ns
     - repair_design 27 buffers and 6 resized; setup 5 buffers, 4 resized,
       5 pin swaps; 66 hold buffers (110 new or resized cells)
   * - Round 1, scan
     - +17.506 ns
     - -0.051 ns (29 endpoints)
     - 4 hold buffers, with the kept chains released
   * - Round 2, functional
     - +0.103 ns
     - +0.080 ns
     - none: clean, loop stopped
   * - Round 2, scan
     - +17.507 ns
     - +0.107 ns
     - none: clean

The global route gave the same clock figures as the sixth and seventh
builds (window 0.334 ns slow and 0.221 ns fast after the balance, insertion
3.262 ns), and all 107 tester input delay cells were kept. The first
extraction read -0.912 ns, as the sixth build's, and round 2 read +0.103
ns, as the sixth build's resumed run (runs/clean_build_6.rst); the seventh
build had read -0.975 ns and +0.064 ns. The routed repair took 24 minutes,
from the first extraction to the end of round 2.

Sign-off
--------

::

  SIGNOFF PASS goral_qe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN goral_chip (not signed off): 27 passed; open: gatesim, power, ir; not applicable: frozen, rebuilt, faults, record

goral_qe came out as in the third to seventh clean builds (cell area
275,246 um2, wire 949,037 um, setup +0.394 ns, hold +0.098 ns).
goral_chip's gatesim, power and ir failed as in every earlier build
(every gate-level run ends with a cell of unknown tag), so sign-off 1.6d
was tried on these rows once more and they stay open. DRC took 77 minutes
and found no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - goral_chip
   * - Setup WNS, func, slow / typical / fast
     - +0.103 / +3.887 / +4.527 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.190 / +0.144 / +0.080 ns
   * - Setup WNS, scan, slow; hold, scan, fast
     - +17.507 ns; +0.080 ns
   * - Worst clock-pin slew, typical corner
     - 97 ps
   * - Cell area
     - 616,938 um2
   * - Synthesized cells
     - 17,081
   * - Wire, vias
     - 2.62 m, 209,169
   * - Mutants caught, all modules and control
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 98.9%, 98.2%
   * - DRC, LVS
     - 0 markers, pass

runs/signoff.csv holds the figures that ``--record`` wrote.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Flat timing, func setup slow and hold fast
     - +0.103 ns and +0.080 ns; func setup fast +4.527 ns, hold slow
       +0.190 ns; scan setup +17.507 ns, scan hold +0.080 ns fast (pass)
   * - Clock insertion, slow and fast
     - 3.296 ns (line slice 2) and 1.485 ns, limit 3.5 ns (pass)
   * - Clock window, slow and fast
     - 0.529 ns (out_clk pad input at 2.791 ns to goral_qe's circuit SRAM
       at 3.320 ns with its internal delay) and 0.297 ns, limit 0.6 ns
       (pass); 1.110 ns and 0.498 ns with the out_clk divider's own clock
       pin
   * - Latency
     - 21 cycles at both corners, limit 24 (pass)
   * - Utilization, placed and routed
     - 52.6% and 55.6% (pass)
   * - Hold buffers, goral_chip and goral_qe
     - 1.50% and 0.61% (pass)
   * - Four-state reset run
     - 19 of 19 (pass)
   * - Gate-level runs
     - 24 of 24 (pass)
   * - Scan shift
     - 8 chains, 7,243 flops (pass)
   * - Power and static drop, slow corner
     - 97.67 mW for the chip with goral_qe's 15.14 mW; static drop VDD
       0.770% and VSS 0.599% (goral_chip), 0.506% and 0.083% (goral_qe)
       (pass)
   * - Area report
     - pass

.. image:: clean_build_8.png
