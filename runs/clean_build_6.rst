Sixth clean build
=================

``make signoff`` ran on a clean checkout of commit 4d09a52, with an empty
build folder, from 08:09 on. Against the fifth clean build
(runs/clean_build_5.rst), the routed repair estimates the nets that it
changes from placement and runs rounds until an extraction is clean
(commit 70a360c), and each tester input drives one buffer behind a kept
delay chain (commit 7bd404a). Neither had run in a clean build before.

The build stopped in the chip flow, in the first round's scan pass of the
routed repair:

::

  repair_timing -setup_margin 0.1 -hold_margin 0.08 -repair_tns 100 -skip_buffer_removal -match_cell_footprint -hold -verbose
  [INFO RSZ-0046] Found 29 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.051 |  -0.350 | u_ingress_capture/storage[106]$_DFFE_PP_/D
  [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_pad_s20_in_data4/p2c'.
  Error: eco.tcl, 188 RSZ-3009

Cause: the hold repair adds a buffer ahead of the violating loads of a
driver on the path, and passes over kept loads. The pad net of a tester
input has one load now, the first cell of its kept delay chain, so the
repair was left with no load and stopped. The variant of the fifth build
that judged the kept chains (sh) went only to the global route, where the
scan-mode hold had no miss to repair.

Fix (commit 311ba08): the routed repair releases the kept cells for its
hold repair alone and keeps them again after it. The hold repair only adds
buffers and sizes the ones that it adds (the hold repair resized no cell in
this build's rounds), so the chains stay as built.

The make went on with the steps that follow it, as it does for every
step, and was stopped by hand in the gate-level runs:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,311
   * - goral_qe_views
     - PASS
     - 26
   * - goral_chip_flow
     - FAIL (RSZ-3009 above)
     - 3,493
   * - goral_qe_signoff
     - PASS, 28 passed
     - 694
   * - goral_chip_signoff
     - FAIL, on the unrepaired database without its GDS
     - 219
   * - own checks
     - not judged (stopped)
     - -

Resumed flow
------------

The fix was applied to the build's checkout and the chip flow went on from
the failed pass on the build's databases (run s10 resumed): the scan pass
of round 1, then round 2, then the GDS, in 26 minutes.

.. list-table::
   :header-rows: 1

   * - Extraction before the pass
     - Setup WNS slow
     - Hold WNS fast
     - Repair
   * - Round 1, functional
     - -0.912 ns (slice 2's word_select[2])
     - -0.008 ns
     - 5 buffers, 4 resized, 5 pin swaps (+0.102 ns by estimate); 66 hold buffers
   * - Round 1, scan
     - +17.506 ns
     - -0.051 ns (29 endpoints under the 0.08 ns margin, ingress capture)
     - 4 hold buffers (+0.107 ns by estimate)
   * - Round 2, functional
     - +0.103 ns
     - +0.080 ns
     - none: clean, loop stopped
   * - Round 2, scan
     - +17.507 ns
     - +0.107 ns
     - none: clean

The repair's own estimate and the next extraction agreed to 1 ps at the
binding endpoint.

Sign-off of the resumed databases
---------------------------------

``signoff run signoff/goral_chip.toml`` on the resumed databases (not a
clean build):

::

  SIGNOFF FAIL goral_chip (not signed off): 27 passed; failed: record; open: gatesim, power, ir; not applicable: frozen, rebuilt, faults
  FAIL  record       18 of 19 items passed
          fail setup_slack_ns: 0.10333, recorded as -0.91163 (within 0.193)

Every check that judges the design passed, DRC (0 markers, 72 min) and LVS
among them; gatesim, power and ir stayed open on the command's faults as
in every build. The record check failed because this run compared its
figures with those that the build's own sign-off had written with
``--record`` on the unrepaired database (setup -0.912 ns); a clean build
writes its figures and has no such comparison. Cell area 616,938 um2,
wire 2.62 m, clock-pin slew 97 ps at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth clean build
     - s10 resumed
   * - Setup WNS, func, slow / typical / fast
     - -0.337 / +3.618 / +4.521 ns
     - +0.103 / +3.887 / +4.527 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.149 / +0.123 / +0.080 ns
     - +0.190 / +0.144 / +0.080 ns
   * - Setup WNS, scan, slow; hold, scan, fast
     - +17.436 ns; +0.080 ns
     - +17.507 ns; +0.080 ns
   * - Own flat timing
     - fail (-0.337 ns)
     - pass, 21 of 21 (setup +0.103 ns slow, hold +0.080 ns fast)
   * - Own clock report, window slow / fast
     - 0.519 / 0.307 ns
     - 0.529 / 0.297 ns (pass, 87 checks)

The own flat timing and clock report ran on the resumed databases with the
extraction of this sign-off run; the other own checks did not run on them.

.. image:: s10_resumed.png
