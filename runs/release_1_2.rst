Release 1.2
===========

Release 1.2 is commit 5204511 (tag v1.2). Its products come from the
tenth clean build (runs/clean_build_10.rst), ``make signoff`` on a clean
checkout of that commit, then these steps on the same checkout and build
folder::

   make views            # hand-off views into build/views
   make views-compare    # goral_qe's model against its netlist at the chip
   signoff run signoff/goral_qe.toml --release -j 4 --out <folder>
   signoff run signoff/goral_chip.toml --release -j 8 --out <folder>

goral_qe's ``--release`` run began when the build's goral_qe sign-off had
ended and ran beside the chip flow (23:28 to 23:42). ``make views`` and
``make views-compare`` ran during the build's own checks (02:26 to 02:31).
goral_chip's ``--release`` run began when the build's own sign-off of
goral_chip had ended (02:44 to 03:32, 2,881 s), beside the build's last own checks.

Verdicts
--------

::

  SIGNOFF PASS goral_qe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF FAIL goral_chip (not signed off): 28 passed; failed: gatesim, power, ir; not applicable: frozen, rebuilt, faults

The release bars take open items as failures, so goral_chip's three open
rows, the faults of the command in signoff/pending, read FAIL here (power
and ir as ERROR, since their activity run fails), as in release 1.1. Every
other check passed, ``record`` among them: the release run's figures equal
those that the build's sign-off wrote to runs/signoff.csv (setup
+0.220 ns, hold +0.081 ns, cell area 616,114 um2, wire 2.62 m). The tool's
lines::

  FAIL  gatesim      0 of 24 items passed, 704 s
        fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
        [   153.365 us] ERROR cell with unknown tag d9465c7f left
  ERROR power        0 of 1 items passed, 250 s
  ERROR ir           0 of 1 items passed, 250 s

The release is therefore not signed off: goral_qe is, goral_chip is not,
and only the command's three faults stand between it and SIGNOFF PASS. The
project's stand-ins for them pass in the same build: 24 of 24 gate-level
runs on the synthesized and final netlists, and full-load power of 97.70
mW with static drop of 0.771% on VDD and 0.600% on VSS at the slow corner.
The build's area report failed on its own naming of 41 diodes; it is a
report of the project's, not a limit, and passes on the same databases
with commit d27c024, which is not in the release.

Views
-----

``make views`` wrote, for each level, into build/views/goral_chip and
build/views/goral_qe: the GDS (goral_chip with seal ring and fill), the LEF
abstract, Liberty at the slow, typical and fast corners (one corner a
session), the final netlist and the power-connected netlist, the DEF, SPEF
at each corner, and the func and scan SDC (405 MB in all).
``make views-compare`` gave the same whole-chip worst slack in the model
and netlist sessions in every mode and corner, and boundary differences of
at most +0.212 ns (setup into goral_qe, slow) and +0.106 ns (hold out of
goral_qe, slow); doc/integration.rst has the table.

What it changes from release 1.1
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - goral_qe, --release
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - goral_chip, --release
     - SIGNOFF FAIL, 28 passed; failed only gatesim, power, ir
     - SIGNOFF FAIL, 28 passed; failed only gatesim, power, ir
   * - Gates over an antenna rule with diodes counted per layer, chip GDS
     - 11 (22 gate shapes; runs/antenna_strict.rst)
     - 0
   * - goral_chip setup, slow, sign-off
     - +0.103 ns
     - +0.220 ns
   * - goral_qe setup, slow, sign-off
     - +0.394 ns
     - +0.227 ns
   * - Clock insertion / window, slow, own clock report
     - 3.296 / 0.529 ns
     - 3.199 / 0.433 ns
   * - Own checks inside the make
     - all pass
     - all pass but the area report, which failed on its own naming of
       41 new diodes (fixed in d27c024, passes by hand on this build)

Release 1.1's chip GDS has the eleven input gates over the antenna rule
that runs/antenna_strict.rst found; release 1.2 replaces it.
