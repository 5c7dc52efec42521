Runs
====

Each row is one run that decided something. Slack is at slow_1p08V_125C
for setup and at the corner named for hold, with the parasitics of the stage
reached. A dash means that the stage did not produce the figure. The record
of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - goral_qe_place_trial
     - 74b2b2c (RTL), 7cb761e (flow)
     - goral_qe
     - detailed placement
     - 0.464
     - 0.000
     - -0.113 slow, before repair
     - -
     - -
     - 248,174
   * - goral_chip_place_trial, first
     - 5eb89db (RTL), e19eff9 (flow)
     - goral_chip
     - detailed placement
     - -0.464
     - -3.773
     - -0.428 slow, before repair
     - -
     - -
     - 487,284
   * - goral_chip_place_trial, m1
     - 5a07cc7
     - goral_chip
     - detailed placement
     - 0.108
     - 0.000
     - -0.437 slow, before repair
     - -
     - -
     - 487,145
   * - own_checks_first_run
     - 9619db5 (checks), earlier databases
     - both, flat
     - clock tree (goral_chip), global route (goral_qe)
     - 0.238, estimate
     - 0.000
     - -2.738 slow, -1.415 fast, estimates
     - -
     - -
     - 855,072 (both levels)
   * - scan_stitch_place, goral_qe
     - cdded6d (RTL), fc34afc (flow), 13a0057 (scan)
     - goral_qe
     - global route
     - 0.099
     - 0.000
     - 0.125
     - 0
     - -
     - 269,555
   * - scan_stitch_place, goral_chip
     - cdded6d (RTL), uncommitted chip flow, 13a0057 (scan)
     - goral_chip
     - detailed placement
     - -0.158
     - -0.178
     - -0.439 slow, before repair
     - -
     - -
     - 486,765
   * - goral_qe_route, run 5
     - c8540ab (RTL), d513c41 (flow)
     - goral_qe
     - sign-off (GDS, SIGNOFF OPEN on mutants)
     - 0.515, sign-off
     - 0.000
     - 0.099 fast, sign-off
     - 0
     - 0
     - 273,459
   * - goral_chip_route, first pass
     - e2f9126 (flow), c8540ab (RTL)
     - goral_chip
     - detailed route and fill, GDS without seal ring
     - not read after routing
     - not read
     - not read
     - 0 after the clock-net fix
     - 0 router markers
     - -
   * - goral_chip_gatesim
     - c8540ab (RTL of the final2 netlists), goral_qe run 5
     - both, gate level
     - gate-level runs on synthesized and final netlists
     - -
     - -
     - -
     - -
     - -
     - -
   * - goral_qe sign-off, signoff 1.6d
     - c8540ab (RTL), d513c41 (flow), routed run 5
     - goral_qe
     - sign-off (SIGNOFF OPEN on mutants, 28 checks passed)
     - 0.515, sign-off
     - 0.000
     - 0.099 fast, sign-off
     - 0
     - 0
     - 273,459
   * - goral_chip_close, placed
     - c02f03a (RTL), 98cb434 (flow)
     - goral_chip
     - clock tree, placement parasitics
     - no miss of the 0.10 ns margin
     - 0.000
     - 0.080 after repair, both corners
     - -
     - -
     - 589,787
   * - goral_chip_close, routed
     - c02f03a (RTL), 41f7b69 (flow)
     - goral_chip
     - routed repair, GDS with seal ring and fill, sign-off
     - -2.017, sign-off
     - -30.67
     - pass in func mode, -0.302 fast in scan mode, sign-off
     - 0 (global route)
     - 0 router markers, deck figures in the record
     - 597,999
   * - goral_chip_repair, first global route
     - 0075cd2 (RTL), 11c58ab (flow)
     - goral_chip
     - global route, stopped
     - -
     - -
     - -
     - 43 after 60 rounds, at the gap between CB6 and goral_qe
     - -
     - -
   * - goral_chip_repair, base
     - 0075cd2 (RTL), 3b1ee05 (flow)
     - goral_chip
     - routed repair, GDS; sign-off stopped before drc and lvs
     - 0.139, flow report; met at sign-off
     - 0.000
     - 0.055 fast in func mode, flow report; -0.711 slow in scan mode, sign-off
     - 0 (global route)
     - 0 router markers; 4 trunk nets open at sign-off
     - 608,591
   * - goral_chip_repair, eco2
     - 0075cd2 (RTL), 59e753a (routed repair), ead9235 (fill)
     - goral_chip
     - second routed repair, GDS with seal ring and fill, sign-off
     - 0.213, flow report; met at sign-off
     - 0.000
     - 0.081 fast in func mode, flow report; -0.086 fast in scan mode, sign-off
     - 0 (global route)
     - 0 router markers, 0 DRC markers at sign-off
     - 608,965
   * - wire_model
     - 0075cd2 (RTL), eco2 database; goral_qe base
     - goral_chip and goral_qe
     - global-route estimate against sign-off's extraction, no flow run
     - 0.319 estimate against 0.212 sign-off (goral_chip); 0.470 against 0.515 (goral_qe)
     - 0.000
     - 0.055 fast estimate against 0.081 sign-off (goral_chip)
     - -
     - -
     - -
   * - area_by_stage
     - 0075cd2 (RTL), databases of goral_chip_repair base and eco2, goral_qe base
     - both
     - every stage read to 6_final, no flow run
     - -
     - -
     - -
     - -
     - -
     - 608,965 (goral_chip eco2), 272,670 (goral_qe)
   * - power_full_load
     - 0075cd2 (RTL), eco2 and goral_qe base databases, scripts of adf1371
     - both
     - workload on the final netlists, SAIF, power and static drop at the slow corner
     - -
     - -
     - -
     - -
     - -
     - -
   * - goral_chip_closure_trial, s4
     - 0075cd2 (RTL), flow of 5d3dd8e before it was committed
     - goral_chip
     - routed, functional routed repair; scan-mode repair stopped
     - -0.165, routed flow report before the repair
     - -0.165
     - -0.364 fast in func mode (out_data[19]), routed flow report; -2.685 slow in scan mode, before the scan repair
     - 0 (global route)
     - 0 router markers
     - 609,419
   * - goral_chip_closure_trial, s4b
     - 0075cd2 (RTL), s4's tree, leaf-by-leaf balance
     - goral_chip
     - global route with the balance, rejected
     - -0.412, estimate
     - not read
     - -0.275 slow, -0.170 fast, estimates
     - 0
     - -
     - 618,438
   * - release_1_0, base
     - 5d3dd8e (flows), 5a4bda6 (pending list)
     - goral_chip and goral_qe
     - make signoff from a clean checkout; chip sign-off ended by the kernel for lack of memory, --release run complete
     - -0.414 (chip, sign-off); +0.394 (goral_qe)
     - -1.846 (chip)
     - -0.002 fast in scan mode (chip); +0.098 fast (goral_qe)
     - 0 (global route)
     - 0 markers, LVS pass (both levels)
     - 622,223 (chip), 275,246 (goral_qe)
   * - release_1_0, r1eco
     - 8296017 (routed repair) on the base build
     - goral_chip
     - routed repair again, GDS with seal ring and fill, whole sign-off with --record
     - +0.066
     - 0.000
     - +0.081 fast
     - -
     - 0 markers, LVS pass
     - 622,386
   * - goral_chip_clock_leaf, s5a
     - 8a65eab with the channel test in balance.tcl, on the release 1.0 placement
     - goral_chip
     - global route, stopped
     - +0.155 (before the global-route rebalance)
     - -
     - -0.266 slow, before the global-route rebalance
     - -
     - -
     - -
   * - goral_chip_clock_leaf, r1clk2
     - 1fc3fb4 (clock leaf stage) on variant r1eco, one round of the routed repair
     - goral_chip
     - clock leaf repeaters and routed repair; sign-off clocks, slack and electrical only
     - +0.004
     - 0.000
     - +0.081 fast
     - -
     - -
     - -
   * - clean_build_2, base
     - 8a65eab
     - goral_chip and goral_qe
     - make signoff from a clean checkout, routed repair twice; both levels signed off, own checks
     - +0.066 (chip); +0.394 (goral_qe)
     - 0.000
     - +0.081 fast (chip); +0.098 fast (goral_qe)
     - 0 (global route)
     - 0 markers, LVS pass (both levels)
     - 622,386 (chip), 275,246 (goral_qe)
   * - clean_build_2, goral_qe at 1fc3fb4
     - 1fc3fb4 (testbench of c0a6bdf) on the base databases
     - goral_qe
     - sign-off again, and with --release: SIGNOFF PASS
     - +0.394
     - 0.000
     - +0.098 fast
     - -
     - 0 markers, LVS pass
     - 275,246
   * - clean_build_2, s5leaf
     - 1fc3fb4 (clock leaf stage and routed repair) on the base routed database
     - goral_chip
     - clock leaf repeaters, routed repair twice, GDS with seal ring and fill, whole sign-off with --record
     - +0.042
     - 0.000
     - +0.081 fast
     - -
     - 0 markers, LVS pass
     - 622,468
   * - flat_timing_liberty
     - aac8680 (own timing checks on the platform's cell Liberty), on variant s5leaf
     - both levels, flat
     - own flat timing, clock report and latency again, no flow step
     - +0.042 (was -0.126 on the kit's revision 0.1.4)
     - 0.000
     - +0.081 fast (was +0.045)
     - -
     - -
     - -
   * - goral_chip_area_recovery, s6rec
     - 59af000 (make chip-recover) on a copy of s5leaf
     - goral_chip
     - recovery resizing on the extraction, stopped before detailed route
     - +0.021 (flow's timer)
     - 0.000
     - +0.081 fast
     - -
     - -
     - 0.3% of the design area less, 346 slew misses, rejected
   * - clean_build_3, goral_qe
     - aac8680 (make signoff on a clean checkout)
     - goral_qe
     - whole flow and sign-off with --record: SIGNOFF PASS, 28 passed; --release PASS, 29 passed
     - +0.394
     - 0.000
     - +0.098 fast
     - -
     - 0 markers, LVS pass
     - 275,246
   * - clean_build_3, goral_chip
     - aac8680 (make signoff on a clean checkout)
     - goral_chip
     - whole flow with clock leaf stage and two repair rounds, GDS, sign-off with --record: SIGNOFF OPEN, 27 passed, open gatesim, power, ir (tool faults); own checks all pass but the clock report
     - +0.042
     - 0.000
     - +0.081 fast
     - -
     - 0 markers, LVS pass
     - 622,468
   * - goral_chip_clock_regions, trial a
     - b85fe74 with the pocket's tree (not committed alone)
     - goral_chip
     - global route on the third clean build's placement: flops 3.048 to 3.879 ns after the rebalance (slow)
     - -
     - -
     - -
     - -
     - -
     - -
   * - goral_chip_clock_regions, trial c
     - b85fe74 with the pocket's tree, dummy loads kept and the driver move repeated (not committed)
     - goral_chip
     - global route before the rebalance: flops 2.901 to 4.190 ns (slow); stopped
     - +0.109, estimate
     - -
     - +0.080 fast, estimate
     - -
     - -
     - -
   * - goral_chip_clock_regions, trial e
     - 727d0be without the level-6 leaves (not committed alone)
     - goral_chip
     - global route: flops 2.915 to 3.703 ns after the rebalance, window 0.788 ns (slow)
     - -0.057, estimate
     - -
     - +0.041 fast, estimate
     - -
     - -
     - -
   * - goral_chip_clock_regions, trial f
     - 727d0be
     - goral_chip
     - global route: flops 2.968 to 3.404 ns after the rebalance, window 0.476 ns slow and 0.327 ns fast
     - +0.097, estimate
     - -
     - +0.051 fast, estimate
     - -
     - -
     - -
   * - goral_chip_clock_regions, routed
     - 7f477e5 (tree onward on the third clean build's placement)
     - goral_chip
     - routed, clock leaf stage and two repair rounds, GDS, sign-off with --record: SIGNOFF OPEN, 27 passed, open gatesim, power, ir (tool faults); own checks pass, clock report among them (insertion 3.338 ns, window 0.581 ns slow)
     - +0.013
     - 0.000
     - +0.030 fast (scan)
     - -
     - 0 markers, LVS pass
     - 616,337
   * - clean_build_4, goral_qe
     - 7a8e045 (make signoff on a clean checkout)
     - goral_qe
     - whole flow and sign-off with --record, bit for bit as clean_build_3: SIGNOFF PASS, 28 passed; --release PASS, 29 passed
     - +0.394
     - 0.000
     - +0.098 fast
     - -
     - 0 markers, LVS pass
     - 275,246
   * - clean_build_4, goral_chip
     - 7a8e045 (make signoff on a clean checkout)
     - goral_chip
     - whole flow with clock regions, clock leaf stage and two repair rounds, sign-off with --record: SIGNOFF FAIL, 26 passed, failed electrical (two SRAM address pins, 0.662 ns slew), open gatesim, power, ir; own clock report fails (window 0.805 ns slow)
     - +0.152
     - 0.000
     - +0.057 fast (scan)
     - -
     - 0 markers, LVS pass
     - 616,530
   * - clean_build_4, variant s8r3
     - 7a8e045 with a third repair round
     - goral_chip
     - third repair round on the build's routed database, sign-off --only parasitics, electrical, slack: all pass (electrical 19 of 19)
     - +0.152
     - 0.000
     - +0.057 fast (scan)
     - -
     - -
     - -
   * - clean_build_5, goral_qe
     - 029ea00 (make signoff on a clean checkout)
     - goral_qe
     - whole flow and sign-off with --record, as clean_build_4: SIGNOFF PASS, 28 passed
     - +0.394
     - 0.000
     - +0.098 fast
     - -
     - 0 markers, LVS pass
     - 275,246
   * - clean_build_5, goral_chip
     - 029ea00 (make signoff on a clean checkout)
     - goral_chip
     - whole flow with the leaf reach and three repair rounds, sign-off with --record: SIGNOFF FAIL, 26 passed, failed slack (one endpoint), open gatesim, power, ir; own clock report passes (insertion 3.312 ns, window 0.519 ns slow), flat timing fails on the same endpoint
     - -0.337
     - -0.337
     - +0.080 fast
     - -
     - 0 markers, LVS pass
     - 617,212
   * - clean_build_5, variant off
     - 029ea00 with the leaf reach out of use
     - goral_chip
     - tree and global route on the build's placement: window 0.989 ns slow after the balance, as clean_build_4
     - -
     - -
     - -
     - none
     - -
     - -
   * - clean_build_5, variant sh
     - 7bd404a (scan hold with kept delays)
     - goral_chip
     - tree and global route on the build's placement: 107 delay cells kept, scan hold +0.71 ns slow and +0.27 ns fast by placement estimate, window 0.334 ns slow
     - +0.081
     - -
     - +0.057 fast
     - none
     - -
     - -
   * - clean_build_5, variant s9eco
     - 029ea00, rounds 4 to 6 with wire-load models
     - goral_chip
     - routed repair rounds from the build's routed database: -0.338, -0.096, -0.251 ns on the extraction before rounds 4, 5 and 6; not converged
     - -0.251
     - -0.251
     - +0.080 fast
     - -
     - -
     - -
   * - clean_build_5, variant s9eco2
     - 70a360c, rounds 4 and 5 with placement estimates
     - goral_chip
     - routed repair from the build's routed database: round 4 repaired, round 5's extraction clean; sign-off: 23 passed at the time of writing, slack 42 of 42 and electrical 19 of 19, DRC and LVS unfinished
     - +0.274
     - 0.000
     - +0.080 fast
     - -
     - unfinished
     - -
   * - clean_build_6, goral_chip
     - 4d09a52 (make signoff on a clean checkout)
     - goral_chip
     - chip flow stopped in the first round's scan pass of the routed repair (RSZ-3009: the hold repair found no load to buffer on a tester input's pad net, whose only load is a kept delay cell); goral_qe SIGNOFF PASS, 28 passed
     - -0.912, before round 1
     - -0.912
     - -0.051 fast (scan), before round 1
     - -
     - -
     - -
   * - clean_build_6, s10 resumed
     - 311ba08 applied to the build's checkout
     - goral_chip
     - routed repair resumed from the failed pass on the build's databases: round 2's extraction clean in both modes; sign-off 27 passed, every design check passes (DRC 0 markers, LVS pass), open gatesim, power, ir, failed record only (compared with the build's unrepaired figures); own flat timing and clock report pass (window 0.529 ns slow)
     - +0.103
     - 0.000
     - +0.080 fast
     - -
     - 0 markers, LVS pass
     - 616,938
   * - clean_build_7, goral_qe
     - 44fec11 (make signoff on a clean checkout)
     - goral_qe
     - whole flow and sign-off with --record, beside the chip flow: SIGNOFF PASS, 28 passed
     - +0.394
     - 0.000
     - +0.098 fast
     - -
     - 0 markers, LVS pass
     - 275,246
   * - clean_build_7, goral_chip
     - 44fec11 (make signoff on a clean checkout)
     - goral_chip
     - whole flow, routed repair clean after round 2, sign-off with --record: SIGNOFF OPEN, 27 passed; open gatesim, power, ir (tool faults); own checks pass (three of them run by hand after the sign-off, see the record)
     - +0.064
     - 0.000
     - +0.080 fast
     - -
     - 0 markers, LVS pass
     - 616,818
   * - liberty_0_1_4_probe
     - a6c727b (adds --cell-liberty to flat timing), on the seventh (44fec11) and eighth (bb80aa1) clean builds' databases
     - both levels, flat
     - own flat timing with each cell Liberty revision, no flow step
     - seventh: +0.064 with 0.1.3, -0.096 with 0.1.4; eighth: +0.103, -0.061
     - 0.000; -0.096 (seventh), -0.061 (eighth)
     - +0.080 fast with 0.1.3; +0.042 (seventh), +0.043 (eighth) with 0.1.4
     - -
     - -
     - -
   * - clean_build_8, goral_qe
     - bb80aa1 (make signoff on a clean checkout)
     - goral_qe
     - whole flow and sign-off with --record, beside the chip flow: SIGNOFF PASS, 28 passed; --release on the same databases: SIGNOFF PASS, 29 passed
     - +0.394
     - 0.000
     - +0.098 fast
     - -
     - 0 markers, LVS pass
     - 275,246
   * - clean_build_8, goral_chip
     - bb80aa1 (make signoff on a clean checkout)
     - goral_chip
     - whole flow, routed repair clean after round 2, sign-off with --record: SIGNOFF OPEN, 27 passed; open gatesim, power, ir (tool faults); every own check passes inside the make
     - +0.103
     - 0.000
     - +0.080 fast
     - -
     - 0 markers, LVS pass
     - 616,938
   * - release_1_1
     - bb80aa1, on the eighth clean build's databases
     - both levels
     - make views, make views-compare, signoff run --release on each level: goral_qe SIGNOFF PASS, 29 passed; goral_chip SIGNOFF FAIL, 28 passed, failed only gatesim, power, ir (tool faults)
     - +0.103
     - 0.000
     - +0.080 fast
     - -
     - 0 markers, LVS pass
     - 616,938
   * - tool_rows_retry
     - bb80aa1, on the eighth clean build's databases
     - goral_chip
     - signoff run --only gatesim,power,ir with signoff 1.6d: all three open as before, 0 of 24 gate-level items
     - -
     - -
     - -
     - -
     - -
     - -
   * - antenna_strict, probe
     - bb80aa1, the eighth clean build's GDS
     - both levels, GDS
     - the kit's antenna deck with diodes counted per layer, by hand: 11 gates over 200 on Metal4 and above (10 goral_qe input hold buffers up to 510.6, slice 1's SRAM A_MEN 241.8); goral_qe's GDS alone clean
     - -
     - -
     - -
     - -
     - 88 markers (22 gate shapes)
     - -
   * - antenna_strict, aborted build
     - 0021b45 (make signoff on a clean checkout, stopped after goral_qe's flow)
     - goral_qe
     - goral_qe's flow: its clk_core diode, placed before the tree, had become a clock leaf sink; fixed in fe172e7
     - -
     - -
     - -
     - -
     - -
     - -
   * - clean_build_9
     - fe172e7 (make signoff on a clean checkout), resumed with 5204511 from the routed repair
     - both
     - goral_qe SIGNOFF PASS (28); goral_chip's routed repair stopped on RSZ-3006 (fixed in 5204511), resumed and routed; cut off by a shutdown during goral_chip's sign-off
     - +0.220 (goral_chip, routed repair round 2)
     - -
     - +0.081 fast
     - -
     - -
     - -
   * - clean_build_10
     - 5204511 (make signoff on a clean checkout, 4 h 06 min)
     - both
     - goral_qe SIGNOFF PASS (28); goral_chip SIGNOFF OPEN (27 passed, open gatesim, power, ir on the command's faults); own checks pass but the area report (41 unclassified SRAM diodes, fixed in d27c024); per-layer antenna check 0 gates over
     - +0.220 (goral_chip), +0.227 (goral_qe)
     - 0.000
     - +0.081 fast
     - 0
     - 0 markers, LVS pass
     - 616,114
   * - liberty_0_1_4_probe, tenth build
     - 5204511, the tenth clean build's databases
     - both, flat
     - flat timing with the kit's cell Liberty 0.1.4: setup -0.054 at goral_qe's accounting path (+0.228 with 0.1.3), the chip's worst path +0.035
     - -0.054
     - -0.054
     - +0.044 fast
     - -
     - -
     - -
   * - release_1_2
     - 5204511 (tag v1.2), the tenth clean build's databases
     - both
     - signoff run --release: goral_qe SIGNOFF PASS, 29 passed; goral_chip SIGNOFF FAIL, 28 passed, failed only gatesim, power, ir (the command's faults); make views and views-compare
     - +0.220
     - 0.000
     - +0.081 fast
     - 0
     - 0 markers, LVS pass
     - 616,114
   * - clean_build_11
     - a5d8f0c (make signoff on a clean checkout, 4 h 05 min)
     - both
     - goral_qe SIGNOFF PASS (28); goral_chip SIGNOFF OPEN (27 passed, open gatesim, power, ir on the command's faults); all twelve own checks pass; goral_qe equal byte for byte to the tenth build, goral_chip differs from detailed routing on
     - +0.245 (goral_chip), +0.227 (goral_qe)
     - 0.000
     - +0.080 fast
     - 0
     - 0 markers, LVS pass
     - 616,181
   * - clean_build_11, repeatability
     - a5d8f0c, copies of the eleventh clean build's databases
     - goral_chip
     - detailed route again on the build's global-route database (byte-equal result); the tree stage five times (order of instances and nets follows the memory layout; equal only with address randomization off in one folder)
     - -
     - -
     - -
     - -
     - -
     - -
   * - release_1_3
     - a5d8f0c (tag v1.3), the eleventh clean build's databases
     - both
     - signoff run --release: goral_qe SIGNOFF PASS, 29 passed; goral_chip SIGNOFF FAIL, 28 passed, failed only gatesim, power, ir (the command's faults); make views and views-compare
     - +0.245
     - 0.000
     - +0.080 fast
     - 0
     - 0 markers, LVS pass
     - 616,181
   * - clean_build_12
     - 7700da4 (layout), c4e6d63 (testbench, documents and pending list at the sign-offs)
     - both
     - make signoff: goral_qe SIGNOFF PASS, 28 passed; goral_chip SIGNOFF OPEN, 25 passed, open gatesim, power, ir (the command's faults), antenna and goals; in_clk at 15.150 ns
     - +0.038
     - 0.000
     - +0.007 fast (scan), +0.077 fast (func)
     - 0
     - 0 markers, LVS pass
     - 620,732
   * - build_13
     - fc8d249 (chip flow from global routing), 1d0fb4e (pending list at the sign-off); stages up to the clock tree and goral_qe from clean_build_12
     - goral_chip
     - chip flow and sign-off: goral_chip SIGNOFF OPEN, 26 passed, open gatesim, power, ir (the command's faults) and goals; antenna checks and clock window pass
     - +0.093
     - 0.000
     - +0.080 fast (func and scan)
     - 0
     - 0 markers, LVS pass
     - 620,004
   * - clean_build_14
     - 089c407 (same design files as build_13), resumed once after an interruption
     - both
     - make signoff: goral_qe SIGNOFF PASS, 28 passed; goral_chip SIGNOFF OPEN, 26 passed, open gatesim, power, ir (the command's faults) and goals; antenna checks and clock window pass
     - +0.171
     - 0.000
     - +0.080 fast (func and scan)
     - 0
     - 0 markers, LVS pass
     - 619,950
   * - clean_build_15
     - 840ad6c (core ring bands 5.0 um apart; TM2.bR runset in goral_chip's sign-off)
     - both
     - make signoff: goral_qe SIGNOFF PASS, 28 passed; goral_chip SIGNOFF OPEN, 26 passed, open gatesim, power, ir (the command's faults) and goals; TM2.bR 0 pairs; antenna checks and clock window pass
     - +0.121
     - 0.000
     - +0.081 fast (func and scan)
     - 0
     - 0 markers, LVS pass
     - 619,926
   * - clean_build_16
     - b9b0446 (same design files as clean_build_15), then make views and make views-compare
     - both
     - make signoff: goral_qe SIGNOFF PASS, 28 passed; goral_chip SIGNOFF OPEN, 26 passed, open gatesim, power, ir (the command's faults) and goals; TM2.bR 0 pairs; antenna checks and clock window pass
     - +0.126
     - 0.000
     - +0.080 fast (func and scan)
     - 0
     - 0 markers, LVS pass
     - 619,995
