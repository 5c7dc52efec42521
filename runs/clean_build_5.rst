Fifth clean build
=================

``make signoff`` ran on a clean checkout of commit 029ea00, with an empty
build folder and an empty home folder, from 02:23 to 07:55 (5 h 32 min, 19,932 s). Against the
fourth clean build (runs/clean_build_4.rst), the routed repair runs three
rounds, and a tree leaf further than 100 um from its loads is moved to
them. This was the first build on a new machine of the same kind, whose
checkout and build folder started empty.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,335
   * - goral_qe_views
     - PASS
     - 25
   * - goral_chip_flow
     - PASS
     - 8,109
   * - goral_qe_signoff
     - PASS
     - 871
   * - goral_chip_signoff
     - FAIL
     - 4,968
   * - flat_timing
     - FAIL
     - 82
   * - clock_report
     - PASS
     - 103
   * - hold_buffers
     - PASS
     - 2
   * - latency
     - PASS
     - 32
   * - utilization
     - PASS
     - 6
   * - four_state
     - PASS
     - 2
   * - gate_sim
     - PASS
     - 2,738
   * - scan_netlists
     - PASS
     - 2
   * - scan_shift
     - PASS
     - 98
   * - power
     - PASS
     - 1,542
   * - area
     - PASS
     - 17

Leaf reach at the global route
------------------------------

Variant off ran the tree and the global route again on this build's
placement with the leaf reach set out of use (``::chip_leaf_reach`` at
100 mm), so that it builds the tree as the fourth clean build did. The rule
moved 97 of the 280 leaves that the regions take over, by 255 um at the
median and 510 um at most (positions read from both tree databases).

.. list-table::
   :header-rows: 1

   * - Clock at slow (ns)
     - Reach off (variant off)
     - Reach 100 um (build)
     - Clock-region run
   * - Window / insertion after the tree
     - 0.664 / 3.038
     - 0.618 / 3.020
     - -
   * - Window / insertion at the global route
     - 1.216 / 3.789
     - 0.789 / 3.362
     - 0.789 / 3.363
   * - Window / insertion after the balance
     - 0.989 / 3.917
     - 0.364 / 3.292
     - 0.476 / 3.404
   * - Window at fast after the balance
     - 0.664
     - 0.243
     - 0.327

Variant off repeats the fourth clean build's figures to the picosecond,
so the fourth build's clock miss came from the leaves that the rule moves,
and the new machine builds the same trees.

Routed repair
-------------

The first round's functional pass found -0.924 ns of setup on one endpoint
and its scan pass -1.118 ns of hold at slow on 60 ingress capture flops
(TNS -37.5 ns); it repaired both. The scan hold misses came from the tester
input delays: six of the 103 delay cells had been replaced by buffers at
the global route, because each drove its pad net's whole load (0.57 pF, 3.6
ns of slew). The third round read -2.076 ns before its repair, from slews
that the second round's changes left, and repaired it by its wire-load
estimate.

The flow's final extraction then read -0.338 ns at slow on
``g_slice[2].u_slice/word_select[2]``, from ``u_egress/fill_entry[2]``:
a ``nor3_2`` in slice 2 drives 0.117 pF into a chain of three ``buf_8``
that the rounds had added, at 1.17 ns of slew. No limit miss was left
inside the pad ring.

Two variants went on from the build's routed database, each with the
rounds of the flow (``make chip-eco-rounds CHIP_ECO_ROUNDS="4 5 6"``, the
last a check alone):

.. list-table::
   :header-rows: 1

   * - Setup WNS at slow on the extraction (ns)
     - s9eco: wire-load models for changed nets
     - s9eco2: placement estimates for changed nets
   * - Before round 4
     - -0.338
     - -0.338
   * - Round 4's repair, by its own estimate
     - met the 0.1 ns margin, 2 cells
     - +0.282, 5 buffers and 3 pin swaps
   * - Before round 5
     - -0.096
     - +0.274, clean in both modes, loop stopped
   * - Before round 6 (check alone)
     - -0.251, not clean
     - -

