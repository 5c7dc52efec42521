Scan design
===========

Goral-QM is a full-scan design. Every flip-flop of both levels is an
``sg13g2_sdfrbpq_1`` scan flop, and the flops form eight chains that shift
at 25 MHz (a 40 ns period) on the clk_core pad. The chains enter on
in_data[7:0] and leave on out_data[7:0]. Chains 0 to 5 hold the flops of
goral_chip, and chains 6 and 7 hold those of goral_qe (instance ``u_qe``),
which they reach through its ports scan_in[1:0] and scan_out[1:0].

Scan mode
---------

You enter scan mode by holding test_mode at 1. The test clock muxes then
clock the in_clk and ring_clk flops from clk_core, and every flop reset
comes straight from the rst_n pad, bypassing the reset synchronizers. Keep
rst_n at 1 while you shift, or the chains are cleared. scan_en at 1 selects
the scan input of every flop and opens every clock gate, so each clk_core
edge moves every chain by one flop. Leaving scan mode needs a chip reset.

.. list-table::
   :header-rows: 1

   * - Pad
     - Scan shift
     - Functional mode
   * - clk_core
     - shift clock, 40 ns
     - core clock, 9.645 ns
   * - test_mode
     - 1
     - 0
   * - scan_en
     - 1
     - 0
   * - rst_n
     - 1
     - chip reset
   * - in_data[k], k = 0 to 7
     - input of chain k
     - ingress word
   * - out_data[k], k = 0 to 7
     - output of chain k
     - egress word

Chains
------

A chain runs from its in_data pad to its out_data pad. In goral_chip each
scan input passes an AND gate with test_mode, so no path from the ingress
pads reaches a chain in functional mode. For chains 0 to 5 the stitching adds
that gate, and for chains 6 and 7 the RTL has it in front of u_qe.scan_in.
Each chain end goes through the test mux of the egress, which drives
out_data[7:0] from the chain ends while test_mode is 1.

The chains are balanced within each level, because only two chains cross the
partition boundary. The flops of goral_chip are shared among chains 0 to 5
and those of goral_qe among chains 6 and 7, so the chains of one level differ
by at most one flop. The longest chain sets the shift time of one load, one
40 ns cycle for each of its flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Flops
     - Lockup latches
     - Clock trees
   * - 0
     - in_data[0]
     - out_data[0]
     - 864
     - 0
     - clk_core
   * - 1
     - in_data[1]
     - out_data[1]
     - 865
     - 0
     - clk_core
   * - 2
     - in_data[2]
     - out_data[2]
     - 864
     - 1
     - clk_core, ring_clk
   * - 3
     - in_data[3]
     - out_data[3]
     - 864
     - 1
     - clk_core, ring_clk
   * - 4
     - in_data[4]
     - out_data[4]
     - 865
     - 1
     - clk_core, ring_clk
   * - 5
     - in_data[5]
     - out_data[5]
     - 864
     - 2
     - in_clk, clk_core, ring_clk
   * - 6
     - in_data[6], u_qe.scan_in[0]
     - u_qe.scan_out[0], out_data[6]
     - 1,034
     - 0
     - clk_core
   * - 7
     - in_data[7], u_qe.scan_in[1]
     - u_qe.scan_out[1], out_data[7]
     - 1,033
     - 0
     - clk_core
   * - All
     -
     -
     - 7,253
     - 5
     -

The figures are those that stitching made at both levels in the twelfth
clean build. Stitching writes the order of every chain to ``scan_chains.tsv``
in the level's report folder, and keeps the table above in the database as
the block property ``scan_chains``.

Clock trees and lockup latches
------------------------------

In scan mode every flop takes clk_core, but the in_clk and ring_clk flops
sit behind the test clock muxes and get trees of their own, whose insertion
delay differs from the clk_core tree's. Where a chain passes from one tree
to another, a lockup latch (``sg13g2_dllrq_1``) is put between the last flop
of the first tree and the first flop of the next. Its GATE_N pin takes the
clock of the launching flop and its RESET_B is tied high. The latch is open
while that clock is low, so the capturing flop sees the data half a shift
period after the launching edge and has about 20 ns of hold margin, whatever
the skew between the trees. Flops behind the clock gates of the line slices
belong to the clk_core tree. The lockup latches are named
``scan_lockup_<chain>_<number>`` and are the only latches of the netlist.

Stitching
---------

