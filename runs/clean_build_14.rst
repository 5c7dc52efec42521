Fourteenth clean build
======================

``make signoff`` ran on a clean checkout of commit 089c407, with an empty
build folder, from 11:10. The checkout's RTL, constraints, flow and
sign-off configurations are those of the thirteenth build
(runs/build_13.rst): since commit 1d0fb4e only run records and the README
have changed. This is the first clean build with the boundary diodes of
flow/goral_chip/boundary.tcl and with the rebalance's rounding.

The build was interrupted at 14:04, when goral_qe's flow and views,
goral_qe's sign-off, goral_chip's flow to GDS and the first six own checks
had passed, and while goral_chip's sign-off and the power script ran (the
sign-off had passed 26 of its checks up to LVS; DRC had not ended). It was
resumed from 14:39 to 16:17 on a new clean checkout of the same commit in
the same path, reading the same build folder, with the steps that the
make had not finished, in the make's order and with its commands: the
power script, the area report and the per-layer antenna check, beside
goral_qe's sign-off and then goral_chip's sign-off, then flat timing, the
clock report and the latency script. goral_qe's sign-off ran a second time
so that its figures reach runs/signoff.csv (the first run had passed, 28
passed, in 826 s); the second is the one below. Neither level's layout was
rebuilt after the interruption. Running time without the gap: 4 h 32 min.

.. image:: clean_build_14.png

At this size the picture equals the thirteenth build's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,238
   * - goral_qe_views
     - PASS
     - 30
   * - goral_chip_flow
     - PASS
     - 6,684
   * - hold_buffers
     - PASS, 1.29% of goral_chip's cell area, 0.61% of goral_qe's
     - 2
   * - utilization
     - PASS, 52.7% placed, 55.6% routed
     - 4
   * - four_state
     - PASS, 19 checks
     - 1
   * - gate_sim
     - PASS, 24 of 24
     - 2,379
   * - scan_netlists
     - PASS
     - 2
   * - scan_shift
     - PASS, 8 chains, 7,253 flops
     - 69
   * - goral_qe_signoff
     - PASS, 28 passed (after the resumption)
     - 767
   * - power
     - PASS, 97.53 mW
     - 1,357
   * - area
     - PASS, routed chip 55.63% against 52.30% at the floorplan
     - 19
   * - antenna_strict
     - PASS, 0 gate shapes over a rule
     - 1,348
   * - goral_chip_signoff
     - OPEN, 26 passed
     - 4,610
   * - flat_timing
     - PASS (after the sign-off)
     - 77
   * - clock_report
     - PASS, window 0.583 ns slow (after the sign-off)
     - 90
   * - latency
     - FAIL, 48 cycles slow (after the sign-off)
     - 28

Eleven of the project's twelve own checks passed. The latency script
failed on the miss listed in signoff/pending. The summary reads
``Goral-QM: NOT SIGNED OFF``. The own checks that read the checkout's
commit record it as "089c4072392d with uncommitted changes": the one
change is runs/signoff.csv, which ``signoff run --record`` had just
written.

Sign-off
--------

::

  SIGNOFF PASS goral_qe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN goral_chip (not signed off): 26 passed; open: gatesim, power, ir, goals; not applicable: frozen, rebuilt, faults, record

goral_chip's gatesim, power and ir were run again with signoff 1.6d and
failed with the same lines as in every earlier build (``ERROR cell with
unknown tag 1fdba590 left`` in the gate-level runs, and the workload's
``ERROR cell 0 left corrupted: word 0 is 00000000, sent 00000309`` on the
final netlist); the rows stay open on the command's fault, with their
stand-ins, which passed. The goal on bench_cbr_latency_cycles failed at
46 against 24, as before. The antenna check, DRC (0 markers, 4,599 s) and
LVS passed, and setup and hold passed in both modes at every corner, with
in_clk at 15.150 ns (66 MHz).

.. list-table::
   :header-rows: 1

   * - Figure
     - goral_qe
     - goral_chip
     - goral_chip, thirteenth build
   * - Setup WNS, func, slow / typical / fast
     - +0.227 / +1.659 / +2.344 ns
     - +0.171 / +2.445 / +3.690 ns
     - +0.093 / +2.400 / +3.661 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.293 / +0.186 / +0.122 ns
     - +0.173 / +0.140 / +0.080 ns
     - +0.179 / +0.143 / +0.080 ns
   * - Setup WNS, scan, slow and fast; hold, scan, fast
     - +29.718 and +30.857 ns; +0.122 ns
     - +17.122 and +18.537 ns; +0.080 ns
     - +17.148 and +18.552 ns; +0.080 ns
   * - Worst clock-pin slew, typical corner
     - 27.5 ps
     - 113.0 ps
     - 113.5 ps
   * - Cell area
     - 276,066 um2
     - 619,950 um2
     - 620,004 um2
   * - Synthesized cells
     - 14,534
     - 17,567
     - 17,567
   * - Wire, vias
     - 0.95 m, 129,535
     - 2.53 m, 207,837
     - 2.53 m, 207,833
   * - Mutants caught, all modules and control
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 98.2%, 97.4%
     - 98.9%, 98.3%
     - 98.9%, 98.3%
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass
     - 0 markers, pass