With wire-load models the rounds did not converge; with placement
estimates the repair's own figure and the next extraction agreed to 8 ps.
The flow now estimates the changed nets from placement and runs rounds
until an extraction is clean, up to six (commit 70a360c). The tester input
delays now drive one buffer each and are kept (commit 7bd404a): on this
build's placement (variant sh), all 107 delay cells stood after the global
route, scan hold there read +0.71 ns slow and +0.27 ns fast against -0.42
and -0.33 ns, setup +0.081 ns against +0.064 ns after the balance, and the
window 0.334 ns slow. Neither change has run in a clean build yet.

Sign-off
--------

::

  SIGNOFF PASS goral_qe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL goral_chip (not signed off): 26 passed; failed: slack; open: gatesim, power, ir; not applicable: frozen, rebuilt, faults, record
  FAIL  slack        41 of 42 items passed

goral_qe came out as in the third and fourth clean builds (cell area
275,246 um2, wire 949,037 um). goral_chip missed setup at the slow corner
in the functional mode on one endpoint, by the figure that the flow's own
final extraction had read; everything else that sign-off judges passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - goral_chip
   * - Setup WNS, func, slow / typical / fast
     - -0.337 / +3.618 / +4.521 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.149 / +0.123 / +0.080 ns
   * - Setup WNS, scan, slow; hold, scan, fast
     - +17.436 ns; +0.080 ns
   * - Worst clock-pin slew, typical corner
     - 117 ps
   * - Cell area
     - 617,212 um2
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

Variant s9eco2 signed off
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/goral_chip.toml -D chip_results=...s9eco2`` on the
variant's databases (rounds 4 and 5 of the routed repair of commit 70a360c,
then GDS with seal ring and fill):

At the time of writing 23 checks had passed, among them slack (42 of 42)
and electrical (19 of 19); gatesim, power and ir were open on the
command's faults as in the build, LVS had not reported and DRC was still
running, so the variant's verdict is not recorded here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build
     - s9eco2
   * - Setup WNS, func, slow / typical / fast
     - -0.337 / +3.618 / +4.521 ns
     - +0.275 / +3.936 / +4.521 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.149 / +0.123 / +0.080 ns
     - +0.149 / +0.123 / +0.080 ns
   * - Setup WNS, scan, slow
     - +17.436 ns
     - +17.436 ns
   * - Slack, electrical
     - FAIL (41 of 42), PASS
     - PASS (42 of 42), PASS

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Flat timing, func setup slow and hold fast
     - -0.337 ns on the same endpoint (fail) and +0.080 ns; scan setup
       +17.436 ns, scan hold +0.080 ns fast
   * - Clock insertion, slow and fast
     - 3.312 ns and 1.495 ns (slice 2's slice_word[23]), limit 3.5 ns (pass)
   * - Clock window, slow and fast
     - 0.519 ns (out_clk pad input at 2.792 ns to 3.312 ns) and 0.307 ns,
       limit 0.6 ns (pass)
   * - Latency
     - 21 cycles at both corners, limit 24 (pass)
   * - Utilization, placed and routed
     - 52.6% and 55.6% (pass)
   * - Hold buffers, goral_chip and goral_qe
     - 1.60% and 0.61% (pass)
   * - Four-state reset run
     - 19 of 19 (pass)
   * - Gate-level runs
     - 24 of 24 (pass)
   * - Scan shift
     - 8 chains, 7,243 flops (pass)
   * - Power and static drop, slow corner
     - 97.64 mW for the chip with goral_qe's 15.14 mW; static drop VDD
       0.770% and VSS 0.599% (goral_chip), 0.506% and 0.083% (goral_qe)
       (pass)
   * - Area report
     - pass

The own checks ran on the build's databases, not on variant s9eco2.
``make views`` and ``signoff run --release`` were not run on this build.

Layout
------

.. image:: clean_build_5.png

goral_chip as routed in this build.
