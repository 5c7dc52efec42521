Tenth clean build
=================

``make signoff`` ran on a clean checkout of commit 5204511, with an empty
build folder, from 22:47 to 02:53 (4 h 06 min, 14,744 s). Against the
eighth clean build (runs/clean_build_8.rst), goral_qe's input diodes are
placed after detailed placement (commits bd7f44e and fe172e7), goral_chip
puts a diode beside each far-driven line-slice SRAM input (commit
0021b45), the own check antenna_strict runs on the chip's GDS (commit
ace86ea), and the routed repair releases the tester input delay chains for
every repair (commit 5204511), the fix for the ninth build's stop
(runs/clean_build_9.rst). Beside the make ran ``signoff run --release`` of
goral_qe (23:28 to 23:42, during the chip flow), ``make views`` and ``make
views-compare`` (02:26 to 02:31, during the own checks), and
``signoff run --release`` of goral_chip from 02:44, after the make's own
sign-off of goral_chip had ended (runs/release_1_2.rst). The make ran
longer than the eighth build's 3 h 17 min: the chip flow took 6,622 s
against 5,562 s, and DRC inside goral_chip's sign-off 94 min against 77,
beside gate_sim, power and antenna_strict.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,422
   * - goral_qe_views
     - PASS
     - 29
   * - goral_qe_signoff (beside the chip flow)
     - PASS, 28 passed
     - 904
   * - goral_chip_flow
     - PASS
     - 6,622
   * - hold_buffers
     - PASS
     - 4
   * - utilization
     - PASS
     - 6
   * - four_state
     - PASS
     - 2
   * - gate_sim
     - PASS
     - 2,865
   * - scan_netlists
     - PASS
     - 3
   * - scan_shift
     - PASS
     - 105
   * - power
     - PASS
     - 1,753
   * - area
     - FAIL: 41 unclassified cells (sram_antenna_1 to sram_antenna_41)
     - 12
   * - goral_chip_signoff
     - OPEN, 27 passed
     - 5,653
   * - antenna_strict
     - PASS, 0 gate shapes over a rule
     - 1,682
   * - flat_timing (after the sign-off)
     - PASS
     - 97
   * - clock_report (after the sign-off)
     - PASS
     - 110
   * - latency (after the sign-off)
     - PASS
     - 30

The make's summary reads ``Goral-QM: NOT SIGNED OFF`` and the make exits
with an error, for two reasons: goral_chip's sign-off is OPEN on the three
faults of the command in signoff/pending, as in every build, and the
project's area report failed.

The area report failed on its own classification, not on a limit: it
names every cell that the flow adds by the name the flow gives it, and the
diodes beside the SRAM inputs, new in commit 0021b45, are named
``sram_antenna_N``, which no rule covered::

   FAIL: unclassified cell sram_antenna_9 (sg13g2_antennanp, CORE_ANTENNACELL)
   FAIL: 41 unclassified cells at 5_1_grt

Commit d27c024 adds the name to the antenna diodes' rule. Run by hand with
that script on this build's databases (``openroad -python
scripts/area/stage_area.py --level goral_chip ...``, 17 s), the report
passes; the SRAM diodes count in the 1,992 um2 of antenna diodes that the
global route stage adds. The make was not run again: this build's area
step stays a listed miss, and the next clean build runs the fixed script.

Routed repair
-------------

.. list-table::
   :header-rows: 1

   * - Extraction before the pass
     - Setup WNS slow
     - Hold WNS fast
     - Repair
   * - Round 1, functional
     - -0.364 ns (slice 2's word_select[2])
     - +0.045 ns
     - repair_design 30 buffers and 9 resized; setup 2 buffers, 1
       resized, 4 pin swaps; 52 hold buffers (92 new or resized cells)
   * - Round 1, scan
     - +17.480 ns
     - -0.071 ns (31 endpoints)
     - 4 hold buffers
   * - Round 2, functional
     - +0.220 ns
     - +0.081 ns
     - none: clean, loop stopped
   * - Round 2, scan
     - +17.480 ns
     - +0.098 ns
     - none: clean

Every figure of the routed repair equals the ninth build's resumed run, as
do the global route's (after the clock balance: window 0.305 ns slow and
0.207 ns fast, insertion 3.235 ns and 1.451 ns, setup +0.123 ns, hold
+0.063 ns). The flow placed 204 diodes at goral_qe's boundary and 41
beside far-driven SRAM inputs.