goral_qe's recorded figures equal the twelfth clean build's (its rows of
runs/signoff.csv did not change), and goral_chip's guard logs of the
global-route stage equal the thirteenth build's (Antennas, below); the
routed repair's figures differ slightly from the thirteenth build's.

The worst setup path is again in_soc to the FIFO storage
(u_ingress_capture/storage[264]). The routed repair ran three rounds; as
in the two builds before, the second extraction read about -0.8 ns on the
storage D pins after the scan mode's hold repair of round 1, and the third
was clean in both modes:

.. list-table::
   :header-rows: 1

   * - Extraction before the pass
     - Functional: setup slow, hold fast
     - Scan: hold slow, hold fast
   * - Round 1
     - +0.049 ns; +0.005 ns
     - -0.239 ns; -0.276 ns
   * - Round 2
     - -0.800 ns (TNS -44.7 ns); +0.052 ns
     - +0.432 ns; -0.003 ns
   * - Round 3
     - +0.171 ns; +0.080 ns (clean, loop stopped)
     - +0.549 ns; +0.082 ns (clean)

In round 1's functional pass the detailed router left clock_trunk_net_3
open after its repair (``[ERROR DRT-0206] checkConnectivity error``); the
ECO script dropped that net's wire and routed it again, as it is written to
do, and LVS passed on the result.

Clock
-----

The clock report passes at both corners. At the slow corner the window is
0.583 ns, from the out_clk pad input (2.623 ns) to goral_qe's circuit SRAM
(3.206 ns effective), within 0.6 ns by 0.017 ns; at the fast corner
0.275 ns. Insertion reaches 3.097 ns slow (buffer control) and 1.429 ns
fast, against 3.5 ns. The out_clk pad input is at the same 2.623 ns as in
the thirteenth build.

Power
-----

The project's full-load power script: 97.53 mW for the chip with
goral_qe's 15.37 mW at the slow corner; static drop 0.814% on VDD and
0.599% on VSS of 1.08 V for goral_chip, 0.415% and 0.159% for goral_qe.

Antennas at goral_qe's inputs
-----------------------------

The guard logs of the global-route stage are the thirteenth build's::

  Antennas: 330 new cells legalized alone, 1 blockages laid again in 67 parts
  Antennas: 410 boundary pins, 7 without a diode within 30 um, farthest 34.3 um
  Antennas: 33 new cells legalized alone, 4 blockages laid again in 14 parts
  Antennas: 379 boundary pins, 1 without a diode within 30 um, farthest 71.5 um

The repairs of the routed chip added 5 and 3 diodes in the functional
passes of rounds 1 and 2, and 1 each in their scan passes. The flow's own
antenna checks found 145 violations after global routing, which its repair
brought to 0, and 5 after detailed routing, brought to 0.

The probe scripts/antenna/boundary_diodes.tcl, run by hand on the final
database: all 109 goral_qe inputs have a diode on the net that reaches the
pin, 108 of them within 30 um (the farthest 18.8 um), enq_valid at
74.2 um, as in the thirteenth build.

Sign-off's antenna check passed, and the project's per-layer check of the
chip's GDS passed: ``CHECK goral_chip: pass, 0 gate shapes over a rule (a
gate's n and p halves count apart)``. The clean rebuild of release 1.3 had
failed the per-layer check at goral_qe's ctl_wdata[53] (runs/release_1_3.rst);
this is the first clean build of the guard, and both checks pass on it.

.. image:: clean_build_14_gap.png

The picture shows the same 100 um window of the gap west of goral_qe as
the thirteenth build's record (x = 1,370 to 1,470 um, y = 2,060 to
2,160 um): the blockage (hatched) laid round the column of boundary
diodes.

Scan chains
-----------

The scan shift simulation shifted all 7,253 flops on both final databases
in chains of 864, 865, 864, 864, 865, 864, 1,034 and 1,033, as stitched.

Not checked
-----------

- ``make views`` and ``make views-compare`` did not run on this build, so
  the hand-off views and the model comparison of release 1.3 were not
  rebuilt.
- The cause of enq_valid's diode landing 71.5 um away was not traced.
- The scan mode's hold repair still delays the pad nets into the FIFO
  storage; the flow was not changed for it.
- The build was resumed after an interruption (above); it did not run as
  one ``make signoff`` from start to end.
