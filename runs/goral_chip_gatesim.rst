goral_chip gate-level runs
==========================

The first whole sign-off run of goral_chip (variant final2 of the routed
chip, flow as in the working tree after commit a951fab, signoff 1.6d) failed
every gate-level run on both netlists, while the bench passed on the RTL::

   FAIL  gatesim      0 of 24 items passed, 474 s
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL,
         after: [   153.365 us] ERROR cell with unknown tag 1970c2bf left
   ERROR power        0 of 1 items passed, 174 s
         error run: the workload test=workload fails on the final netlist: BENCH FAIL,
         after: [   153.365 us] ERROR cell 0 left corrupted: word 0 is 00000000, sent 00000309

The power and IR checks take their activity from that workload, so they
failed with it. The equivalence check had passed on the same netlist.

Cause
-----

The check simulates the flat netlist in Verilator with every cell from
Liberty and no delay. Each line slice loads its ingress and egress entries
through clock gates (sg13g2_slgcp_1), and the entry registers take their
data from clk_core registers (the word bus) and from the SRAM's read data.
In the flat netlist Verilator evaluates the gated clocks after the clk_core
registers have taken their new values, so an entry loads the next word on
the bus or the next read. In a hierarchical RTL run the same cells are
ordered correctly.

The check's own flat netlist (``gatesim/synth/flat.sv``) was rebuilt with
changes to find the cause, with ``test=latency`` as the probe:

.. list-table::
   :header-rows: 1

   * - Flat netlist
     - test=latency
   * - as the check writes it
     - fails at 101.9 us, a cell with an unknown tag
   * - the clock gates' latches written as falling-edge registers
     - fails at the same point
   * - the egress entries' 28 gates written as register enables
     - fails, another tag
   * - the ingress entries' 56 gates written as register enables
     - fails
   * - all 84 gates written as register enables (3,584 registers)
     - passes

Silicon does not have this race: the gated branches are held to the same
skew window as the rest of the tree, and hold on the entry registers is
checked by static timing.

Stand-in
--------

``scripts/signoff/gate_sim.py`` (doc/signoff.rst, Gate-level runs) builds
the chip testbench on the netlists of both levels with cell models from
Liberty and a 50 ps clock-to-output delay on every sequential cell. On the
final2 netlists with goral_qe's base netlists (routed run 5), every run
passed::

   CHECK synth/test=workload: pass, BENCH PASS
   ...
   CHECK final/test=ring: pass, BENCH PASS
   gate_sim: PASS, 24 checks passed

With the first NAND of the chip's synthesized netlist drawn as a NOR (case
``swapped_cell.sed``), ``synth/test=latency`` fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - signoff gatesim
     - 0 of 24
     - 0 of 24, listed as a fault of the check
   * - gate_sim.py, synthesized netlists
     - not run
     - 12 of 12
   * - gate_sim.py, final netlists
     - not run
     - 12 of 12

The delayed models make Verilator slow: the 24 runs took 40 minutes of wall
time at four in parallel, and ``test=ring`` 12 minutes on the synthesized
netlist and 15 on the final one, against 3 s on the RTL. The four-state Icarus
run and the scan shift simulation are separate checks and were not part of
this run.
