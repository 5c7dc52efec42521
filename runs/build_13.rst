Thirteenth build: goral_chip from the twelfth clean build's clock tree
=====================================================================

This build is not a clean build. goral_chip's flow ran from global routing
on, at commit fc8d249, on the clock-tree database (``4_cts.odb``) and the
earlier stages of the twelfth clean build (runs/clean_build_12.rst, commit
7700da4); goral_qe's routed database, views and sign-off were taken from
that build unchanged. Between 7700da4 and fc8d249 no file that goral_qe's
flow or goral_chip's flow up to the clock tree reads has changed, so these
stages had the inputs that a build at fc8d249 gives them, though the README notes that
builds of the same flow do not repeat exactly. The checkout was moved to
commit 1d0fb4e before goral_chip's sign-off; that commit only drops the
pending row of sign-off's antenna check, which this layout passes. The
flow ran from 05:02 to 06:55 (a start at 04:59 was stopped after three
minutes to add the rebalance change below) and the sign-off and the project's checks
from 07:05 to 09:01. A first start of the sign-off at 06:55 was stopped
after ten minutes, since it read the stale antenna row as a failure.

.. image:: build_13.png

Against the twelfth clean build the flow changed in two ways:

- Diodes at goral_qe's boundary (flow/goral_chip/boundary.tcl). Each
  goral_qe input pin, each chip gate on the same nets and each chip gate
  that goral_qe drives gets a diode on its net within 30 um of the pin.
  goral_qe's west pins face the blocked gap to CB6, where the legalizer had
  placed nothing, so on the twelfth build it had moved each boundary diode
  to the gap's south end, a median of 242 um from its pin. The blockage is
  now lifted while the new diodes alone are legalized, and laid again round
  them. The guard runs before global routing (route.tcl), again after the
  global route's repair (rebalance.tcl) and after each repair of the routed
  chip (eco.tcl), since buffering moves a pin to a new net.
- The clock rebalance on the global route rounds the count of delay
  buffers in its second pass (rebalance.tcl), where it had cut the count
  down and left the out_clk pad input 0.158 ns under its target. It did
  not act in this build (Clock, below).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow, goral_qe_views, goral_qe_signoff
     - PASS, taken from the twelfth clean build
     - 1,321, 26, 866 there
   * - goral_chip_flow (global route to GDS)
     - PASS
     - 6,760
   * - hold_buffers
     - PASS, 1.30% of goral_chip's cell area
     - 3
   * - utilization
     - PASS, 55.6% routed
     - 5
   * - four_state
     - PASS, 19 checks
     - 2
   * - gate_sim
     - PASS, 24 of 24
     - 2,656
   * - scan_netlists
     - PASS
     - 3
   * - scan_shift
     - PASS, 8 chains, 7,253 flops
     - 98
   * - power
     - PASS, 97.54 mW
     - 1,390
   * - area
     - PASS, routed chip 55.63% against 52.30% at the floorplan
     - 14
   * - goral_chip_signoff
     - OPEN, 26 passed
     - 4,925
   * - antenna_strict
     - PASS, 0 gate shapes over a rule
     - 1,309
   * - flat_timing
     - PASS (after the sign-off)
     - 78
   * - clock_report
     - PASS, window 0.589 ns slow (after the sign-off)
     - 94
   * - latency
     - FAIL, 48 cycles slow (after the sign-off)
     - 32

Eleven of the project's twelve own checks passed. The latency script
failed on the miss listed in signoff/pending. The summary reads
``Goral-QM: NOT SIGNED OFF``.

Sign-off
--------

::

  SIGNOFF OPEN goral_chip (not signed off): 26 passed; open: gatesim, power, ir, goals; not applicable: frozen, rebuilt, faults, record

goral_qe's verdict is the twelfth clean build's (SIGNOFF PASS, 28 passed),
on the same database. goral_chip's gatesim, power and ir failed with the
same lines as in every earlier build (``ERROR cell with unknown tag
1fdba590 left`` in every gate-level run, and the workload's ``ERROR cell 0
left corrupted`` on the final netlist); the rows stay open on the
command's fault, with their stand-ins, which passed. The goal on
bench_cbr_latency_cycles failed at 46 against 24, as before. The antenna
check, DRC (0 markers, 4,915 s) and LVS passed, and setup and hold passed
in both modes at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - goral_chip
     - Twelfth clean build
   * - Setup WNS, func, slow / typical / fast
     - +0.093 / +2.400 / +3.661 ns
     - +0.038 / +2.364 / +3.640 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.179 / +0.143 / +0.080 ns
     - +0.138 / +0.111 / +0.077 ns
   * - Setup WNS, scan, slow and fast; hold, scan, fast
     - +17.148 and +18.552 ns; +0.080 ns
     - +16.949 and +18.476 ns; +0.007 ns
   * - Worst clock-pin slew, typical corner
     - 113.5 ps
     - 105.2 ps
   * - Cell area
     - 620,004 um2
     - 620,732 um2
   * - Wire, vias
     - 2.53 m, 207,833
     - 2.59 m, 210,398
   * - Mutants caught, all modules and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 98.9%, 98.3%
     - 98.9%, 98.3%

