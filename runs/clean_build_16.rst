Sixteenth clean build
=====================

``make signoff`` ran on a clean checkout of commit b9b0446, with an empty
build folder, from 18:47 to 22:33 (3 h 46 min), as one run without
interruption. The design files are those of the fifteenth clean build
(runs/clean_build_15.rst, commit 840ad6c); b9b0446 adds a run record and a
picture script only. After the make, ``make views`` and ``make
views-compare`` ran on its databases (about 3 minutes together). The
clock report page (doc/clock_report.rst) is the one that
``scripts/signoff/clock_report.py`` wrote in this run, copied unedited. Its
header names the commit "with uncommitted changes": the only change in the
checkout was runs/signoff.csv, which ``signoff run --record`` writes.

.. image:: clean_build_16.png

The picture is goral_chip's final routed database (6_final.def), drawn by
flow/goral_chip/picture.py with the kit's technology, cell, pad and SRAM
LEFs and goral_qe's abstract.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,188
   * - goral_qe_views
     - PASS
     - 24
   * - goral_qe_signoff
     - PASS, 28 passed
     - 824
   * - goral_chip_flow
     - PASS
     - 6,783
   * - hold_buffers
     - PASS
     - 2
   * - utilization
     - PASS
     - 6
   * - four_state
     - PASS
     - 3
   * - gate_sim
     - PASS, 24 of 24
     - 2,517
   * - scan_netlists
     - PASS
     - 2
   * - scan_shift
     - PASS, 8 chains, 7,253 flops
     - 87
   * - power
     - PASS, 97.54 mW
     - 1,448
   * - area
     - PASS
     - 18
   * - goral_chip_signoff
     - OPEN, 26 passed; open gatesim, power, ir, goals
     - 4,286
   * - antenna_strict
     - PASS, 0 gate shapes over a rule
     - 1,307
   * - flat_timing
     - PASS, 21 checks
     - 81
   * - clock_report
     - PASS, 87 checks
     - 94
   * - latency
     - FAIL, 48 cycles slow, 47 fast (listed miss)
     - 25

The make's summary reads ``Goral-QM: NOT SIGNED OFF``, for the listed
rows alone. The routed repair was clean on the extraction of round 3; as
in the fourteenth and fifteenth builds, the detailed router left
clock_trunk_net_3 open once and the ECO routed it again. goral_chip's
sign-off: routing 0 of 29,945 signal nets open, 0 shorts, 0 violations;
DRC 0 markers (1,196 Pad.fR markers inside the kit's pads noted by the
command and not counted), ``own/tm2_wide_space`` passed; LVS 23 of 23.
``scripts/signoff/tm2_wide_space.py`` on the chip GDS (two threads): 4,671
TopMetal2 shapes, 254 wide, 0 pairs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Setup, func (sign-off; flat timing)
     - +0.126 ns; +0.127 ns
     - +3.669 ns; +3.669 ns
   * - Setup, scan (sign-off)
     - +17.174 ns
     - +18.563 ns
   * - Hold, func and scan (sign-off)
     - +0.186 ns
     - +0.080 ns
   * - Clock-pin slew, typical corner
     - 119.0 ps
     -
   * - Clock insertion (limit 3.5 ns)
     - 3.108 ns
     - 1.438 ns
   * - Clock window (limit 0.6 ns)
     - 0.582 ns
     - 0.273 ns
   * - Static IR drop, goral_chip (limit 2.0%)
     - 0.835% VDD, 0.599% VSS
     -
   * - Static IR drop, goral_qe (limit 1.0%)
     - 0.415% VDD, 0.159% VSS
     -
   * - Power, full load
     - 97.54 mW, goral_qe 15.37 mW
     -
   * - Hold-buffer area
     - 1.30% goral_chip, 0.61% goral_qe
     -
   * - Utilization
     - 52.7% placed, 55.6% routed
     -
   * - Cell area, goral_chip
     - 619,995 um2
     -
   * - Wire length, goral_chip
     - 2.528 m
     -

The worst setup path is again in_soc to the ingress FIFO storage at 66 MHz.
goral_qe's sign-off: setup +0.227 ns, hold +0.122 ns, as in the fourteenth
and fifteenth builds. The slow corner's window runs from the out_clk pad
input (2.636 ns) to goral_qe's circuit SRAM (3.218 ns); the fast corner's
from the out_clk pad input (1.165 ns) to a line slice 4 entry register
(1.438 ns).

Model against netlist
---------------------

``make views`` wrote both levels' views in build/views, and ``make
views-compare`` timed the chip with goral_qe's model and with both
netlists (build/views_dev/compare/summary.txt, excerpt, ns):

.. code-block:: text

   mode  corner paths      check   model WNS  netlist WNS  difference
   func  slow   all        setup       0.127        0.127      +0.000
   func  slow   all        hold        0.186        0.186      +0.000
   func  slow   into_qe    setup       5.487        5.234      +0.253
   func  slow   into_qe    hold        1.071        1.018      +0.053
   func  slow   out_of_qe  setup       5.629        5.789      -0.160
   func  slow   out_of_qe  hold        0.693        0.569      +0.123
   scan  slow   out_of_qe  setup      17.982       18.127      -0.145
   func  fast   all        setup       3.669        3.669      +0.000
   func  fast   all        hold        0.081        0.081      +0.000
   func  fast   into_qe    setup       7.793        7.678      +0.115
   func  fast   into_qe    hold        0.372        0.338      +0.034
   func  fast   out_of_qe  setup       7.963        8.038      -0.075
   func  fast   out_of_qe  hold        0.286        0.234      +0.052
   scan  fast   out_of_qe  setup      26.042       26.102      -0.060

The scan rows not shown have the differences of the func rows of the same
corner. No release was tagged from these views.

Not run on this build: the enq_valid diode distance
(scripts/antenna/boundary_diodes.tcl), the repeatability dump and the
Liberty 0.1.4 probe.
