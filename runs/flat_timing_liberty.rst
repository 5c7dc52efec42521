Flat timing and the cell Liberty revision
=========================================

On goral_chip variant s5leaf (the second clean build's routed chip, finished
with the clock leaf stage; runs/clean_build_2.rst), the project's flat timing
check failed where sign-off passed, on one path:

::

   CHECK setup func/slow_1p08V_125C: FAIL, WNS -0.126 ns, TNS -0.126 ns, 1 failing endpoints
   sign-off (timing, func, slow_1p08V_125C): setup +0.041589 ns at the same endpoint,
   g_slice[2].u_slice/word_select[2]$_DFF_P_/D from u_egress/fill_entry[3]$_DFF_PN0_/Q

Cause
-----

Three sessions of sta were run on the same routed netlist and sign-off's
slow-corner SPEF, with the chip's functional SDC, propagated clocks and
on-chip variation, reporting the path to that endpoint:

.. list-table::
   :header-rows: 1

   * - Session
     - Cell Liberty
     - Data arrival (ns)
     - Required (ns)
     - Slack (ns)
   * - goral_chip netlist with goral_qe's slow view
     - platform, revision 0.1.3
     - 11.933
     - 11.974
     - +0.042
   * - the same
     - kit's libs.ref, revision 0.1.4
     - 12.102
     - 11.976
     - -0.126
   * - flat check before the change (both levels' netlists)
     - kit's libs.ref, revision 0.1.4
     - 12.074
     - 11.948
     - -0.126

The flow (ORFS's platform files) and sign-off read the standard cells from
the platform's Liberty, revision 0.1.3. The project's timing scripts
(scripts/signoff/inputs.py, and scripts/views/corners.tcl for the hand-off
views' comparison) read the kit's libs.ref copy, revision 0.1.4. The
revisions differ in 7,066 diff lines; among them, 0.1.4 gives each input pin
a capacitance range (for example 2.38 to 2.69 fF on a rising input where
0.1.3 has 2.56 fF at both ends), which on-chip-variation analysis reads as a
larger load on late paths and a smaller one on early paths. Along this path
of 20 logic levels every stage is 3 to 15 ps slower with 0.1.4 (the
nor3_2 stages into the slice by 9 to 12 ps), the launch clock is 27 ps later
and the capture clock 29 ps earlier. Flat against hierarchical timing is
therefore not what differed: with the same Liberty both give +0.042 ns.

Fix
---

Commit aac8680: the project's timing scripts read the cell Liberty from the
platform folder under FLOW_HOME, as the flow and sign-off do; pad and SRAM
Liberty stay the kit's (the SRAM files of both folders differ only in how one
capacitance limit is written).

.. list-table::
   :header-rows: 1

   * - Own check on s5leaf
     - Kit's revision 0.1.4 (before)
     - Platform's revision 0.1.3 (after)
   * - flat timing, func setup slow
     - -0.126 ns, FAIL
     - +0.042 ns, PASS
   * - flat timing, hold slow / fast
     - +0.209 / +0.045 ns
     - +0.253 / +0.081 ns
   * - flat timing, scan setup slow
     - +17.396 ns
     - +17.427 ns
   * - clock report, insertion slow / fast
     - 3.877 / 1.874 ns
     - 3.848 / 1.851 ns
   * - clock report, window slow / fast
     - 1.801 / 0.952 ns
     - 1.786 / 0.938 ns
   * - latency
     - 21 cycles
     - 21 cycles

With 0.1.3 the flat check equals sign-off on setup (+0.042 ns) and on hold
at the fast corner (+0.081 ns against sign-off's +0.0808 ns).

Weakness that stays
-------------------

The chip is implemented and signed off against revision 0.1.3. Against the
kit's revision 0.1.4 the same routed chip misses setup by 0.126 ns at one
endpoint (the egress fill pointer into line slice 2's word select) and holds
+0.045 ns at the fast corner. The margin of this path (+0.042 ns) is smaller
than the difference between the two revisions (0.168 ns on it). A move to
revision 0.1.4 needs the flow's repair to be run against it.

The flat rows come from scripts/signoff/flat_timing.py. The two
hierarchical sessions were one-off sta scripts (the chip netlist that the
flat check exports, goral_qe's slow view, sign-off's SPEF, the functional
SDC, then report_checks -to the endpoint) and are not committed.