The worst setup path is again in_soc to the FIFO storage
(u_ingress_capture/storage[264]). As in the twelfth build, the second
extraction read -0.804 ns on the storage D pins after the scan mode's hold
repair of round 1, and round 3's extraction read +0.093 ns, clean in both
modes:

.. list-table::
   :header-rows: 1

   * - Extraction before the pass
     - Functional: setup slow, hold fast
     - Scan: hold slow, hold fast
   * - Round 1
     - +0.057 ns; +0.005 ns
     - -0.227 ns; -0.267 ns
   * - Round 2
     - -0.804 ns (TNS -48.1 ns); +0.047 ns
     - +0.438 ns; -0.002 ns
   * - Round 3
     - +0.093 ns; +0.080 ns (clean, loop stopped)
     - +0.662 ns; +0.104 ns (clean)

Clock
-----

The clock report passes at both corners. At the slow corner the window is
0.589 ns, from the out_clk pad input (2.623 ns) to goral_qe's circuit SRAM
(3.212 ns effective), within 0.6 ns by 0.011 ns; at the fast corner
0.272 ns. Insertion reaches 3.102 ns slow and 1.427 ns fast (limit
3.5 ns). The rounding in the rebalance did not act in this build: its first
pass put one buffer on the divider's tap, which brought the out_clk pad
input to 3.011 ns on the global route against a target of 3.027 ns, so the
second pass added none, as on the twelfth build. The out_clk pad input is
therefore about where it was (2.632 ns in the twelfth build), and the window
closes because goral_qe's circuit SRAM is reached 0.042 ns earlier. The
global route's estimate of the pad input is 0.388 ns later than the
extraction, so a rebalance on the estimate cannot place it; the margin of
0.011 ns is a weakness.

Power
-----

The project's full-load power script: 97.54 mW for the chip with
goral_qe's 15.37 mW at the slow corner; static drop 0.814% on VDD and
0.599% on VSS of 1.08 V for goral_chip, 0.415% and 0.159% for goral_qe.

Diodes at goral_qe's boundary
-----------------------------

The guard logs of the global-route stage::

  Antennas: 330 new cells legalized alone, 1 blockages laid again in 67 parts
  Antennas: 410 boundary pins, 7 without a diode within 30 um, farthest 34.3 um
  Antennas: 33 new cells legalized alone, 4 blockages laid again in 14 parts
  Antennas: 379 boundary pins, 1 without a diode within 30 um, farthest 71.5 um

Before global routing 330 diodes went in; seven chip gates got theirs
between 30 and 34.3 um away. After the repair of the global route, which
had moved pins to new nets, 33 more went in, and only goral_qe's enq_valid
pin kept its nearest diode 71.5 um away. The guard lifts only the blockage
parts under the new diodes' starting places, and this diode was legalized
62 um from its pin's row; the cause was not traced further. The repairs of the
routed chip added 4 and 3 diodes in the functional passes of rounds 1 and
2, and 1 each in their scan passes.

The probe scripts/antenna/boundary_diodes.tcl on the final database: all
109 goral_qe inputs have a diode on the net that reaches the pin, 108 of
them within 30 um (the farthest 18.8 um), enq_valid at 74.2 um; on the
twelfth build 13 had none and 23 had one within 30 um.

The flow's own antenna checks found 145 violations after global routing,
which its repair brought to 0, and 6 after detailed routing, brought to 0.
Each routed repair ends with up to two rounds of antenna repair: the
functional pass of round 1 found 9 nets, then 2, then 0; the other passes
1 to 3, then 0. Sign-off's antenna check passed (no net
over a rule), where the twelfth build had 20 nets into goral_qe's inputs
over Ant.b. The project's per-layer check of the chip's GDS passed: ``CHECK
goral_chip: pass, 0 gate shapes over a rule``, where the twelfth build had
4 gate shapes, 258.9 at goral_qe's ctl_wdata[53]. That check ran twice on
this GDS with the same result, once by hand while the sign-off ran (3
threads, 1,526 s) and once in the project's checks (1,309 s).

.. image:: build_13_gap.png

The picture shows a 100 um window of the gap west of goral_qe (from
x = 1,370 to 1,470 um and y = 2,060 to 2,160 um): the blockage (hatched)
laid round the column of diodes beside goral_qe's halo, whose west pins
lie at x = 1,438.6 um.

Scan chains
-----------

The scan shift simulation shifted all 7,253 flops on both final databases
in chains of 864, 865, 864, 864, 865, 864, 1,034 and 1,033, as stitched;
the stitching is that of the twelfth build's placement.

Not checked
-----------

- No clean build has run at commit fc8d249 or later: this layout reuses the
  twelfth clean build's stages up to the clock tree and goral_qe's layout.
- ``make views`` and ``make views-compare`` did not run on this build, so
  the views and the model comparison of release 1.3 were not rebuilt.
- The cause of enq_valid's diode landing 71.5 um away was not traced.
- The scan mode's hold repair still delays the pad nets into the FIFO
  storage; the flow was not changed for it.
