Seventh clean build
===================

``make signoff`` ran on a clean checkout of commit 44fec11, with an empty
build folder, from 10:30 to 13:43 (3 h 13 min, 11,564 s). Against the sixth clean build
(runs/clean_build_6.rst), the routed repair releases the kept delay chains
for its hold repair (commit 311ba08), and the make runs goral_qe's
sign-off beside the chip flow and the own checks beside goral_chip's
sign-off (commit 44fec11). For its first 90 minutes the sign-off of the
sixth build's resumed databases ran beside it on the same machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,456
   * - goral_qe_views
     - PASS
     - 24
   * - goral_qe_signoff (beside the chip flow)
     - PASS, 28 passed
     - 905
   * - goral_chip_flow
     - PASS
     - 5,333
   * - flat_timing (beside the sign-off)
     - FAIL, cannot run
     - 4
   * - clock_report (beside the sign-off)
     - FAIL, cannot run
     - 49
   * - hold_buffers
     - PASS
     - 4
   * - latency (beside the sign-off)
     - FAIL, cannot run
     - 24
   * - utilization
     - PASS
     - 5
   * - four_state
     - PASS
     - 2
   * - gate_sim
     - PASS
     - 2,424
   * - scan_netlists
     - PASS
     - 3
   * - scan_shift
     - PASS
     - 107
   * - power
     - PASS
     - 1,508
   * - area
     - FAIL, 37 unclassified cells
     - 10
   * - goral_chip_signoff
     - OPEN, 27 passed
     - 4,751
   * - flat_timing, by hand after the sign-off
     - PASS
     - 75
   * - clock_report, by hand after the sign-off
     - PASS
     - 93
   * - latency, by hand after the sign-off
     - PASS
     - 24

Three own checks failed at once: flat timing, the clock report and the
latency check read goral_chip's sign-off report and extraction, and the
make had started them beside that sign-off, before either existed::

  CHECK run goral_chip: FAIL, cannot run, missing .../signoff/goral_chip/report.json
  CHECK inputs slow_1p08V_125C: FAIL, cannot run, missing .../signoff/goral_chip/parasitics/slow_1p08V_125C.spef

They were run by hand through the same step script once the sign-off had
ended, on the same databases and extraction (the last three rows above).
The make's own summary therefore reads NOT SIGNED OFF.

The area report failed on 37 cells that it could not classify, the drive
buffers that commit 7bd404a put behind each tester input's delay chain
(``in_data_4_scan_drive10665`` and the like), for which it had no rule.
Commit 514d5d0 counts them with the delay cells; the report then passed on
this build's databases (run from the build's checkout with that one file
changed, then restored).
Commit 21e6666 runs them after the sign-off; no clean build has run with
it yet.

Routed repair
-------------

.. list-table::
   :header-rows: 1

   * - Extraction before the pass
     - Setup WNS slow
     - Hold WNS fast
     - Repair
   * - Round 1, functional
     - -0.975 ns (slice 2's word_select[2])
     - -0.000 ns
     - repair_design 29 buffers and 7 resized; setup 4 buffers, 4 resized,
       5 pin swaps (+0.145 ns by estimate); 51 hold buffers
   * - Round 1, scan
     - +17.517 ns
     - -0.070 ns (ingress capture)
     - 4 hold buffers (+0.097 ns by estimate), with the kept chains
       released
   * - Round 2, functional
     - +0.064 ns
     - +0.080 ns
     - none: clean, loop stopped
   * - Round 2, scan
     - +17.517 ns
     - +0.098 ns
     - none: clean

The global route gave the same clock figures as the sixth build (window
0.334 ns slow and 0.221 ns fast after the balance, insertion 3.262 ns),
and all 107 tester input delay cells were kept. The detailed routes
differ, though (209,039 vias against 208,678), and the first extraction
read -0.975 ns against -0.912 ns; the cause of the difference was not
found. The routed repair took 19 minutes, from the first extraction to
the end of round 2.

Sign-off
--------

::

  SIGNOFF PASS goral_qe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN goral_chip (not signed off): 27 passed; open: gatesim, power, ir; not applicable: frozen, rebuilt, faults, record

goral_qe came out as in the third to sixth clean builds (cell area 275,246
um2, wire 949,037 um). goral_chip's only open checks are the three faults
of the command in signoff/pending; they failed as in every earlier build
(every gate-level run ends with a cell of unknown tag). DRC took 72
minutes and found no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - goral_chip
   * - Setup WNS, func, slow / typical / fast
     - +0.064 / +3.860 / +4.527 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.185 / +0.140 / +0.080 ns
   * - Setup WNS, scan, slow; hold, scan, fast
     - +17.517 ns; +0.080 ns
   * - Worst clock-pin slew, typical corner
     - 96 ps
   * - Cell area
     - 616,818 um2
   * - Synthesized cells
     - 17,081
   * - Wire
     - 2.62 m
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
     - +0.064 ns and +0.080 ns; func setup fast +4.527 ns, hold slow
       +0.185 ns; scan setup +17.517 ns, scan hold +0.080 ns fast (pass,
       run after the sign-off)
   * - Clock insertion, slow and fast
     - 3.291 ns (slice 2's slice_word[23]) and 1.485 ns, limit 3.5 ns
       (pass)
   * - Clock window, slow and fast
     - 0.526 ns (out_clk pad input at 2.794 ns to goral_qe's circuit SRAM
       at 3.321 ns with its internal delay) and 0.298 ns, limit 0.6 ns
       (pass); 1.107 ns and 0.497 ns with the out_clk divider's own clock
       pin
   * - Latency
     - 21 cycles at both corners, limit 24 (pass, run after the sign-off)
   * - Utilization, placed and routed
     - 52.6% and 55.6% (pass)
   * - Hold buffers, goral_chip and goral_qe
     - 1.46% and 0.61% (pass)
   * - Four-state reset run
     - 19 of 19 (pass)
   * - Gate-level runs
     - 24 of 24 (pass)
   * - Scan shift
     - 8 chains, 7,243 flops (pass)
   * - Power and static drop, slow corner
     - 97.68 mW for the chip with goral_qe's 15.14 mW; static drop VDD
       0.770% and VSS 0.599% (goral_chip), 0.506% and 0.083% (goral_qe)
       (pass)
   * - Area report
     - fail (37 unclassified cells); pass with commit 514d5d0

.. image:: clean_build_7.png
