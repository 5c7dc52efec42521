Fifteenth clean build
=====================

``make signoff`` ran on a clean checkout of commit 840ad6c, with an empty
build folder, from 04:10 to 07:47 (3 h 37 min), as one run without
interruption. Against the fourteenth clean build (runs/clean_build_14.rst)
it changes the core ring alone: its two 10 um bands, VDD outside and VSS
inside, are 5.0 um apart in place of 2.0 um, for the kit's rule TM2.bR
(5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of
more than 50 um). goral_chip's sign-off configuration now runs the
project's runset ``scripts/signoff/tm2_wide_space.drc`` as an own deck of
its DRC.

.. image:: clean_build_15_ring.png

The picture shows TopMetal2 (red) and TopMetal1 (blue) of the chip's GDS in
the 100 um window x = 1,500 to 1,600 um, y = 300 to 400 um, at the middle of
the south side, where the fourteenth build had its TM2.bR marker: from the
bottom, the pads' TopMetal1, the VDD band (y = 326.32 to 336.32 um), the
VSS band (341.32 to 351.32 um), and the first 4 um TopMetal2 strap, with
the TopMetal1 straps across them. The picture was drawn by
flow/goral_chip/metal_picture.py. The whole-die picture was not redrawn for
this build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,307
   * - goral_qe_views
     - PASS
     - 26
   * - goral_qe_signoff
     - PASS, 28 passed
     - 771
   * - goral_chip_flow
     - PASS
     - 6,493
   * - hold_buffers
     - PASS
     - 3
   * - utilization
     - PASS
     - 6
   * - four_state
     - PASS
     - 3
   * - gate_sim
     - PASS
     - 2,861
   * - scan_netlists
     - PASS
     - 2
   * - scan_shift
     - PASS
     - 84
   * - power
     - PASS, 97.53 mW
     - 1,210
   * - area
     - PASS
     - 12
   * - goral_chip_signoff
     - OPEN, 26 passed; open gatesim, power, ir, goals
     - 4,304
   * - antenna_strict
     - PASS, 0 gate shapes over a rule
     - 932
   * - flat_timing
     - PASS
     - 52
   * - clock_report
     - PASS
     - 57
   * - latency
     - FAIL, 48 cycles slow, 47 fast (listed miss)
     - 17

The make's summary reads ``Goral-QM: NOT SIGNED OFF``, for the listed
rows alone.

TopMetal2 beside wide lines
---------------------------

- Sign-off's DRC of goral_chip: item ``own/tm2_wide_space`` passed (1 rule
  ran) with no ``own/tm2_wide_space/TM2.bR`` item, so no pair was found;
  the kit's deck ran 863 rules with density, 0 markers counted (1,196
  Pad.fR markers inside the kit's pads, where a bond pad meets its I/O
  cell, noted by the command and not counted, as before).
- ``scripts/signoff/tm2_wide_space.py`` on the same goral_chip.gds, two
  threads, 12 s: 4,671 TopMetal2 shapes, 254 of them wide, 0 pairs.
- While the build ran, the TopMetal2 shapes of the chip's power grid
  database (2_4_floorplan_pdn.odb) were written to a small GDS and judged by
  the same script: 207 shapes, 0 pairs. With the VSS band moved back to
  2.0 um from the VDD band, the script found one pair at x = 1,549.92 um,
  the middle of the side, as the fourteenth build's marker.
- The pads' TopMetal2 was judged apart, on a row of the kit's seven pad and
  filler cells: 51 shapes, 22 wide, 0 pairs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Setup, func (flat timing)
     - +0.121 ns
     - +3.671 ns
   * - Setup, scan
     - +17.134 ns
     - +18.548 ns
   * - Hold, func and scan
     - +0.179 ns
     - +0.081 ns
   * - Clock window (limit 0.6 ns)
     - 0.584 ns
     - 0.280 ns
   * - Static IR drop, goral_chip (limit 2.0%)
     - 0.833% VDD, 0.599% VSS
     -
   * - Static IR drop, goral_qe (limit 1.0%)
     - 0.415% VDD, 0.159% VSS
     -
   * - Power, full load
     - 97.53 mW, goral_qe 15.37 mW
     -
   * - Cell area, goral_chip
     - 619,926 um2
     -
   * - Wire length, goral_chip
     - 2.526 m
     -

goral_qe's sign-off: setup +0.227 ns, hold +0.122 ns, as in the fourteenth
build. The routed repair ran four rounds; as in the fourteenth build, the
detailed router left clock_trunk_net_3 open in round 1 and the ECO routed
it again, and LVS passes. The worst setup path is again an ingress path
from the pads into the FIFO storage at 66 MHz; it lost 0.050 ns against the
fourteenth build, which was not traced to the ring.

CI (``make ci``) on a clean clone of 840ad6c with an empty HOME passed in
7 min 47 s, beside this build's goral_qe flow.
