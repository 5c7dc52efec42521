Release 1.3
===========

Release 1.3 is commit a5d8f0c (tag v1.3). Its products come from the
eleventh clean build (runs/clean_build_11.rst), ``make signoff`` on a clean
checkout of that commit, then these steps on the same checkout and build
folder::

   make views            # hand-off views into build/views
   make views-compare    # goral_qe's model against its netlist at the chip
   signoff run signoff/goral_qe.toml --release -j 4 --out <folder>
   signoff run signoff/goral_chip.toml --release -j 8 --out <folder>

``make views`` and ``make views-compare`` ran after the build (08:10 to
08:14 on the build's day). Both ``--release`` runs ran side by side on
the following day, on the same checkout and build folder, with signoff
1.6d, the command that ran the build's own sign-off: goral_qe from 09:08
to 09:23 (14 min 55 s), goral_chip from 09:08 to 09:55 (47 min 20 s, 22.8
GB at most). Nothing else ran on the machine meanwhile.

Verdicts
--------

::

  SIGNOFF PASS goral_qe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF FAIL goral_chip (not signed off): 28 passed; failed: gatesim, power, ir; not applicable: frozen, rebuilt, faults

The release bars take open items as failures, so goral_chip's three open
rows, the faults of the command in signoff/pending, read FAIL here (power
and ir as ERROR, since their activity run fails), as in releases 1.1 and
1.2. Every other check passed, ``record`` among them: the release runs'
figures equal those that the build's sign-off wrote to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure (``--release`` run)
     - goral_qe
     - goral_chip
   * - setup_slack_ns
     - +0.227
     - +0.245
   * - hold_slack_ns
     - +0.122
     - +0.080
   * - cell_area_um2
     - 276,066
     - 616,181
   * - wire_length_um
     - 953,306
     - 2,617,205
   * - synth_cells
     - 14,534
     - 17,081
   * - timed_endpoints
     - 15,263
     - 24,001

The tool's lines for the three rows, the same as in every run since the
first whole sign-off of the chip (runs/goral_chip_gatesim.rst)::

  ERROR power        0 of 1 items passed, 240 s
        error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
        [   153.365 us] ERROR cell 0 left corrupted: word 0 is 00000000, sent 00000309
  ERROR ir           0 of 1 items passed, 241 s
  FAIL  gatesim      0 of 24 items passed, 640 s
        fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
        [   153.365 us] ERROR cell with unknown tag d9465c7f left

The pending rows that these lines quote are those of the release commit,
which name the tenth build's stand-in figures; the eleventh build's
(97.69 mW, 0.771% on VDD and 0.600% on VSS) are in signoff/pending after
the release.

The release is therefore not signed off: goral_qe is, goral_chip is not,
and only the command's three faults stand between it and SIGNOFF PASS. The
project's stand-ins for them passed in the same build: 24 of 24
gate-level runs on the synthesized and final netlists, and full-load
power of 97.69 mW with static drop of 0.771% on VDD and 0.600% on VSS at
the slow corner. Unlike release 1.2, all twelve of the project's own
checks passed inside the build's make, the area report among them.

Views
-----

``make views`` wrote, for each level, into build/views/goral_chip and
build/views/goral_qe: the GDS (goral_chip with seal ring and fill), the LEF
abstract, Liberty at the slow, typical and fast corners (one corner a
session), the final netlist and the power-connected netlist, the DEF, SPEF
at each corner, and the func and scan SDC (405 MB in all). The views'
first rising-edge clock-to-output arcs start at 1.445 ns (slow), 0.954 ns
(typical) and 0.673 ns (fast) in goral_qe's Liberty, so the fast view
does not carry slow delays. ``make views-compare`` gave boundary
differences of at most +0.210 ns (setup into goral_qe, slow) and +0.104
ns (hold out of goral_qe, slow); doc/integration.rst has the table.

What it changes from release 1.2
--------------------------------

The design files are those of release 1.2; the only change to a build
input is commit d27c024, which counts the SRAM input diodes in the area
report's antenna diode class.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - goral_qe, --release
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed (goral_qe equal byte for byte)
   * - goral_chip, --release
     - SIGNOFF FAIL, 28 passed; failed only gatesim, power, ir
     - SIGNOFF FAIL, 28 passed; failed only gatesim, power, ir
   * - goral_chip setup / hold, sign-off
     - +0.220 / +0.081 ns
     - +0.245 / +0.080 ns
   * - Clock insertion / window, slow, own clock report
     - 3.199 / 0.433 ns
     - 3.158 / 0.468 ns
   * - Own checks inside the make
     - all pass but the area report (its naming of 41 diodes)
     - all twelve pass

goral_chip's routed figures differ from release 1.2's for the reason in
runs/clean_build_11.rst (Repeatability): the tree stage files the same
buffers in an order that follows the process's memory layout, and the
detailed router follows that order.