Chains are stitched by location once global placement has placed the flops,
by ``flow/goral_qe/stitch.tcl`` and ``flow/goral_chip/stitch.tcl`` on the
shared procedures of ``flow/lib/scan_stitch.tcl``. Each level's flow sources
its file as the hook after global placement (``POST_GLOBAL_PLACE_TCL``). The
stitching:

1. Finds the clock tree of each flop by tracing its clock pin back through
   buffers and clock gates to a port, a pad or a clock mux.
2. Keeps the first stage of each synchronizer (``sync_stage1``) together with
   the flop that its Q feeds, so that the second stage follows it at once.
   No chain then ends on a first stage, and its Q feeds only its second stage.
3. Cuts the flops into one strip per chain from west to east, each with the
   same number of flops, and gives the strips to the chains in the order of
   their pads.
4. Orders each strip tree by tree, the southern tree first, along a
   serpentine from south to north. The bands of the serpentine are about as
   tall as the spacing of the flops.
5. Joins each scan input to the Q of the flop before it, adds the lockup
   latches, and moves the chain end onto the input of the egress test mux or
   of goral_qe's scan_out port that the RTL ties low. The tie cell left
   without a load is removed.
6. In goral_chip, gates each scan input with test_mode. In goral_qe, puts an
   ``sg13g2_buf_1`` at each scan port, as at every other port of the block.

The later steps of the flow buffer the long scan wires and repair hold on
the shift paths, since the flow constraints leave scan_en free.

Scan shift simulation
---------------------

The simulation shifts a pattern through every chain of the written netlists
and checks that each chain returns it after exactly its length. It is the
only check that traces the chains, since sign-off does not follow them.

Write a netlist from the stitched database of each level. Any stage after
stitching serves, and the chain table comes along in a ``.chains`` file
beside the netlist:

.. code-block:: sh

   scripts/scan_shift/netlist.sh \
     build/flow/goral_qe/results/ihp-sg13g2/goral_qe/base/3_place.odb build/scan/net/goral_qe.v
   scripts/scan_shift/netlist.sh \
     build/flow/goral_chip/results/ihp-sg13g2/goral_chip/base/3_place.odb build/scan/net/goral_chip.v

Then simulate goral_qe alone, or the chip with goral_qe inside it:

.. code-block:: sh

   scripts/scan_shift/run.sh build/scan/net/goral_qe.v
   scripts/scan_shift/run.sh build/scan/net/goral_chip.v build/scan/net/goral_qe.v

The runner builds the cell models with Yosys from the kit's typical Liberty
(``read_liberty``), adds the two kit clock gates, whose Liberty has no
function that Yosys reads, and leaves the SRAMs as empty boxes whose outputs
read 0. Verilator builds the netlists with a generated testbench in about
40 s for goral_qe and 90 s for the chip, at 4 jobs. The testbench starts
every flop at a random value, holds the pads of scan mode, and drives a
random pattern into every chain for the longest chain plus 600 cycles. The
run passes when each chain repeats its pattern, not inverted, after exactly
the length that stitching recorded, and the lengths add up to the scan flops
of the netlists. The last line says ``scan shift: PASS`` or
``scan shift: FAIL``, and the runner exits with 1 on a failure:

.. code-block:: text

   scan shift: chain 5 (in_data[5] to out_data[5]): length 864, as stitched
   scan shift: chain 6 (in_data[6] to out_data[6]): length 1034, as stitched
   scan shift: chain 7 (in_data[7] to out_data[7]): length 1033, as stitched
   scan shift: PASS: 8 chains of goral_chip shift 7253 flops, lengths 864, 865, 864, 864, 865, 864, 1034, 1033

The simulation has no delays, so it shows the connections and the order of
every chain but not their timing. Hold on the shift paths, across the lockup
latches too, is checked by static timing in the scan mode.

``tests/cases/scan/run.sh`` takes the same netlists and shows that the
simulation fails on a bad input. Case ``cut_link`` ties one scan input of the
first netlist to 0, and the chain that holds it must fail with "the pattern
never came out". Case ``wrong_length`` records one flop more for the first
chain than stitching made, and the chain must fail with "came out after 1034
cycles, expected 1035" or the like.

Sign-off
--------

Sign-off compares the stitched netlist with the RTL in functional mode, with
scan_en and test_mode held at 0, because the RTL has no chains. goral_qe's
scan_out ports are rewired by stitching and are not compared. The lockup
latches must be allowed as latches of the final netlist. The scan mode is
timed with test_mode and scan_en at 1 and every port at 8.0 ns against
clk_core.
