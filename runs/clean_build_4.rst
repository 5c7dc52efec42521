Fourth clean build
==================

``make signoff`` ran on a clean checkout of commit 7a8e045, with an empty
build folder and an empty home folder, as the first clean build of the
clock regions (runs/goral_chip_clock_regions.rst). Its build folder was
not kept, so its layout picture is not committed; the figures below were
read from its reports and logs while it stood.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - goral_qe_flow
     - PASS
     - 969
   * - goral_qe_views
     - PASS
     - 18
   * - goral_chip_flow
     - PASS
     - 5,059
   * - goral_qe_signoff
     - PASS
     - 674
   * - goral_chip_signoff
     - FAIL
     - 3,636
   * - flat_timing
     - PASS
     - 59
   * - clock_report
     - FAIL
     - 64
   * - hold_buffers, latency, utilization, four_state
     - PASS
     - 
   * - gate_sim, scan, power, area
     - not read
     - 

goral_qe came out bit for bit as in the third clean build (the same
``6_finish.rpt`` and ``6_final.def``). The routed repair's first round hit
DRT-0206 on ``clock_trunk_net_4``; the repair dropped that net's wire and
routed it again, and the round went on. That path had not run in a clean
build before.

Sign-off
--------

::

  SIGNOFF PASS goral_qe: 28 passed
  SIGNOFF FAIL goral_chip: 26 passed; failed: electrical; open: gatesim, power, ir

.. list-table::
   :header-rows: 1

   * - Figure
     - goral_chip
   * - Setup WNS, func, slow / typical / fast
     - +0.152 / +3.892 / +4.537 ns
   * - Hold WNS, func, slow / typical / fast
     - +0.149 / +0.123 / +0.080 ns
   * - Setup WNS, scan, slow; hold, scan, fast
     - +17.512 ns; +0.057 ns (in_data[0] to u_ingress_capture/storage[68])
   * - Cell area
     - 616,530 um2
   * - Synthesized cells
     - 17,081
   * - LVS, mutants, RTL
     - pass

On the same databases, ``signoff run signoff/goral_qe.toml --release`` read
SIGNOFF PASS, 29 passed.

Electrical
~~~~~~~~~~

::

  g_slice[0].u_slice/u_sram/u_macro/A_ADDR[9]  slew 0.662 ns  limit 0.5952  slow, func and scan
  g_slice[2].u_slice/u_sram/u_macro/A_ADDR[9]  slew 0.659 ns  limit 0.5952

Cause: the second round of the routed repair drove the net from a new
``sg13g2_buf_2`` at (600, 1236) um through about 1.3 mm of wire. The repair
rates the nets that it changes without parasitics (EST-0027); the flow's
own final extraction already read 0.602 ns on the pin. On the clock-region
run the same net had come out with a ``buf_8``.

Fix: a third repair round from the second round's extraction. Variant
s8r3 ran it on this build's routed database (extraction, repair in func and
scan, final report, GDS) and was signed off with ``--only
parasitics,electrical,slack``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Two rounds (build)
     - Three rounds (s8r3)
   * - Electrical
     - FAIL, 2 pins
     - PASS, 19 of 19
   * - Slack
     - PASS
     - PASS, 42 of 42
   * - Setup WNS, func, slow
     - +0.152 ns
     - +0.152 ns
   * - Hold WNS
     - +0.057 ns
     - +0.057 ns

The third round inserted one buffer. ``CHIP_ECO_ROUNDS`` is now ``1 2 3``
(commit 029ea00).

Clock report
~~~~~~~~~~~~

::

  slow: insertion 3.560 ns (control ring, ctl_wdata[58] and [40]), line slice 2 3.549 ns, window 0.805 ns
  limits 3.5 ns and 0.6 ns

The tree reports were the same as on the clock-region run. At the global
route, the leaf net ``clock_region_pocket_regs_0_9_net`` was routed on Metal5
1,474 um west round SRAM slice 6 to x = 561 um and back: its driver and two
tree leaves (``clkbuf_leaf_168`` and ``_181``, at (1412, 1833) and (1402,
1818) um) stood at the south end of the 40 um channel between slice 6
(x 614 to 1399, y 1841 to 2177 um) and goral_qe (x 1439 to 2539, y 1860 to
2660 um), while their loads sat at y 2181 to 2245 um, about 370 um away. The
net carried 0.395 pF against 0.115 pF on the clock-region run; the clock
leaf stage then added two repeaters and the leaf took 0.64 ns. The tree
database differed in content from the clock-region run's although its logs
were the same, and the global routes diverged from small differences of
wire length, so the clock-region run's pass did not repeat.

.. list-table::
   :header-rows: 1

   * - Clock at slow (ns)
     - Clock-region run
     - This build
   * - Window / insertion at the global route
     - 0.789 / 3.363
     - 1.216 / 3.789
   * - Window / insertion after the balance
     - 0.476 / 3.404
     - 0.989 / 3.917
   * - Window at fast after the balance
     - 0.327
     - 0.664
   * - Window / insertion, own clock report (sign-off parasitics)
     - 0.581 / 3.338
     - 0.805 / 3.560

Fix: a tree leaf further than 100 um (Manhattan) from the centre of its
loads now moves to them, as one beyond a macro already did
(``::chip_leaf_reach``, commit 029ea00). Many leaves of the tree builder
stand more than 400 um from their loads, so the rule moves many leaves; it
is judged at the global route of the fifth clean build
(runs/clean_build_5.rst).

Liberty revision
----------------

The clock-region run's databases were also timed flat with the kit's cell
Liberty revision 0.1.4 in place of the platform's 0.1.3: setup func slow
-0.171 ns on one endpoint (+0.013 ns with 0.1.3), hold slow +0.102 ns and
fast +0.049 ns, setup fast +4.538 ns. This build was not timed with 0.1.4.
