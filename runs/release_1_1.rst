Release 1.1
===========

Release 1.1 is commit bb80aa1 (tag v1.1). Its products come from the
eighth clean build (runs/clean_build_8.rst), ``make signoff`` on a clean
checkout of that commit, then these steps on the same checkout and build
folder::

   make views            # hand-off views into build/views
   make views-compare    # goral_qe's model against its netlist at the chip
   signoff run signoff/goral_qe.toml --release --out <folder>
   signoff run signoff/goral_chip.toml --release --out <folder>

goral_qe's ``--release`` run began when the build's goral_qe sign-off had
ended and ran beside the chip flow (14:58 to 15:08). goral_chip's began when
the make had ended and ran alone but for ``make views`` and ``make
views-compare`` (17:27 to 18:12).

Verdicts
--------

::

  SIGNOFF PASS goral_qe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF FAIL goral_chip (not signed off): 28 passed; failed: gatesim, power, ir; not applicable: frozen, rebuilt, faults

The release bars take open items as failures, so goral_chip's three open
rows, the faults of the command in signoff/pending, read FAIL here (power
and ir as ERROR, since their activity run fails). Every other check passed,
``record`` among them: the release run's figures equal those that the
build's sign-off wrote to runs/signoff.csv (setup +0.103 ns, hold +0.080 ns,
cell area 616,938 um2, wire 2.62 m). The tool's lines::

  FAIL  gatesim      0 of 24 items passed, 402 s
        fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
        [   153.365 us] ERROR cell with unknown tag d9465c7f left
  ERROR power        0 of 1 items passed, 268 s
        error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
        [   153.365 us] ERROR cell 0 left corrupted: word 0 is 00000000, sent 00000309
  ERROR ir           0 of 1 items passed, 268 s

The release is therefore not signed off: goral_qe is, goral_chip is not,
and only the command's three faults stand between it and SIGNOFF PASS. The
project's stand-ins for them pass in the same build: 24 of 24 gate-level
runs on the synthesized and final netlists, and full-load power of 97.67
mW with static drop of 0.770% on VDD and 0.599% on VSS at the slow corner.

Views
-----

``make views`` wrote, for each level, into build/views/goral_chip and
build/views/goral_qe: the GDS (goral_chip with seal ring and fill), the LEF
abstract, Liberty at the slow, typical and fast corners (one corner a
session), the final netlist and the power-connected netlist, the DEF, SPEF
at each corner, and the func and scan SDC (405 MB in all).
``make views-compare`` gave the same whole-chip worst slack in the model
and netlist sessions in every mode and corner, and boundary differences of
at most +0.182 ns (setup into goral_qe, slow) and +0.101 ns (hold out of
goral_qe, slow); doc/integration.rst has the table.

What it changes from release 1.0
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - goral_qe, --release
     - SIGNOFF FAIL, 28 passed (mutants)
     - SIGNOFF PASS, 29 passed
   * - goral_chip, --release
     - SIGNOFF FAIL, 22 passed
     - SIGNOFF FAIL, 28 passed; failed only gatesim, power, ir
   * - goral_chip setup, slow, sign-off
     - -0.414 ns (the build; +0.066 ns on variant r1eco)
     - +0.103 ns
   * - Clock insertion / window, slow, own clock report
     - 3.890 / 1.816 ns (r1eco)
     - 3.296 / 0.529 ns
   * - Own checks inside the make
     - area report and the run items failed
     - all twelve pass
