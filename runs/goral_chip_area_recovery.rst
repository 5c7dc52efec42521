Area recovery on the routed chip
================================

The clock trees, repair buffers and hold buffers add about a quarter to the
cell area of the floorplan (runs/area_by_stage.rst). This trial asked
whether the routed chip can give some of it back without a new placement:
``make chip-recover`` (flow/goral_chip/level.mk) runs the routed repair of
flow/goral_chip/eco.tcl in a recovery mode on a finished variant. The tree's
cells and nets are kept, and every other cell on a path with setup slack
above the margin may be downsized by ``repair_timing -recover_power 100
-setup_margin 0.15`` on the extracted wires of both corners. The variant
s6rec started as a copy of s5leaf (the second clean build's routed chip,
finished with the clock leaf stage), at eight threads.

::

   ECO before, slow: setup WNS 0.041 ns, TNS 0.000 ns, hold WNS 0.253 ns, TNS 0.000 ns
   ECO before: 38 slew and 38 capacitance misses
   ECO: 2016 clock tree cells kept
   [INFO RSZ-0141] Resized 1732 instances.
   ECO recovered, slow: setup WNS 0.021 ns, TNS 0.000 ns, hold WNS 0.253 ns, TNS 0.000 ns
   ECO recovered: 346 slew and 194 capacitance misses

.. list-table::
   :header-rows: 1

   * - Figure (flow's timer on the extraction)
     - s5leaf
     - after recovery
   * - Setup WNS, slow corner
     - +0.041 ns
     - +0.021 ns
   * - Hold WNS, slow and fast
     - +0.253 and +0.081 ns
     - unchanged
   * - Slew and capacitance misses
     - 38 and 38 (the output pads' board load, listed in sign-off's
       configuration)
     - 346 and 194
   * - Design area printed by the resizer
     - 0
     - -0.3%

The resizer downsized 1,732 cells for 0.3% of the design's area, which the
resizer counts with the SRAMs, goral_qe and the pads. It took the worst path
below the 0.15 ns margin that it was given (+0.021 ns), and its smaller
drivers broke the slew and capacitance limits on about 300 nets, which the
recovery does not check. The run was stopped before its detailed route, and
nothing of it went into the flow.

Recovery after routing therefore buys little and costs the electrical
limits. What the area report attributes to the repair buffers (45,100 um2
on goral_chip, mostly fanout and long-wire buffers inserted at placement)
can only be recovered ahead of routing, with a new placement run, which this
trial did not attempt.
