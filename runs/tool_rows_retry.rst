The command's three open rows tried again
=========================================

goral_chip's rows gatesim, power and ir stay open on a fault of the
sign-off command (signoff/pending, runs/goral_chip_gatesim.rst). They were
run again with the installed command, signoff 1.6d, on the eighth clean
build's databases (commit bb80aa1, runs/clean_build_8.rst)::

   signoff run signoff/goral_chip.toml --only gatesim,power,ir -j 8 --out .../s12_tool_retry

The run took 2 min 46 s and ended SIGNOFF PARTIAL with all three open, exactly
as before::

   OPEN  power        0 of 1 items passed, 84 s
         error run: the workload test=workload fails on the final netlist: BENCH FAIL,
         after: [   153.365 us] ERROR cell 0 left corrupted: word 0 is 00000000, sent 00000309
   OPEN  ir           0 of 1 items passed, 84 s
   OPEN  gatesim      0 of 24 items passed, 166 s
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL,
         after: [   153.365 us] ERROR cell with unknown tag d9465c7f left

Every one of the 24 gate-level items fails with a cell that leaves with an
unknown tag or does not leave, as in every run since the first. The log of
``test=errors`` shows the same lines from 89 us on (its first line, at
0 us, is only the run's header). The cause stays the one traced in
runs/goral_chip_gatesim.rst: in the command's zero-delay Verilator run the
line slices' gated clocks update after the clk_core registers have moved.
The rows, their reasons and their stand-ins are unchanged.

The command's closing guide now says to write a partition's timing view
for each corner in a session of its own. The flow already does: ``make
qe-views`` runs flow/goral_qe/views.tcl once for each of slow, fast and
typical, with that corner alone loaded, and ``make views`` writes each
level's Liberty in a session per corner (flow/views.mk). On the eighth
build the views' worst clock-to-output arcs differ as they should: 2.03 ns
slow, 1.33 ns typical and 0.91 ns fast (the first value of each output's
cell_rise table, read from the three files).
