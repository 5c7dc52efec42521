Third clean build
=================

``make signoff`` ran on a clean checkout of commit aac8680, with an empty
build folder and an empty home folder, from 12:37 to 16:41 (4 h 4 min, 14,619 s). It builds
goral_qe and its views, goral_chip to its GDS with seal ring and fill (the
clock leaf stage and two rounds of the routed repair included), signs off
goral_qe and then goral_chip with ``--record``, and runs the project's own
checks on the final databases. Against the second clean build
(runs/clean_build_2.rst), the flows now include the clock leaf stage of
commit 1fc3fb4, the testbench the second round of ``test=ring``, and the
project's timing scripts read the platform's cell Liberty
(runs/flat_timing_liberty.rst).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,171
   * - goral_qe_views
     - PASS
     - 23
   * - goral_chip_flow
     - PASS
     - 5,644
   * - goral_qe_signoff
     - PASS
     - 740
   * - goral_chip_signoff
     - OPEN
     - 3,716
   * - flat_timing
     - PASS
     - 62
   * - clock_report
     - FAIL
     - 35
   * - hold_buffers
     - PASS
     - 2
   * - latency
     - PASS
     - 21
   * - utilization
     - PASS
     - 3
   * - four_state
     - PASS
     - 1
   * - gate_sim
     - PASS
     - 1,889
   * - scan_netlists
     - PASS
     - 2
   * - scan_shift
     - PASS
     - 74
   * - power
     - PASS
     - 1,222
   * - area
     - PASS
     - 14

The routed chip is the same as variant s5leaf, which had been finished by
hand from the second clean build's routed database with the same flow: the
same repair summaries in both rounds (``ECO before, slow: setup WNS -0.381
ns, TNS -1.720 ns`` ahead of the second), the same sign-off figures and the
same layout picture.

Sign-off
--------

::

  SIGNOFF PASS goral_qe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN goral_chip (not signed off): 27 passed; open: gatesim, power, ir; not applicable: frozen, rebuilt, faults, record

goral_chip is open only at the three faults of the sign-off command listed
in signoff/pending, each with a stand-in that passed in this build. On the
build's databases, ``signoff run signoff/goral_qe.toml --release`` read
SIGNOFF PASS, 29 passed. goral_chip was not run with ``--release``, which
allows no open item.

.. list-table::
   :header-rows: 1

   * - Figure
     - goral_qe
     - goral_chip
   * - Setup WNS, func, slow / typical / fast
     - +0.394 / +1.673 / +2.367 ns
     - +0.042 / +3.908 / +4.590 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.345 / +0.198 / +0.098 ns
     - +0.253 / +0.156 / +0.081 ns
   * - Setup WNS, scan, slow
     - +29.681 ns
     - +17.427 ns
   * - Worst clock-pin slew, typical corner
     - 27 ps
     - 142 ps
   * - Cell area
     - 275,246 um2
     - 622,468 um2
   * - Synthesized cells
     - 14,534
     - 17,081
   * - Mutants caught, all modules and control
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 98.2%, 97.4%
     - 98.9%, 98.2%
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass

The chip's worst setup path is the egress fill entry to slice 2's word
select, and its worst hold endpoint at the fast corner a scan input of
slice 2's egress line (g_slice[2].u_slice/g_egress[2].line_q[52], +0.081
ns, from slice 4).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Flat timing, func setup slow and hold fast
     - +0.042 ns and +0.081 ns; scan setup +17.427 ns (pass)
   * - Clock insertion, slow and fast
     - 3.848 ns (control ring) and 1.851 ns, limit 3.5 ns (fail)
   * - Clock window, slow and fast
     - 1.786 ns and 0.938 ns, limit 0.6 ns (fail)
   * - Latency
     - 21 cycles at both corners, limit 24 (pass)
   * - Utilization, placed and routed
     - 52.6% and 55.7% (pass)
   * - Hold buffers, goral_chip and goral_qe
     - 2.55% and 0.61% (pass)
   * - Gate-level runs
     - 24 of 24 (pass)
   * - Four-state reset run
     - 19 of 19 (pass)
   * - Scan shift
     - 8 chains, 7,243 flops (pass)
   * - Power and static drop, slow corner
     - 99.23 mW for the chip with goral_qe's 15.14 mW; static drop VDD 1.046% and VSS 0.684% (goral_chip), 0.506% and 0.083% (goral_qe) (pass)
   * - Area report
     - goral_chip 52.26% at the floorplan and 55.68% routed, goral_qe 77.56% and 82.61% of its core (pass)

The clock report is the only own check that fails. Its insertion and
window are the target that three attempts missed (signoff/pending).

Not run in the build: ``make views`` (run afterwards on the same
databases, see below) and the mutant draw with a second seed. The
testbench of commit 65c29f6, later than the build, catches two more
goral_qe mutants of the second seed; the build's figures are from the
testbench of aac8680.

Hand-off views
--------------

``make views`` then ran on the build's databases in 74 s and wrote every
view, and ``make views-compare`` timed goral_chip with goral_qe's model
against both netlists (doc/integration.rst, Model against netlist): the
whole chip's worst slack was the same in both sessions in every mode and
corner, and at the boundary the model was up to 0.207 ns optimistic on
setup into goral_qe and 0.115 ns on hold out of it (func, slow).

Layout
------

.. image:: clean_build_3.png

goral_chip as routed in this build.
