goral_chip repair pass
======================

This pass rebuilt goral_chip as flow variant ``base`` from synthesis, with
the RTL of commit 0075cd2 and the flow of commit 3b1ee05, at 8 threads with
OR_SEED 7, and then repaired the routed database a second time as variant
``eco2`` with the routed repair of commit 59e753a and the fill of commit
ead9235. goral_qe's views are those of its routed run 5, unchanged::

   make chip-finish CHIP_VARIANT=base
   make chip-eco chip-gds chip-final-report CHIP_VARIANT=eco2     # on a copy of base
   signoff run signoff/goral_chip.toml -j 8 --record \
     -D chip_results=build/flow/goral_chip/results/ihp-sg13g2/goral_chip/eco2

``eco2`` ran the routed repair of commit 59e753a on base's repaired
database, so it had the functional repair twice. A build from a clean
checkout runs it once, on the routed chip.

.. image:: goral_chip_repair.png
   :alt: Routed goral_chip with the gap between CB6 and goral_qe blocked

Causes and fixes
----------------

**Setup.** The close-out pass missed setup by 2.017 ns from the egress
word select to the slice word registers of all seven slices. Each line
slice now registers its own one-hot word select from the egress's next
select (commit 0075cd2), so the long wires end at a register. After the
tree the flow found no setup miss, and sign-off passes setup at every
corner in both modes.

**Repair on the global route.** The close-out pass repaired only after
detailed routing, so 226 slew and 150 load misses reached the routed
repair, whose new nets were timed from wire-load models. The flow now
repairs on the global route as well::

   [INFO RSZ-0034] Found 186 slew violations.
   [INFO RSZ-0038] Inserted 224 buffers in 234 nets.
   0* | ... | -0.201 | ... g_slice\[3\].u_slice/g_egress\[2\].line_q\[4\]$_DFF_P_/D
   final | ... |  0.110 | ...

The routed chip before its repair then read setup +0.207 ns and hold
+0.142 ns at the slow corner, hold -0.060 ns at the fast corner, and 72
slew and 40 load misses. The routed repair changed 32 cells and 75 nets.

**Overflow.** The first global route of this pass kept 43 overflows after
60 rounds, in 29 cells at the north end of the 40 um gap between CB6 and
goral_qe, which goral_qe's control pins face. About 200 cells had been
placed in the gap (91 boundary diodes, slice flops, clock and hold
buffers). The floorplan now blocks the gap like the gaps between the SRAM
columns, and the global route ended with no overflow.

**Scan-mode hold.** The tree's scan session now repairs hold between the
in_clk, ring_clk and core domains, which only scan mode times, with a
0.30 ns margin: 276 endpoints, 237 buffers. Hold inside a domain is left
out of that pass, since with it the margin padded 6,551 endpoints with
5,351 buffers. A routed repair in scan mode then fixed the tester input
paths that the global-route repair had left at -0.711 ns (42 endpoints at
the slow corner) with 13 buffers. Sign-off still finds 11 endpoints at
the fast corner, down to -0.086 ns, from in_data[1] to scan inputs in
g_slice[1].

**Clock trunk.** Sign-off of ``base`` found four trunk nets open at buffer
pins on Metal1, with minimum-area markers on Metal3 and Metal4 and a short
at the clk_core pad, although its routed repair had left every clock net
alone. The routed repair now routes the trunk again without its
non-default rule. Routing, extraction and LVS then name no trunk net, and
the slow insertion rose by 0.144 ns.

Figures
-------

Sign-off figures are from the whole run on ``eco2``; the others are from
the flow's reports on sign-off's extraction scales.

