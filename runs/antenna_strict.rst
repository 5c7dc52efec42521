Antenna ratios with diodes counted per layer
============================================

Sign-off's antenna check and the kit's antenna deck (run inside sign-off's
DRC) passed on every clean build. The kit's deck credits a net with a
diode, or a driver's drain, on every layer once any layer joins it. A wire
that reaches a gate ahead of its driver then passes, although it charges
the gate alone while its own layer is etched. This happens where the chip's
wire lands on an input pin of goral_qe or of an SRAM, whose abstracts the
router sees without the gates behind them. This record runs the kit's deck
with a diode counted on a layer only when the layers up to it join the
diode to the gate, on the eighth clean build (commit bb80aa1,
runs/clean_build_8.rst), traces the markers to their cause, and gives the
flow's fix and the project's new check.

Probe on the eighth clean build
-------------------------------

The deck was edited at run time (three expressions of the kit's
``antenna.drc``, written to a scratch folder) and run with KLayout on the
chip's GDS with seal ring and fill (``goral_chip.gds``, top cell goral_chip,
six threads, 23 min 15 s, 2.9 GB) and on goral_qe's own GDS (four threads,
14 min). goral_qe alone gave no marker. The chip gave 88 markers: 22 gate
shapes (the n and p halves of 11 input gates), each over the limit of 200 on
Metal4 and every layer above it (rules Ant.b_Metal4 to Ant.b_TopMetal2).

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - Cumulative ratio (limit 200)
   * - goral_qe hold7665 (sg13g2_dlygate4sd3_1)
     - input enq_addr[0]
     - 510.6
   * - goral_qe hold7662
     - input enq_addr[3]
     - 500.7
   * - goral_qe hold7685
     - input ctl_addr[3]
     - 453.2
   * - goral_qe hold7655
     - input enq_circuit[6]
     - 445.5
   * - goral_qe hold7734
     - input ctl_wdata[34]
     - 337.3
   * - goral_qe hold7723
     - input ctl_wdata[19]
     - 284.3
   * - goral_qe hold7646
     - input enq_circuit[9]
     - 251.7
   * - goral_chip g_slice[1] SRAM
     - A_MEN (see below)
     - 241.8
   * - goral_qe hold7648
     - input ctl_addr[10]
     - 240.4
   * - goral_qe hold7638
     - input enq_circuit[8]
     - 206.6
   * - goral_qe hold7695
     - input enq_valid
     - 205.9

The goral_qe gates were found by placing the markers' coordinates in
goral_qe's final database: each is the hold buffer that sits at an input
pin on goral_qe's west edge, 5 to 20 um inside. The ratio is small up to
Metal3 (6 to 161) and jumps on Metal4, which is the chip's wire: the
control bus runs along goral_qe's west edge on Metal4 and drops to the
Metal3 pins.

Each of those inputs has its diode (``enq_addr_0_antenna`` and so on), but
flow/goral_qe/route.tcl placed the diodes before the global route, after
the tree's hold repair had filled the band along the pins with 103 hold
buffers. The legalizer put 97 of the 109 diodes more than 30 um from their
pins, up to 142 um, and the router joined them through Metal5. On Metal4
and below the diode is then not on the gate's net.

The SRAM marker lies under the pins A_CLK, A_BIST_MEN and A_MEN of slice 1's
SRAM (mirrored, pins on its north edge). The marker names no net. Of the
three, only A_MEN has a far driver (179 um against 12 and 24 um), so the
record takes the marker to be A_MEN. Up to Metal3 its ratio is already 62:
the SRAM's own wiring from the pin to the gate, which its LEF gives as
1.8 um2 of partial metal on Metal2, is about 12 um2 in the GDS. check_antennas
in the flow reads the LEF, so it passed a net that the GDS puts at 242.

Fix in the flow
---------------

