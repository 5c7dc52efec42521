Ninth clean build (stopped, resumed, cut off)
=============================================

``make signoff`` ran on a clean checkout of commit fe172e7, with an empty
build folder, from 19:57. It is the first build with goral_qe's input
diodes placed after detailed placement (commits bd7f44e and fe172e7), the
diodes beside far-driven line-slice SRAM inputs (commit 0021b45) and the
own check antenna_strict (commit ace86ea), all from
runs/antenna_strict.rst. It did not finish: goral_chip's routed repair
stopped in its first round, the repair was fixed (commit 5204511) and
resumed on the same databases, and the machine was shut down while
goral_chip's sign-off ran. Its databases and logs were lost with the
machine; the figures below were read from its logs while it ran. The tenth
clean build (runs/clean_build_10.rst) repeats it uninterrupted.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 1,424
   * - goral_qe_views
     - PASS
     - 21
   * - goral_qe_signoff (beside the chip flow)
     - PASS, 28 passed
     - 716
   * - goral_chip_flow
     - FAIL, RSZ-3006 in the routed repair's first round
     - 3,209
   * - goral_chip_eco_resumed (commit 5204511, from the first round)
     - PASS
     - 1,790
   * - hold_buffers, utilization, four_state
     - PASS
     - -
   * - gate_sim and the later steps, goral_chip's sign-off
     - cut off by the shutdown
     - -

goral_qe
--------

goral_qe's input diodes sat 11.6 um from their pins (median) and 35.3 um
at most, and all 109 inputs had one. Its flow ended with setup +0.603 ns
and hold +0.115 ns at the global route's estimate; its sign-off passed with
28 checks, setup +0.227 ns and hold +0.122 ns, and the project's
antenna_strict script on goral_qe's own GDS found no gate over a rule.

Where the chip flow stopped
---------------------------

After the global route and the clock balance, the window was 0.305 ns slow
and 0.207 ns fast, insertion 3.235 ns slow and 1.451 ns fast, setup
+0.123 ns slow and hold +0.063 ns fast at the global route's estimate. The
routed repair's first round ran repair_design on the first extraction and
stopped with error RSZ-3006 on net10834 (the log's exact line was lost
with the machine). net10834 runs 924 um from ``hold10835`` (sg13g2_dlygate4sd3_1), a hold
buffer that the flow's hold repair had put beside the in_data[1] pad, to
the first cell of the tester input delay chain ``in_data_1_scan_hold10601``.
The chain's cells are kept (dont_touch) through the routed repair so that
the repair does not take the designed delay apart; the hold repair released
them, but repair_design and the setup repair did not, so repair_design
found the net's slew over the limit and could not buffer ahead of the kept
cell.

Fix (commit 5204511): flow/goral_chip/eco.tcl releases the kept chain cells
for repair_design and the setup repair too, keeps them again after each,
and stops the round with an error when a repair has changed a chain cell's
master. The ECO stage was then run again from its first round on the same
routed database:

.. list-table::
   :header-rows: 1

   * - Extraction before the pass
     - Setup WNS slow
     - Hold WNS fast
     - Repair
   * - Round 1, functional
     - -0.364 ns (slice 2's word_select[2])
     - -
     - repair_design 30 buffers and 9 resized; setup 2 buffers, 1
       resized, 4 pin swaps; 52 hold buffers (92 new or resized cells)
   * - Round 1, scan
     - -
     - -0.071 ns
     - 4 hold buffers
   * - Round 2, functional
     - +0.220 ns
     - +0.081 ns
     - none: clean, loop stopped
   * - Round 2, scan
     - +17.480 ns
     - +0.098 ns
     - none: clean

No chain cell changed master. Against the eighth build (first extraction
-0.912 ns, round 2 +0.103 ns), the worst path is the same and its margin
after the repair is twice as large.

What this build leaves
----------------------

goral_chip's sign-off and the project's checks after gate_sim did not run
to their end, so this build decides nothing about the chip's verdict or
about antenna_strict on the chip's GDS. It decided the fix of commit
5204511, and it showed the goral_qe side of runs/antenna_strict.rst
working (0 gates over a rule on goral_qe's GDS).

.. image:: clean_build_9.png

The picture is goral_chip's final routed database of the resumed ECO
stage, drawn by flow/goral_chip/picture.py.
