Eleventh clean build
====================

``make signoff`` ran on a clean checkout of commit a5d8f0c, with an empty
build folder, from 04:03 to 08:08 (4 h 05 min, 14,702 s). Against the
tenth clean build (runs/clean_build_10.rst, commit 5204511), the only
change to a build input is commit d27c024, which adds the SRAM input
diodes (``sram_antenna_N``) to the area report's antenna diode class; RTL,
constraints, flow scripts and sign-off configurations are the same files.
Beside the make, only four short OpenROAD sessions ran, writing the DEF
files of the comparison under Repeatability.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,595
   * - goral_qe_views
     - PASS
     - 32
   * - goral_qe_signoff (beside the chip flow)
     - PASS, 28 passed
     - 1,006
   * - goral_chip_flow
     - PASS
     - 6,741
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
     - 2,651
   * - scan_netlists
     - PASS
     - 3
   * - scan_shift
     - PASS
     - 111
   * - power
     - PASS
     - 1,770
   * - area
     - PASS
     - 18
   * - goral_chip_signoff
     - OPEN, 27 passed
     - 5,597
   * - antenna_strict
     - PASS, 0 gate shapes over a rule
     - 1,591
   * - flat_timing (after the sign-off)
     - PASS
     - 68
   * - clock_report (after the sign-off)
     - PASS
     - 87
   * - latency (after the sign-off)
     - PASS
     - 23

Every one of the project's twelve own checks passed, the area report
among them. The make's summary reads ``Goral-QM: NOT SIGNED OFF`` and
the make exits with an error for one reason: goral_chip's sign-off is
OPEN on the three faults of the command in signoff/pending.

After the make, ``make views`` and ``make views-compare`` ran on the
build's databases (08:10 to 08:14); the model against the netlists is in
doc/integration.rst.

Sign-off
--------

::

  SIGNOFF PASS goral_qe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN goral_chip (not signed off): 27 passed; open: gatesim, power, ir; not applicable: frozen, rebuilt, faults, record

goral_chip's gatesim, power and ir failed with the same lines as in every
earlier build: every gate-level run ends with ``ERROR cell with unknown tag
d9465c7f left`` (test=workload, seeds 1 to 3 and ones, on the synthesized
netlist first), and the activity run ends with ``ERROR cell 0 left
corrupted: word 0 is 00000000, sent 00000309``. The rows stay open on the
command's fault, with their stand-ins below, which passed. DRC ran 863
rules and found no marker; LVS passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - goral_qe
     - goral_chip
   * - Setup WNS, func, slow / typical / fast
     - +0.227 / +1.659 / +2.344 ns
     - +0.245 / +3.939 / +4.528 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.293 / +0.186 / +0.122 ns
     - +0.154 / +0.127 / +0.080 ns
   * - Setup WNS, scan, slow and fast; hold, scan, fast
     - +29.718 and +30.857 ns; +0.122 ns
     - +17.479 and +18.801 ns; +0.080 ns
   * - Worst clock-pin slew, typical corner
     - 27.5 ps
     - 76.4 ps
   * - Cell area
     - 276,066 um2
     - 616,181 um2
   * - Synthesized cells
     - 14,534
     - 17,081
   * - Wire, vias
     - 0.95 m, 129,535
     - 2.62 m, 208,816
   * - Mutants caught, all modules and control
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 98.2%, 97.4%
     - 98.9%, 98.2%
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass

goral_chip's worst setup path at the slow corner is now slice 3's SRAM
read data (``g_slice[3].u_slice/u_sram/u_macro/A_DOUT[15]``) to its egress
line register ``g_egress[1].line_q[15]``, at +0.245 ns; the tenth build's
worst, egress fill entry to slice 2's word select, was +0.220 ns there.

Repeatability
-------------

The build inputs were the tenth build's, so this build shows where the
flow repeats itself. Both flows ran with 8 threads, as in the tenth
build.

- goral_qe: the final DEF and the three Liberty views are equal byte for
  byte to the tenth build's (md5sum), and every figure of goral_qe's
  sign-off report is equal.
- goral_chip up to global routing: the detailed placement database
  (3_5_place_dp.odb) is equal byte for byte. The tree and global-route
  databases differ as files, but the DEF written from each (``write_def``,
  date line left out) is equal to the tenth build's, and so is the route
  guide. The global route's clock balance reports the same figures (window
  0.305 ns slow and 0.207 ns fast, insertion 3.235 ns and 1.451 ns, setup
  +0.123 ns, hold +0.063 ns).
- goral_chip from detailed routing: the router's first pass already
  differs (2,623,354 um of wire against 2,623,460 um), and the routed
  design ends with 2,616,776 um and 208,408 vias against 2,616,850 um and
  208,391 vias. From there the routed repair starts from a different
  extraction:

.. list-table::
   :header-rows: 1

   * - Extraction before the pass
     - Tenth build
     - This build
   * - Round 1, functional: setup slow, hold fast
     - -0.364 ns (TNS -0.364 ns, 7 endpoints); +0.045 ns
     - -0.369 ns (TNS -0.944 ns, 11 endpoints); +0.044 ns
   * - Round 1, functional repair
     - repair_design 30 buffers, 9 resized; setup 2 buffers, 1 resized,
       4 pin swaps; 52 hold buffers
     - repair_design 31 buffers, 7 resized; setup 2 buffers, 1 resized,
       4 pin swaps; 56 hold buffers (95 new or resized cells)
   * - Round 1, scan: hold fast, repair
     - -0.071 ns; 4 hold buffers
     - -0.052 ns; 4 hold buffers
   * - Round 2, functional: setup slow, hold fast
     - +0.220 ns; +0.081 ns (clean, loop stopped)
     - +0.245 ns; +0.080 ns (clean, loop stopped)
   * - Round 2, scan: hold fast
     - +0.098 ns (clean)
     - +0.122 ns (clean)

The run-to-run difference of the routed repair, listed as unexplained
since the sixth to eighth builds, therefore enters before detailed
routing, though the DEF and route guides are the same. Runs after the
build found where:

- The detailed router repeats itself. ``make do-5_2_route`` (8 threads,
  1,132 s) on a copy of this build's own global-route database gave the
  same wire length in every pass, the same 9 diodes and 208,408 vias, and
  a 5_2_route.odb equal byte for byte to the build's.
- The tree stage's databases hold the same instances at the same places
  and with the same names, and the same nets, pins and guides, but not in
  the same order. Dumped by scripts/repeat/db_dump.py (instances with
  master, place and status; nets with type, rule, pins and guides), the
  tenth and eleventh builds' 4_1_cts.odb differ only in the order of
  lists: 44 places of the instance list, all tree buffers (the
  clock_fanout splits, the pocket region drivers and some clkbuf cells),
  and 32 of the net list. Sorted, the dumps are equal, and each net's
  pins stand in the same order. The two stages' logs are equal but for
  times and paths.
- ``make do-4_1_cts`` ran four times on a copy of this build's placed
  database, at 4 threads: two runs under ``setarch -R`` (address space
  randomization off) wrote 4_1_cts.odb files equal byte for byte; two runs
  without it wrote files that differ from each other, again only in the
  order of the lists (6 places of the instance list and 6 of the net
  list).

- A fifth run under ``setarch -R``, from a checkout of the same commit in
  a folder with a longer name, wrote yet another order (55 places of the
  instance list and 43 of the net list against the first two runs), with
  the same sorted contents.

So the order in which the tree stage files its buffers follows the
process's memory layout, which changes with address randomization and
with the run's environment (here the checkout's folder), and the router,
which follows the database's order, then routes the same design
differently. Turning randomization off would repeat a build only in the
same folder and environment, so the flow has not been changed; no
ordering step of the flow's own was tried. The variation moved
goral_chip's sign-off setup margin by 0.025 ns between the tenth and
eleventh builds, and by up to 0.063 ns at the first extraction of the
sixth to eighth.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Flat timing, func setup slow and hold fast
     - +0.228 ns (goral_qe's accounting path, u_qe/u_accounting/occupancy[6])
       and +0.080 ns; func setup fast +4.529 ns, hold slow +0.154 ns; scan
       setup +17.479 ns slow, scan hold fast +0.080 ns (pass)
   * - Clock insertion, slow and fast
     - 3.158 ns and 1.454 ns (line slice 0), limit 3.5 ns (pass)
   * - Clock window, slow and fast
     - 0.468 ns (out_clk pad input at 2.769 ns to goral_qe's circuit SRAM
       at 3.238 ns with its internal delay) and 0.267 ns, limit 0.6 ns
       (pass); 1.049 ns and 0.480 ns with the out_clk divider's own clock
       pin
   * - Latency
     - 21 cycles at both corners, limit 24 (pass)
   * - Utilization, placed and routed
     - 52.6% and 55.6% (pass)
   * - Hold buffers, goral_chip and goral_qe
     - 1.44% (540 cells) and 0.61% (pass)
   * - Four-state reset run
     - 19 of 19 (pass)
   * - Gate-level runs
     - 24 of 24 (pass)
   * - Scan shift
     - 8 chains, 7,243 flops (pass)
   * - Power and static drop, slow corner
     - 97.69 mW for the chip with goral_qe's 15.37 mW; static drop VDD
       0.771% and VSS 0.600% (goral_chip), 0.415% and 0.159% (goral_qe)
       (pass)
   * - Antenna ratios with diodes counted per layer, chip GDS
     - 0 gate shapes over a rule (pass)
   * - Area report
     - pass; the routed chip reads 55.58% against the floorplan's 52.26%

The views were read once more against the corrected guidance that each
corner's timing view of a partition be written in a session of its own:
``make qe-views`` runs flow/goral_qe/views.tcl once per corner with
CORNERS set to that corner alone. In the views of this build, the first
rising-edge arc's cell_rise table of each view starts at 1.445 ns (slow), 0.954 ns (typical) and 0.673 ns (fast), so the
fast view does not carry slow delays.

.. image:: clean_build_11.png

The picture is goral_chip's final routed database, drawn by
flow/goral_chip/picture.py; at this size it equals the tenth build's
picture byte for byte.