.. list-table::
   :header-rows: 1

   * - Item
     - Close-out pass
     - This pass
   * - Setup, func, slow (sign-off)
     - -2.017 ns, 43 endpoints
     - met
   * - Hold, func, every corner (sign-off)
     - met
     - met
   * - Hold, scan (sign-off)
     - -0.194 slow, -0.241 typical, -0.302 fast
     - met slow and typical, -0.086 fast (11 endpoints)
   * - Slew pins over, slow (sign-off)
     - 146
     - 25 (test_mode pad net, egress select, clock-gate enables)
   * - Load pins over, slow (sign-off)
     - 54
     - 0
   * - Clock-pin slew, typical (sign-off)
     - 5 pins, 469 ps
     - 119 pins, 877 ps
   * - Scan port skew, slow (sign-off)
     - 1.211 ns
     - met
   * - Antenna (sign-off)
     - 1 net
     - met
   * - Routing opens, LVS opens, parasitics (sign-off)
     - 3 trunk nets
     - pass
   * - DRC (sign-off)
     - 6,465 M1Fil.a2, 8 density windows over goral_qe, 6 minimum-area
       markers on the trunk
     - 0 markers
   * - Flow report, slow: setup / hold
     - -
     - +0.213 / +0.195 ns
   * - Flow report, fast: hold
     - -
     - +0.081 ns
   * - Clock window, slow / fast (flow report)
     - 1.232 / 0.802 ns
     - 1.182 / 0.744 ns
   * - Clock insertion, slow (flow report)
     - 3.765 ns
     - 3.692 ns

Run times at 8 threads: placement 3 minutes, tree with its scan and
egress sessions 11, global route with repair 4, detailed route 11, the
routed repair with its extraction 8, the seal ring and fill 17.

What is left
------------

Sign-off of ``eco2`` ended SIGNOFF FAIL with 18 checks passed::

   SIGNOFF FAIL goral_chip (not signed off): 18 passed; failed: routing, antenna, drc, lvs,
   parasitics, slack, clocks, levels, record; open: gatesim, power, ir, electrical

Routing, antenna, DRC, LVS, extraction and the record failed only on the
pending rows of items that this pass closed, which the checks ask to
remove. DRC counts no marker; the fill of commit ead9235 meets every
density window, and the Metal1 pieces meet the fill width. The levels
check failed because goral_qe's sign-off report was older than the RTL
change in rtl/chip, which its design also reads. goral_qe's whole run was
then repeated (SIGNOFF OPEN, mutants open on the check's own fault, setup
+0.515 ns, hold +0.099 ns as before), and ``signoff run --only levels``
on ``eco2`` reads it as open, listed at goral_qe's level. What is still
open:

- scan-mode hold, -0.086 ns at the fast corner at 11 endpoints, tester
  inputs in_data[1] and in_data[0] to scan inputs in g_slice[1];
- 25 slew pins at the slow corner and one at typical: the test_mode pad's
  core net (3.24 ns, limit 1.2 ns), which drives the clock mux and reset
  bypass selects, an egress select net into the out register multiplexers
  (3.19 ns), and the enables of the g_egress[2] clock gates, which reach
  all seven slices. The routed repair sees none of them, because it
  rates the nets it changes from wire-load models;
- clock-pin slew at the typical corner, 119 pins up to 877 ps, the
  ctl_rdata_q registers beside goral_qe's control pins, whose leaf net is
  driven from south of goral_qe and routes round it;
- the clock window and insertion (own clock report: 1.841 ns and
  3.748 ns slow, 1.018 ns and 1.846 ns fast);
- gate-level runs, power and IR, on faults of the sign-off command.

The flow's report gave 0.257 W and a drop of 1.74% on VDD at the slow
corner with default activity, where the close-out pass read 0.134 W. The
difference has not been traced.

The clock window still misses 0.6 ns. Loads that the tree builder hung on
drivers across an SRAM row, or across the CB6 to goral_qe gap, route round
the row, and the latest flops are slice_word registers north of CB6.
flow/goral_chip/rebalance.tcl, a balance step for the global-route
session, moved such loads and delayed early branches on a routed test
copy of the close-out pass's tree (variant clk3, at 2 threads, with no
repair at global route): slow window 1.243 to 0.742 ns, insertion 3.926 to
3.425 ns, fast window 0.801 to 0.490 ns. It is not yet in the flow, and
was not run with repair at global route. The same study found the
platform's wire resistance on Metal2 to Metal5 (0.63 to 2.5 ohm/um) far
above the kit's extraction rules (0.44 ohm/um), which makes global-route
estimates of Metal3 detours about twice too slow.

The Metal2 to Metal5 fill of fill.py now lies 0.6 um from every wire
across the core. Timing reads the database's extraction, which has no
fill, so its coupling is not in any figure here.