Sign-off
--------

::

  SIGNOFF PASS goral_qe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN goral_chip (not signed off): 27 passed; open: gatesim, power, ir; not applicable: frozen, rebuilt, faults, record

goral_chip's gatesim, power and ir failed as in every earlier build, with
the same lines (every gate-level run ends with a cell of unknown tag
d9465c7f; the workload's activity run ends with cell 0 corrupted), so the
rows stay open on the command's fault. DRC found no marker; it counted
1,196 markers inside black boxes, where a bond pad meets its I/O cell, as
not counted, as in earlier builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - goral_qe
     - goral_chip
   * - Setup WNS, func, slow / typical / fast
     - +0.227 / +1.659 / +2.344 ns
     - +0.220 / +3.947 / +4.528 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.293 / +0.186 / +0.122 ns
     - +0.157 / +0.129 / +0.081 ns
   * - Setup WNS, scan, slow; hold, scan, fast
     - +29.718 ns; +0.122 ns
     - +17.480 ns; +0.081 ns
   * - Worst clock-pin slew, typical corner
     - 27.5 ps
     - 76.4 ps
   * - Cell area
     - 276,066 um2
     - 616,114 um2
   * - Synthesized cells
     - 14,534
     - 17,081
   * - Wire, vias
     - 0.95 m, 129,535
     - 2.62 m, 208,922
   * - Mutants caught, all modules and control
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 98.2%, 97.4%
     - 98.9%, 98.2%
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass

Against the eighth build, goral_qe's slow setup margin fell from +0.394 ns
to +0.227 ns (worst path u_accounting/occupancy[6] to ctl_rdata[10]), with
the input diodes now placed before the tree; its hold is unchanged.
goral_chip's worst path is the same (u_egress/fill_entry[1] to
g_slice[2].u_slice/word_select[2]) at +0.220 ns against +0.103 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Flat timing, func setup slow and hold fast
     - +0.220 ns and +0.081 ns; func setup fast +4.529 ns, hold slow
       +0.157 ns; scan setup +17.480 ns slow, scan hold +0.081 ns fast
       (pass)
   * - Clock insertion, slow and fast
     - 3.199 ns (line slice 0) and 1.480 ns, limit 3.5 ns (pass)
   * - Clock window, slow and fast
     - 0.433 ns (out_clk pad input at 2.797 ns to goral_qe's circuit SRAM
       at 3.230 ns with its internal delay) and 0.293 ns, limit 0.6 ns
       (pass); 1.014 ns and 0.487 ns with the out_clk divider's own clock
       pin
   * - Latency
     - 21 cycles at both corners, limit 24 (pass)
   * - Utilization, placed and routed
     - 52.6% and 55.6% (pass)
   * - Hold buffers, goral_chip and goral_qe
     - 1.43% and 0.61% (pass)
   * - Four-state reset run
     - 19 of 19 (pass)
   * - Gate-level runs
     - 24 of 24 (pass)
   * - Scan shift
     - 8 chains, 7,243 flops (pass)
   * - Power and static drop, slow corner
     - 97.70 mW for the chip with goral_qe's 15.37 mW; static drop VDD
       0.771% and VSS 0.600% (goral_chip), 0.415% and 0.159% (goral_qe)
       (pass)
   * - Antenna ratios with diodes counted per layer, chip GDS
     - 0 gate shapes over a rule (pass); the eighth build's GDS had 22
       (runs/antenna_strict.rst)
   * - Area report
     - FAIL on 41 unclassified diodes; pass with commit d27c024's rule on
       the same databases

.. image:: clean_build_10.png

The picture is goral_chip's final routed database, drawn by
flow/goral_chip/picture.py.