- goral_qe (commits bd7f44e and fe172e7): the input diodes are placed in
  the detailed placement step's hook (flow/goral_qe/guard.tcl), before the
  tree and its hold repair, legalized, and fixed. Run on the eighth build's
  ``3_4_place_resized.odb`` with the new hook, they sat 11.6 um from the pin
  (median) and 35.3 um at most, and the tree's hold repair then placed its
  104 buffers round them. The clock port's diode stays where it was, placed
  after the tree in flow/goral_qe/route.tcl (commit fe172e7). In the first
  form (bd7f44e) it too was placed before the tree. A clean build of commit
  0021b45, stopped after goral_qe's flow (1,317 s), showed what that does:
  the tree builder took the diode for a clock sink and moved it to the leaf
  net ``clknet_1_0__leaf_clk_core``, and the clk_core port kept no diode.
  The tree step run by hand in that form on the eighth build's placement
  put the flops' slow arrivals at 1.211 to 1.242 ns, against 1.078 to
  1.121 ns in the eighth build. With the clock port left for later, the
  same steps gave 1.087 to 1.118 ns.
- goral_chip (commit 0021b45): flow/goral_chip/route.tcl puts a diode beside
  each line-slice SRAM input whose driver lies more than 100 um away. On the
  eighth build's ``4_cts.odb`` that is 37 inputs (36 address bits and one
  A_MEN), and the legalized diodes sat 13 to 34 um from their pins.

The fix adds no rule of its own and changes no limit; whether it works is
read from the ninth clean build's GDS below.

The project's check
-------------------

``scripts/signoff/antenna_strict.py`` makes the same three edits to the
kit's deck at run time and fails when the deck no longer holds each text
once. It runs KLayout with a time-out, fails when the run stops, writes no
report or lacks any of the rules Ant.b_Metal1 to Ant.b_TopMetal2, and
fails when any gate is over a rule, with the worst ratio. It runs on the
chip's GDS, which holds goral_qe's, as the own check ``antenna_strict`` of
``make signoff`` from commit ace86ea on.

Case ``unguarded_inputs.py`` (tests/cases/signoff) takes every placement of
sg13g2_antennanp out of goral_qe's GDS. On the eighth build's goral_qe GDS::

   good input: CHECK goral_qe: pass, 0 gate shapes over a rule
   bad input:  CHECK goral_qe: FAIL, 88 gate shapes over a rule (a gate's n and p halves count apart),
               worst cumulative ratio 366.7

The probe above was run by hand with the same edits; the check's first run
on a chip GDS is the ninth clean build's.

Ninth clean build
-----------------

The ninth clean build (commit fe172e7, runs/clean_build_9.rst) placed
goral_qe's diodes 11.6 um from their pins (median), 35.3 um at most, with
all 109 inputs guarded, and the script found no gate over a rule on
goral_qe's GDS. goral_chip's flow stopped in its routed repair, was resumed,
and the machine was shut down during goral_chip's sign-off, before the
check ran on the chip's GDS. The chip's result is the tenth clean build's
(runs/clean_build_10.rst).


Tenth clean build
-----------------

The tenth clean build (commit 5204511, runs/clean_build_10.rst) ran the
check as its own step antenna_strict on the chip's GDS, four threads,
1,682 s::

   CHECK report: pass, .../antenna_strict/goral_chip/goral_chip.lyrdb, 31 rules
   CHECK goral_chip: pass, 0 gate shapes over a rule (a gate's n and p halves count apart)
   antenna_strict: PASS, 4 checks passed

.. list-table::
   :header-rows: 1

   * - Chip GDS
     - Gate shapes over a rule
     - Worst cumulative ratio
   * - Eighth clean build (bb80aa1), probe by hand
     - 22 (11 gates)
     - 510.6
   * - Tenth clean build (5204511), own check in the make
     - 0
     - under 200 on every layer

The chip flow's log reads 204 diodes at goral_qe's boundary and 41 beside
far-driven line-slice SRAM inputs; sign-off's own
antenna check and DRC passed as before.
